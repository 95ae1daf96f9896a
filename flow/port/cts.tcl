# tpr_port clock trees for clk_port and clk_core
source [file dirname [info script]]/../common/session.tcl
source [file dirname [info script]]/settings.tcl

read_views $macros
read_db $::env(INPUT)
read_constraints $::env(SDC) func
set_wire_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

# trees
# Each clock port gets its own tree. The SRAMs' clock pins hang on the
# register trees with the flops, so that bank and read register see nearly
# the same edge.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance -balance_levels
repair_clock_nets
detailed_placement
check_placement -verbose
global_connect

# reports
set reports $::env(REPORTS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.txt
report_clock_latency -clock clk_port > $reports/cts_latency_port.txt
report_clock_latency -clock clk_core > $reports/cts_latency_core.txt

write_db $::env(OUTPUT)
