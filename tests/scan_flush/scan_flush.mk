# Scan shift flush of a placed or routed database (included by the top Makefile, run from the project root)

FLOW_HOME ?= /opt/orfs/flow
FLOW_RESULTS ?= build/flow/results/ihp-sg13g2/beam_searcher/base

SCAN_DB ?= $(FLOW_RESULTS)/3_place.odb
SCAN_CHAIN_LIST ?= $(FLOW_RESULTS)/scan_chains.txt
SCAN_BUILD ?= build/scan_flush
SCAN_JOBS ?= 3
SCAN_TIMEOUT ?= 1800
SCAN_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SCAN_SRAM_LIBS := $(SCAN_LIB)/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib \
                  $(SCAN_LIB)/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib

SCAN_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(SCAN_JOBS)

.PHONY: scan-flush scan-flush-fails

scan-flush:
	@set -eu -o pipefail; \
	for file in $(SCAN_DB) $(SCAN_CHAIN_LIST) $(SCAN_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib $(SCAN_SRAM_LIBS); do \
	  test -f $$file || { echo "scan-flush: $$file not found"; exit 1; }; \
	done; \
	mkdir -p $(SCAN_BUILD); \
	rm -rf $(SCAN_BUILD)/obj $(SCAN_BUILD)/netlist.v $(SCAN_BUILD)/cells.v $(SCAN_BUILD)/srams.v $(SCAN_BUILD)/chains.txt; \
	echo "scan-flush: netlist of $(SCAN_DB)"; \
	SCAN_DB=$(abspath $(SCAN_DB)) SCAN_NETLIST=$(abspath $(SCAN_BUILD))/netlist.v \
	  openroad -no_init -no_splash -threads 1 -exit tests/scan_flush/write_netlist.tcl \
	  > $(SCAN_BUILD)/netlist.log 2>&1 || { tail -20 $(SCAN_BUILD)/netlist.log; exit 1; }; \
	test -s $(SCAN_BUILD)/netlist.v || { echo "scan-flush: no netlist written"; exit 1; }; \
	echo "scan-flush: cell models from Liberty"; \
	yosys -q -l $(SCAN_BUILD)/cells.log -p "read_liberty -ignore_miss_func $(SCAN_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib; \
	  write_verilog -noattr $(abspath $(SCAN_BUILD))/cells.v; design -reset; \
	  read_liberty -lib $(SCAN_SRAM_LIBS); write_verilog -noattr -blackboxes $(abspath $(SCAN_BUILD))/srams.v"; \
	awk '/^[0-9]+ [a-z0-9_]+ [0-9]+$$/ { print $$1, $$2, $$3 }' $(SCAN_CHAIN_LIST) > $(SCAN_BUILD)/chains.txt; \
	echo "scan-flush: Verilator build"; \
	$(SCAN_VERILATOR) --top-module scan_flush_tb -Mdir $(SCAN_BUILD)/obj -o scan_flush_tb \
	  $(SCAN_BUILD)/cells.v $(SCAN_BUILD)/srams.v tests/scan_flush/clock_gate_cell.v $(SCAN_BUILD)/netlist.v \
	  tests/scan_flush/scan_flush_tb.sv > $(SCAN_BUILD)/build.log 2>&1 \
	  || { grep -m20 %Error $(SCAN_BUILD)/build.log; exit 1; }; \
	echo "scan-flush: shift simulation"; \
	status=0; \
	timeout $(SCAN_TIMEOUT) $(SCAN_BUILD)/obj/scan_flush_tb +chains=$(SCAN_BUILD)/chains.txt \
	  > $(SCAN_BUILD)/flush.log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL) |passed, .* failed|%Error|%Fatal' $(SCAN_BUILD)/flush.log || true; \
	if [ $$status -ne 0 ] || ! grep -q '^20 passed, 0 failed$$' $(SCAN_BUILD)/flush.log; then \
	  echo "scan-flush: FAILED on $(SCAN_DB) (exit status $$status)"; exit 1; \
	fi; \
	echo "scan-flush: every chain of $(SCAN_DB) flushed"

# The flush must fail on a copy of the database with two scan inputs swapped in one chain
scan-flush-fails:
	@set -eu -o pipefail; \
	mkdir -p $(SCAN_BUILD)/broken; \
	SCAN_DB=$(abspath $(SCAN_DB)) SCAN_CHAIN_LIST=$(abspath $(SCAN_CHAIN_LIST)) \
	  SCAN_BAD_DB=$(abspath $(SCAN_BUILD)/broken)/broken.odb \
	  openroad -no_init -no_splash -threads 1 -exit tests/scan_flush/break_chain.tcl \
	  > $(SCAN_BUILD)/broken/break_chain.log 2>&1 || { tail -20 $(SCAN_BUILD)/broken/break_chain.log; exit 1; }; \
	grep Swapped $(SCAN_BUILD)/broken/break_chain.log; \
	if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-flush SCAN_DB=$(SCAN_BUILD)/broken/broken.odb \
	  SCAN_BUILD=$(SCAN_BUILD)/broken SCAN_CHAIN_LIST=$(SCAN_CHAIN_LIST); then \
	  echo "scan-flush passed a database with a broken chain"; exit 1; \
	else \
	  echo "scan-flush failed on the broken chain, as it must"; \
	fi
