# Analysis of the routed chip for the targets that the sign-off command does not measure.
# Included at the end of the Makefile. Nothing here rebuilds a flow stage: each
# target reads the checkpoints as they stand and fails where one is missing.

ANALYSIS         ?= build/ana
ANALYSIS_THREADS ?= 3
ANALYSIS_RUN     := THREADS=$(ANALYSIS_THREADS) $(OPENROAD)
FINAL_DB         ?= $(call stage_db,final)
FINAL_SPEF       ?= $(BUILD)/final/$(DESIGN).spef
FINAL_NETLIST    ?= $(BUILD)/final/$(DESIGN).v

.PHONY: clock-report utilization power-final power-final-sim power-bist ir-125 signal-layers top-metal-drc

# core_clk tree, one session per corner; CLOCK_STAGE=cts reads the tree
# database with placement parasitics
CLOCK_STAGE ?= final
# The final stage writes a SPEF for each corner (capacitance scaled as in
# sign-off); CLOCK_SPEF names one file for both instead.
ifeq ($(CLOCK_STAGE),final)
CLOCK_DB   ?= $(FINAL_DB)
CLOCK_SPEF ?= $(basename $(FINAL_SPEF))_CORNER.spef
else
CLOCK_DB   ?= $(call stage_db,$(CLOCK_STAGE))
CLOCK_SPEF ?=
endif
CLOCK_MAX_INSERTION ?= 3.5
CLOCK_MAX_SKEW      ?= 0.6
CLOCK_DIR := $(ANALYSIS)/clock

clock-report:
	@mkdir -p $(CLOCK_DIR)
	@status=0; for corner in slow fast; do \
	    log=$(CLOCK_DIR)/$(CLOCK_STAGE)_$$corner.log; \
	    CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(subst CORNER,$$corner,$(CLOCK_SPEF)) CLOCK_CORNER=$$corner \
	    CLOCK_MAX_INSERTION=$(CLOCK_MAX_INSERTION) CLOCK_MAX_SKEW=$(CLOCK_MAX_SKEW) \
	    CLOCK_REPORT=$(CLOCK_DIR)/$(CLOCK_STAGE)_$$corner.rpt \
	        $(ANALYSIS_RUN) scripts/clock/clock_report.tcl > $$log 2>&1; \
	    code=$$?; grep -E '^clock:' $$log; \
	    if [ $$code -ne 0 ] || ! grep -q '^clock: PASS' $$log; then \
	        grep -q '^clock: FAIL' $$log || { echo "clock: FAIL $$corner: openroad stopped (status $$code), see $$log"; tail -5 $$log; }; \
	        status=1; \
	    fi; \
	done; exit $$status

# Cells and SRAMs over the core against the planned utilization, and the
# standard cells outside the SRAM keep-outs
UTIL_DB ?= $(FINAL_DB)

utilization:
	@mkdir -p $(ANALYSIS)
	@UTIL_DB=$(UTIL_DB) $(ANALYSIS_RUN) scripts/ir/utilization.tcl > $(ANALYSIS)/utilization.log 2>&1; \
	    code=$$?; grep -E '^utilization:' $(ANALYSIS)/utilization.log; \
	    if [ $$code -ne 0 ] || ! grep -q '^utilization: PASS' $(ANALYSIS)/utilization.log; then \
	        grep -q '^utilization: FAIL' $(ANALYSIS)/utilization.log || \
	            echo "utilization: FAIL no figure (status $$code), see $(ANALYSIS)/utilization.log"; \
	        exit 1; \
	    fi

# The power runs of flow/power.mk on the final netlist, read with the
# extracted SPEF. A run whose bench fails stops here unless POWER_ALLOW_FAIL=1
# (with POWER_PLUSARGS=+keep_going), and its figures then fail the check.
FINAL_POWER_ROOT := $(ANALYSIS)/power
FINAL_POWER_DIR  := $(FINAL_POWER_ROOT)/final
FINAL_POWER_ENV  := POWER_NETLIST=$(FINAL_NETLIST) POWER_TAG=final POWER_ROOT=$(FINAL_POWER_ROOT) \
                    POWER_JOBS=$(ANALYSIS_THREADS)

$(FINAL_POWER_DIR)/sim/obj/power_sim: $(FINAL_NETLIST) $(POWER_SIM)
	$(FINAL_POWER_ENV) scripts/power/run_activity.sh build

# The three runs are independent, so make -j takes them side by side.
$(FINAL_POWER_DIR)/idle/window.txt: $(FINAL_POWER_DIR)/sim/obj/power_sim
	$(FINAL_POWER_ENV) scripts/power/run_activity.sh run idle $(POWER_PLUSARGS)
