# Clock insertion delay and skew per domain across tpr_top and its partitions (sta)
if {$::env(MODE) ne "func" || $::env(CORNER) ne "slow"} {
  error "the clock tree targets hold at the slow corner in func, not $::env(MODE) $::env(CORNER)"
}
set session_only 1
source [file dirname [info script]]/flat_timing.tcl

if {"clk_core" ni $clock_names || [llength $clock_names] != [llength $partition_names] + 1} {
  fail "expected clk_core and one port clock per partition, found $clock_names"
}

# targets at the slow corner, ns
set skew_limit 0.6
set insertion_limit 4.6

# The edge that clocks a sink, taken from its clock-to-output arcs.
proc active_edge {pin} {
  set edge ""
  set arcs [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$arcs has_next]} {
    set arc [$arcs next]
    if {[$arc role] eq "Reg Clk to Q"} {
      set edge [[lindex [$arc timing_arcs] 0] from_edge_name]
    }
  }
  $arcs finish
  return $edge
}

# Latest arrival of the clock's edge at the pin, less the time of its source
# edge, so the insertion delay from the clock port in ns. It includes the
# delay of the SDC's driving cell at the clock port. The path tag reads
# "index scene transition clock source_edge (clock prop|ideal) ...".
proc insertion_delay {pin edge clock_name} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ [\^v](?:min|max) (\S+) ([\^v]) \(clock (prop|ideal)\)} [$path tag] -> name mark kind]} continue
    if {$name ne $clock_name} continue
    if {$kind ne "prop"} {
      $paths finish
      error "[get_full_name $pin]: clock $name is ideal there"
    }
    set source [[sta::find_clock $name] time [expr {$mark eq "^" ? "rise" : "fall"}]]
    set delay [time_ns [expr {[$path arrival] - $source}]]
    if {$latest eq "" || $delay > $latest} { set latest $delay }
  }
  $paths finish
  return $latest
}

proc level_of {name} {
  global partition_names
  foreach partition $partition_names {
    if {[string first $partition/ $name] == 0} { return $partition }
  }
  return tpr_top
}

# sinks
# Every register clock pin and every SRAM clock pin, at both levels. The
# SRAMs are among the registers already, and are added again by their
# clock pins so that a macro that all_registers missed still counts.
set sinks {}
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
set macro_pins {}
foreach macro $::env(MACROS) {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $macro" *] {
    set clock_pins 0
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_register_clock]} {
        dict set sinks [get_full_name $pin] $pin
        dict set macro_pins [get_full_name $pin] 1
        incr clock_pins
      }
    }
    if {!$clock_pins} { fail "SRAM [get_full_name $cell] has no clock pin" }
  }
}
if {![dict size $macro_pins]} { fail "no SRAM clock pin found" }

# arrival at each sink
# Arrivals are searched only on demand, and a slack query brings them up to
# date before the path iterators read them.
sta::worst_slack_cmd max

set domains {}
set unclocked {}
dict for {name pin} $sinks {
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    lappend unclocked $name
    continue
  }
  if {[llength $clocks] > 1} {
    set listed {}
    foreach clock $clocks { lappend listed [get_name $clock] }
    fail "$name is clocked by $listed"
    continue
  }
  set clock_name [get_name [lindex $clocks 0]]
  set edge [active_edge $pin]
  if {$edge eq ""} {
    fail "$name has no clock-to-output arc"
    continue
  }
  set delay [insertion_delay $pin $edge $clock_name]
  if {$delay eq ""} {
    fail "$name has no arrival of $clock_name"
    continue
  }
  dict lappend domains $clock_name [list $delay $name [level_of $name] [dict exists $macro_pins $name]]
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] clock pins see no clock: [lrange $unclocked 0 9]"
}

# Skew is the latest minus the earliest insertion delay over all sinks of a
# domain, whether or not a path joins them. That is the conservative global
# reading. Both ends use the late arrival with its 5% derate, so on-chip
# variation between early and late is left to the setup and hold checks.
set rows {}
set level_rows {}
foreach clock_name $clock_names {
  if {![dict exists $domains $clock_name]} {
    fail "clock $clock_name reaches no sink"
    continue
  }
  set sorted [lsort -real -index 0 [dict get $domains $clock_name]]
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  set macros 0
  set levels {}
  foreach sink $sorted {
    lassign $sink delay name level macro
    incr macros $macro
    dict lappend levels $level $delay
  }
  lappend rows [format "%-9s %7d %6d %9.3f %9.3f %8.3f  %s  %s" $clock_name [llength $sorted] $macros \
    $earliest $latest $skew $earliest_pin $latest_pin]
  foreach level [lsort [dict keys $levels]] {
    set delays [dict get $levels $level]
    lappend level_rows [format "%-9s %-8s %7d %9.3f %9.3f" $clock_name $level [llength $delays] \
      [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays]]
  }

  # clk_core must be seen in the top and in every partition, or the figures
  # leave part of its tree out.
  if {$clock_name eq "clk_core"} {
    foreach level [list tpr_top {*}$partition_names] {
      if {![dict exists $levels $level]} { fail "clk_core has no sink in $level" }
    }
  }
  if {$latest > $insertion_limit} {
    fail [format "%s insertion delay %.3f ns exceeds %.1f ns at %s" $clock_name $latest $insertion_limit $latest_pin]
  }
  if {$skew > $skew_limit} {
    fail [format "%s skew %.3f ns exceeds %.1f ns (%s to %s)" $clock_name $skew $skew_limit $earliest_pin $latest_pin]
  }
}

# report
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
set handle [open $reports/clock_tree.txt w]
puts $handle "clock tree of tpr_top with its partitions, mode $mode, corner $corner, late arrivals"
puts $handle "netlists: $::env(TOP_NETLIST) $::env(PORT_NETLIST)"
puts $handle "parasitics: [expr {[dict size $parasitics] ? [dict values $parasitics] : "none"}]"
puts $handle "targets: skew $skew_limit ns, insertion delay $insertion_limit ns"
puts $handle ""
puts $handle [format "%-9s %7s %6s %9s %9s %8s  %s" domain sinks macros min_ns max_ns skew_ns "earliest and latest sink"]
puts $handle [join $rows \n]
puts $handle ""
puts $handle [format "%-9s %-8s %7s %9s %9s" domain level sinks min_ns max_ns]
puts $handle [join $level_rows \n]
puts $handle ""
foreach problem $sdc_problems {
  puts $handle "note: [lindex $problem 0], which fail the flat timing but not this check"
}
foreach failure $failures {
  puts $handle "FAIL $failure"
}
puts $handle "clock_tree: $verdict"
close $handle
puts [join $rows \n]
puts "clock_tree: $verdict ([llength $failures] failures)"
if {[llength $failures]} { exit 1 }
