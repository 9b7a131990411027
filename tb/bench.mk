# Testbench builds and runs (included by the top Makefile, run from the project root)

BENCH_BUILD := build/bench
BENCH_JOBS := 4
BENCH_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

BENCH_RTL ?= rtl/beam_searcher_pkg.sv $(filter-out rtl/beam_searcher_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MODELS := $(BENCH_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                $(BENCH_SRAM)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
                $(BENCH_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                -v $(BENCH_CELLS)/sg13g2_stdcell.v -v $(BENCH_CELLS)/sg13g2_udp.v

# Each run is its plusargs without the plus signs, joined by commas
BENCH_CASES = $(filter-out correlator,$(notdir $(wildcard tests/cases/*)))
BENCH_RUNS ?= $(foreach run,$(BENCH_CASES),test=$(run)) test=resets test=reset_min,seed=1 test=reset_min,seed=3 test=core_reset_ctrl test=errors test=fifo_full_release
BENCH_PERIOD_NS := 7.2338

# Flops and SRAM contents start random; BENCH_INIT= runs from zeros instead
BENCH_INIT ?= +verilator+rand+reset+2 +verilator+seed+7

BENCH_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ps/1ps \
                   -O3 --x-assign unique --x-initial unique +define+FUNCTIONAL -j $(BENCH_JOBS)

CORRELATOR_SHIFTS := 4 8 12

.PHONY: bench bench-build correlator-bench

bench-build:
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	mkdir -p $(BENCH_BUILD)/top $(BENCH_BUILD)/logs
	$(BENCH_VERILATOR) --top-module beam_searcher_tb -Mdir $(BENCH_BUILD)/top -o beam_searcher_tb \
	  $(BENCH_RTL) $(BENCH_MODELS) tb/beam_searcher_tb.sv > $(BENCH_BUILD)/logs/build.log 2>&1 \
	  || { grep -m20 %Error $(BENCH_BUILD)/logs/build.log; exit 1; }

bench: bench-build
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_BUILD)/logs/$$(echo $$run | tr '=,' '_.').log; \
	  plusargs="+$$(echo $$run | sed 's/,/ +/g')"; \
	  start=$$(date +%s.%N); \
	  $(BENCH_BUILD)/top/beam_searcher_tb $$plusargs $(BENCH_INIT) \
	    +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 || true; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  last=$$(grep -v '^- ' $$log | grep -v '^\s*$$' | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log; then \
	    passed=$$((passed + 1)); printf '%-32s PASS %6.1f s\n' $$run $$seconds; \
	  else \
	    failed=$$((failed + 1)); printf '%-32s FAIL %6.1f s  %s\n' $$run $$seconds "$$(grep -m1 -e ERROR -e '%Error' $$log)"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

correlator-bench:
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	@mkdir -p $(BENCH_BUILD)/logs
	@passed=0; failed=0; \
	for shifts in $(CORRELATOR_SHIFTS); do \
	  dir=$(BENCH_BUILD)/correlator$$shifts; log=$(BENCH_BUILD)/logs/correlator$$shifts.log; \
	  if $(BENCH_VERILATOR) --top-module correlator_tb -GSHIFTS=$$shifts -Mdir $$dir -o correlator_tb \
	       $(BENCH_RTL) $(BENCH_MODELS) tb/correlator_tb.sv > $$dir.build.log 2>&1; then \
	    $$dir/correlator_tb $(BENCH_INIT) > $$log 2>&1 || true; \
	  else \
	    tail -20 $$dir.build.log > $$log; \
	  fi; \
	  last=$$(grep -v '^- ' $$log | grep -v '^\s*$$' | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then \
	    passed=$$((passed + 1)); echo "correlator SHIFTS=$$shifts PASS"; \
	  else \
	    failed=$$((failed + 1)); echo "correlator SHIFTS=$$shifts FAIL  $$(grep -m1 -e ERROR -e '%Error' $$log)"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
