# ============================================================================
# route.tcl : detailed route, fill, extraction and timing at both corners
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/backend.tcl
load_corner_pair $out_dir/groute.odb
free_scan_enable
set report_dir $out_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
set_routing_layers -signal $signal_route_layers -clock $clock_route_layers
# The router's last passes spent up to 25 minutes each on a single marker
# in the slice, so routing stops at pass 40 and what remains is listed in
# the DRC report.
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter 40 -verbose 1
save_stage route

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Decap cells placed after routing can break spacing to the wires, so only
# the plain fillers go in here, in every threshold flavour, since a gap takes
# a filler of its neighbours' implant.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# The router's patches are lost at extraction, so the database and the DEF
# are written first.
save_stage final
write_def $out_dir/final.def
write_verilog $out_dir/final.v

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# The kit has one set of extraction rules, so one SPEF serves every corner.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/final.spef
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
write_timing_summary $report_dir/route_summary.rpt
write_clock_report $report_dir/route_clock_tree.rpt core_clk
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} \
  -digits 1 > $report_dir/route_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew cap fanout} \
  -digits 1 > $report_dir/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $report_dir/route_electrical.rpt
report_design_area
