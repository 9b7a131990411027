# Release 1.1, the first functional ECO (the loss flag in the packet header), on release 1.0's layout.
# Included by the top Makefile. 1.0's RTL, constraints and flow stay as they are; the ECO's RTL, model
# and bench changes are patches here, applied to a copy under build/eco1/src.
#
#   make eco1-src     the patched copy and its design list (build/eco1/design.json)
#   make eco1-synth   the patched RTL through 1.0's synthesis settings (flow variant eco1)
#   make eco1         the ECO on 1.0's final database (flow/eco1/driver.py), rounds until no slack misses

ECO1_DIR     = eco/eco1
ECO1_BUILD   = build/eco1
ECO1_SRC     = $(ECO1_BUILD)/src
ECO1_RESULTS = $(FLOW_WORK_HOME)/results/ihp-sg13g2/beam_searcher/eco1
ECO1_PATCHES = $(ECO1_DIR)/rtl.patch $(wildcard $(ECO1_DIR)/model.patch) $(wildcard $(ECO1_DIR)/bench.patch)
ECO1_CONFIG  = signoff/beam_searcher_eco1.toml

.PHONY: eco1-src eco1-synth eco-1.0 eco1 eco1-model eco1-signoff-ci utilization-eco1 utilization-eco1-fails

# The copy is made again each time (it takes a second); the synthesis below is redone only when the
# content of the patched RTL changes.
eco1-src:
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp -r rtl tb model tests design.json $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_SRC) < $$patch; done
	rm -rf $(ECO1_SRC)/tests/cases && mkdir -p $(ECO1_SRC)/tests/cases
	python3 $(ECO1_SRC)/model/gen_cases.py --out $(ECO1_SRC)/tests/cases
	python3 $(ECO1_DIR)/design_list.py $(ECO1_SRC)/design.json $(ECO1_SRC) $(ECO1_BUILD)/design.json

eco1-model: eco1-src
	python3 $(ECO1_SRC)/model/test_model.py

