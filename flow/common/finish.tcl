# Final database, netlist, DEF and parasitics of the routed design
source $::env(LEVEL)/load.tcl
source [file dirname [info script]]/corner_spef.tcl

read_db $::env(INPUT)
set ::clock_tree_built 1
read_constraints $::env(SDC) func
set output $::env(OUTPUT_DIR)

# hand-off
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_verilog $output/final.v
write_def $output/final.def
write_db $output/final.odb

# extraction
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $output/final.spef
# The reports and the timing views read each corner's wires as sign-off
# scales them.
set corner_spefs [write_corner_spefs $output/final.spef]
read_spef [dict get $corner_spefs slow]

# reports
report_group_slack $reports/final_slack.txt
report_worst_slack -min -digits 3 > $reports/final_hold.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $reports/final_paths.txt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
  -digits 3 > $reports/final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_clock_skew > $reports/final_skew.txt
report_design_area
