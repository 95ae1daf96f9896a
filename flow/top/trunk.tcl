# clk_core trunk to the partitions' clock pins, sourced by the clock tree stage

# Take the partitions' clk_core pins off the net, so that the tree builder
# balances the top's own sinks only.
proc detach_partition_clocks {block port_master} {
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $port_master} continue
    set iterm [$inst findITerm clk_core]
    lappend pins $iterm
    $iterm disconnect
  }
  if {[llength $pins] != 4} {
    error "expected 4 partition clk_core pins, found [llength $pins]"
  }
  return $pins
}

# One chain of equal length from a root buffer by the clock pin to each
# partition pin: along the band at a fixed height, then down to the pin.
proc build_trunk {block pins source_net master_name spacing band_y} {
  set db [ord::get_db]
  set master [$db findMaster $master_name]
  set dbu [$block getDbUnitsPerMicron]
  set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
  set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set root_y [expr {round($band_y * $dbu)}]

  set longest 0
  foreach iterm $pins {
    set box [$iterm getBBox]
    set length [expr {abs(([$box xMin] + [$box xMax]) / 2 - $root_x) + abs($root_y - [$box yMax])}]
    set longest [expr {max($longest, $length)}]
  }
  set stages [expr {int(ceil(double($longest) / ($spacing * $dbu)))}]

  set root [odb::dbInst_create $block $master clk_core_trunk_root]
  $root setLocation $root_x $root_y
  $root setPlacementStatus PLACED
  [$root findITerm A] connect $source_net
  set root_net [odb::dbNet_create $block clk_core_trunk_root_out]
  $root_net setSigType CLOCK
  [$root findITerm X] connect $root_net

  foreach iterm $pins {
    set name [[$iterm getInst] getName]
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [$box yMax]
    set horizontal [expr {abs($pin_x - $root_x)}]
    set total [expr {$horizontal + abs($root_y - $pin_y)}]
    set net $root_net
    for {set stage 1} {$stage <= $stages} {incr stage} {
      # stage points evenly along the path, the last one at the pin
      set along [expr {double($total) * $stage / ($stages + 1)}]
      if {$along <= $horizontal} {
        set x [expr {$root_x + round(($pin_x > $root_x ? 1 : -1) * $along)}]
        set y $root_y
      } else {
        set x $pin_x
        set y [expr {round($root_y - ($along - $horizontal))}]
      }
      set buffer [odb::dbInst_create $block $master clk_core_trunk_${name}_$stage]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block clk_core_trunk_${name}_${stage}_out]
      $net setSigType CLOCK
      [$buffer findITerm X] connect $net
    }
    $iterm connect $net
  }
  return $stages
}

# Take the banks' clock pins off the net before the tree is built. The tree
# builder would put them on its macro tree, which clocked them 1 ns after the
# registers that write them.
proc detach_bank_clocks {block bank_master} {
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_master} continue
    set iterm [$inst findITerm A_CLK]
    lappend pins $iterm
    $iterm disconnect
  }
  if {[llength $pins] != 8} {
    error "expected 8 bank clock pins, found [llength $pins]"
  }
  return $pins
}

# Hang each bank's clock pin on the branch of the register tree near it
# whose edge comes closest to the target, among the tree's buffers with room
# for one more load. The tree builder names the ungated register tree's
# buffers after clk_core_regs, so branches behind a clock gate are never
# taken.
proc attach_bank_clocks {block pins target radius max_fanout} {
  set dbu [$block getDbUnitsPerMicron]
  set chosen {}
  foreach iterm $pins {
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_error 1e9
    foreach inst [$block getInsts] {
      if {![string match clkbuf*_clk_core_regs* [$inst getName]]} continue
      set output [$inst findITerm X]
      set net [$output getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] > $max_fanout} continue
      lassign [$inst getLocation] x y
      if {abs($x - $pin_x) + abs($y - $pin_y) > $radius * $dbu} continue
      # The rising edge only: the worst arrival of either edge is the fall,
      # half a period later, which made the earliest branch look nearest.
      set arrival [get_property [get_pins [$inst getName]/X] arrival_max_rise]
      set error [expr {abs($arrival - $target)}]
      if {$error < $best_error} {
        set best $net
        set best_error $error
      }
    }
    if {$best eq ""} {
      error "no tree branch within $radius um of [[$iterm getInst] getName]"
    }
    $iterm connect $best
    lappend chosen [list [[$iterm getInst] getName] [$best getName]]
  }
  return $chosen
}

# The mean of the view's shortest and longest clock tree path from a pin to
# the block's registers, rising edge.
proc view_clock_latency {liberty pin} {
  set text [read [set channel [open $liberty]]]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "$liberty has no pin $pin"
  }
  set times {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    if {![regexp -start $start "timing_type : $type;\\s*\[^\}\]*?values\\(\"(\[0-9.\]+)\"\\)" $text -> value]} {
      error "$liberty has no $type for $pin"
    }
    lappend times $value
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

# Put a chain of count buffers between a net and all of its loads but the
# instances named in keep.
proc insert_clock_delay {block net keep master_name count name} {
  set master [[ord::get_db] findMaster $master_name]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $keep} {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} {
    error "[$net getName] has no load to delay"
  }
  lassign [[lindex $loads 0] getAvgXY] found x y
  set driven $net
  for {set stage 1} {$stage <= $count} {incr stage} {
    set buffer [odb::dbInst_create $block $master ${name}_$stage]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $driven
    set driven [odb::dbNet_create $block ${name}_${stage}_out]
    $driven setSigType CLOCK
    [$buffer findITerm X] connect $driven
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $driven
  }
}

# The rising-edge arrival at an instance pin at the slow corner, in ns.
proc clock_arrival {iterm} {
  estimate_parasitics -placement
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# Delay the top's own tree by whole buffers, one at a time, until its
# registers' mean comes within half a buffer of the target. The trunk root
# stays on the clock net.
proc delay_top_tree {block target master_name keep} {
  set net [$block findNet clk_core]
  estimate_parasitics -placement
  set mean [mean_clock_arrival clk_core]
  set step 0.0
  set count 0
  while {$mean + $step / 2 < $target} {
    if {[incr count] > 20} {
      error "20 delay buffers leave the top's register mean at $mean ns against $target"
    }
    insert_clock_delay $block $net $keep $master_name 1 clk_core_top_delay_$count
    set net [$block findNet clk_core_top_delay_${count}_1_out]
    set keep {}
    estimate_parasitics -placement
    set next [mean_clock_arrival clk_core]
    set step [expr {$next - $mean}]
    set mean $next
  }
  return $count
}

# Pad each partition's clk_core pin by whole buffers at the end of its trunk
# until it reaches the target.
proc pad_partition_clocks {block pins target master_name} {
  set added {}
  foreach iterm $pins {
    set name [[$iterm getInst] getName]
    set count 0
    set arrival [clock_arrival $iterm]
    set step 0.0
    while {$arrival + $step / 2 < $target} {
      if {[incr count] > 20} {
        error "$name: 20 pad buffers leave clk_core at $arrival ns against $target"
      }
      insert_clock_delay $block [$iterm getNet] {} $master_name 1 clk_core_pad_${name}_$count
      set next [clock_arrival $iterm]
      set step [expr {$next - $arrival}]
      set arrival $next
    }
    lappend added [list $name $count [format %.3f $arrival]]
  }
  return $added
}
