# Global route, antennas and fill
source $::env(LEVEL)/load.tcl

read_db $::env(INPUT)
set ::clock_tree_built 1
read_constraints $::env(SDC) func
set_wire_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

# diodes the router cannot see
if {$edge_diode_script ne ""} {
  source $edge_diode_script
}

# global route
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set route_options [list -congestion_iterations $route_iterations -congestion_report_file $reports/route_congestion.rpt]
if {$route_allow_congestion} {
  lappend route_options -allow_congestion
}
global_route {*}$route_options -verbose

# global-route timing, for the run table
# Read before the antenna repair: on a route saved with congestion,
# estimate_parasitics after repair_antennas found no global routes (EST-0005
# in run T12b, also with no repair iteration).
estimate_parasitics -global_routing
report_group_slack $reports/global_route_slack.txt
report_worst_slack -min -digits 3 > $reports/global_route_hold.txt

# antennas
# Diodes go in while the global routes can still move round them.
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
check_placement -verbose

# Fill goes in before detailed routing, so the router sees every cell.
filler_placement $fill_cells
global_connect

write_db $::env(OUTPUT)