$(FINAL_POWER_DIR)/quarter/window.txt: $(FINAL_POWER_DIR)/sim/obj/power_sim
	$(FINAL_POWER_ENV) scripts/power/run_activity.sh run quarter $(POWER_PLUSARGS)
$(FINAL_POWER_DIR)/workload/window.txt: $(FINAL_POWER_DIR)/sim/obj/power_sim
	$(FINAL_POWER_ENV) scripts/power/run_activity.sh run workload $(POWER_PLUSARGS)

power-final-sim: $(foreach run,$(POWER_RUNS),$(FINAL_POWER_DIR)/$(run)/window.txt)

power-final: power-final-sim
	@rm -f $(FINAL_POWER_DIR)/power_report.txt
	@$(FINAL_POWER_ENV) POWER_SPEF=$(FINAL_SPEF) POWER_CHECK=1 $(ANALYSIS_RUN) scripts/power/power_report.tcl \
	    > $(FINAL_POWER_DIR)/power_report.log 2>&1; \
	    code=$$?; grep -E '^power:' $(FINAL_POWER_DIR)/power_report.log; \
	    if [ $$code -ne 0 ] || ! grep -q '^power: PASS' $(FINAL_POWER_DIR)/power_report.log; then \
	        grep -q '^power: FAIL' $(FINAL_POWER_DIR)/power_report.log || \
	            echo "power: FAIL openroad stopped (status $$code), see $(FINAL_POWER_DIR)/power_report.log"; \
	        exit 1; \
	    fi

