# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

source $::env(FLOW_DIR)/platform.tcl
set level $::env(LEVEL)
source $::env(FLOW_DIR)/settings_$level.tcl
if {[info exists ::env(EXTRA_SETTINGS)]} {
  source $::env(EXTRA_SETTINGS)
}
read_db $::env(DATABASE)

set block [ord::get_db_block]
set tech  [$block getTech]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set failures 0
proc check {condition message} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr failures
  }
}

proc um {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

# ----------------------------------------------------------------------------
# Targets of the specification
# ----------------------------------------------------------------------------
# utilization, top signal layer, supply pin layer, top supply layer, chains,
# and the edge of each port group
set targets {
  iotlb_slice {
    utilization 0.52  signal_top M5  supply_pins M6  supply_top M7  chains 4
    edges {
      north {in_* walk_req_* walk_rsp_* inval_*}
      south {cpl_* pagereq_* core_clk}
    }
  }
  context_partition {
    utilization 0.50  signal_top M6  supply_pins M7  supply_top M7  chains 4
    edges {
      south {lane_* replay_* core_clk}
      north {out_* slice_credit* fetch_* inval_*}
    }
  }
  edasich_iommu {
    utilization {}  signal_top M7  supply_pins M9  supply_top M9  chains 5
    edges {
      south {dev* core_clk core_rst_n scan_en}
      north {fetch_* walk_*}
      east  {inval_* pagereq_*}
      west  {h* fabric_*}
    }
  }
}
set target [dict get $targets $level]

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------
if {[dict get $target utilization] ne {}} {
  check {$target_utilization == [dict get $target utilization]} \
    "setting: starting utilization $target_utilization, specification [dict get $target utilization]"
}
check {$signal_top_layer eq [dict get $target signal_top]} \
  "setting: top signal layer $signal_top_layer, specification [dict get $target signal_top]"
check {$supply_pin_layer eq [dict get $target supply_pins]} \
  "setting: supply pin layer $supply_pin_layer, specification [dict get $target supply_pins]"
check {$scan_chain_count == [dict get $target chains]} \
  "setting: $scan_chain_count scan chains, specification [dict get $target chains]"

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# Cells, taps and macros over the core, as sign-off counts it, within five
# points of the starting figure at this stage.
set macros {}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
  set cell_area [expr {$cell_area + $area}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {$cell_area / $core_area}]
if {[dict get $target utilization] ne {}} {
  check {abs($utilization - $target_utilization) <= 0.05} \
    [format "utilization %.3f against %.2f" $utilization $target_utilization]
} else {
  puts [format "note: utilization %.3f, the specification sets no figure at this level" $utilization]
}

# ----------------------------------------------------------------------------
# Threshold mix
# ----------------------------------------------------------------------------
set flavour_counts [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match TAPCELL* $master] && [regexp {_ASAP7_75t_(SL|L|R)$} $master match flavour]} {
    dict incr flavour_counts $flavour
  }
}
set logic_cells [expr {[dict get $flavour_counts L] + [dict get $flavour_counts R] + [dict get $flavour_counts SL]}]
set slvt_share  [expr {double([dict get $flavour_counts SL]) / $logic_cells}]
check {$slvt_share <= 0.32} [format "cells: SLVT %.1f%% of %d cells, at most 32%%" [expr {100 * $slvt_share}] $logic_cells]

# ----------------------------------------------------------------------------
# Macros: keep-outs, channels, edges and pin direction
# ----------------------------------------------------------------------------
proc rows_in {x_low y_low x_high y_high} {
  set count 0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $x_high && $x_low < [$box xMax] && [$box yMin] < $y_high && $y_low < [$box yMax]} {
      incr count
    }
  }
  return $count
}

set halo [ord::microns_to_dbu $macro_halo]
set rows_in_halo 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo - 1 && [$box xMin] - $halo + 1 < [$row_box xMax] &&
        [$row_box yMin] < [$box yMax] + $halo - 1 && [$box yMin] - $halo + 1 < [$row_box yMax]} {
      incr rows_in_halo
    }
  }
}
check {$rows_in_halo == 0} "keep-out: no row within $macro_halo um of a macro ($rows_in_halo found)"

