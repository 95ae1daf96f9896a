# tpr_port extraction of the routed database for the timing ECO
source [file dirname [info script]]/../common/session.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../common/corner_spef.tcl

read_views_corners $macros
read_db $::env(INPUT)
set ::clock_tree_built 1
read_constraints $::env(SDC) func
set_wire_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set reports $::env(REPORTS)

# extraction
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)
write_corner_spefs $::env(SPEF)