# Memory BIST runs: one activity dump per run, from the gate-level BIST benches
BIST_ACTIVITY ?= $(sort $(wildcard $(GATESIM_BUILD)/bist/$(GATESIM_TAG)/activity/*/activity.vcd.gz))
BIST_SCOPE    ?= bist_tb/dut

power-bist:
	@mkdir -p $(FINAL_POWER_ROOT)/bist
	@BIST_ACTIVITY="$(BIST_ACTIVITY)" BIST_SCOPE=$(BIST_SCOPE) BIST_NETLIST=$(FINAL_NETLIST) BIST_SPEF=$(FINAL_SPEF) \
	    BIST_FULL_LOAD=$(FINAL_POWER_DIR)/power_figures.tsv BIST_REPORT=$(FINAL_POWER_ROOT)/bist/power_bist.txt \
	    $(ANALYSIS_RUN) scripts/power/power_bist.tcl > $(FINAL_POWER_ROOT)/bist/power_bist.log 2>&1; \
	    code=$$?; grep -E '^power-bist:|^[^ ]+ +[0-9.]+%' $(FINAL_POWER_ROOT)/bist/power_bist.log; \
	    if [ $$code -ne 0 ] || ! grep -q '^power-bist: PASS' $(FINAL_POWER_ROOT)/bist/power_bist.log; then \
	        grep -q '^power-bist: FAIL' $(FINAL_POWER_ROOT)/bist/power_bist.log || \
	            echo "power-bist: FAIL openroad stopped (status $$code), see $(FINAL_POWER_ROOT)/bist/power_bist.log"; \
	        exit 1; \
	    fi

# static IR drop at 1.25 times the full-load power of power-final
IR_DB    ?= $(FINAL_DB)
IR_POWER ?= $(FINAL_POWER_DIR)/workload/instances.tsv
IR_SCALE ?= 1.25
IR_LIMIT_PERCENT ?= 2.0

ir-125:
	@mkdir -p $(ANALYSIS)/ir
	@IR_DB=$(IR_DB) IR_POWER=$(IR_POWER) IR_SCALE=$(IR_SCALE) IR_LIMIT_PERCENT=$(IR_LIMIT_PERCENT) IR_OUT=$(ANALYSIS)/ir \
	    $(ANALYSIS_RUN) scripts/ir/ir_drop.tcl > $(ANALYSIS)/ir/ir_drop.log 2>&1; \
	    code=$$?; grep -E '^ir:' $(ANALYSIS)/ir/ir_drop.log; \
	    if [ $$code -ne 0 ] || ! grep -q '^ir: PASS' $(ANALYSIS)/ir/ir_drop.log; then \
	        grep -q '^ir: FAIL' $(ANALYSIS)/ir/ir_drop.log || \
	            echo "ir: FAIL openroad stopped (status $$code), see $(ANALYSIS)/ir/ir_drop.log"; \
	        exit 1; \
	    fi

# signal and clock wires above the top routing layer (the ports stand on the
# bond pads on TopMetal2 and are counted apart)
LAYERS_DB ?= $(FINAL_DB)

signal-layers:
	@mkdir -p $(ANALYSIS)
	@LAYERS_DB=$(LAYERS_DB) LAYERS_TOP=$(LAYERS_TOP) $(ANALYSIS_RUN) scripts/route/signal_layers.tcl > $(ANALYSIS)/signal_layers.log 2>&1; \
	    code=$$?; grep -E '^signal_layers:' $(ANALYSIS)/signal_layers.log; \
	    if [ $$code -ne 0 ] || ! grep -q '^signal_layers: PASS' $(ANALYSIS)/signal_layers.log; then \
	        grep -q '^signal_layers: FAIL' $(ANALYSIS)/signal_layers.log || echo "signal_layers: FAIL openroad stopped (status $$code)"; exit 1; \
	    fi

# The kit's TopVia1 to TopMetal2 rules on the chip GDS with the layouts of the
# I/O cells and bond pads in place. Sign-off's drc takes those cells as black
# boxes, so a supply via of the flow that lands on a cell's own cuts is found
# here and not there.
# The views stage streams that GDS after the final stage, so one that is not
# newer than TOP_METAL_AFTER (the final database) is stale, and the check fails.
TOP_METAL_GDS   ?= $(BUILD)/final/$(DESIGN).gds
TOP_METAL_AFTER ?= $(BUILD)/final/$(DESIGN).odb

top-metal-drc:
	@[ -f $(TOP_METAL_GDS) ] && [ $(TOP_METAL_GDS) -nt $(TOP_METAL_AFTER) ] || \
	    { echo "top_metal_drc: FAIL $(TOP_METAL_GDS) is missing or not newer than $(TOP_METAL_AFTER)"; exit 1; }
	@python3 scripts/drc/top_metal_drc.py $(TOP_METAL_GDS) $(DESIGN) $(ANALYSIS)/top_metal

# The own checks' judge on made-up results: a miss without its pending row,
# misses that their rows do not cover and a check that did not run must each
# fail it, and a miss with its row must pass it.
OWN_BAD := $(BUILD)/own_checks_bad
OWN_PASSING := clock-report signal-layers utilization scan-flush reset-x bist-final power-bist ir-125 top-metal-drc
OWN_RATIOS := power: FAIL standard-cell idle ratio 49.7% over 16.0%; quarter-load core ratio 81.3% over 40.0%

.PHONY: own-checks-bad
own-checks-bad:
	@rm -rf $(OWN_BAD); mkdir -p $(OWN_BAD)/results
	@for target in $(OWN_PASSING); do echo 0 > $(OWN_BAD)/results/$$target.status; : > $(OWN_BAD)/results/$$target.out; done
	@echo 1 > $(OWN_BAD)/results/power-final.status
	@echo '$(OWN_RATIOS)' > $(OWN_BAD)/results/power-final.out
	@scripts/own_checks.sh judge $(OWN_BAD)/results > $(OWN_BAD)/covered.log || { cat $(OWN_BAD)/covered.log; echo "FAIL: a miss with its pending row failed the judge"; exit 1; }
	@grep -v '^power_ratios' signoff/pending > $(OWN_BAD)/pending
	@$(call expect_failure,PENDING=$(OWN_BAD)/pending scripts/own_checks.sh judge $(OWN_BAD)/results,\
	    $(OWN_BAD)/no_row.log,own-checks without the row,'no row power_ratios')
	@echo '$(OWN_RATIOS); idle activity comes from a failing bench run' > $(OWN_BAD)/results/power-final.out
	@$(call expect_failure,scripts/own_checks.sh judge $(OWN_BAD)/results,\
	    $(OWN_BAD)/uncovered.log,own-checks with a failing bench,'a failure that row power_ratios does not cover')
	@echo '$(OWN_RATIOS)' > $(OWN_BAD)/results/power-final.out
	@echo 2 > $(OWN_BAD)/results/clock-report.status
	@echo 'clock: FAIL slow: insertion delay 3.612 ns over 3.500 ns at a sink; skew 1.297 ns over 0.600 ns' > $(OWN_BAD)/results/clock-report.out
	@{ cat signoff/pending; echo 'clock_skew  a made-up row for the skew alone'; } > $(OWN_BAD)/pending_skew
	@$(call expect_failure,PENDING=$(OWN_BAD)/pending_skew scripts/own_checks.sh judge $(OWN_BAD)/results,\
	    $(OWN_BAD)/insertion.log,own-checks with an insertion miss,'a failure that row clock_skew does not cover')
	@rm $(OWN_BAD)/results/ir-125.status
	@$(call expect_failure,scripts/own_checks.sh judge $(OWN_BAD)/results,\
	    $(OWN_BAD)/not_run.log,own-checks with a check not run,'FAIL ir-125: not run')
