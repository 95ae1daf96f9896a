# Floorplan and scan targets of tpr_port, from the placed database and the flow settings
source [file dirname [info script]]/../common/session.tcl
source [file dirname [info script]]/../port/settings.tcl

read_views $macros
set failures {}
set lines {}

proc fail {message} {
  global failures
  lappend failures $message
}

proc note {message} {
  global lines
  lappend lines $message
  puts $message
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc overlap {box x0 y0 x1 y1} {
  set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
  set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
  return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}

# utilization at floorplan
# Standard-cell area with the scan flops in, over the core less SRAMs, their
# halos and pin channels. Rows are already cut under SRAMs and halos, so the
# placeable area is the rows' area less the channels on them.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN)
set block [[$floorplan_db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set channel_area 0.0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set channel_area [expr {$channel_area + [overlap $row_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]]}]
  }
}
set placeable [expr {$row_area - $channel_area}]
if {$placeable <= 0} {
  fail "no placeable area"
  set utilization 0
} else {
  set utilization [expr {$cell_area / $placeable}]
}
note [format "utilization %.3f: cells %.0f um2 over %.0f um2 (rows %.0f less channels %.0f)" \
  $utilization [expr {$cell_area / $dbu / $dbu}] [expr {$placeable / $dbu / $dbu}] \
  [expr {$row_area / $dbu / $dbu}] [expr {$channel_area / $dbu / $dbu}]]
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
  fail [format "utilization %.3f is not within %.2f of %.2f" $utilization $utilization_tolerance $target_utilization]
}

# placed database
read_db $::env(PLACED)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
if {abs([um [$die dx]] - $die_width) > 0.001 || abs([um [$die dy]] - $die_height) > 0.001} {
  fail "outline [um [$die dx]] x [um [$die dy]] um, settings $die_width x $die_height"
}

# SRAMs: orientation, place, pin channels
set north_x [$core xMin]
set channels {}
set channel_height [expr {round($pin_channel * $dbu)}]
foreach place $macro_places {
  lassign $place master_name side
  set inst ""
  foreach candidate [$block getInsts] {
    if {[[$candidate getMaster] getName] eq $master_name} { set inst $candidate }
  }
  if {$inst eq ""} {
    fail "no instance of $master_name"
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {$side eq "north"} {
    set orient R0
    set x $north_x
    set edge_ok [expr {[$box yMax] == [$core yMax]}]
    set expected [list [$box xMin] [expr {[$box yMin] - $channel_height}] [$box xMax] [$box yMin]]
    set next [expr {[$box xMax] + round($macro_gap * $dbu) - [$core xMin]}]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set north_x [expr {[$core xMin] + (($next + $site - 1) / $site) * $site}]
  } else {
    set orient MX
    set x [$core xMin]
    set edge_ok [expr {[$box yMin] == [$core yMin]}]
    set expected [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $channel_height}]]
  }
  if {[$inst getOrient] ne $orient} {
    fail "$name is [$inst getOrient], so its pins do not face the logic"
  }
  if {[$box xMin] != $x} {
    fail "$name west edge at [um [$box xMin]] um, expected [um $x] um"
  }
  if {!$edge_ok} {
    fail "$name is not against the core's $side edge"
  }
  set found 0
  foreach blockage [$block getBlockages] {
    set channel [$blockage getBBox]
    if {[list [$channel xMin] [$channel yMin] [$channel xMax] [$channel yMax]] eq $expected} {
      set found 1
      lappend channels $expected
    }
  }
  if {!$found} {
    fail "$name has no $pin_channel um pin channel on its pin side"
  }
  note "$name ($master_name) [$inst getOrient] at ([um [$box xMin]], [um [$box yMin]])"
}

# keep-outs: no cell on an SRAM, its halo or its pin channel
set halo [expr {round($macro_halo * $dbu)}]
set keep_outs {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set keep [$macro getBBox]
  lappend keep_outs [list [$macro getName] [$keep xMin] [$keep yMin] [expr {[$keep xMax] + $halo}] [$keep yMax]]
}
set in_channels 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  foreach keep $keep_outs {
    if {[overlap $box {*}[lrange $keep 1 end]] > 0} {
      fail "[$inst getName] lies on [lindex $keep 0] or its halo"
    }
  }
  foreach channel $channels {
    if {[overlap $box {*}$channel] > 0} {
      incr in_channels
      fail "[$inst getName] ([$master getName]) lies in a pin channel"
    }
  }
}
note "cells in pin channels: $in_channels"

