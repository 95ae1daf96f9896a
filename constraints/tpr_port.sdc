# Port partition tpr_port, modes func and shift (SDC_MODE in the environment)

if {![info exists ::env(SDC_MODE)] || $::env(SDC_MODE) ni {func shift}} {
  error "tpr_port.sdc: set SDC_MODE to func or shift"
}
set mode $::env(SDC_MODE)

# clocks
if {$mode eq "func"} {
  create_clock -name clk_port -period 7.999 [get_ports clk_port]
  create_clock -name clk_core -period 8.333 [get_ports clk_core]
} else {
  create_clock -name clk_port -period 40.0 [get_ports clk_port]
  create_clock -name clk_core -period 40.0 [get_ports clk_core]
}
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test controls
if {$mode eq "func"} {
  # Scan shift and the test reset bypass are off in functional mode.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} else {
  # Shift holds the scan enable and test mode on and every reset inactive.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports rst_n]
  set_case_analysis 1 [get_ports core_rst_n]
  # The port request inputs assert the session reset, so shift holds them off too.
  set_case_analysis 1 [get_ports link_up]
  set_case_analysis 0 [get_ports sleep]
}

# electrical
set_max_fanout 8 [current_design]
set_load 0.015 [all_outputs]
# The flow platform's Liberty gives the SRAMs' A_DOUT a limit of 6.4e-14 pF,
# a unit slip for the 0.064 pF of the PDK's copy, which is held here instead.
set_max_capacitance 0.064 [get_pins *.u_macro/A_DOUT*]
# Timing views are written without a driver, since write_timing_model would
# count it into every arc of the view.
if {![info exists ::env(SDC_NO_DRIVER)] || !$::env(SDC_NO_DRIVER)} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}

source /opt/signoff/sdc.tcl
set port_clock [at_mean_arrival clk_port]
set core_clock [at_mean_arrival clk_core]

# MAC receive stream, south edge
# The top gives its pN_rx_* pins 3.2 ns and runs them straight down to the
# partition below, so 0.2 ns is added for that wire.
# The top has no register on a port clock, so it times these inputs through
# our view from the clock's source, and the whole tree then counts as hold at
# the pin. Their -min therefore takes off most of the tree's arrival at the
# fast corner (1.03 ns at the reference register in run P8), so that hold
# repair puts the delay beside our pins instead of in the top's narrow strip
# below the partition. Taking off 1.1 ns cost six delay cells a pin, whose
# 4.0 ns at the slow corner broke setup on these inputs.
set port_hold_min -0.8
set mac_inputs [get_ports {rx_data* rx_be* rx_sof rx_eof rx_err rx_valid}]
set_input_delay {*}$port_clock -max 3.4 $mac_inputs
set_input_delay {*}$port_clock -min $port_hold_min $mac_inputs

# core side, north edge
# Record, grant, credit and settings buses cross up to two fifths of the
# strip to the top's registers, about 1.5 ns of repeated wire at the slow
# corner. Each end keeps half of the rest of the 8.333 ns cycle, 3.3 ns, so
# the outside share is 4.8 ns both ways.
set core_inputs [get_ports {core_rst_n rec_grant blk_credit_valid blk_credit_block* pcfg_data* pcfg_toggle}]
set core_outputs [get_ports {rec_req rec_valid rec_kind* rec_addr* rec_data* blk_req pst_down}]
set_input_delay {*}$core_clock -max 4.8 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max 4.8 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# scan data, chains 0 to 6 on clk_port and chain 7 on clk_core
# Shift gets the 10 ns budget of the test controller. In functional mode the
# scan ports carry nothing and get the core side's 4.8 ns, which fits the
# functional periods.
if {$mode eq "func"} {
  set scan_budget 4.8
} else {
  set scan_budget 10.0
}
set port_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set port_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$port_clock -max $scan_budget $port_scan_inputs
set_input_delay {*}$port_clock -min 0.0 $port_scan_inputs
set_output_delay {*}$port_clock -max $scan_budget $port_scan_outputs
set_output_delay {*}$port_clock -min 0.0 $port_scan_outputs
set_input_delay {*}$core_clock -max $scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$core_clock -max $scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[7]}]

# crossings
# Each is bounded by set_max_delay -ignore_clock_latency and has no hold
# check, because the clocks are asynchronous. The bound is the specification's
# 7.5 ns, a little under the faster clock's period.
set first_stages [get_pins -hierarchical {*.stage1*/D}]

# Gray pointers, the settings toggle and the port-down level enter the other
# domain only through synchronizer first stages.
set_max_delay 7.5 -ignore_clock_latency -from [all_clocks] -to $first_stages
set_false_path -hold -from [all_clocks] -to $first_stages

# The write FIFO's rows are written on clk_port and read into the core-side
# head register only once the synchronized write pointer shows them full.
set fifo_rows [get_cells u_record_fifo.g_row*.stored*]
set fifo_head [get_pins u_record_fifo.head*/D]
set_max_delay 7.5 -ignore_clock_latency -from $fifo_rows -to $fifo_head
set_false_path -hold -from $fifo_rows -to $fifo_head

# The credit FIFO's entries are written on clk_core and read on clk_port only
# once the synchronized credit write pointer shows them full.
set credit_entries [get_cells -filter {ref_name =~ *df*} u_credit.*entry*]
set_max_delay 7.5 -ignore_clock_latency -from $credit_entries -to [get_clocks clk_port]
set_false_path -hold -from $credit_entries -to [get_clocks clk_port]

# Settings are a held bus, loaded on clk_port after the synchronized toggle.
set held_inputs [get_ports {pcfg_data*}]
set_max_delay 7.5 -ignore_clock_latency -from $held_inputs
set_false_path -hold -from $held_inputs

# link_up, sleep and rst_n are asynchronous levels. rst_n reaches the reset
# synchronizers' clears and the pointer flops that it alone resets. The input
# delay only gives their paths a start, and the maximum delay is their bound.
set async_inputs [get_ports {link_up sleep rst_n}]
set_input_delay {*}$port_clock 0.0 $async_inputs
set_max_delay 7.5 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs
