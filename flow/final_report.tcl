# ============================================================================
# final_report.tcl : one corner and mode of the final layout
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
set mode $::env(MODE)
set report_dir $out_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Views in sign-off's order
# ----------------------------------------------------------------------------
# One corner a session, the parasitics ahead of the constraints, so that the
# port budgets' reference register is the one that sign-off picks.
read_views
read_db $out_dir/$::env(STAGE).odb
read_spef $out_dir/$::env(STAGE).spef
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/$level.$mode.sdc

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set name $report_dir/$::env(STAGE)_$mode.$corner
set summary [open $name.rpt w]
foreach {check side} {setup max hold min} {
  puts $summary [format "%-7s %-5s %-5s WNS %8.1f ps  TNS %10.1f ps  endpoints %6d" $corner $mode $check \
    [sta::time_sta_ui [sta::worst_slack_cmd $side]] [sta::time_sta_ui [sta::total_negative_slack_cmd $side]] \
    [sta::endpoint_violation_count $side]]
}
close $summary
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $name.setup
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $name.hold
report_check_types -max_slew -max_capacitance -max_fanout -violators > $name.electrical
