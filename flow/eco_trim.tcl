# ============================================================================
# eco_trim.tcl : faster threshold voltage on late paths
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/backend.tcl
set report_dir $out_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Routed database after the ECO
# ----------------------------------------------------------------------------
set input_stage $::env(TRIM_INPUT)
set output_stage $::env(TRIM_OUTPUT)
load_routed $input_stage
write_timing_summary $report_dir/trim_before.rpt

# ----------------------------------------------------------------------------
# Threshold voltage swap
# ----------------------------------------------------------------------------
# The kit's SLVT cells have the LVT and RVT cells' footprints and pins, so a
# swap keeps every wire and the extraction stays valid.
proc faster_flavour {inst} {
  global dont_use_cells
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} faster]} {
    return 0
  }
  if {[get_lib_cells -quiet $faster] eq ""} {
    return 0
  }
  foreach pattern $dont_use_cells {
    if {[string match $pattern $faster] && ![string match SDFHx1_* $faster]} {
      return 0
    }
  }
  replace_cell [get_cells [$inst getName]] $faster
  puts "trim: [$inst getName] $name to $faster"
  return 1
}

# A swap drops the extraction of some nets around the cell, and the top's
# trim of 7395700 then read -1,220 ps of setup at SS where the extraction
# gave -238 ps. The swaps keep every wire, so the extraction is read again
# after each batch of swaps.
proc reread_extraction {} {
  global out_dir input_stage
  foreach corner {slow fast} {
    read_spef -corner $corner $out_dir/$input_stage.spef
  }
}

# ----------------------------------------------------------------------------
# Late output copies
# ----------------------------------------------------------------------------
# The slice's walk request copies hang from leaves 15 to 20 ps after the
# registers' mean (slice-s9), while their output budget counts from the
# mean. The copy, its inverter and the three clock buffers above it take the
# faster flavour. A fourth level reaches the half trees, which moves the mean
# and the budget with it. Moving the copies to the parent clock net instead
# loaded that net, and the copies left below came 15 ps later.
set clock_levels 3
set copy_cells {}
set copy_clock_buffers [dict create]
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set slack [get_property [get_ports [$bterm getName]] slack_max]
  if {![string is double -strict $slack] || $slack >= 0} {
    continue
  }
  set driver [[[$bterm getNet] getFirstOutput] getInst]
  set cells [list $driver]
  if {[string match port_copy_inverter_* [$driver getName]]} {
    set driver [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
    lappend cells $driver
  }
  if {![string match port_copy_* [$driver getName]]} {
    continue
  }
  set clock [$driver findITerm CLK]
  for {set level 0} {$level < $clock_levels} {incr level} {
    set buffer [[$clock getNet] getFirstOutput]
    if {$buffer eq "NULL" || ![string match BUF* [[[$buffer getInst] getMaster] getName]]} {
      break
    }
    dict lappend copy_clock_buffers $level [$buffer getInst]
    set clock [[$buffer getInst] findITerm A]
  }
  lappend copy_cells {*}$cells
}

proc setup_worst {} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
}

set swapped 0
foreach inst [lsort -unique $copy_cells] {
  incr swapped [faster_flavour $inst]
}
if {$swapped > 0} {
  reread_extraction
}

# A faster clock buffer also moves every other register below it earlier,
# which takes setup from their incoming paths: on the context partition
# (runs/eco_fix_trials.rst, trial 6) the worst setup went from -7.3 to
# -9.3 ps on an input path, and on the slice at cfa71d2 from -8.0 to
# -12.0 ps with all three levels, where the leaves alone gave -1.6 ps. The
# clock buffers are therefore swapped a level at a time from the leaves, and
# a level goes back, ending the climb, when the worst setup slack gets worse.
set clock_swaps 0
dict for {level buffers} $copy_clock_buffers {
  set setup_before [setup_worst]
  set clock_masters [dict create]
  foreach inst [lsort -unique $buffers] {
    set master [[$inst getMaster] getName]
    if {[faster_flavour $inst]} {
      dict set clock_masters [$inst getName] $master
    }
  }
  if {[dict size $clock_masters] == 0} {
    continue
  }
  reread_extraction
  set setup_after [setup_worst]
  if {$setup_after < $setup_before} {
    puts [format "trim: clock level %d restored, worst setup %.1f ps against %.1f ps" \
      $level $setup_after $setup_before]
    dict for {name master} $clock_masters {
      replace_cell [get_cells $name] $master
    }
    reread_extraction
    break
  }
  incr clock_swaps [dict size $clock_masters]
  puts [format "trim: clock level %d, %d buffers, worst setup %.1f ps" \
    $level [dict size $clock_masters] $setup_after]
}
puts "trim: $swapped cells on late output copies, $clock_swaps clock buffers above them"

proc clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# A faster data cell takes hold slack from every path through it.
proc hold_slack {inst} {
  set slack 1e9
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set pin_slack [get_property $pin slack_min]
    if {[string is double -strict $pin_slack]} {
      set slack [expr {min($slack, $pin_slack)}]
    }
  }
  return $slack
}
set trim_hold_room 10

# ----------------------------------------------------------------------------
# Other late paths
# ----------------------------------------------------------------------------
# Every data cell of each failing path takes the faster flavour, a few
# rounds, since a swap can move the worst path elsewhere.
for {set round 1} {$round <= 3} {incr round} {
  set paths [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200 \
    -endpoint_path_count 1]
  if {$paths eq ""} {
    break
  }
  set cells [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_ports -quiet [get_full_name $pin]] ne ""} {
        continue
      }
      dict set cells [get_full_name [get_cells -of_objects $pin]] 1
    }
  }

  # The paths and the hold slack are read in full first, since every swap
  # invalidates them.
  set candidates {}
  foreach name [dict keys $cells] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL" || [clock_cell $inst] || [hold_slack $inst] < $trim_hold_room} {
      continue
    }
    lappend candidates $inst
  }
  set swapped 0
  foreach inst $candidates {
    incr swapped [faster_flavour $inst]
  }
  puts "trim: round $round, [llength $paths] failing endpoints, $swapped cells swapped"
  if {$swapped == 0} {
    break
  }
  reread_extraction
}
write_timing_summary $report_dir/trim_after.rpt
report_checks -path_delay max -slack_max 0 -group_path_count 20 -format end

# Every wire is kept, so the extraction carries over.
write_db $out_dir/$output_stage.odb
write_def $out_dir/$output_stage.def
write_verilog $out_dir/$output_stage.v
file copy -force $out_dir/$input_stage.spef $out_dir/$output_stage.spef
