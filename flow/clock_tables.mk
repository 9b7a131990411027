# Lane capture and core clock tables, included by the top Makefile

CLOCK_DB        ?= build/flow/results/ihp-sg13g2/beam_searcher/base/4_cts.odb
CLOCK_SPEF_SLOW ?=
CLOCK_SPEF_FAST ?=
CLOCK_OUT       ?= build/clock_tables
CLOCK_THREADS   ?= 2
CLOCK_FLOW_HOME ?= $(or $(FLOW_HOME),/opt/orfs/flow)

# A test can override a budget with CLOCK_LANE_SKEW_NS, CLOCK_LANE_INSERTION_NS, CLOCK_LANE_SPREAD_NS,
# CLOCK_SETUP_WINDOW_NS, CLOCK_HOLD_WINDOW_NS, CLOCK_CORE_INSERTION_NS or CLOCK_CORE_SKEW_NS.

.PHONY: clock-tables

clock-tables:
	mkdir -p $(CLOCK_OUT)
	set -o pipefail; CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF_SLOW=$(CLOCK_SPEF_SLOW) CLOCK_SPEF_FAST=$(CLOCK_SPEF_FAST) \
	  CLOCK_SRAM_VIEWS=$(or $(FLOW_WORK_HOME),build/flow)/sram_views FLOW_HOME=$(CLOCK_FLOW_HOME) \
	  openroad -no_init -no_splash -threads $(CLOCK_THREADS) -exit flow/clock_tables.tcl 2>&1 \
	  | tee $(CLOCK_OUT)/$(basename $(notdir $(CLOCK_DB)))_clock_tables.rpt
