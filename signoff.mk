# Sign-off from a clean checkout: the flow to GDS and its ECO stage, the sign-off command, the project's own
# checks that stand beside it, the generated tables of the integration notes and the hand-off views
# (included by the top Makefile). Every step runs whatever the others give, and the target fails if any of
# them, or the command, fails.
#
# Not built as own checks, because the command measures them: the TopMetal2 spacing rule TM2.bR (its drc
# runs the kit's deck with the recommended rules; the log shows 'Executing rule TM2.bR') and clock-pin slew
# (its clocks check). The SDC sets no clock slew limit of its own.

# The layout signed off is the routed base after its ECO rounds (make eco)
SIGNOFF_CONFIG ?= $(CONFIG)
SIGNOFF_OUT   ?= build/signoff/beam_searcher
SIGNOFF_SPEF   = $(SIGNOFF_OUT)/parasitics
FINAL_RESULTS  = $(ECO_RESULTS)
FINAL_ODB      = $(FINAL_RESULTS)/6_final.odb

OWN_CHECKS = clock-tables-final clock-tables-fails lane-windows lane-windows-fails utilization utilization-fails \
  floorplan-check-fails spare-check-fails design-rules-fails slot-cycles-fails four-state-final four-state-fails scan-flush-final scan-flush-fails

# The run named in the generated tables of the integration notes. INTEGRATION_RUN itself is set (empty) in
# flow/lane_windows.mk, which is read first, so make signoff passes this name instead.
SIGNOFF_RUN_NAME ?= make signoff of commit $(shell git rev-parse --short HEAD 2>/dev/null)

.PHONY: signoff signoff-command signoff-own $(OWN_CHECKS)

signoff: eco
	@status=0; \
	$(MAKE) --no-print-directory signoff-command || status=1; \
	$(MAKE) --no-print-directory signoff-own || status=1; \
	$(MAKE) --no-print-directory power-breakdown POWER_RUN="$(SIGNOFF_RUN_NAME)" || status=1; \
	$(MAKE) --no-print-directory power-breakdown-fails || status=1; \
	$(MAKE) --no-print-directory integration-tables INTEGRATION_RUN="$(SIGNOFF_RUN_NAME)" || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory handoff-check-fails || status=1; \
	$(MAKE) --no-print-directory lef-pins || status=1; \
	$(MAKE) --no-print-directory lef-pins-fails || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: the command or an own check failed (see above)"; fi; \
	exit $$status

# The command's verdict is its last line; SIGNOFF OPEN (all failures pending) exits 0. The run records its
# figures in runs/signoff.csv, which is committed after it.
SIGNOFF_RECORD ?= --record

signoff-command: bench-cases
	mkdir -p $(dir $(SIGNOFF_OUT))
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) -D flow=$(FLOW_WORK_HOME) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT) \
	  2>&1 | tee $(SIGNOFF_OUT).log

signoff-own:
	@status=0; failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || { status=1; failed="$$failed $$check"; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "signoff-own: FAILED:$$failed"; else echo "signoff-own: all passed"; fi; \
	exit $$status

# Lane and core clock tables on the final layout, with the parasitics that the sign-off command extracted
clock-tables-final:
	@for spef in $(SIGNOFF_SPEF)/slow_1p08V_125C.spef $(SIGNOFF_SPEF)/fast_1p32V_m40C.spef; do \
	  test -f $$spef || { echo "clock-tables: FAIL, $$spef not found (run make signoff-command first)"; exit 1; }; \
	done
	$(MAKE) --no-print-directory clock-tables CLOCK_DB=$(FINAL_ODB) CLOCK_OUT=build/clock_tables \
	  CLOCK_SPEF_SLOW=$(SIGNOFF_SPEF)/slow_1p08V_125C.spef CLOCK_SPEF_FAST=$(SIGNOFF_SPEF)/fast_1p32V_m40C.spef

# The tables must fail with a lane capture skew budget of 0
clock-tables-fails:
	@mkdir -p build/clock_tables_fails
	@if $(MAKE) --no-print-directory clock-tables CLOCK_DB=$(FINAL_ODB) CLOCK_OUT=build/clock_tables_fails \
	    CLOCK_LANE_SKEW_NS=0 > build/clock_tables_fails/run.log 2>&1; then \
	  echo "clock-tables passed with a lane skew budget of 0"; exit 1; \
	fi
	grep -m2 "FAIL" build/clock_tables_fails/run.log
	@echo "clock-tables failed with a lane skew budget of 0, as it must"

four-state-final:
	$(MAKE) --no-print-directory four-state FOUR_STATE_NETLIST=$(FINAL_RESULTS)/6_final.v

scan-flush-final:
	$(MAKE) --no-print-directory scan-flush SCAN_DB=$(FINAL_ODB) SCAN_CHAIN_LIST=$(FLOW_RESULTS)/scan_chains.txt
