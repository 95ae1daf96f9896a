# Clock nets over the fanout limit
# The tree builder gave the root buffer of 14 gated subtrees (intake slots,
# output rows, pool groups) 16 loads in run T6, against the kit's limit of 8.
# The driver is copied onto its own input net and the loads are shared out
# in x order, so every sink keeps the same number of stages.
proc split_clock_fanout {block max_fanout} {
  set split {}
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        # Antenna diodes count toward no fanout limit.
        if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} continue
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $x $y $iterm]
      }
    }
    if {$driver eq "" || [llength $loads] <= $max_fanout} continue

    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    if {[llength $inputs] != 1} {
      error "[$net getName]: driver [$inst getName] is not a buffer"
    }
    set source [[lindex $inputs 0] getNet]
    set master [$inst getMaster]

    set ordered [lsort -real -index 0 $loads]
    set groups [expr {([llength $ordered] + $max_fanout - 1) / $max_fanout}]
    set size [expr {([llength $ordered] + $groups - 1) / $groups}]
    for {set group 1} {$group < $groups} {incr group} {
      set members [lrange $ordered [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set sum_x 0
      set sum_y 0
      foreach member $members {
        set sum_x [expr {$sum_x + [lindex $member 0]}]
        set sum_y [expr {$sum_y + [lindex $member 1]}]
      }
      incr count
      while {[$block findInst clock_split_$count] ne "NULL" || [$block findNet clock_split_${count}_net] ne "NULL"} {
        incr count
      }
      set copy [odb::dbInst_create $block $master clock_split_$count]
      $copy setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
      $copy setPlacementStatus PLACED
      [$copy findITerm [[[lindex $inputs 0] getMTerm] getName]] connect $source
      set output [odb::dbNet_create $block clock_split_${count}_net]
      $output setSigType CLOCK
      [$copy findITerm [[$driver getMTerm] getName]] connect $output
      foreach member $members {
        set iterm [lindex $member 2]
        $iterm disconnect
        $iterm connect $output
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend split [$net getName]
  }
  return $split
}

# Bank clock pins on their own buffer
# In run T9 banks 1 and 3 hung on one leaf net with four CRC registers 700 um
# north of them (0.40 pF), so their A_CLK pins saw 0.50 ns of slew at the fast
# corner against the macro's 0.38 ns and were the latest clk_core sinks
# (3.154 ns). In run T10 bank 4's pin was at 0.384 ns on a level-6 net whose
# other loads lie 560 um north. Banks on a net that also clocks registers, or
# whose pin is over its limit, get a buffer of their own, fed from the net
# driver's input. It is placed beside that driver, so that it drives the long
# wire to the banks alone. The clock-tree stage runs it on estimates, the ECO
# rounds on the extracted wires' violators.
proc buffer_bank_clocks {block macro buffer violators} {
  set violating [dict create]
  # Ports among the violators are not bank pins and are passed over.
  foreach object $violators {
    if {[catch {sta::sta_to_db_pin $object} iterm] || $iterm eq "NULL"} continue
    dict set violating [$iterm getId] 1
  }

  set groups [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro} continue
    set pin [$inst findITerm A_CLK]
    set net [$pin getNet]
    set registers 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [$master getType] eq "CORE" && [$master isSequential]} { incr registers }
    }
    if {$registers || [dict exists $violating [$pin getId]]} {
      dict lappend groups [$net getName] $pin
    }
  }

  set count 0
  dict for {name pins} $groups {
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    set source ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set source [$iterm getNet] }
    }
    if {$source eq "" || $source eq "NULL"} { error "bank clock: driver of $name has no input net" }

    incr count
    while {[$block findInst bank_clock_$count] ne "NULL" || [$block findNet bank_clock_${count}_net] ne "NULL"} {
      incr count
    }
    set copy [odb::dbInst_create $block [[$block getDataBase] findMaster $buffer] bank_clock_$count]
    lassign [$driver getLocation] x y
    $copy setLocation [expr {$x + [[$driver getMaster] getWidth]}] $y
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect $source
    set output [odb::dbNet_create $block bank_clock_${count}_net]
    $output setSigType CLOCK
    [$copy findITerm X] connect $output
    foreach pin $pins {
      $pin disconnect
      $pin connect $output
    }
    # The old net's wire still reaches the moved pins, so it is routed again.
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts "bank clock: [llength $pins] A_CLK pins moved from $name to bank_clock_$count on [$source getName]"
  }
  return $count
}

