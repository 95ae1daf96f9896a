# Top level tpr_top, modes func and shift (SDC_MODE in the environment)

if {![info exists ::env(SDC_MODE)] || $::env(SDC_MODE) ni {func shift}} {
  error "tpr_top.sdc: set SDC_MODE to func or shift"
}
set mode $::env(SDC_MODE)

set ports {0 1 2 3}

# clocks
if {$mode eq "func"} {
  set core_period 8.333
  set port_period 7.999
} else {
  set core_period 40.0
  set port_period 40.0
}

create_clock -name clk_core -period $core_period [get_ports clk_core]
foreach n $ports {
  create_clock -name clk_p$n -period $port_period [get_ports clk_p$n]
}

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
# These scale delays only. The partitions' views carry their own share of
# the variation in their setup and hold arcs, and their delay arcs are
# nominal, so the same derates serve the top read flat or on the views.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test controls
if {$mode eq "func"} {
  # Scan is off in functional operation.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} else {
  # Shift runs with scan enabled and test mode on.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]

  # Every reset is held inactive while the chains shift: the chip reset high,
  # and each port up and awake so that no session reset is requested.
  set_case_analysis 1 [get_ports rst_n]
  foreach n $ports {
    set_case_analysis 1 [get_ports p${n}_link_up]
    set_case_analysis 0 [get_ports p${n}_sleep]
  }
}

# electrical
set_max_fanout 8 [current_design]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

source /opt/signoff/sdc.tcl

# MAC receive streams
foreach n $ports {
  set rx_inputs [get_ports p${n}_rx_*]
  set_input_delay {*}[at_mean_arrival clk_p$n] -max 3.2 $rx_inputs
  set_input_delay {*}[at_mean_arrival clk_p$n] -min 0.0 $rx_inputs
}

# message stream
set outside [at_mean_arrival clk_core]
set message_outputs [get_ports {msg_tdata* msg_tkeep* msg_tlast msg_tuser* msg_tvalid}]
set_output_delay {*}$outside -max 4.2 $message_outputs
set_output_delay {*}$outside -min 0.0 $message_outputs
set_input_delay {*}$outside -max 3.8 [get_ports msg_tready]
set_input_delay {*}$outside -min 0.0 [get_ports msg_tready]

# configuration and status streams
set stream_inputs [get_ports {cfg_tdata* cfg_tvalid sts_tready}]
set stream_outputs [get_ports {cfg_tready sts_tdata* sts_tvalid}]
set_input_delay {*}$outside -max 3.8 $stream_inputs
set_input_delay {*}$outside -min 0.0 $stream_inputs
set_output_delay {*}$outside -max 3.8 $stream_outputs
set_output_delay {*}$outside -min 0.0 $stream_outputs

# scan data
# Chain 8N+k is chain k of partition N: chains 0 to 6 run on clk_pN and
# chain 7 on clk_core. Chains 32 to 38 hold the top's own core flops.
# Shift gives the test controller's 10 ns each way. In func the chain ends
# still toggle as functional flops, so they keep a quarter of the period.
for {set chain 0} {$chain < 39} {incr chain} {
  if {$chain >= 32 || $chain % 8 == 7} {
    set clock clk_core
    set period $core_period
  } else {
    set clock clk_p[expr {$chain / 8}]
    set period $port_period
  }
  set budget [expr {$mode eq "shift" ? 10.0 : 0.25 * $period}]
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max $budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# asynchronous inputs
# The chip reset and the link and sleep levels are asynchronous to every
# clock. The input delay only gives their paths a start, and the maximum
# delay is their bound. In shift they are held by case analysis.
if {$mode eq "func"} {
  set_input_delay {*}[at_mean_arrival clk_core] 0.0 [get_ports rst_n]
  # The chip reset reaches only reset synchronizers, so its wire is bounded.
  set_max_delay 7.5 -ignore_clock_latency -from [get_ports rst_n]
  # An asynchronous input has no hold check.
  set_false_path -hold -from [get_ports rst_n]

  foreach n $ports {
    set levels [get_ports [list p${n}_link_up p${n}_sleep]]
    set_input_delay {*}[at_mean_arrival clk_p$n] 0.0 $levels
    # Link and sleep reach only the partition's synchronizer, so their wires are bounded.
    set_max_delay 7.5 -ignore_clock_latency -from $levels
    # An asynchronous input has no hold check.
    set_false_path -hold -from $levels
  }
}

# crossings
# Each partition takes its settings from core registers on its own port
# clock: the toggle through a two-flop synchronizer, and the held bus once
# the synchronized toggle shows it settled. The clocks are asynchronous, so
# these paths are bounded rather than timed.
# Bits 15 to 13 of PORT_CFG are reserved and reach no register.
set settings_names {u_port*/pcfg_toggle}
for {set bit 0} {$bit < 32} {incr bit} {
  if {$bit < 13 || $bit > 15} {
    lappend settings_names "u_port*/pcfg_data\[$bit\]"
  }
}
set settings_pins [get_pins $settings_names]
if {[info exists ::env(SDC_FLAT)] && $::env(SDC_FLAT)} {
  # Read flat with the partitions' netlists, the pins are hierarchical and end
  # no path, so the bound runs through them to the port clocks.
  set port_clocks [get_clocks {clk_p0 clk_p1 clk_p2 clk_p3}]
  set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_core] -through $settings_pins -to $port_clocks
  # No hold check between asynchronous clocks.
  set_false_path -hold -from [get_clocks clk_core] -through $settings_pins -to $port_clocks
  source [file join [file dirname [info script]] tpr_top_flat.sdc]
} else {
  # Settings bus and toggle, core registers to the partitions' port domains.
  set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_core] -to $settings_pins
  # No hold check between asynchronous clocks.
  set_false_path -hold -from [get_clocks clk_core] -to $settings_pins
}
