# Beam searcher: tests, flow and sign-off
SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

CONFIG := signoff/beam_searcher.toml
SIGNOFF_JOBS ?= 8

.PHONY: test ci ci-function ci-layout model cases-check bench-cases signoff-ci early

# Everything CI runs: the function checks and the layout checks side by side, each group in order
CI_FUNCTION = model cases-check correlator-bench signoff-ci lockstep lockstep-fails control-skew control-skew-fails slot-cycles
CI_LAYOUT   = ci-flow early floorplan-check-fails spare-check-fails scan-flush scan-flush-fails four-state four-state-fails

ci:
	$(MAKE) --no-print-directory -j2 --output-sync=recurse ci-function ci-layout
	@echo "ci: all stages passed"

ci-function:
	$(MAKE) --no-print-directory -j1 $(CI_FUNCTION)

ci-layout:
	$(MAKE) --no-print-directory -j1 $(CI_LAYOUT)

test: ci

model:
	python3 model/test_model.py

# The committed cases must equal what the generator writes now
cases-check:
	rm -rf build/cases && mkdir -p build/cases
	python3 model/gen_cases.py --out build/cases
	diff -r tests/cases build/cases

# The top-level bench reads its cases from build/eco1/src/tests/cases, where release 1.1's patched copy
# stood. The bench is kept exactly as release 1.1 signed it off, so that path is linked to the committed
# cases before anything runs it (sign-off's bench, coverage, mutants and gatesim run it from here too).
BENCH_CASES_LINK = build/eco1/src/tests/cases

bench-cases:
	mkdir -p $(dir $(BENCH_CASES_LINK))
	ln -sfn $(abspath tests/cases) $(BENCH_CASES_LINK)
	test -f $(BENCH_CASES_LINK)/workload/events.hex

bench-build: bench-cases

signoff-ci: bench-cases
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/ci

EARLY_ODB ?= $(FLOW_RESULTS)/3_place.odb

early:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --early $(EARLY_ODB) --out build/signoff/early

include tb/bench.mk
include tests/extra/design_rules.mk
include tests/extra/slot_cycles.mk
include flow/flow.mk
include tests/scan_flush/scan_flush.mk
include tests/four_state/four_state.mk
include tests/control_skew/control_skew.mk
include flow/clock_tables.mk
include flow/lane_windows.mk
include flow/handoff.mk
include flow/lef_pins.mk
include signoff.mk
include flow/power.mk
include tests/lockstep/lockstep.mk
