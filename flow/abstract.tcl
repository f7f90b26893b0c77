# ============================================================================
# abstract.tcl : placed partition's LEF and one corner's Liberty
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
read_views
read_db $out_dir/place.odb
set abstract_dir $out_dir/abstract
file mkdir $abstract_dir

# ----------------------------------------------------------------------------
# Constraints without drivers
# ----------------------------------------------------------------------------
# The timing model would count the input driving cell into every arc, so the
# views are written from a copy of the SDC without set_driving_cell.
set source_file [open $::env(SDC)]
set text [read $source_file]
close $source_file
set copy [open $abstract_dir/$corner.sdc w]
foreach line [split $text "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $copy $line
  }
}
close $copy
read_sdc $abstract_dir/$corner.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner -cell_name $level $abstract_dir/$level.$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/$level.lef
}
