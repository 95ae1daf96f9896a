# tpr_top port buffers, electrical repair and legal placement
source [file dirname [info script]]/load.tcl

read_db $::env(INPUT)
read_constraints $::env(SDC) func

# The scan enable and test mode stay free in the flow, so that their nets
# are buffered and the shift paths get repaired. Sign-off's modes hold them
# by case analysis.
unset_case_analysis [get_ports {scan_en test_mode}]
set_wire_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# repair
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
repair_design -max_wire_length $repeater_distance

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Every placed cell must reach the grid.
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUTPUT)
write_def $::env(DEF)

# setup at the slow corner, ideal clocks
estimate_parasitics -placement
report_group_slack $reports/place_slack.txt
report_tns -digits 3 >> $reports/place_slack.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $reports/place_worst_paths.txt

set bank_outputs [get_pins -of_objects [get_cells -filter "ref_name == $bank_master" *] \
  -filter "direction == output"]
report_checks -path_delay max -through $bank_outputs -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $reports/place_bank_read_paths.txt

set port_outputs [get_pins -of_objects [get_cells -filter "ref_name == $port_master" *] \
  -filter "direction == output"]
report_checks -path_delay max -through $port_outputs -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $reports/place_record_paths.txt

report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

# congestion
# Global routing with the routing stage's layer adjustments, after the
# database is saved, so that its guides are not kept.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$max_routing_layer 0.15
file delete -force $reports/place_congestion.rpt
global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt
