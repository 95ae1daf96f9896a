# Hand-off netlist, parasitics and SDC of one level read back in one mode
source [file dirname [info script]]/../common/platform.tcl
source [file dirname [info script]]/read_cleanly.tcl

set level $::env(LEVEL)
set mode $::env(MODE)
set folder $::env(FOLDER)
source [file dirname [info script]]/../[dict get {tpr_port port tpr_top top} $level]/settings.tcl

# abstracts and timing views, the partition's from its hand-off folder
read_lef $tech_lef
read_lef $cell_lef
foreach macro $macros {
  read_lef [macro_view $macro lef]
}
if {$level eq "tpr_top"} {
  read_lef $::env(PORT_FOLDER)/tpr_port.lef
}
set corner_names {slow typ fast}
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
foreach corner $corner_names {
  read_cleanly read_spef -corner $corner $folder/${level}_$corner.spef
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
