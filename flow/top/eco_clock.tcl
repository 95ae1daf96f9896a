# The top's own edits in each ECO round, on the extracted wires
source [file dirname [info script]]/clock_fanout.tcl
source [file dirname [info script]]/drivers.tcl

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

# slow drivers
# Run T15's second round left -0.068 ns on a counter's carry chain of 1x
# gates at 0.4 to 0.6 ns of slew.
set slow_driver_slew 0.3
puts "slow drivers sized: [size_up_slow_drivers $eco_setup_margin $slow_driver_slew $dont_use_cells]"

# Pin swaps are left out of the repair: a swap leaves its net's incremental
# global route stale, and the repair_design after it stopped there (RSZ-0074
# in run T15's third round).
lappend eco_setup_options -skip_pin_swap
