# Shiraz-WDB build

SHELL := /bin/bash
export TMPDIR := /tmp
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

BUILD ?= build
SIGNOFF_CONFIG := signoff/shiraz_wdb.toml
RTL := $(filter-out rtl/shiraz_wdb.sv,$(wildcard rtl/*.sv)) rtl/shiraz_wdb.sv
CELL_MODELS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)

.PHONY: all lint bench model signoff-ci signoff-early signoff ci power-groups clean

all: bench

# Lint the RTL with the macro models
lint:
	verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ps/1ps --top-module shiraz_wdb scripts/lint.vlt \
	  sim/fakeregfile_128x64.sv sim/fakeregfile_64x64.sv $(RTL) $(CELL_MODELS)

# Run every testbench run
bench:
	bash tb/run.sh

# Model-check the slot protocol (outside CI)
model:
	bash model/run.sh

include flow/flow.mk
include scripts/checks.mk

# Sign-off groups that CI runs on every landing
signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/ci

signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) -j 8

ci: lint signoff-ci place check-floorplan signoff-early

# Every level from a clean checkout to GDS, then the sign-off run beside the project's own checks and the
# hand-off views
# The own checks and the hand-off steps read the final database alone and write only under build/scripts and
# build/handoff, so they run beside sign-off; their output is in build/signoff/checks.log.
SIGNOFF_FLAGS ?= --record
SIGNOFF_JOBS ?= 6

signoff: final ir-sources
	mkdir -p $(BUILD)/signoff
	{ $(MAKE) --no-print-directory own-checks || failed=1; \
	  $(MAKE) --no-print-directory handoff || failed=1; exit $${failed:-0}; } > $(BUILD)/signoff/checks.log 2>&1 & \
	checks=$$!; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(BUILD)/signoff/shiraz_wdb.log 2>&1 || status=$$?; \
	wait $$checks || status=$$?; \
	tail -n 40 $(BUILD)/signoff/shiraz_wdb.log; \
	grep -h "OWN CHECKS\|HANDOFF CHECK" $(BUILD)/signoff/checks.log; \
	exit $${status:-0}

# Power by group (SRAMs, flops, clock network, other cells, leakage) from the power analysis of
# the last sign-off run, for the integration notes
power-groups:
	python3 scripts/power_groups.py $(BUILD)/signoff/shiraz_wdb

clean:
	rm -rf $(BUILD)/*
