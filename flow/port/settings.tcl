# tpr_port flow settings, by stage

# synthesis
set design tpr_port
set macros {
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
}

# floorplan
# The outline is 153 times 9.12 um wide (19 sites, 4 TopMetal1 pitches) and
# 369 rows high, so a mirrored copy keeps its rows and signal pins on the grid.
set die_width 1395.36
set die_height 1394.82
set core_margin_x 4.8
set core_margin_y 3.78
set target_utilization 0.53
set utilization_tolerance 0.02

# SRAMs with their pins facing the logic: the pointer and context banks side
# by side along the north edge from the west corner, pins south, and the
# bitmap bank in the south-west corner mirrored (MX), pins north. Stacked in
# one column, the upper two faced the SRAM below across their channels, and
# global routing left 86 nets crossing the bitmap bank where no vertical
# layer is free. Each pin channel holds no logic.
set macro_places {
  {RM_IHPSG13_1P_256x32_c2_bm_bist north}
  {RM_IHPSG13_1P_64x64_c2_bm_bist north}
  {RM_IHPSG13_1P_256x64_c2_bm_bist south}
}
set macro_gap 20.0
set pin_channel 30.0
# A 6 um halo east of each SRAM keeps the 916,419 um2 of cells at floorplan
# at 54.96% of the rows; 10 um would leave 55.01%. Row pieces narrower than
# the SRAM gap come out: the 8 um left between the two north SRAMs carried
# cells whose Metal1 rails no strap reached (P22, 74 VSS pins cut off).
set macro_halo 6.0
set row_min_width $macro_gap
# Rows within 4 um above or below an SRAM also come out beyond its pin
# channel: a buffer at the corner of the pointer bank broke NW.b1 in P22.
set macro_halo_y 4.0

# pins
# The MAC pins sit east of the bitmap bank, and the core-side pins in the
# north-east corner east of the north SRAM row; test pins go on the east edge.
set south_pins {clk_port rx_data* rx_be* rx_sof rx_eof rx_err rx_valid link_up sleep}
set south_center 0.72
set south_span 240.0
set south_track 0.48
set south_pin_size {0.2 0.72}
set north_core_pins {clk_core core_rst_n rec_* blk_* pcfg_* pst_down}
set north_core_span 150.0
set east_test_pins {rst_n scan_en test_mode scan_in* scan_out*}
set east_test_span 120.0
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4

# routing
set min_routing_layer Metal2
set max_routing_layer Metal5

# scan
set scan_chains_port 7
set scan_chains_core 1
set scan_max_length 2000
set scan_band 50.0
set synchronizer_first_stage {*.stage1*}

# power grid
# TopMetal1 straps are the partition's supply pins.
set rail_width 0.44
set topmetal1_width 2.2
set topmetal1_pitch 75.6
set topmetal1_offset 13.6
set sram_strap_width 1.6
set sram_strap_pitch 10.0

# Metal5 row straps: a VDD strap centred on the VDD rail 3.78 um above the
# core's edge and a VSS strap on the VSS rail one row above it, every 75.6 um
# as the TopMetal1 straps. The offset counts to the first strap's centre.
set row_height 3.78
set row_strap_width 1.0
set row_strap_pitch 75.6
set row_strap_offset 3.78

# placement
set place_density 0.60
set tie_max_fanout 8

# clock trees
# The kit's Liberty limits every net to a fanout of 8, clock nets included,
# so leaves are clustered by eight and the trunk is buffered every 100 um.
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_buffer_distance 100
set clock_min_layer Metal3
# Sign-off reads extraction with 12% more capacitance than the flow's, and
# the first full run missed setup by 0.29 ns and hold by 0.03 ns at the fast
# corner where the flow's reports had passed, so repair aims past zero.
set hold_margin 0.1
set setup_margin 0.3

# timing repair
# The test inputs are held at 0 for setup and hold; the partition's shift
# paths are short and only need electrical repair.
set free_test_inputs 0
set repair_design_options {}
set delay_relief_buffer sg13g2_buf_2

# global routing and antennas
# Metal2 is the most crowded layer under the rails and pins, so global
# routing keeps more of it in reserve.
set route_adjustments {Metal2 0.65 Metal3 0.4 Metal4 0.15 Metal5 0.15}
set route_iterations 100
set route_allow_congestion 0
set edge_diode_script ""
set antenna_margin 30
set antenna_iterations 5
set antenna_diode sg13g2_antennanp
set antenna_rounds 3

# finishing
# Fill cells only, because the kit's decap cells break rule M1.b.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ECO rounds
# Buffering moves stay off, as at placement.
set eco_setup_margin 0.1
set eco_hold_margin 0.05
set eco_setup_options {-skip_buffering}
set electrical_buffer sg13g2_buf_8
set electrical_far_distance ""
set eco_clock_script ""
