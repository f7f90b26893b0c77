# ============================================================================
# floorplan_edasich_iommu.tcl : top outline, partition row, strips and pins
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/floorplan_util.tcl

read_physical
read_views
read_verilog $::env(NETLIST)
link_design $level
read_sdc $::env(SDC)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Partition row
# ----------------------------------------------------------------------------
# The five partitions stand in one row, west to east, between the south and
# north strips, with a channel of at most 12 um between neighbours and at
# each end. Each origin is a multiple of 0.432 um so that the partitions' M5
# pins meet the top's M5 tracks and their rows stay on the site grid.
set partitions {}
set row_x      $channel_width
set row_height 0
foreach name $partition_order {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no partition $name"
  }
  set x [snap_down $row_x 0.432]
  lappend partitions $inst $x
  set row_x      [expr {$x + [macro_width $inst] + $channel_width}]
  set row_height [expr {max($row_height, [macro_height $inst])}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The north strip carries the crossbar to the slices, whose horizontal wires
# overflowed global routing above the context partition at 30 um, so it is
# the taller. The south strip stays at 30 um, since the completion banks
# spread along a thinner one and their paths lost 480 ps.
set die_width  [snap_down $row_x 0.432]
set row_y      [snap_up [expr {$edge_margin + $south_strip_height}] 2.16]
set row_top    [expr {$row_y + $row_height}]
set core_top   [snap_up [expr {$row_top + $north_strip_height}] 2.16]
set die_height [expr {$core_top + $edge_margin}]
# The core is inset from every die edge, so that only the M9 mesh makes
# supply pins.
initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $side_margin $edge_margin [expr {$die_width - $side_margin}] $core_top]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um, aspect %.2f" $die_width $die_height \
  [expr {$die_width / $die_height}]]

foreach {inst x} $partitions {
  place_at $inst $x $row_y R0
}

# ----------------------------------------------------------------------------
# Routing over the context partition
# ----------------------------------------------------------------------------
# No horizontal top-level layer below M8 crosses the context partition, so
# east-west top signals take the strips. Its abstract already covers M1 to
# M7; the blockages keep the rule if the abstract changes.
set context_box [[$block findInst u_context] getBBox]
foreach layer_name {M2 M4 M6} {
  odb::dbObstruction_create $block [[$block getTech] findLayer $layer_name] \
    [$context_box xMin] [$context_box yMin] [$context_box xMax] [$context_box yMax]
}

# ----------------------------------------------------------------------------
# Channels and ends
# ----------------------------------------------------------------------------
# The channels carry wires between the strips only. Their rows are cut by a
# halo as wide as a channel, since rows shorter than 14 um get no taps.
set channel_halo $channel_width

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Device ports sit on the south edge, dev0 to dev3 west to east, each with its
# request and completion pins together, around the clock at the middle.
set middle [expr {$die_width / 2}]
set context_west [ord::dbu_to_microns [$context_box xMin]]
set context_east [ord::dbu_to_microns [$context_box xMax]]
set port_span  [expr {($context_east - $context_west) / 2 + 40.0}]
set port_width [expr {$port_span / 2}]

for {set port 0} {$port < 4} {incr port} {
  set low [expr {$middle - $port_span + $port * $port_width}]
  if {$port >= 2} {
    set low [expr {$low + 4.0}]
  } else {
    set low [expr {$low - 4.0}]
  }
  place_edge_pins south $pin_layer_vertical [list $low [expr {$low + $port_width - 1.0}]] \
    [list "dev${port}_req_*" "dev${port}_cpl_*"]
}
place_edge_pins south $pin_layer_vertical [list [expr {$middle - 2.0}] [expr {$middle + 2.0}]] {
  core_clk core_rst_n
}

# The partitions' chains pass through at the south-west. Each of the top's
# own chains has its pins at its end of the die: chain 0 at the west end of
# the north strip, chains 1 and 2 beside the fetch and walker pins, chain 3 at
# the east end of the south strip, and the fabric chain with AHB-Lite.
proc chain_pins {chain} {
  return [list [list scan_in $chain $chain] [list scan_out $chain $chain]]
}

set partition_chains {}
for {set chain 5} {$chain < 25} {incr chain} {
  lappend partition_chains {*}[chain_pins $chain]
}
place_edge_pins south $pin_layer_vertical [list 20.0 [expr {$middle - $port_span - 10.0}]] \
  [concat scan_en $partition_chains]

# Table fetch and the walker leave from the middle of the north edge, above
# the context partition.
place_edge_pins north $pin_layer_vertical [list $context_west $context_east] {
  fetch_req_* fetch_rsp_* walk_req_* walk_rsp_*
}
place_edge_pins north $pin_layer_vertical [list [expr {$context_west - 10.0}] [expr {$context_west - 2.0}]] \
  [chain_pins 1]
place_edge_pins north $pin_layer_vertical [list [expr {$context_east + 2.0}] [expr {$context_east + 10.0}]] \
  [chain_pins 2]

# Invalidations use the east end of the north strip, where the broadcast
# starts. Page requests use the east end of the south strip: the descriptors
# leave the slices' south edges, and pagereq_ready must reach the bank pops of
# the queue within the east budget, so queue and pins share that corner.
# AHB-Lite takes the west end of the south strip.
set north_strip [list [expr {$row_top + 1.0}] [expr {$core_top - 1.0}]]
set south_strip [list [expr {$edge_margin + 1.0}] [expr {$row_y - 1.0}]]
place_edge_pins east $pin_layer_lateral $north_strip {inval_*}
place_edge_pins east $pin_layer_lateral $south_strip [concat pagereq_* [chain_pins 3]]
place_edge_pins west $pin_layer_lateral $south_strip [concat fabric_clk fabric_rst_n h* [chain_pins 4]]
place_edge_pins west $pin_layer_lateral $north_strip [chain_pins 0]
check_pins_placed

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $channel_halo -halo_width_y $macro_halo

report_design_area
save_stage floorplan
