# Implementation flow on OpenROAD-flow-scripts

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
FLOW_BUILD ?= $(CURDIR)/build/flow
FLOW_VARIANT ?= base

# Pin the thread count
# Placement results depend on the number of threads, and a fixed count makes runs repeat.
# Release 1.3's detailed route ran 2 h 13 min at 8 threads (run 18, 731% of a core) and
# 1 h 31 min at 12 (run 20). The flow's stages run one at a time and the checks only after
# them, so the flow uses 14 of the build machine's 15 cores; one detailed route at 12 threads
# held 26 to 30 GB of the 47.
FLOW_THREADS = 14

# DFFHQx4 has no scan twin, so it is barred in synthesis and every flop maps to DFFHQN.
# The platform sets DONT_USE_CELLS itself, so the list must come from the command line.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

FLOW_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_BUILD) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

FLOW_RESULTS = $(FLOW_BUILD)/results/asap7/shiraz_wdb/$(FLOW_VARIANT)
PLACED_ODB = $(FLOW_RESULTS)/3_place.odb

FLOW_IMAGE = $(FLOW_BUILD)/shiraz_wdb_place.png
FINAL_ODB = $(FLOW_RESULTS)/6_final.odb
FINAL_IMAGE = $(FLOW_BUILD)/shiraz_wdb_final.png

.PHONY: synth floorplan place check-floorplan place-image flow-clean-floorplan flow-clean-place
.PHONY: cts route final lane-report final-image

synth:
	$(FLOW_MAKE) synth

floorplan:
	$(FLOW_MAKE) floorplan

place:
	$(FLOW_MAKE) place

check-floorplan: place
	$(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

place-image: place
	$(PYTHON_EXE) flow/layout_image.py $(PLACED_ODB) $(FLOW_IMAGE)

# Clock tree, routing and the final GDS
# Each target rebuilds only the stages whose inputs or hook scripts changed.
cts: place
	$(FLOW_MAKE) cts

route: cts
	$(FLOW_MAKE) route

final: route
	$(FLOW_MAKE) finish

# Read the lanes at SS and at FF, one corner a session
lane-report: final
	for corner in slow fast; do \
	  $(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/lane_report.tcl RUN_LOG_NAME_STEM=lanes_$$corner \
	    LANE_CORNER=$$corner LANE_DB=$(FINAL_ODB) LANE_SPEF=$(FLOW_RESULTS)/6_final.spef || exit 1; \
	done

final-image: final
	$(PYTHON_EXE) flow/layout_image.py $(FINAL_ODB) $(FINAL_IMAGE)

# Restart from a stage whose scripts changed
flow-clean-floorplan:
	$(FLOW_MAKE) clean_floorplan clean_place

flow-clean-place:
	$(FLOW_MAKE) clean_place

# IR feed points
# Sign-off feeds each supply where the top's M8 is assumed to cross the M7 straps, which the floorplan fixes.
.PHONY: ir-sources
ir-sources: floorplan
	DATABASE=$(FLOW_RESULTS)/2_floorplan.odb SOURCES=signoff/shiraz_wdb.sources.toml \
	  openroad -exit -no_init -threads 2 flow/ir_sources.tcl

# Hand-off views
# GDS, netlist and SPEF come from the final stage, named for the release. The flow and sign-off extract the
# parasitics once with the kit's single set of rules and time every corner on them, so one SPEF serves SS and
# FF, and the timing views are written on it. The Liberty models (SS, TT, FF), each mode's SDC and the abstract
# LEF come from flow/handoff.tcl, the lane table from scripts/lane_skew.tcl whether or not every lane passes.
# flow/handoff_check.tcl then reads every view back and compares the models with the routed block.
HANDOFF_DIR = $(CURDIR)/build/handoff
RELEASE ?= 1_3
RELEASE_NAME = shiraz_wdb_$(RELEASE)
HANDOFF_RESULTS = $(FLOW_RESULTS)

.PHONY: handoff
handoff: final
	rm -rf $(HANDOFF_DIR) build/scripts/lane_skew.txt
	mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF_DIR)/$(RELEASE_NAME).gds
	cp $(HANDOFF_RESULTS)/6_final.v $(HANDOFF_DIR)/$(RELEASE_NAME).v
	cp $(HANDOFF_RESULTS)/6_final.spef $(HANDOFF_DIR)/$(RELEASE_NAME).spef
	HANDOFF=$(HANDOFF_DIR) DATABASE=$(HANDOFF_RESULTS)/6_final.odb SPEF=$(HANDOFF_RESULTS)/6_final.spef \
	  openroad -exit -no_init -threads 4 flow/handoff.tcl
	-$(MAKE) --no-print-directory lane-skew DATABASE=$(HANDOFF_RESULTS)/6_final.odb SPEF=$(HANDOFF_RESULTS)/6_final.spef
	cp build/scripts/lane_skew.txt $(HANDOFF_DIR)/shiraz_wdb_lanes.txt
	HANDOFF=$(HANDOFF_DIR) RELEASE=$(RELEASE) DATABASE=$(HANDOFF_RESULTS)/6_final.odb \
	  openroad -exit -no_init -threads 4 flow/handoff_check.tcl
	ls -l $(HANDOFF_DIR)
