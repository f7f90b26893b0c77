# ============================================================================
# floorplan_util.tcl : pin and macro helpers shared by the levels
# ============================================================================

# ----------------------------------------------------------------------------
# Outline on the row and M4 track grids
# ----------------------------------------------------------------------------
# Heights are whole multiples of 2.16 um (8 rows, 45 M4 tracks), so a macro
# flush with either core edge keeps its M4 pins on track.
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# ----------------------------------------------------------------------------
# Core width from the starting utilization
# ----------------------------------------------------------------------------
# Cells and macros over the core, with every DFFHQNx1 counted at the size of
# the SDFHx1 that replaces it. Taps come on top, a few tenths of a point.
proc core_width_for {utilization height} {
  global scan_cell
  set db    [ord::get_db]
  set delta [expr {[[$db findMaster $scan_cell] getWidth] - [[$db findMaster DFFHQNx1_ASAP7_75t_L] getWidth]}]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set width [$master getWidth]
    if {[$master getName] eq "DFFHQNx1_ASAP7_75t_L"} {
      set width [expr {$width + $delta}]
    }
    set area [expr {$area + double($width) * [$master getHeight]}]
  }
  set area [expr {$area / pow([$db getDbuPerMicron], 2)}]
  set width [snap_up [expr {$area / $utilization / $height}] 0.054]
  puts [format "floorplan: %.0f um2 of cells and macros after scan, %.1f%% of %.3f x %.3f um" \
    $area [expr {100.0 * $utilization}] $width $height]
  return $width
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "pattern $pattern matches [llength $found] macros, expected one"
  }
  return [lindex $found 0]
}

proc find_macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

proc macro_width {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}

proc macro_height {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Ports named by the patterns are spread in the given order over the span
# (um along the edge, west to east or south to north), one pin per track or
# wider where the span allows. A pattern may also be a bus slice {name low high}.
proc place_edge_pins {edge layer_name span patterns} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set layer [[$block getTech] findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]

  set names {}
  foreach pattern $patterns {
    set group {}
    if {[llength $pattern] == 3} {
      lassign $pattern bus low high
      for {set bit $low} {$bit <= $high} {incr bit} {
        if {[$block findBTerm "$bus\[$bit\]"] eq "NULL"} {
          error "no port $bus\[$bit\]"
        }
        lappend group "$bus\[$bit\]"
      }
    } else {
      foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name] && $name ni $names} {
          lappend group $name
        }
      }
      if {$group eq {}} {
        error "no port matches $pattern"
      }
      set group [lsort -dictionary $group]
    }
    lappend names {*}$group
  }

  if {$edge in {north south}} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  lassign $span low high
  set low  [ord::microns_to_dbu $low]
  set high [ord::microns_to_dbu $high]
  set slots {}
  foreach track $tracks {
    if {$track >= $low && $track <= $high} {
      lappend slots $track
    }
  }
  set step [expr {[llength $slots] / [llength $names]}]
  if {$step < 1} {
    error "$edge edge span $span has [llength $slots] tracks for [llength $names] pins"
  }
  set first [expr {([llength $slots] - $step * ([llength $names] - 1)) / 2}]

  set width  [ord::dbu_to_microns [$layer getWidth]]
  set length [expr {3.5 * $width}]
  set index $first
  foreach name $names {
    set along [ord::dbu_to_microns [lindex $slots $index]]
    switch $edge {
      north { set location [list $along [ord::dbu_to_microns [$die yMax]]]; set size [list $width $length] }
      south { set location [list $along [ord::dbu_to_microns [$die yMin]]]; set size [list $width $length] }
      east  { set location [list [ord::dbu_to_microns [$die xMax]] $along]; set size [list $length $width] }
      west  { set location [list [ord::dbu_to_microns [$die xMin]] $along]; set size [list $length $width] }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
    incr index $step
  }
  return [llength $names]
}

proc bus_width {bus} {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match "$bus\\\[*" [$bterm getName]]} {
      incr count
    }
  }
  return $count
}

proc check_pins_placed {} {
  set loose {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend loose [$bterm getName]
    }
  }
  if {$loose ne {}} {
    error "ports without a pin: [lrange $loose 0 9] ([llength $loose] in all)"
  }
}
