# tpr_top clock trees: clk_core over the strip, clk_p0 to clk_p3 down to their partitions
source [file dirname [info script]]/load.tcl

read_db $::env(INPUT)
read_constraints $::env(SDC) func
unset_case_analysis [get_ports {scan_en test_mode}]
set_wire_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

# top tree
# The tree builder would put the partitions' clock pins on one macro tree
# with the 568 clock gates and balance every gate to the farthest partition,
# which gave the top's registers up to 6.7 ns of insertion. It therefore
# builds the top's own tree without them.
source [file dirname [info script]]/trunk.tcl
set block [ord::get_db_block]
set partition_pins [detach_partition_clocks $block $port_master]
set bank_pins [detach_bank_clocks $block $bank_master]
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance
repair_clock_nets

# partition trunk
set port_top [[[lindex $partition_pins 0] getBBox] yMax]
set band_y [expr {$port_top / double([$block getDbUnitsPerMicron]) + $trunk_band_offset}]
set stages [build_trunk $block $partition_pins [$block findNet clk_core] $trunk_buffer $trunk_spacing $band_y]
puts "clk_core trunk: $stages stages to each partition"
detailed_placement

# banks on the register tree
# The tree builder's macro tree clocked the banks 1 ns after the registers
# that write them, so each bank takes a branch of the register tree near the
# mean register edge less bank_lead.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_mean [mean_clock_arrival clk_core]
set bank_target [expr {$register_mean - $bank_lead}]
foreach pair [attach_bank_clocks $block $bank_pins $bank_target $bank_search_radius $bank_branch_fanout] {
  puts "bank clock: [join $pair { on }]"
}
puts [format "bank clock target %.3f ns, register mean %.3f ns" $bank_target $register_mean]

# trunk against the top's tree
# A partition's registers lie the view's internal latency behind its
# clk_core pin. The top's tree, banks included, is delayed until its
# register mean meets the latest partition's, and the other partitions are
# padded up to that mean, so that clk_core has one mean across the hierarchy.
set internal [view_clock_latency $::env(PORT_VIEWS)/tpr_port_slow.lib clk_core]
set latest 0.0
foreach iterm $partition_pins {
  set latest [expr {max($latest, [clock_arrival $iterm])}]
}
set delay_stages [delay_top_tree $block [expr {$latest + $internal}] $clock_delay_buffer clk_core_trunk_root]
set register_mean [mean_clock_arrival clk_core]
puts [format "top tree delayed by %d stages: register mean %.3f ns, partition internal %.3f ns" \
  $delay_stages $register_mean $internal]
foreach entry [pad_partition_clocks $block $partition_pins [expr {$register_mean - $internal}] $clock_delay_buffer] {
  puts "partition clock pad: [join $entry { }]"
}
detailed_placement

# bank buffers and early gated clocks
# The ECO rounds of T8 to T11 mended these on extracted wires; here they are
# done on estimates, so that the routed database starts close. Banks that
# share a leaf net with registers get a buffer of their own beside its feed,
# and the gates whose registers come earliest get a buffer on their output.
source [file dirname [info script]]/clock_fanout.tcl
source [file dirname [info script]]/../common/electrical.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
buffer_bank_clocks $block $bank_master $clock_root_buffer [violators -max_slew -max_capacitance]
estimate_parasitics -placement
delay_early_gated_clocks $block $clock_gate_master $clock_delay_buffer_small $clock_skew_limit \
  $clock_skew_margin $clock_delay_slack
set split [split_clock_fanout $block $clock_cluster_size]
puts "clock nets split: [llength $split] [join $split { }]"
detailed_placement
check_placement -verbose
global_connect

# reports
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.txt
report_clock_latency -clock clk_core > $reports/cts_latency_core.txt
report_clock_latency -clock clk_core -include_internal_latency > $reports/cts_latency_core_internal.txt

write_db $::env(OUTPUT)