set flush   [ord::microns_to_dbu 0.05]
set no_taps [ord::microns_to_dbu 14.0]
set narrow  [ord::microns_to_dbu 12.0]
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]

  # a gap to the core edge vanishes, has no rows, or is wide enough for tapped rows
  foreach {side x_low y_low x_high y_high} [list \
      west  [$core xMin] [$box yMin] [$box xMin] [$box yMax] \
      east  [$box xMax] [$box yMin] [$core xMax] [$box yMax] \
      south [$box xMin] [$core yMin] [$box xMax] [$box yMin] \
      north [$box xMin] [$box yMax] [$box xMax] [$core yMax]] {
    set gap [expr {$side in {west east} ? $x_high - $x_low : $y_high - $y_low}]
    if {$gap > $flush && $gap < $no_taps && [rows_in $x_low $y_low $x_high $y_high] > 0} {
      check 0 "macro $name: [um $gap] um from the $side core edge, neither flush nor 14 um, and rowed"
    }
  }

  # channels to the next macro: abutting, plain and blocked, or holding logic
  foreach other $macros {
    if {[string compare [$other getName] $name] <= 0} continue
    set other_box [$other getBBox]
    set overlap_y [expr {min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin])}]
    set overlap_x [expr {min([$box xMax], [$other_box xMax]) - max([$box xMin], [$other_box xMin])}]
    set gap -1
    if {$overlap_y > 0} {
      set gap [expr {max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax])}]
    } elseif {$overlap_x > 0} {
      set gap [expr {max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax])}]
    }
    if {$gap > $flush && $gap <= $narrow} {
      set blocked [expr {[rows_in [expr {min([$box xMax], [$other_box xMax])}] [expr {max([$box yMin], [$other_box yMin])}] \
                                 [expr {max([$box xMin], [$other_box xMin])}] [expr {min([$box yMax], [$other_box yMax])}]] == 0}]
      foreach blockage [$block getBlockages] {
        set blockage_box [$blockage getBBox]
        if {[$blockage_box xMin] <= max([$box xMin], [$other_box xMin]) &&
            [$blockage_box xMax] >= min([$box xMax], [$other_box xMax])} {
          set blocked 1
        }
      }
      check $blocked "channel $name to [$other getName]: [um $gap] um, plain and free of cells"
    }
  }

  # a memory's pin edge faces logic: inside the core and clear of other macros
  if {![string match fake* [[$inst getMaster] getName]]} {
    check {[$inst getOrient] eq "R0"} "partition $name placed [$inst getOrient]"
    continue
  }
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    lappend pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
  }
  set pin_x [expr {([tcl::mathfunc::min {*}$pin_x] + [tcl::mathfunc::max {*}$pin_x]) / 2}]
  set facing [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax]) ? "west" : "east"}]
  set reach  [ord::microns_to_dbu 4.0]
  if {$facing eq "west"} {
    set front [list [expr {[$box xMin] - $reach}] [$box xMin]]
  } else {
    set front [list [$box xMax] [expr {[$box xMax] + $reach}]]
  }
  set open [expr {[lindex $front 0] >= [$core xMin] && [lindex $front 1] <= [$core xMax]}]
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$other_box xMin] < [lindex $front 1] && [lindex $front 0] < [$other_box xMax] &&
        [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
      set open 0
    }
  }
  check $open "macro $name ([$inst getOrient]): pins face $facing into the logic"
}

# ----------------------------------------------------------------------------
# Pins: edges and layers
# ----------------------------------------------------------------------------
set layer_order {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layer_order [$layer getName]
  }
}
set signal_limit [lsearch $layer_order [dict get $target signal_top]]

proc edge_of {box} {
  global die
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box xMin] == [$die xMin]} { return west }
  return inside
}

