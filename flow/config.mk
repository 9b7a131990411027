# ORFS design configuration of beam_searcher in IHP SG13G2

export DESIGN_NAME     = beam_searcher
export DESIGN_NICKNAME = beam_searcher
export PLATFORM        = ihp-sg13g2

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export NUM_CORES = 6

# Core size, set at RTL freeze: 52% utilization by the cells of the scan netlist at four correlator
# shifts (1.060 mm2) and the SRAMs (0.656 mm2), 3.30 mm2 at 1.6:1, on the site grid (0.48 x 3.78 um)
export CORE_WIDTH  = 2297.76
export CORE_HEIGHT = 1436.40
export DIE_MARGIN  = 10.08

export DIE_AREA  = 0 0 $(shell echo "$(CORE_WIDTH) $(CORE_HEIGHT) $(DIE_MARGIN)" | awk '{printf "%.2f %.2f", $$1 + 2 * $$3, $$2 + 2 * $$3}')
export CORE_AREA = $(DIE_MARGIN) $(DIE_MARGIN) $(shell echo "$(CORE_WIDTH) $(CORE_HEIGHT) $(DIE_MARGIN)" | awk '{printf "%.2f %.2f", $$1 + $$3, $$2 + $$3}')

# Sources and constraints
export VERILOG_FILES ?= $(PROJECT_DIR)/rtl/beam_searcher_pkg.sv \
  $(filter-out %/beam_searcher_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE ?= $(PROJECT_DIR)/constraints/flow.sdc
export CONSTRAINTS_DIR = $(PROJECT_DIR)/constraints
# The flow unsets SDC_FILE by the clock tree step, so the hook reads it under this name
export BLOCK_SDC = $(PROJECT_DIR)/constraints/flow.sdc

# SRAM macros, both corners
SRAM_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
SRAM_DIR    = $(FLOW_HOME)/platforms/ihp-sg13g2

# The kit's SRAM Liberty gives A_DOUT a max_capacitance of 6.4e-14 in a library
# whose unit is pF, which stops the resizer (RSZ-0169). The flow reads run-time
# copies with the value taken as 64 fF.
SRAM_VIEW_DIR = $(abspath $(or $(WORK_HOME),.))/sram_views

SRAM_VIEWS := $(shell mkdir -p $(SRAM_VIEW_DIR) && for lib in $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_*.lib); do \
  view=$(SRAM_VIEW_DIR)/$$(basename $$lib); [ -s $$view ] || \
  sed 's/max_capacitance  *: *"6.4e-14"/max_capacitance : 0.064/' $$lib > $$view; done)

export ADDITIONAL_LEFS      = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_VIEW_DIR)/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_VIEW_DIR)/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAM_MACROS),$(SRAM_VIEW_DIR)/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)
export ADDITIONAL_GDS       = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)

export CORNERS   = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA           = 1
export REMOVE_ABC_BUFFERS = 1
export ABC_CLOCK_PERIOD_IN_PS = 7234
# Every register kept as written (see the hook)
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_registers.tcl

# Flops map to dfrbpq only, so that each one has a scan twin with the same pins
# (sdfrbpq). The clock gates are instantiated in the RTL and stay although the
# platform lists sg13g2_slgcp_1 as dont_use.
export DONT_USE_CELLS = sg13g2_dfrbp_1 sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2

# Floorplan
export FOOTPRINT_TCL          = $(FLOW_DIR)/pins.tcl
export LOAD_ADDITIONAL_FILES  = 0
export MAKE_TRACKS            = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL          = $(FLOW_DIR)/route_layers.tcl
export MACRO_PLACEMENT_TCL    = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACE_HALO       = 20 20
export TAPCELL_TCL            = $(FLOW_DIR)/rows.tcl
export PDN_TCL                = $(FLOW_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL     = $(FLOW_DIR)/scan_replace.tcl
export LAYER_PARASITICS_FILE  = $(FLOW_DIR)/parasitics.tcl

# Placement
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL   = $(FLOW_DIR)/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/place_repair.tcl

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Clock tree and repair
# Leaf clusters of 8 sinks hold the kit's fanout limit of 8 on clock nets. The tree builder would take
# buf_16 for every cell, and 1.1's 1,418 buf_16 leaves drove 6.3 clock pins each; buf_4 leaves cut the
# tree's power from 38.1 to 23.6 mW at the tree stage with the core insertion unchanged (2.670 against
# 2.672 ns, estimated wires, slow corner). buf_8 branches took it to 2.819 ns, so the branches keep buf_16
# here and are sized for their load after the tree (clock_sizing.tcl). CTS_ARGS replaces the tree
# builder's other settings, so they are repeated as flags.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 200 \
  -sink_clustering_size 8 -root_buf sg13g2_buf_16 -tree_buf sg13g2_buf_16 -sink_clustering_buffer sg13g2_buf_4 \
  -macro_clustering_size 8 -macro_clustering_max_diameter 100
export HOLD_SLACK_MARGIN = 0.05
# Headroom on the Liberty slew and capacitance limits, which routed wires beside others overran (run
# signoff-freeze: 2.609 ns against 2.507 and 374 fF against 300 on LMS fanout nets)
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL  = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export SKIP_REPORT_METRICS = 1

# Finishing: filler cells only. The kit's decap cells, placed after detailed routing, are left out.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
