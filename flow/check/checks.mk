# Scan shift and reset simulations of the gate netlists, both levels.
# Included by the project Makefile.

PORT_NETLIST ?= build/tpr_port/final.v
TOP_NETLIST ?= build/tpr_top/final.v
CHECK_WORK ?= build/check
CHECK_CPUS ?= $(CPUS)
CHECK_JOBS ?= 3
RESET_CYCLES ?= 300

# The top's netlist instantiates tpr_port, so the top runs read both.
SCAN_SHIFT = $(PYTHON) flow/check/scan_shift.py --cpus "$(CHECK_CPUS)" --jobs $(CHECK_JOBS)
SCAN_SHIFT_PORT = $(SCAN_SHIFT) --level tpr_port --chains 8 --netlist $(PORT_NETLIST) \
  --work $(CHECK_WORK)/scan_shift/tpr_port
SCAN_SHIFT_TOP = $(SCAN_SHIFT) --level tpr_top --chains 39 --netlist $(TOP_NETLIST) --netlist $(PORT_NETLIST) \
  --work $(CHECK_WORK)/scan_shift/tpr_top

RESET_SIM = $(PYTHON) flow/check/reset_sim.py --cpus "$(CHECK_CPUS)" --cycles $(RESET_CYCLES)
RESET_SIM_PORT = $(RESET_SIM) --level tpr_port --netlist $(PORT_NETLIST) --work $(CHECK_WORK)/reset_sim/tpr_port
RESET_SIM_TOP = $(RESET_SIM) --level tpr_top --netlist $(TOP_NETLIST) --netlist $(PORT_NETLIST) \
  --work $(CHECK_WORK)/reset_sim/tpr_top

.PHONY: scan-shift scan-shift-port scan-shift-top reset-sim reset-sim-port reset-sim-top

# Both levels run even when the first fails, and the target fails if either does.
scan-shift:
	@status=0; $(SCAN_SHIFT_PORT) || status=1; $(SCAN_SHIFT_TOP) || status=1; exit $$status

scan-shift-port:
	$(SCAN_SHIFT_PORT)

scan-shift-top:
	$(SCAN_SHIFT_TOP)

reset-sim:
	@status=0; $(RESET_SIM_PORT) || status=1; $(RESET_SIM_TOP) || status=1; exit $$status

reset-sim-port:
	$(RESET_SIM_PORT)

reset-sim-top:
	$(RESET_SIM_TOP)

# The top's GDS in a stricter copy of the kit's antenna deck, which also
# sees the gates behind the partitions' pins (about 50 minutes).
ANTENNA_GDS ?= build/tpr_top/final.gds
ANTENNA_WORK ?= $(CHECK_WORK)/strict_antenna

.PHONY: strict-antenna
strict-antenna:
	$(PYTHON) flow/check/strict_antenna.py --gds $(ANTENNA_GDS) --top tpr_top --work $(ANTENNA_WORK) \
	  --cpus "$(CHECK_CPUS)"
