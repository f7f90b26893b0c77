# ============================================================================
# gplace.tcl : port buffers and timing-driven global placement
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
load_stage $out_dir/pdn.odb

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
buffer_ports -buffer_cell $driver_cell

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/stitch.tcl

global_connect
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

save_stage gplace
