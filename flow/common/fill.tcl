# Fill clean-up next to macros, for the ECO stages
# Fill cells touching an SRAM's edge put their n-well too close to the
# SRAM's own (rule NW.b1, 1.8 um of p-well between n-wells), so those within
# margin of a macro are taken out again.
proc remove_fill_near_macros {margin} {
  set block [ord::get_db_block]
  set gap [expr {round($margin * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend boxes [$inst getBBox] }
  }
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_fill* [[$inst getMaster] getName]]} continue
    set cell [$inst getBBox]
    foreach box $boxes {
      if {[$cell xMax] > [$box xMin] - $gap && [$cell xMin] < [$box xMax] + $gap &&
          [$cell yMax] > [$box yMin] - $gap && [$cell yMin] < [$box yMax] + $gap} {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  return $removed
}
