# Clock edits of the top's ECO rounds, on the extracted wires
source [file dirname [info script]]/clock_fanout.tcl

# bank clocks
# A bank buffer left far from its feed shares the long wire with the feed's
# own loads, and a bank whose pin is over its slew limit gets a buffer of its
# own beside the feed.
move_bank_clock_buffers $block $bank_clock_far_distance
buffer_bank_clocks $block $bank_master $clock_root_buffer [extracted_violators]

# early gated clocks
delay_early_gated_clocks $block $clock_gate_master $clock_delay_buffer_small $clock_skew_limit \
  $clock_skew_margin $clock_delay_slack

set split [split_clock_fanout $block $clock_cluster_size]
puts "clock nets split: [llength $split] [join $split { }]"
