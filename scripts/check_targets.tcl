# ============================================================================
# check_targets.tcl : own sign-off targets on a level's databases
# ============================================================================

source $::env(FLOW_DIR)/platform.tcl
set level $::env(LEVEL)
source $::env(FLOW_DIR)/settings_$level.tcl
set stage $::env(STAGE)
read_db $::env(DATABASE)

set block [ord::get_db_block]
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

# Physical-only cells are not counted as cells.
proc is_physical {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

# ----------------------------------------------------------------------------
# Starting utilization, once the scan flops are in
# ----------------------------------------------------------------------------
# Cells, taps and macros over the core, as sign-off counts utilization.
set starting {iotlb_slice 0.52 context_partition 0.50}
if {$stage eq "start"} {
  if {![dict exists $starting $level]} {
    puts "note: the specification sets no starting utilization at $level"
    exit 0
  }
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set utilization [expr {$area / (double([$core dx]) * [$core dy])}]
  set target      [dict get $starting $level]
  check {abs($utilization - $target) <= 0.01} \
    [format "starting utilization %.3f after scan insertion, target %.2f" $utilization $target]
  exit [expr {$failures > 0}]
}

# ----------------------------------------------------------------------------
# Final layout
# ----------------------------------------------------------------------------
# Hold buffers are the cells that hold repair inserts (named hold*).
set cell_area  0.0
set hold_area  0.0
set hold_cells 0
set counts     [dict create L 0 R 0 SL 0]
set cells      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_physical $master]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] match flavour]} {
    dict incr counts $flavour
  }
}

set hold_share [expr {$hold_area / $cell_area}]
check {$hold_share < 0.10} [format "hold buffers: %d cells, %.2f%% of cell area, under 10%%" \
  $hold_cells [expr {100.0 * $hold_share}]]

set slvt_share [expr {double([dict get $counts SL]) / $cells}]
check {$slvt_share <= 0.32} [format "threshold: SLVT %d of %d cells (%.1f%%), at most 32%%" \
  [dict get $counts SL] $cells [expr {100.0 * $slvt_share}]]

# The cell count goes to a file for the count over all levels.
set count_file [open $::env(COUNT_FILE) w]
puts $count_file "$level $cells"
close $count_file
puts "cells: $cells placed cells at $level"

exit [expr {$failures > 0}]
