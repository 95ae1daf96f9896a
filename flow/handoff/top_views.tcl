# tpr_top hand-off timing model, one corner per session
source [file dirname [info script]]/../common/session.tcl
source [file dirname [info script]]/../common/timing_model.tcl
source [file dirname [info script]]/../top/settings.tcl

set corner $::env(CORNER)
read_views $macros $corner
read_lef $::env(PORT_VIEWS)/tpr_port.lef
read_liberty $::env(PORT_VIEWS)/tpr_port_$corner.lib
read_db $::env(INPUT)

# The view is written without the SDC's input drivers, as the partition's
# are, since write_timing_model would count a driver into every arc. The
# top's SDC sets its drivers unconditionally, so set_driving_cell is passed
# over while it is read.
rename ::sta::set_driving_cell ::sta::set_driving_cell_sdc
proc ::sta::set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints $::env(SDC) func
rename ::sta::set_driving_cell {}
rename ::sta::set_driving_cell_sdc ::sta::set_driving_cell
read_spef $::env(SPEF)

# The check arcs carry the SDC's OCV on the top's cells and wires and, through
# the partitions' own check arcs, on theirs. The delay arcs stay nominal for
# the chip to derate.
set output $::env(OUTPUT_DIR)
file mkdir $output
write_ocv_timing_model ${design}_$corner $design $output/${design}_$corner.lib 0.95 1.05
