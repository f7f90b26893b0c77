# ============================================================================
# gplace.tcl : input buffers, global placement and port registers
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
# The density stands a little above the cells' share of the free area, so
# that the cells spread over the channels instead of packing the middle,
# where global routing overflowed and detoured.
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left 1 -pad_right 1

# ----------------------------------------------------------------------------
# Output registers at their pins
# ----------------------------------------------------------------------------
# An output port leaves 150 ps of the cycle inside the level, and the
# register's own input cone a whole cycle, so every register that drives an
# output port stands next to its pin. One that drives the port alone is moved
# there, with the inverter and any buffers between them. One that is also
# read inside, if only by its own enable multiplexer, is copied: the copy
# takes the same clock, data and scan inputs, stands at the pin and drives
# the port through an inverter of its own, and the original keeps the inside
# loads. Legalization and repair follow in the next stage.

# Cells from the port back to its register through single-input cells, and
# whether each net on the way has one load only.
proc output_register_chain {bterm} {
  set cells {}
  set alone 1
  set net [$bterm getNet]
  for {set step 0} {$step < 8 && $net ne "NULL"} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      incr loads [$iterm isInputSignal]
    }
    if {$loads != 1} {
      set alone 0
    }
    set inst [$driver getInst]
    lappend cells $inst
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      return [list $cells $alone]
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
  return [list {} 0]
}

proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set inset [ord::microns_to_dbu 1.0]
set moved 0
set copied 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  lassign [output_register_chain $bterm] cells alone
  if {$cells eq {}} {
    continue
  }
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - 2 * $inset)}]
  set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - 2 * $inset)}]
  if {$alone} {
    foreach inst $cells {
      place_near $inst $x $y
    }
    incr moved
    continue
  }

  # copy of the register, with the inverter nearest the port if the way
  # holds an odd number of them
  set register [lindex $cells end]
  set inverters {}
  foreach inst $cells {
    if {[string match INV* [[$inst getMaster] getName]]} {
      lappend inverters $inst
    }
  }
  set copy [odb::dbInst_create $block [$register getMaster] port_copy_$copied]
  foreach iterm [$register getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  set copy_net [odb::dbNet_create $block port_copy_q_$copied]
  [$copy findITerm QN] connect $copy_net
  place_near $copy $x $y
  if {[llength $inverters] % 2 == 1} {
    set inverter [odb::dbInst_create $block [[lindex $inverters 0] getMaster] port_copy_inverter_$copied]
    [$inverter findITerm A] connect $copy_net
    set copy_net [odb::dbNet_create $block port_copy_out_$copied]
    [$inverter findITerm Y] connect $copy_net
    place_near $inverter $x $y
  }
  $bterm disconnect
  $bterm connect $copy_net
  incr copied
}
puts "output registers moved to their pins: $moved, copied to their pins: $copied"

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