# Bank clock buffers far from their feed
# Run T10 placed bank_clock_1 beside banks 1 and 3, 726 um from the driver of
# its input net, so that driver's own loads and the buffer's input shared the
# long wire. Banks 1 and 3 were then the latest clk_core sinks across the
# hierarchy (3.203 ns, against 3.110 ns for the latest register). Such a
# buffer is moved beside the driver of its input net.
proc move_bank_clock_buffers {block far_distance} {
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match bank_clock_* [$inst getName]]} continue
    set source [[$inst findITerm A] getNet]
    set driver ""
    foreach iterm [$source getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { error "bank clock: [$source getName] has no driver" }
    lassign [$inst getLocation] x y
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu}]
    if {$distance <= $far_distance} continue
    $inst setLocation [expr {$driver_x + [[$driver getMaster] getWidth]}] $driver_y
    foreach net [list $source [[$inst findITerm X] getNet]] {
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts [format "bank clock: %s moved %.0f um to beside %s" [$inst getName] $distance [$driver getName]]
    incr moved
  }
  return $moved
}

# Early gated clocks delayed
# Run T10's clock-tree check across the hierarchy found the earliest clk_core
# sinks behind a few clock gates (2.516 ns for a port counter, against
# 3.110 ns for the top's latest register), which left the registers alone
# 0.594 ns apart. A gate whose registers all lie more than skew_limit less
# margin before the latest register gets one buffer on its output, provided
# that their setup slack from Q and hold slack at D can take it.
proc clock_gate_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      lappend sinks $inst
    } elseif {[string match sg13g2_buf_* [$master getName]]} {
      lappend sinks {*}[clock_gate_sinks [[$inst findITerm X] getNet]]
    }
  }
  return $sinks
}

proc delay_early_gated_clocks {block gate_master buffer skew_limit margin timing_margin} {
  set dbu [$block getDbUnitsPerMicron]
  set latest 0.0
  foreach pin [all_registers -clock_pins] {
    if {![string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > $latest} { set latest $arrival }
  }
  set threshold [expr {$latest - $skew_limit + $margin}]
  puts [format "gated clocks: latest register clock %.3f ns, gates earlier than %.3f ns delayed" $latest $threshold]

  set count 0
  foreach gate [get_cells -filter "ref_name == $gate_master" *] {
    set gate_name [get_full_name $gate]
    set inst [sta::sta_to_db_inst $gate]
    set output [[$inst findITerm GCLK] getNet]
    set registers [clock_gate_sinks $output]
    if {![llength $registers]} continue
    set earliest ""
    set setup_slack ""
    set hold_slack ""
    foreach register $registers {
      set name [$register getName]
      set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
      if {$earliest eq "" || $arrival < $earliest} { set earliest $arrival }
      set slack [get_property [get_pins $name/Q] slack_max]
      if {$setup_slack eq "" || $slack < $setup_slack} { set setup_slack $slack }
      foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
        if {[get_property $pin is_register_clock]} continue
        set slack [get_property $pin slack_min]
        if {$hold_slack eq "" || $slack < $hold_slack} { set hold_slack $slack }
      }
    }
    if {$earliest >= $threshold} continue
    if {$setup_slack < $timing_margin || $hold_slack < $timing_margin} {
      puts [format "gated clocks: %s kept at %.3f ns, setup %.3f ns, hold %.3f ns" $gate_name $earliest $setup_slack $hold_slack]
      continue
    }
    lassign [[$inst findITerm GCLK] getAvgXY] found x y
    incr count
    while {[$block findInst gate_delay_$count] ne "NULL"} { incr count }
    set gclk [get_pins $gate_name/GCLK]
    set loads [get_pins -of_objects [get_nets -of_objects $gclk] -filter "direction == input"]
    insert_buffer -buffer_cell $buffer -net [get_nets -of_objects $gclk] -load_pins $loads \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name gate_delay_$count -net_name gate_delay_${count}_net
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} { [[[$iterm getInst] findITerm X] getNet] setSigType CLOCK }
    }
    puts [format "gated clocks: %s delayed, earliest register %.3f ns, %d registers" $gate_name $earliest [llength $registers]]
  }
  return $count
}
