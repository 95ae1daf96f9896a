# tpr_port global placement, timing-driven
source [file dirname [info script]]/../common/session.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../common/scan_chains.tcl
source [file dirname [info script]]/../common/ties.tcl

read_views $macros
read_db $::env(INPUT)
read_constraints $::env(SDC) func
set_wire_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

global_placement -timing_driven -routability_driven -density $place_density

# scan chains and ties by location
set block [ord::get_db_block]
set band [expr {round($scan_band * [$block getDbUnitsPerMicron])}]
set port_registers {}
set core_registers {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  switch [clock_root $inst] {
    clk_port { lappend port_registers $inst }
    clk_core { lappend core_registers $inst }
    default { error "[$inst getName] is clocked by neither clk_port nor clk_core" }
  }
}
set port_chains {}
for {set chain 0} {$chain < $scan_chains_port} {incr chain} {
  lappend port_chains [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
stitch_domain $block $port_registers $port_chains scan_en $synchronizer_first_stage $scan_max_length $band
set core_chain $scan_chains_port
stitch_domain $block $core_registers [list [list "scan_in\[$core_chain\]" "scan_out\[$core_chain\]"]] \
  scan_en $synchronizer_first_stage $scan_max_length $band
split_tie_nets $tie_max_fanout $band

# New buffers and ties join the supplies by the rules that the grid stage
# stored.
global_connect

# constraint report, held by the CI gate
set reports $::env(REPORTS)
file mkdir $reports
estimate_parasitics -placement
check_setup -verbose > $reports/global_place_check_setup.txt

write_db $::env(OUTPUT)
