# Top level (tpr_top) with four hardened tpr_port partitions.
kind = "block"
kit = "ihp-sg13g2"
# Planned size: twice the 51,200 cells that synthesis gives at RTL freeze,
# since synthesis settings alone move the count by half. The first plan's
# 15,000 was an estimate; counters, Data ID table, block table and the
# 128-entry message queue hold about 9,000 flops.
cells = 102400

[limits]
ir_drop_pct = 1.5

[timing]
max_delay_ns = 7.5

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_p*"
modes = ["func"]
period_ns = 7.999
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "p*_rx_*"
modes = ["func"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = "msg_tready"
modes = ["func"]
input_ns = [0.0, 3.8]

[[timing.port]]
name = "msg_t*"
modes = ["func"]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "cfg_t*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "sts_t*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 15

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[goal]]
figure = "bench_port_mbps"
min = 1000

[[goal]]
figure = "bench_max_restart_cycles"
max = 6

[[goal]]
figure = "bench_max_lost_messages"
max = 0

# Strip at RTL freeze: 8,116.80 x 1,534.68 um, partitions at 53.9% and the
# top region at 51.9% utilization.
[[goal]]
figure = "die_area_um2"
max = 12456700
