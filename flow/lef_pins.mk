# Abstract pins against release 1.1's, included by the top Makefile after flow/handoff.mk

LEF_PINS_LEF        ?= $(HANDOFF_OUT)/beam_searcher.lef
LEF_PINS_REFERENCE  ?= doc/generated/lef_pins_1.1.txt
LEF_PINS_OUT        ?= build/lef_pins
LEF_PINS_FAILS_OUT  ?= build/lef_pins_fails
LEF_PINS_RUN        ?=

LEF_PINS = python3 flow/lef_pins.py

.PHONY: lef-pins lef-pins-fails lef-pins-reference

lef-pins:
	@mkdir -p $(LEF_PINS_OUT)
	$(LEF_PINS) --lef $(LEF_PINS_LEF) --out $(LEF_PINS_OUT)/beam_searcher_pins.txt --reference $(LEF_PINS_REFERENCE)

# Must fail on three copies of the LEF: lane0_sample[0] moved east by one site (0.48 um), ctrl_ack
# removed, and ctrl_ack left without its PORT
lef-pins-fails:
	rm -rf $(LEF_PINS_FAILS_OUT)
	mkdir -p $(LEF_PINS_FAILS_OUT)/moved $(LEF_PINS_FAILS_OUT)/removed $(LEF_PINS_FAILS_OUT)/portless
	awk '/^  PIN lane0_sample\[0\]$$/ { inside = 1 } \
	  inside && $$1 == "RECT" { $$2 = sprintf("%.3f", $$2 + 0.48); $$4 = sprintf("%.3f", $$4 + 0.48); \
	    $$0 = "        " $$0 } \
	  /^  END lane0_sample\[0\]$$/ { inside = 0 } { print }' \
	  $(LEF_PINS_LEF) > $(LEF_PINS_FAILS_OUT)/moved/beam_searcher.lef
	sed '/^  PIN ctrl_ack$$/,/^  END ctrl_ack$$/d' $(LEF_PINS_LEF) > $(LEF_PINS_FAILS_OUT)/removed/beam_searcher.lef
	sed '/^  PIN ctrl_ack$$/,/^  END ctrl_ack$$/{/^    PORT$$/,/^    END$$/d}' $(LEF_PINS_LEF) \
	  > $(LEF_PINS_FAILS_OUT)/portless/beam_searcher.lef
	{ diff $(LEF_PINS_LEF) $(LEF_PINS_FAILS_OUT)/moved/beam_searcher.lef || true; } | grep -c "^> .*RECT" | grep -qx 1
	{ diff $(LEF_PINS_LEF) $(LEF_PINS_FAILS_OUT)/removed/beam_searcher.lef || true; } | grep -q "^< .*PIN ctrl_ack$$"
	{ diff $(LEF_PINS_LEF) $(LEF_PINS_FAILS_OUT)/portless/beam_searcher.lef || true; } | grep -q "^< .*PORT$$"
	@for case in moved removed portless; do \
	  if $(MAKE) --no-print-directory lef-pins LEF_PINS_LEF=$(LEF_PINS_FAILS_OUT)/$$case/beam_searcher.lef \
	      LEF_PINS_OUT=$(LEF_PINS_FAILS_OUT)/$$case > $(LEF_PINS_FAILS_OUT)/$$case.log 2>&1; then \
	    cat $(LEF_PINS_FAILS_OUT)/$$case.log; echo "lef-pins passed the $$case copy"; exit 1; \
	  fi; \
	  echo "$$case:"; grep -h "FAIL\|only:" $(LEF_PINS_FAILS_OUT)/$$case.log; \
	done
	grep -q "reference only: pin lane0_sample\[0\] " $(LEF_PINS_FAILS_OUT)/moved.log
	grep -q "LEF only: *pin lane0_sample\[0\] " $(LEF_PINS_FAILS_OUT)/moved.log
	grep -q "reference only: pin ctrl_ack " $(LEF_PINS_FAILS_OUT)/removed.log
	grep -q "pin ctrl_ack has no PORT" $(LEF_PINS_FAILS_OUT)/portless.log
	@echo "lef-pins failed on the moved pin, the removed pin and the pin without a PORT, as it must"

# Only when the reference is to change, from a run's hand-off LEF, for example
# make lef-pins-reference HANDOFF_OUT=<run>/build/handoff LEF_PINS_RUN="run signoff-1.1-clean, commit c6d6a07"
lef-pins-reference:
	@if [ -z "$(LEF_PINS_RUN)" ]; then \
	  echo "lef-pins-reference: give LEF_PINS_RUN, the run and commit of the LEF"; exit 1; \
	fi
	$(LEF_PINS) --lef $(LEF_PINS_LEF) --source build/handoff/beam_searcher.lef --run "$(LEF_PINS_RUN)" \
	  --out $(LEF_PINS_REFERENCE)
