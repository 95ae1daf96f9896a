# tpr_top floorplan: the strip, west to east P0, P1, the top region, P2, P3.
# The top region's width follows from the partition's height, the banks and
# the synthesized cell area at the target utilization, within the strip's
# width at freeze. Partitions, banks,
# read registers and pins are found by master, connection and port name;
# only a bank's index comes from its instance name.
source [file dirname [info script]]/load.tcl

read_verilog $::env(NETLIST)
link_design $design
read_constraints $::env(SDC) func

# netlist clean-up
# ABC's buffers go before placement; repair_design buffers what the placed
# nets need.
remove_buffers
foreach tie [list $tie_high $tie_low] {
  repair_tie_fanout -separation 0 [join $tie /]
}

# scan flops
# Replace them before any grid exists, because scan_replace crashes on IHP
# once the power grid is built, and before sizing, so that the area counted
# below includes them. Chains are stitched once the cells are placed.
scan_replace

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap {value pitch} {
  return [expr {ceil($value / $pitch - 1e-9) * $pitch}]
}

# Channels between partitions are at most partition_channel wide, so their
# steps round down onto the grid.
proc snap_down {value pitch} {
  return [expr {floor($value / $pitch + 1e-9) * $pitch}]
}

# objects by query
set partitions {}
set indexed_banks {}
set cell_area 0.0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $port_master} {
    set clock_port ""
    foreach bterm [[[$inst findITerm clk_port] getNet] getBTerms] {
      set clock_port [$bterm getName]
    }
    if {![regexp {^clk_p([0-3])$} $clock_port -> index]} {
      error "partition [$inst getName] is not clocked from a clk_pN port"
    }
    dict set partitions $index $inst
  } elseif {[$master getName] eq $bank_master} {
    # Bank b holds the words whose address ends in b.
    if {![regexp $bank_name_index [$inst getName] -> index]} {
      error "bank [$inst getName] has no index in its name"
    }
    lappend indexed_banks [list $index $inst]
  } elseif {![$master isBlock]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$inst findITerm SCD] ne "NULL"} {
      incr scan_flops
    }
  }
}
if {[dict size $partitions] != 4 || [llength $indexed_banks] != 8} {
  error "expected 4 partitions and 8 banks, found [dict size $partitions] and [llength $indexed_banks]"
}
set banks {}
foreach pair [lsort -integer -index 0 $indexed_banks] {
  lappend banks [lindex $pair 1]
}

# sizes
set site_width 0.48
set row_height 3.78
set port_width [microns [[$db findMaster $port_master] getWidth]]
set port_height [microns [[$db findMaster $port_master] getHeight]]
set bank_width [microns [[$db findMaster $bank_master] getWidth]]
set bank_height [microns [[$db findMaster $bank_master] getHeight]]

set south_margin [expr {$port_buffer_rows * $row_height}]
set band_bottom [expr {$south_margin + $port_height}]
set strip_height [snap [expr {$band_bottom + $band_height}] $row_height]

# Placeable area is the top region less banks, their halos and the two pin
# channels. The band and the channels between partitions are not counted.
set bank_area [expr {8 * $bank_width * $bank_height}]
set halo_area [expr {8 * (($bank_width + 2 * $macro_halo) * ($bank_height + $macro_halo) - $bank_width * $bank_height)}]
set pin_channel_area [expr {4 * $bank_width * $bank_pin_channel}]
set fixed_area [expr {$bank_area + $halo_area + $pin_channel_area}]
set width_for_cells [expr {($cell_area / $target_utilization + $fixed_area) / $strip_height}]
set width_for_banks [expr {2 * $bank_width + $vertical_channel_min}]
set top_width [snap [expr {max($width_for_cells, $width_for_banks)}] $partition_grid]

set pitch [snap_down [expr {$port_width + $partition_channel}] $partition_grid]
set top_west [expr {2 * $pitch}]
proc strip_width_for {top_width} {
  upvar pitch pitch top_west top_west partition_channel partition_channel port_width port_width partition_grid grid
  set east_start [snap_down [expr {$top_west + $top_width + $partition_channel}] $grid]
  return [snap [expr {$east_start + $pitch + $port_width}] $grid]
}

