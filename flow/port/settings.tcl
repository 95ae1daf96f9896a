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

# SRAMs from north to south along the west edge, each with its pins facing
# south into a channel that holds no logic.
set macro_stack $macros
set pin_channel 30.0
set macro_halo 10.0

# pins
set south_pins {clk_port rx_data* rx_be* rx_sof rx_eof rx_err rx_valid link_up sleep}
set south_span 240.0
set north_core_pins {clk_core core_rst_n rec_* blk_* pcfg_* pst_down}
set north_core_span 400.0
set north_test_pins {rst_n scan_en test_mode scan_in* scan_out*}
set north_test_span 120.0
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

# placement
set place_density 0.60
set tie_max_fanout 8
