# ============================================================================
# eco_fix.tcl : last violations of the routed ECO database
# ============================================================================
# A round on a routed database of the ECO stage and its own extraction:
# it removes input port delay cells that setup misses run through where hold
# allows, delays the capture clock of setup misses where the registers have
# room, sizes the drivers of late outputs, repairs the remaining slew,
# capacitance and hold misses, and routes what it changed. A level without a
# miss is left as it is.

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/backend.tcl
source $::env(FLOW_DIR)/eco_util.tcl
set report_dir $out_dir/reports
# The stage that it starts from and the one that it writes, each a database
# and its extraction, and the round's name for its reports.
set input_stage $::env(FIX_INPUT)
set output_stage $::env(FIX_OUTPUT)
set round_name $::env(FIX_ROUND)
load_routed_with_reports $input_stage $round_name

# ----------------------------------------------------------------------------
# Misses
# ----------------------------------------------------------------------------
proc worst_slack {corner side} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
}

set setup_worst [worst_slack slow max]
set hold_worst [expr {min([worst_slack slow min], [worst_slack fast min])}]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
  + [sta::max_fanout_violation_count]}]
puts [format "fix: setup %.1f ps at SS, hold %.1f ps, %d electrical misses" \
  $setup_worst $hold_worst $electrical]
if {$setup_worst >= 0 && $hold_worst >= 0 && $electrical == 0} {
  puts "fix: no miss, the database stays as it is"
  foreach extension {odb def v spef} {
    if {[file exists $out_dir/$input_stage.$extension]} {
      file copy -force $out_dir/$input_stage.$extension $out_dir/$output_stage.$extension
    }
  }
  exit
}

# ----------------------------------------------------------------------------
# Snapshot
# ----------------------------------------------------------------------------
remove_fillers
set before [placed_cells]
set pins_before [net_pin_lists]
set route_options [eco_route_settings]

# ----------------------------------------------------------------------------
# Late capture
# ----------------------------------------------------------------------------
# The context partition's remaining misses after the first trial of this
# round (runs/eco_fix_trials.rst) were 55 endpoints in one skid behind one
# lane register, 15 and more cells deep, at up to -6.5 ps, which setup repair
# and the threshold voltage trim had left. A clock buffer ahead of the
# capture registers of such misses delays them, where each register's own
# outgoing setup slack and incoming hold slack have room for it. A scan
# input is left out of that count: the hold step below gives it a delay cell
# of its own, which costs no functional path. The buffers are made in the
# database ahead of the estimates below, as the delay cells are taken out.
# A scan input of such a register under the hold room gets its delay cell
# at once, since the new clock net is only estimated until the route.
set skew_buffer_cell BUFx4f_ASAP7_75t_L
set skew_setup_room 25
set skew_hold_room 15

proc register_slack {inst_name direction side} {
  set slack 1e9
  foreach pin [get_pins -quiet -of_objects [get_cells $inst_name] -filter "direction == $direction"] {
    if {[regexp {/(CLK|SI)$} [get_full_name $pin]]} {
      continue
    }
    set pin_slack [get_property $pin $side]
    if {[string is double -strict $pin_slack]} {
      set slack [expr {min($slack, $pin_slack)}]
    }
  }
  return $slack
}

# Pins named at the start of the report's lines that match the pattern.
proc report_pins {file_name pattern} {
  set file [open $file_name]
  set text [read $file]
  close $file
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp $pattern $line match name]} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

# The endpoints are read from the text report: walking find_timing_paths
# objects stopped OpenSTA on an assertion (an edge table index) after an
# endpoint on a cell's output pin.
proc endpoint_pins {side slack_max file_name} {
  report_checks -path_delay $side -slack_max $slack_max -group_path_count 1000 -endpoint_path_count 1 \
    -format end > $file_name
  return [report_pins $file_name \
    {^(\S+) \(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \((VIOLATED|MET)\)}]
}

# Hold misses as the route left them. Each such endpoint with setup room
# gets a delay cell at its pin, whatever the estimates read later: on the
# context partition they read a scan input at +5.0 ps after the repair,
# where the route left it at -3.4 ps.
set routed_hold_room 5
set hold_pin_setup_room 50

proc hold_pins_with_setup_room {hold_slack file_name} {
  global hold_pin_setup_room
  set pins {}
  foreach name [endpoint_pins min $hold_slack $file_name] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set setup [get_property $pin slack_max]
    if {[string is double -strict $setup] && $setup >= $hold_pin_setup_room} {
      lappend pins $pin
    }
  }
  return $pins
}

