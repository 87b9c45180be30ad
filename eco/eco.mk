# ECO 1: ERROR_CAUSE write-one-to-clear on release 1.1's routed database

ECO_DIR = $(BUILD)/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = eco/rtl.patch $(wildcard eco/tb.patch)
ECO_CONFIG = signoff/shiraz_wdb_eco1.toml

.PHONY: eco-src eco-lint eco-bench eco-signoff-ci
eco-src: $(ECO_SRC)/patched

$(ECO_SRC)/patched: $(ECO_PATCHES) $(wildcard rtl/*.sv tb/* sim/*.sv)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb sim $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	touch $@

# Lint the patched RTL
eco-lint: eco-src
	verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ps/1ps --top-module shiraz_wdb scripts/lint.vlt \
	  $(ECO_SRC)/sim/fakeregfile_128x64.sv $(ECO_SRC)/sim/fakeregfile_64x64.sv \
	  $$(ls $(ECO_SRC)/rtl/*.sv | grep -v /shiraz_wdb.sv) $(ECO_SRC)/rtl/shiraz_wdb.sv $(CELL_MODELS)

# Run every testbench run on the patched copy
eco-bench: eco-src
	bash $(ECO_SRC)/tb/run.sh

# Sign-off groups that CI runs on the patched copy
eco-signoff-ci: eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench -j 8 --out $(BUILD)/signoff/ci_eco1

# Synthesise the patched RTL with the flow's own settings
ECO_VARIANT = eco1
ECO_FLOW_MAKE = $(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=$(ECO_VARIANT),$(FLOW_MAKE))
ECO_RESULTS = $(FLOW_BUILD)/results/asap7/shiraz_wdb/$(ECO_VARIANT)

.PHONY: eco-synth
eco-synth: eco-src
	$(ECO_FLOW_MAKE) VERILOG_FILES="$$(ls $(abspath $(ECO_SRC))/rtl/*.sv | sort | tr '\n' ' ')" synth

# Apply the ECO to release 1.1's routed database, then write the final views and GDS
# The ECO writes the fill stage's database of its own flow variant, whose final report and GDS steps are the
# flow's own.
ECO_LOGS = $(FLOW_BUILD)/logs/asap7/shiraz_wdb/$(ECO_VARIANT)
ECO_REPORTS = $(FLOW_BUILD)/reports/asap7/shiraz_wdb/$(ECO_VARIANT)
ECO_ODB = $(ECO_RESULTS)/6_final.odb

.PHONY: eco eco-image
eco: final
	$(MAKE) --no-print-directory $(ECO_ODB)

$(FINAL_ODB): ;

$(ECO_ODB): $(FINAL_ODB) eco/eco1.tcl eco/eco_route.tcl eco/eco_check.tcl eco/eco_confirm.tcl eco/eco_timing.tcl
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	set -o pipefail; START_DB=$(FINAL_ODB) ECO_DB=$(ECO_RESULTS)/6_1_fill.odb ECO_REPORTS=$(ECO_REPORTS) \
	  NUM_CORES=$(FLOW_THREADS) openroad -exit -no_init -threads $(FLOW_THREADS) eco/eco1.tcl 2>&1 | tee $(ECO_LOGS)/eco1.log
	cp $(FLOW_RESULTS)/6_1_fill.sdc $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/
	$(ECO_FLOW_MAKE) do-6_report do-gds
	set -o pipefail; DATABASE=$@ SPEF=$(ECO_RESULTS)/6_final.spef openroad -exit -no_init -threads 4 \
	  eco/eco_timing.tcl | tee $(ECO_LOGS)/eco1_timing.log || { rm -f $@; exit 1; }

ECO_CELLS = eco_cause_* u_ahb/cause_clear_* u_counters/cause_clear_*

eco-image: eco
	$(PYTHON_EXE) flow/layout_image.py $(ECO_ODB) $(FLOW_BUILD)/shiraz_wdb_eco1.png --highlight $(ECO_CELLS)
	$(PYTHON_EXE) flow/layout_image.py $(ECO_ODB) $(FLOW_BUILD)/shiraz_wdb_eco1_west.png --highlight $(ECO_CELLS) \
	  --width 600 --window 0 15 30 80
