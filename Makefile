# Ferrierite-VIT build: synthesis and layout of the lane and the top

export FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build

include tools/tools.mk

.PHONY: all ci place pictures FORCE
.DELETE_ON_ERROR:

all: place pictures

place: $(BUILD)/fvit_lane/4_place.odb $(BUILD)/fvit_top/4_place.odb

pictures: $(BUILD)/fvit_lane/4_place.png $(BUILD)/fvit_top/4_place.png

# The CI entry, make ci, is in ci.mk
-include ci.mk
-include scripts/checks.mk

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
	$$(call stamp,$$< flow/floorplan_$(subst fvit_,,$(1)).tcl flow/scan_swap.tcl $$(FLOW_COMMON) $$($(1)_SDC) $$(SDC_COMMON))

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/2_floorplan.stamp | $(BUILD)/$(1)/1_synth.v
	$$(call run_stage,$(1),floorplan_$(subst fvit_,,$(1)),2_floorplan)

$(BUILD)/$(1)/3_pdn.stamp: $(BUILD)/$(1)/2_floorplan.stamp FORCE
	$$(call stamp,$$< flow/pdn_$(subst fvit_,,$(1)).tcl $$(FLOW_COMMON))

$(BUILD)/$(1)/3_pdn.odb: $(BUILD)/$(1)/3_pdn.stamp | $(BUILD)/$(1)/2_floorplan.odb
	$$(call run_stage,$(1),pdn_$(subst fvit_,,$(1)),3_pdn)

$(BUILD)/$(1)/4_place.stamp: $(BUILD)/$(1)/3_pdn.stamp FORCE
	$$(call stamp,$$< flow/place.tcl flow/scan_stitch.tcl $$(FLOW_COMMON) $$($(1)_SDC) $$(SDC_COMMON))

$(BUILD)/$(1)/4_place.odb: $(BUILD)/$(1)/4_place.stamp | $(BUILD)/$(1)/3_pdn.odb
	$$(call run_stage,$(1),place,4_place)

$(BUILD)/$(1)/4_place.def: $(BUILD)/$(1)/4_place.odb

$(BUILD)/$(1)/4_place.png: $(BUILD)/$(1)/4_place.stamp flow/picture.tcl | $(BUILD)/$(1)/4_place.odb
	DEF_FILE=$(BUILD)/$(1)/4_place.def IMAGE_FILE=$$@ $(if $(filter fvit_top,$(1)),LANE_VIEWS=$(LANE_VIEWS)) \
	  $$(PICTURE) flow/picture.tcl \
	  > $(BUILD)/$(1)/logs/4_place_picture.log 2>&1

.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-place
$(1)-synth: $(BUILD)/$(1)/1_synth.v
$(1)-floorplan: $(BUILD)/$(1)/2_floorplan.odb
$(1)-pdn: $(BUILD)/$(1)/3_pdn.odb
$(1)-place: $(BUILD)/$(1)/4_place.odb
endef

# $(call run_stage,LEVEL,SCRIPT,CHECKPOINT)
define run_stage
	@mkdir -p $(BUILD)/$(1)/logs
	RESULTS_DIR=$(BUILD)/$(1) SDC_FILE=$($(1)_SDC) DESIGN=$(1) \
	  $(if $(filter fvit_top,$(1)),LANE_VIEWS=$(LANE_VIEWS)) \
	  $(PNR) -log $(BUILD)/$(1)/logs/$(3).log flow/$(2).tcl > /dev/null \
	  || { tail -20 $(BUILD)/$(1)/logs/$(3).log; exit 1; }
endef

$(foreach level,fvit_lane fvit_top,$(eval $(call level_rules,$(level))))

# Lane views for the top
$(BUILD)/fvit_lane/views.stamp: $(BUILD)/fvit_lane/4_place.stamp FORCE
	$(call stamp,$< flow/views_lane.tcl $(FLOW_COMMON) $(fvit_lane_SDC) $(SDC_COMMON))

$(LANE_VIEWS)/fvit_lane.lef: $(BUILD)/fvit_lane/views.stamp | $(BUILD)/fvit_lane/4_place.odb
	@mkdir -p $(LANE_VIEWS)
	for corner in SS TT FF; do \
	  CORNER=$$corner RESULTS_DIR=$(BUILD)/fvit_lane SDC_FILE=$(fvit_lane_SDC) \
	    $(PNR) -log $(BUILD)/fvit_lane/logs/views_$$corner.log flow/views_lane.tcl > /dev/null || exit 1; \
	done

$(BUILD)/fvit_top/1_synth.stamp: $(BUILD)/fvit_lane/views.stamp
$(BUILD)/fvit_top/1_synth.v: $(LANE_VIEWS)/fvit_lane.lef

FORCE:
