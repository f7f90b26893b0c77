# ============================================================================
# check_floorplan_bad.tcl : deliberately wrong settings the checker must reject
# ============================================================================

# a utilization the floorplan was not sized for, and a signal layer above the
# partition's routing limit
set target_utilization  0.30
set signal_top_layer    M7
