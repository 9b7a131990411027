# Beam searcher: tests, flow and sign-off
SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

CONFIG := signoff/beam_searcher.toml
SIGNOFF_JOBS ?= 8

.PHONY: test ci model cases-check signoff-ci early

# Everything CI runs, in order
ci: model cases-check correlator-bench signoff-ci ci-flow early floorplan-check-fails scan-flush scan-flush-fails four-state four-state-fails
	@echo "ci: all stages passed"

test: ci

model:
	python3 model/test_model.py

# The committed cases must equal what the generator writes now
cases-check:
	rm -rf build/cases && mkdir -p build/cases
	python3 model/gen_cases.py --out build/cases
	diff -r tests/cases build/cases

signoff-ci:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/ci

EARLY_ODB ?= $(FLOW_RESULTS)/3_place.odb

early:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --early $(EARLY_ODB) --out build/signoff/early

include tb/bench.mk
include flow/flow.mk
include tests/scan_flush/scan_flush.mk
include tests/four_state/four_state.mk
include flow/clock_tables.mk
include flow/lane_windows.mk
include flow/handoff.mk
include flow/lef_pins.mk
include signoff.mk
include flow/power.mk