# pin sides
proc pin_box {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] { return $shape }
  }
  return ""
}
proc check_side {patterns side x_min x_max} {
  global block die dbu
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set matched 1 }
    }
    if {!$matched} continue
    incr count
    set shape [pin_box $bterm]
    if {$shape eq ""} {
      fail "port $name has no pin"
      continue
    }
    switch $side {
      bottom { set on_edge [expr {[$shape yMin] == [$die yMin]}] }
      top { set on_edge [expr {[$shape yMax] == [$die yMax]}] }
      right { set on_edge [expr {[$shape xMax] == [$die xMax]}] }
    }
    if {$side eq "right"} {
      set along [expr {([$shape yMin] + [$shape yMax]) / 2}]
    } else {
      set along [expr {([$shape xMin] + [$shape xMax]) / 2}]
    }
    if {!$on_edge || $along < round($x_min * $dbu) || $along > round($x_max * $dbu)} {
      fail "port $name is not on the $side edge between $x_min and $x_max um"
    }
  }
  if {!$count} { fail "no port matches $patterns" }
  return $count
}
set south_middle [expr {$die_width * $south_center}]
set core_span_left [expr {$die_width - $core_margin_x - $north_core_span}]
set test_top [expr {$die_height - $core_margin_y - $north_core_span}]
set south [check_side $south_pins bottom [expr {$south_middle - $south_span / 2}] [expr {$south_middle + $south_span / 2}]]
set north [check_side $north_core_pins top $core_span_left $die_width]
set test [check_side $east_test_pins right [expr {$test_top - $east_test_span}] $test_top]
note "pins: $south south, $north north at the core-side corner, $test test pins east"

# routing layers
set tech [ord::get_db_tech]
set top_signal [[$tech findLayer $max_routing_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [$shape getTechLayer]
      set level [$layer getRoutingLevel]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[$layer getName] ne "TopMetal1"} {
          fail "supply pin [$bterm getName] on [$layer getName], not TopMetal1"
        }
      } elseif {$level < 2 || $level > $top_signal} {
        fail "signal pin [$bterm getName] on [$layer getName], outside $min_routing_layer to $max_routing_layer"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getName] eq "TopMetal2"} {
        fail "[$net getName] has a TopMetal2 shape, the top's layer"
        break
      }
    }
  }
}
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
    fail "no $name supply pin"
  }
}
note "routing: signals $min_routing_layer to $max_routing_layer, supply pins on TopMetal1"

# scan chains
# Follow each chain from its input port through scan data pins and Q
# outputs, across any buffers, to its output port.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      foreach input {CLK A} {
        set pin [[$iterm getInst] findITerm $input]
        if {$pin ne "NULL"} { set next [$pin getNet]; break }
      }
    }
    set net $next
  }
  return ""
}
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend found $iterm }
  }
  return $found
}
proc next_scan_pin {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [loads $current] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} { return $iterm }
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm X] getNet]
      }
    }
  }
  return ""
}
proc reaches_port {net name} {
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getName] eq $name} { return 1 }
    }
    foreach iterm [loads $current] {
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm X] getNet]
      }
    }
  }
  return 0
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} { incr scan_flops }
}
set chained 0
set chain_count [expr {$scan_chains_port + $scan_chains_core}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set expected [expr {$chain < $scan_chains_port ? "clk_port" : "clk_core"}]
  set input [$block findBTerm "scan_in\[$chain\]"]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    fail "scan_in\[$chain\] is missing or unconnected"
    continue
  }
  set net [$input getNet]
  set members {}
  while {[set pin [next_scan_pin $net]] ne ""} {
    set inst [$pin getInst]
    if {[llength $members] > $scan_max_length + 1} break
    lappend members $inst
    set root [clock_root $inst]
    if {$root ne $expected} {
      fail "chain $chain holds [$inst getName] on $root, not $expected"
    }
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      fail "chain $chain breaks at [$inst getName], whose Q drives nothing"
      break
    }
  }
  set length [llength $members]
  incr chained $length
  if {$length == 0} {
    fail "chain $chain holds no register"
    continue
  }
  if {$length > $scan_max_length} {
    fail "chain $chain holds $length registers, over $scan_max_length"
  }
  if {![reaches_port $net "scan_out\[$chain\]"]} {
    fail "chain $chain does not end on scan_out\[$chain\]"
  }
  set last [lindex $members end]
  if {[string match $synchronizer_first_stage [$last getName]]} {
    fail "chain $chain ends on the synchronizer first stage [$last getName]"
  }
  note "scan chain $chain: $length registers on $expected, ends on [$last getName]"
}
if {$chained != $scan_flops} {
  fail "chains hold $chained of $scan_flops scan flops"
}
proc driven_from_port {net name} {
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $name} { return 1 }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [$master getName]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return 0
}
set enables 0
foreach inst [$block getInsts] {
  set pin [$inst findITerm SCE]
  if {$pin eq "NULL"} continue
  incr enables
  if {![driven_from_port [$pin getNet] scan_en]} {
    fail "[$inst getName]/SCE is not driven from scan_en"
  }
}
note "scan: $chained of $scan_flops scan flops in $chain_count chains, $enables enables from scan_en"

# result
set handle [open $::env(OUTPUT) w]
foreach line $lines { puts $handle $line }
foreach failure $failures { puts $handle "FAIL $failure" }
close $handle
if {[llength $failures]} {
  foreach failure [lrange $failures 0 40] { puts "FAIL $failure" }
  puts "targets: [llength $failures] failures"
  exit 1
}
puts "targets: passed"
