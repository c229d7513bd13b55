# Hand-off views of both levels, from the routed databases: make views

VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
LANE_VIEW_DIR := $(BUILD)/fvit_lane/views
TOP_VIEW_DIR := $(BUILD)/fvit_top/views

# $(call level_views,LEVEL)
level_views = $(addprefix $(BUILD)/$(1)/views/$(1), .gds .v _pwr.v .lef \
  $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(VIEW_MODES),.$(mode).sdc))

.PHONY: views
views: $(call level_views,fvit_lane) $(call level_views,fvit_top)

# The lane's LEF and Liberty come from the lane views rule of the Makefile,
# which the top's synthesis and layout read.
$(foreach corner,$(VIEW_CORNERS),$(LANE_VIEW_DIR)/fvit_lane_$(corner).lib): $(LANE_VIEW_DIR)/fvit_lane.lef

define view_rules
# GDS, with the lanes merged in at the top, and the final netlist
# The GDS is copied when its content changes. A rule on final.gds itself
# would merge it again whenever flow/gds.py is newer, as after a checkout.
$(BUILD)/$(1)/views_gds.stamp: FORCE
	$$(call stamp,$(BUILD)/$(1)/final.gds)

$(BUILD)/$(1)/views/$(1).gds: $(BUILD)/$(1)/views_gds.stamp
	@mkdir -p $$(@D)
	cp $(BUILD)/$(1)/final.gds $$@

$(BUILD)/$(1)/views/$(1).v: $(BUILD)/$(1)/final.stamp | $(BUILD)/$(1)/final.odb
	@mkdir -p $$(@D)
	cp $(BUILD)/$(1)/final.v $$@

# Power-connected netlist
$(BUILD)/$(1)/views_netlist.stamp: $(BUILD)/$(1)/final.stamp FORCE
	$$(call stamp,$$< flow/netlist_views.tcl)

$(BUILD)/$(1)/views/$(1)_pwr.v: $(BUILD)/$(1)/views_netlist.stamp | $(BUILD)/$(1)/final.odb
	@mkdir -p $$(@D) $(BUILD)/$(1)/logs
	RESULTS_DIR=$(BUILD)/$(1) DESIGN=$(1) \
	  $$(PNR) -log $(BUILD)/$(1)/logs/views_netlist.log flow/netlist_views.tcl > /dev/null \
	  || { tail -5 $(BUILD)/$(1)/logs/views_netlist.log; exit 1; }

# Parasitics, one file a corner
$(BUILD)/$(1)/views_spef.stamp: $(BUILD)/$(1)/final.stamp FORCE
	$$(call stamp,$$< flow/spef.tcl $$(FLOW_COMMON) $(if $(filter fvit_top,$(1)),$(BUILD)/fvit_lane/views.stamp))

$(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).spef) &: $(BUILD)/$(1)/views_spef.stamp \
  | $(BUILD)/$(1)/final.odb
	@mkdir -p $$(@D) $(BUILD)/$(1)/logs
	RESULTS_DIR=$(BUILD)/$(1) DESIGN=$(1) $(if $(filter fvit_top,$(1)),LANE_VIEWS=$$(LANE_VIEWS)) \
	  $$(EXTRACT) -log $(BUILD)/$(1)/logs/views_spef.log flow/spef.tcl > /dev/null \
	  || { tail -5 $(BUILD)/$(1)/logs/views_spef.log; exit 1; }

# Constraints of each mode after the clock tree, timed on the slow corner's parasitics
$(BUILD)/$(1)/views_sdc.stamp: $(BUILD)/$(1)/views_spef.stamp FORCE
	$$(call stamp,$$< flow/sdc_views.tcl $$(FLOW_COMMON) $(foreach mode,$(VIEW_MODES),constraints/$(1).$(mode).sdc) $$(SDC_COMMON))

$(BUILD)/$(1)/views/$(1).%.sdc: $(BUILD)/$(1)/views_sdc.stamp | $(BUILD)/$(1)/views/$(1)_SS.spef
	MODE=$$* SDC_FILE=constraints/$(1).$$*.sdc RESULTS_DIR=$(BUILD)/$(1) DESIGN=$(1) \
	  $(if $(filter fvit_top,$(1)),LANE_VIEWS=$$(LANE_VIEWS)) \
	  $$(PNR) -log $(BUILD)/$(1)/logs/views_sdc_$$*.log flow/sdc_views.tcl > /dev/null \
	  || { tail -5 $(BUILD)/$(1)/logs/views_sdc_$$*.log; exit 1; }
endef

$(foreach level,fvit_lane fvit_top,$(eval $(call view_rules,$(level))))

# Top abstract and Liberty, one corner a session, on the hand-off parasitics
# The functional views are fvit_top_SS.lib and so on, and the shift mode's
# fvit_top_shift_SS.lib and so on.
TOP_SHIFT_LIBS := $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEW_DIR)/fvit_top_shift_$(corner).lib)

views: $(TOP_SHIFT_LIBS)

$(BUILD)/fvit_top/views_abstract.stamp: $(BUILD)/fvit_top/views_spef.stamp FORCE
	$(call stamp,$< flow/views_top.tcl $(FLOW_COMMON) $(fvit_top_SDC) constraints/fvit_top.shift.sdc $(SDC_COMMON) \
	  $(BUILD)/fvit_lane/views.stamp)

$(TOP_VIEW_DIR)/fvit_top.lef $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEW_DIR)/fvit_top_$(corner).lib) $(TOP_SHIFT_LIBS) &: \
  $(BUILD)/fvit_top/views_abstract.stamp | $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEW_DIR)/fvit_top_$(corner).spef)
	for corner in $(VIEW_CORNERS); do \
	  for mode in $(VIEW_MODES); do \
	    sdc=$(fvit_top_SDC); test $$mode = func || sdc=constraints/fvit_top.$$mode.sdc; \
	    MODE=$$mode CORNER=$$corner RESULTS_DIR=$(BUILD)/fvit_top SDC_FILE=$$sdc LANE_VIEWS=$(LANE_VIEWS) \
	      $(PNR) -log $(BUILD)/fvit_top/logs/views_$${mode}_$$corner.log flow/views_top.tcl > /dev/null \
	      || { tail -5 $(BUILD)/fvit_top/logs/views_$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done
