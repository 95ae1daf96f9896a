# tpr_port last electrical repair on the extracted second ECO round
source $::env(LEVEL)/load.tcl
source [file dirname [info script]]/../common/fill.tcl
source [file dirname [info script]]/../common/eco_place.tcl
source [file dirname [info script]]/../common/electrical.tcl

read_db $::env(INPUT)
set ::clock_tree_built 1
read_constraints $::env(SDC) func
set_wire_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $::env(SPEF)]_$corner.spef
}

# SRAM outputs with margin
# The second round repairs on the wires of the first and then routes its own
# diodes and buffers, so a long SRAM output can end over its limit: sign-off
# read 64.87 fF on A_DOUT[46] of the context bank in run P25, against the
# SDC's 64 fF. Here the outputs are held to a lower limit on the wires as
# routed.
set sram_output_capacitance 0.060
set_max_capacitance $sram_output_capacitance [get_pins *.u_macro/A_DOUT*]
report_check_types -max_slew -max_capacitance -violators > $reports/electrical_before.txt

# repair
remove_fillers
set block [ord::get_db_block]
set placed_before [eco_snapshot $block]
global_route -start_incremental
set_dont_use sg13g2_buf_1
puts "electrical: [repair_extracted_electrical $electrical_buffer $electrical_far_distance] buffers"

# incremental placement and routing
eco_unroute [eco_legalize $block $placed_before $reports/electrical_overlaps.json]
global_route -end_incremental -allow_congestion
filler_placement $fill_cells
puts "fill cells removed by the macros: [remove_fill_near_macros 3.0]"
global_connect
detailed_route -output_drc $reports/electrical_drc.rpt -save_guide_updates -verbose 1

# A new buffer's nets are short, so a diode is needed only where the router
# left a long one; the check's report says which.
if {[check_antennas -report_file $reports/electrical_antennas.rpt] > 0} {
  remove_fillers
  repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_margin
  filler_placement $fill_cells
  remove_fill_near_macros 3.0
  global_connect
  detailed_route -output_drc $reports/electrical_drc_antenna.rpt -save_guide_updates -verbose 1
  check_antennas -report_file $reports/electrical_antennas.rpt
}

write_db $::env(OUTPUT)
