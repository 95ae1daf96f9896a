# The top's own edits in each ECO round, on the extracted wires
source [file dirname [info script]]/clock_fanout.tcl
source [file dirname [info script]]/drivers.tcl

# bank clocks
# A bank buffer left far from its feed shares the long wire with the feed's
# own loads, and a bank whose pin is over its slew limit gets a buffer of its
# own beside the feed.
move_bank_clock_buffers $block $bank_clock_far_distance
buffer_bank_clocks $block $bank_master $clock_root_buffer [violators -max_slew -max_capacitance]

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

# MAC input delay cells
# The MAC inputs' registers are all inside the partitions, so the top times
# these inputs from the port clocks' sources and sees the partition's own
# hold delay cells only once its hand-off views arrive here. In run T16 the
# repair stage, on the clock-tree views, put a delay cell in front of
# p0_rx_valid that the final views left with 0.62 ns of hold slack, and that
# cell's 0.63 ns took flat timing to -0.037 ns at the walker's in_valid.
# A delay cell between a MAC pin and its partition becomes a buffer when its
# hold slack exceeds the hold margin by more than a delay cell's fast-corner
# delay (0.35 ns at most), as in the relief on setup-critical paths.
set mac_delay_bound 0.35
set mac_cells_swapped 0
foreach bterm [$block getBTerms] {
  if {![string match {p[0-3]_rx_*} [$bterm getName]]} continue
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      set output [$inst findITerm X]
      if {$output eq "NULL"} continue
      set next [$output getNet]
      if {![string match sg13g2_dlygate* [[$inst getMaster] getName]]} continue
      set hold_slack [get_property [get_pins [$inst getName]/X] slack_min]
      if {$hold_slack < $eco_hold_margin + $mac_delay_bound} {
        puts [format "MAC input delay cell %s kept, hold slack %.3f ns" [$inst getName] $hold_slack]
        continue
      }
      puts [format "MAC input delay cell %s replaced by %s, hold slack %.3f ns" [$inst getName] $delay_relief_buffer $hold_slack]
      replace_cell [get_cells [$inst getName]] $delay_relief_buffer
      incr mac_cells_swapped
    }
    set net $next
  }
}
puts "MAC input delay cells replaced: $mac_cells_swapped"
