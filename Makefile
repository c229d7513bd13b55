# Ferrierite-VIT build: synthesis and layout of the lane and the top

export FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build

include tools/tools.mk

.PHONY: all ci place cts route eco final gds pictures signoff FORCE
.DELETE_ON_ERROR:

LEVELS := fvit_lane fvit_top

all: gds pictures

place: $(foreach level,$(LEVELS),$(BUILD)/$(level)/4_place.odb)
cts: $(foreach level,$(LEVELS),$(BUILD)/$(level)/5_cts.odb)
route: $(foreach level,$(LEVELS),$(BUILD)/$(level)/6_route.odb)
eco: $(foreach level,$(LEVELS),$(BUILD)/$(level)/7_eco.odb)
final: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.odb)
gds: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.gds)

pictures: $(foreach level,$(LEVELS),$(BUILD)/$(level)/4_place.png $(BUILD)/$(level)/final.png)

# Sign-off of every level, lane first, then the hand-off views and reports,
# the project's own checks on those views, and the faults that each own check
# must catch. Each step runs even when one before it fails, and the target
# fails at the end if any of them did.
SIGNOFF_STEPS := $(addprefix signoff-,$(LEVELS)) handoff checks check-faults

signoff:
	@failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step FLAT_SOURCE=views || { failed=$$((failed + 1)); echo "signoff: $$step FAILED"; }; \
	done; \
	echo "signoff: $$failed of $(words $(SIGNOFF_STEPS)) steps failed"; \
	test $$failed -eq 0

.PHONY: $(addprefix signoff-,$(LEVELS))
$(addprefix signoff-,$(LEVELS)): signoff-%: $(BUILD)/%/final.gds
	signoff run signoff/$*.toml $(SIGNOFF_FLAGS)

# Release: the same steps under the release bars, where no item may be open
.PHONY: release
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release

# The CI entry, make ci, is in ci.mk
-include ci.mk
-include scripts/checks.mk
-include flow/views.mk
-include scripts/handoff.mk
-include tests/faults/faults.mk

