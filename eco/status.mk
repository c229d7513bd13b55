# Release 2.1: STATUS.result_waiting, made in metal and vias alone with the
# spare cells of release 2.0
# The Makefile includes this only up to commit 6372147, the last that builds the ECO.
# The released RTL, bench and stage outputs are never written here. The patch
# is applied to a copy under $(STATUS), and every result of the ECO lands there.

STATUS := $(BUILD)/status
STATUS_SRC := $(STATUS)/src
STATUS_PATCHES := eco/status/rtl.patch $(wildcard eco/status/tb.patch)
STATUS_RTL := $(STATUS_SRC)/rtl/fvit_pkg.sv $(sort $(filter-out $(STATUS_SRC)/rtl/fvit_pkg.sv,$(patsubst rtl/%,$(STATUS_SRC)/rtl/%,$(wildcard rtl/*.sv))))
STATUS_TOP := $(STATUS)/fvit_top

.PHONY: status-src status-synth

# Patched copy
$(STATUS)/src.stamp: FORCE
	$(call stamp,$(STATUS_PATCHES) $(RTL) tb/fvit_tb.sv)

$(STATUS_SRC)/rtl/fvit_top.sv: $(STATUS)/src.stamp
	rm -rf $(STATUS_SRC)
	mkdir -p $(STATUS_SRC)
	cp -r rtl tb $(STATUS_SRC)/
	for patch in $(STATUS_PATCHES); do patch -s -p1 -d $(STATUS_SRC) < $$patch || exit 1; done
	touch $@

status-src: $(STATUS_SRC)/rtl/fvit_top.sv

# Synthesis of the patched top, with the released script and constraints
# Sign-off's equivalence check compares the ECO's netlist with it.
$(STATUS_TOP)/1_synth.stamp: $(STATUS)/src.stamp $(BUILD)/fvit_lane/views.stamp FORCE
	$(call stamp,$(STATUS)/src.stamp tools/synth.tcl $(fvit_top_SDC) $(SDC_COMMON) $(BUILD)/fvit_lane/views.stamp)

$(STATUS_TOP)/1_synth.v: $(STATUS_TOP)/1_synth.stamp $(STATUS_SRC)/rtl/fvit_top.sv $(LANE_VIEWS)/fvit_lane.lef
	@mkdir -p $(@D)/logs
	printf '%s\n' $(STATUS_RTL) > $(@D)/1_synth.files
	SYNTH_BLACKBOXES=fvit_lane SYNTH_EXTRA_LIBS=$(LANE_VIEWS)/fvit_lane_SS.lib \
	  $(SYNTH) fvit_top $(@D)/1_synth.files $(fvit_top_SDC) $@ > $(@D)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(@D)/logs/1_synth.log; exit 1; }

status-synth: $(STATUS_TOP)/1_synth.v

# ECO stage on the released routed top
# It starts from release 2.0's final database, which make rebuilds from the
# released scripts, and writes only under $(STATUS_TOP).
.PHONY: status-eco status-gds

$(STATUS_TOP)/final.stamp: $(STATUS)/src.stamp $(BUILD)/fvit_top/final.stamp FORCE
	$(call stamp,$(STATUS)/src.stamp $(BUILD)/fvit_top/final.stamp eco/status/eco.tcl $(FLOW_COMMON) flow/modes.tcl $(fvit_top_SDC) constraints/fvit_top.shift.sdc $(SDC_COMMON))

$(STATUS_TOP)/final.odb: $(STATUS_TOP)/final.stamp | $(STATUS_SRC)/rtl/fvit_top.sv $(BUILD)/fvit_top/final.odb
	@mkdir -p $(@D)/logs
	RESULTS_DIR=$(STATUS_TOP) START_DB=$(BUILD)/fvit_top/final.odb AXI_REGS_RTL=$(STATUS_SRC)/rtl/fvit_axi_regs.sv \
	  SDC_FILE=$(fvit_top_SDC) DESIGN=fvit_top CORNERS="SS FF" SHIFT_SDC_FILE=constraints/fvit_top.shift.sdc LANE_VIEWS=$(LANE_VIEWS) \
	  $(PNR) -log $(@D)/logs/eco.log eco/status/eco.tcl > /dev/null \
	  || { tail -20 $(@D)/logs/eco.log; exit 1; }
	rm -rf $(@D)/rtl
	cp -r $(STATUS_SRC)/rtl $(@D)/rtl

$(STATUS_TOP)/final.def $(STATUS_TOP)/final.v $(STATUS_TOP)/eco_list.txt: $(STATUS_TOP)/final.odb

status-eco: $(STATUS_TOP)/final.odb

# GDS with the released lanes merged in
$(STATUS_TOP)/final.gds: $(STATUS_TOP)/final.stamp flow/gds.py $(BUILD)/fvit_lane/final.gds | $(STATUS_TOP)/final.odb
	DEF_FILE=$(STATUS_TOP)/final.def GDS_FILE=$@ \
	  EXTRA_LEFS=$(abspath $(LANE_VIEWS)/fvit_lane.lef) EXTRA_GDS=$(abspath $(BUILD)/fvit_lane/final.gds) \
	  klayout -zz -r flow/gds.py > $(STATUS_TOP)/logs/final_gds.log 2>&1 \
	  || { tail -5 $(STATUS_TOP)/logs/final_gds.log; exit 1; }

status-gds: $(STATUS_TOP)/final.gds

$(STATUS_TOP)/final.png: $(STATUS_TOP)/final.stamp flow/picture.tcl | $(STATUS_TOP)/final.odb
	DEF_FILE=$(STATUS_TOP)/final.def IMAGE_FILE=$@ LANE_VIEWS=$(LANE_VIEWS) \
	  $(PICTURE) flow/picture.tcl > $(STATUS_TOP)/logs/final_picture.log 2>&1

# Sign-off of release 2.1
# The lane's run judges the released lane on the patched copy and comes
# first, since the top's lane macro reads its report.
.PHONY: signoff-fvit_lane_status signoff-fvit_top_status

signoff-fvit_lane_status: $(BUILD)/fvit_lane/final.gds status-src
	signoff run signoff/fvit_lane_status.toml $(SIGNOFF_FLAGS)

signoff-fvit_top_status: $(STATUS_TOP)/final.gds $(STATUS_TOP)/1_synth.v status-src
	signoff run signoff/fvit_top_status.toml $(SIGNOFF_FLAGS)

# Picture of the fix's region: used spares, the moved pin's cell and the
# changed nets, over release 2.0's wiring of the same nets
.PHONY: status-picture
status-picture: $(STATUS_TOP)/eco_area.png
	convert $< -colors 64 doc/images/eco_status_area.png

$(STATUS_TOP)/eco_area.png: $(STATUS_TOP)/final.stamp eco/status/picture.py | $(STATUS_TOP)/final.odb $(LANE_VIEWS)/fvit_lane.lef
	DEF_FILE=$(STATUS_TOP)/final.def START_DEF=$(BUILD)/fvit_top/final.def LIST_FILE=$(STATUS_TOP)/eco_list.txt \
	  IMAGE_FILE=$@ LANE_LEF=$(abspath $(LANE_VIEWS)/fvit_lane.lef) \
	  klayout -zz -r eco/status/picture.py > $(STATUS_TOP)/logs/eco_picture.log 2>&1 \
	  || { tail -5 $(STATUS_TOP)/logs/eco_picture.log; exit 1; }

# Own checks, views and comparisons of release 2.1
include eco/status-checks.mk

# Masks that the fix changed, and the lane's GDS against the lane cell of the 2.1 top
.PHONY: status-gds-compare status-drc-windows handoff-status

status-gds-compare: $(BUILD)/fvit_top/final.gds $(STATUS_TOP)/final.gds $(BUILD)/fvit_lane/final.gds
	@mkdir -p $(STATUS_CHECKS)
	@OLD_GDS=$(BUILD)/fvit_top/final.gds NEW_GDS=$(STATUS_TOP)/final.gds LANE_GDS=$(BUILD)/fvit_lane/final.gds \
	  REPORT=$(STATUS_CHECKS)/gds_layers.txt klayout -zz -r scripts/gds_layers.py > $(STATUS_CHECKS)/gds_layers.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|figures|gds_layers)' $(STATUS_CHECKS)/gds_layers.log; exit $$status

# DRC windows that the changed nets cross, against the draw of the 2.1 top's sign-off run
STATUS_DRC ?= $(STATUS_RUNS)/fvit_top_status/drc

status-drc-windows:
	$(call require,$(STATUS_DEF) $(STATUS_LIST) $(BUILD)/fvit_top/final.def)
	@mkdir -p $(STATUS_CHECKS)
	@DEF_FILE=$(STATUS_DEF) OLD_DEF=$(BUILD)/fvit_top/final.def ECO_LIST=$(STATUS_LIST) DRC_DIR=$(STATUS_DRC) \
	  REPORT=$(STATUS_CHECKS)/drc_windows.txt klayout -zz -r scripts/drc_windows.py > $(STATUS_CHECKS)/drc_windows.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|figures|drc_windows)' $(STATUS_CHECKS)/drc_windows.log; exit $$status

# Hand-off of release 2.1: the views with their comparison against release
# 2.0's, the masks that changed and the DRC windows of the changed nets
handoff-status:
	@failed=0; \
	for step in views-status status-gds-compare status-drc-windows; do \
	  $(MAKE) --no-print-directory $$step || { failed=$$((failed + 1)); echo "handoff-status: $$step FAILED"; }; \
	done; \
	test $$failed -eq 0
