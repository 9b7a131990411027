# SLOT_CYCLES of waiting slots on the top bench (included by the top Makefile after tb/bench.mk)

SLOT_CYCLES_BUILD ?= build/slot_cycles
SLOT_CYCLES_RTL ?= rtl
SLOT_CYCLES_SHIFTS := 4 12
SLOT_CYCLES_RUNS := slot_wait

# Zero start as in sign-off's bench, and a random start as in its mutant runs
SLOT_CYCLES_STARTS := zero 1

.PHONY: slot-cycles slot-cycles-build slot-cycles-fails

# The correlator shift count is a constant of the package, so each count is built from its own copy
slot-cycles-build: bench-cases
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	mkdir -p $(SLOT_CYCLES_BUILD)/logs
	@for shifts in $(SLOT_CYCLES_SHIFTS); do \
	  dir=$(SLOT_CYCLES_BUILD)/shifts$$shifts; \
	  mkdir -p $$dir; \
	  sed 's/CORRELATOR_SHIFTS = [0-9]*;/CORRELATOR_SHIFTS = '$$shifts';/' $(SLOT_CYCLES_RTL)/beam_searcher_pkg.sv \
	    > $$dir/beam_searcher_pkg.sv; \
	  grep -q "CORRELATOR_SHIFTS = $$shifts;" $$dir/beam_searcher_pkg.sv \
	    || { echo "slot-cycles: no shift count in $(SLOT_CYCLES_RTL)/beam_searcher_pkg.sv"; exit 1; }; \
	  echo "slot-cycles: building $$shifts correlator shifts"; \
	  $(BENCH_VERILATOR) --top-module beam_searcher_tb -Mdir $$dir/obj -o beam_searcher_tb \
	    $$dir/beam_searcher_pkg.sv \
	    $(filter-out %/beam_searcher_pkg.sv,$(sort $(wildcard $(SLOT_CYCLES_RTL)/*.sv))) \
	    $(BENCH_MODELS) tb/beam_searcher_tb.sv tests/extra/slot_cycles.sv \
	    > $(SLOT_CYCLES_BUILD)/logs/build$$shifts.log 2>&1 \
	    || { grep -m20 %Error $(SLOT_CYCLES_BUILD)/logs/build$$shifts.log; exit 1; }; \
	done

# Passes only when every run ends in BENCH PASS with no miss and judged at least one SLOT_CYCLES read
slot-cycles: slot-cycles-build
	@failed=0; \
	for shifts in $(SLOT_CYCLES_SHIFTS); do \
	  for run in $(SLOT_CYCLES_RUNS); do \
	    for start in $(SLOT_CYCLES_STARTS); do \
	      log=$(SLOT_CYCLES_BUILD)/logs/$${run}_shifts$${shifts}_$$start.log; \
	      case $$start in \
	        zero) init="" ;; \
	        *) init="+verilator+rand+reset+2 +verilator+seed+$$start" ;; \
	      esac; \
	      $(SLOT_CYCLES_BUILD)/shifts$$shifts/obj/beam_searcher_tb +test=$$run $$init +period_ns=$(BENCH_PERIOD_NS) \
	        > $$log 2>&1 || true; \
	      last=$$(grep -v '^- ' $$log | grep -v '^\s*$$' | tail -1); \
	      judged=$$(grep -c 'SLOT_CYCLES reads' $$log || true); \
	      if [ "$$last" = "BENCH PASS" ] && [ $$judged -gt 0 ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then \
	        echo "slot-cycles $$run, $$shifts shifts, start $$start: PASS ($$judged reads judged)"; \
	      else \
	        failed=$$((failed + 1)); echo "slot-cycles $$run, $$shifts shifts, start $$start: FAIL ($$judged reads judged)"; \
	        grep -m6 -e 'BENCH FAIL' -e ERROR -e '%Error' $$log || true; \
	      fi; \
	    done; \
	  done; \
	done; \
	test $$failed -eq 0

# A copy whose slot count starts only on a later completion while the sequencer is idle, as release 1.2's
# did, must fail on the slots that waited
slot-cycles-fails:
	rm -rf $(SLOT_CYCLES_BUILD)/faults
	mkdir -p $(SLOT_CYCLES_BUILD)/faults
	cp -r $(SLOT_CYCLES_RTL) $(SLOT_CYCLES_BUILD)/faults/rtl
	patch -s -p1 -d $(SLOT_CYCLES_BUILD)/faults < tests/extra/slot_count_fault.patch
	@if $(MAKE) --no-print-directory slot-cycles SLOT_CYCLES_RTL=$(SLOT_CYCLES_BUILD)/faults/rtl \
	    SLOT_CYCLES_BUILD=$(SLOT_CYCLES_BUILD)/faults SLOT_CYCLES_SHIFTS=4 SLOT_CYCLES_STARTS=zero \
	    > $(SLOT_CYCLES_BUILD)/fails.log 2>&1; then \
	  cat $(SLOT_CYCLES_BUILD)/fails.log; echo "slot-cycles passed the faulty slot count"; exit 1; \
	fi
	@grep -m3 'BENCH FAIL.*SLOT_CYCLES' $(SLOT_CYCLES_BUILD)/fails.log \
	  || { cat $(SLOT_CYCLES_BUILD)/fails.log; echo "slot-cycles failed, but not on SLOT_CYCLES"; exit 1; }
	@echo "slot-cycles failed on the faulty slot count, as it must"
