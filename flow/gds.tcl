# ============================================================================
# gds.tcl : stream the routed DEF and merge the cell layouts
# ============================================================================

source $::env(FLOW_DIR)/platform.tcl
set level   $::env(LEVEL)
set out_dir $::env(OUT_DIR)

# ----------------------------------------------------------------------------
# Technology for the DEF reader
# ----------------------------------------------------------------------------
# The LEF paths in the .lyt count from the DEF's folder, and a wrong one
# loses the vias with only a warning, so they are written from here.
set lefs [concat [list $tech_lef] $cell_lefs $macro_lefs]
set layouts [glob $platform_dir/gds/asap7sc7p5t_28_*_220121a.gds]
foreach block $::env(BLOCKS) {
  lappend lefs    $::env(BUILD_DIR)/$block/abstract/$block.lef
  lappend layouts $::env(BUILD_DIR)/$block/final.gds
}
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt --output $out_dir/final.lyt \
  --lef-files {*}$lefs --reference-dir $out_dir

# ----------------------------------------------------------------------------
# Merge
# ----------------------------------------------------------------------------
# The kit ships no layout of the fakeram and fakeregfile macros, so their
# cells stay empty.
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd design_name=$level -rd in_def=$out_dir/eco.def \
  -rd in_files=[join $layouts] -rd seal_file= -rd layer_map= \
  -rd tech_file=$out_dir/final.lyt -rd out_file=$out_dir/final.gds \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
