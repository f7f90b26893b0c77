# ============================================================================
# ci_checks.tcl : constraint, macro and supply checks after placement
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
read_views
read_db $out_dir/gplace.odb

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Every warning while reading the SDC counts, since a clean file gives none
# and an object that matches nothing gives one.
utl::redirectStringBegin
read_sdc $::env(SDC)
set sdc_messages [utl::redirectStringEnd]
foreach line [split $sdc_messages "\n"] {
  if {[string match {*WARNING STA*} $line] || [string match {*ERROR STA*} $line]} {
    fail "constraints: [string trim $line]"
  }
}
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# The other findings of check_setup are printed for sign-off, which judges them.
check_setup -verbose
set unconstrained [sta::check_timing_cmd 0 0 0 0 1 0 0]
foreach group $unconstrained {
  fail "constraints: [lindex $group 0] ([expr {[llength $group] - 1}] objects)"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set block  [ord::get_db_block]
set tech   [$block getTech]
set core   [$block getCoreArea]
set grid   [$tech getManufacturingGrid]
set m4     [$tech findLayer M4]
set tracks [[$block findTrackGrid $m4] getGridY]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {$macros eq {}} {
  fail "macros: none found"
}

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name: status [$inst getPlacementStatus], expected fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name: outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name: origin off the manufacturing grid"
  }

  # signal pins on M4 must sit on M4 tracks
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    if {[$layer getName] ne "M4"} continue
    set centre [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
    if {[lsearch -exact -integer -sorted $tracks $centre] < 0} {
      fail "macro $name: pin [$mterm getName] off the M4 tracks"
      break
    }
  }

  foreach other $macros {
    if {[string compare [$other getName] $name] <= 0} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name: overlaps [$other getName]"
    }
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr loose
      if {$loose <= 10} {
        fail "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$loose > 10} {
  fail "supply: $loose supply pins in all are not connected"
}
# Cells are not legalized yet, so the grid is checked without them.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "supply: $net grid: $message"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures ne {}} {
  error "ci checks: [llength $failures] failures"
}
puts "ci checks: constraints, [llength $macros] macros and supplies clean"
