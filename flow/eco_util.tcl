# ============================================================================
# eco_util.tcl : snapshot, legalization, reroute and write-out of an ECO
# ============================================================================
# Shared by the ECO stage (eco.tcl) and its last-violation round
# (eco_fix.tcl), which edit a routed database and route again what changed.

# ----------------------------------------------------------------------------
# Routed database
# ----------------------------------------------------------------------------
# A stage's database and its extraction, with the timing and electrical
# misses that it starts from written under the given report name.
proc load_routed_with_reports {stage report_name} {
  global out_dir
  set report_dir $out_dir/reports
  file mkdir $report_dir
  load_routed $stage
  write_timing_summary $report_dir/${report_name}_before.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $report_dir/${report_name}_before_electrical.rpt
}

# ----------------------------------------------------------------------------
# Snapshot
# ----------------------------------------------------------------------------
# Cells that the repair leaves alone keep their place. A swap to another
# threshold voltage keeps the footprint and the pins, so such a cell stays
# in place too, and a clock net on it keeps its wires.
proc footprint {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} [$master getName] {} name
  return $name
}

proc placed_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [footprint [$inst getMaster]] {*}[$inst getLocation]]
  }
  return $cells
}

# A net is changed when its cells or its pins are.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc net_pin_lists {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] [net_pins $net]
    }
  }
  return $nets
}

# ----------------------------------------------------------------------------
# Global router settings
# ----------------------------------------------------------------------------
# The global router keeps no settings in the database. Without the layers,
# adjustments and resistance weighting of the global-route stage, the top's
# ECO of a9f8557 routed the changed nets mostly on M2 and M3 and lost 113 ps
# of setup at SS (the net of place20948: 169 of 188 segments on M2 and M3,
# against 15 of 116 before). Returns the options of the incremental route.
proc eco_route_settings {} {
  global signal_route_layers clock_route_layers route_adjustment route_layer_adjustments \
    critical_nets_percentage
  set_routing_layers -signal $signal_route_layers -clock $clock_route_layers
  set_global_routing_layer_adjustment $signal_route_layers $route_adjustment
  if {[info exists route_layer_adjustments]} {
    foreach {layer adjustment} $route_layer_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
  }
  set route_options {-allow_congestion -resistance_aware}
  if {[info exists critical_nets_percentage]} {
    lappend route_options -critical_nets_percentage $critical_nets_percentage
  }
  return $route_options
}

# ----------------------------------------------------------------------------
# Legalization of new and resized cells
# ----------------------------------------------------------------------------
proc legalize_new_cells {before} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
      continue
    }
    if {[lindex [dict get $before $name] 0] eq [footprint [$inst getMaster]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------
# Every net on a new, resized or moved cell, and every net whose pins differ
# from the snapshot.
proc changed_nets {before pins_before} {
  set changed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [footprint [$inst getMaster]] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      dict set changed [$net getName] $net
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND} || [dict exists $changed $name]} {
      continue
    }
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
      dict set changed $name $net
    }
  }
  return $changed
}

proc added_cell_count {before} {
  set added 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
      incr added
    }
  }
  return $added
}

# The repair ran without the global router, which learns of a changed net
# only from a connection made while its incremental route is open. One pin
# of every changed net is connected again for that.
proc announce_changed_nets {changed} {
  dict for {name net} $changed {
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
    }
  }
}

# The incremental global route gives no guide to a new net whose pins share
# one tile, and the detailed router leaves a net without guides unrouted:
# the slice's ECO of 0ddb1c5 left 67 hold cells' nets open (sign-off's LVS).
# Such a net gets guides over its cells on the two lowest signal layers.
proc guide_local_nets {} {
  global signal_route_layers
  set tech [[ord::get_db] getTech]
  set block [ord::get_db_block]
  set lowest [$tech findLayer [lindex [split $signal_route_layers -] 0]]
  set upper [$tech findRoutingLayer [expr {[$lowest getRoutingLevel] + 1}]]
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  set local_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getTermCount] < 2 || [$net getGuides] ne {}} {
      continue
    }
    set boxes {}
    foreach iterm [$net getITerms] {
      lappend boxes [[$iterm getInst] getBBox]
    }
    foreach bterm [$net getBTerms] {
      lappend boxes [$bterm getBBox]
    }
    set x_min [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] - $margin}]
    set y_min [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] - $margin}]
    set x_max [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] + $margin}]
    set y_max [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] + $margin}]
    foreach layer [list $lowest $upper] {
      odb::dbGuide_create $net $layer $layer [odb::new_Rect $x_min $y_min $x_max $y_max] 0
    }
    incr local_nets
  }
  puts "eco: guides made for $local_nets nets within one tile"
}