set routed_hold_pins [lmap pin [hold_pins_with_setup_room $routed_hold_room \
  $report_dir/${round_name}_hold_routed.rpt] {get_full_name $pin}]

set late_capture [dict create]
set late_scan_pins {}
foreach name [endpoint_pins max 0 $report_dir/${round_name}_setup_misses.rpt] {
  if {![string match */D $name]} {
    continue
  }
  set endpoint [get_pins -quiet $name]
  if {$endpoint eq ""} {
    continue
  }
  set inst [[sta::sta_to_db_pin $endpoint] getInst]
  set clock_iterm [$inst findITerm CLK]
  if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
    continue
  }
  set register [get_full_name [get_cells -of_objects $endpoint]]
  if {[register_slack $register output slack_max] < $skew_setup_room
      || [register_slack $register input slack_min] < $skew_hold_room} {
    continue
  }
  dict lappend late_capture [[$clock_iterm getNet] getName] $register
  set scan_pin [get_pins -quiet $register/SI]
  if {$scan_pin ne ""} {
    set scan_hold [get_property $scan_pin slack_min]
    if {[string is double -strict $scan_hold] && $scan_hold < $skew_hold_room} {
      lappend late_scan_pins [get_full_name $scan_pin]
    }
  }
}

# ----------------------------------------------------------------------------
# Input port delay cells on setup misses
# ----------------------------------------------------------------------------
# The clock-tree and ECO stages give an input port delay cells for hold while
# it has setup room, and never take one away. On the context partition's
# ECO of 7e55f01, 25 such cells lay on setup misses of up to -22.8 ps at SS
# with 27.8 to 35.0 ps of hold slack at FF: the capture flop is 49 ps early
# at SS but 18.6 ps late at FF. A cell on a setup miss is removed where its
# worst hold slack less its own delay on that path keeps the room below. Of
# a chain of such cells only the first goes, since they share their paths.
# The delay cells that an earlier round put at hold endpoints are taken the
# same way.
set fix_hold_room 10

proc path_pin_arrival {path pin_name} {
  foreach point [get_property $path points] {
    if {[get_full_name [get_property $point pin]] eq $pin_name} {
      return [get_property $point arrival]
    }
  }
  return ""
}

