# Flat timing and clock trees of tpr_top with its four tpr_port copies.
# Included by the project Makefile.

# inputs, from signoff's full run of each level
FLAT_TOP_OUT ?= build/signoff/tpr_top
FLAT_PORT_OUT ?= build/signoff/tpr_port
FLAT_TOP_NETLIST ?= $(FLAT_TOP_OUT)/layout/final.v
FLAT_PORT_NETLIST ?= $(FLAT_PORT_OUT)/layout/final.v
# An empty folder reads that level without parasitics, and the check then fails.
FLAT_TOP_PARASITICS ?= $(FLAT_TOP_OUT)/parasitics
FLAT_PORT_PARASITICS ?= $(FLAT_PORT_OUT)/parasitics
FLAT_SDC ?= constraints/tpr_top.sdc
FLAT_MACROS ?= RM_IHPSG13_1P_512x64_c2_bm_bist $(PORT_MACROS)

FLAT ?= build/flat
FLAT_THREADS ?= $(THREADS)
FLAT_CPUS ?= $(CPUS)
FLAT_RUNS := func_slow func_fast shift_slow shift_fast
FLAT_INPUTS := $(FLAT_TOP_NETLIST) $(FLAT_PORT_NETLIST) $(FLAT_SDC) flow/check/flat_timing.tcl flow/common/platform.tcl

FLAT_STA = TOP_NETLIST=$(FLAT_TOP_NETLIST) PORT_NETLIST=$(FLAT_PORT_NETLIST) \
  TOP_PARASITICS=$(FLAT_TOP_PARASITICS) PORT_PARASITICS=$(FLAT_PORT_PARASITICS) \
  SDC="$(FLAT_SDC)" MACROS="$(FLAT_MACROS)" \
  taskset -c $(FLAT_CPUS) sta -no_init -no_splash -exit -threads $(FLAT_THREADS)

# A session writes its reports to a folder of its own and leaves a stamp only
# when it passes, so a failed run keeps its reports.
define flat_session
	@mkdir -p $(FLAT)/logs
	@echo "flat $(1)"
	@$(2) > $(FLAT)/logs/$(1).log 2>&1 || { tail -n 40 $(FLAT)/logs/$(1).log; exit 1; }
	@touch $@
endef

.PHONY: flat-timing clock-tree clean-flat

flat-timing: $(addprefix $(FLAT)/,$(addsuffix .passed,$(FLAT_RUNS)))
clock-tree: $(FLAT)/clock_tree.passed

# One mode and corner per session, named MODE_CORNER. The SPEFs are not
# prerequisites: signoff writes them with final.v in every run.
$(FLAT)/%.passed: $(FLAT_INPUTS)
	$(call flat_session,$*,MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	  REPORTS=$(FLAT)/$* $(FLAT_STA) flow/check/flat_timing.tcl)

$(FLAT)/clock_tree.passed: $(FLAT_INPUTS) flow/check/clock_tree.tcl
	$(call flat_session,clock_tree,MODE=func CORNER=slow REPORTS=$(FLAT)/clock_tree \
	  $(FLAT_STA) flow/check/clock_tree.tcl)

clean-flat:
	rm -rf $(FLAT)
