# tpr_top stages through placement, against the partition's abstract.
# Included by the project Makefile, whose stamp macro it uses.

TOP := build/tpr_top
TOP_SDC := constraints/tpr_top.sdc
TOP_RTL := $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/top/*.sv))
# Every wrapper in rtl/lib names its macro, so synthesis reads all four.
TOP_SYNTH_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist $(PORT_MACROS)
TOP_COMMON := flow/common/platform.tcl flow/common/session.tcl flow/top/settings.tcl flow/top/load.tcl
TOP_STAMPS := $(TOP)/stamps
TOP_THREADS ?= 6
TOP_CPUS ?= 9-14

# The partition's abstract and timing views come from its own flow. They
# are read, never remade from here: a stamp fails if one is missing, so a
# top run cannot start the partition's stages. The top is placed, given its
# trees and routed against the views of the partition's clock-tree stage,
# so that it can start while the partition routes; its ECO rounds, finish
# and sign-off time it against the hand-off views of the routed partition.
# Both abstracts carry the partition's pins and obstruct its whole outline,
# so they are the same file.
PORT_VIEWS ?= $(PORT)/views
TOP_PLAN_VIEWS ?= $(PORT)/views_cts
TOP_PORT_VIEWS := $(TOP_PLAN_VIEWS)/tpr_port.lef $(TOP_PLAN_VIEWS)/tpr_port_slow.lib
# Every stage that times or places by timing follows the partition's slow
# view, since the floorplan alone does not change with it.
TOP_PLAN_TIMING := $(TOP_PLAN_VIEWS)/tpr_port_slow.lib
TOP_PORT_TIMING := $(PORT_VIEWS)/tpr_port_slow.lib

TOP_SESSION = THREADS=$(TOP_THREADS) SDC=$(TOP_SDC) REPORTS=$(TOP)/reports LEVEL=flow/top \
  taskset -c $(TOP_CPUS) openroad -no_init -exit -threads $(TOP_THREADS)
TOP_PLAN_OPENROAD = PORT_VIEWS=$(TOP_PLAN_VIEWS) $(TOP_SESSION)
TOP_OPENROAD = PORT_VIEWS=$(PORT_VIEWS) $(TOP_SESSION)

define top_stage
	@mkdir -p $(TOP)/logs $(TOP)/reports
	@echo "tpr_top $(1)"
	@$(2) > $(TOP)/logs/$(1).log 2>&1 || { tail -n 40 $(TOP)/logs/$(1).log; exit 1; }
endef

.PHONY: top top-synth top-floorplan top-pdn top-global-place top-place top-scan top-cts top-repair \
  top-global-route top-route top-eco top-eco2 top-eco3 top-finish top-gds top-picture top-early clean-top

top: top-gds top-picture
top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-pdn: $(TOP)/pdn.odb
top-global-place: $(TOP)/global_place.odb
top-place: $(TOP)/placed.odb
top-scan: $(TOP)/scan.odb
top-cts: $(TOP)/cts.odb
top-repair: $(TOP)/repaired.odb
top-global-route: $(TOP)/global_route.odb
top-route: $(TOP)/routed.odb
top-eco: $(TOP)/eco.odb
top-eco2: $(TOP)/eco2.odb
top-eco3: $(TOP)/eco3.odb
top-finish: $(TOP)/final.odb
top-gds: $(TOP)/final.gds
top-picture: $(TOP)/tpr_top.png

# synthesis
# The partition is a black box here: its RTL gives only its ports.
$(TOP_STAMPS)/synth.md5: FORCE
	$(call stamp,$(TOP_RTL) $(wildcard rtl/port/*.sv) flow/common/synth.tcl flow/common/platform.tcl flow/common/cell_count.py)

$(TOP)/synth.v: $(TOP_STAMPS)/synth.md5
	$(call top_stage,synth,SYNTH_TOP=tpr_top SYNTH_OUTPUT=$@ SYNTH_REPORTS=$(TOP)/reports/synth \
	  SYNTH_MACROS="$(TOP_SYNTH_MACROS)" SYNTH_BLACKBOXES=tpr_port SYNTH_PARAMETERS= \
	  SYNTH_FILES="$(TOP_RTL) $(sort $(wildcard rtl/port/*.sv))" \
	  SYNTH_PERIOD_PS=8333 TMPDIR=/tmp taskset -c $(TOP_CPUS) yosys -c flow/common/synth.tcl)
	$(PYTHON) flow/common/cell_count.py $(TOP)/reports/synth/stat.txt tpr_top | tee $(TOP)/cells.txt

# floorplan, with scan flops in place
$(TOP_STAMPS)/floorplan.md5: $(TOP)/synth.v FORCE
	$(call stamp,$< $(TOP_PORT_VIEWS) flow/top/floorplan.tcl $(TOP_COMMON) $(TOP_SDC))

$(TOP)/floorplan.odb: $(TOP_STAMPS)/floorplan.md5
	$(call top_stage,floorplan,NETLIST=$(TOP)/synth.v OUTPUT=$@ $(TOP_PLAN_OPENROAD) flow/top/floorplan.tcl)

# power grid
$(TOP_STAMPS)/pdn.md5: $(TOP)/floorplan.odb FORCE
	$(call stamp,$< flow/top/pdn.tcl $(TOP_COMMON))

$(TOP)/pdn.odb: $(TOP_STAMPS)/pdn.md5
	$(call top_stage,pdn,INPUT=$(TOP)/floorplan.odb OUTPUT=$@ $(TOP_PLAN_OPENROAD) flow/top/pdn.tcl)

# global placement and the top's scan chains
$(TOP_STAMPS)/global_place.md5: $(TOP)/pdn.odb FORCE
	$(call stamp,$< $(TOP_PLAN_TIMING) flow/top/global_place.tcl flow/common/scan_chains.tcl $(TOP_COMMON) $(TOP_SDC))

$(TOP)/global_place.odb: $(TOP_STAMPS)/global_place.md5
	$(call top_stage,global_place,INPUT=$(TOP)/pdn.odb OUTPUT=$@ $(TOP_PLAN_OPENROAD) flow/top/global_place.tcl)

# repair and detailed placement
$(TOP_STAMPS)/detail_place.md5: $(TOP)/global_place.odb FORCE
	$(call stamp,$< $(TOP_PLAN_TIMING) flow/top/detail_place.tcl $(TOP_COMMON) $(TOP_SDC))

$(TOP)/placed.odb: $(TOP_STAMPS)/detail_place.md5
	$(call top_stage,detail_place,INPUT=$(TOP)/global_place.odb OUTPUT=$@ DEF=$(TOP)/placed.def \
	  $(TOP_PLAN_OPENROAD) flow/top/detail_place.tcl)

# The top's scan chains, stitched by location once the cells are legal.
# Stitching adds no cells, so the database stays legal.
$(TOP_STAMPS)/scan.md5: $(TOP)/placed.odb FORCE
	$(call stamp,$< flow/top/scan.tcl flow/common/scan_chains.tcl $(TOP_COMMON))

$(TOP)/scan.odb: $(TOP_STAMPS)/scan.md5
	$(call top_stage,scan,INPUT=$(TOP)/placed.odb OUTPUT=$@ $(TOP_PLAN_OPENROAD) flow/top/scan.tcl)

# clock trees
$(TOP_STAMPS)/cts.md5: $(TOP)/scan.odb FORCE
	$(call stamp,$< $(TOP_PLAN_TIMING) flow/top/cts.tcl flow/top/trunk.tcl flow/top/clock_fanout.tcl flow/common/electrical.tcl $(TOP_COMMON) $(TOP_SDC))

$(TOP)/cts.odb: $(TOP_STAMPS)/cts.md5
	$(call top_stage,cts,INPUT=$(TOP)/scan.odb OUTPUT=$@ $(TOP_PLAN_OPENROAD) flow/top/cts.tcl)

# timing repair on the trees, both corners
$(TOP_STAMPS)/repair.md5: $(TOP)/cts.odb $(TOP_PLAN_VIEWS)/tpr_port_fast.lib FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/common/repair.tcl flow/common/delay_cells.tcl $(TOP_COMMON) $(TOP_SDC))

$(TOP)/repaired.odb: $(TOP_STAMPS)/repair.md5
	$(call top_stage,repair,INPUT=$(TOP)/cts.odb OUTPUT=$@ CORNERS="slow fast" $(TOP_PLAN_OPENROAD) flow/common/repair.tcl)

# global route, antennas and fill
$(TOP_STAMPS)/global_route.md5: $(TOP)/repaired.odb FORCE
	$(call stamp,$< $(TOP_PLAN_TIMING) flow/common/global_route.tcl flow/top/edge_diodes.tcl $(TOP_COMMON) $(TOP_SDC))

$(TOP)/global_route.odb: $(TOP_STAMPS)/global_route.md5
	$(call top_stage,global_route,INPUT=$(TOP)/repaired.odb OUTPUT=$@ $(TOP_PLAN_OPENROAD) flow/common/global_route.tcl)

# detailed route
$(TOP_STAMPS)/detail_route.md5: $(TOP)/global_route.odb FORCE
	$(call stamp,$< $(TOP_PLAN_TIMING) flow/common/detail_route.tcl $(TOP_COMMON) $(TOP_SDC))

$(TOP)/routed.odb: $(TOP_STAMPS)/detail_route.md5
	$(call top_stage,detail_route,INPUT=$(TOP)/global_route.odb OUTPUT=$@ $(TOP_PLAN_OPENROAD) flow/common/detail_route.tcl)

# timing ECO on the routed database, both corners, in three rounds: each
# repairs on the wires of the one before, whose new nets it saw only as
# estimates. In T14 the second round's own fanout buffer left one path at
# -0.247 ns, so a third round follows it.
TOP_ECO_SCRIPTS := flow/common/eco_extract.tcl flow/common/eco.tcl flow/top/eco_clock.tcl flow/top/clock_fanout.tcl flow/top/drivers.tcl \
  flow/common/delay_cells.tcl flow/common/electrical.tcl flow/common/eco_place.tcl flow/common/fill.tcl flow/common/corner_spef.tcl

$(TOP_STAMPS)/eco.md5: $(TOP)/routed.odb FORCE
	$(call stamp,$< $(PORT_VIEWS)/tpr_port.lef $(TOP_PORT_TIMING) $(PORT_VIEWS)/tpr_port_fast.lib $(TOP_ECO_SCRIPTS) $(TOP_COMMON) $(TOP_SDC))

$(TOP)/eco.odb: $(TOP_STAMPS)/eco.md5
	$(call top_stage,eco_extract,INPUT=$(TOP)/routed.odb SPEF=$(TOP)/routed.spef $(TOP_OPENROAD) flow/common/eco_extract.tcl)
	$(call top_stage,eco,INPUT=$(TOP)/routed.odb SPEF=$(TOP)/routed.spef OUTPUT=$@ CORNERS="slow fast" $(TOP_OPENROAD) flow/common/eco.tcl)

# The strict antenna deck reads the routed database's GDS while the first
# round runs, and the second round places a diode at each pin it marks.
STRICT_MARKS := $(TOP)/strict_marks
STRICT_MARKS_CPUS ?= $(CHECK_CPUS)

$(STRICT_MARKS)/routed.def: $(TOP)/routed.odb flow/common/write_def.tcl
	@mkdir -p $(@D)
	$(call top_stage,routed_def,INPUT=$< OUTPUT=$@ $(TOP_OPENROAD) flow/common/write_def.tcl)

$(STRICT_MARKS)/routed.gds: $(STRICT_MARKS)/routed.def $(PORT)/final.gds flow/common/gds.py
	$(call top_stage,routed_gds,taskset -c $(STRICT_MARKS_CPUS) klayout -zz -r flow/common/gds.py -rd def_file=$< \
	  -rd lef_files="$(TOP_LEFS)" -rd gds_files="$(TOP_GDS)" -rd map_file=$(PLATFORM)/sg13g2.map \
	  -rd top=tpr_top -rd output=$@)

$(STRICT_MARKS)/marks.txt: $(STRICT_MARKS)/routed.gds flow/check/strict_antenna.py
	$(PYTHON) flow/check/strict_antenna.py --gds $< --top tpr_top --work $(STRICT_MARKS)/deck \
	  --cpus "$(STRICT_MARKS_CPUS)" --marks $@.new --marks-only
	mv $@.new $@

$(TOP)/strict_pins.txt: $(STRICT_MARKS)/marks.txt $(TOP)/routed.odb flow/common/strict_pins.tcl flow/common/strict_diodes.tcl
	$(call top_stage,strict_pins,INPUT=$(TOP)/routed.odb MARKS=$< OUTPUT=$@ $(TOP_OPENROAD) flow/common/strict_pins.tcl)

$(TOP_STAMPS)/eco2.md5: $(TOP)/eco.odb $(TOP)/strict_pins.txt FORCE
	$(call stamp,$< $(TOP)/strict_pins.txt flow/common/strict_diodes.tcl $(PORT_VIEWS)/tpr_port.lef $(TOP_PORT_TIMING) $(PORT_VIEWS)/tpr_port_fast.lib $(TOP_ECO_SCRIPTS) $(TOP_COMMON) $(TOP_SDC))

$(TOP)/eco2.odb: $(TOP_STAMPS)/eco2.md5
	$(call top_stage,eco2_extract,INPUT=$(TOP)/eco.odb SPEF=$(TOP)/eco.spef $(TOP_OPENROAD) flow/common/eco_extract.tcl)
	$(call top_stage,eco2,INPUT=$(TOP)/eco.odb SPEF=$(TOP)/eco.spef STRICT_PINS=$(TOP)/strict_pins.txt OUTPUT=$@ \
	  CORNERS="slow fast" $(TOP_OPENROAD) flow/common/eco.tcl)

$(TOP_STAMPS)/eco3.md5: $(TOP)/eco2.odb FORCE
	$(call stamp,$< $(PORT_VIEWS)/tpr_port.lef $(TOP_PORT_TIMING) $(PORT_VIEWS)/tpr_port_fast.lib $(TOP_ECO_SCRIPTS) $(TOP_COMMON) $(TOP_SDC))

$(TOP)/eco3.odb: $(TOP_STAMPS)/eco3.md5
	$(call top_stage,eco3_extract,INPUT=$(TOP)/eco2.odb SPEF=$(TOP)/eco2.spef $(TOP_OPENROAD) flow/common/eco_extract.tcl)
	$(call top_stage,eco3,INPUT=$(TOP)/eco2.odb SPEF=$(TOP)/eco2.spef OUTPUT=$@ CORNERS="slow fast" $(TOP_OPENROAD) flow/common/eco.tcl)

# final database, netlist, DEF and parasitics
# TOP_FINISH_FROM=routed finishes the routed database without the ECO stages.
TOP_FINISH_FROM ?= eco3
TOP_FINISH_INPUT := $(TOP)/$(TOP_FINISH_FROM).odb

$(TOP_STAMPS)/finish.md5: $(TOP_FINISH_INPUT) FORCE
	$(call stamp,$< $(TOP_PORT_TIMING) flow/common/finish.tcl flow/common/corner_spef.tcl $(TOP_COMMON) $(TOP_SDC))

$(TOP)/final.odb: $(TOP_STAMPS)/finish.md5
	$(call top_stage,finish,INPUT=$(TOP_FINISH_INPUT) OUTPUT_DIR=$(TOP) $(TOP_OPENROAD) flow/common/finish.tcl)

# The finish stage writes these beside the database. The recipe makes make
# read their new dates, so that the GDS is streamed again in the same run.
$(TOP)/final.v $(TOP)/final.def $(TOP)/final.spef: $(TOP)/final.odb
	@test -f $@

# GDS, with the partition's own GDS in place of its abstract
TOP_LEFS = $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
  $(SRAM_VIEWS)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(PORT_VIEWS)/tpr_port.lef
TOP_GDS = $(PORT)/final.gds $(PLATFORM)/gds/sg13g2_stdcell.gds $(SRAM_VIEWS)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds

$(TOP)/final.gds: $(TOP)/final.def $(PORT)/final.gds flow/common/gds.py
	$(call top_stage,gds,taskset -c $(TOP_CPUS) klayout -zz -r flow/common/gds.py -rd def_file=$< \
	  -rd lef_files="$(TOP_LEFS)" -rd gds_files="$(TOP_GDS)" -rd map_file=$(PLATFORM)/sg13g2.map \
	  -rd top=tpr_top -rd output=$@)

# layout picture
$(TOP)/tpr_top.png: $(TOP)/final.def flow/top/picture.py
	$(call top_stage,picture,taskset -c $(TOP_CPUS) klayout -zz -r flow/top/picture.py \
	  -rd def_file=$(TOP)/final.def -rd port_lef=$(PORT_VIEWS)/tpr_port.lef -rd image=$@)

# Constraints before layout, on the synthesized netlist. A run empties its
# folder, so it has its own.
top-early: $(TOP)/synth.v
	signoff run signoff/tpr_top.toml --early $(TOP)/synth.v --out $(TOP)/early

clean-top:
	rm -rf $(TOP)
