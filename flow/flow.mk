# Implementation flow of beam_searcher through ORFS, included by the top Makefile

FLOW_HOME      ?= /opt/orfs/flow
FLOW_WORK_HOME ?= build/flow
FLOW_SDC       ?= constraints/flow.sdc
FLOW_CORES     ?= 6

FLOW_RESULTS = $(FLOW_WORK_HOME)/results/ihp-sg13g2/beam_searcher/base
FLOW_REPORTS = $(FLOW_WORK_HOME)/reports/ihp-sg13g2/beam_searcher/base

FLOW_ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(FLOW_WORK_HOME)) \
  SDC_FILE=$(abspath $(FLOW_SDC)) NUM_CORES=$(FLOW_CORES)

# Checks read a database of the results folder in an ORFS session
FLOW_CHECK = $(FLOW_ORFS) run RUN_SCRIPT=$(abspath flow/$(1)) CHECK_DB=$(2) \
  RUN_LOG_NAME_STEM=$(basename $(1))_$(basename $(2))

.PHONY: eco eco-parasitics utilization utilization-fails synth floorplan place cts route gds ci-flow flow-checks flow-timing flow-image floorplan-check-fails spare-check-fails spare-table

synth:
	$(FLOW_ORFS) synth
	tclsh flow/synth_units.tcl $(FLOW_REPORTS)/synth_stat.txt | tee $(FLOW_REPORTS)/synth_units.rpt

floorplan: synth
	$(FLOW_ORFS) floorplan

# Detailed placement ends with a setup and hold repair on the legal placement (place_repair.tcl)
place: floorplan
	$(FLOW_ORFS) place
	$(MAKE) --no-print-directory flow-checks FLOW_CHECK_DB=$(PLACED_DB)
	$(MAKE) --no-print-directory flow-timing flow-image

cts: place
	$(FLOW_ORFS) cts

route: cts
	$(FLOW_ORFS) route

# Filler, final report with extraction, and the merged GDS
gds: route
	$(FLOW_ORFS) finish

# CI: through detailed placement and its repair, with the scan chains stitched. Global placement alone
# leaves a few cells overlapping the macros, which only legalization removes.
ci-flow: synth
	$(FLOW_ORFS) place
	$(MAKE) --no-print-directory flow-checks FLOW_CHECK_DB=$(PLACED_DB)

PLACED_DB = 3_place.odb
PLACED_ODB = $(FLOW_RESULTS)/$(PLACED_DB)
FLOW_CHECK_DB ?= $(PLACED_DB)

flow-checks:
	status=0; \
	$(call FLOW_CHECK,check_design.tcl,$(FLOW_CHECK_DB)) || status=1; \
	$(call FLOW_CHECK,check_floorplan.tcl,$(FLOW_CHECK_DB)) || status=1; \
	exit $$status

flow-timing:
	$(call FLOW_CHECK,report_timing.tcl,$(PLACED_DB)) | tee $(FLOW_REPORTS)/3_place_timing.rpt

flow-image:
	$(call FLOW_CHECK,write_def.tcl,$(PLACED_DB))
	klayout -zz -r flow/save_image.py -rd def_=$(abspath $(FLOW_RESULTS))/$(basename $(PLACED_DB)).def \
	  -rd lefs="$(addprefix $(FLOW_HOME)/platforms/ihp-sg13g2/lef/,sg13g2_tech.lef sg13g2_stdcell.lef \
	  RM_IHPSG13_1P_256x64_c2_bm_bist.lef RM_IHPSG13_1P_256x48_c2_bm_bist.lef)" \
	  -rd out=$(abspath $(FLOW_WORK_HOME))/placement.png

# The floorplan check must fail on a copy of the placement with one SRAM turned
floorplan-check-fails:
	$(call FLOW_CHECK,flip_macro.tcl,$(PLACED_DB))
	if $(call FLOW_CHECK,check_floorplan.tcl,$(basename $(PLACED_DB))_flipped.odb) > $(FLOW_WORK_HOME)/flipped_check.log 2>&1; then \
	  echo "check_floorplan passed a database with a turned SRAM"; exit 1; \
	else \
	  grep FAIL $(FLOW_WORK_HOME)/flipped_check.log; echo "check_floorplan failed on the turned SRAM, as it must"; \
	fi

