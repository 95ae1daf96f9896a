# Slew and capacitance repair on extracted wires, for the ECO rounds
# repair_design judges a net by its own wire estimate, not by the extracted
# one (EST-0027), and in run T9 it left 101 slew and 7 capacitance misses that
# sign-off saw: clock-gate enables 560 um from a sg13g2_nor3_2, bank inputs
# routed around a bank, bank-read registers driving 355 fF. Each such net gets
# a strong buffer beside its driver pin that takes every load.
proc repair_extracted_electrical {buffer} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]

  # nets with a pin over its limit at any corner
  set names [dict create]
  foreach line [split $text \n] {
    if {![string match *VIOLATED* $line]} continue
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> name]} {
      error "electrical repair: unread line: $line"
    }
    set object [get_pins -quiet $name]
    if {$object eq ""} { set object [get_ports -quiet $name] }
    if {$object eq ""} { error "electrical repair: $name matches no pin or port" }
    dict set names [get_full_name [get_nets -of_objects $object]] 1
  }

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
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
    incr count
    insert_buffer -buffer_cell $buffer -net $net -load_pins $loads \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name electrical_$count -net_name electrical_${count}_net
  }
  puts "electrical repair: $count buffers on [dict size $names] nets"
  return $count
}
