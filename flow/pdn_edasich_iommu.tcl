# ============================================================================
# pdn_edasich_iommu.tcl : M8 and M9 mesh, strip grid, partition taps
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
load_stage $out_dir/scan.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Mesh alignment
# ----------------------------------------------------------------------------
# Sign-off's IR check feeds each partition pin at its middle. An M8 pair
# therefore straddles the middle of the partition row, and the M9 pairs
# straddle pairs of the context partition's M7 pins.
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set core    [$block getCoreArea]
set context [$block findInst u_context]
set outline [$context getBBox]

set row_middle [expr {([$outline yMin] + [$outline yMax]) / 2.0 / $dbu}]
set m8_offset  [expr {fmod($row_middle - 1.6 - [$core yMin] / double($dbu), 10.8)}]

set first_pins {}
foreach name {VSS VDD} {
  set centres {}
  foreach mpin [[[$context getMaster] findMTerm $name] getMPins] {
    foreach shape [$mpin getGeometry] {
      lappend centres [expr {([$shape xMin] + [$shape xMax]) / 2}]
    }
  }
  lappend first_pins [tcl::mathfunc::min {*}$centres]
}
set pair_middle [expr {([$outline xMin] + ([lindex $first_pins 0] + [lindex $first_pins 1]) / 2.0) / $dbu}]
set m9_offset   [expr {fmod($pair_middle - 1.6 - [$core xMin] / double($dbu), 10.8)}]

# ----------------------------------------------------------------------------
# Mesh and standard-cell grid
# ----------------------------------------------------------------------------
# The M8 and M9 mesh covers the whole die and carries the block pins. Below
# it, the strips get the stock rails and M5 and M6 straps, and M7 straps join
# M6 to M8 there and over the slices. M8 to M9 cuts are spread to 114 nm and
# M6 to M7 cuts to 78 nm, since the stock arrays break the sign-off deck's via
# spacing.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 10.8 -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 10.8 -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------
# The core's M7 straps cross each slice and drop onto its M6 pins.
define_pdn_grid -name slice -voltage_domains CORE -macro -cells {iotlb_slice} \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078

# ----------------------------------------------------------------------------
# Context partition
# ----------------------------------------------------------------------------
# Its own M7 straps are its pins, reached straight from the M8 mesh.
define_pdn_grid -name context -voltage_domains CORE -macro -cells {context_partition} \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid context -layers {M7 M8}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
