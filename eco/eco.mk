# ECO 1: ERROR_CAUSE write-one-to-clear on release 1.1's routed database

ECO_DIR = $(BUILD)/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = eco/rtl.patch $(wildcard eco/tb.patch)
ECO_CONFIG = signoff/shiraz_wdb_eco1.toml

.PHONY: eco-src eco-lint eco-bench

# Copy the released RTL and testbench, and apply the patches
eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb sim $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done

# Lint the patched RTL
eco-lint: eco-src
	verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ps/1ps --top-module shiraz_wdb scripts/lint.vlt \
	  $(ECO_SRC)/sim/fakeregfile_128x64.sv $(ECO_SRC)/sim/fakeregfile_64x64.sv \
	  $$(ls $(ECO_SRC)/rtl/*.sv | grep -v /shiraz_wdb.sv) $(ECO_SRC)/rtl/shiraz_wdb.sv $(CELL_MODELS)

# Run every testbench run on the patched copy
eco-bench: eco-src
	bash $(ECO_SRC)/tb/run.sh
