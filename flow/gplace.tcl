# ============================================================================
# gplace.tcl : port buffers and timing-driven global placement
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
load_stage $out_dir/pdn.odb

# ----------------------------------------------------------------------------
# Input buffers
# ----------------------------------------------------------------------------
# Outputs get none. An output register's inverter at the pin drives the port
# within the 150 ps that the channel leaves, and a port buffer behind it took
# another 50 to 80 ps at the slow corner.
buffer_ports -inputs -buffer_cell $driver_cell

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# ----------------------------------------------------------------------------
# Output registers at their pins
# ----------------------------------------------------------------------------
# An output port leaves 150 ps of the cycle inside the level, and the
# register's own input cone a whole cycle, so each register that drives an
# output port alone is moved next to its pin, with the inverter and any
# buffers that timing-driven placement put between them. Legalization and
# repair follow in the next stage.
proc output_register_cells {bterm} {
  set cells {}
  set net [$bterm getNet]
  for {set step 0} {$step < 8 && $net ne "NULL"} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    # a register that is also read inside stays where the placer put it
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      incr loads [$iterm isInputSignal]
    }
    if {$loads != 1} {
      break
    }
    set inst [$driver getInst]
    lappend cells $inst
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      return $cells
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  return {}
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set inset [ord::microns_to_dbu 1.0]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set cells [output_register_cells $bterm]
  if {$cells eq {}} {
    continue
  }
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - 2 * $inset)}]
  set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - 2 * $inset)}]
  foreach inst $cells {
    $inst setLocation $x $y
  }
  incr moved
}
puts "output registers moved to their pins: $moved"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/stitch.tcl

global_connect
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

save_stage gplace
