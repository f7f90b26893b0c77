# ============================================================================
# route_image.tcl : congestion or routed-layout picture of one level
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
set stage $::env(IMAGE_STAGE)
read_db $out_dir/$stage.odb

# Supply nets and the M1 rails would hide the cells and wires, and cells under
# about a pixel are not drawn, so the resolution stays at 0.2 um a pixel or
# finer.
set height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
set options [list {Nets/Power false} {Nets/Ground false} {Layers/M1 false}]
if {$stage eq "groute"} {
  lappend options [list "Heat Maps/Routing Congestion" true]
}
set arguments {}
foreach option $options {
  lappend arguments -display_option $option
}
save_image -resolution [expr {min($height / 1000.0, 0.2)}] {*}$arguments $out_dir/reports/$stage.png
