# ============================================================================
# backend.tcl : corner pair, SRAM clock pins and clock reports
# ============================================================================

# ----------------------------------------------------------------------------
# Slow and fast corners in one session
# ----------------------------------------------------------------------------
# Repair then sees setup at the slow corner and hold at the fast one at once.
# No clock here is generated or divided, so the corners do not mix latencies.
# The SRAM views are typical only and serve both corners.
proc read_corner_pair {} {
  global slow_libs fast_libs macro_libs
  define_corners slow fast
  foreach file $slow_libs {
    read_liberty -corner slow $file
  }
  # A second fast RVT SIMPLE library (250407) lacks some arcs of the others
  # and is not the one that sign-off reads, so it is left out.
  foreach file [lsearch -all -inline -not $fast_libs *_250407.*] {
    read_liberty -corner fast $file
  }
  foreach file $macro_libs {
    read_liberty -corner slow $file
    read_liberty -corner fast $file
  }
  foreach block $::env(BLOCKS) {
    read_liberty -corner slow $::env(BUILD_DIR)/$block/abstract/$block.slow.lib
    read_liberty -corner fast $::env(BUILD_DIR)/$block/abstract/$block.fast.lib
  }
}

proc load_corner_pair {database} {
  global platform_dir dont_use_cells clock_wire_layer
  read_corner_pair
  read_db $database
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  set_dont_use $dont_use_cells
}

# Shift paths need hold repair too, and the functional SDC holds scan_en at
# 0, which turns the scan inputs' checks off. scan_en has no input delay, so
# freeing it adds no setup path.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
proc sram_clock_iterms {} {
  global macro_names
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $macro_names} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} {
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if {[get_property $pin is_clock]} {
        lappend found $iterm
      }
    }
  }
  return $found
}

# Leaf buffers of the ungated tree below a net: buffers whose output drives
# a register clock pin, reached from the net through buffers alone.
proc ungated_leaves {net} {
  set register_clocks {}
  foreach pin [sta::all_registers -clock_pins] {
    dict set register_clocks [get_full_name $pin] 1
  }
  set leaves {}
  set nets [list $net]
  while {$nets ne {}} {
    set nets [lassign $nets net]
    set is_leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
      if {$cell ne "" && [get_property [lindex $cell 0] is_buffer]} {
        # dummy loads that the tree builder adds drive nothing
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[dict exists $register_clocks [$inst getName]/[[$iterm getMTerm] getName]]} {
        set is_leaf 1
      }
    }
    if {$is_leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Each SRAM clock pin gets a buffer of its own beside it, driven from the net
# above the nearest leaf buffer of the ungated register tree, with the leaf's
# cell. The SRAM is then clocked with the registers around it, and the long
# wire from the leaf to the pin, which broke the clock slew limit, is gone.
proc hang_on_tree {iterms root_net} {
  set leaves [ungated_leaves $root_net]
  if {$leaves eq {}} {
    error "no leaf of [$root_net getName]"
  }
  set index 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "no shape for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set best {}
    set best_distance inf
    foreach leaf $leaves {
      lassign [[[$leaf getFirstOutput] getInst] getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    set leaf_buffer [[$best getFirstOutput] getInst]
    set parent [[$leaf_buffer findITerm A] getNet]
    $iterm connect $parent

    set inst_name [[$iterm getInst] getName]
    set pin_name  $inst_name/[[$iterm getMTerm] getName]
    set buffer_x  [ord::dbu_to_microns $x]
    set buffer_y  [ord::dbu_to_microns $y]
    insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] \
      -load_pins [get_pins $pin_name] -location [list $buffer_x $buffer_y] \
      -buffer_name clkbuf_sram_$index -net_name clknet_sram_$index
    [$iterm getNet] setSigType CLOCK
    puts [format "clock: %s from %s, %.1f um from leaf %s" $pin_name [$parent getName] \
      [ord::dbu_to_microns $best_distance] [$leaf_buffer getName]]
    incr index
  }
}

# ----------------------------------------------------------------------------
# Clock figures
# ----------------------------------------------------------------------------
# Each register and SRAM clock pin counts with its active edge's latency,
# midway between early and late, as sign-off reads it. The mean leaves the
# SRAMs out, as the port budgets' reference does. Slew is the worst at any
# pin of the clock network.
proc clock_figures {clock_name} {
  # arrivals are searched only for a timing query
  sta::worst_slack_cmd max
  set figures {}
  set means {}
  foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} {
      continue
    }
    set arrivals [::clock_arrival::at_vertex $vertex $edge 1]
    if {![dict exists $arrivals $clock_name]} {
      continue
    }
    set is_macro [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
    dict for {corner time} [dict get $arrivals $clock_name] {
      set time [sta::time_sta_ui $time]
      if {![dict exists $figures $corner]} {
        dict set figures $corner [dict create min $time min_pin "" max $time max_pin ""]
      }
      if {$time <= [dict get $figures $corner min]} {
        dict set figures $corner min $time
        dict set figures $corner min_pin [get_full_name $pin]
      }
      if {$time >= [dict get $figures $corner max]} {
        dict set figures $corner max $time
        dict set figures $corner max_pin [get_full_name $pin]
      }
      if {!$is_macro} {
        dict lappend means $corner $time
      }
    }
  }
  dict for {corner values} $figures {
    set times [dict get $means $corner]
    dict set figures $corner mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set figures $corner skew [expr {[dict get $values max] - [dict get $values min]}]
  }
  return $figures
}

proc clock_slew {} {
  set worst 0.0
  set worst_pin ""
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  return [list $worst $worst_pin]
}

proc write_clock_report {file_name clock_name} {
  set report [open $file_name w]
  dict for {corner values} [clock_figures $clock_name] {
    puts $report [format "%-5s insertion min %6.1f ps at %s" $corner [dict get $values min] [dict get $values min_pin]]
    puts $report [format "%-5s insertion max %6.1f ps at %s" $corner [dict get $values max] [dict get $values max_pin]]
    puts $report [format "%-5s register mean %6.1f ps" $corner [dict get $values mean]]
    puts $report [format "%-5s skew          %6.1f ps" $corner [dict get $values skew]]
  }
  lassign [clock_slew] slew pin
  puts $report [format "clock slew max     %6.1f ps at %s" $slew $pin]
  close $report
}

# ----------------------------------------------------------------------------
# Timing summary at both corners
# ----------------------------------------------------------------------------
proc write_timing_summary {file_name} {
  set report [open $file_name w]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      puts $report [format "%-5s %-5s WNS %8.1f ps  TNS %10.1f ps" $corner $check \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
  }
  close $report
}
