# Control port crossing under reset arrival skew (included by the top Makefile, run from the project root)

CONTROL_SKEW_RTL ?= rtl
CONTROL_SKEW_BUILD ?= build/control_skew
CONTROL_SKEW_SOURCES ?= $(CONTROL_SKEW_RTL)/beam_searcher_pkg.sv $(CONTROL_SKEW_RTL)/sync_bit.sv \
                        $(CONTROL_SKEW_RTL)/reset_sync.sv $(CONTROL_SKEW_RTL)/control_port.sv
CONTROL_SKEW_SEEDS ?= 20
CONTROL_SKEW_JOBS := 4
CONTROL_SKEW_TIMEOUT := 100

.PHONY: control-skew control-skew-fails

control-skew:
	@command -v yosys > /dev/null && command -v iverilog > /dev/null && command -v vvp > /dev/null \
	  || { echo "control-skew: FAIL, yosys, iverilog or vvp is not on PATH"; exit 1; }
	@for file in $(CONTROL_SKEW_SOURCES); do \
	  test -f $$file || { echo "control-skew: FAIL, $$file is missing"; exit 1; }; \
	done
	@rm -rf $(CONTROL_SKEW_BUILD)
	@mkdir -p $(CONTROL_SKEW_BUILD)
	@echo "control-skew: generic-cell netlist of $(CONTROL_SKEW_RTL)/control_port.sv"
	@CONTROL_SKEW_SOURCES="$(CONTROL_SKEW_SOURCES)" CONTROL_SKEW_NETLIST=$(CONTROL_SKEW_BUILD)/control_port_netlist.v \
	  TMPDIR=/tmp timeout $(CONTROL_SKEW_TIMEOUT) yosys -q -c tests/control_skew/netlist.tcl \
	  > $(CONTROL_SKEW_BUILD)/yosys.log 2>&1 \
	  || { tail -20 $(CONTROL_SKEW_BUILD)/yosys.log; echo "control-skew: FAIL, Yosys could not write the netlist"; exit 1; }
	@iverilog -g2012 -s control_skew_tb -o $(CONTROL_SKEW_BUILD)/control_skew.vvp tests/control_skew/control_skew_tb.sv \
	  tests/control_skew/skew_cells.v $(CONTROL_SKEW_BUILD)/control_port_netlist.v > $(CONTROL_SKEW_BUILD)/compile.log 2>&1 \
	  || { head -20 $(CONTROL_SKEW_BUILD)/compile.log; echo "control-skew: FAIL, Icarus could not compile the testbench"; exit 1; }
	@python3 tests/control_skew/run.py $(CONTROL_SKEW_BUILD)/control_skew.vvp $(CONTROL_SKEW_BUILD) \
	  --parts $(CONTROL_SKEW_JOBS) --seeds $(CONTROL_SKEW_SEEDS) --timeout $(CONTROL_SKEW_TIMEOUT) \
	  --label $(CONTROL_SKEW_RTL)/control_port.sv

# Release 1.2's port must fail both groups, and the two named cases must show the write to CONTROL
# and the hung handshake
CONTROL_SKEW_FAULTY := tests/control_skew/control_port_release12.sv

control-skew-fails:
	@rm -rf $(CONTROL_SKEW_BUILD)/fails
	@mkdir -p $(CONTROL_SKEW_BUILD)/fails/rtl
	@cp $(CONTROL_SKEW_SOURCES) $(CONTROL_SKEW_BUILD)/fails/rtl/
	@cp $(CONTROL_SKEW_FAULTY) $(CONTROL_SKEW_BUILD)/fails/rtl/control_port.sv
	@if $(MAKE) --no-print-directory control-skew CONTROL_SKEW_RTL=$(CONTROL_SKEW_BUILD)/fails/rtl \
	    CONTROL_SKEW_BUILD=$(CONTROL_SKEW_BUILD)/fails/build > $(CONTROL_SKEW_BUILD)/fails/make.log 2>&1; then \
	  cat $(CONTROL_SKEW_BUILD)/fails/make.log; echo "control-skew-fails: release 1.2's port passed"; exit 1; \
	fi
	@cat $(CONTROL_SKEW_BUILD)/fails/make.log
	@grep -q '^control-skew: FAIL$$' $(CONTROL_SKEW_BUILD)/fails/make.log \
	  || { echo "control-skew-fails: the test stopped without a verdict"; exit 1; }
	@grep -q 'control reset FAIL (.*core reset FAIL (' $(CONTROL_SKEW_BUILD)/fails/make.log \
	  || { echo "control-skew-fails: release 1.2's port did not fail both the control and the core reset checks"; exit 1; }
	@grep -q '^FAIL elsewhere | control reset | reset at request_address\[1\] .* | write of 0x00000036 to 0x00 ' \
	    $(CONTROL_SKEW_BUILD)/fails/build/trials.txt \
	  || { echo "control-skew-fails: no write of 0x36 to CONTROL with the address flop reset early"; exit 1; }
	@grep -q '^FAIL completion | core reset | data at state\[ .* | no acknowledge ' $(CONTROL_SKEW_BUILD)/fails/build/trials.txt \
	  || { echo "control-skew-fails: no hung handshake with the state flops late"; exit 1; }
	@echo "control-skew-fails: release 1.2's port failed both reset checks, as it must"
