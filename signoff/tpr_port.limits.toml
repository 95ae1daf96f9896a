# Port partition (tpr_port), placed four times in tpr_top.
# Port budgets of the partition are the implementation's, derived from the top's.
kind = "block"
kit = "ihp-sg13g2"
# Planned size: twice the 28,600 cells that synthesis gives at RTL freeze with
# 32 contexts, since synthesis settings alone move the count by half. The
# first plan's 17,000 was an estimate; the write FIFO keeps its 128 records.
cells = 57200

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
name = "clk_port"
modes = ["func"]
period_ns = 7.999
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Outline at RTL freeze: 1,395.36 x 1,394.82 um, 53.9% utilization.
[[goal]]
figure = "die_area_um2"
max = 1946300
