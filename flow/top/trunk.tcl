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
      set vertex [lindex [[get_pins [$inst getName]/X] vertices] 0]
      set arrival [[sta::vertex_worst_arrival_path $vertex max] arrival]
      set error [expr {abs([sta::time_sta_ui $arrival] - $target)}]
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