# Cells that grew after freeze raise the top's utilization, not the outline.
while {[strip_width_for $top_width] > $strip_width_max + 0.001 && $top_width > $width_for_banks} {
  set top_width [expr {$top_width - $partition_grid}]
}
set placeable_area [expr {$top_width * $strip_height - $fixed_area}]
set utilization [expr {$cell_area / $placeable_area}]
set top_east [expr {$top_west + $top_width}]
set east_start [snap_down [expr {$top_east + $partition_channel}] $partition_grid]
set strip_width [strip_width_for $top_width]

# The core is inset by a row and ten sites, so that the rails and straps
# stay inside the die.
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $strip_width $strip_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$strip_width - $core_margin_x}] [expr {$strip_height - $core_margin_y}]]

# Metal1 to Metal5 on the cells' grid, which is finer than the platform's
# tracks in x and coarser in y.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# partitions
# P2 and P3 are mirrored, so that every core-side corner faces the middle.
set port_x [dict create 0 0.0 1 $pitch 2 $east_start 3 [expr {$east_start + $pitch}]]
foreach index {0 1 2 3} {
  set inst [dict get $partitions $index]
  $inst setOrient [expr {$index < 2 ? "R0" : "MY"}]
  $inst setLocation [expr {round([dict get $port_x $index] * $dbu)}] [expr {round($south_margin * $dbu)}]
  $inst setPlacementStatus FIRM
}

# banks
# Each group of four faces its pin channel: the lower row mirrored (MX) so
# that its pins point up, the upper row upright with its pins pointing down.
# The first group lies against the core's south edge.
set bank_west $top_west
set bank_east [expr {$top_east - $bank_width}]
set group_height [expr {2 * $bank_height + $bank_pin_channel}]
for {set index 0} {$index < 8} {incr index} {
  set group [expr {$index / 4}]
  set row [expr {($index / 2) % 2}]
  set x [expr {$index % 2 ? $bank_east : $bank_west}]
  set y [expr {$core_margin_y + $group * ($group_height + $bank_group_gap) + $row * ($bank_height + $bank_pin_channel)}]
  place_macro -macro_name [[lindex $banks $index] getName] \
    -location [list $x $y] -orientation [expr {$row ? "R0" : "MX"}]
}
set logic_bottom [expr {$core_margin_y + 2 * $group_height + $bank_group_gap}]

# rows
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# read registers
# A bank's read data leaves it 6.4 to 6.6 ns after the clock at the slow
# corner, so each register that takes it is placed by script under its
# bank's output pin, in the two channel rows nearest the bank, and locked.
# The registers are found by connection: each flop whose D is a bank output.
set rows_by_y {}
foreach row [$block getRows] {
  dict lappend rows_by_y [[$row getBBox] yMin] $row
}
set read_registers 0
set channel_parts {}
set part_registers {}
for {set index 0} {$index < 8} {incr index} {
  set bank [lindex $banks $index]
  set bank_box [$bank getBBox]
  set upper [expr {($index / 2) % 2}]
  set part [list [expr {$index / 4}] [expr {$index % 2}]]
  if {$upper} {
    set channel_top [$bank_box yMin]
    set channel_bottom [expr {$channel_top - round($bank_pin_channel * $dbu)}]
  } else {
    set channel_bottom [$bank_box yMax]
    set channel_top [expr {$channel_bottom + round($bank_pin_channel * $dbu)}]
  }
  set channel_rows {}
  foreach y [lsort -integer [dict keys $rows_by_y]] {
    if {$y < $channel_bottom || $y >= $channel_top} continue
    foreach row [dict get $rows_by_y $y] {
      set box [$row getBBox]
      if {[$box xMin] <= [$bank_box xMin] && [$box xMax] >= [$bank_box xMax]} {
        lappend channel_rows $row
      }
    }
  }
  if {[llength $channel_rows] < 6} {
    error "bank [$bank getName]: only [llength $channel_rows] rows in its pin channel"
  }
  dict set channel_parts $part rows $channel_rows
  dict set channel_parts $part box [list [$bank_box xMin] $channel_bottom [$bank_box xMax] $channel_top]
  set near_rows [expr {$upper ? [lrange $channel_rows end-1 end] : [lrange $channel_rows 0 1]}]

  set keyed {}
  foreach iterm [$bank getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D"} { lappend loads [$load getInst] }
    }
    if {[llength $loads] != 1} {
      error "[$bank getName]/[[$iterm getMTerm] getName] drives [llength $loads] flops, not one"
    }
    set pin_box [$iterm getBBox]
    lappend keyed [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [lindex $loads 0]]
  }

  set site [expr {round($site_width * $dbu)}]
  set origin [expr {round($core_margin_x * $dbu)}]
  set next_free [dict create 0 0 1 0]
  set slot 0
  foreach pair [lsort -integer -index 0 $keyed] {
    lassign $pair pin_x flop
    set width [[$flop getMaster] getWidth]
    set x [expr {max($pin_x - $width / 2, [dict get $next_free $slot])}]
    set x [expr {$origin + (($x - $origin + $site - 1) / $site) * $site}]
    set row [lindex $near_rows $slot]
    if {$x + $width > [[$row getBBox] xMax]} {
      error "read register [$flop getName] does not fit under [$bank getName]"
    }
    $flop setOrient [$row getOrient]
    $flop setLocation $x [[$row getBBox] yMin]
    $flop setPlacementStatus LOCKED
    dict set next_free $slot [expr {$x + $width}]
    set slot [expr {1 - $slot}]
    dict lappend part_registers $part $flop
    incr read_registers
  }
}

