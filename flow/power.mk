# Power breakdown of a sign-off run, included by the top Makefile

POWER_DIR      ?= $(SIGNOFF_OUT)/power
POWER_TABLE    ?= $(POWER_DIR)/instances.tsv
POWER_NETLIST  ?= $(FINAL_RESULTS)/6_final.v
POWER_ACTIVITY ?= $(dir $(POWER_DIR))activity/activity.tcl
POWER_LIBERTY  ?= /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist,\
    $(FLOW_HOME)/platforms/ihp-sg13g2/lib/$(macro)_typ_1p20V_25C.lib)
POWER_DUTY     ?=
POWER_RUN      ?= $(SIGNOFF_RUN_NAME)
POWER_OUT      ?= build/power/breakdown

.PHONY: power-breakdown power-breakdown-fails

power-breakdown:
	@mkdir -p $(dir $(POWER_OUT))
	python3 flow/power_breakdown.py --table $(POWER_TABLE) --netlist $(POWER_NETLIST) \
	  $(addprefix --liberty ,$(POWER_LIBERTY)) --activity $(POWER_ACTIVITY) $(if $(POWER_DUTY),--duty $(POWER_DUTY)) \
	  --run "$(POWER_RUN)" --rst $(POWER_OUT).rst --tsv $(POWER_OUT).tsv

# Must fail four times: a table line cut short, a line lost, an instance that the netlist lacks, and a
# total that is 1 mW off its parts
POWER_FAILS = build/power_fails

power-breakdown-fails:
	@mkdir -p $(POWER_FAILS)
	awk 'NR == 1000 { print substr($$0, 1, 40); next } { print }' $(POWER_TABLE) > $(POWER_FAILS)/cut.tsv
	awk 'NR != 1000' $(POWER_TABLE) > $(POWER_FAILS)/dropped.tsv
	awk 'BEGIN { FS = OFS = "\t" } NR == 1000 { $$1 = $$1 "_renamed" } { print }' $(POWER_TABLE) > $(POWER_FAILS)/renamed.tsv
	awk 'BEGIN { FS = OFS = "\t" } NR == 1000 { $$6 = $$6 + 0.001 } { print }' $(POWER_TABLE) > $(POWER_FAILS)/total.tsv
	@for damage in cut dropped renamed total; do \
	  if $(MAKE) --no-print-directory power-breakdown POWER_TABLE=$(POWER_FAILS)/$$damage.tsv \
	      POWER_RUN="damaged table" POWER_OUT=$(POWER_FAILS)/$$damage > $(POWER_FAILS)/$$damage.log 2>&1; then \
	    echo "power-breakdown passed the damaged table $$damage.tsv"; exit 1; \
	  fi; \
	done
	grep -h "FAIL: .*:1000: cannot parse line" $(POWER_FAILS)/cut.log
	grep -h "FAIL: .* netlist instances are not in the table" $(POWER_FAILS)/dropped.log
	grep -h "FAIL: instance .*_renamed .* is not in the netlist" $(POWER_FAILS)/renamed.log
	grep -h "FAIL: classes add up to" $(POWER_FAILS)/total.log
	@echo "power-breakdown failed on a cut line, a lost line, a renamed instance and a wrong total, as it must"

# Power at the tree stage, with the workload's activity of a sign-off run matched by name
# (flow/power_estimate.tcl); POWER_ESTIMATE_DUTY adds the clock gate enables' duty
POWER_ESTIMATE_DB   ?= $(FLOW_RESULTS)/4_cts.odb
POWER_ESTIMATE_DUTY ?=
POWER_ESTIMATE_OUT  ?= build/power/estimate.log

.PHONY: power-estimate

power-estimate:
	@mkdir -p $(dir $(POWER_ESTIMATE_OUT))
	POWER_DB=$(POWER_ESTIMATE_DB) POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_DUTY=$(POWER_ESTIMATE_DUTY) \
	  POWER_SRAM_VIEWS=$(abspath $(FLOW_WORK_HOME))/sram_views FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -no_splash -threads 1 -exit flow/power_estimate.tcl 2>&1 | tee $(POWER_ESTIMATE_OUT)
	grep -q "^Total" $(POWER_ESTIMATE_OUT)
