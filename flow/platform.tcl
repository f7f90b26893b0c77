# ============================================================================
# platform.tcl : ASAP7 views, corners and cell choices
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# ----------------------------------------------------------------------------
# Threshold flavours
# ----------------------------------------------------------------------------
# LVT comes first because synthesis takes flops and clock buffers from it
set vt_flavours {L LVT  R RVT  SL SLVT}

# The kit holds the fast RVT SIMPLE view twice, under two dates and with the
# same contents, so each group is read from one file alone.
proc corner_libs {corner} {
  global lib_dir vt_flavours
  set files {}
  foreach {tag vt} $vt_flavours {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
    }
    lappend files {*}[glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_2*.lib]
  }
  return $files
}

set slow_libs [corner_libs SS]
set fast_libs [corner_libs FF]
set typical_libs [corner_libs TT]
set seq_lib   $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
# the fakeram views exist at one corner only and serve every corner alike
set macro_names {fakeram_256x64 fakeram_256x128 fakeregfile_64x64}
set macro_libs  {}
set macro_lefs  {}
foreach name $macro_names {
  lappend macro_libs $lib_dir/$name.lib
  lappend macro_lefs $lef_dir/$name.lef
}

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------
set tech_lef  $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach {tag vt} $vt_flavours {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# ----------------------------------------------------------------------------
# Cell choices
# ----------------------------------------------------------------------------
# DFFHQx4 has no scan twin, so every flop must map to DFFHQNx1
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFHQNx2* DFFHQNx3*}
set site_name      asap7sc7p5t
set tap_cell       TAPCELL_ASAP7_75t_R
set tie_hi         {TIEHIx1_ASAP7_75t_L H}
set tie_lo         {TIELOx1_ASAP7_75t_L L}
set driver_cell    BUFx2_ASAP7_75t_L
set scan_cell      SDFHx1_ASAP7_75t_L
set hold_buffer    BUFx2_ASAP7_75t_L
set fill_cells     {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R
                    DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}
