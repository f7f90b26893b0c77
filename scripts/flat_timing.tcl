# ============================================================================
# flat_timing.tcl : flat timing of all levels with extracted parasitics
# ============================================================================

source $::env(FLOW_DIR)/platform.tcl

set corner      $::env(CORNER)
set mode        $::env(MODE)
set signoff_dir $::env(SIGNOFF_DIR)
set report      $::env(REPORT)
suppress_msg 1212

set failures 0
set out [open $report w]
proc note {line} {
  global out
  puts $line
  puts $out $line
}
proc check {condition message} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    note "pass: $message"
  } else {
    note "FAIL: $message"
    incr failures
  }
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------
# Every level's final netlist and parasitics come from its own sign-off run.
# Each copy of the slice takes the slice's parasitics under its own path.
set libs [dict get [dict create slow $slow_libs fast $fast_libs] $corner]
foreach file [concat $libs $macro_libs] {
  read_liberty $file
}

set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set partitions [concat u_context $slices]
set level_of [dict create u_context context_partition]
foreach slice $slices {
  dict set level_of $slice iotlb_slice
}

foreach level {iotlb_slice context_partition edasich_iommu} {
  set netlist $signoff_dir/$level/layout/final.v
  if {![file exists $netlist]} {
    error "no final netlist $netlist"
  }
  read_verilog $netlist
}
link_design edasich_iommu

# sign-off names its parasitics by the kit's corner
proc spef_of {level} {
  global signoff_dir corner
  set file $signoff_dir/$level/parasitics/[dict get {slow SS fast FF} $corner].spef
  if {![file exists $file]} {
    error "no parasitics $file"
  }
  return $file
}

read_spef [spef_of edasich_iommu]
foreach instance $partitions {
  read_spef -path $instance [spef_of [dict get $level_of $instance]]
}

# Port budgets count from the registers' mean clock arrival, as in sign-off.
set ::clock_tree_built 1
read_sdc constraints/edasich_iommu.$mode.sdc
set_propagated_clock [all_clocks]

note "flat timing: corner $corner, mode $mode"

# ----------------------------------------------------------------------------
# Clock latency of each instance
# ----------------------------------------------------------------------------
# A partition's latency is taken from its clock pin to each flop and SRAM
# clock pin inside it, and must stay within 25 ps of its published figure.
# The whole core domain must stay within 600 ps of insertion and 100 ps of
# skew. Register clock pins and SRAM clock pins are grouped by instance,
# found by name, since a pin filter over the hierarchy of the linked
# netlists stopped STA with a segmentation fault.
proc sinks_by_instance {partitions} {
  set groups [dict create top {}]
  foreach instance $partitions {
    dict set groups $instance {}
  }
  set pins [all_registers -clock core_clk -clock_pins]
  foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
    lappend pins [get_pins [get_full_name $cell]/clk]
  }
  foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeregfile*"] {
    lappend pins [get_pins [get_full_name $cell]/rclk] [get_pins [get_full_name $cell]/wclk]
  }
  foreach pin $pins {
    set first [lindex [split [get_full_name $pin] /] 0]
    set group [expr {$first in $partitions ? $first : "top"}]
    dict lappend groups $group $pin
  }
  return $groups
}

# A hierarchical pin has no arrival of its own, so a partition's clock
# arrives where the top's driver of its clock net puts it out, a buffer just
# below the pin.
proc clock_entry {instance} {
  set net [get_nets -of_objects [get_pins $instance/core_clk]]
  foreach pin [get_pins -of_objects $net] {
    set owner [lindex [split [get_full_name $pin] /] 0]
    if {$owner ne $instance && [get_property $pin direction] eq "output"} {
      return [midway_arrival $pin]
    }
  }
  error "no driver of the clock net of $instance"
}

# Earliest, latest and mean arrival over a list of clock pins. Each pin's
# arrival is taken midway between its early and late arrival, as sign-off and
# the published latencies take it, so that the derates do not count as skew.
proc midway_arrival {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
}

