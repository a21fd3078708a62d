# Kinsale-SIC implementation flow: Yosys and OpenROAD, one script per stage

include flow/config.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

BUILD  := build/kinsale
export BUILD
STAMPS := $(BUILD)/stamps
COMMON := flow/settings.tcl flow/config.mk
SDC    := constraints/common.tcl constraints/func.sdc constraints/scan_shift.sdc constraints/mbist.sdc

YOSYS    := yosys
OPENROAD := openroad -no_init -exit
KLAYOUT  := klayout
# The kit's seal ring script and our fill want its technology loaded. The
# kit's own fill script does not end in useful time on a die this size with
# Activ and poly, and without them leaves the chip under its density limits.
KIT_SCRIPTS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
KIT_KLAYOUT := PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout $(KLAYOUT) -n sg13g2 -zz
export TMPDIR ?= /tmp
export QT_QPA_PLATFORM := offscreen

stage_db = $(BUILD)/$(1)/$(DESIGN).odb

# Each stage depends on a stamp that holds the hash of its inputs' contents and
# settings. The stamp is rewritten only when that hash changes, so a stage is
# redone when what it reads changes, never for a newer date alone.
define stamp
$(STAMPS)/$(1).hash: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# run one OpenROAD stage script, log beside its checkpoint
define openroad_stage
	@mkdir -p $(BUILD)/$(1)
	$(OPENROAD) flow/$(1).tcl 2>&1 | tee $(BUILD)/$(1)/$(1).log > /dev/null || { tail -30 $(BUILD)/$(1)/$(1).log; exit 1; }
	@grep -hE '^(floorplan|macros|scan|pdn|stitch|place|cts|scan_hold|global_route|route|route_rc|clock_eco|clock_rc|eco_shift|eco|eco_rc|eco2|eco2_rc|eco3|eco3_rc|eco4|eco4_rc|eco5|final):' $(BUILD)/$(1)/$(1).log || true
endef

# An extraction that meets a wire that does not start at a pin (RCX-0114)
# has found a net that routing left open, and the stage fails on it.
define open_net_check
	@! grep -h 'RCX-0114' $(BUILD)/$(1)/$(1).log || { echo "$(1): a net is open in the extraction (RCX-0114)"; exit 1; }
endef

.PHONY: all synth floorplan pads macros scan pdn global_place stitch place cts scan_hold global_route route route_rc clock_eco clock_rc eco_shift eco eco_rc eco2 eco2_rc eco3 eco3_rc eco4 eco4_rc eco5 finish views \
        cell-count check-floorplan ci-checks ci-flow early signoff own-checks clean FORCE

all: place

# synthesis
$(eval $(call stamp,synth,$(RTL_FILES) flow/synth.tcl $(COMMON),$(RTL_FILES) $(CLOCK_PERIOD_PS)))
$(BUILD)/synth/$(DESIGN).v: $(STAMPS)/synth.hash
	@mkdir -p $(@D)
	$(YOSYS) -c flow/synth.tcl 2>&1 | tee $(@D)/synth.log > /dev/null || { tail -30 $(@D)/synth.log; exit 1; }
synth: $(BUILD)/synth/$(DESIGN).v cell-count

# floorplan to placement
$(eval $(call stamp,floorplan,$(BUILD)/synth/$(DESIGN).v flow/floorplan.tcl $(COMMON),))
$(call stage_db,floorplan): $(STAMPS)/floorplan.hash
	$(call openroad_stage,floorplan)

$(eval $(call stamp,pads,$(call stage_db,floorplan) flow/pads.tcl $(COMMON),))
$(call stage_db,pads): $(STAMPS)/pads.hash
	$(call openroad_stage,pads)

$(eval $(call stamp,macros,$(call stage_db,pads) flow/macros.tcl $(COMMON),))
$(call stage_db,macros): $(STAMPS)/macros.hash
	$(call openroad_stage,macros)

$(eval $(call stamp,scan,$(call stage_db,macros) flow/scan.tcl $(COMMON),))
$(call stage_db,scan): $(STAMPS)/scan.hash
	$(call openroad_stage,scan)

$(eval $(call stamp,pdn,$(call stage_db,scan) flow/pdn.tcl $(COMMON),))
$(call stage_db,pdn): $(STAMPS)/pdn.hash
	$(call openroad_stage,pdn)

$(eval $(call stamp,global_place,$(call stage_db,pdn) flow/global_place.tcl $(SDC) $(COMMON),))
$(call stage_db,global_place): $(STAMPS)/global_place.hash
	$(call openroad_stage,global_place)

