include = "signoff/tpr_top.limits.toml"
design = "designs/tpr_top.json"
# The strip holds about 190,000 cells with its partitions, and its layout
# checks take several times a small block's time.
patience = 6

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/tpr_top.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/tpr_top.sdc"]
vars = { SDC_MODE = "shift" }

[files]
synth = "build/tpr_top/synth.v"
odb = "build/tpr_top/final.odb"
gds = "build/tpr_top/final.gds"

# Shift holds the reset and the port levels by case analysis.
[[crossing]]
scheme = "static"
from = ["rst_n", "p*_link_up", "p*_sleep"]
modes = ["shift"]
reason = "held inactive by case analysis while the chains shift"

# The partitions' own reset synchronizers lie inside the hardened block,
# whose run checks them.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_port0", "u_port1", "u_port2", "u_port3"]
modes = ["func"]
reason = "chip reset into each partition, where its own two-flop synchronizer per domain releases it; the partition's crossings check covers those"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "chip reset pin; the top releases it through the core's two-flop reset synchronizer, and each partition through its own"

[[crossing]]
scheme = "other"
from = ["p*_link_up", "p*_sleep"]
modes = ["func"]
reason = "port levels go straight to partition N, whose own two-flop synchronizer takes them inside the hardened block"

[[crossing]]
scheme = "other"
from = ["pcfg_data", "pcfg_toggle"]
reason = "settings bus held by core registers and its toggle, taken by partition N on its port clock; the toggle's two-flop synchronizer and the qualification of the bus lie inside the hardened partition"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in[32]", "scan_in[33]", "scan_in[34]", "scan_in[35]", "scan_in[36]", "scan_in[37]", "scan_in[38]", "scan_out[32]", "scan_out[33]", "scan_out[34]", "scan_out[35]", "scan_out[36]", "scan_out[37]", "scan_out[38]"]
stage = "layout"
reason = "the flow replaces the top's registers with scan flops at floorplan and stitches chains 32 to 38 after placement"

# Counter 12 of port 0 past 2^16: 7.9 ms of traffic, about six minutes of
# simulation, so it stays out of the main bench that the gate-level runs repeat.
[[extra_bench]]
top = "tpr_tb"
files = ["tb/tpr_tb_port.sv", "tb/tpr_tb.sv"]
plusargs = ["+test=counters +seed=13 +watchdog_us=9000"]

[[macro]]
name = "tpr_port"
lef = "build/tpr_port/views/tpr_port.lef"
gds = "build/tpr_port/final.gds"
lib = { slow = "build/tpr_port/views/tpr_port_slow.lib", typical = "build/tpr_port/views/tpr_port_typ.lib", fast = "build/tpr_port/views/tpr_port_fast.lib" }

# Budgets in the mode where the specification gives none: scan ports in
# func, where the chain ends toggle as functional flops, and the streams in
# shift, where their registers shift.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 25]
output_pct = [0, 25]

[[timing.port]]
name = "p*_rx_*"
modes = ["shift"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = "msg_tready"
modes = ["shift"]
input_ns = [0.0, 3.8]

[[timing.port]]
name = "msg_t*"
modes = ["shift"]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "cfg_t*"
modes = ["shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "sts_t*"
modes = ["shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[allow]]
what = "constant_output"
names = ["sts_tdata[48]", "sts_tdata[49]", "sts_tdata[50]", "sts_tdata[51]", "sts_tdata[52]", "sts_tdata[53]", "sts_tdata[54]", "sts_tdata[55]", "sts_tdata[56]", "sts_tdata[57]", "sts_tdata[58]", "sts_tdata[59]", "sts_tdata[60]", "sts_tdata[61]", "sts_tdata[62]", "sts_tdata[63]"]
reason = "A status beat carries 10 in bits 63:62 and 0 in bits 61:48 (interface specification, configuration stream), so those outputs are constant."

[[allow]]
what = "unread_input"
names = ["cfg_tdata[48]", "cfg_tdata[49]", "cfg_tdata[50]", "cfg_tdata[51]", "cfg_tdata[52]", "cfg_tdata[53]", "cfg_tdata[54]", "cfg_tdata[55]", "cfg_tdata[56]", "cfg_tdata[57]", "cfg_tdata[58]", "cfg_tdata[59]", "cfg_tdata[60]", "cfg_tdata[61]"]
reason = "Bits 61:48 of a configuration command are reserved (interface specification, configuration stream) and are not decoded."
