# ============================================================================
# settings_edasich_iommu.tcl : top-level settings by flow stage
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set south_strip_height  30.0
set north_strip_height  34.56
set channel_width       12.0
set edge_margin         2.16
set side_margin         0.432
set partition_order     {u_slice0 u_slice1 u_context u_slice2 u_slice3}
set target_utilization  0.0
set macro_halo          2.0
set pin_layer_vertical  M5
set pin_layer_lateral   M4
# Each channel has repeater islands at these fractions of the partition
# row's height, so that a clock leg across the row stays near 55 um.
set island_positions    {0.25 0.5 0.75}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set supply_pin_layer    M9

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The strips are about 36% full. At 0.38 the placer spread them evenly and
# pushed each port's completion banks to its own quarter of the south strip
# (port 0 at 50 to 130 um, port 3 at 390 to 510 um), 450 um from the far
# slice. A higher target lets them gather between the slices and the pins.
# At 0.60, and at 0.50 with the completion pins in 50 um, global routing
# ran all 50 of its extra iterations and left 486 overflows where the pin
# block ended. With the pins over 100 um, 0.45 routed after 15.
set place_density       0.45

# ----------------------------------------------------------------------------
# Wire estimates
# ----------------------------------------------------------------------------
# Capacitance by layer (fF/um) as fitted to the extraction of top-s8 over
# 19,416 signal nets of the strips, with the platform's resistance. The
# platform's figures are 16 and 30% under the strips' M4 and M6, and
# global route gave -119.1 ps of setup where the routed top gave -182.3
# (the fitted figures read -178.2 on top-s9-trial's global route). M5 takes
# the 0.10 of the clock feeds' crossings of the partition row, where the
# platform's 0.17 put the north taps 27 ps late against the south (76.2 ps
# of skew at global route where 0.10 reads 51.8); the strips carry a
# sixteenth of their signal wire on M5. The signal estimate of placement is
# the same figures weighted by the strips' wire length on each layer.
set route_layer_rc {
  M2 4.62311E-02 0.178
  M3 3.63251E-02 0.191
  M4 2.03083E-02 0.224
  M5 1.93005E-02 0.100
  M6 1.18619E-02 0.253
  M7 1.25311E-02 0.163
}
set signal_wire_rc {-resistance 0.0256 -capacitance 0.211}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Trunk estimate by direction, from the extraction of top-s8. The strips'
# M4 clock wires carry 0.213 fF/um and the channel crossings on M5 0.102,
# and with M5's 0.172 for both the taps were padded so that after the route
# the north strip's registers came up to 14 ps early and the south strip's
# up to 29 ps late (94.8 ps of skew against 58.5 estimated).
set clock_wire_rc       {-h_resistance 0.0211 -h_capacitance 0.213 -v_resistance 0.0202 -v_capacitance 0.102}
# With resistance-aware routing the trunk also took M7 and the skew at SS
# rose from 52.0 to 81.8 ps, so it keeps to M4 and M5. The leaf nets, which
# drive the registers' clock pins, take the signal layers all the same
# (64% of their length on M6 and M7 in top-s8).
set clock_route_layers  M4-M5
set hold_margin         5
set tree_without_insertion_delay 0
set clock_gate_cell     ICGx4_ASAP7_75t_L
set clock_tap_span      70.0
# Gates are split into parts of 35 um. The root net of a 70 um part above
# the context partition detoured to the die edge, 120 um for a 51 um box,
# and its far branches saw 148 ps of slew and landed 38 ps late (top-s8).
set clock_gate_span     35.0
set clock_ndr           none
set leaf_tolerance      30.0

# ----------------------------------------------------------------------------
# Routing and test
# ----------------------------------------------------------------------------
set signal_top_layer    M7
set scan_chain_count    5
set scan_chains_by_clock {core_clk {0 1 2 3} fabric_clk {4}}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set signal_route_layers M2-M7
set route_adjustment    0.25
# Above the context partition every east-west wire of the north strip runs on
# M2, M4 or M6, and 910 nets cross its middle. M4 and M6 carry long straight
# wires there, so they keep more of their tracks.
set route_layer_adjustments {M4 0.10 M6 0.10}
# The slice-to-completion and broadcast nets are 150 to 300 um long and ran
# a fifth of their length on M2, so the most critical nets get the upper
# layers first.
set critical_nets_percentage 10
# The last-violation round of the ECO stage routes every signal net again:
# routing only its changed nets left thousands of violations in the strips.
set eco_fix_route       all