proc port_delay_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold_port* [$inst getName]] || [string match hold_pin* [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc removable_port_delays {room} {
  set found [dict create]
  foreach inst [port_delay_cells] {
    set name [$inst getName]
    set output [get_pins $name/Y]
    set setup [get_property $output slack_max]
    set hold [get_property $output slack_min]
    if {![string is double -strict $setup] || $setup >= 0 || ![string is double -strict $hold]} {
      continue
    }
    set path [find_timing_paths -through $output -path_delay min -group_path_count 1]
    set arrival_in [path_pin_arrival $path $name/A]
    set arrival_out [path_pin_arrival $path $name/Y]
    if {$arrival_in eq "" || $arrival_out eq ""} {
      continue
    }
    set delay [expr {$arrival_out - $arrival_in}]
    if {$hold - $delay >= $room} {
      dict set found $name [format "setup %.1f ps, hold %.1f ps, delay %.1f ps" $setup $hold $delay]
    }
  }
  # the first cell of each chain
  set names {}
  dict for {name figures} $found {
    set driver [[[[[ord::get_db_block] findInst $name] findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [dict exists $found [[$driver getInst] getName]]} {
      continue
    }
    puts "fix: removing $name ($figures)"
    lappend names $name
  }
  return $names
}

# The resizer's remove_buffers refuses these cells (RSZ-0097), so each is
# taken out in the database: its loads move to its input net.
proc remove_delay_cell {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  if {[$output_net getBTerms] ne {}} {
    return 0
  }
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  return 1
}

set removed 0
foreach name [removable_port_delays $fix_hold_room] {
  incr removed [remove_delay_cell $name]
}
puts "fix: $removed input port delay cells removed"

proc delay_clock_pins {net_name inst_names cell name} {
  set block [ord::get_db_block]
  set clock_net [$block findNet $net_name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set iterms [lmap pin [get_pins [lmap inst_name $inst_names {string cat $inst_name /CLK}]] {
    sta::sta_to_db_pin $pin
  }]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm Y] connect $net
  lassign [[[lindex $iterms 0] getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# A second round on the same database finds the first round's names taken.
proc free_cell_name {prefix} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst ${prefix}_$index] ne "NULL" || [$block findNet ${prefix}_${index}_net] ne "NULL"} {
    incr index
  }
  return ${prefix}_$index
}

dict for {net names} $late_capture {
  set names [lsort -unique $names]
  delay_clock_pins $net $names $skew_buffer_cell [free_cell_name skew_fix]
  puts "fix: late capture on $net for [llength $names] registers"
}

# ----------------------------------------------------------------------------
# Output port drivers
# ----------------------------------------------------------------------------
# An output that still misses setup after the trim ends on an inverter or
# buffer at its pin, which a round can size, since it routes what it
# changes. On the slice at 3e751b2 walk_req_data[60] stayed at -1.3 ps
# behind an INVx3, where an INVx5 reads 3.6 ps better. Every size of the
# same function and flavour is tried on the routed extraction, and the best
# is kept where the port's hold keeps its room and no other load of the
# driver's input net gets a new or deeper setup miss from the larger pin.
proc port_driver_sizes {master_name} {
  if {![regexp {^(INV|BUF)[^_]*_ASAP7_75t_(L|R|SL)$} $master_name -> function flavour]} {
    return {}
  }
  set sizes {}
  foreach cell [get_lib_cells -quiet */${function}x*_ASAP7_75t_$flavour] {
    if {![get_property $cell dont_use]} {
      lappend sizes [get_name $cell]
    }
  }
  return [lsort -unique $sizes]
}

proc other_loads_setup {inst} {
  set slack 1e9
  set input [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
  set own [get_full_name $input]
  foreach pin [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == input"] {
    if {[get_full_name $pin] eq $own} {
      continue
    }
    set pin_slack [get_property $pin slack_max]
    if {[string is double -strict $pin_slack]} {
      set slack [expr {min($slack, $pin_slack)}]
    }
  }
  return $slack
}

set resized 0
foreach port [get_ports -quiet * -filter "direction == output"] {
  set setup [get_property $port slack_max]
  if {![string is double -strict $setup] || $setup >= 0} {
    continue
  }
  set bterm [[ord::get_db_block] findBTerm [get_name $port]]
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set original [[$inst getMaster] getName]
  set best $original
  set best_setup $setup
  set others_floor [expr {min([other_loads_setup $inst], 0)}]
  foreach size [port_driver_sizes $original] {
    replace_cell [get_cells [$inst getName]] $size
    set size_setup [get_property $port slack_max]
    set size_hold [get_property $port slack_min]
    if {$size_setup > $best_setup && [other_loads_setup $inst] >= $others_floor
        && (![string is double -strict $size_hold] || $size_hold >= $fix_hold_room)} {
      set best $size
      set best_setup $size_setup
    }
  }
  replace_cell [get_cells [$inst getName]] $best
  if {$best ne $original} {
    incr resized
    puts [format "fix: %s %s to %s, setup %.1f to %.1f ps" [get_name $port] $original $best \
      $setup $best_setup]
  }
}
puts "fix: $resized output port drivers resized"

# ----------------------------------------------------------------------------
# Parasitics of changed nets
# ----------------------------------------------------------------------------
# As in the ECO stage, nets that the repair changes are estimated from their
# placement and every other net keeps the extraction. The cells above are
# removed before this: removed after it, the repair stopped on EST-0104
# (inconsistent parasitics state). A merged net keeps the extraction of its
# driver's part, and its loads moved in stood at the removed cell.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/$input_stage.spef
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Slew and capacitance keep a margin, since the new nets are estimated from
# their placement.
set_placement_padding -global -left 1 -right 1
repair_design -slew_margin 5 -cap_margin 5

# repair_design leaves a slew miss whose driver has no larger size: on the
# context partition's ECO of 7e55f01 a scan flop's QN drove 115 um to an
# inverter at 320.3 ps against 320. A buffer beside the driver takes the
# loads that miss.
set slew_buffer_cell BUFx4f_ASAP7_75t_R

proc slew_miss_pins {} {
  global report_dir round_name
  set file_name $report_dir/${round_name}_slew_misses.rpt
  report_check_types -max_slew -violators > $file_name
  return [report_pins $file_name {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)}]
}

set loads_by_net [dict create]
foreach name [slew_miss_pins] {
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_property $pin direction] ne "input"} {
    continue
  }
  dict lappend loads_by_net [get_full_name [get_nets -of_objects $pin]] $pin
}
# A pin's position in microns, or its cell's where it has no shape.
proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# The net is taken from its loads: at the top a net named by the timer was
# not found in the database. The buffer goes to the driver's pin, which on
# a partition lies far from the instance's origin.
dict for {net loads} $loads_by_net {
  set load [lindex $loads 0]
  set driver [[[sta::sta_to_db_pin $load] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  insert_buffer -buffer_cell $slew_buffer_cell -net [get_nets -of_objects $load] -load_pins $loads \
    -location [pin_location $driver] -buffer_name slew_fix -net_name slew_fix_net
  puts "fix: slew buffer on $net for [llength $loads] loads"
}

# No setup repair here: in a trial on the context partition, repair_timing
# on every failing endpoint, on the mixed extraction and placement
# estimates, moved the worst slack from -13.9 ps to -24.2 ps and the failing
# endpoints from 145 to 377, since every net that it touched took the
# estimate. A resize-only repair stopped on a segmentation fault in the
# global router's callback. The threshold voltage trim ahead of the rounds
# keeps every wire and the extraction.

# A port delay cell that still lies on a setup miss becomes a plain buffer,
# about 20 ps faster at SS and 4 ps at FF, where hold keeps its margin.
set fix_hold_margin 5
set port_buffer_cell BUFx2_ASAP7_75t_R
set faster 0
foreach inst [port_delay_cells] {
  set name [$inst getName]
  set setup [get_property [get_pins $name/Y] slack_max]
  if {![string is double -strict $setup] || $setup >= 0} {
    continue
  }
  set master [[$inst getMaster] getName]
  replace_cell [get_cells $name] $port_buffer_cell
  set hold [get_property [get_pins $name/Y] slack_min]
  if {![string is double -strict $hold] || $hold < $fix_hold_margin} {
    replace_cell [get_cells $name] $master
    continue
  }
  incr faster
}
puts "fix: $faster port delay cells made plain buffers"

delay_input_ports $fix_hold_margin $port_delay_cell 6 0 0

# The cell goes to the pin itself: placed at an SRAM's origin, one drove
# the wire to its write-data pin in 164 ps at SS and left -55.3 ps of setup.
proc delay_at_pin {pin} {
  global port_delay_cell
  insert_buffer -buffer_cell $port_delay_cell -net [get_nets -of_objects $pin] -load_pins $pin \
    -location [pin_location [sta::sta_to_db_pin $pin]] -buffer_name hold_pin -net_name hold_pin_net
}

set delay_pins [lsort -unique [concat $late_scan_pins $routed_hold_pins]]
foreach name $delay_pins {
  delay_at_pin [get_pins $name]
}
puts "fix: [llength $delay_pins] routed hold misses and scan inputs of late capture registers get a delay cell"
repair_hold $fix_hold_margin

# repair_timing -hold leaves some endpoints, such as a scan input behind a
# flop with 30 ps of skew against it on the context partition (-3.2 ps at
# FF). Each endpoint still under the floor with setup room gets a delay cell
# of its own at the pin.
set hold_floor 2
for {set round 1} {$round <= 2} {incr round} {
  set pins [hold_pins_with_setup_room $hold_floor $report_dir/${round_name}_hold_misses.rpt]
  puts "fix: hold round $round, [llength $pins] endpoints get a delay cell"
  if {$pins eq {}} {
    break
  }
  foreach pin $pins {
    delay_at_pin $pin
  }
}

# ----------------------------------------------------------------------------
# Changed nets and their routes
# ----------------------------------------------------------------------------
# Unchanged nets keep their wires, so only the changed ones are routed. On
# the top that left 6,478 violations after 40 iterations of the detailed
# route, with 838 nets changed in its crowded strips, where the ECO stage's
# full reroute had ended clean. A level whose settings give eco_fix_route as
# "all" therefore routes every signal net again, as the ECO stage does: the
# nets that differ from the global-route stage's get new global routes, and
# the others take that stage's guides again.
set reroute_all [expr {[info exists eco_fix_route] && $eco_fix_route eq "all"}]
global_route -start_incremental {*}$route_options
legalize_new_cells $before
set changed [changed_nets $before $pins_before]
puts "fix: [dict size $changed] nets changed, [added_cell_count $before] cells added"
if {$reroute_all} {
  set changed [dict merge [groute_pin_changes] $changed]
}
announce_changed_nets $changed
global_route -end_incremental -congestion_report_file $report_dir/${round_name}_congestion.rpt {*}$route_options
if {$reroute_all} {
  restore_groute_guides $changed
}
guide_local_nets
destroy_wires [dict values $changed]
if {$reroute_all} {
  destroy_signal_wires
}
check_placement
global_connect

eco_detailed_route $report_dir/${round_name}_drc.rpt
write_eco_database $output_stage
