# Hand-off files of both levels and the reset timing report, from the final databases.
# Included by the project Makefile.

HANDOFF ?= build/handoff
HANDOFF_PORT := $(HANDOFF)/tpr_port
HANDOFF_TOP := $(HANDOFF)/tpr_top
HANDOFF_STAMPS := $(HANDOFF)/stamps
HANDOFF_PORT_RUN ?= unnamed
HANDOFF_TOP_RUN ?= unnamed
HANDOFF_CPUS ?= $(CPUS)
HANDOFF_THREADS ?= 1

# The final files are read, never made from here: a hand-off run follows
# their checksums, so it never starts a flow stage, and fails if one is
# missing. `make port top` or `make signoff` makes them.
HANDOFF_PORT_INPUTS := $(addprefix $(PORT)/,final.odb final.v final.gds final.spef final_slow.spef final_fast.spef) \
  $(addprefix $(PORT_VIEWS)/,tpr_port.lef tpr_port_slow.lib tpr_port_typ.lib tpr_port_fast.lib)
HANDOFF_TOP_INPUTS := $(addprefix $(TOP)/,final.odb final.v final.gds final.spef final_slow.spef final_fast.spef)

# The typical SPEF is the extraction itself, and the slow and fast copies carry
# sign-off's capacitance scaling in their C_UNIT.
corner_spef = $(if $(filter typ,$(2)),$(1)/final.spef,$(1)/final_$(2).spef)

HANDOFF_TIME := /usr/bin/time -f 'elapsed %e s, peak %M kB'
HANDOFF_OPENROAD = THREADS=$(HANDOFF_THREADS) PORT_VIEWS=$(PORT_VIEWS) $(HANDOFF_TIME) \
  taskset -c $(HANDOFF_CPUS) openroad -no_init -exit -threads $(HANDOFF_THREADS)
HANDOFF_KLAYOUT = $(HANDOFF_TIME) taskset -c $(HANDOFF_CPUS) klayout -zz

# Run one session into its log, in the folder given or else the hand-off's,
# and show the log's end if it fails.
define handoff_session
	@mkdir -p $(or $(3),$(HANDOFF)/logs)
	@echo "handoff $(1)"
	@$(2) > $(or $(3),$(HANDOFF)/logs)/$(1).log 2>&1 || { tail -n 40 $(or $(3),$(HANDOFF)/logs)/$(1).log; exit 1; }
endef

HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_PORT_FILES := $(addprefix $(HANDOFF_PORT)/tpr_port,.gds .lef .v _pg.v \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
HANDOFF_TOP_FILES := $(subst tpr_port,tpr_top,$(HANDOFF_PORT_FILES))
HANDOFF_CHECKS := $(addprefix $(HANDOFF_STAMPS)/,$(foreach level,tpr_port tpr_top,$(level)_views.passed $(level)_gds.passed \
  $(foreach mode,$(HANDOFF_MODES),$(level)_$(mode).passed)))

.PHONY: handoff reset-timing clean-handoff

handoff: $(HANDOFF)/manifest.csv

$(HANDOFF_STAMPS)/tpr_port.md5: FORCE
	$(call stamp,$(HANDOFF_PORT_INPUTS))

$(HANDOFF_STAMPS)/tpr_top.md5: FORCE
	$(call stamp,$(HANDOFF_TOP_INPUTS))

# copies of the final files
$(HANDOFF_PORT)/tpr_port.gds $(HANDOFF_PORT)/tpr_port.v $(addprefix $(HANDOFF_PORT)/tpr_port_,slow.spef typ.spef fast.spef) &: \
  $(HANDOFF_STAMPS)/tpr_port.md5
	@mkdir -p $(HANDOFF_PORT)
	cp $(PORT)/final.gds $(HANDOFF_PORT)/tpr_port.gds
	cp $(PORT)/final.v $(HANDOFF_PORT)/tpr_port.v
	$(foreach corner,$(HANDOFF_CORNERS),cp $(call corner_spef,$(PORT),$(corner)) $(HANDOFF_PORT)/tpr_port_$(corner).spef;)

$(HANDOFF_TOP)/tpr_top.gds $(HANDOFF_TOP)/tpr_top.v $(addprefix $(HANDOFF_TOP)/tpr_top_,slow.spef typ.spef fast.spef) &: \
  $(HANDOFF_STAMPS)/tpr_top.md5
	@mkdir -p $(HANDOFF_TOP)
	cp $(TOP)/final.gds $(HANDOFF_TOP)/tpr_top.gds
	cp $(TOP)/final.v $(HANDOFF_TOP)/tpr_top.v
	$(foreach corner,$(HANDOFF_CORNERS),cp $(call corner_spef,$(TOP),$(corner)) $(HANDOFF_TOP)/tpr_top_$(corner).spef;)

# The partition's abstract and timing views are the ones that the top was
# placed and timed against, so they are linked, not written again.
$(HANDOFF_PORT)/tpr_port.lef $(addprefix $(HANDOFF_PORT)/tpr_port_,slow.lib typ.lib fast.lib) &: \
  $(HANDOFF_STAMPS)/tpr_port.md5
	@mkdir -p $(HANDOFF_PORT)
	$(foreach view,tpr_port.lef tpr_port_slow.lib tpr_port_typ.lib tpr_port_fast.lib,ln -f $(PORT_VIEWS)/$(view) $(HANDOFF_PORT)/$(view);)

# netlists with supply pins, and the top's abstract
$(HANDOFF_PORT)/tpr_port_pg.v: $(HANDOFF_STAMPS)/tpr_port.md5 flow/handoff/abstract.tcl
	$(call handoff_session,tpr_port_pg,INPUT=$(PORT)/final.odb NETLIST=$@ $(HANDOFF_OPENROAD) flow/handoff/abstract.tcl)

$(HANDOFF_TOP)/tpr_top_pg.v $(HANDOFF_TOP)/tpr_top.lef &: $(HANDOFF_STAMPS)/tpr_top.md5 flow/handoff/abstract.tcl
	$(call handoff_session,tpr_top_abstract,INPUT=$(TOP)/final.odb NETLIST=$(HANDOFF_TOP)/tpr_top_pg.v \
	  LEF=$(HANDOFF_TOP)/tpr_top.lef $(HANDOFF_OPENROAD) flow/handoff/abstract.tcl)

# The top's timing views, one corner per session, since with several corners
# loaded the fast view takes the slow delays.
$(HANDOFF_TOP)/tpr_top_%.lib: $(HANDOFF_STAMPS)/tpr_top.md5 $(HANDOFF_STAMPS)/tpr_port.md5 flow/handoff/top_views.tcl \
  flow/common/timing_model.tcl $(TOP_SDC)
	$(call handoff_session,tpr_top_$*_lib,INPUT=$(TOP)/final.odb SPEF=$(call corner_spef,$(TOP),$*) SDC=$(TOP_SDC) \
	  CORNER=$* OUTPUT_DIR=$(HANDOFF_TOP) $(HANDOFF_OPENROAD) flow/handoff/top_views.tcl)

# SDC of each mode as sign-off reads it, so that it stands without SDC_MODE
$(HANDOFF_PORT)/tpr_port_%.sdc: $(HANDOFF_STAMPS)/tpr_port.md5 flow/handoff/constraints.tcl $(PORT_SDC)
	$(call handoff_session,tpr_port_$*_sdc,LEVEL=tpr_port MODE=$* INPUT=$(PORT)/final.odb SPEF=$(PORT)/final_slow.spef \
	  SDC=$(PORT_SDC) OUTPUT=$@ $(HANDOFF_OPENROAD) flow/handoff/constraints.tcl)

$(HANDOFF_TOP)/tpr_top_%.sdc: $(HANDOFF_STAMPS)/tpr_top.md5 $(HANDOFF_STAMPS)/tpr_port.md5 flow/handoff/constraints.tcl $(TOP_SDC)
	$(call handoff_session,tpr_top_$*_sdc,LEVEL=tpr_top MODE=$* INPUT=$(TOP)/final.odb SPEF=$(TOP)/final_slow.spef \
	  SDC=$(TOP_SDC) OUTPUT=$@ $(HANDOFF_OPENROAD) flow/handoff/constraints.tcl)

# Every file read back: the views against the abstract, the GDS against the
# abstract's outline, and in each mode the netlist linked to the views, its
# parasitics and its SDC. The top is read with the partition's hand-off views.
$(HANDOFF_STAMPS)/tpr_port_views.passed: $(filter %.lef %.lib,$(HANDOFF_PORT_FILES)) flow/handoff/check_views.tcl
	$(call handoff_session,tpr_port_views_check,LEVEL=tpr_port FOLDER=$(HANDOFF_PORT) SUPPLY_LAYER=TopMetal1 \
	  $(HANDOFF_OPENROAD) flow/handoff/check_views.tcl)
	@touch $@

$(HANDOFF_STAMPS)/tpr_top_views.passed: $(filter %.lef %.lib,$(HANDOFF_TOP_FILES)) flow/handoff/check_views.tcl
	$(call handoff_session,tpr_top_views_check,LEVEL=tpr_top FOLDER=$(HANDOFF_TOP) SUPPLY_LAYER=TopMetal2 \
	  $(HANDOFF_OPENROAD) flow/handoff/check_views.tcl)
	@touch $@

$(HANDOFF_STAMPS)/tpr_port_gds.passed: $(HANDOFF_PORT)/tpr_port.gds $(HANDOFF_PORT)/tpr_port.lef flow/handoff/check_gds.py
	$(call handoff_session,tpr_port_gds_check,$(HANDOFF_KLAYOUT) -r flow/handoff/check_gds.py \
	  -rd gds=$(HANDOFF_PORT)/tpr_port.gds -rd lef=$(HANDOFF_PORT)/tpr_port.lef -rd top=tpr_port)
	@touch $@

$(HANDOFF_STAMPS)/tpr_top_gds.passed: $(HANDOFF_TOP)/tpr_top.gds $(HANDOFF_TOP)/tpr_top.lef flow/handoff/check_gds.py
	$(call handoff_session,tpr_top_gds_check,$(HANDOFF_KLAYOUT) -r flow/handoff/check_gds.py \
	  -rd gds=$(HANDOFF_TOP)/tpr_top.gds -rd lef=$(HANDOFF_TOP)/tpr_top.lef -rd top=tpr_top)
	@touch $@

$(HANDOFF_STAMPS)/tpr_port_%.passed: $(HANDOFF_PORT_FILES) flow/handoff/check_design.tcl flow/handoff/read_cleanly.tcl
	$(call handoff_session,tpr_port_$*_check,LEVEL=tpr_port MODE=$* FOLDER=$(HANDOFF_PORT) \
	  $(HANDOFF_OPENROAD) flow/handoff/check_design.tcl)
	@touch $@

$(HANDOFF_STAMPS)/tpr_top_%.passed: $(HANDOFF_TOP_FILES) $(HANDOFF_PORT_FILES) flow/handoff/check_design.tcl flow/handoff/read_cleanly.tcl
	$(call handoff_session,tpr_top_$*_check,LEVEL=tpr_top MODE=$* FOLDER=$(HANDOFF_TOP) PORT_FOLDER=$(HANDOFF_PORT) \
	  $(HANDOFF_OPENROAD) flow/handoff/check_design.tcl)
	@touch $@

# The manifest is written last, once every file has been read back.
$(HANDOFF)/manifest.csv: $(HANDOFF_PORT_FILES) $(HANDOFF_TOP_FILES) $(HANDOFF_CHECKS) flow/handoff/manifest.py
	$(PYTHON) flow/handoff/manifest.py --handoff $(HANDOFF) --port-build $(PORT) --port-views $(PORT_VIEWS) \
	  --top-build $(TOP) --port-run "$(HANDOFF_PORT_RUN)" --top-run "$(HANDOFF_TOP_RUN)" --output $@

# recovery and removal of every asynchronously reset flop, func mode
RESET_TIMING ?= build/reset_timing
RESET_TIMING_CSV := $(foreach level,tpr_port tpr_top,$(foreach corner,slow fast,$(RESET_TIMING)/$(level)_$(corner).csv))

reset-timing: $(RESET_TIMING)/recovery_removal.txt

$(RESET_TIMING)/tpr_port_%.csv: $(HANDOFF_STAMPS)/tpr_port.md5 flow/handoff/reset_timing.tcl flow/handoff/read_cleanly.tcl $(PORT_SDC)
	$(call handoff_session,tpr_port_$*,LEVEL=tpr_port CORNER=$* INPUT=$(PORT)/final.odb \
	  SPEF=$(PORT)/final_$*.spef SDC=$(PORT_SDC) OUTPUT=$@ $(HANDOFF_OPENROAD) flow/handoff/reset_timing.tcl,$(RESET_TIMING)/logs)

$(RESET_TIMING)/tpr_top_%.csv: $(HANDOFF_STAMPS)/tpr_top.md5 $(HANDOFF_STAMPS)/tpr_port.md5 flow/handoff/reset_timing.tcl flow/handoff/read_cleanly.tcl $(TOP_SDC)
	$(call handoff_session,tpr_top_$*,LEVEL=tpr_top CORNER=$* INPUT=$(TOP)/final.odb \
	  SPEF=$(TOP)/final_$*.spef SDC=$(TOP_SDC) OUTPUT=$@ $(HANDOFF_OPENROAD) flow/handoff/reset_timing.tcl,$(RESET_TIMING)/logs)

$(RESET_TIMING)/recovery_removal.txt: $(RESET_TIMING_CSV) flow/handoff/reset_table.py
	$(PYTHON) flow/handoff/reset_table.py --output $@ --csv $(RESET_TIMING)/recovery_removal.csv $(RESET_TIMING_CSV)

clean-handoff:
	rm -rf $(HANDOFF) $(RESET_TIMING)