set wrong_edge 0
set wrong_layer 0
set supply_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        dict set supply_layers $layer 1
        continue
      }
      set edge [edge_of $box]
      if {[info exists pin_layer]} {
        set allowed $pin_layer
      } elseif {$edge in {north south}} {
        set allowed $pin_layer_vertical
      } else {
        set allowed $pin_layer_lateral
      }
      if {$layer ne $allowed || [lsearch $layer_order $layer] > $signal_limit} {
        incr wrong_layer
        puts "  $name on $layer"
      }
      dict for {edge patterns} [dict get $target edges] {
        foreach pattern $patterns {
          if {[string match $pattern $name] && [edge_of $box] ne $edge} {
            incr wrong_edge
            puts "  $name on the [edge_of $box] edge, expected $edge"
          }
        }
      }
    }
  }
}
check {$wrong_edge == 0} "pins: every port group on its edge ($wrong_edge misplaced)"
check {$wrong_layer == 0} "pins: signal pins on their edge's pin layer, at most [dict get $target signal_top] ($wrong_layer wrong)"
check {[dict keys $supply_layers] eq [list $supply_pin_layer]} \
  "pins: supply pins on [dict keys $supply_layers], expected $supply_pin_layer"

set clock_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set clock_offset [expr {abs(([$clock_box xMin] + [$clock_box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2)}]
check {$clock_offset <= [ord::microns_to_dbu 2.0]} "pins: core_clk [um $clock_offset] um from the middle of the edge"

# ----------------------------------------------------------------------------
# Supply layers
# ----------------------------------------------------------------------------
set supply_limit [lsearch $layer_order [dict get $target supply_top]]
set high_supply 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [lsearch $layer_order [$layer getName]] > $supply_limit} {
        incr high_supply
      }
    }
  }
}
check {$high_supply == 0} "supply: no strap above [dict get $target supply_top] ($high_supply found)"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The enable reaches the flops through the buffers that repair built.
set enable_nets [dict create [[$block findBTerm scan_en] getNet] 1]
set frontier [dict keys $enable_nets]
while {$frontier ne {}} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "A" && [string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && ![dict exists $enable_nets $output]} {
          dict set enable_nets $output 1
          lappend next $output
        }
      }
    }
  }
  set frontier $next
}
set scan_flops {}
set plain_flops {}
set loose_enable 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    lappend scan_flops $inst
    if {![dict exists $enable_nets [[$inst findITerm SE] getNet]]} {
      incr loose_enable
    }
  } elseif {[string match DFF* $master]} {
    lappend plain_flops $inst
  }
}
# Only reset synchronizers, the only flops with an asynchronous reset, which
# no scan flop has, and the first stages of the crossing synchronizers keep
# plain flops.
set stray {}
foreach inst $plain_flops {
  if {![string match DFFASR* [[$inst getMaster] getName]] && ![string match *.first_stage* [$inst getName]]} {
    lappend stray [$inst getName]
  }
}
check {[llength $scan_flops] > 0 && $stray eq {}} \
  "scan: [llength $scan_flops] scan flops, [llength $plain_flops] plain synchronizer flops, [llength $stray] other plain flops"
check {$loose_enable == 0} "scan: every scan flop has SE on scan_en ($loose_enable not)"

# Each chain is followed from scan_in through SI and QN to scan_out, across
# the buffers and inverter pairs that repair has put into it, up to 40 deep
# where a chain crosses from one strip of the top to the other.
proc next_stage {net port} {
  set frontier [list $net]
  for {set depth 0} {$depth < 40 && $frontier ne {}} {incr depth} {
    set buffered {}
    foreach net $frontier {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
          return [list port $bterm]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [string match SDF* $master]} {
          return [list flop $inst]
        }
        if {$pin eq "A" && ([string match BUF* $master] || [string match INV* $master])} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend buffered $output
          }
        }
      }
    }
    set frontier $buffered
  }
  return {none {}}
}

set visited [dict create]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set port "scan_out\[$chain\]"
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set ended 0
  while {$net ne "NULL"} {
    lassign [next_stage $net $port] kind object
    if {$kind eq "port"} {
      set ended 1
      break
    }
    if {$kind ne "flop" || [dict exists $visited $object]} break
    dict set visited $object $chain
    incr length
    set net [[$object findITerm QN] getNet]
  }
  check $ended "scan: chain $chain runs from scan_in to scan_out through $length flops"
}
check {[dict size $visited] == [llength $scan_flops]} \
  "scan: chains hold [dict size $visited] of [llength $scan_flops] scan flops"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures} {
  error "check_floorplan: $failures failures on $level"
}
puts "check_floorplan: $level meets its floorplan and scan targets"