# Sources
# Every level reads all of rtl/; the package comes first. The top takes the
# lane as a black box with its Liberty view.
RTL := rtl/fvit_pkg.sv $(sort $(filter-out rtl/fvit_pkg.sv,$(wildcard rtl/*.sv)))
fvit_lane_SDC ?= constraints/fvit_lane.func.sdc
fvit_top_SDC ?= constraints/fvit_top.func.sdc
fvit_lane_RTL ?= $(RTL)
fvit_top_RTL ?= $(RTL)
SDC_COMMON := $(wildcard constraints/fvit_common.sdc)

LANE_VIEWS := $(BUILD)/fvit_lane/views

# Stage stamps
# A stamp holds a hash of everything that a stage reads: its scripts, its
# settings and the stamp of the stage before. It is rewritten only when
# that hash changes, so a stage is redone when its inputs' content changes
# and never for a date alone.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(TOOL_VERSIONS) $(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

FLOW_COMMON := flow/libraries.tcl

define level_rules
$(BUILD)/$(1)/1_synth.stamp: FORCE
	$$(call stamp,tools/synth.tcl $$($(1)_RTL) $$($(1)_SDC) $$(SDC_COMMON) $(if $(filter fvit_top,$(1)),$(BUILD)/fvit_lane/views.stamp),$$($(1)_RTL))

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.stamp
	@mkdir -p $$(@D)/logs
	printf '%s\n' $$($(1)_RTL) > $$(@D)/1_synth.files
	$(if $(filter fvit_top,$(1)),SYNTH_BLACKBOXES=fvit_lane SYNTH_EXTRA_LIBS=$(LANE_VIEWS)/fvit_lane_SS.lib) \
	  $$(SYNTH) $(1) $$(@D)/1_synth.files $$($(1)_SDC) $$@ > $$(@D)/logs/1_synth.log 2>&1 \
	  || { tail -20 $$(@D)/logs/1_synth.log; exit 1; }

$(BUILD)/$(1)/2_floorplan.stamp: $(BUILD)/$(1)/1_synth.stamp FORCE
	$$(call stamp,$$< flow/floorplan_$(subst fvit_,,$(1)).tcl $(if $(filter fvit_lane,$(1)),flow/lane_pins.tcl) flow/scan_swap.tcl flow/spares.tcl $$(FLOW_COMMON) $$($(1)_SDC) $$(SDC_COMMON))

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/2_floorplan.stamp | $(BUILD)/$(1)/1_synth.v
	$$(call run_stage,$(1),floorplan_$(subst fvit_,,$(1)),2_floorplan)

$(BUILD)/$(1)/3_pdn.stamp: $(BUILD)/$(1)/2_floorplan.stamp FORCE
	$$(call stamp,$$< flow/pdn_$(subst fvit_,,$(1)).tcl $$(FLOW_COMMON))

$(BUILD)/$(1)/3_pdn.odb: $(BUILD)/$(1)/3_pdn.stamp | $(BUILD)/$(1)/2_floorplan.odb
	$$(call run_stage,$(1),pdn_$(subst fvit_,,$(1)),3_pdn)

$(BUILD)/$(1)/4_place.stamp: $(BUILD)/$(1)/3_pdn.stamp FORCE
	$$(call stamp,$$< flow/place.tcl flow/spare_reach.tcl flow/scan_stitch.tcl $$(FLOW_COMMON) $$($(1)_SDC) $$(SDC_COMMON))

$(BUILD)/$(1)/4_place.odb: $(BUILD)/$(1)/4_place.stamp | $(BUILD)/$(1)/3_pdn.odb
	$$(call run_stage,$(1),place,4_place)

$(BUILD)/$(1)/4_place.def: $(BUILD)/$(1)/4_place.odb

$(BUILD)/$(1)/4_place.png: $(BUILD)/$(1)/4_place.stamp flow/picture.tcl | $(BUILD)/$(1)/4_place.odb
	DEF_FILE=$(BUILD)/$(1)/4_place.def IMAGE_FILE=$$@ $(if $(filter fvit_top,$(1)),LANE_VIEWS=$(LANE_VIEWS)) \
	  $$(PICTURE) flow/picture.tcl \
	  > $(BUILD)/$(1)/logs/4_place_picture.log 2>&1

# Clock tree, routing and the ECO are timed at SS for setup and FF for hold,
# the scan shift mode at FF for hold
$(BUILD)/$(1)/5_cts.stamp: $(BUILD)/$(1)/4_place.stamp FORCE
	$$(call stamp,$$< flow/cts.tcl flow/spare_reach.tcl flow/modes.tcl constraints/$(1).shift.sdc $(if $(filter fvit_top,$(1)),flow/clock_trunk.tcl flow/clock_delays.tcl) $$(FLOW_COMMON) $$($(1)_SDC) $$(SDC_COMMON))

$(BUILD)/$(1)/5_cts.odb: $(BUILD)/$(1)/5_cts.stamp | $(BUILD)/$(1)/4_place.odb
	$$(call run_stage,$(1),cts,5_cts,CORNERS="SS FF" SHIFT_SDC_FILE=constraints/$(1).shift.sdc)

$(BUILD)/$(1)/6_route.stamp: $(BUILD)/$(1)/5_cts.stamp FORCE
	$$(call stamp,$$< flow/route.tcl flow/modes.tcl constraints/$(1).shift.sdc $$(FLOW_COMMON) $$($(1)_SDC) $$(SDC_COMMON))

$(BUILD)/$(1)/6_route.odb: $(BUILD)/$(1)/6_route.stamp | $(BUILD)/$(1)/5_cts.odb
	$$(call run_stage,$(1),route,6_route,CORNERS="SS FF" SHIFT_SDC_FILE=constraints/$(1).shift.sdc)

$(BUILD)/$(1)/7_eco.stamp: $(BUILD)/$(1)/6_route.stamp FORCE
	$$(call stamp,$$< flow/eco.tcl flow/modes.tcl flow/port_hold_ss.tcl flow/clock_delays.tcl constraints/$(1).shift.sdc $(if $(filter fvit_top,$(1)),flow/trunk_balance.tcl flow/port_setup.tcl flow/port_hold.tcl) $$(FLOW_COMMON) $$($(1)_SDC) $$(SDC_COMMON))

$(BUILD)/$(1)/7_eco.odb: $(BUILD)/$(1)/7_eco.stamp | $(BUILD)/$(1)/6_route.odb
	$$(call run_stage,$(1),eco,7_eco,CORNERS="SS FF" SHIFT_SDC_FILE=constraints/$(1).shift.sdc)

$(BUILD)/$(1)/final.stamp: $(BUILD)/$(1)/7_eco.stamp FORCE
	$$(call stamp,$$< flow/final.tcl $$(FLOW_COMMON))

$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/final.stamp | $(BUILD)/$(1)/7_eco.odb
	$$(call run_stage,$(1),final,final)

$(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v: $(BUILD)/$(1)/final.odb

# GDS, merged from the final DEF and the cells' layouts by KLayout
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.stamp flow/gds.py $(if $(filter fvit_top,$(1)),$(BUILD)/fvit_lane/final.gds) \
  | $(BUILD)/$(1)/final.odb
	DEF_FILE=$(BUILD)/$(1)/final.def GDS_FILE=$$@ \
	  $(if $(filter fvit_top,$(1)),EXTRA_LEFS=$(abspath $(LANE_VIEWS)/fvit_lane.lef) EXTRA_GDS=$(abspath $(BUILD)/fvit_lane/final.gds)) \
	  klayout -zz -r flow/gds.py > $(BUILD)/$(1)/logs/final_gds.log 2>&1 \
	  || { tail -5 $(BUILD)/$(1)/logs/final_gds.log; exit 1; }

$(BUILD)/$(1)/final.png: $(BUILD)/$(1)/final.stamp flow/picture.tcl | $(BUILD)/$(1)/final.odb
	DEF_FILE=$(BUILD)/$(1)/final.def IMAGE_FILE=$$@ $(if $(filter fvit_top,$(1)),LANE_VIEWS=$(LANE_VIEWS)) \
	  $$(PICTURE) flow/picture.tcl \
	  > $(BUILD)/$(1)/logs/final_picture.log 2>&1

.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-place $(1)-cts $(1)-route $(1)-eco $(1)-final $(1)-gds
$(1)-synth: $(BUILD)/$(1)/1_synth.v
$(1)-floorplan: $(BUILD)/$(1)/2_floorplan.odb
$(1)-pdn: $(BUILD)/$(1)/3_pdn.odb
$(1)-place: $(BUILD)/$(1)/4_place.odb
$(1)-cts: $(BUILD)/$(1)/5_cts.odb
$(1)-route: $(BUILD)/$(1)/6_route.odb
$(1)-eco: $(BUILD)/$(1)/7_eco.odb
$(1)-final: $(BUILD)/$(1)/final.odb
$(1)-gds: $(BUILD)/$(1)/final.gds
endef

# $(call run_stage,LEVEL,SCRIPT,CHECKPOINT[,SETTINGS])
define run_stage
	@mkdir -p $(BUILD)/$(1)/logs
	RESULTS_DIR=$(BUILD)/$(1) SDC_FILE=$($(1)_SDC) DESIGN=$(1) $(4) \
	  $(if $(filter fvit_top,$(1)),LANE_VIEWS=$(LANE_VIEWS)) \
	  $(PNR) -log $(BUILD)/$(1)/logs/$(3).log flow/$(2).tcl > /dev/null \
	  || { tail -20 $(BUILD)/$(1)/logs/$(3).log; exit 1; }
endef

$(foreach level,fvit_lane fvit_top,$(eval $(call level_rules,$(level))))

# Lane views for the top, from the routed lane, one corner a session
$(BUILD)/fvit_lane/views.stamp: $(BUILD)/fvit_lane/final.stamp FORCE
	$(call stamp,$< flow/views_lane.tcl flow/clock_delays.tcl $(FLOW_COMMON) $(fvit_lane_SDC) $(SDC_COMMON))

$(LANE_VIEWS)/fvit_lane.lef: $(BUILD)/fvit_lane/views.stamp | $(BUILD)/fvit_lane/final.odb
	@mkdir -p $(LANE_VIEWS)
	for corner in SS TT FF; do \
	  CORNER=$$corner RESULTS_DIR=$(BUILD)/fvit_lane SDC_FILE=$(fvit_lane_SDC) \
	    $(PNR) -log $(BUILD)/fvit_lane/logs/views_$$corner.log flow/views_lane.tcl > /dev/null || exit 1; \
	done

$(BUILD)/fvit_top/1_synth.stamp: $(BUILD)/fvit_lane/views.stamp
$(BUILD)/fvit_top/1_synth.v: $(LANE_VIEWS)/fvit_lane.lef

FORCE:

# README pictures: the routed levels, scaled down, and the spare groups of
# each level over its cells, registers and macros, drawn at their final size
doc-images: $(BUILD)/fvit_top/final.png $(BUILD)/fvit_lane/final.png $(BUILD)/fvit_top/spares.png $(BUILD)/fvit_lane/spares.png
	convert $(BUILD)/fvit_top/final.png -resize 800x -colors 64 doc/images/fvit_top.png
	convert $(BUILD)/fvit_lane/final.png -resize 400x -colors 64 doc/images/fvit_lane.png
	convert $(BUILD)/fvit_top/spares.png -colors 64 doc/images/fvit_top_spares.png
	convert $(BUILD)/fvit_lane/spares.png -colors 64 doc/images/fvit_lane_spares.png

$(BUILD)/%/spares.png: $(BUILD)/%/final.stamp flow/spare_picture.py | $(BUILD)/%/final.odb
	DEF_FILE=$(BUILD)/$*/final.def IMAGE_FILE=$@ \
	  $(if $(filter fvit_top,$*),IMAGE_WIDTH=800 LANE_LEF=$(abspath $(LANE_VIEWS)/fvit_lane.lef),IMAGE_WIDTH=400) \
	  klayout -zz -r flow/spare_picture.py > $(BUILD)/$*/logs/spare_picture.log 2>&1 \
	  || { tail -5 $(BUILD)/$*/logs/spare_picture.log; exit 1; }

$(BUILD)/fvit_top/spares.png: | $(LANE_VIEWS)/fvit_lane.lef

# Bump feed points for the top's IR drop, from its power grid
# The result is committed, since sign-off reads it from the checkout.
.PHONY: bumps
bumps: $(BUILD)/fvit_top/3_pdn.odb
	DB_FILE=$< OUTPUT=signoff/fvit_top.bumps.toml $(PNR) scripts/bump_sources.tcl > /dev/null

# Reference model: its hand-worked self-test, and the generated test cases
.PHONY: model cases doc-images
model:
	tclsh model/test_model.tcl

cases:
	tclsh model/gen_cases.tcl tests/cases
