# Lockstep comparison of the RTL with release 1.1's (included by the top Makefile, run from the project root)

LOCKSTEP_BUILD ?= build/lockstep
LOCKSTEP_RTL ?= rtl
LOCKSTEP_JOBS := 4
LOCKSTEP_TIMEOUT := 1800
LOCKSTEP_RUNS ?= $(BENCH_RUNS)

# Release 1.1's RTL comes from the commit that moved the loss flag into rtl/ (985d393), or from a folder
# that holds it. The reference then takes the later function changes in 1.1's ungated form, so that only the
# clock gates differ (word gap restart, completion pairing and lifetime, slot cycle count, register port
# handshake, loss flag taken at the slot start).
LOCKSTEP_REF_COMMIT ?= 985d393
LOCKSTEP_REF_DIR ?=
LOCKSTEP_REF_PATCH ?= tests/lockstep/reference_mends.patch
LOCKSTEP_PREFIX := release11_

LOCKSTEP_SOURCES = $(LOCKSTEP_RTL)/beam_searcher_pkg.sv \
                   $(filter-out $(LOCKSTEP_RTL)/beam_searcher_pkg.sv,$(sort $(wildcard $(LOCKSTEP_RTL)/*.sv)))
LOCKSTEP_REFERENCE = $(LOCKSTEP_BUILD)/reference/$(LOCKSTEP_PREFIX)beam_searcher_pkg.sv \
                     $(filter-out %_pkg.sv,$(sort $(wildcard $(LOCKSTEP_BUILD)/reference/*.sv)))

.PHONY: lockstep lockstep-reference lockstep-build lockstep-fails

lockstep-reference:
	@test -n "$(PDK_ROOT)" || { echo "lockstep: FAIL, PDK_ROOT is not set"; exit 1; }
	@rm -rf $(LOCKSTEP_BUILD)/ref $(LOCKSTEP_BUILD)/reference
	@mkdir -p $(LOCKSTEP_BUILD)/ref
	@if [ -n "$(LOCKSTEP_REF_DIR)" ]; then \
	  cp -r $(LOCKSTEP_REF_DIR) $(LOCKSTEP_BUILD)/ref/rtl; \
	elif [ -n "$(LOCKSTEP_REF_COMMIT)" ]; then \
	  git archive $(LOCKSTEP_REF_COMMIT) rtl | tar -x -C $(LOCKSTEP_BUILD)/ref; \
	else \
	  echo "lockstep: FAIL, set LOCKSTEP_REF_COMMIT (release 1.1's commit) or LOCKSTEP_REF_DIR"; exit 1; \
	fi
	@test -f $(LOCKSTEP_BUILD)/ref/rtl/beam_searcher.sv \
	  || { echo "lockstep: FAIL, no release 1.1 RTL in $(LOCKSTEP_BUILD)/ref/rtl"; exit 1; }
	@if [ -n "$(LOCKSTEP_REF_PATCH)" ]; then \
	  patch -s -p1 -d $(LOCKSTEP_BUILD)/ref < $(LOCKSTEP_REF_PATCH) \
	    || { echo "lockstep: FAIL, $(LOCKSTEP_REF_PATCH) does not apply to the reference"; exit 1; }; \
	fi

# The committed register list must equal what the generator gives for the reference
	TMPDIR=/tmp python3 tests/lockstep/registers.py list $(LOCKSTEP_BUILD)/ref/rtl \
	  --work $(LOCKSTEP_BUILD)/elaboration/reference --out $(LOCKSTEP_BUILD)/registers.tsv
	@diff tests/lockstep/registers.tsv $(LOCKSTEP_BUILD)/registers.tsv \
	  || { echo "lockstep: FAIL, tests/lockstep/registers.tsv is not the list of this reference"; exit 1; }
	python3 tests/lockstep/prefix_modules.py $(LOCKSTEP_BUILD)/ref/rtl $(LOCKSTEP_BUILD)/reference \
	  --prefix $(LOCKSTEP_PREFIX)

lockstep-build: lockstep-reference
	TMPDIR=/tmp python3 tests/lockstep/registers.py checker $(LOCKSTEP_RTL) --list tests/lockstep/registers.tsv \
	  --unmatched tests/lockstep/unmatched.tsv --work $(LOCKSTEP_BUILD)/elaboration/design \
	  --out $(LOCKSTEP_BUILD)/lockstep_check.sv
	@mkdir -p $(LOCKSTEP_BUILD)/logs
	@echo "lockstep: Verilator build of both designs"
	@$(subst -j $(BENCH_JOBS),-j $(LOCKSTEP_JOBS),$(BENCH_VERILATOR)) --top-module beam_searcher_tb \
	  -Mdir $(LOCKSTEP_BUILD)/top -o beam_searcher_tb \
	  $(LOCKSTEP_SOURCES) $(LOCKSTEP_REFERENCE) $(BENCH_MODELS) tb/beam_searcher_tb.sv \
	  $(LOCKSTEP_BUILD)/lockstep_check.sv > $(LOCKSTEP_BUILD)/logs/build.log 2>&1 \
	  || { grep -m20 %Error $(LOCKSTEP_BUILD)/logs/build.log; echo "lockstep: FAIL, Verilator build"; exit 1; }

# Every bench run, with the bench's plusargs and random initialization, four at a time
lockstep: lockstep-build
	@rm -f $(LOCKSTEP_BUILD)/duty.tsv
	@failed=0; \
	printf '%s\n' $(LOCKSTEP_RUNS) | xargs -P $(LOCKSTEP_JOBS) -I{} bash tests/lockstep/run.sh \
	  $(LOCKSTEP_BUILD)/top/beam_searcher_tb $(LOCKSTEP_BUILD) {} $(LOCKSTEP_TIMEOUT) \
	  $(BENCH_INIT) +period_ns=$(BENCH_PERIOD_NS) > $(LOCKSTEP_BUILD)/verdicts.txt || failed=1; \
	sort $(LOCKSTEP_BUILD)/verdicts.txt; \
	runs=$$(printf '%s\n' $(LOCKSTEP_RUNS) | wc -l); \
	passed=$$(grep -c ' PASS ' $(LOCKSTEP_BUILD)/verdicts.txt || true); \
	echo "lockstep: $$passed of $$runs runs passed"; \
	if [ $$failed -ne 0 ] || [ $$passed -ne $$runs ]; then echo "lockstep: FAIL"; exit 1; fi; \
	if echo " $(LOCKSTEP_RUNS) " | grep -q ' test=workload '; then \
	  test -s $(LOCKSTEP_BUILD)/duty.tsv || { echo "lockstep: FAIL, the workload run wrote no duty table"; exit 1; }; \
	  echo "lockstep: clock gate enable duty on the workload in $(LOCKSTEP_BUILD)/duty.tsv"; \
	fi; \
	echo "lockstep: PASS"

# A copy of the RTL whose loss flags sit behind a gate opened by the streamer's busy state must fail on a
# register mismatch. One run is enough, since the flags load while the streamer is idle after every reset.
# A copy in which the flags have another name must fail for want of a counterpart.
LOCKSTEP_FAILS_RUNS := test=shadow

lockstep-fails:
	@rm -rf $(LOCKSTEP_BUILD)/fails
	@mkdir -p $(LOCKSTEP_BUILD)/fails
	@cp -r $(LOCKSTEP_RTL) $(LOCKSTEP_BUILD)/fails/renamed
	@sed -i 's/\<lost_flag\>/loss_flag/g' $(LOCKSTEP_BUILD)/fails/renamed/result_streamer.sv
	@if cmp -s $(LOCKSTEP_RTL)/result_streamer.sv $(LOCKSTEP_BUILD)/fails/renamed/result_streamer.sv; then \
	  echo "lockstep-fails: $(LOCKSTEP_RTL)/result_streamer.sv has no lost_flag to rename"; exit 1; \
	fi
	@if TMPDIR=/tmp python3 tests/lockstep/registers.py checker $(LOCKSTEP_BUILD)/fails/renamed \
	    --list tests/lockstep/registers.tsv --unmatched tests/lockstep/unmatched.tsv \
	    --work $(LOCKSTEP_BUILD)/fails/elaboration --out $(LOCKSTEP_BUILD)/fails/renamed.sv \
	    > $(LOCKSTEP_BUILD)/fails/renamed.log 2>&1; then \
	  echo "lockstep-fails: the checker accepted an RTL without u_streamer.lost_flag"; exit 1; \
	fi
	@grep 'u_streamer.lost_flag .* has no register' $(LOCKSTEP_BUILD)/fails/renamed.log \
	  || { cat $(LOCKSTEP_BUILD)/fails/renamed.log; echo "lockstep-fails: wrong reason for the renamed flags"; exit 1; }
	@echo "lockstep-fails: the copy without u_streamer.lost_flag was refused, as it must be"
	@cp -r $(LOCKSTEP_RTL) $(LOCKSTEP_BUILD)/fails/rtl
	@patch -s -p1 -d $(LOCKSTEP_BUILD)/fails < tests/lockstep/busy_gate.patch \
	  || { echo "lockstep-fails: the wrong gate does not apply to $(LOCKSTEP_RTL)"; exit 1; }
	@if $(MAKE) --no-print-directory lockstep LOCKSTEP_RTL=$(LOCKSTEP_BUILD)/fails/rtl \
	    LOCKSTEP_BUILD=$(LOCKSTEP_BUILD)/fails/build LOCKSTEP_RUNS="$(LOCKSTEP_FAILS_RUNS)" \
	    > $(LOCKSTEP_BUILD)/fails/make.log 2>&1; then \
	  cat $(LOCKSTEP_BUILD)/fails/make.log; echo "lockstep-fails: lockstep passed the busy-gated loss flags"; exit 1; \
	fi
	@grep -e ' FAIL ' -e 'lockstep: FAIL' $(LOCKSTEP_BUILD)/fails/make.log
	@grep ' FAIL .* mismatch u_streamer\.\(lost_flag\|slot_lost\|entry_lost\) ' $(LOCKSTEP_BUILD)/fails/make.log > /dev/null \
	  || { echo "lockstep-fails: lockstep failed, but not on the busy-gated loss flags"; exit 1; }
	@grep -m3 '^LOCKSTEP MISMATCH' $(LOCKSTEP_BUILD)/fails/build/runs/*/run.log
	@echo "lockstep-fails: lockstep failed on a register mismatch, as it must"
