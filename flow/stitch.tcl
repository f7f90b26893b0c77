# ============================================================================
# stitch.tcl : scan chains ordered by placed location
# ============================================================================

set block [ord::get_db_block]

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc port_location {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# ----------------------------------------------------------------------------
# Chain membership
# ----------------------------------------------------------------------------
# Chains never mix clocks. Each clock's flops are cut into vertical strips of
# equal count, one a chain. A chain climbs the west half of its strip away
# from its scan pins and comes back down the east half, so that both of its
# ends stay near the pins. Each half is a snake through 10 um bands.
proc snake {entries band upward} {
  set keyed {}
  foreach entry $entries {
    lassign $entry inst x y
    set row [expr {$upward ? $y / $band : -($y / $band)}]
    lappend keyed [list $inst $row [expr {$row % 2 ? -$x : $x}]]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set ordered {}
  foreach entry $keyed {
    lappend ordered [lindex $entry 0]
  }
  return $ordered
}

set band [ord::microns_to_dbu 10.0]
set die  [$block getDieArea]
set members {}
dict for {clock chains} $scan_chains_by_clock {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] getName] eq $scan_cell} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  set flops     [lsort -integer -index 1 $flops]
  set per_chain [expr {int(ceil([llength $flops] / double([llength $chains])))}]
  set first 0
  foreach chain $chains {
    set strip  [lrange $flops $first [expr {$first + $per_chain - 1}]]
    set half   [expr {[llength $strip] / 2}]
    set pin_y  [lindex [port_location "scan_in\[$chain\]"] 1]
    set upward [expr {$pin_y < [ord::dbu_to_microns [expr {([$die yMin] + [$die yMax]) / 2}]]}]
    dict set members $chain [concat \
      [snake [lrange $strip 0 [expr {$half - 1}]] $band $upward] \
      [snake [lrange $strip $half end] $band [expr {!$upward}]]]
    incr first $per_chain
  }
}

dict for {chain ordered} $members {
  # --------------------------------------------------------------------------
  # Connection
  # --------------------------------------------------------------------------
  # SDFHx1 drives only QN, so the chain inverts at every stage. Tcl sorts
  # are stable, so the band sort keeps the snake order within a band.
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $ordered {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net $inst QN]
  }

  # The port's existing driver, a buffer from the tied-off RTL output, takes
  # the last flop's output instead.
  set out_net [port_net "scan_out\[$chain\]"]
  set driver "NULL"
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "scan_out\[$chain\] is not driven by a buffer"
  }
  set input [[$driver getInst] findITerm A]
  $input disconnect
  $input connect $previous

  set in_net [port_net "scan_in\[$chain\]"]
  insert_buffer -buffer_cell $driver_cell -net [get_nets [$in_net getName]] \
    -location [port_location "scan_in\[$chain\]"] -buffer_name "scan_in_buffer_$chain"
  puts "stitch: chain $chain has [llength $ordered] flops"
}

set chained 0
dict for {chain strip} $members {
  incr chained [llength $strip]
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $scan_cell} {
    incr scan_flops
  }
}
if {$chained != $scan_flops} {
  error "stitch: [expr {$scan_flops - $chained}] scan flops belong to no chain's clock"
}

# ----------------------------------------------------------------------------
# Tie-offs left without a load
# ----------------------------------------------------------------------------
eliminate_dead_logic
