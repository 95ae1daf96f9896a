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

# SRAM stack
# Each SRAM is found by its master and placed flush with the west edge, the
# first against the north edge, each below the last one's pin channel.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stack_left [expr {round($core_margin_x * $dbu)}]
set stack_top [[$block getCoreArea] yMax]
set channel_height [expr {round($pin_channel * $dbu)}]
foreach master_name $macro_stack {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    error "expected one instance of $master_name, found [llength $found]"
  }
  set inst [lindex $found 0]
  set master [$inst getMaster]
  set y [expr {$stack_top - [$master getHeight]}]
  $inst setOrient R0
  $inst setOrigin $stack_left $y
  $inst setPlacementStatus FIRM

  # The channel under the pins is kept free of cells for the pins' wires.
  set channel_bottom [expr {$y - $channel_height}]
  odb::dbBlockage_create $block $stack_left $channel_bottom [expr {$stack_left + [$master getWidth]}] $y
  set stack_top $channel_bottom
}

# Rows under the SRAMs and a halo east of them are removed.
cut_rows -halo_width_x $macro_halo -halo_width_y 0

# pins
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}
set middle [expr {$die_width / 2.0}]
set_io_pin_constraint -pin_names [port_names $south_pins] \
  -region bottom:[expr {$middle - $south_span / 2}]-[expr {$middle + $south_span / 2}]
set core_span_left [expr {$die_width - $core_margin_x - $north_core_span}]
set_io_pin_constraint -pin_names [port_names $north_core_pins] \
  -region top:$core_span_left-[expr {$die_width - $core_margin_x}]
set_io_pin_constraint -pin_names [port_names $north_test_pins] \
  -region top:[expr {$core_span_left - $north_test_span}]-$core_span_left
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

report_design_area
write_db $::env(OUTPUT)