ECO1_RTL = $(ECO1_SRC)/rtl/beam_searcher_pkg.sv $(filter-out %/beam_searcher_pkg.sv,$(sort $(wildcard $(ECO1_SRC)/rtl/*.sv)))

eco1-synth: eco1-src
	mkdir -p $(ECO1_RESULTS)
	cat $(sort $(wildcard $(ECO1_SRC)/rtl/*.sv)) flow/config.mk | sha256sum | cut -d' ' -f1 > $(ECO1_BUILD)/synth.key.new
	if ! cmp -s $(ECO1_BUILD)/synth.key.new $(ECO1_BUILD)/synth.key || [ ! -s $(ECO1_RESULTS)/1_2_yosys.v ]; then \
	  rm -f $(ECO1_RESULTS)/1_*; \
	  $(FLOW_ORFS) FLOW_VARIANT=eco1 VERILOG_FILES="$(abspath $(ECO1_RTL))" synth; \
	  mv $(ECO1_BUILD)/synth.key.new $(ECO1_BUILD)/synth.key; \
	else \
	  echo "eco1-synth: the patched RTL is unchanged, synthesis kept"; \
	fi

# The ECO itself: 1.0's final database (make eco) with the patched netlist's cones, in rounds
ECO1_ROUNDS ?= 3
ECO1_RECORD ?= $(FLOW_WORK_HOME)/eco1_rounds.tsv
ECO1_CHANGED = u_streamer.skid_data[22] u_streamer.result_tdata[22] u_control_port.core_rdata[0] u_control_port.core_rdata[1]
ECO1_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach m,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist,$(FLOW_WORK_HOME)/sram_views/$(m)_slow_1p08V_125C.lib)

# Both stages are redone only when the content of their inputs changes: 1.0's final database when 1.0's
# RTL, constraints, flow or configuration change, and the ECO when 1.0's final database, the patched
# netlist or the ECO's scripts and configuration change.
ECO10_INPUTS = $(sort $(wildcard rtl/*.sv constraints/*.sdc flow/*.tcl flow/*.py)) flow/config.mk flow/flow.mk \
  signoff/beam_searcher.toml signoff/beam_searcher.limits.toml
ECO10_FINAL  = $(ECO_RESULTS)/6_final.odb
ECO1_INPUTS  = $(sort $(wildcard flow/eco1/*)) $(ECO1_CONFIG) signoff/beam_searcher_eco1.limits.toml eco/eco1/eco1.mk

eco-1.0:
	mkdir -p $(ECO1_BUILD)
	cat $(ECO10_INPUTS) | sha256sum | cut -d' ' -f1 > $(ECO1_BUILD)/eco-1.0.key.new
	if cmp -s $(ECO1_BUILD)/eco-1.0.key.new $(ECO1_BUILD)/eco-1.0.key && [ -s $(ECO10_FINAL) ]; then \
	  echo "eco-1.0: inputs unchanged, 1.0's final database kept"; \
	else \
	  rm -f $(ECO1_BUILD)/eco-1.0.key; \
	  $(MAKE) --no-print-directory eco && mv $(ECO1_BUILD)/eco-1.0.key.new $(ECO1_BUILD)/eco-1.0.key; \
	fi

eco1: eco-1.0 eco1-synth
	{ md5sum $(ECO10_FINAL) $(ECO1_RESULTS)/1_2_yosys.v | cut -d' ' -f1; cat $(ECO1_INPUTS); \
	  echo $(ECO1_CHANGED) $(ECO1_ROUNDS); } | sha256sum | cut -d' ' -f1 > $(ECO1_BUILD)/eco1.key.new
	if cmp -s $(ECO1_BUILD)/eco1.key.new $(ECO1_BUILD)/eco1.key && [ -s $(ECO1_RESULTS)/6_final.odb ]; then \
	  echo "eco1: inputs unchanged, the ECO's final database kept"; \
	else \
	  rm -f $(ECO1_BUILD)/eco1.key; \
	  python3 flow/eco1/driver.py --flow-work $(FLOW_WORK_HOME) --config $(ECO1_CONFIG) --jobs $(SIGNOFF_JOBS) \
	    --orfs "$(FLOW_ORFS)" --rounds $(ECO1_ROUNDS) --record $(ECO1_RECORD) \
	    --changed $(ECO1_CHANGED) --liberty $(ECO1_LIBERTY) \
	  && mv $(ECO1_BUILD)/eco1.key.new $(ECO1_BUILD)/eco1.key; \
	fi

# CI: the ECO configuration's lock, design list and bench on the patched copy
eco1-signoff-ci: eco1-model
	signoff run $(ECO1_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/eco1-ci

# Utilization of the ECO's final layout (fillers aside), and the check failing against a bound of 30%
UTILIZATION_OPENROAD = openroad -no_init -no_splash -threads 1 -exit flow/eco1/utilization.tcl

utilization-eco1:
	UTILIZATION_DB=$(ECO1_RESULTS)/6_final.odb $(UTILIZATION_OPENROAD) > $(ECO1_BUILD)/utilization.log 2>&1 \
	  || { grep -E "^(FAIL|Error)" $(ECO1_BUILD)/utilization.log; exit 1; }
	grep "^PASS" $(ECO1_BUILD)/utilization.log

utilization-eco1-fails:
	if UTILIZATION_MAX=0.30 UTILIZATION_DB=$(ECO1_RESULTS)/6_final.odb $(UTILIZATION_OPENROAD) \
	    > $(ECO1_BUILD)/utilization_fails.log 2>&1; then \
	  echo "the utilization check passed a bound of 30%"; exit 1; \
	fi
	grep "^FAIL" $(ECO1_BUILD)/utilization_fails.log
	echo "the utilization check failed against a bound of 30%, as it must"
