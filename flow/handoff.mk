# Hand-off views of the routed block, included by the top Makefile

HANDOFF_RESULTS    ?= $(FINAL_RESULTS)
HANDOFF_SPEF       ?= $(SIGNOFF_SPEF)
HANDOFF_OUT        ?= build/handoff
HANDOFF_THREADS    ?= 4
HANDOFF_SRAM_VIEWS ?= $(FLOW_WORK_HOME)/sram_views
HANDOFF_FAILS_OUT  ?= $(HANDOFF_OUT)_fails
HANDOFF_PYTHON     ?= $(or $(PYTHON_EXE),python3)

HANDOFF_DESIGN   = beam_searcher
HANDOFF_CORNERS  = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES    = func shift
HANDOFF_SRAMS    = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
HANDOFF_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
HANDOFF_ODB      = $(HANDOFF_RESULTS)/6_final.odb

HANDOFF_STEPS = handoff-gds handoff-lef $(HANDOFF_CORNERS:%=handoff-lib-%) handoff-netlist handoff-spef \
  $(HANDOFF_MODES:%=handoff-sdc-%)

HANDOFF_ENV = FLOW_HOME=$(FLOW_HOME) HANDOFF_SRAMS="$(HANDOFF_SRAMS)" HANDOFF_SRAM_VIEWS=$(HANDOFF_SRAM_VIEWS) \
  HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$(HANDOFF_SPEF)
HANDOFF_OPENROAD = openroad -no_splash -no_init -threads 1 -exit

# The fast corner's SRAM view is the kit's -55 C one, as in the flow
HANDOFF_COMMA := ,
HANDOFF_SPACE := $(HANDOFF_NOTHING) $(HANDOFF_NOTHING)
HANDOFF_CORNER_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(subst $(HANDOFF_SPACE),$(HANDOFF_COMMA),$(strip \
  $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_$(corner).lib \
  $(foreach sram,$(HANDOFF_SRAMS),$(HANDOFF_SRAM_VIEWS)/$(sram)_$(subst m40C,m55C,$(corner)).lib))))

HANDOFF_CHECK = $(HANDOFF_PYTHON) flow/handoff/check.py --design $(HANDOFF_DESIGN) --corners $(HANDOFF_CORNERS) \
  --modes $(HANDOFF_MODES) --corner-libs $(HANDOFF_CORNER_LIBS) --srams $(HANDOFF_SRAMS) \
  --tech-lef $(HANDOFF_PLATFORM)/lef/sg13g2_tech.lef --map $(HANDOFF_PLATFORM)/sg13g2.map --threads $(HANDOFF_THREADS)

# $(call handoff_step,NAME,COMMAND): output to logs/NAME.log, seconds to logs/NAME.time
define handoff_step
@start=$$(date +%s); status=0; \
( $(2) ) > $(HANDOFF_OUT)/logs/$(1).log 2>&1 || status=$$?; \
seconds=$$(( $$(date +%s) - start )); echo "$$seconds" > $(HANDOFF_OUT)/logs/$(1).time; \
grep -h "^HANDOFF FAIL\|^gds:\|^abstract:\|^set_driving_cell\|^left out\|^Found" $(HANDOFF_OUT)/logs/$(1).log \
  | sed "s/^/$(1): /" || true; \
if [ $$status -ne 0 ]; then \
  tail -n 15 $(HANDOFF_OUT)/logs/$(1).log; echo "$(1): FAILED after $$seconds s, log $(HANDOFF_OUT)/logs/$(1).log"; exit 1; \
fi; \
echo "$(1): done in $$seconds s"
endef

.PHONY: handoff handoff-views handoff-check handoff-check-fails $(HANDOFF_STEPS)

