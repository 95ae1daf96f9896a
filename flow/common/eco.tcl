# Timing ECO on the routed database: repair on extracted wires, then incremental routing
source $::env(LEVEL)/load.tcl
source [file dirname [info script]]/fill.tcl
source [file dirname [info script]]/eco_place.tcl
source [file dirname [info script]]/electrical.tcl
source [file dirname [info script]]/delay_cells.tcl

read_db $::env(INPUT)
set ::clock_tree_built 1
read_constraints $::env(SDC) func
if {$free_test_inputs} {
  unset_case_analysis [get_ports {scan_en test_mode}]
}
set_wire_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

# extracted wires at both corners
# The wires are extracted in a session of their own (eco_extract.tcl),
# because extract_parasitics drops the router's patches and the detailed
# router then stops on the stubs left behind (DRT-1010). Each corner reads
# the copy scaled as sign-off scales it.
set stage [file rootname [file tail $::env(OUTPUT)]]
set spef $::env(SPEF)
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $spef]_$corner.spef
}
report_group_slack $reports/${stage}_before_slack.txt
report_worst_slack -min -digits 3 > $reports/${stage}_before_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_before_electrical.txt

# repair
# Fill cells make room for the new and larger cells, and come back after.
# The global router follows the edits from here, because a swap of pins with
# no incremental session open crashed it (signal 11 in addDirtyNet).
# Nets that the repair makes have no wires in this session, so it sees only
# their pins. In run T8 that left new sg13g2_buf_1 repeaters driving up to
# 0.24 pF, so the smallest buffer is not used here.
remove_fillers
set block [ord::get_db_block]
set placed_before [eco_snapshot $block]
global_route -start_incremental
if {[info exists ::env(STRICT_PINS)] && $::env(STRICT_PINS) ne ""} {
  source [file dirname [info script]]/strict_diodes.tcl
  place_strict_diodes $block $::env(STRICT_PINS) $antenna_diode
}
set_dont_use sg13g2_buf_1
if {$eco_clock_script ne ""} {
  source $eco_clock_script
}
puts "delay cells replaced: [relieve_delay_cells $eco_setup_margin $eco_hold_margin $delay_relief_buffer]"

# Run T6's sign-off found 232 pins over the slew limit (the bank clock-gate
# enables at 7.19 ns) and 25 over the capacitance limit on extracted wires,
# which the placement-time estimates had not shown.
repair_extracted_electrical $electrical_buffer $electrical_far_distance
repair_design_diodes_aside $antenna_diode -slew_margin 10 -cap_margin 10
# Setup is repaired in func alone. With the test inputs free, rst_n reaches
# each partition's core_rst_n through the test-mode mux, a path that exists
# in no mode, and it was the worst endpoint of every top ECO round in T18.
if {$free_test_inputs} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp {*}$eco_setup_options
if {$free_test_inputs} {
  unset_case_analysis [get_ports {scan_en test_mode}]
}
repair_timing -hold -hold_margin $eco_hold_margin
# Hold buffers on the bank inputs drove 0.24 pF around a bank in run T8 and
# left its pins at 1.9 ns of slew, so electrical repair runs once more.
# The own repair serves here, not repair_design: on the global routes of
# the open incremental session, P23's second round stopped in repair_design
# with RSZ-0074 on a net whose restored guides missed a pin. Timing repair
# adds no fanout, so slew and capacitance are all that can break.
repair_extracted_electrical $electrical_buffer $electrical_far_distance
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# incremental placement and routing
# From the second round on, the stored guides are the detailed router's own
# wires, which can fill a gcell past the global router's capacity: a rerun
# of P23's second round stopped there with GRT-0116 after rerouting 175 nets. The
# detailed router judges the rerouted nets, and its report is the check.
eco_unroute [eco_legalize $block $placed_before $reports/${stage}_overlaps.json]
global_route -end_incremental -allow_congestion
filler_placement $fill_cells
# A row may end 2.18 um under a macro, and a fill cell at its corner broke
# NW.b1 in run P6, so fill within 3 um of a macro comes out.
set fill_macro_margin 3.0
puts "fill cells removed by the macros: [remove_fill_near_macros $fill_macro_margin]"
global_connect
detailed_route -output_drc $reports/${stage}_drc.rpt -save_guide_updates -verbose 1

# antennas
# The detailed routes differ from the global ones, and the first full run
# found 31 nets over the ratio (up to 272 against 200), so diodes are added
# and the router runs again while any remain. The fill comes out first, or
# the diodes find no room (DPL-0036). The diode repair reroutes its nets
# itself, and without -allow_congestion it marks their guides congested
# where the stored guides are full, on which the detailed router stops
# (DRT-0352, T24's first round after 113 diodes).
for {set round 0} {$round < $antenna_rounds && [check_antennas] > 0} {incr round} {
  remove_fillers
  repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_margin -allow_congestion
  filler_placement $fill_cells
  remove_fill_near_macros $fill_macro_margin
  global_connect
  detailed_route -output_drc $reports/${stage}_drc_$round.rpt -save_guide_updates -verbose 1
}
check_antennas -report_file $reports/${stage}_antennas.rpt

write_db $::env(OUTPUT)
