# tpr_port electrical repair and detailed placement, with the placement
# timing report (ideal clocks)
source [file dirname [info script]]/../common/session.tcl
source [file dirname [info script]]/settings.tcl

read_views $macros
read_db $::env(INPUT)
read_constraints $::env(SDC) func
set_wire_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# repair and legalization
# repair_design leaves nets under case analysis alone, so the scan enable
# and test mode are freed while it buffers them, and held again after.
# Every port gets a buffer, so that the top sees one pin load and one driver
# at each; buffer_ports leaves inputs under case analysis alone, so the test
# inputs are freed first.
estimate_parasitics -placement
set test_inputs [get_ports {scan_en test_mode}]
unset_case_analysis $test_inputs
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
repair_design
set_case_analysis 0 $test_inputs

# Weak gates left driving long wires after global placement cost up to
# 1.5 ns, so setup is repaired here rather than only after the tree. Its
# buffering move strung 30 single buffers on the rec_grant path (-1.47 ns),
# so repair sizes, swaps and clones only; repair_design has buffered the
# long wires already.
repair_timing -setup -skip_last_gasp -skip_buffering
detailed_placement

# Legalization lengthens a few SRAM output nets past their 64 fF, so the
# electrical repair runs once more on the legal placement.
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# New buffers and ties join the supplies by the rules that the grid stage
# stored.
global_connect

# reports
set reports $::env(REPORTS)
file mkdir $reports
estimate_parasitics -placement
report_design_area
report_group_slack $reports/placed_slack.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $reports/placed_paths.txt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
  -digits 3 > $reports/placed_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_electrical.txt
check_setup -verbose > $reports/placed_check_setup.txt

write_db $::env(OUTPUT)
