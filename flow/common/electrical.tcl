# Electrical repair on extracted wires, for the ECO rounds

# Pins and ports over a limit at any corner, as report_check_types lists
# them for the given checks. A fanout slack of -1 prints as blanks.
proc violators {args} {
  sta::redirect_string_begin
  report_check_types {*}$args -violators
  set text [sta::redirect_string_end]

  set objects {}
  foreach line [split $text \n] {
    if {![string match *VIOLATED* $line]} continue
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+(?:-\S+\s+)?\(VIOLATED\)} $line -> name]} {
      error "electrical repair: unread line: $line"
    }
    set object [get_pins -quiet $name]
    if {$object eq ""} { set object [get_ports -quiet $name] }
    if {$object eq ""} { error "electrical repair: $name matches no pin or port" }
    lappend objects $object
  }
  return $objects
}

# repair_design judges a net by its own wire estimate, not by the extracted
# one (EST-0027), and in run T9 it left 101 slew and 7 capacitance misses that
# sign-off saw: clock-gate enables 560 um from a sg13g2_nor3_2, bank inputs
# routed around a bank, bank-read registers driving 355 fF. Each such net gets
# a strong buffer beside its driver pin that takes every load.
# Given far_distance (um), a net whose loads lie further than that from the
# driver gets the buffer at their centre instead. In run T10 a buffer beside
# the driver still left banks 0 and 2 at 0.80 ns of slew on A_DIN[46], 450 um
# from the northern bank group's pin channel.
proc repair_extracted_electrical {buffer {far_distance ""}} {
  # nets with a pin over its limit
  set names [dict create]
  foreach object [violators -max_slew -max_capacitance] {
    dict set names [get_full_name [get_nets -of_objects $object]] 1
  }

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set buffers 0
  foreach name [lsort [dict keys $names]] {
    set net [get_nets $name]
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      puts "electrical repair: clock net $name left to the clock step"
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    if {[llength $driver] != 1 || [llength $loads] == 0} {
      puts "electrical repair: $name has no single cell driver, left alone"
      continue
    }

    # A partition's or a bank's origin can lie far from its pin, so the
    # buffer goes to the driver pin itself.
    set iterm [sta::sta_to_db_pin $driver]
    lassign [$iterm getAvgXY] found x y
    if {!$found} { error "electrical repair: driver pin [get_full_name $driver] has no shape" }
    if {$far_distance ne ""} {
      set sum_x 0
      set sum_y 0
      foreach load $loads {
        lassign [[sta::sta_to_db_pin $load] getAvgXY] found load_x load_y
        if {!$found} { error "electrical repair: load pin [get_full_name $load] has no shape" }
        set sum_x [expr {$sum_x + $load_x}]
        set sum_y [expr {$sum_y + $load_y}]
      }
      set centre_x [expr {$sum_x / [llength $loads]}]
      set centre_y [expr {$sum_y / [llength $loads]}]
      set distance [expr {double(abs($centre_x - $x) + abs($centre_y - $y)) / $dbu}]
      if {$distance > $far_distance} {
        puts [format "electrical repair: %s buffered at its loads, %.0f um from the driver" $name $distance]
        set x $centre_x
        set y $centre_y
      }
    }
    incr count
    while {[$block findInst electrical_$count] ne "NULL"} { incr count }
    incr buffers
    insert_buffer -buffer_cell $buffer -net $net -load_pins $loads \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name electrical_$count -net_name electrical_${count}_net
  }
  puts "electrical repair: $buffers buffers on [dict size $names] nets"
  return $buffers
}

# Sign-off leaves antenna diodes out of a net's fanout, but repair_design
# counts them. In run P18 the router's and the strict diodes put 13 nets over
# the limit of 8 in each ECO round, and a clk_core path through one of the
# buffers that repair_design added for them missed setup at sign-off. The
# diodes on such nets are taken off for repair_design and go back on the net
# of the gate nearest them, which a new buffer may have moved.
proc repair_design_diodes_aside {diode_cell args} {
  set taken {}
  foreach object [violators -max_fanout] {
    set net [sta::sta_to_db_net [get_nets -of_objects $object]]
    set diodes {}
    set gates {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[[$iterm getInst] getMaster] getName] eq $diode_cell} {
        lappend diodes $iterm
      } else {
        lappend gates $iterm
      }
    }
    foreach diode $diodes {
      lassign [[$diode getInst] getLocation] x y
      set nearest ""
      set nearest_distance ""
      foreach gate $gates {
        lassign [$gate getAvgXY] found gate_x gate_y
        if {!$found} { lassign [[$gate getInst] getLocation] gate_x gate_y }
        set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
          set nearest $gate
          set nearest_distance $distance
        }
      }
      if {$nearest eq ""} { error "fanout repair: diode [[$diode getInst] getName] has no gate on [$net getName]" }
      lappend taken [list $diode $nearest]
      $diode disconnect
    }
  }

  repair_design {*}$args

  foreach entry $taken {
    lassign $entry diode gate
    $diode connect [$gate getNet]
  }
  puts "repair_design: [llength $taken] antenna diodes set aside"
}
