# Landing checks, run by .ci/run: the bench with coverage, mutants and the
# planted faults, the flow to placement with its own checks (the top-metal
# DRC with the pad cells' layouts among them), and the early sign-off run on
# the placed database. The last line counts the three.

SIGNOFF_OUT := build/signoff

.PHONY: ci ci-function ci-early ci-top-metal

ci:
	@passed=0; failed=0; \
	for step in ci-function ci-flow ci-early; do \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); echo "ci: $$step passed"; \
	    else \
	        failed=$$((failed + 1)); echo "ci: $$step FAILED"; \
	    fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-function:
	signoff run signoff/kinsale.toml --only lock,design,bench,coverage,mutants,faults --out $(SIGNOFF_OUT)/ci-function

ci-early: $(call stage_db,place)
	signoff run signoff/kinsale.toml --early $(call stage_db,place) --out $(SIGNOFF_OUT)/ci-early

# top-metal-drc on a GDS streamed from the placed database; on the pdn
# checkpoint with pdngen's TopVia2 arrays put back into the pad cells and the
# ring's TopMetal2 sides 3 um apart, where it must fail on both; and on the
# small TM2.bR cases, each with its verdict
TOP_METAL_CI := $(BUILD)/ci/top_metal

ci-top-metal: $(call stage_db,place) $(call stage_db,pdn)
	@rm -rf $(TOP_METAL_CI); mkdir -p $(TOP_METAL_CI)/placed/views $(TOP_METAL_CI)/bad/views
	@DEF_FROM=$(call stage_db,place) DEF_TO=$(TOP_METAL_CI)/placed/views/$(DESIGN).def \
	    $(OPENROAD) scripts/drc/write_def.tcl > $(TOP_METAL_CI)/placed/def.log 2>&1
	@$(KLAYOUT) -zz -r flow/gds.py -rd design=$(DESIGN) -rd build=$(TOP_METAL_CI)/placed > $(TOP_METAL_CI)/placed/gds.log 2>&1
	@python3 scripts/drc/top_metal_drc.py $(TOP_METAL_CI)/placed/views/$(DESIGN)_core.gds $(DESIGN) $(TOP_METAL_CI)/placed/drc
	@BAD_FROM=$(call stage_db,pdn) BAD_DEF=$(TOP_METAL_CI)/bad/views/$(DESIGN).def \
	    $(OPENROAD) scripts/drc/pad_vias_bad.tcl > $(TOP_METAL_CI)/bad/def.log 2>&1
	@$(KLAYOUT) -zz -r flow/gds.py -rd design=$(DESIGN) -rd build=$(TOP_METAL_CI)/bad > $(TOP_METAL_CI)/bad/gds.log 2>&1
	@$(call expect_failure,python3 scripts/drc/top_metal_drc.py $(TOP_METAL_CI)/bad/views/$(DESIGN)_core.gds $(DESIGN) $(TOP_METAL_CI)/bad/drc,\
	    $(TOP_METAL_CI)/bad/drc.log,top-metal-drc,'FAIL TV2.a')
	@grep -h 'FAIL TM2.bR' $(TOP_METAL_CI)/bad/drc.log || \
	    { echo "FAIL: top-metal-drc did not report TM2.bR on its bad input, see $(TOP_METAL_CI)/bad/drc.log"; exit 1; }
	@python3 tests/cases/top_metal/tm2_br_cases.py $(TOP_METAL_CI)/cases
