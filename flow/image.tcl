# ============================================================================
# image.tcl : placement picture of one level
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
read_db $out_dir/place.odb

# Supply nets and the M1 rails would hide the cells, and cells under about a
# pixel are not drawn, so the resolution stays at 0.2 um a pixel or finer.
set height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
save_image -resolution [expr {min($height / 1000.0, 0.2)}] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/M1 false} \
  $out_dir/reports/place.png