# The detailed router trims the guides that it follows and keeps the trimmed
# ones in the database, where they no longer reach every pin (EST-0026 on
# 1,000 nets of the top). Nets routed again from them in the top's ECO of
# 7395700 came out 28 to 64% longer, on M2, M4 and M7 instead of M6. Every
# net that the repair left alone takes the global-route stage's guides
# again, which the route stage followed, and changed nets keep the guides of
# the incremental global route.
proc restore_groute_guides {changed} {
  global out_dir
  set groute_db [odb::dbDatabase_create]
  odb::read_db $groute_db $out_dir/groute.odb
  set tech [[ord::get_db] getTech]
  set block [ord::get_db_block]
  set guided_nets 0
  foreach source [[[$groute_db getChip] getBlock] getNets] {
    set guides [$source getGuides]
    set net [$block findNet [$source getName]]
    if {$guides eq {} || $net eq "NULL" || [dict exists $changed [$net getName]]} {
      continue
    }
    if {[net_pins $net] ne [net_pins $source]} {
      error "eco: net [$net getName] joins other pins than in the global route"
    }
    $net clearGuides
    foreach guide $guides {
      odb::dbGuide_create $net [$tech findLayer [[$guide getLayer] getName]] \
        [$tech findLayer [[$guide getViaLayer] getName]] [$guide getBox] [$guide isCongested]
    }
    incr guided_nets
  }
  odb::dbDatabase_destroy $groute_db
  puts "eco: global-route guides restored on $guided_nets nets"
}

# Nets whose pins differ from the global-route stage's, such as those that an
# earlier ECO round changed, by name.
proc groute_pin_changes {} {
  global out_dir
  set groute_db [odb::dbDatabase_create]
  odb::read_db $groute_db $out_dir/groute.odb
  set source_block [[$groute_db getChip] getBlock]
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set source [$source_block findNet [$net getName]]
    if {$source eq "NULL" || [net_pins $net] ne [net_pins $source]} {
      dict set nets [$net getName] $net
    }
  }
  odb::dbDatabase_destroy $groute_db
  return $nets
}

# Every other signal net is routed again from its guide too, as in the route
# stage. A route that kept the other nets' wires stopped on DRT-1231 at scan
# pins in four starts of the top's ECO trial of 7395700, the last two in the
# third pass. Clock nets keep their wires unless they changed.
proc destroy_signal_wires {} {
  set signal_wires 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr signal_wires
    }
  }
  puts "eco: $signal_wires more signal nets routed again from their guides"
}

proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [string map {\\ {}} $name]]
  }
  return $net
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# The router can stop on a pin of an untouched net that it finds without
# access (DRT-1231), the same scan-enable pin in two slice trials, although
# a fresh pin access reaches every pin. That net loses its wires too, and the
# route starts again.
proc unreachable_pin {} {
  set log [open $::env(LOG_FILE)]
  set text [read $log]
  close $log
  set found [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  if {$found eq {}} {
    return ""
  }
  return [lindex $found end]
}

proc violation_nets {report} {
  set file [open $report]
  set text [read $file]
  close $file
  set nets {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    if {$name ni $nets} {
      lappend nets $name
    }
  }
  return $nets
}

# The top's ECO route of a9f8557 ended its 40 iterations with one M2 short
# against the context partition's obstruction at its east edge. The nets
# named in the report lose their wires and are routed again, twice at most.
# The detailed router reports no violation for a net that it left unrouted,
# so such nets stop the stage.
proc eco_detailed_route {drc_report} {
  global signal_route_layers clock_route_layers
  set_routing_layers -signal $signal_route_layers -clock $clock_route_layers
  set stopped_pins {}
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $drc_report -droute_end_iter 40 -verbose 1} message]} {
      break
    }
    set pin [unreachable_pin]
    if {$attempt == 4 || $pin eq "" || $pin in $stopped_pins} {
      error "detailed route stopped: $message"
    }
    lappend stopped_pins $pin
    set inst [[ord::get_db_block] findInst [file dirname $pin]]
    if {$inst eq "NULL"} {
      set inst [[ord::get_db_block] findInst [string map {\\ {}} [file dirname $pin]]]
    }
    set net [[$inst findITerm [file tail $pin]] getNet]
    puts "eco: rerouting [$net getName] after DRT-1231 on $pin"
    destroy_wires [list $net]
  }

  for {set round 1} {$round <= 2} {incr round} {
    set nets [violation_nets $drc_report]
    if {$nets eq {}} {
      break
    }
    puts "eco: round $round, routing again [llength $nets] nets with violations: $nets"
    foreach name $nets {
      set net [find_net $name]
      if {$net eq "NULL"} {
        error "no net $name from $drc_report"
      }
      destroy_wires [list $net]
    }
    detailed_route -output_drc $drc_report -droute_end_iter 40 -verbose 1
  }
  set open_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getTermCount] > 1 && [$net getWire] eq "NULL"} {
      lappend open_nets [$net getName]
    }
  }
  if {$open_nets ne {}} {
    error "eco: [llength $open_nets] nets left without wires: [lrange $open_nets 0 9]"
  }
}

# ----------------------------------------------------------------------------
# Fill, write-out and extraction
# ----------------------------------------------------------------------------
proc write_eco_database {stage} {
  global out_dir platform_dir
  filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  global_connect
  check_placement -verbose

  write_db $out_dir/$stage.odb
  write_def $out_dir/$stage.def
  write_verilog $out_dir/$stage.v

  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out_dir/$stage.spef
  report_design_area
}