$(eval $(call stamp,stitch,$(call stage_db,global_place) flow/stitch.tcl $(COMMON),))
$(call stage_db,stitch): $(STAMPS)/stitch.hash
	$(call openroad_stage,stitch)

$(eval $(call stamp,place,$(call stage_db,stitch) flow/place.tcl $(SDC) $(COMMON),))
$(call stage_db,place): $(STAMPS)/place.hash
	$(call openroad_stage,place)

# clock tree, routing, finishing
$(eval $(call stamp,cts,$(call stage_db,place) flow/cts.tcl flow/clock_balance.tcl flow/clock_taps.tcl $(SDC) $(COMMON),))
$(call stage_db,cts): $(STAMPS)/cts.hash
	$(call openroad_stage,cts)

$(eval $(call stamp,scan_hold,$(call stage_db,cts) flow/scan_hold.tcl $(SDC) $(COMMON),))
$(call stage_db,scan_hold): $(STAMPS)/scan_hold.hash
	$(call openroad_stage,scan_hold)

$(eval $(call stamp,global_route,$(call stage_db,scan_hold) flow/global_route.tcl $(SDC) $(COMMON),))
$(call stage_db,global_route): $(STAMPS)/global_route.hash
	$(call openroad_stage,global_route)

$(eval $(call stamp,route,$(call stage_db,global_route) flow/route.tcl flow/eco_common.tcl $(COMMON),))
$(call stage_db,route): $(STAMPS)/route.hash
	$(call openroad_stage,route)

ROUTE_SPEF := $(BUILD)/route_rc/$(DESIGN).slow.spef $(BUILD)/route_rc/$(DESIGN).fast.spef

$(eval $(call stamp,route_rc,$(call stage_db,route) flow/route_rc.tcl $(COMMON),))
$(ROUTE_SPEF) &: $(STAMPS)/route_rc.hash
	$(call openroad_stage,route_rc)
	$(call open_net_check,route_rc)

$(eval $(call stamp,clock_eco,$(call stage_db,route) $(ROUTE_SPEF) flow/clock_eco.tcl flow/clock_split.tcl flow/eco_common.tcl flow/clock_balance.tcl $(SDC) $(COMMON),))
$(call stage_db,clock_eco): $(STAMPS)/clock_eco.hash
	$(call openroad_stage,clock_eco)

CLOCK_ECO_SPEF := $(BUILD)/clock_rc/$(DESIGN).slow.spef $(BUILD)/clock_rc/$(DESIGN).fast.spef

$(eval $(call stamp,clock_rc,$(call stage_db,clock_eco) flow/clock_rc.tcl flow/rc_extract.tcl $(COMMON),))
$(CLOCK_ECO_SPEF) &: $(STAMPS)/clock_rc.hash
	$(call openroad_stage,clock_rc)
	$(call open_net_check,clock_rc)

SHIFT_HOLD := $(BUILD)/eco_shift/$(DESIGN).hold.txt

$(eval $(call stamp,eco_shift,$(call stage_db,clock_eco) $(CLOCK_ECO_SPEF) flow/eco_shift.tcl $(SDC) $(COMMON),))
$(SHIFT_HOLD): $(STAMPS)/eco_shift.hash
	$(call openroad_stage,eco_shift)

$(eval $(call stamp,eco,$(call stage_db,clock_eco) $(CLOCK_ECO_SPEF) $(SHIFT_HOLD) flow/eco.tcl flow/open_nets.tcl flow/clock_split.tcl flow/eco_common.tcl $(SDC) $(COMMON),))
$(call stage_db,eco): $(STAMPS)/eco.hash
	$(call openroad_stage,eco)

ECO_SPEF := $(BUILD)/eco_rc/$(DESIGN).slow.spef $(BUILD)/eco_rc/$(DESIGN).fast.spef

$(eval $(call stamp,eco_rc,$(call stage_db,eco) flow/eco_rc.tcl flow/rc_extract.tcl $(COMMON),))
$(ECO_SPEF) &: $(STAMPS)/eco_rc.hash
	$(call openroad_stage,eco_rc)
	$(call open_net_check,eco_rc)

$(eval $(call stamp,eco2,$(call stage_db,eco) $(ECO_SPEF) flow/eco2.tcl flow/eco.tcl flow/open_nets.tcl flow/clock_split.tcl flow/eco_common.tcl $(SDC) $(COMMON),))
$(call stage_db,eco2): $(STAMPS)/eco2.hash
	$(call openroad_stage,eco2)

