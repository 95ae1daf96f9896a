# Morlaix-TPR build: partition tpr_port, then the top tpr_top

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.DEFAULT_GOAL := port

# Runs repeat exactly only at one thread count, so these are the counts
# that make signoff is run at: the partition beside the top on 15 cores.
THREADS ?= 9
CPUS ?= 0-8
PYTHON ?= python3

PORT := build/tpr_port
PORT_SDC := constraints/tpr_port.sdc
PORT_RTL := $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/port/*.sv))
PORT_MACROS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
PORT_COMMON := flow/common/platform.tcl flow/common/session.tcl flow/port/settings.tcl flow/port/load.tcl
STAMPS := $(PORT)/stamps
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# A stage's stamp is rewritten only when the checksums of its inputs or its
# settings change, so stages follow content rather than dates.
define stamp
	@mkdir -p $(@D)
	@md5sum $(1) > $@.new
	@echo '$(2)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

PORT_OPENROAD = THREADS=$(THREADS) SDC=$(PORT_SDC) REPORTS=$(PORT)/reports LEVEL=flow/port \
  taskset -c $(CPUS) openroad -no_init -exit -threads $(THREADS)

# Run one stage into its log, and show the log's end if it fails.
define port_stage
	@mkdir -p $(PORT)/logs $(PORT)/reports
	@echo "tpr_port $(1)"
	@$(2) > $(PORT)/logs/$(1).log 2>&1 || { tail -n 40 $(PORT)/logs/$(1).log; exit 1; }
endef

.PHONY: ci signoff reset-check port-bench all port port-synth port-floorplan port-scan port-pdn port-global-place port-place \
  port-cts port-repair port-global-route port-route port-eco port-eco2 port-finish port-gds port-final port-views-cts port-views port-picture port-check early ci-flow ci-early model bench clean-port FORCE

all: port top-place

port: port-place port-check port-final
port-final: port-gds port-views port-picture
port-synth: $(PORT)/synth.v
port-floorplan: $(PORT)/floorplan.odb
port-scan: $(PORT)/scan.odb
port-pdn: $(PORT)/pdn.odb
port-global-place: $(PORT)/global_place.odb
port-place: $(PORT)/placed.odb
port-cts: $(PORT)/cts.odb
port-repair: $(PORT)/repaired.odb
port-global-route: $(PORT)/global_route.odb
port-route: $(PORT)/routed.odb
port-eco: $(PORT)/eco.odb
port-eco2: $(PORT)/eco2.odb
port-finish: $(PORT)/final.odb
port-gds: $(PORT)/final.gds
port-views: $(PORT)/views/tpr_port.lef
port-views-cts: $(PORT)/views_cts/tpr_port.lef
port-picture: $(PORT)/tpr_port.png
port-check: $(PORT)/reports/targets.txt

# synthesis
$(STAMPS)/synth.md5: FORCE
	$(call stamp,$(PORT_RTL) flow/common/synth.tcl flow/common/platform.tcl flow/common/cell_count.py,)

$(PORT)/synth.v: $(STAMPS)/synth.md5
	$(call port_stage,synth,SYNTH_TOP=tpr_port SYNTH_OUTPUT=$@ SYNTH_REPORTS=$(PORT)/reports/synth \
	  SYNTH_MACROS="$(PORT_MACROS)" SYNTH_PARAMETERS="" SYNTH_FILES="$(PORT_RTL)" \
	  SYNTH_PERIOD_PS=7999 TMPDIR=/tmp taskset -c $(CPUS) yosys -c flow/common/synth.tcl)
	$(PYTHON) flow/common/cell_count.py $(PORT)/reports/synth/stat.txt \
	  "tpr_port at the RTL's CONTEXTS" | tee $(PORT)/cells.txt

# floorplan
$(STAMPS)/floorplan.md5: $(PORT)/synth.v FORCE
	$(call stamp,$< flow/port/floorplan.tcl $(PORT_COMMON) $(PORT_SDC))

$(PORT)/floorplan.odb: $(STAMPS)/floorplan.md5
	$(call port_stage,floorplan,NETLIST=$(PORT)/synth.v OUTPUT=$@ $(PORT_OPENROAD) flow/port/floorplan.tcl)

# scan flops
$(STAMPS)/scan.md5: $(PORT)/floorplan.odb FORCE
	$(call stamp,$< flow/port/scan.tcl $(PORT_COMMON) $(PORT_SDC))

$(PORT)/scan.odb: $(STAMPS)/scan.md5
	$(call port_stage,scan,INPUT=$(PORT)/floorplan.odb OUTPUT=$@ $(PORT_OPENROAD) flow/port/scan.tcl)

# power grid
$(STAMPS)/pdn.md5: $(PORT)/scan.odb FORCE
	$(call stamp,$< flow/port/pdn.tcl $(PORT_COMMON))

$(PORT)/pdn.odb: $(STAMPS)/pdn.md5
	$(call port_stage,pdn,INPUT=$(PORT)/scan.odb OUTPUT=$@ $(PORT_OPENROAD) flow/port/pdn.tcl)

# global placement and scan stitching
$(STAMPS)/global_place.md5: $(PORT)/pdn.odb FORCE
	$(call stamp,$< flow/port/global_place.tcl flow/common/scan_chains.tcl flow/common/ties.tcl $(PORT_COMMON) $(PORT_SDC))

$(PORT)/global_place.odb: $(STAMPS)/global_place.md5
	$(call port_stage,global_place,INPUT=$(PORT)/pdn.odb OUTPUT=$@ $(PORT_OPENROAD) flow/port/global_place.tcl)

# repair and detailed placement
$(STAMPS)/detail_place.md5: $(PORT)/global_place.odb FORCE
	$(call stamp,$< flow/port/detail_place.tcl $(PORT_COMMON) $(PORT_SDC))

$(PORT)/placed.odb: $(STAMPS)/detail_place.md5
	$(call port_stage,detail_place,INPUT=$(PORT)/global_place.odb OUTPUT=$@ $(PORT_OPENROAD) flow/port/detail_place.tcl)

# clock trees
$(STAMPS)/cts.md5: $(PORT)/placed.odb FORCE
	$(call stamp,$< flow/port/cts.tcl $(PORT_COMMON) $(PORT_SDC))

$(PORT)/cts.odb: $(STAMPS)/cts.md5
	$(call port_stage,cts,INPUT=$(PORT)/placed.odb OUTPUT=$@ $(PORT_OPENROAD) flow/port/cts.tcl)

# timing repair on the trees, both corners
$(STAMPS)/repair.md5: $(PORT)/cts.odb FORCE
	$(call stamp,$< flow/common/repair.tcl $(PORT_COMMON) $(PORT_SDC))

$(PORT)/repaired.odb: $(STAMPS)/repair.md5
	$(call port_stage,repair,INPUT=$(PORT)/cts.odb OUTPUT=$@ CORNERS="slow fast" $(PORT_OPENROAD) flow/common/repair.tcl)

# global route, antennas and fill
$(STAMPS)/global_route.md5: $(PORT)/repaired.odb FORCE
	$(call stamp,$< flow/common/global_route.tcl $(PORT_COMMON) $(PORT_SDC))

$(PORT)/global_route.odb: $(STAMPS)/global_route.md5
	$(call port_stage,global_route,INPUT=$(PORT)/repaired.odb OUTPUT=$@ $(PORT_OPENROAD) flow/common/global_route.tcl)

# detailed route
$(STAMPS)/detail_route.md5: $(PORT)/global_route.odb FORCE
	$(call stamp,$< flow/common/detail_route.tcl $(PORT_COMMON) $(PORT_SDC))

$(PORT)/routed.odb: $(STAMPS)/detail_route.md5
	$(call port_stage,detail_route,INPUT=$(PORT)/global_route.odb OUTPUT=$@ $(PORT_OPENROAD) flow/common/detail_route.tcl)

# timing ECO on the routed database, in two rounds: the second repairs on
# the wires of the first, whose new nets it saw only as estimates
PORT_ECO_SCRIPTS := flow/common/eco_extract.tcl flow/common/eco.tcl flow/common/fill.tcl \
  flow/common/eco_place.tcl flow/common/electrical.tcl flow/common/delay_cells.tcl flow/common/corner_spef.tcl

$(STAMPS)/eco.md5: $(PORT)/routed.odb FORCE
	$(call stamp,$< $(PORT_ECO_SCRIPTS) $(PORT_COMMON) $(PORT_SDC))

$(PORT)/eco.odb: $(STAMPS)/eco.md5
	$(call port_stage,eco_extract,INPUT=$(PORT)/routed.odb SPEF=$(PORT)/routed.spef CORNERS="slow fast" $(PORT_OPENROAD) flow/common/eco_extract.tcl)
	$(call port_stage,eco,INPUT=$(PORT)/routed.odb SPEF=$(PORT)/routed.spef OUTPUT=$@ CORNERS="slow fast" $(PORT_OPENROAD) flow/common/eco.tcl)

# The strict antenna deck reads the routed database's GDS while the first
# round runs, and the second round places a diode at each pin it marks, as at
# the top. In T16 the top's own diodes left two gates over 220 behind the
# bitmap bank's address pins, on nets that lie wholly inside the partition.
PORT_MARKS := $(PORT)/strict_marks
PORT_MARKS_CPUS ?= $(CPUS)

$(PORT_MARKS)/routed.def: $(PORT)/routed.odb flow/common/write_def.tcl
	@mkdir -p $(@D)
	$(call port_stage,routed_def,INPUT=$< OUTPUT=$@ $(PORT_OPENROAD) flow/common/write_def.tcl)

$(PORT_MARKS)/routed.gds: $(PORT_MARKS)/routed.def flow/common/gds.py
	$(call port_stage,routed_gds,taskset -c $(PORT_MARKS_CPUS) klayout -zz -r flow/common/gds.py -rd def_file=$< \
	  -rd lef_files="$(PORT_LEFS)" -rd gds_files="$(PORT_GDS)" -rd map_file=$(PLATFORM)/sg13g2.map \
	  -rd top=tpr_port -rd output=$@)

$(PORT_MARKS)/marks.txt: $(PORT_MARKS)/routed.gds flow/check/strict_antenna.py
	$(PYTHON) flow/check/strict_antenna.py --gds $< --top tpr_port --work $(PORT_MARKS)/deck \
	  --cpus "$(PORT_MARKS_CPUS)" --marks $@.new --marks-only
	mv $@.new $@

$(PORT)/strict_pins.txt: $(PORT_MARKS)/marks.txt $(PORT)/routed.odb flow/common/strict_pins.tcl flow/common/strict_diodes.tcl
	$(call port_stage,strict_pins,INPUT=$(PORT)/routed.odb MARKS=$< OUTPUT=$@ $(PORT_OPENROAD) flow/common/strict_pins.tcl)

$(STAMPS)/eco2.md5: $(PORT)/eco.odb $(PORT)/strict_pins.txt FORCE
	$(call stamp,$< $(PORT)/strict_pins.txt flow/common/strict_diodes.tcl $(PORT_ECO_SCRIPTS) $(PORT_COMMON) $(PORT_SDC))

$(PORT)/eco2.odb: $(STAMPS)/eco2.md5
	$(call port_stage,eco2_extract,INPUT=$(PORT)/eco.odb SPEF=$(PORT)/eco.spef CORNERS="slow fast" $(PORT_OPENROAD) flow/common/eco_extract.tcl)
	$(call port_stage,eco2,INPUT=$(PORT)/eco.odb SPEF=$(PORT)/eco.spef STRICT_PINS=$(PORT)/strict_pins.txt OUTPUT=$@ \
	  CORNERS="slow fast" $(PORT_OPENROAD) flow/common/eco.tcl)

# last electrical repair, on the second round's own wires
$(STAMPS)/electrical.md5: $(PORT)/eco2.odb FORCE
	$(call stamp,$< flow/port/electrical.tcl $(PORT_ECO_SCRIPTS) $(PORT_COMMON) $(PORT_SDC))

$(PORT)/electrical.odb: $(STAMPS)/electrical.md5
	$(call port_stage,electrical_extract,INPUT=$(PORT)/eco2.odb SPEF=$(PORT)/eco2.spef CORNERS="slow fast" $(PORT_OPENROAD) flow/common/eco_extract.tcl)
	$(call port_stage,electrical,INPUT=$(PORT)/eco2.odb SPEF=$(PORT)/eco2.spef OUTPUT=$@ \
	  CORNERS="slow fast" $(PORT_OPENROAD) flow/port/electrical.tcl)

# final database, netlist, DEF and parasitics
$(STAMPS)/finish.md5: $(PORT)/electrical.odb FORCE
	$(call stamp,$< flow/common/finish.tcl flow/common/corner_spef.tcl $(PORT_COMMON) $(PORT_SDC))

$(PORT)/final.odb: $(STAMPS)/finish.md5
	$(call port_stage,finish,INPUT=$(PORT)/electrical.odb OUTPUT_DIR=$(PORT) $(PORT_OPENROAD) flow/common/finish.tcl)

# The finish stage writes these beside the database. The recipe makes make
# read their new dates, so that the GDS is streamed again in the same run.
$(PORT)/final.v $(PORT)/final.def $(PORT)/final.spef: $(PORT)/final.odb
	@test -f $@

# GDS, with the kit's cell and SRAM layouts read in place
PORT_LEFS = $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(PORT_MACROS),$(SRAM_VIEWS)/lef/$(macro).lef)
PORT_GDS = $(PLATFORM)/gds/sg13g2_stdcell.gds $(foreach macro,$(PORT_MACROS),$(SRAM_VIEWS)/gds/$(macro).gds)

$(PORT)/final.gds: $(PORT)/final.def flow/common/gds.py
	$(call port_stage,gds,taskset -c $(CPUS) klayout -zz -r flow/common/gds.py -rd def_file=$< \
	  -rd lef_files="$(PORT_LEFS)" -rd gds_files="$(PORT_GDS)" -rd map_file=$(PLATFORM)/sg13g2.map \
	  -rd top=tpr_port -rd output=$@)

# Views for the top: the abstract and one Liberty view for each corner, each
# written in a session of its own. The hand-off views come from the routed
# database; the ones after the clock tree let the top start before the
# partition is routed. Placed views would not serve: their clock pins carry
# the whole unbuffered clock net (5.1 pF), which gave the top 6.2 ns of clock
# edge at clk_port and hold misses of 5.9 ns.
$(STAMPS)/views.md5: $(PORT)/final.odb $(PORT)/final.spef FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/port/views.tcl flow/common/timing_model.tcl $(PORT_COMMON) $(PORT_SDC))

$(PORT)/views/tpr_port.lef: $(STAMPS)/views.md5
	$(call port_stage,views_slow,INPUT=$(PORT)/final.odb SPEF=$(PORT)/final.spef VIEWS=$(PORT)/views CORNER=slow $(PORT_OPENROAD) flow/port/views.tcl)
	$(call port_stage,views_typ,INPUT=$(PORT)/final.odb SPEF=$(PORT)/final.spef VIEWS=$(PORT)/views CORNER=typ $(PORT_OPENROAD) flow/port/views.tcl)
	$(call port_stage,views_fast,INPUT=$(PORT)/final.odb SPEF=$(PORT)/final.spef VIEWS=$(PORT)/views CORNER=fast $(PORT_OPENROAD) flow/port/views.tcl)

$(PORT)/views/tpr_port_slow.lib $(PORT)/views/tpr_port_typ.lib $(PORT)/views/tpr_port_fast.lib: $(PORT)/views/tpr_port.lef

$(STAMPS)/views_cts.md5: $(PORT)/repaired.odb FORCE
	$(call stamp,$< flow/port/views.tcl flow/common/timing_model.tcl $(PORT_COMMON) $(PORT_SDC))

$(PORT)/views_cts/tpr_port.lef: $(STAMPS)/views_cts.md5
	$(call port_stage,views_cts_slow,INPUT=$(PORT)/repaired.odb VIEWS=$(PORT)/views_cts CORNER=slow $(PORT_OPENROAD) flow/port/views.tcl)
	$(call port_stage,views_cts_typ,INPUT=$(PORT)/repaired.odb VIEWS=$(PORT)/views_cts CORNER=typ $(PORT_OPENROAD) flow/port/views.tcl)
	$(call port_stage,views_cts_fast,INPUT=$(PORT)/repaired.odb VIEWS=$(PORT)/views_cts CORNER=fast $(PORT_OPENROAD) flow/port/views.tcl)

$(PORT)/views_cts/tpr_port_slow.lib $(PORT)/views_cts/tpr_port_typ.lib $(PORT)/views_cts/tpr_port_fast.lib: $(PORT)/views_cts/tpr_port.lef

# layout picture
$(PORT)/tpr_port.png: $(PORT)/final.def flow/port/picture.py
	$(call port_stage,picture,taskset -c $(CPUS) klayout -zz -r flow/port/picture.py \
	  -rd def_file=$(PORT)/final.def -rd image=$@)

# floorplan and scan targets
$(PORT)/reports/targets.txt: $(PORT)/placed.odb $(PORT)/scan.odb flow/check/targets.tcl $(PORT_COMMON)
	$(call port_stage,targets,PLACED=$(PORT)/placed.odb FLOORPLAN=$(PORT)/scan.odb OUTPUT=$@.new \
	  $(PORT_OPENROAD) flow/check/targets.tcl)
	mv $@.new $@

# Constraints and taps before routing. A run empties its folder, so it has
# its own.
early: $(PORT)/placed.odb
	signoff run signoff/tpr_port.toml --early $(PORT)/placed.odb --out $(PORT)/early

# CI: the partition through global placement, held to its constraints,
# macros and supplies, then signoff's early checks on that database.
ci-flow: $(PORT)/global_place.odb
	$(call port_stage,ci_flow,INPUT=$(PORT)/global_place.odb $(PORT_OPENROAD) flow/check/ci_flow.tcl)

ci-early: $(PORT)/global_place.odb
	signoff run signoff/tpr_port.toml --early $(PORT)/global_place.odb --out $(PORT)/early_ci

# Continuous integration: the bench with its mutants at both levels, the
# partition through placement held to its gates and targets, and signoff's
# early checks on every level.
ci:
	signoff run signoff/tpr_top.toml --only lock,design,bench,coverage,mutants --out build/ci/tpr_top
	signoff run signoff/tpr_port.toml --only lock,design,bench --out build/ci/tpr_port
	$(MAKE) reset-check
	$(MAKE) port-bench
	$(MAKE) ci-flow port-check
	$(MAKE) ci-early
	$(MAKE) top-early

# Sign-off: every level from its RTL to GDS, the command on each, then the
# project's own checks across the hierarchy. Hours, so outside CI. Each run
# writes its figures to runs/signoff.csv, to be committed with the run.
# A failing check does not stop the ones after it; the target fails at the
# end if any did. A failed top stage stops it, since the top's sign-off would
# then read the last build's files.
# The top is placed and routed while the partition routes, on the
# partition's clock-tree views, and takes its hand-off views at the ECO,
# while the partition's own sign-off runs. Two jobs at each level let the
# strict antenna deck read the routed GDS while the first ECO round runs. The checks that
# read only the flow's netlists and GDS run beside the top's sign-off on
# cores of their own; flat timing and the clock trees read the parasitics
# that the sign-off run extracts, so they come after it, five sessions at once.
SIGNOFF_CPUS ?= 0-10
SIGNOFF_JOBS ?= 11
SIGNOFF_CHECK_CPUS ?= 11-14
SIGNOFF_FLAT_JOBS ?= 5
SIGNOFF_PORT_CPUS ?= 0-4
SIGNOFF_MARKS_CPUS ?= 5-8

signoff:
	$(MAKE) port-views-cts
	$(MAKE) -j2 port PORT_MARKS_CPUS=$(SIGNOFF_MARKS_CPUS) & partition=$$!; \
	$(MAKE) top-route || { wait $$partition; exit 1; }; \
	wait $$partition
	status=0; \
	taskset -c $(SIGNOFF_PORT_CPUS) signoff run signoff/tpr_port.toml --record --out build/signoff/tpr_port & partition=$$!; \
	$(MAKE) -j2 top STRICT_MARKS_CPUS=$(SIGNOFF_MARKS_CPUS) || { wait $$partition; exit 1; }; \
	$(MAKE) -k scan-shift reset-sim strict-antenna CHECK_CPUS=$(SIGNOFF_CHECK_CPUS) & checks=$$!; \
	taskset -c $(SIGNOFF_CPUS) signoff run signoff/tpr_top.toml --record -j $(SIGNOFF_JOBS) \
	  --out build/signoff/tpr_top || status=1; \
	wait $$checks || status=1; \
	wait $$partition || status=1; \
	$(MAKE) -k -j$(SIGNOFF_FLAT_JOBS) flat-timing clock-tree FLAT_CPUS=$(SIGNOFF_CPUS),$(SIGNOFF_CHECK_CPUS) \
	  FLAT_THREADS=3 || status=1; \
	exit $$status

# The bound assertions (session reset, registered completion at COMMIT, no
# bitmap forwarding), bound into every partition over all bench runs; the
# sign-off bench may not reach inside the design.
reset-check:
	$(PYTHON) tests/reset_check.py --cpus $(CPUS) --work build/reset_check

# The partition alone, with the core side played by the bench
port-bench:
	$(PYTHON) tests/port_bench.py --cpus $(CPUS) --work build/port_bench

# outside the flow
model:
	$(MAKE) -C proto

bench:
	signoff run signoff/tpr_top.toml --only lock,design,bench --out build/signoff_bench

clean-port:
	rm -rf $(PORT)

FORCE:

include flow/top.mk
include flow/check/checks.mk
include flow/check/timing.mk
include flow/handoff.mk
include flow/check/restart.mk
