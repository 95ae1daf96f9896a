# Hand-off netlist, parasitics and SDC of one level read back in one mode
source [file dirname [info script]]/../common/platform.tcl

set level $::env(LEVEL)
set mode $::env(MODE)
set folder $::env(FOLDER)
source [file dirname [info script]]/../[dict get {tpr_port port tpr_top top} $level]/settings.tcl

# Run an STA command and fail on any warning it gives, such as a net of the
# SPEF that the netlist lacks or a name in the SDC that matches nothing.
proc read_cleanly {args} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $args} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} { error "$args: $message" }
  set warnings [regexp -all -inline -line {^\[WARNING .*$} $text]
  if {[llength $warnings]} { error "$args:\n[join [lrange $warnings 0 9] \n]" }
}

# The shift SDC is read at the slow corner only.
set corner_names [expr {$mode eq "func" ? {slow typ fast} : {slow}}]

# abstracts and timing views, the partition's from its hand-off folder
read_lef $tech_lef
read_lef $cell_lef
foreach macro $macros {
  read_lef [macro_view $macro lef]
}
if {$level eq "tpr_top"} {
  read_lef $::env(PORT_FOLDER)/tpr_port.lef
}
define_corners {*}$corner_names
foreach corner $corner_names {
  read_liberty -corner $corner [cell_liberty $corner]
  foreach macro $macros {
    read_liberty -corner $corner [macro_view $macro lib $corner]
  }
  if {$level eq "tpr_top"} {
    read_liberty -corner $corner $::env(PORT_FOLDER)/tpr_port_$corner.lib
  }
}

# netlist, parasitics and constraints
read_verilog $folder/$level.v
link_design $level
if {$mode eq "func"} {
  foreach corner $corner_names {
    read_cleanly read_spef -corner $corner $folder/${level}_$corner.spef
  }
}
read_cleanly read_sdc $folder/${level}_$mode.sdc

foreach corner $corner_names {
  foreach {check side} {setup max hold min} {
    set worst ""
    foreach end [find_timing_paths -path_delay $side -scenes $corner] {
      if {$worst eq "" || [$end slack] < $worst} { set worst [$end slack] }
    }
    if {$worst eq ""} { error "no $check path at $corner" }
    puts [format "%s %s %s: worst %s slack %.3f ns" $level $mode $corner $check [expr {$worst * 1e9}]]
  }
}
puts "netlist, parasitics and $mode constraints of $level read back"