ECO2_SPEF := $(BUILD)/eco2_rc/$(DESIGN).slow.spef $(BUILD)/eco2_rc/$(DESIGN).fast.spef

$(eval $(call stamp,eco2_rc,$(call stage_db,eco2) flow/eco2_rc.tcl flow/rc_extract.tcl $(COMMON),))
$(ECO2_SPEF) &: $(STAMPS)/eco2_rc.hash
	$(call openroad_stage,eco2_rc)
	$(call open_net_check,eco2_rc)

$(eval $(call stamp,eco3,$(call stage_db,eco2) $(ECO2_SPEF) flow/eco3.tcl flow/eco.tcl flow/open_nets.tcl flow/clock_split.tcl flow/eco_common.tcl $(SDC) $(COMMON),))
$(call stage_db,eco3): $(STAMPS)/eco3.hash
	$(call openroad_stage,eco3)

ECO3_SPEF := $(BUILD)/eco3_rc/$(DESIGN).slow.spef $(BUILD)/eco3_rc/$(DESIGN).typ.spef $(BUILD)/eco3_rc/$(DESIGN).fast.spef

$(eval $(call stamp,eco3_rc,$(call stage_db,eco3) flow/eco3_rc.tcl $(COMMON),))
$(ECO3_SPEF) &: $(STAMPS)/eco3_rc.hash
	$(call openroad_stage,eco3_rc)
	$(call open_net_check,eco3_rc)

$(eval $(call stamp,eco4,$(call stage_db,eco3) $(ECO3_SPEF) flow/eco4.tcl flow/eco_common.tcl $(SDC) $(COMMON),))
$(call stage_db,eco4): $(STAMPS)/eco4.hash
	$(call openroad_stage,eco4)

ECO4_SPEF := $(BUILD)/eco4_rc/$(DESIGN).slow.spef $(BUILD)/eco4_rc/$(DESIGN).typ.spef $(BUILD)/eco4_rc/$(DESIGN).fast.spef

$(eval $(call stamp,eco4_rc,$(call stage_db,eco4) flow/eco4_rc.tcl $(COMMON),))
$(ECO4_SPEF) &: $(STAMPS)/eco4_rc.hash
	$(call openroad_stage,eco4_rc)
	$(call open_net_check,eco4_rc)

$(eval $(call stamp,eco5,$(call stage_db,eco4) $(ECO4_SPEF) flow/eco5.tcl flow/electrical.tcl flow/eco_common.tcl $(SDC) $(COMMON),))
$(call stage_db,eco5): $(STAMPS)/eco5.hash
	$(call openroad_stage,eco5)

# The final stage writes build/kinsale/final/, where the sign-off configuration
# reads it, and fails on a pin over a slew or capacitance limit.
$(eval $(call stamp,finish,$(call stage_db,eco5) flow/finish.tcl flow/electrical.tcl flow/open_nets.tcl $(SDC) $(COMMON),))
$(call stage_db,final): $(STAMPS)/finish.hash
	$(call openroad_stage,finish)
	$(call open_net_check,finish)

$(eval $(call stamp,views,$(call stage_db,final) flow/views.tcl flow/gds.py flow/fill.py $(SDC) $(COMMON),))
$(BUILD)/views/$(DESIGN).gds: $(STAMPS)/views.hash
	$(call openroad_stage,views)
	$(KLAYOUT) -zz -r flow/gds.py -rd design=$(DESIGN) -rd build=$(BUILD) 2>&1 | tee -a $(BUILD)/views/views.log > /dev/null
	@# The kit's seal ring script gives its width to the ring's Y side, so the
	@# die's sides go in swapped; in the other order the ring crossed the east pads.
	read width height < $(BUILD)/views/die.txt; \
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$$height -rd height=$$width \
	    -rd input=$(BUILD)/views/$(DESIGN)_core.gds -rd output=$(BUILD)/views/$(DESIGN)_sealed.gds 2>&1 | tee -a $(BUILD)/views/views.log > /dev/null
	$(KIT_KLAYOUT) -r flow/fill.py -rd input=$(BUILD)/views/$(DESIGN)_sealed.gds \
	    -rd output=$(BUILD)/views/$(DESIGN).gds 2>&1 | tee -a $(BUILD)/views/views.log > /dev/null
	cp $(BUILD)/views/$(DESIGN).gds $(BUILD)/final/$(DESIGN).gds

