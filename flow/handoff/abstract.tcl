# Hand-off netlist with supply pins, and the abstract where LEF is set
read_db $::env(INPUT)

write_verilog -include_pwr_gnd $::env(NETLIST)

# The abstract needs no timing, so it is written here and not in a corner's session.
if {[info exists ::env(LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
}
