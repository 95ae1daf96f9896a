# Incremental placement and rerouting for the ECO rounds
# Cells that the repair left alone are locked, so that only new and resized
# cells move. Unlocked, legalization moved enough cells in the top's run T8 to
# give the first routing pass 42,844 violations and two hours of detailed
# routing.

proc eco_snapshot {block} {
  set placed [dict create]
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $placed
}

# Cells that overlap another cell before legalization, by check_placement's
# report. Run T9 left three widened bank-read registers over their tie cells,
# and with both locked as unchanged the legalizer could not part them.
proc eco_overlapping_cells {block report} {
  package require json
  file delete $report
  set failed [catch {check_placement -verbose -report_file $report}]
  set cells [dict create]
  if {![file exists $report]} {
    if {$failed} { error "check_placement failed and wrote no report" }
    return $cells
  }
  set handle [open $report]
  set markers [json::json2dict [read $handle]]
  close $handle
  dict for {category entries} [dict get $markers DPL category] {
    if {![dict exists $entries violations]} continue
    foreach violation [dict get $entries violations] {
      foreach source [dict get $violation sources] {
        set inst [$block findInst [dict get $source name]]
        if {$inst eq "NULL"} { error "check_placement names an unknown cell [dict get $source name]" }
        if {[[$inst getMaster] getType] eq "CORE"} { dict set cells [$inst getName] 1 }
      }
    }
  }
  puts "cells overlapping before legalization: [dict size $cells] [dict keys $cells]"
  return $cells
}

# Cells that were locked already (the top's bank-read registers beside their
# banks) are legalized too, and locked again where they land. In the top's
# run T9 three that the repair had widened stayed put and overlapped their
# tie cells, and run T10's first try kept them so and stopped on
# check_placement.
proc eco_legalize {block placed_before report} {
  set moved {}
  set locked {}
  set held {}
  set overlapping [eco_overlapping_cells $block $report]
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    set name [$inst getName]
    set kept [expr {[dict exists $placed_before $name] && [lindex [dict get $placed_before $name] 0] eq [[$inst getMaster] getName]}]
    if {$status eq "PLACED"} {
      if {$kept && ![dict exists $overlapping $name]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      } else {
        lappend moved $inst
      }
    } elseif {$status in {LOCKED FIRM} && [[$inst getMaster] getType] eq "CORE"} {
      lappend held [list $inst $status]
      $inst setPlacementStatus PLACED
      if {!$kept} { lappend moved $inst }
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach entry $held {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
  check_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed_before $name] && [lindex [dict get $placed_before $name] 1] ne [$inst getLocation]} {
      lappend moved $inst
    }
  }
  return [lsort -unique $moved]
}

# Nets on a new, resized or moved cell lose their wires and are routed again.
proc eco_unroute {cells} {
  set rerouted [dict create]
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [dict exists $rerouted [$net getName]]} continue
      dict set rerouted [$net getName] 1
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
  }
  puts "cells placed again: [llength $cells], nets routed again: [dict size $rerouted]"
  return [dict size $rerouted]
}
