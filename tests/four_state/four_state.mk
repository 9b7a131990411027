# Four-state reset check of the synthesized netlist (included by the top Makefile, run from the project root)

FOUR_STATE_BUILD := build/four_state
FOUR_STATE_NETLIST ?= build/flow/results/ihp-sg13g2/beam_searcher/base/1_2_yosys.v
FOUR_STATE_TIMEOUT := 1800
FOUR_STATE_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
FOUR_STATE_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Icarus has no ifnone on edge paths and says so once per cell arc. Specify blocks are not
# elaborated without -gspecify, and the delayed timing-check nets then follow their pins.
# Icarus 12 leaves those nets undriven, so every flop and clock gate of the kit stays X, and
# the version is checked before anything runs.
FOUR_STATE_NOISE := ifnone with an edge-sensitive path is not supported

.PHONY: four-state four-state-fails

four-state:
	@test -n "$(PDK_ROOT)" || { echo "four-state: FAIL, PDK_ROOT is not set"; exit 1; }
	@command -v iverilog > /dev/null && command -v vvp > /dev/null \
	  || { echo "four-state: FAIL, iverilog or vvp is not on PATH"; exit 1; }
	@for tool in iverilog vvp; do \
	  major=$$($$tool -V 2>&1 | sed -n '1s/^Icarus Verilog .*version \([0-9][0-9]*\).*/\1/p'); \
	  [ "$${major:-0}" -ge 13 ] \
	    || { echo "four-state: FAIL, $$tool is version '$${major:-unknown}', Icarus 13 or later is needed"; exit 1; }; \
	done
	@for file in $(FOUR_STATE_NETLIST) $(FOUR_STATE_CELLS)/sg13g2_stdcell.v $(FOUR_STATE_CELLS)/sg13g2_udp.v \
	    $(FOUR_STATE_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(FOUR_STATE_SRAM)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	    $(FOUR_STATE_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v; do \
	  test -f $$file || { echo "four-state: FAIL, $$file is missing (the netlist comes from make synth)"; exit 1; }; \
	done
	@mkdir -p $(FOUR_STATE_BUILD)
	@echo "four-state: compiling $(FOUR_STATE_NETLIST)"
	@iverilog -g2005 -DFUNCTIONAL -s four_state_tb -o $(FOUR_STATE_BUILD)/four_state.vvp \
	  tests/four_state/four_state_tb.v $(FOUR_STATE_NETLIST) \
	  $(FOUR_STATE_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	  $(FOUR_STATE_SRAM)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	  $(FOUR_STATE_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  -l $(FOUR_STATE_CELLS)/sg13g2_stdcell.v -l $(FOUR_STATE_CELLS)/sg13g2_udp.v \
	  > $(FOUR_STATE_BUILD)/compile.log 2>&1 \
	  || { grep -v "$(FOUR_STATE_NOISE)" $(FOUR_STATE_BUILD)/compile.log | head -20; \
	       echo "four-state: FAIL, Icarus could not compile the testbench with the netlist"; exit 1; }
	@status=0; \
	timeout $(FOUR_STATE_TIMEOUT) vvp -n $(FOUR_STATE_BUILD)/four_state.vvp > $(FOUR_STATE_BUILD)/sim.log 2>&1 \
	  || status=$$?; \
	cat $(FOUR_STATE_BUILD)/sim.log; \
	summary=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(FOUR_STATE_BUILD)/sim.log || true); \
	if [ $$status -eq 124 ]; then echo "four-state: FAIL, simulation timed out"; exit 1; fi; \
	if [ -z "$$summary" ]; then echo "four-state: FAIL, simulation ended without a summary (status $$status)"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! echo "$$summary" | grep -q ' 0 failed$$'; then echo "four-state: FAIL"; exit 1; fi; \
	echo "four-state: PASS"

# The check must fail on a netlist whose ctrl_rdata[0] flop has lost its reset (tied inactive)
four-state-fails:
	@mkdir -p $(FOUR_STATE_BUILD)
	sed "/ctrl_rdata.0.\$$_DFF/,/);/s/RESET_B(\([^)]*\))/RESET_B(1'b1)/" $(FOUR_STATE_NETLIST) > $(FOUR_STATE_BUILD)/no_reset.v
	@if cmp -s $(FOUR_STATE_NETLIST) $(FOUR_STATE_BUILD)/no_reset.v; then echo "four-state-fails: the reset was not cut"; exit 1; fi
	@if $(MAKE) --no-print-directory four-state FOUR_STATE_NETLIST=$(FOUR_STATE_BUILD)/no_reset.v FOUR_STATE_BUILD=$(FOUR_STATE_BUILD)/bad \
	    > $(FOUR_STATE_BUILD)/fails.log 2>&1; then \
	  cat $(FOUR_STATE_BUILD)/fails.log; echo "four-state passed a netlist without the ctrl_rdata[0] reset"; exit 1; \
	fi
	@grep "^FAIL" $(FOUR_STATE_BUILD)/fails.log
	@echo "four-state failed on the netlist without the ctrl_rdata[0] reset, as it must"
