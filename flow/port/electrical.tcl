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
# OpenSTA leaves the SDC's capacitance limit on the SRAM output pins
# unchecked, so the ECO rounds' repair never sees them, while sign-off holds
# them to it: it read 64.87 fF on A_DOUT[46] of the context bank in run P25
# (64 fF allowed). Each SRAM output net over a lower limit on the routed
# wires gets a buffer beside its pin.
set sram_output_capacitance 60e-15
set scene [sta::find_scene slow]
set heavy {}
foreach pin [get_pins *.u_macro/A_DOUT*] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  set capacitance [$net capacitance $scene max]
  if {$capacitance > $sram_output_capacitance} {
    lappend heavy $pin $net
    puts [format "electrical: %s at %.2f fF" [get_full_name $net] [expr {$capacitance * 1e15}]]
  }
}
report_check_types -max_slew -max_capacitance -violators > $reports/electrical_before.txt

# repair
remove_fillers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set placed_before [eco_snapshot $block]
global_route -start_incremental
set_dont_use sg13g2_buf_1
set count 0
foreach {pin net} $heavy {
  incr count
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  if {!$found} { error "electrical: [get_full_name $pin] has no shape" }
  insert_buffer -buffer_cell $electrical_buffer -net $net \
    -load_pins [get_pins -of_objects $net -filter "direction==input"] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name sram_output_$count -net_name sram_output_${count}_net
}
puts "electrical: $count SRAM outputs buffered"
puts "electrical: [repair_extracted_electrical $electrical_buffer $electrical_far_distance] buffers"

# incremental placement and routing
eco_unroute [eco_legalize $block $placed_before $reports/electrical_overlaps.json]
global_route -end_incremental -allow_congestion
filler_placement $fill_cells
puts "fill cells removed by the macros: [remove_fill_near_macros 3.0]"
global_connect
detailed_route -output_drc $reports/electrical_drc.rpt -save_guide_updates -verbose 1

# A new buffer's nets are short, so a diode is needed only where the router
# left a long one; the check's report says which. The diode repair reroutes
# with congestion allowed, as in the ECO rounds.
if {[check_antennas -report_file $reports/electrical_antennas.rpt] > 0} {
  remove_fillers
  repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_margin -allow_congestion
  filler_placement $fill_cells
  remove_fill_near_macros 3.0
  global_connect
  detailed_route -output_drc $reports/electrical_drc_antenna.rpt -save_guide_updates -verbose 1
  check_antennas -report_file $reports/electrical_antennas.rpt
}

write_db $::env(OUTPUT)
