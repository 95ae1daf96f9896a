# Slow drivers on near-critical paths, for the top's ECO rounds
# Each cell on a path within the slack limit whose output slew exceeds the
# slew limit is sized up one drive step. repair_timing weighs one cell at a
# time and left chains of such cells alone (run T15).
proc size_up_slow_drivers {slack_limit slew_limit dont_use} {
  set cells [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $slack_limit] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set inst [get_cells -quiet -of_objects $pin]
      if {$inst eq "" || [get_property $pin slew_max] <= $slew_limit} continue
      dict set cells [get_full_name $inst] 1
    }
  }

  set sized 0
  foreach name [lsort [dict keys $cells]] {
    set master [get_property [get_cells $name] ref_name]
    if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> base drive]} continue
    set larger ""
    foreach lib_cell [get_lib_cells */${base}_*] {
      set candidate [get_name $lib_cell]
      if {$candidate in $dont_use} continue
      if {![regexp {_([0-9]+)$} $candidate -> candidate_drive] || $candidate_drive <= $drive} continue
      if {$larger eq "" || $candidate_drive < $larger_drive} {
        set larger $candidate
        set larger_drive $candidate_drive
      }
    }
    if {$larger eq ""} continue
    puts [format "slow driver %s sized from %s to %s" $name $master $larger]
    replace_cell [get_cells $name] $larger
    incr sized
  }
  return $sized
}
