# Antenna diodes at the gates that the strict antenna deck marks
# The router and sign-off's antenna check count a driver anywhere on the net,
# but the strict deck counts it only on the layers that already join it to
# the gate. In T13 its marks were gates whose wire reaches the driver only on
# TopMetal1 across a bank row, and bank inputs fed the same way. The marks
# come from the routed database's GDS, are named as pins on that database,
# and each named pin gets an sg13g2_antennanp in the ECO round after, before
# its repair and routing.

# The gate's pin is the signal input whose pin shapes come nearest the mark.
# A mark inside an SRAM already stands where the deck's script traced the
# gate's net to the macro's edge. Clock and supply nets are left to the clock
# steps.
proc nearest_input {inst x y} {
  set best ""
  set best_distance ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    set distance_x [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
    set distance_y [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
    set distance [expr {$distance_x + $distance_y}]
    if {$best eq "" || $distance < $best_distance} {
      set best $iterm
      set best_distance $distance
    }
  }
  return $best
}

# Marks are lines of "x y ratio", the gate's centre in um.
proc strict_mark_pins {block marks_file} {
  set dbu [$block getDbUnitsPerMicron]
  set marks {}
  set handle [open $marks_file]
  while {[gets $handle line] >= 0} {
    if {[llength $line] != 3} { error "strict diodes: unread mark: $line" }
    lassign $line x y ratio
    lappend marks [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $ratio]
  }
  close $handle

  set pins [dict create]
  set unnamed {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach mark $marks {
      lassign $mark x y ratio
      if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
      set iterm [nearest_input $inst $x $y]
      if {$iterm eq ""} {
        lappend unnamed "[$inst getName] at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
        continue
      }
      set key [list [$inst getName] [[$iterm getMTerm] getName]]
      if {![dict exists $pins $key] || [dict get $pins $key] < $ratio} {
        dict set pins $key $ratio
      }
    }
  }
  if {[llength $unnamed] > 0} { error "strict diodes: marks on cells with no signal input: $unnamed" }
  puts "strict diodes: [llength $marks] marks on [dict size $pins] pins"
  return $pins
}

# Pins are Tcl lists of instance, pin and ratio, one to a line. A cell that an earlier ECO round
# replaced is listed and skipped, so that the check on the final GDS judges
# its successor.
proc place_strict_diodes {block pins_file diode_name} {
  set diode_master [[$block getDataBase] findMaster $diode_name]
  set handle [open $pins_file]
  set count 0
  set missing 0
  while {[gets $handle line] >= 0} {
    if {[llength $line] != 3} { error "strict diodes: unread pin: $line" }
    lassign $line inst_name pin_name ratio
    set inst [$block findInst $inst_name]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      puts "strict diodes: $inst_name/$pin_name no longer in the design, skipped"
      incr missing
      continue
    }
    # A diode on a macro pin starts at the pin and is legalized out of the
    # macro's halo with the rest.
    if {[[$inst getMaster] isBlock]} {
      lassign [$iterm getAvgXY] found x y
    } else {
      lassign [$inst getLocation] x y
    }
    incr count
    while {[$block findInst strict_diode_$count] ne "NULL"} { incr count }
    set diode [odb::dbInst_create $block $diode_master strict_diode_$count]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
  }
  close $handle
  puts "strict diodes: $count placed, $missing pins skipped"
}
