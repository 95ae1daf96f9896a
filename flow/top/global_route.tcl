# tpr_top global route and fill
source [file dirname [info script]]/views.tcl

read_db $::env(INPUT)
set ::clock_tree_built 1
read_constraints $::env(SDC) func
set_wire_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

# global route
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The mouths of the northern bank group's pin channel, where the left banks'
# buses turn into the middle of the region, kept 93 to 253 overflows after
# 5 to 30 iterations in run T6, with every other gcell clear, and further
# iterations only moved them. The detailed router takes them from there, so
# the route is saved with them.
global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $reports/route_congestion.rpt -verbose

# Antennas are repaired after detailed routing, in the ECO stage. Here the
# reroute after 277 diodes ran for over 30 minutes in run T6 without ending.
check_placement -verbose

# Fill goes in before detailed routing, so the router sees every cell.
filler_placement $fill_cells
global_connect

# global-route timing, for the run table
estimate_parasitics -global_routing
report_group_slack $reports/global_route_slack.txt
report_worst_slack -min -digits 3 > $reports/global_route_hold.txt

write_db $::env(OUTPUT)
