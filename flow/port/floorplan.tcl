# tpr_port floorplan: outline, SRAM stack, pin channels and pins
source [file dirname [info script]]/../common/session.tcl
source [file dirname [info script]]/settings.tcl

read_views $macros
read_verilog $::env(NETLIST)
link_design $design
read_constraints $::env(SDC) func

# outline and rows
set core_right [expr {$die_width - $core_margin_x}]
set core_top [expr {$die_height - $core_margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y $core_right $core_top]

# Tracks on Metal1 to Metal5 follow the cells' pitches (0.48 um in x, 0.42 um
# in y) rather than the platform's, which miss the cells' grid and slow the
# router.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# netlist clean-up
# ABC's buffers go before placement; repair_design buffers what the placed
# nets need. The tie nets are split by location after global placement.
remove_buffers

# SRAMs
# Each SRAM is found by its master. The north row runs from the west corner
# against the north edge, pins south with the channel below; the south one
# lies in the south-west corner, mirrored, with the channel above.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set north_x [$core xMin]
set gap [expr {round($macro_gap * $dbu)}]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set channel_height [expr {round($pin_channel * $dbu)}]
foreach place $macro_places {
  lassign $place master_name side
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    error "expected one instance of $master_name, found [llength $found]"
  }
  set inst [lindex $found 0]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  if {$side eq "north"} {
    set x $north_x
    set y [expr {[$core yMax] - $height}]
    $inst setOrient R0
    $inst setLocation $x $y
    set channel [list $x [expr {$y - $channel_height}] [expr {$x + $width}] $y]
    # The next SRAM starts on the site grid.
    set next [expr {$x + $width + $gap - [$core xMin]}]
    set north_x [expr {[$core xMin] + (($next + $site - 1) / $site) * $site}]
  } else {
    set x [$core xMin]
    set y [$core yMin]
    $inst setOrient MX
    $inst setLocation $x $y
    set channel [list $x [expr {$y + $height}] [expr {$x + $width}] [expr {$y + $height + $channel_height}]]
  }
  $inst setPlacementStatus FIRM
  odb::dbBlockage_create $block {*}$channel
}

# Rows under the SRAMs, a halo around them and row pieces narrower than the
# gap between two SRAMs are removed.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo_y -row_min_width $row_min_width

# pins
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}
set south_middle [expr {$die_width * $south_center}]
set_io_pin_constraint -pin_names [port_names $south_pins] \
  -region bottom:[expr {$south_middle - $south_span / 2}]-[expr {$south_middle + $south_span / 2}]
set core_span_left [expr {$die_width - $core_margin_x - $north_core_span}]
set_io_pin_constraint -pin_names [port_names $north_core_pins] \
  -region top:$core_span_left-[expr {$die_width - $core_margin_x}]
set test_top [expr {$die_height - $core_margin_y - $north_core_span}]
set_io_pin_constraint -pin_names [port_names $east_test_pins] \
  -region right:[expr {$test_top - $east_test_span}]-$test_top
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# The MAC pins are spread evenly over their span, in the order that
# place_pins chose. Packed at the least pitch (45 pins in 43 um in P22),
# they crowded the top's input buffers and edge diodes into 80 um of the
# strip under the partition, and T22's global route overflowed there.
set south_ports {}
foreach name [port_names $south_pins] {
  set box [[$block findBTerm $name] getBBox]
  lappend south_ports [list [expr {([$box xMin] + [$box xMax]) / 2}] $name]
}
set south_ports [lsort -integer -index 0 $south_ports]
set track [expr {round($south_track * $dbu)}]
set pitch [expr {(round($south_span * $dbu) / [llength $south_ports] / $track) * $track}]
set first [expr {round(($south_middle - $south_span / 2) * $dbu) + $pitch / 2}]
set index 0
foreach entry $south_ports {
  set x [expr {(($first + $index * $pitch) / $track) * $track}]
  place_pin -pin_name [lindex $entry 1] -layer $pin_layer_vertical \
    -location [list [expr {double($x) / $dbu}] 0] -pin_size $south_pin_size -force_to_die_boundary
  incr index
}

report_design_area
write_db $::env(OUTPUT)
