# Release 1.1: the MATCHES counter, made as an ECO on the routed top of release 1.0
# The released RTL, bench and stage outputs are never written here. The patch
# is applied to a copy under $(MATCHES), and every result of the ECO lands there.

MATCHES := $(BUILD)/matches
MATCHES_SRC := $(MATCHES)/src
MATCHES_PATCHES := eco/matches/rtl.patch $(wildcard eco/matches/tb.patch)
MATCHES_RTL := $(MATCHES_SRC)/rtl/fvit_pkg.sv $(sort $(filter-out $(MATCHES_SRC)/rtl/fvit_pkg.sv,$(patsubst rtl/%,$(MATCHES_SRC)/rtl/%,$(wildcard rtl/*.sv))))
MATCHES_TOP := $(MATCHES)/fvit_top

.PHONY: matches-src matches-synth

# Patched copy
$(MATCHES)/src.stamp: FORCE
	$(call stamp,$(MATCHES_PATCHES) $(RTL) tb/fvit_tb.sv)

$(MATCHES_SRC)/rtl/fvit_top.sv: $(MATCHES)/src.stamp
	rm -rf $(MATCHES_SRC)
	mkdir -p $(MATCHES_SRC)
	cp -r rtl tb $(MATCHES_SRC)/
	for patch in $(MATCHES_PATCHES); do patch -s -p1 -d $(MATCHES_SRC) < $$patch || exit 1; done
	touch $@

matches-src: $(MATCHES_SRC)/rtl/fvit_top.sv

# Synthesis of the patched top, with the released script and constraints
$(MATCHES_TOP)/1_synth.stamp: $(MATCHES)/src.stamp $(BUILD)/fvit_lane/views.stamp FORCE
	$(call stamp,$(MATCHES)/src.stamp tools/synth.tcl $(fvit_top_SDC) $(SDC_COMMON) $(BUILD)/fvit_lane/views.stamp)

$(MATCHES_TOP)/1_synth.v: $(MATCHES_TOP)/1_synth.stamp $(MATCHES_SRC)/rtl/fvit_top.sv $(LANE_VIEWS)/fvit_lane.lef
	@mkdir -p $(@D)/logs
	printf '%s\n' $(MATCHES_RTL) > $(@D)/1_synth.files
	SYNTH_BLACKBOXES=fvit_lane SYNTH_EXTRA_LIBS=$(LANE_VIEWS)/fvit_lane_SS.lib \
	  $(SYNTH) fvit_top $(@D)/1_synth.files $(fvit_top_SDC) $@ > $(@D)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(@D)/logs/1_synth.log; exit 1; }

matches-synth: $(MATCHES_TOP)/1_synth.v

# ECO stage on the released routed top
# It starts from release 1.0's final database, which make rebuilds from the
# released scripts, and writes only under $(MATCHES_TOP).
MATCHES_ECO_SCRIPTS := eco/matches/netlist.tcl eco/matches/cones.tcl eco/matches/eco.tcl

.PHONY: matches-eco matches-gds matches-frozen matches-frozen-check

$(MATCHES_TOP)/final.stamp: $(MATCHES_TOP)/1_synth.stamp $(BUILD)/fvit_top/final.stamp FORCE
	$(call stamp,$(MATCHES_TOP)/1_synth.stamp $(BUILD)/fvit_top/final.stamp $(MATCHES_ECO_SCRIPTS) $(FLOW_COMMON) flow/modes.tcl $(fvit_top_SDC) constraints/fvit_top.shift.sdc $(SDC_COMMON))

$(MATCHES_TOP)/final.odb: $(MATCHES_TOP)/final.stamp | $(MATCHES_TOP)/1_synth.v $(BUILD)/fvit_top/final.odb
	@mkdir -p $(@D)/logs
	LANE_VIEWS=$(LANE_VIEWS) NETLIST=$(MATCHES_TOP)/1_synth.v OUTPUT=$(MATCHES_TOP)/1_synth.cells \
	  $(PNR) -log $(@D)/logs/netlist.log eco/matches/netlist.tcl > /dev/null \
	  || { tail -20 $(@D)/logs/netlist.log; exit 1; }
	RESULTS_DIR=$(MATCHES_TOP) START_DB=$(BUILD)/fvit_top/final.odb PATCHED_CELLS=$(MATCHES_TOP)/1_synth.cells \
	  SDC_FILE=$(fvit_top_SDC) DESIGN=fvit_top CORNERS="SS FF" SHIFT_SDC_FILE=constraints/fvit_top.shift.sdc LANE_VIEWS=$(LANE_VIEWS) \
	  $(PNR) -log $(@D)/logs/eco.log eco/matches/eco.tcl > /dev/null \
	  || { tail -20 $(@D)/logs/eco.log; exit 1; }
	rm -rf $(@D)/rtl
	cp -r $(MATCHES_SRC)/rtl $(@D)/rtl

$(MATCHES_TOP)/final.def $(MATCHES_TOP)/final.v $(MATCHES_TOP)/eco_cells.txt $(MATCHES_TOP)/eco_area.txt: $(MATCHES_TOP)/final.odb

matches-eco: $(MATCHES_TOP)/final.odb

# GDS with the released lanes merged in
$(MATCHES_TOP)/final.gds: $(MATCHES_TOP)/final.stamp flow/gds.py $(BUILD)/fvit_lane/final.gds | $(MATCHES_TOP)/final.odb
	DEF_FILE=$(MATCHES_TOP)/final.def GDS_FILE=$@ \
	  EXTRA_LEFS=$(abspath $(LANE_VIEWS)/fvit_lane.lef) EXTRA_GDS=$(abspath $(BUILD)/fvit_lane/final.gds) \
	  klayout -zz -r flow/gds.py > $(MATCHES_TOP)/logs/final_gds.log 2>&1 \
	  || { tail -5 $(MATCHES_TOP)/logs/final_gds.log; exit 1; }

matches-gds: $(MATCHES_TOP)/final.gds

$(MATCHES_TOP)/final.png: $(MATCHES_TOP)/final.stamp flow/picture.tcl | $(MATCHES_TOP)/final.odb
	DEF_FILE=$(MATCHES_TOP)/final.def IMAGE_FILE=$@ LANE_VIEWS=$(LANE_VIEWS) \
	  $(PICTURE) flow/picture.tcl > $(MATCHES_TOP)/logs/final_picture.log 2>&1

# Frozen table
# Sign-off reads it from the checkout, so it is committed, and every build
# of the ECO must give the same table.
matches-frozen: $(MATCHES_TOP)/eco_cells.txt
	tclsh eco/matches/frozen.tcl $< signoff/fvit_top_matches.frozen.toml

matches-frozen-check: $(MATCHES_TOP)/eco_cells.txt
	tclsh eco/matches/frozen.tcl $< $(MATCHES_TOP)/frozen.toml
	cmp $(MATCHES_TOP)/frozen.toml signoff/fvit_top_matches.frozen.toml \
	  || { echo "matches-frozen-check: the ECO's cells differ from signoff/fvit_top_matches.frozen.toml"; exit 1; }

# Picture of the changed area, committed for the run record
.PHONY: matches-picture
matches-picture: $(MATCHES_TOP)/eco_cells.txt
	AREA_FILE=$(MATCHES_TOP)/eco_area.txt IMAGE_FILE=doc/images/eco_matches_area.png \
	  klayout -zz -r eco/matches/picture.py > $(MATCHES_TOP)/logs/area_picture.log 2>&1 \
	  || { tail -5 $(MATCHES_TOP)/logs/area_picture.log; exit 1; }

# Sign-off of release 1.1
# The lane's run judges the released lane on the patched copy and comes
# first, since the top's lane macro reads its report. Then the own checks on
# the ECO top and the hand-off views of 1.1. Every step runs even when one
# before it fails, and the target fails at the end if any did.
MATCHES_SIGNOFF_STEPS := matches-build signoff-fvit_lane_matches signoff-fvit_top_matches signoff-matches-checks views-matches

.PHONY: matches-build signoff-matches release-1.1 signoff-fvit_lane_matches signoff-fvit_top_matches

matches-build: gds views matches-src matches-gds matches-frozen-check

signoff-fvit_lane_matches: $(BUILD)/fvit_lane/final.gds matches-src
	signoff run signoff/fvit_lane_matches.toml $(SIGNOFF_FLAGS)

signoff-fvit_top_matches: $(MATCHES_TOP)/final.gds matches-src
	signoff run signoff/fvit_top_matches.toml $(SIGNOFF_FLAGS)

signoff-matches:
	@failed=0; \
	for step in $(MATCHES_SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step || { failed=$$((failed + 1)); echo "signoff-matches: $$step FAILED"; }; \
	done; \
	echo "signoff-matches: $$failed of $(words $(MATCHES_SIGNOFF_STEPS)) steps failed"; \
	test $$failed -eq 0

# Release 1.1 from a clean checkout: release 1.0's layouts, the ECO and its
# sign-off under the release bars, where no item may be open
release-1.1:
	$(MAKE) --no-print-directory signoff-matches SIGNOFF_FLAGS=--release
include eco/matches-checks.mk
