# Flat timing of tpr_top with its tpr_port copies, one mode and corner per session (sta)
source [file dirname [info script]]/../common/platform.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
if {$mode ni {func shift}} { error "MODE must be func or shift, not '$mode'" }
if {![dict exists $corners $corner]} { error "CORNER must be one of [dict keys $corners], not '$corner'" }
set reports $::env(REPORTS)
file mkdir $reports
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

# Run a command, log its output and return the lines that warn or err.
proc warnings_of {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} { error "$command: $message" }
  return [regexp -all -inline -line {^(?:Warning|Error|\[WARNING|\[ERROR).*$} $text]
}

proc time_ns {seconds} {
  return [expr {$seconds * 1e9}]
}

# views and netlists
foreach file [list $::env(TOP_NETLIST) $::env(PORT_NETLIST)] {
  if {![file exists $file]} { error "missing netlist $file" }
}
read_liberty [cell_liberty $corner]
foreach macro $::env(MACROS) {
  read_liberty [macro_view $macro lib $corner]
}

# A cell that the Liberty lacks would be linked as an empty box and drop out
# of the timing, so any warning here stops the run.
set link_warnings [warnings_of {
  read_verilog $::env(TOP_NETLIST)
  read_verilog $::env(PORT_NETLIST)
  link_design tpr_top
}]
if {[llength $link_warnings]} {
  error "linking tpr_top:\n[join [lrange $link_warnings 0 19] \n]"
}

# port partitions
set partitions [get_cells -filter "ref_name == tpr_port" *]
if {[llength $partitions] != 4} {
  error "expected four tpr_port instances in tpr_top, found [llength $partitions]"
}
set partition_names {}
foreach partition $partitions {
  set name [get_full_name $partition]
  if {![get_property $partition is_hierarchical]} {
    error "$name has no netlist of its own; the partition netlist must define module tpr_port"
  }
  lappend partition_names $name
}
puts "partitions: $partition_names"

# parasitics
# signoff names each SPEF after its corner, which is the cell Liberty's suffix.
set spef_name [lindex [dict get $corners $corner] 0].spef
set parasitics {}
foreach {level folder} [list tpr_top $::env(TOP_PARASITICS) tpr_port $::env(PORT_PARASITICS)] {
  if {$folder eq ""} {
    fail "$level read without parasitics, so its figures are estimates"
    continue
  }
  set file $folder/$spef_name
  if {![file exists $file]} { error "missing parasitics $file" }
  dict set parasitics $level $file
}
set spef_warnings {}
if {[dict exists $parasitics tpr_top]} {
  lappend spef_warnings {*}[warnings_of [list read_spef [dict get $parasitics tpr_top]]]
}
if {[dict exists $parasitics tpr_port]} {
  foreach name $partition_names {
    lappend spef_warnings {*}[warnings_of [list read_spef -path $name [dict get $parasitics tpr_port]]]
  }
}
if {[llength $spef_warnings]} {
  fail "reading parasitics gave [llength $spef_warnings] warnings:\n[join [lrange $spef_warnings 0 9] \n]"
}

# annotation
proc has_load {driver} {
  set loaded 0
  set connected [$driver connected_pin_iterator]
  while {[$connected has_next]} {
    set pin [$connected next]
    if {$pin ne $driver && [$pin is_load] && ([$pin is_leaf] || [$pin is_top_level_port])} { set loaded 1 }
  }
  $connected finish
  return $loaded
}

# Every driver with a load must be annotated once both levels are read. A
# driver that loads nothing (an unused input port) is listed too and passes.
# The report lists each driver under its count, and under a partially
# annotated driver, indented once more, the loads that lack parasitics.
if {[dict size $parasitics] == 2} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set unannotated {}
  set unparsed {}
  set listed 0
  set expected 0
  set counts 0
  foreach line [split $text \n] {
    if {[regexp {^Found ([0-9]+) (partially )?unannotated drivers\.$} $line -> count]} {
      incr expected $count
      incr counts
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
      incr listed
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        lappend unparsed $line
      } elseif {[has_load $pin]} {
        lappend unannotated $name
      }
    } elseif {![regexp {^  \S+$} $line] && [string trim $line] ne ""} {
      lappend unparsed $line
    }
  }
  if {[llength $unparsed]} {
    fail "the parasitic annotation report has [llength $unparsed] lines that name no pin or are not understood:\n[join [lrange $unparsed 0 9] \n]"
  }
  if {$counts != 2} {
    fail "the parasitic annotation report gives $counts of its two driver counts"
  }
  if {$listed != $expected} {
    fail "parasitic annotation counts $expected drivers but lists $listed"
  }
  if {[llength $unannotated]} {
    fail "[llength $unannotated] loaded drivers lack parasitics: [lrange $unannotated 0 9]"
  }
}

# constraints
# The SDC measures the mean clock arrival for its port delays only where the
# tree is marked as built, as it is in signoff's own run.
set ::env(SDC_MODE) $mode
# The top's SDC then bounds the crossings that the partitions' views hide.
set ::env(SDC_FLAT) 1
set ::clock_tree_built 1

