# Memory enable and reset value rules on the top bench (included by the top Makefile after tb/bench.mk)

DESIGN_RULES_BUILD ?= build/design_rules
DESIGN_RULES_RTL ?= rtl
DESIGN_RULES_RUNS := clear resets

# Zero start as in sign-off's bench, then all ones and random starts as in its mutant runs
DESIGN_RULES_STARTS := zero ones 1 2 3 4 5 6 7 8

.PHONY: design-rules design-rules-build design-rules-fails

design-rules-build: bench-cases
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	mkdir -p $(DESIGN_RULES_BUILD)/logs
	$(BENCH_VERILATOR) --top-module beam_searcher_tb -Mdir $(DESIGN_RULES_BUILD)/obj -o beam_searcher_tb \
	  $(DESIGN_RULES_RTL)/beam_searcher_pkg.sv \
	  $(filter-out %/beam_searcher_pkg.sv,$(sort $(wildcard $(DESIGN_RULES_RTL)/*.sv))) \
	  $(BENCH_MODELS) tb/beam_searcher_tb.sv tests/extra/design_rules.sv \
	  > $(DESIGN_RULES_BUILD)/logs/build.log 2>&1 \
	  || { grep -m20 %Error $(DESIGN_RULES_BUILD)/logs/build.log; exit 1; }

# Passes only when every run from every start ends in BENCH PASS with no rule broken
design-rules: design-rules-build
	@failed=0; \
	for run in $(DESIGN_RULES_RUNS); do \
	  for start in $(DESIGN_RULES_STARTS); do \
	    log=$(DESIGN_RULES_BUILD)/logs/$${run}_$$start.log; \
	    case $$start in \
	      zero) init="" ;; \
	      ones) init="+verilator+rand+reset+1" ;; \
	      *) init="+verilator+rand+reset+2 +verilator+seed+$$start" ;; \
	    esac; \
	    $(DESIGN_RULES_BUILD)/obj/beam_searcher_tb +test=$$run $$init +period_ns=$(BENCH_PERIOD_NS) \
	      > $$log 2>&1 || true; \
	    last=$$(grep -v '^- ' $$log | grep -v '^\s*$$' | tail -1); \
	    judged=$$(grep -c 'reset_value_rule: reset .* judged' $$log || true); \
	    if [ $$run = resets ] && [ $$judged -eq 0 ]; then \
	      failed=$$((failed + 1)); echo "design-rules $$run, start $$start: FAIL, no reset was judged"; \
	    elif [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then \
	      echo "design-rules $$run, start $$start: PASS ($$judged unit resets judged)"; \
	    else \
	      failed=$$((failed + 1)); echo "design-rules $$run, start $$start: FAIL"; \
	      grep -m6 -e 'BENCH FAIL' -e ERROR -e '%Error' $$log || true; \
	    fi; \
	  done; \
	done; \
	test $$failed -eq 0

# The rules must catch an always-on sample memory enable and the lost resets of close_stage and
# shadow_load. A lost reset shows only in a reset that meets the register at 1, so each rule must fire in
# at least one of the starts.
design-rules-fails:
	rm -rf $(DESIGN_RULES_BUILD)/faults
	mkdir -p $(DESIGN_RULES_BUILD)/faults
	cp -r rtl $(DESIGN_RULES_BUILD)/faults/
	cd $(DESIGN_RULES_BUILD)/faults && patch -p0 < $(CURDIR)/tests/extra/rule_faults.patch
	@if $(MAKE) --no-print-directory design-rules DESIGN_RULES_RTL=$(DESIGN_RULES_BUILD)/faults/rtl \
	    DESIGN_RULES_BUILD=$(DESIGN_RULES_BUILD)/faults > $(DESIGN_RULES_BUILD)/fails.log 2>&1; then \
	  cat $(DESIGN_RULES_BUILD)/fails.log; echo "design-rules passed the faulty RTL"; exit 1; \
	fi
	@missing=0; \
	for rule in u_sample_buffer.u_sample0_enable_rule u_sample0.u_macro.u_sample_memory_rule \
	    u_correlator.u_reset_value_rule u_sequencer.u_reset_value_rule; do \
	  if grep -q "BENCH FAIL.*$$rule" $(DESIGN_RULES_BUILD)/faults/logs/*.log; then \
	    echo "design-rules-fails: $$rule fired"; \
	  else \
	    echo "design-rules-fails: $$rule never fired"; missing=$$((missing + 1)); \
	  fi; \
	done; \
	test $$missing -eq 0
	@echo "design-rules failed on every fault, as it must"
