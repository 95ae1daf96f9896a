# Extraction of the routed database for the timing ECO
source $::env(LEVEL)/load.tcl
source [file dirname [info script]]/corner_spef.tcl

read_db $::env(INPUT)
set ::clock_tree_built 1
read_constraints $::env(SDC) func
if {$free_test_inputs} {
  unset_case_analysis [get_ports {scan_en test_mode}]
}
set_wire_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

# extraction
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)
write_corner_spefs $::env(SPEF)
