# tpr_top detailed route
source [file dirname [info script]]/views.tcl

read_db $::env(INPUT)
set ::clock_tree_built 1
read_constraints $::env(SDC) func
set_wire_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

# detailed route
# The layers come from set_routing_layers above; the guides are the global
# router's, kept in the database.
detailed_route -output_drc $reports/route_drc.rpt -save_guide_updates -verbose 1

# antennas
# As in the partition, diodes for what the detailed routes leave over.
for {set round 0} {$round < $antenna_rounds && [check_antennas] > 0} {incr round} {
  repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_margin
  detailed_route -output_drc $reports/route_drc_$round.rpt -save_guide_updates -verbose 1
}
check_antennas -report_file $reports/route_antennas.rpt

write_db $::env(OUTPUT)