# The spare cell checks must fail on a copy of the placement with the spare cells deleted
spare-check-fails:
	$(call FLOW_CHECK,strip_spares.tcl,$(PLACED_DB))
	if $(call FLOW_CHECK,check_floorplan.tcl,$(basename $(PLACED_DB))_no_spares.odb) > $(FLOW_WORK_HOME)/no_spares_check.log 2>&1; then \
	  echo "check_floorplan passed a database without spare cells"; exit 1; \
	fi
	grep "spare_" $(FLOW_WORK_HOME)/no_spares_check.log
	grep -q "^FAIL spare_groups" $(FLOW_WORK_HOME)/no_spares_check.log
	grep -q "^FAIL spare_gates" $(FLOW_WORK_HOME)/no_spares_check.log
	grep -q "^FAIL spare_flops" $(FLOW_WORK_HOME)/no_spares_check.log
	echo "check_floorplan failed on the placement without spare cells, as it must"

# Spare cell table of the integration notes
SPARE_DB ?= $(PLACED_DB)
SPARE_RUN ?= make ci-flow

spare-table:
	SPARE_TABLE=$(abspath doc/generated/spares.rst) SPARE_SOURCE=$(FLOW_RESULTS)/$(SPARE_DB) SPARE_RUN="$(SPARE_RUN)" \
	  $(call FLOW_CHECK,spare_table.tcl,$(SPARE_DB))

# Utilization at the floorplan: cells of the netlist and the SRAMs over the core
FLOORPLAN_DB = 2_floorplan.odb

# The floorplan database has no scan chains yet, so only the utilization line of the check counts here.
utilization:
	$(call FLOW_CHECK,check_floorplan.tcl,$(FLOORPLAN_DB)) > $(FLOW_REPORTS)/floorplan_check.rpt 2>&1 || true
	grep "utilization" $(FLOW_REPORTS)/floorplan_check.rpt
	grep -q "^PASS utilization" $(FLOW_REPORTS)/floorplan_check.rpt

# The utilization check must fail against a target of 70%
utilization-fails:
	if UTILIZATION_TARGET=0.70 $(call FLOW_CHECK,check_floorplan.tcl,$(FLOORPLAN_DB)) > $(FLOW_WORK_HOME)/utilization_fails.log 2>&1; then \
	  echo "check_floorplan passed a 70% utilization target"; exit 1; \
	fi
	grep "FAIL utilization" $(FLOW_WORK_HOME)/utilization_fails.log
	echo "the utilization check failed against a 70% target, as it must"

# ECO on the routed base, in rounds: each repairs against the parasitics that the sign-off command extracted
# from the previous layout (flow/eco.tcl), routes what it changed, and is extracted and checked again
# (slack, electrical limits, clocks), until a round's layout misses nothing there or ECO_ROUNDS have run,
# so that every cell a round adds or resizes is checked on extraction before sign-off. Each round's worst
# slacks and missed items go to ECO_RECORD.
ECO_RESULTS = $(FLOW_WORK_HOME)/results/ihp-sg13g2/beam_searcher/eco
ECO_SPEF_DIR = build/signoff/eco_parasitics/parasitics
ECO_ROUNDS ?= 4
ECO_RECORD ?= $(FLOW_WORK_HOME)/eco_rounds.tsv

eco-parasitics: gds
	mkdir -p build/signoff
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) -D flow=$(FLOW_WORK_HOME) -D variant=base --only parasitics \
	  --out build/signoff/eco_parasitics 2>&1 | tee build/signoff/eco_parasitics.log || true
	test -f $(ECO_SPEF_DIR)/slow_1p08V_125C.spef && test -f $(ECO_SPEF_DIR)/fast_1p32V_m40C.spef

eco: eco-parasitics
	python3 flow/eco_rounds.py --rounds $(ECO_ROUNDS) --flow-work $(FLOW_WORK_HOME) --config $(CONFIG) \
	  --jobs $(SIGNOFF_JOBS) --spef $(ECO_SPEF_DIR) --record $(ECO_RECORD) --orfs "$(FLOW_ORFS)"