proc arrival_range {pins} {
  set low  1e9
  set high -1e9
  set sum  0.0
  foreach pin $pins {
    set arrival [midway_arrival $pin]
    set low     [expr {min($low, $arrival)}]
    set high    [expr {max($high, $arrival)}]
    set sum     [expr {$sum + $arrival}]
  }
  return [list $low $high [expr {$sum / [llength $pins]}]]
}

# A partition publishes its mean register latency from its own routed run.
proc published_latency {level} {
  global corner
  set file $::env(LATENCY_DIR)/$level/abstract/$level.$corner.latency
  if {![file exists $file]} {
    error "no published latency $file"
  }
  set handle [open $file]
  lassign [gets $handle] clock value
  close $handle
  if {$clock ne "core_clk" || ![string is double -strict $value]} {
    error "unreadable published latency in $file"
  }
  return $value
}

set domain_low  1e9
set domain_high -1e9
if {$mode eq "func"} {
  set groups [sinks_by_instance $partitions]
  foreach instance $partitions {
    set level [dict get $level_of $instance]
    set pins  [dict get $groups $instance]
    if {$pins eq {}} {
      check 0 "latency: $instance has no clocked sink"
      continue
    }
    set entry [clock_entry $instance]
    lassign [arrival_range $pins] low high mean
    set inside_low  [expr {$low - $entry}]
    set inside_high [expr {$high - $entry}]
    set inside_mean [expr {$mean - $entry}]
    set published   [published_latency $level]
    check {abs($inside_mean - $published) <= 25.0} [format \
      "latency: %s pin %.1f ps, sinks %.1f to %.1f ps after it, mean %.1f ps (%d pins), published %.1f ps" \
      $instance $entry $inside_low $inside_high $inside_mean [llength $pins] $published]
    set domain_low  [expr {min($domain_low, $low)}]
    set domain_high [expr {max($domain_high, $high)}]
  }

  set top_pins [dict get $groups top]
  lassign [arrival_range $top_pins] low high mean
  note [format "latency: top core_clk sinks %.1f to %.1f ps (%d pins)" $low $high [llength $top_pins]]
  set domain_low  [expr {min($domain_low, $low)}]
  set domain_high [expr {max($domain_high, $high)}]

  check {$domain_high <= 600.0} [format "insertion: core domain at most %.1f ps, limit 600 ps" $domain_high]
  check {$domain_high - $domain_low <= 100.0} \
    [format "skew: core domain %.1f ps (%.1f to %.1f ps), limit 100 ps" \
      [expr {$domain_high - $domain_low}] $domain_low $domain_high]
}

# ----------------------------------------------------------------------------
# Setup and hold across the partitions
# ----------------------------------------------------------------------------
proc worst_slack {kind through} {
  set paths [find_timing_paths -path_delay $kind -through $through -group_path_count 1 -sort_by_slack]
  if {$paths eq {}} {
    return {}
  }
  return [get_property [lindex $paths 0] slack]
}

foreach instance $partitions {
  set boundary [get_pins $instance/* -filter "direction!=power && direction!=ground"]
  foreach kind {max min} {
    set slack [worst_slack $kind $boundary]
    set name  [dict get {max setup min hold} $kind]
    if {$slack eq {}} {
      check 0 "$name: no constrained path through the pins of $instance"
      continue
    }
    check {$slack >= 0.0} [format "%s: worst path through the pins of %s, slack %.1f ps" $name $instance $slack]
  }
}

report_checks -path_delay max -group_path_count 5 -digits 1 > $report.setup_paths
report_checks -path_delay min -group_path_count 5 -digits 1 > $report.hold_paths
note [format "design: worst setup %.1f ps, worst hold %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

close $out
if {$failures > 0} {
  puts "flat timing: $failures failing items, corner $corner, mode $mode"
  exit 1
}
puts "flat timing: pass, corner $corner, mode $mode"
