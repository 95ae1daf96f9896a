# OpenROAD session set-up shared by every stage of both levels
source [file dirname [info script]]/platform.tcl

set_thread_count $::env(THREADS)

# Read the technology, cells and macros. One corner for the flow stages; the
# views stage loads one corner per session.
proc read_views {macros {corner slow}} {
  global tech_lef cell_lef
  read_lef $tech_lef
  read_lef $cell_lef
  foreach macro $macros {
    read_lef [macro_view $macro lef]
  }
  read_liberty [cell_liberty $corner]
  foreach macro $macros {
    read_liberty [macro_view $macro lib $corner]
  }
}

# Both sign-off corners in one session, for hold repair at the fast corner
# while setup is repaired at the slow one.
proc read_views_corners {macros} {
  global tech_lef cell_lef
  read_lef $tech_lef
  read_lef $cell_lef
  foreach macro $macros {
    read_lef [macro_view $macro lef]
  }
  define_corners slow fast
  foreach corner {slow fast} {
    read_liberty -corner $corner [cell_liberty $corner]
    foreach macro $macros {
      read_liberty -corner $corner [macro_view $macro lib $corner]
    }
  }
}

# Wire parasitics for placement-stage estimates, from the platform's
# correlation with its routed designs.
proc set_wire_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
}

# Read the SDC and fail on any warning while reading it, such as a name
# that matches nothing.
proc read_constraints {sdc mode} {
  set ::env(SDC_MODE) $mode
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    error "reading $sdc: $message"
  }
  set warnings [regexp -all -inline -line {^\[WARNING STA-.*$} $text]
  if {[llength $warnings]} {
    error "$sdc in mode $mode:\n[join $warnings \n]"
  }
}

# Setup WNS, TNS and failing endpoints of each path group, from one
# endpoint report, written to a file and the log.
proc report_group_slack {file} {
  sta::redirect_string_begin
  report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -format end -digits 4
  set text [sta::redirect_string_end]
  set groups {}
  set group ""
  foreach line [split $text \n] {
    if {[regexp {^max_delay/setup group (.+)$} $line -> name]} {
      set group $name
      dict set groups $group {wns {} tns 0.0 failing 0 endpoints 0}
      continue
    }
    if {![regexp {(-?[0-9]+\.[0-9]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} continue
    if {$group eq ""} { error "endpoint row before any group header: $line" }
    dict with groups $group {
      incr endpoints
      if {$wns eq "" || $slack < $wns} { set wns $slack }
      if {$slack < 0} {
        set tns [expr {$tns + $slack}]
        incr failing
      }
    }
  }
  if {![dict size $groups]} { error "no path group in the endpoint report" }
  set handle [open $file w]
  puts $handle [format "%-16s %10s %12s %10s %10s" group wns_ns tns_ns failing endpoints]
  dict for {group values} $groups {
    dict with values {
      set row [format "%-16s %10.3f %12.3f %10d %10d" $group $wns $tns $failing $endpoints]
    }
    puts $handle $row
    puts $row
  }
  close $handle
}
