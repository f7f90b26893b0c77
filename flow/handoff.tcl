# ============================================================================
# handoff.tcl : hand-off abstract, Liberty, latency and pin map
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
set handoff_dir $::env(HANDOFF_DIR)
set log_dir     $handoff_dir/logs
file mkdir $log_dir

# ----------------------------------------------------------------------------
# Pin map
# ----------------------------------------------------------------------------
# The map is read back from the hand-off LEF, which is what integration
# places, and lists every pin shape with its edge and layer.
if {$::env(HANDOFF_STEP) eq "pins"} {
  read_lef $tech_lef
  read_lef $handoff_dir/$level.lef
  set master ""
  foreach library [[ord::get_db] getLibs] {
    foreach candidate [$library getMasters] {
      if {[$candidate getName] eq $level} {
        set master $candidate
      }
    }
  }
  if {$master eq ""} {
    error "no macro $level in $handoff_dir/$level.lef"
  }
  set dbu    [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set width  [$master getWidth]
  set height [$master getHeight]

  set report [open $handoff_dir/$level.pins.rpt w]
  puts $report [format "macro %s %.3f x %.3f um" $level [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
  puts $report [format "%-32s %-6s %-7s %-6s %-6s %10s %10s" pin type dir edge layer x_um y_um]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} {
          continue
        }
        if {[$box xMin] <= 0} {
          set edge west
        } elseif {[$box xMax] >= $width} {
          set edge east
        } elseif {[$box yMin] <= 0} {
          set edge south
        } elseif {[$box yMax] >= $height} {
          set edge north
        } else {
          set edge inside
        }
        puts $report [format "%-32s %-6s %-7s %-6s %-6s %10.3f %10.3f" [$mterm getName] \
          [string tolower [$mterm getSigType]] [string tolower [$mterm getIoType]] $edge [$layer getName] \
          [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      }
    }
  }
  close $report
  exit
}

# ----------------------------------------------------------------------------
# Routed database
# ----------------------------------------------------------------------------
read_views
read_db $out_dir/$::env(HANDOFF_STAGE).odb

# ----------------------------------------------------------------------------
# Constraints without drivers
# ----------------------------------------------------------------------------
# The timing model would count the input driving cell into every arc, so the
# views are written from a copy of the SDC without set_driving_cell.
set source_file [open $::env(SDC)]
set text [read $source_file]
close $source_file
set copy [open $log_dir/$level.$corner.sdc w]
foreach line [split $text "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $copy $line
  }
}
close $copy
set ::clock_tree_built 1
read_sdc $log_dir/$level.$corner.sdc
source $platform_dir/setRC.tcl
read_spef $out_dir/$::env(HANDOFF_STAGE).spef

# ----------------------------------------------------------------------------
# Latency
# ----------------------------------------------------------------------------
# Mean arrival of each clock at the level's registers, counted from the
# level's clock pin, as views.tcl publishes it for a partition.
set latency [open $handoff_dir/$level.$corner.latency w]
foreach clock [all_clocks] {
  puts $latency [format "%s %.1f" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
}
close $latency

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# Each port's registers and their clock arrival, midway between early and
# late, so that a neighbour can clock its own flops against them. An output's
# register is taken as the register clock pin in its fanin, because
# get_fanin -startpoints_only crashes this OpenROAD. Hardened partitions are
# no port registers, although scan and reset pins reach them.
set clock_of_pin [dict create]
set pin_of_instance [dict create]
foreach clock [all_clocks] {
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[[[$pin instance] cell] name] in $::env(BLOCKS)} {
      continue
    }
    dict set clock_of_pin [get_full_name $pin] [get_name $clock]
    dict set pin_of_instance [get_full_name [$pin instance]] $pin
  }
}

# The clock ports' fanout is the whole tree, so they are left out, and so
# are the supply ports, on which get_fanin crashes.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set ports [open $handoff_dir/$level.$corner.ports w]
puts $ports [format "%-32s %-10s %9s %9s %9s %9s" port clock registers earliest mean latest]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set direction [get_property $port direction]
  set clock_pins {}
  if {$direction eq "input"} {
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      set instance [get_full_name [$pin instance]]
      if {[dict exists $pin_of_instance $instance]} {
        lappend clock_pins [dict get $pin_of_instance $instance]
      }
    }
  } elseif {$direction eq "output"} {
    foreach pin [get_fanin -to $port -flat] {
      if {[dict exists $clock_of_pin [get_full_name $pin]]} {
        lappend clock_pins $pin
      }
    }
  }
  if {![llength $clock_pins]} {
    continue
  }

  set arrivals {}
  foreach pin $clock_pins {
    lappend arrivals [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
  }
  puts $ports [format "%-32s %-10s %9d %9.1f %9.1f %9.1f" $name \
    [dict get $clock_of_pin [get_full_name [lindex $clock_pins 0]]] [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
    [tcl::mathfunc::max {*}$arrivals]]
}
close $ports

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner -cell_name $level $handoff_dir/$level.$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$level.lef
}
