# tpr_top hand-off timing model, one corner per session
source [file dirname [info script]]/../common/session.tcl
source [file dirname [info script]]/../top/settings.tcl

set corner $::env(CORNER)
read_views $macros $corner
read_lef $::env(PORT_VIEWS)/tpr_port.lef
read_liberty $::env(PORT_VIEWS)/tpr_port_$corner.lib
read_db $::env(INPUT)

# The view is written without the SDC's input drivers and derates, as the
# partition's are: write_timing_model would count a driver into every arc,
# and the user derates the view's arcs. The top's SDC sets its drivers
# unconditionally, so set_driving_cell is passed over while it is read.
rename ::sta::set_driving_cell ::sta::set_driving_cell_sdc
proc ::sta::set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints $::env(SDC) func
rename ::sta::set_driving_cell {}
rename ::sta::set_driving_cell_sdc ::sta::set_driving_cell
set_timing_derate -early 1.0
set_timing_derate -late 1.0
read_spef $::env(SPEF)

set output $::env(OUTPUT_DIR)
file mkdir $output
write_timing_model -library_name ${design}_$corner -cell_name $design $output/${design}_$corner.lib
