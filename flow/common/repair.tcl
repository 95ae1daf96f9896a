# Timing repair on the built trees: setup at slow, hold at slow and fast
source $::env(LEVEL)/load.tcl
source [file dirname [info script]]/delay_cells.tcl

read_db $::env(INPUT)

# Port budgets count from the registers' mean clock arrival once the tree
# exists, so the SDC is read with the tree marked as built.
set ::clock_tree_built 1
read_constraints $::env(SDC) func
set test_inputs [get_ports {scan_en test_mode}]
if {$free_test_inputs} {
  unset_case_analysis $test_inputs
}
set_wire_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

# electrical repair, shift paths included
estimate_parasitics -placement
if {!$free_test_inputs} {
  unset_case_analysis $test_inputs
}
repair_design {*}$repair_design_options
if {!$free_test_inputs} {
  set_case_analysis 0 $test_inputs
}

# setup and hold
# No buffering move, as at placement, where it once filled the partition
# with chains of single buffers.
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_buffering
repair_timing -hold -hold_margin $hold_margin
puts "delay cells replaced: [relieve_delay_cells $setup_margin $hold_margin $delay_relief_buffer]"
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# reports
estimate_parasitics -placement
report_group_slack $reports/repair_slack.txt
report_worst_slack -min -digits 3 > $reports/repair_hold.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $reports/repair_paths.txt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
  -digits 3 > $reports/repair_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/repair_electrical.txt
report_design_area

write_db $::env(OUTPUT)
