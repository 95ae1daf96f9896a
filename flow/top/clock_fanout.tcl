# Clock nets over the fanout limit, for the top's ECO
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

# Bank clock pins on a register leaf, for the top's ECO
# In run T9 banks 1 and 3 hung on one leaf net with four CRC registers 700 um
# north of them (0.40 pF), so their A_CLK pins saw 0.50 ns of slew at the fast
# corner against the macro's 0.38 ns and were the latest clk_core sinks
# (3.154 ns). Banks on a net that also clocks registers get a buffer of their
# own beside their pins, fed from the leaf driver's input, so that they hang
# one stage up as the other banks do.
proc buffer_bank_clocks {block macro buffer} {
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro} continue
    set net [[$inst findITerm A_CLK] getNet]
    set registers 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [$master getType] eq "CORE" && [$master isSequential]} { incr registers }
    }
    if {$registers} { dict lappend groups [$net getName] [$inst findITerm A_CLK] }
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

    set sum_x 0
    set sum_y 0
    foreach pin $pins {
      lassign [$pin getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    incr count
    while {[$block findInst bank_clock_$count] ne "NULL" || [$block findNet bank_clock_${count}_net] ne "NULL"} {
      incr count
    }
    set copy [odb::dbInst_create $block [[$block getDataBase] findMaster $buffer] bank_clock_$count]
    $copy setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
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

# Partition clock input delayed, for the top's ECO
# Run T9's clock-tree check across the hierarchy found u_port3's FIFO reader
# to be the earliest clk_core sink (2.465 ns, against 2.516 ns for the top's
# earliest register and 3.154 ns for its latest sink), so one buffer at that
# partition's clock pin moves its sinks into the range. A pin that already has
# the buffer is left as it is.
proc delay_clock_pin {block inst_name pin_name buffer} {
  set name clock_delay_[string map {/ _} $inst_name]
  foreach inst [$block getInsts] {
    if {[string match ${name}* [$inst getName]]} { return 0 }
  }
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
  set dbu [$block getDbUnitsPerMicron]
  set pin [get_pins $inst_name/$pin_name]
  insert_buffer -buffer_cell $buffer -net [get_nets -of_objects $pin] -load_pins $pin \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name $name -net_name ${name}_net
  set net [$iterm getNet]
  $net setSigType CLOCK
  return 1
}
