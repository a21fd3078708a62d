# Gate-level checks that the sign-off command does not make: scan flush,
# outputs known after reset, and memory BIST with its activity.

GATESIM_NETLIST ?= build/kinsale/final/kinsale_chip.v
GATESIM_SYNTH   ?= build/kinsale/synth/kinsale_chip.v
GATESIM_TAG     ?= $(notdir $(patsubst %/,%,$(dir $(GATESIM_NETLIST))))
GATESIM_BUILD   ?= build/gls
GATESIM_JOBS    ?= 3
GATESIM         := GATESIM_BUILD=$(GATESIM_BUILD) GATESIM_JOBS=$(GATESIM_JOBS) scripts/gatesim/gatesim.sh

.PHONY: gatesim-models scan-flush reset-x bist-final gatesim scan-flush-bad reset-x-bad bist-fault gatesim-bad

# The kit's models are built once per folder, so that checks running side by
# side read them while none rewrites them.
GATESIM_MODELS := $(GATESIM_BUILD)/models/built.txt

$(GATESIM_MODELS):
	$(GATESIM) models
	@date > $@

gatesim-models: $(GATESIM_MODELS)

scan-flush: $(GATESIM_MODELS)
	$(GATESIM) scan $(GATESIM_NETLIST) $(GATESIM_BUILD)/scan/$(GATESIM_TAG)

# synthesized netlist first, then the final one
reset-x: $(GATESIM_MODELS)
	$(GATESIM) reset $(GATESIM_SYNTH) $(GATESIM_BUILD)/reset/synth
	$(GATESIM) reset $(GATESIM_NETLIST) $(GATESIM_BUILD)/reset/$(GATESIM_TAG)

bist-final: $(GATESIM_MODELS)
	$(GATESIM) bist $(GATESIM_NETLIST) $(GATESIM_BUILD)/bist/$(GATESIM_TAG)

gatesim: scan-flush reset-x bist-final

# Bad inputs, generated under the build folder: each check must fail on them
# for the reason given, and these targets fail if it does not.
expect_failure = \
	if $(1) > $(2) 2>&1; then echo "FAIL: $(3) passed on a bad input, see $(2)"; exit 1; fi; \
	grep -q $(4) $(2) || { echo "FAIL: $(3) failed for another reason, see $(2)"; tail -5 $(2); exit 1; }; \
	grep -h -m3 $(4) $(2); echo "PASS: $(3) fails on its bad input"

scan-flush-bad: $(GATESIM_MODELS)
	@mkdir -p $(GATESIM_BUILD)/bad/scan
	@$(call expect_failure,$(GATESIM) bad-scan $(GATESIM_NETLIST) $(GATESIM_BUILD)/bad/scan,\
	    $(GATESIM_BUILD)/bad/scan/run.log,scan-flush,'^SCAN FAIL chain 5')

reset-x-bad: $(GATESIM_MODELS)
	@mkdir -p $(GATESIM_BUILD)/bad/reset
	@$(call expect_failure,$(GATESIM) bad-reset $(GATESIM_NETLIST) $(GATESIM_BUILD)/bad/reset bist_done,\
	    $(GATESIM_BUILD)/bad/reset/run.log,reset-x,'^RESETX FAIL .*bist_done = x')

bist-fault: $(GATESIM_MODELS)
	@mkdir -p $(GATESIM_BUILD)/bad/bist
	@$(call expect_failure,$(GATESIM) bist $(GATESIM_NETLIST) $(GATESIM_BUILD)/bad/bist 'u_core/u_bank_array/g_bank[5].u_bank/u_macro',\
	    $(GATESIM_BUILD)/bad/bist/run.log,bist-final,'during the test of bank5')

gatesim-bad: scan-flush-bad reset-x-bad bist-fault

# The final stage's slew and capacitance guard on the clock sink ECO's
# database before the last ECO stage repairs it; needs the eco4 and eco4_rc
# stages built.
.PHONY: electrical-guard-bad
electrical-guard-bad: $(call stage_db,eco4) $(ECO4_SPEF)
	@mkdir -p $(BUILD)/bad/electrical_guard
	@$(call expect_failure,$(OPENROAD) scripts/electrical_guard_bad.tcl,\
	    $(BUILD)/bad/electrical_guard/run.log,the electrical guard,'FLW-0071')