# A warning while reading usually means an exception that matched nothing
# and was dropped. It fails the timing, not the clock tree.
set sdc_problems {}
foreach sdc $::env(SDC) {
  if {![file exists $sdc]} { error "missing constraints $sdc" }
  set sdc_warnings [warnings_of [list read_sdc $sdc]]
  if {[llength $sdc_warnings]} {
    lappend sdc_problems [list "$sdc gave [llength $sdc_warnings] warnings in mode $mode" $sdc_warnings]
  }
}
set_propagated_clock [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

set clock_names {}
foreach clock [all_clocks] {
  lappend clock_names [get_name $clock]
}
if {![llength $clock_names]} { error "the constraints define no clock" }

# The clock tree check shares the session up to here.
if {[info exists session_only]} return

foreach problem $sdc_problems {
  lassign $problem headline lines
  fail "$headline:\n[join [lrange $lines 0 9] \n]"
}

# slack by path group
# Each clock names the group of the paths that it captures. Bounded
# crossings are in "path delay", recovery and removal in "asynchronous" and
# clock gate enables in "gated clock".
proc group_figures {side group} {
  set wns ""
  set tns 0.0
  set failing 0
  set worst ""
  set ends [find_timing_paths -path_delay $side -path_group [list $group] \
    -group_path_count 10000000 -endpoint_path_count 1]
  foreach end $ends {
    set slack [time_ns [$end slack]]
    if {$wns eq "" || $slack < $wns} {
      set wns $slack
      set worst [get_full_name [$end pin]]
    }
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
      incr failing
    }
  }
  return [list $wns $tns $failing [llength $ends] $worst]
}

set groups {}
foreach group [sta::path_group_names] {
  if {$group ne "unconstrained"} { lappend groups $group }
}
set rows {}
foreach {check side} {setup max hold min} {
  foreach group $groups {
    lassign [group_figures $side $group] wns tns failing endpoints worst
    if {!$endpoints} {
      if {$group in $clock_names} { fail "$check: clock $group has no timed endpoint" }
      continue
    }
    lappend rows [format "%-6s %-14s %9.3f %11.3f %8d %9d  %s" $check $group $wns $tns $failing $endpoints $worst]
    if {$wns < 0} {
      fail [format "%s: group %s has WNS %.3f ns, TNS %.3f ns over %d endpoints" $check $group $wns $tns $failing]
    }
  }
  sta::redirect_file_begin $reports/${check}_paths.txt
  foreach group $groups {
    report_checks -path_delay $side -path_group [list $group] -group_path_count 3 \
      -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 3
  }
  sta::redirect_file_end
}

# crossings
# Every crossing between these clocks must carry a bound (set_max_delay
# -ignore_clock_latency) and no hold check. A path between two clocks in the
# launch or capture clock's own group is timed as if the clocks were related,
# which shows a missing exception in the flat view.
set crossing_rows {}
foreach launch $clock_names {
  foreach capture $clock_names {
    if {$launch eq $capture} continue
    foreach {check side} {setup max hold min} {
      set ends [find_timing_paths -path_delay $side -from [get_clocks $launch] -to [get_clocks $capture] \
        -group_path_count 10000000 -endpoint_path_count 1]
      set unbounded {}
      foreach end $ends {
        if {$side eq "max" && [$end is_path_delay]} continue
        lappend unbounded [format "%9.3f %s" [time_ns [$end slack]] [get_full_name [$end pin]]]
      }
      if {![llength $unbounded]} continue
      lappend crossing_rows "$check $launch -> $capture: [llength $unbounded] endpoints"
      lappend crossing_rows {*}[lrange $unbounded 0 19]
      fail "$check: [llength $unbounded] endpoints from $launch to $capture are timed without a crossing bound"
    }
  }
}
set handle [open $reports/crossings.txt w]
puts $handle [expr {[llength $crossing_rows] ? [join $crossing_rows \n] : "every crossing is bounded"}]
close $handle

# summary
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
set handle [open $reports/summary.txt w]
puts $handle "flat timing of tpr_top, mode $mode, corner $corner"
puts $handle "netlists: $::env(TOP_NETLIST) $::env(PORT_NETLIST)"
puts $handle "parasitics: [expr {[dict size $parasitics] ? [dict values $parasitics] : "none"}]"
puts $handle "constraints: $::env(SDC)"
puts $handle ""
puts $handle [format "%-6s %-14s %9s %11s %8s %9s  %s" check group wns_ns tns_ns failing endpoints "worst endpoint"]
puts $handle [join $rows \n]
puts $handle ""
foreach failure $failures {
  puts $handle "FAIL $failure"
}
puts $handle "flat_timing $mode $corner: $verdict"
close $handle
puts [join $rows \n]
puts "flat_timing $mode $corner: $verdict ([llength $failures] failures)"
if {[llength $failures]} { exit 1 }
