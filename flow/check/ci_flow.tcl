# CI gate on the globally placed partition: constraints, macros and supplies
source [file dirname [info script]]/../common/session.tcl
source [file dirname [info script]]/../port/settings.tcl

read_views $macros
read_db $::env(INPUT)
read_constraints $::env(SDC) func
set_wire_parasitics
estimate_parasitics -placement

set failures {}

# Unconstrained endpoints, unclocked registers, missing port delays, loops.
# report_checks -unconstrained is not used, since it also lists the clock
# pins behind ideal clocks.
sta::redirect_string_begin
check_setup -verbose
set text [sta::redirect_string_end]
if {[string trim $text] ne ""} {
  lappend failures "check_setup:\n[string range $text 0 4000]"
}

# macros: placed and fixed, inside the core, on the site grid, apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [[lindex [$block getRows] 0] getSpacing]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "$name is [$inst getPlacementStatus], not fixed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width} {
    lappend failures "$name is off the site grid in x"
  }
  foreach other $boxes {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      lappend failures "$name overlaps $other_name"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $boxes]} {
  lappend failures "no macro found"
}

# supplies: every power and ground pin on VDD or VSS
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    incr supply_pins
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL"} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[$net getName] ne $expected} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], not $expected"
    }
  }
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![llength [$net getSWires]]} {
    lappend failures "supply net $name has no grid"
  }
}

if {[llength $failures]} {
  foreach failure [lrange $failures 0 50] { puts "FAIL $failure" }
  puts "ci_flow: [llength $failures] failures"
  exit 1
}
puts "ci_flow: passed ([llength $boxes] macros, $supply_pins supply pins)"
