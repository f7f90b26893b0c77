# ============================================================================
# eco.tcl : repair on the routed extraction, incremental reroute
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/backend.tcl
source $::env(FLOW_DIR)/eco_util.tcl
set report_dir $out_dir/reports
load_routed_with_reports final eco

# ----------------------------------------------------------------------------
# Snapshot
# ----------------------------------------------------------------------------
remove_fillers
set before [placed_cells]
set pins_before [net_pin_lists]
set route_options [eco_route_settings]

# ----------------------------------------------------------------------------
# Parasitics of changed nets
# ----------------------------------------------------------------------------
# Nets that the repair changes are estimated from their placement, and
# every other net keeps the extraction. Without a source, the top's ECO of
# 7395700 estimated its new nets from wire-load models (EST-0027), and the
# hold cells sized on them left 350 slew pins. Estimates from global routes
# made the setup repair reroute after each move: on a fresh global route of
# the routed top it had not ended after 25 minutes.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/final.spef
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set_placement_padding -global -left 1 -right 1
repair_design
if {$setup_repair_percent > 0} {
  repair_timing -setup -repair_tns $setup_repair_percent -skip_last_gasp
}
# This stage's slack agrees with sign-off's within a few ps, so the hold
# margin is smaller than before the route.
set eco_hold_margin 5
delay_input_ports $eco_hold_margin $port_delay_cell 6 $port_delay_room 0
repair_hold $eco_hold_margin

# ----------------------------------------------------------------------------
# Legalization of new and resized cells
# ----------------------------------------------------------------------------
# The incremental global route starts after the repair: started before it,
# the repair's unbuffering asked the global router for the routes of the
# merged nets and stopped on GRT-0703 at the top.
global_route -start_incremental {*}$route_options
legalize_new_cells $before

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------
set changed [changed_nets $before $pins_before]
puts "eco: [dict size $changed] nets changed, [added_cell_count $before] cells added"
announce_changed_nets $changed
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt {*}$route_options

# ----------------------------------------------------------------------------
# Guides of the global-route stage
# ----------------------------------------------------------------------------
# Unchanged nets take the global-route stage's guides again.
restore_groute_guides $changed

guide_local_nets

# ----------------------------------------------------------------------------
# Nets to reroute
# ----------------------------------------------------------------------------
# Every changed net loses its wires, and every other signal net is routed
# again from its guide too.
destroy_wires [dict values $changed]

destroy_signal_wires
check_placement
global_connect

# ----------------------------------------------------------------------------
# Detailed route, fill and extraction
# ----------------------------------------------------------------------------
eco_detailed_route $report_dir/eco_drc.rpt
write_eco_database repair
