# Project's own sign-off scripts

# The timing and utilization scripts judge DATABASE, or else the latest stage that the flow has written.
# The reset check runs on the RTL and on the final netlist, and the scan flush on the final database.
OWN_FINAL_ODB = $(or $(DATABASE),$(FLOW_RESULTS)/6_final.odb)
OWN_OPENROAD = openroad -exit -no_init -threads 4
OWN_CHECKS = reset-xcheck scan-flush clock-report lane-skew utilization hold-classes

.PHONY: $(OWN_CHECKS) own-checks

# Simulate both resets in four states, and look for unknown control outputs
reset-xcheck:
	bash scripts/reset_xcheck.sh rtl
	bash scripts/reset_xcheck.sh $(OWN_FINAL_ODB)

# Shift a pattern through every scan chain of the final netlist
scan-flush:
	bash scripts/scan_flush.sh $(OWN_FINAL_ODB)

# Measure clock insertion, skew and port registers at SS and FF
clock-report:
	$(OWN_OPENROAD) scripts/clock_report.tcl

# Tabulate data-to-wdclk skew per lane at SS and FF
lane-skew:
	$(OWN_OPENROAD) scripts/lane_skew.tcl

# Measure utilization over the L and the SLVT share
utilization:
	$(OWN_OPENROAD) scripts/utilization.tcl

# Count the hold buffers that neither corner needs at the hold target
hold-classes:
	$(OWN_OPENROAD) scripts/hold_classes.tcl

# Run every check, and fail at the end if any failed
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASS: $(OWN_CHECKS)"
