# tpr_port views for the top: abstract LEF and one corner's timing model
# Only one corner is loaded per session, since with several the fast view
# takes the slow clock-to-output.
source [file dirname [info script]]/../common/session.tcl
source [file dirname [info script]]/../common/timing_model.tcl
source [file dirname [info script]]/settings.tcl

set corner $::env(CORNER)
read_views $macros $corner
read_db $::env(INPUT)

# write_timing_model counts an input's driving cell into every arc, so the
# SDC is read without drivers.
# From the routed database the view carries the partition's own clock trees
# and the extracted wires; from the repaired one, the trees with estimated
# wires, so that the top can start before the partition is routed.
set ::env(SDC_NO_DRIVER) 1
set routed [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne ""}]
set ::clock_tree_built 1
read_constraints $::env(SDC) func
if {$routed} {
  # Sign-off scales the slow and fast wires (finish.tcl writes the copies)
  # and reads the typical ones as extracted.
  if {$corner eq "typ"} {
    read_spef $::env(SPEF)
  } else {
    read_spef [file rootname $::env(SPEF)]_$corner.spef
  }
} else {
  set_wire_parasitics
  estimate_parasitics -placement
}

set views $::env(VIEWS)
file mkdir $views
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef

  # whole outline as obstruction
  # The routed partition's wires can run west of its rows (two Metal3 wires
  # at x = 4.32 um in P13), which moved the routed abstract's obstructions
  # 0.6 um past the clock-tree stage's, and the top then carried the wrong
  # abstract into sign-off. Both abstracts therefore obstruct the outline.
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set outline [format "RECT  %g %g %g %g ;" [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] \
    [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
  set handle [open $views/$design.lef]
  set lines [split [read $handle] "\n"]
  close $handle
  set inside 0
  set widened 0
  set text {}
  foreach line $lines {
    regexp {^\s*(\S*)} $line -> word
    if {$word eq "OBS"} { set inside 1 }
    if {$inside && $word eq "END"} { set inside 0 }
    if {$inside && $word eq "RECT"} {
      regsub {RECT.*$} $line $outline line
      incr widened
    }
    lappend text $line
  }
  if {$widened == 0} { error "$views/$design.lef has no obstruction to widen" }
  set handle [open $views/$design.lef w]
  puts -nonewline $handle [join $text "\n"]
  close $handle
}

# The check arcs carry the partition's part of the sign-off OCV (the SDC's
# derates), which the top's derates on delays cannot add. The delay arcs stay
# nominal for the top to derate.
write_ocv_timing_model ${design}_$corner $design $views/${design}_$corner.lib 0.95 1.05
