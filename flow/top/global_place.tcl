# tpr_top global placement, timing-driven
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

# The band, the channels and the partitions are soft-blocked, so the
# density target applies to the top region alone.
global_placement -timing_driven -routability_driven -density $place_density

# Every endpoint must be constrained and every register clocked.
estimate_parasitics -placement
check_setup -verbose > $reports/global_place_check_setup.txt
report_checks -unconstrained -path_delay max -group_path_count 10 > $reports/global_place_unconstrained.txt

write_db $::env(OUTPUT)
