include = "signoff/tpr_port.limits.toml"
design = "designs/tpr_port.json"
patience = 3

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# the top's bank, for the bench that tests the partition where it stands
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[files]
synth = "build/tpr_port/synth.v"
odb = "build/tpr_port/final.odb"
gds = "build/tpr_port/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tpr_port.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/tpr_port.sdc"]
vars = { SDC_MODE = "shift" }

# Port budgets, from the top's: the MAC inputs get the top's 3.2 ns and the
# short wire down to the partition; each end of the north buses keeps half of
# the core cycle less about 1.5 ns of repeated wire across the strip. Shift
# keeps the functional budgets, and scan data gets the test controller's
# 10 ns there.
[[timing.port]]
name = "rx_*"
input_ns = [0.0, 3.4]

[[timing.port]]
name = "rec_*"
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]

[[timing.port]]
name = "blk_*"
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]

[[timing.port]]
name = "pst_down"
output_ns = [0.0, 4.8]

[[timing.port]]
name = "core_rst_n"
input_ns = [0.0, 4.8]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 4.8]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 4.8]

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

[[timing.macro_pin]]
name = ["u_session.u_context_bank.u_macro/A_DOUT*", "u_session.u_bitmap.u_bank.u_macro/A_DOUT*", "u_session.u_pointer_bank.u_macro/A_DOUT*"]
reason = "The flow platform's Liberty for these SRAMs gives A_DOUT a limit of 6.4e-14 pF, a unit slip for the 0.064 pF of the PDK's own copy; the SDC holds the pins to 0.064 pF."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "Chip reset, asserted asynchronously and released through each domain's two-flop reset synchronizer."

[[crossing]]
scheme = "reset"
from = ["link_up", "sleep"]
to = ["u_reset.u_request_sync*", "request_sync_n"]
modes = ["func"]
reason = "A port request clears the first two flops of the port reset chain asynchronously; two plain flops follow. The second flop (request_sync_n) also enables the settings register's unqualified loads, through a flop of its own while the session logic runs, so its asynchronous set never reaches a load enable mid-cycle."

[[crossing]]
scheme = "synchroniser"
from = ["link_up", "sleep"]
to = ["u_link_sync*", "u_sleep_sync*"]
reason = "Port-down levels for the core, each synchronized on clk_core by its own two flops."

[[crossing]]
scheme = "synchroniser"
from = ["pcfg_toggle"]
reason = "Settings toggle from the core, synchronized on clk_port."

[[crossing]]
scheme = "synchroniser"
from = ["u_record_fifo.g_write_sync[*].u_sync.d", "u_record_fifo.g_read_sync[*].u_sync.d", "u_credit.g_write_sync[*].u_sync.d", "u_credit.g_read_sync[*].u_sync.d"]
reason = "Gray-coded FIFO pointers, one bit changing per update."

[[crossing]]
scheme = "qualified"
from = ["u_record_fifo.g_row*.stored"]
reason = "Write FIFO rows, read on clk_core only once the synchronized write pointer shows them written."

[[crossing]]
scheme = "qualified"
from = ["u_credit.entry"]
reason = "Credit FIFO entries, read on clk_port only once the synchronized write pointer shows them written."

[[crossing]]
scheme = "other"
from = ["pcfg_data"]
reason = "Held settings bus. The register loads it on every clk_port edge while flop 2 of the port request chain is set (a port request or rst_n, and the first two edges after it ends), so a value written while the port was stopped is in force when it wakes. Edge 3 loads nothing, and from edge 4 only a change of the synchronized toggle loads the bus, two edges after the toggle was taken, when it has settled. The core changes a port's bus at most once in six core cycles and every bus and toggle path is at most 7.5 ns, under one port cycle, so only the edge-2 sample can be taken while the bus moves, and the toggle of that change is taken at edge 2 or 3 and reloads the register at edge 4 or 5, before the walker takes the first frame's settings at edge 6."

[[allow]]
what = "unread_input"
names = ["pcfg_data[13]", "pcfg_data[14]", "pcfg_data[15]", "rx_be[0]"]
reason = "PORT_CFG bits 15:13 are reserved and read 0, and a MAC byte enable of a valid word always has bit 0 set (the enables are contiguous from bit 0), so the walker decodes the byte count from bits 3:1."

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan chains are stitched after global placement; the RTL leaves scan_in unread and ties scan_out low."
