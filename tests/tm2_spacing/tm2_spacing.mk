# TopMetal2 spacing rule TM2.bR on the final GDS (included by the top Makefile, run from the project root)

TM2_GDS ?= $(FLOW_RESULTS)/6_final.gds
TM2_BUILD := build/tm2_spacing

.PHONY: tm2-spacing tm2-spacing-fails

tm2-spacing:
	@test -f $(TM2_GDS) || { echo "tm2-spacing: FAIL, $(TM2_GDS) not found"; exit 1; }
	@mkdir -p $(TM2_BUILD)
	klayout -b -r tests/tm2_spacing/tm2_spacing.py -rd gds=$(TM2_GDS) -rd top=beam_searcher \
	  | tee $(TM2_BUILD)/tm2_spacing.rpt

# The check must fail on a GDS with two wide TopMetal2 lines 3 um apart over 80 um
tm2-spacing-fails:
	@mkdir -p $(TM2_BUILD)
	klayout -b -r tests/tm2_spacing/bad_tm2.py -rd out=$(TM2_BUILD)/bad_tm2.gds
	@if klayout -b -r tests/tm2_spacing/tm2_spacing.py -rd gds=$(TM2_BUILD)/bad_tm2.gds > $(TM2_BUILD)/bad.log 2>&1; then \
	  cat $(TM2_BUILD)/bad.log; echo "tm2-spacing passed a GDS that breaks TM2.bR"; exit 1; \
	else \
	  cat $(TM2_BUILD)/bad.log; echo "tm2-spacing failed on the bad GDS, as it must"; \
	fi
