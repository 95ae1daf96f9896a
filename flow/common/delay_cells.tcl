# Hold delay cells on setup-critical paths, for the top's ECO
# Run T10's one setup miss (-0.021 ns into u_checker.stage2_max_delta[4])
# ran through hold44517, a sg13g2_dlygate4sd3_1 of 0.69 ns at the slow corner,
# while the shortest path through that cell had 0.50 ns of hold slack at the
# fast corner. A delay cell on a path within the setup margin is swapped for a
# buffer when its hold slack exceeds the hold margin by more than the largest
# delay cell's fast-corner delay, so that no hold path can fail from the swap.
proc relieve_delay_cells {setup_margin hold_margin buffer} {
  set fast_delay_bound 0.35
  set cells [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $setup_margin] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set inst [get_cells -quiet -of_objects $pin]
      if {$inst eq "" || ![string match sg13g2_dlygate* [get_property $inst ref_name]]} continue
      dict set cells [get_full_name $inst] 1
    }
  }

  set swapped 0
  foreach name [lsort [dict keys $cells]] {
    set output [get_pins $name/X]
    set hold_slack [get_property $output slack_min]
    if {$hold_slack < $hold_margin + $fast_delay_bound} {
      puts [format "delay cell %s kept, hold slack %.3f ns" $name $hold_slack]
      continue
    }
    puts [format "delay cell %s replaced by %s, hold slack %.3f ns" $name $buffer $hold_slack]
    replace_cell [get_cells $name] $buffer
    incr swapped
  }
  return $swapped
}