# word selects
# Each bank column's pair of read registers meets in a 2:1 select, placed by
# script in the middle rows of that column's part of the channel, between
# its two registers, and locked. The rest of the channel is soft-blocked.
# Left to the placer, the channel took engine logic whose nets to the logic
# part had to leave through a mouth: 230 um apart, they were routed as
# 163 fF (run T13a, -0.78 ns at global route).
set word_selects 0
dict for {part content} $channel_parts {
  set rows [dict get $content rows]
  set middle [expr {[llength $rows] / 2}]
  set mid_rows [lrange $rows [expr {$middle - 1}] $middle]

  set input_x {}
  foreach flop [dict get $part_registers $part] {
    foreach load [[[$flop findITerm Q] getNet] getITerms] {
      set inst [$load getInst]
      if {[[$inst getMaster] getName] ne $word_select_master} continue
      dict lappend input_x [$inst getName] [[$flop getBBox] xMin]
    }
  }

  set keyed {}
  dict for {name xs} $input_x {
    if {[llength $xs] != 2} {
      error "word select $name takes [llength $xs] read registers, not two"
    }
    lappend keyed [list [expr {([lindex $xs 0] + [lindex $xs 1]) / 2}] [$block findInst $name]]
  }
  if {[llength $keyed] != 64} {
    error "channel part $part: [llength $keyed] word selects, not 64"
  }

  set next_free [dict create 0 0 1 0]
  set slot 0
  foreach pair [lsort -integer -index 0 $keyed] {
    lassign $pair center select
    set width [[$select getMaster] getWidth]
    set x [expr {max($center, [dict get $next_free $slot])}]
    set x [expr {$origin + (($x - $origin + $site - 1) / $site) * $site}]
    set row [lindex $mid_rows $slot]
    if {$x + $width > [[$row getBBox] xMax]} {
      error "word select [$select getName] does not fit in channel part $part"
    }
    $select setOrient [$row getOrient]
    $select setLocation $x [[$row getBBox] yMin]
    $select setPlacementStatus LOCKED
    dict set next_free $slot [expr {$x + $width}]
    set slot [expr {1 - $slot}]
    incr word_selects
  }

  lassign [dict get $content box] x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $blockage setSoft
}

# Row pieces left in the channels between partitions, and the partial row
# under their halos, would reach no strap. No cell needs to sit there, so
# they are removed.
set port_buffer_top [expr {$south_margin - $macro_halo}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y1 [microns [$box yMax]]
  if {$y1 <= $port_buffer_top || $y1 > $band_bottom} continue
  if {[microns [$box xMax]] <= $top_west || [microns [$box xMin]] >= $top_east} {
    odb::dbRow_destroy $row
  }
}