handoff:
	@mkdir -p $(HANDOFF_OUT)/logs
	rm -f $(HANDOFF_OUT)/$(HANDOFF_DESIGN)* $(HANDOFF_OUT)/logs/*
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(HANDOFF_THREADS) handoff-views; \
	echo "handoff: views built in $$(( $$(date +%s) - start )) s, $(HANDOFF_THREADS) steps at a time:"; \
	for step in $(HANDOFF_STEPS); do printf '  %-28s %5s s\n' $$step $$(cat $(HANDOFF_OUT)/logs/$$step.time); done
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory handoff-check || status=$$?; \
	echo "handoff: check took $$(( $$(date +%s) - start )) s"; \
	exit $$status

handoff-views: $(HANDOFF_STEPS)

# The flow's GDS already holds the SRAM layouts, which gds.py compares with the kit's before the copy
handoff-gds:
	$(call handoff_step,$@,$(HANDOFF_PYTHON) flow/handoff/gds.py --gds $(HANDOFF_RESULTS)/6_final.gds \
	  --kit-gds $(HANDOFF_PLATFORM)/gds --srams $(HANDOFF_SRAMS) --out $(HANDOFF_OUT)/$(HANDOFF_DESIGN).gds)

handoff-lef:
	$(call handoff_step,$@,HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_RAW_LEF=$(HANDOFF_OUT)/logs/openroad_abstract.lef \
	  $(HANDOFF_OPENROAD) flow/handoff/abstract.tcl && \
	  $(HANDOFF_PYTHON) flow/handoff/abstract.py --raw $(HANDOFF_OUT)/logs/openroad_abstract.lef \
	  --tech-lef $(HANDOFF_PLATFORM)/lef/sg13g2_tech.lef --map $(HANDOFF_PLATFORM)/sg13g2.map \
	  --gds $(HANDOFF_RESULTS)/6_final.gds --out $(HANDOFF_OUT)/$(HANDOFF_DESIGN).lef --source $(HANDOFF_ODB))

$(HANDOFF_CORNERS:%=handoff-lib-%): handoff-lib-%:
	$(call handoff_step,$@,$(HANDOFF_ENV) HANDOFF_CORNER=$* HANDOFF_MODEL=$(HANDOFF_OUT)/$(HANDOFF_DESIGN)_$*.lib \
	  $(HANDOFF_OPENROAD) flow/handoff/model.tcl)

handoff-netlist:
	$(call handoff_step,$@,HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_NETLIST=$(HANDOFF_OUT)/$(HANDOFF_DESIGN).v \
	  HANDOFF_PG_NETLIST=$(HANDOFF_OUT)/$(HANDOFF_DESIGN)_pg.v $(HANDOFF_OPENROAD) flow/handoff/netlist.tcl)

handoff-spef:
	$(call handoff_step,$@,for corner in $(HANDOFF_CORNERS); do \
	  cp -v $(HANDOFF_SPEF)/$$corner.spef $(HANDOFF_OUT)/$(HANDOFF_DESIGN)_$$corner.spef || exit 1; done)

$(HANDOFF_MODES:%=handoff-sdc-%): handoff-sdc-%:
	$(call handoff_step,$@,$(HANDOFF_ENV) HANDOFF_MODE=$* HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
	  HANDOFF_SDC=$(HANDOFF_OUT)/$(HANDOFF_DESIGN)_$*.sdc $(HANDOFF_OPENROAD) flow/handoff/sdc.tcl)

handoff-check:
	$(HANDOFF_CHECK) --dir $(HANDOFF_OUT)

# The check must fail on a copy of the views with one pin gone from the abstract and one renamed in the
# slow model, and on those two views alone
handoff-check-fails:
	rm -rf $(HANDOFF_FAILS_OUT) && mkdir -p $(HANDOFF_FAILS_OUT)
	for view in $(abspath $(HANDOFF_OUT))/$(HANDOFF_DESIGN)*; do ln -s $$view $(HANDOFF_FAILS_OUT)/; done
	rm $(HANDOFF_FAILS_OUT)/$(HANDOFF_DESIGN).lef $(HANDOFF_FAILS_OUT)/$(HANDOFF_DESIGN)_slow_1p08V_125C.lib
	sed '/^  PIN ctrl_ack$$/,/^  END ctrl_ack$$/d' $(HANDOFF_OUT)/$(HANDOFF_DESIGN).lef > $(HANDOFF_FAILS_OUT)/$(HANDOFF_DESIGN).lef
	sed 's/pin("ctrl_ack")/pin("ctrl_acknowledge")/' $(HANDOFF_OUT)/$(HANDOFF_DESIGN)_slow_1p08V_125C.lib \
	  > $(HANDOFF_FAILS_OUT)/$(HANDOFF_DESIGN)_slow_1p08V_125C.lib
	! grep -q "PIN ctrl_ack$$" $(HANDOFF_FAILS_OUT)/$(HANDOFF_DESIGN).lef
	grep -q 'pin("ctrl_acknowledge")' $(HANDOFF_FAILS_OUT)/$(HANDOFF_DESIGN)_slow_1p08V_125C.lib
	@if $(HANDOFF_CHECK) --dir $(HANDOFF_FAILS_OUT) > $(HANDOFF_FAILS_OUT)/check.log 2>&1; then \
	  cat $(HANDOFF_FAILS_OUT)/check.log; echo "handoff-check passed the broken views"; exit 1; \
	fi
	@cat $(HANDOFF_FAILS_OUT)/check.log
	@failed=$$(grep "^FAIL" $(HANDOFF_FAILS_OUT)/check.log | awk '{sub(":$$", "", $$3); print $$3}' | sort | tr '\n' ' '); \
	if [ "$$failed" != "$(HANDOFF_DESIGN).lef $(HANDOFF_DESIGN)_slow_1p08V_125C.lib " ]; then \
	  echo "handoff-check failed on: $$failed, not on the two broken views alone"; exit 1; \
	fi
	@echo "handoff-check failed on the broken abstract and model, as it must"

# Timing arcs and LEF of these views against another release's (flow/compare_views.py)
VIEWS_OLD ?=

.PHONY: compare-views

compare-views:
	@test -n "$(VIEWS_OLD)" || { echo "compare-views: FAIL, give VIEWS_OLD, the other release's hand-off folder"; exit 1; }
	python3 flow/compare_views.py $(VIEWS_OLD) $(HANDOFF_OUT)
