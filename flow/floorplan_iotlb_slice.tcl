# ============================================================================
# floorplan_iotlb_slice.tcl : slice outline, SRAM bands, pins and taps
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/floorplan_util.tcl

read_physical
read_views
read_verilog $::env(NETLIST)
link_design $level
read_sdc $::env(SDC)

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The core is inset from the north and south edges so that the pins there
# stay clear of the ends of the M5 straps, and a little from the others so
# that the M1 and M2 rails end short of the boundary and make no pins.
set core_height [snap_up $core_height 2.16]
core_width_for $target_utilization $core_height
puts [format "floorplan: outline fixed at %.3f x %.3f um" $core_width $core_height]
set core_top    [expr {$edge_margin + $core_height}]
set core_east   [expr {$side_margin + $core_width}]
initialize_floorplan -site $site_name \
  -die_area  [list 0 0 [expr {$core_east + $side_margin}] [expr {$core_top + $edge_margin}]] \
  -core_area [list $side_margin $edge_margin $core_east $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# SRAM bands
# ----------------------------------------------------------------------------
# Ways 0 and 1 sit in the south band and ways 2 and 3 in the north band. Tag
# RAMs are flush with the west edge and data RAMs with the east edge, each with
# its pin edge towards the compare channel. The south band is flipped so that
# all four read ports face the middle band, where tag compare and way select
# share one cycle with the SRAM read.
set tag_south  [find_macro *tag*0*]
set data_south [find_macro *data*0*]
set tag_north  [find_macro *tag*1*]
set data_north [find_macro *data*1*]

set sram_width  [macro_width $tag_south]
set sram_height [macro_height $tag_south]
set east_x      [expr {$core_east - $sram_width}]
set north_y     [expr {$core_top - $sram_height}]

place_at $tag_south  $side_margin $edge_margin R180
place_at $data_south $east_x      $edge_margin MX
place_at $tag_north  $side_margin $north_y     MY
place_at $data_north $east_x      $north_y     R0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Requests, walker and invalidation arrive from the north strip of the top,
# completions and page requests leave through the south strip. The clock pin
# stands at the middle of the south edge, where the top's tree delivers it.
set die_width [expr {$core_east + $side_margin}]
set middle    [expr {$die_width / 2}]
set margin 1.0

place_edge_pins north $pin_layer [list $margin [expr {$die_width - $margin}]] {
  walk_req_* in_* walk_rsp_* inval_* ready
}
place_edge_pins south $pin_layer [list [expr {$middle - 0.2}] [expr {$middle + 0.2}]] {core_clk}
place_edge_pins south $pin_layer [list $margin [expr {$middle - 2.0}]] {pagereq_*}
place_edge_pins south $pin_layer [list [expr {$middle + 2.0}] [expr {$die_width - $margin}]] {
  core_rst_n scan_* cpl_*
}
check_pins_placed

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

report_design_area
save_stage floorplan
