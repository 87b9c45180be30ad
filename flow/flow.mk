# Implementation flow on OpenROAD-flow-scripts

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
FLOW_BUILD ?= $(CURDIR)/build/flow
FLOW_VARIANT ?= base

# Pin the thread count
# Placement results depend on the number of threads, and a fixed count makes runs repeat.
FLOW_THREADS = 8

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

.PHONY: synth floorplan place check-floorplan place-image flow-clean-floorplan flow-clean-place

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

# Restart from a stage whose scripts changed
flow-clean-floorplan:
	$(FLOW_MAKE) clean_floorplan clean_place

flow-clean-place:
	$(FLOW_MAKE) clean_place