# keep-outs
# Soft blockages keep the global placer's logic out of the band, the
# channels and the port buffer rows, while legalization may still put the
# port buffers, repeaters and pipeline flops there.
foreach box [list [list 0 $top_west] [list $top_east $strip_width]] {
  lassign $box x0 x1
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] 0 \
    [expr {round($x1 * $dbu)}] [expr {round($strip_height * $dbu)}]]
  $blockage setSoft
}

# north pins
# Over the logic part of the top region, each partition's scan ports at the
# end nearest it.
set pin_groups [dict create west_scan {} east_scan {} controls {rst_n scan_en test_mode}]
for {set chain 0} {$chain < 39} {incr chain} {
  set pair [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
  if {$chain < 16} {
    dict lappend pin_groups west_scan {*}$pair
  } elseif {$chain < 32} {
    dict lappend pin_groups east_scan {*}$pair
  } else {
    dict lappend pin_groups controls {*}$pair
  }
}
foreach group $north_pin_groups {
  lassign $group name from to
  set names [expr {[dict exists $pin_groups $name] ? [dict get $pin_groups $name] : $name}]
  set region [format "top:%.2f-%.2f" [expr {$top_west + $from * $top_width}] [expr {$top_west + $to * $top_width}]]
  set_io_pin_constraint -pin_names [get_ports $names] -region $region
}

set core_clock_x [snap [expr {$top_west + $core_clock_position * $top_width}] $site_width]
place_pin -pin_name clk_core -layer $pin_layer_vertical -location [list $core_clock_x $strip_height] \
  -pin_size {0.2 2.0} -force_to_die_boundary

# south pins
# Port N's pins lie under partition N's own receive pins.
foreach index {0 1 2 3} {
  set x0 1e9
  set x1 -1e9
  foreach iterm [[dict get $partitions $index] getITerms] {
    if {![regexp {^(clk_port|rx_|link_up|sleep)} [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    set x0 [expr {min($x0, [microns [$box xMin]])}]
    set x1 [expr {max($x1, [microns [$box xMax]])}]
  }
  set x0 [expr {max(0.0, $x0 - $south_pin_margin)}]
  set x1 [expr {min($strip_width, $x1 + $south_pin_margin)}]
  set_io_pin_constraint -pin_names [get_ports [list clk_p$index p${index}_*]] \
    -region [format "bottom:%.2f-%.2f" $x0 $x1]
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -min_distance 2 -min_distance_in_tracks

# sizes and utilization
set handle [open $reports/floorplan.txt w]
puts $handle [format "strip                 %8.2f x %7.2f um (%.2f:1)" \
  $strip_width $strip_height [expr {$strip_width / $strip_height}]]
puts $handle [format "partition             %8.2f x %7.2f um" $port_width $port_height]
puts $handle [format "top region            %8.2f x %7.2f um, x %.2f to %.2f" \
  $top_width $strip_height $top_west $top_east]
puts $handle [format "  width for cells     %8.2f um" $width_for_cells]
puts $handle [format "  width for banks     %8.2f um" $width_for_banks]
puts $handle [format "  strip at most       %8.2f um" $strip_width_max]
puts $handle [format "  logic part from y   %8.2f um" $logic_bottom]
puts $handle [format "cells, scan included  %8.0f um2 (%d scan flops)" $cell_area $scan_flops]
puts $handle [format "read registers        %8d placed under the bank pins" $read_registers]
puts $handle [format "word selects          %8d placed between them" $word_selects]
puts $handle [format "banks                 %8.0f um2" $bank_area]
puts $handle [format "halos                 %8.0f um2" $halo_area]
puts $handle [format "pin channels          %8.0f um2" $pin_channel_area]
puts $handle [format "placeable             %8.0f um2" $placeable_area]
puts $handle [format "utilization           %8.1f %%" [expr {100 * $utilization}]]
close $handle
puts [exec cat $reports/floorplan.txt]

write_db $::env(OUTPUT)