floorplan: $(call stage_db,floorplan)
pads: $(call stage_db,pads)
macros: $(call stage_db,macros)
scan: $(call stage_db,scan)
pdn: $(call stage_db,pdn)
global_place: $(call stage_db,global_place)
stitch: $(call stage_db,stitch)
place: $(call stage_db,place) doc/layout_placed.png
cts: $(call stage_db,cts)
scan_hold: $(call stage_db,scan_hold)
global_route: $(call stage_db,global_route)
route: $(call stage_db,route)
route_rc: $(ROUTE_SPEF)
clock_eco: $(call stage_db,clock_eco)
clock_rc: $(CLOCK_ECO_SPEF)
eco_shift: $(SHIFT_HOLD)
eco: $(call stage_db,eco)
eco_rc: $(ECO_SPEF)
eco2: $(call stage_db,eco2)
eco2_rc: $(ECO2_SPEF)
eco3: $(call stage_db,eco3)
eco3_rc: $(ECO3_SPEF)
eco4: $(call stage_db,eco4)
eco4_rc: $(ECO4_SPEF)
eco5: $(call stage_db,eco5)
finish: $(call stage_db,final) doc/layout_routed.png
views: $(BUILD)/views/$(DESIGN).gds

doc/layout_placed.png: $(call stage_db,place)
	convert $(BUILD)/place/layout_placed.png -resize 800x800 -strip -colors 128 PNG8:$@

doc/layout_routed.png: $(call stage_db,final) scripts/layout_picture.tcl
	$(OPENROAD) scripts/layout_picture.tcl > $(BUILD)/final/layout_picture.log 2>&1
	convert $(BUILD)/final/layout_routed.png -resize 800x800 -strip -colors 128 PNG8:$@

# project checks
cell-count: $(BUILD)/synth/$(DESIGN).v
	$(OPENROAD) scripts/cell_count.tcl 2>&1 | tee $(BUILD)/synth/cell_count.log | grep -v '^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components'

CHECK_DB ?= $(call stage_db,place)
check-floorplan: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/check_floorplan.log | grep -E '^(check|FAIL|PASS)'

MODES := func scan_shift mbist
ci-checks: $(call stage_db,stitch)
	@mkdir -p $(BUILD)/ci
	@for mode in $(MODES); do \
	    CHECK_DB=$(call stage_db,stitch) SDC_MODE=$$mode $(OPENROAD) scripts/ci_checks.tcl > $(BUILD)/ci/$$mode.log 2>&1; \
	    status=$$?; grep -E '^(ci|FAIL|PASS)' $(BUILD)/ci/$$mode.log | grep -v '^ci: ok   macro'; \
	    [ $$status -eq 0 ] || exit 1; \
	done
	@cat $(foreach mode,$(MODES),$(BUILD)/ci/$(mode).untimed) | grep . | sort | uniq -c | awk '$$1 == $(words $(MODES)) {print "  " $$2, $$3}' > $(BUILD)/ci/untimed.txt
	@if [ -s $(BUILD)/ci/untimed.txt ]; then echo "FAIL: timed in no mode:"; head -20 $(BUILD)/ci/untimed.txt; exit 1; fi
	@echo "PASS: every endpoint and register is timed in some mode"

ci-flow: ci-checks check-floorplan ci-top-metal own-checks-bad

early: $(call stage_db,place)
	signoff run signoff/kinsale.toml --early $(call stage_db,place)

# The sign-off command, then the project's own checks on the same database:
# they run again unless build/kinsale/own_checks holds a complete run on the
# same inputs, and are judged in either case. Either failing fails the target,
# and an own check's miss passes only with its row in signoff/pending
# (scripts/own_checks.sh).
OWN_CHECKS_DIR     ?= $(BUILD)/own_checks
OWN_CHECK_THREADS  ?= 2

signoff: finish views
	@status=0; \
	signoff run signoff/kinsale.toml --record -j $(THREADS) || status=1; \
	OWN_CHECK_THREADS=$(OWN_CHECK_THREADS) scripts/own_checks.sh run $(OWN_CHECKS_DIR) || status=1; \
	exit $$status

own-checks:
	OWN_CHECK_THREADS=$(OWN_CHECK_THREADS) scripts/own_checks.sh run $(OWN_CHECKS_DIR)

clean:
	rm -rf $(BUILD)

# landing checks
include flow/ci.mk
include flow/power.mk
include flow/checks.mk
include flow/analysis.mk
