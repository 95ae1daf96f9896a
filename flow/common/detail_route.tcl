# Detailed route
source $::env(LEVEL)/load.tcl

read_db $::env(INPUT)
set ::clock_tree_built 1
read_constraints $::env(SDC) func
set_wire_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

# detailed route
# The layers come from set_routing_layers above; the guides are the global
# router's, kept in the database.
detailed_route -output_drc $reports/route_drc.rpt -save_guide_updates -verbose 1

# Antennas that the detailed routes leave are mended in the ECO stage, so
# that this stage's routes are saved first.
check_antennas -report_file $reports/route_antennas.rpt

write_db $::env(OUTPUT)
