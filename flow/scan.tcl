# ============================================================================
# scan.tcl : replace functional flops with their scan twins
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
load_stage $out_dir/floorplan.odb

set block       [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $scan_cell]
set scan_enable [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# SDFHx1 shares D, CLK and QN with DFFHQNx1 and has the same polarity, so
# the nets move over unchanged. Until the chains are stitched after global
# placement, SI takes the flop's own D so that shift mode holds every value.
# Flops with an asynchronous reset (the reset synchronizers) stay plain, and
# so does the first stage of every clock-domain synchronizer, so that no chain
# can end on it.
set swapped 0
foreach inst [$block getInsts] {
  if {![string match DFFHQNx1_* [[$inst getMaster] getName]]} continue
  if {[string match *.first_stage* [$inst getName]]} continue

  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect [dict get $nets D]
  incr swapped
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    lappend plain "[$inst getName] ($master)"
  }
}
puts "scan: $swapped flops swapped to $scan_cell, [llength $plain] plain flops left"
foreach entry $plain {
  puts "scan: plain $entry"
}

save_stage scan
