# ============================================================================
# views.tcl : routed partition's LEF, one corner's Liberty and latency
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
read_views
read_db $out_dir/eco.odb
read_spef $out_dir/eco.spef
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
set copy [open $abstract_dir/routed.$corner.sdc w]
foreach line [split $text "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $copy $line
  }
}
close $copy
set ::clock_tree_built 1
read_sdc $abstract_dir/routed.$corner.sdc

# ----------------------------------------------------------------------------
# Published latency
# ----------------------------------------------------------------------------
# The registers' mean core_clk arrival, counted from the partition's clock
# pin, is what the top's tree allows for.
set latency [open $abstract_dir/$level.$corner.latency w]
puts $latency [format "core_clk %.1f" [mean_clock_arrival core_clk]]
close $latency

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner -cell_name $level $abstract_dir/$level.$corner.lib

# The model has no transition limit on its inputs, so the top left up to
# 966 ps on partition inputs unchecked and unrepaired at the slow corner. The
# kit's default limit, 320 ps at every corner, goes into the library header.
set model_file $abstract_dir/$level.$corner.lib
set model [open $model_file]
set text [read $model]
close $model
regsub {(library \([^)]*\) \{\n)} $text "\\1  default_max_transition : 320;\n" text
set model [open $model_file w]
puts -nonewline $model $text
close $model
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/$level.lef
}
