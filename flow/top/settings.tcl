# tpr_top flow settings, by stage

# synthesis
set design tpr_top
set bank_master RM_IHPSG13_1P_512x64_c2_bm_bist
set port_master tpr_port
set macros [list $bank_master]

# floorplan
# Partitions sit on a 9.12 um grid in x (sites and TopMetal1 pitch), so a
# mirrored copy keeps its straps on the top's tracks.
set partition_grid 9.12
set core_margin_x 4.8
set core_margin_y 3.78
set partition_channel 40.0
set port_buffer_rows 5
set band_height 120.0
set target_utilization 0.52
# The strip keeps the outline of RTL freeze, which the die-area goal holds.
set strip_width_max 8116.80

# Banks of one group face a shared pin channel, and the two bank columns
# leave a vertical channel between them.
set bank_pin_channel 50.0
set bank_group_gap 8.0
set vertical_channel_min 60.0
set macro_halo 4.0
set bank_name_index {\[([0-9]+)}
set word_select_master sg13g2_mux2_1

# pins
# North pins as fractions of the top region's width, west to east.
set north_pin_groups {
  {west_scan 0.02 0.12}
  {cfg_t*    0.14 0.34}
  {sts_t*    0.34 0.48}
  {controls  0.50 0.54}
  {msg_t*    0.56 0.86}
  {east_scan 0.88 0.98}
}
set core_clock_position 0.49
set south_pin_margin 20.0
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4

# routing
set min_routing_layer Metal2
set max_routing_layer TopMetal1

# scan
# Chains 32 to 38 hold the top's own registers; the others pass through to
# the partitions. The seven-deep beat FIFO brought the top to 12,056
# registers, which six chains of 2,000 cannot hold.
set scan_chains_top {32 33 34 35 36 37 38}
set scan_max_length 2000
set scan_band 50.0
set synchronizer_first_stage {*.stage1*}

# power grid
set rail_width 0.44
set topmetal1_width 2.2
set topmetal1_pitch 75.6
set topmetal1_offset 13.6
set topmetal2_width 4.5
set topmetal2_spacing 2.0
set topmetal2_pitch 50.0
set topmetal2_offset 0.0
set bank_strap_width 2.0
set bank_strap_pitch 20.0

# placement
set place_density 0.62
# Partition outputs drive the band's wires straight from their pins, and a
# scan output of P3 reached its first repeater through 0.19 pF (1.2 ns of
# slew) in run T5, so electrical repair adds a repeater every 800 um.
set repeater_distance 800.0

# clock trees
# The kit's fanout limit of 8 holds on clock nets too. Over the top region
# a buffer every 400 um gave 6 levels, where 100 um gave 16.
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_buffer_distance 400
set clock_min_layer Metal3
# Setup keeps a margin for the extracted wires and the ECO's last
# violations: T11 reached sign-off with +0.055 ns after four ECO rounds that
# started from 0.05 ns. A hold margin of 0.1 ns doubled the hold cells (2,032
# in run T12, 480 of them among the banks) and left one global-route
# overflow in the northern pin channel, so hold keeps 0.05 ns here and the
# ECO adds the rest on extracted wires.
set hold_margin 0.05
set setup_margin 0.2

# timing repair
# Scan enable and test mode stay free, so that the shift paths get hold
# repair too. The slew and capacitance margins stand for the extracted
# wires, which sign-off read with 101 slew misses after a clean repair in
# run T9.
set free_test_inputs 1
set repair_design_options [list -max_wire_length $repeater_distance -slew_margin 20 -cap_margin 20]
set delay_relief_buffer sg13g2_buf_2

# global routing and antennas
# Run T12's global route ended with one overflow in each of two gcells over
# bank 6's east end, where the bank's Metal5 straps leave six tracks, and the
# router asked for 12% on Metal5 (GRT-0704).
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.12 TopMetal1 0.15}
# Run T12's global route left one overflow of 194 (T6) after the read select
# was split by bank column: one gcell at the west end of the northern pin
# channel, where wires that come down the channel beside u_port1 enter it.
# The route is saved with it and the detailed router takes it from there.
set route_iterations 30
set route_allow_congestion 1
set edge_diode_script [file dirname [info script]]/edge_diodes.tcl
set antenna_margin 30
set antenna_iterations 5
set antenna_diode sg13g2_antennanp
set antenna_rounds 3

# finishing
# Fill cells only, because the kit's decap cells break rule M1.b.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ECO rounds
# The worst setup path of T6 ran through buf_1 repeaters driving 100 to
# 200 fF, so sizing and rebuffering are both allowed here. Nets whose loads
# lie over 200 um from the driver get their electrical buffer at the loads.
set eco_setup_margin 0.15
set eco_hold_margin 0.08
set eco_setup_options {}
set electrical_buffer sg13g2_buf_8
set electrical_far_distance 200
set eco_clock_script [file dirname [info script]]/eco_clock.tcl

# clk_core trunk to the partitions
# The partitions' clk_core pins lie up to 2.6 mm from the clock pin, so they
# get a trunk of their own along the band: the same number of sg13g2_buf_16
# stages to each, at most trunk_spacing apart, trunk_band_offset above the
# partitions' north edge.
set trunk_buffer sg13g2_buf_16
set trunk_spacing 450.0
set trunk_band_offset 40.0
set clock_delay_buffer sg13g2_buf_4

# banks' clock pins
# Each bank takes its edge from a branch of the register tree within
# bank_search_radius that drives fewer than eight loads. The banks count in
# clk_core's 0.6 ns of skew, and the read keeps about 0.8 ns of slack at the
# mean edge, so they get no lead; hold repair pads the write data.
set bank_lead 0.0
set bank_search_radius 1000.0
set bank_branch_fanout 7

# bank buffers and early gated clocks
# A bank buffer more than bank_clock_far_distance from its feed is moved
# beside it. clk_core's skew target across the hierarchy, the part of it kept
# free, and the timing slack that a delayed gate's registers must have: a
# sg13g2_buf_2 on a gate's output adds about 0.09 ns at the slow corner and
# 0.04 ns at the fast one, and the early gates' registers of T10 had 0.15 ns
# of hold slack.
set bank_clock_far_distance 200
set clock_gate_master sg13g2_slgcp_1
set clock_delay_buffer_small sg13g2_buf_2
set clock_skew_limit 0.6
set clock_skew_margin 0.1
set clock_delay_slack 0.12
