# ============================================================================
# place.tcl : design repair, legalization and setup repair
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
load_stage $out_dir/gplace.odb
set report_dir $out_dir/reports
file mkdir $report_dir

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
# The functional mode holds scan_en at 0, and repair leaves a constant net
# alone, so its case analysis is lifted while the scan enable tree is built.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_tie_fanout -separation 5 [lindex $tie_lo 0]/[lindex $tie_lo 1]
repair_tie_fanout -separation 5 [lindex $tie_hi 0]/[lindex $tie_hi 1]

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup repair at the slow corner
# ----------------------------------------------------------------------------
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
  -digits 1 > $report_dir/place_setup.rpt
report_worst_slack -max -digits 1 > $report_dir/place_summary.rpt
report_tns -digits 1 >> $report_dir/place_summary.rpt
report_design_area >> $report_dir/place_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $report_dir/place_electrical.rpt

set flavour_counts [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] match flavour]} {
    dict incr flavour_counts $flavour
  }
}
set summary [open $report_dir/place_summary.rpt a]
puts $summary "cells by threshold: $flavour_counts"
close $summary

save_stage place
