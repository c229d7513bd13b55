# Release 1.1: own checks on the ECO top with the released lanes, and its hand-off views
# Each check is the released target, handed the ECO's DEF, netlist, RTL copy
# and sign-off runs through its make variables. No rule here rebuilds a
# layout, and a missing input fails.

MATCHES_LAYOUT ?= $(MATCHES_TOP)
MATCHES_DEF ?= $(MATCHES_LAYOUT)/final.def
MATCHES_NETLIST ?= $(MATCHES_LAYOUT)/final.v
MATCHES_VIEWS = $(MATCHES_LAYOUT)/views
MATCHES_RUNS ?= $(BUILD)/signoff
MATCHES_CHECKS ?= $(MATCHES)/checks
MATCHES_FAULTS ?= $(MATCHES)/faults

MATCHES_CHECK_TARGETS := check-flat-timing-matches check-clock-tree-matches check-cell-mix-matches \
  check-ir-levels-matches check-scan-shift-matches check-known-outputs-matches
MATCHES_CHECK_STEPS := checks-matches check-faults-matches

.PHONY: checks-matches check-faults-matches signoff-matches-checks views-matches fault-matches-chain-cut \
  $(MATCHES_CHECK_TARGETS)

# $(call require,FILES): fails on every missing or empty file, and names it
define require
	@missing=0; \
	for file in $(1); do \
	  test -s $$file || { echo "$@: $$file is missing"; missing=1; }; \
	done; \
	test $$missing -eq 0
endef

# Every check runs even when one before it fails
checks-matches:
	@failed=0; \
	for check in $(MATCHES_CHECK_TARGETS); do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$check || { failed=$$((failed + 1)); echo "checks-matches: $$check FAILED"; }; \
	done; \
	echo "checks-matches: $$failed of $(words $(MATCHES_CHECK_TARGETS)) checks failed"; \
	test $$failed -eq 0

# Sign-off runs
# The ECO top is timed flat with the lane run on the patched RTL, from the
# routed netlists and SPEF that those two runs leave.
MATCHES_LANE_RUN = $(MATCHES_RUNS)/fvit_lane_matches
MATCHES_TOP_RUN = $(MATCHES_RUNS)/fvit_top_matches
MATCHES_FLAT = FLAT_SOURCE=final FLAT_SIGNOFF_fvit_lane=$(MATCHES_LANE_RUN) FLAT_SIGNOFF_fvit_top=$(MATCHES_TOP_RUN)
MATCHES_FLAT_INPUTS = $(foreach run,$(MATCHES_LANE_RUN) $(MATCHES_TOP_RUN), \
  $(run)/layout/final.v $(foreach corner,SS FF,$(run)/parasitics/$(corner).spef))

# Added flops
# Those of the patched top's synthesis that the released one lacks, looked up
# in the ECO's scan netlist and among the clock pins of the flat tree check.
MATCHES_SYNTH_INPUTS = $(BUILD)/fvit_top/1_synth.v $(MATCHES_TOP)/1_synth.v
MATCHES_FLOPS = tclsh eco/matches_flops.tcl $(MATCHES_SYNTH_INPUTS)

# Flat timing in both modes at SS and FF
# The worst paths of each run go with the hand-off views of release 1.1.
check-flat-timing-matches:
	$(call require,$(MATCHES_FLAT_INPUTS))
	@$(MAKE) --no-print-directory check-flat-timing $(MATCHES_FLAT) CHECKS=$(MATCHES_CHECKS) FLAT_HANDOFF=$(MATCHES_VIEWS)/flat

# Insertion delay and skew, the added flops among the clock pins
check-clock-tree-matches:
	$(call require,$(MATCHES_FLAT_INPUTS) $(MATCHES_SYNTH_INPUTS))
	@rm -f $(MATCHES_CHECKS)/clock_tree/arrivals.txt
	@failed=0; \
	$(MAKE) --no-print-directory check-clock-tree $(MATCHES_FLAT) CHECKS=$(MATCHES_CHECKS) || failed=1; \
	$(MATCHES_FLOPS) clock $(MATCHES_CHECKS)/clock_tree/arrivals.txt || failed=1; \
	test $$failed -eq 0

# Hold buffers and SLVT, the released lane with the ECO top
check-cell-mix-matches:
	$(call require,$(CELL_MIX_DEF_fvit_lane) $(MATCHES_DEF))
	@$(MAKE) --no-print-directory check-cell-mix CELL_MIX_DEF_fvit_top=$(MATCHES_DEF) CHECKS=$(MATCHES_CHECKS)

# IR drop of the lane and the ECO top together
check-ir-levels-matches:
	@$(MAKE) --no-print-directory check-ir-levels \
	  IR_REPORT_fvit_lane=$(MATCHES_LANE_RUN)/report.json IR_REPORT_fvit_top=$(MATCHES_TOP_RUN)/report.json

# Scan shift through every chain
# The top's netlist is written from the ECO's DEF, so the chain that took the
# added flops is measured at its new length, and the bench holds the sum of
# the chains to the scan flops of that netlist. A flop added without a scan
# cell would escape that sum, so each added flop is also looked up there.
check-scan-shift-matches:
	$(call require,$(PLACED_DEF_fvit_lane) $(MATCHES_DEF) $(MATCHES_SYNTH_INPUTS))
	@rm -f $(MATCHES_CHECKS)/placed/fvit_top.v
	@failed=0; \
	$(MAKE) --no-print-directory check-scan-shift PLACED_DEF_fvit_top=$(MATCHES_DEF) CHECKS=$(MATCHES_CHECKS) || failed=1; \
	$(MATCHES_FLOPS) scan $(MATCHES_CHECKS)/placed/fvit_top.v || failed=1; \
	test $$failed -eq 0

# Four-state run on the patched RTL copy, and on the ECO's netlist with the lanes as RTL
check-known-outputs-matches: $(MATCHES_SRC)/rtl/fvit_top.sv
	$(call require,$(MATCHES_NETLIST))
	@$(MAKE) --no-print-directory check-known-outputs KNOWN_RTL='$(MATCHES_RTL)' KNOWN_NETLIST=$(MATCHES_NETLIST) \
	  CHECKS=$(MATCHES_CHECKS)

# Faults planted here: make check-faults-matches
# The released clock tree, flat timing and combined IR drop faults, with the
# netlists and SPEF of the ECO's sign-off runs as the undamaged inputs. The
# hand-off copy of the worst paths goes under the faults' own folder.
check-faults-matches:
	$(call require,$(MATCHES_FLAT_INPUTS))
	@$(MAKE) --no-print-directory check-faults $(MATCHES_FLAT) FAULT_FLAT_SOURCE=final FAULTS=$(MATCHES_FAULTS) \
	  FLAT_HANDOFF=$(MATCHES_FAULTS)/flat

# Added chain segment cut at one added flop, in a copy of the ECO's DEF
# Sign-off plants the same fault in place. This target runs it on a copy.
MATCHES_CUT_FLOP ?= u_axi_regs.match_count[7]$$_DFFE_PP_

fault-matches-chain-cut: FAULTS = $(MATCHES_FAULTS)
fault-matches-chain-cut:
	$(call require,$(MATCHES_DEF))
	tclsh tests/faults/cut_chain.tcl $(MATCHES_DEF) '$(MATCHES_CUT_FLOP)' $(MATCHES_FAULTS)/chain-cut/final.def
	$(call expect_fail,chain-cut,FAIL scan_shift/fvit_top:, \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-scan-shift-matches \
	    MATCHES_DEF=$(MATCHES_FAULTS)/chain-cut/final.def MATCHES_CHECKS=$(MATCHES_FAULTS)/chain-cut)

# Own checks, then their faults
# Each step runs even when one before it fails, and the target fails at the
# end if any of them did.
signoff-matches-checks:
	@failed=0; \
	for step in $(MATCHES_CHECK_STEPS); do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$step || { failed=$$((failed + 1)); echo "signoff-matches-checks: $$step FAILED"; }; \
	done; \
	echo "signoff-matches-checks: $$failed of $(words $(MATCHES_CHECK_STEPS)) steps failed"; \
	test $$failed -eq 0

# Hand-off views of release 1.1: make views-matches
# The released view scripts run on the ECO's database. The lanes' views are
# those of release 1.0, and the top's abstract is compared with release 1.0's,
# which make views writes.
MATCHES_VIEW_FILES = $(addprefix $(MATCHES_VIEWS)/fvit_top, .gds .v _pwr.v .lef \
  $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(VIEW_MODES),.$(mode).sdc))

views-matches: $(MATCHES_VIEW_FILES)
	$(call require,$(TOP_VIEW_DIR)/fvit_top.lef)
	tclsh eco/lef_compare.tcl $(TOP_VIEW_DIR)/fvit_top.lef $(MATCHES_VIEWS)/fvit_top.lef $(MATCHES_VIEWS)/lef_compare.txt

# Stamps of the ECO's layout
$(MATCHES_LAYOUT)/views_db.stamp: FORCE
	$(call require,$(addprefix $(MATCHES_LAYOUT)/final,.odb .def .v))
	$(call stamp,$(addprefix $(MATCHES_LAYOUT)/final,.odb .def .v))

$(MATCHES_LAYOUT)/views_gds.stamp: FORCE
	$(call require,$(MATCHES_LAYOUT)/final.gds)
	$(call stamp,$(MATCHES_LAYOUT)/final.gds)

# GDS and final netlist
$(MATCHES_VIEWS)/fvit_top.gds: $(MATCHES_LAYOUT)/views_gds.stamp
	@mkdir -p $(@D)
	cp $(MATCHES_LAYOUT)/final.gds $@

$(MATCHES_VIEWS)/fvit_top.v: $(MATCHES_LAYOUT)/views_db.stamp
	@mkdir -p $(@D)
	cp $(MATCHES_LAYOUT)/final.v $@

# Power-connected netlist
$(MATCHES_LAYOUT)/views_netlist.stamp: $(MATCHES_LAYOUT)/views_db.stamp FORCE
	$(call stamp,$< flow/netlist_views.tcl)

$(MATCHES_VIEWS)/fvit_top_pwr.v: $(MATCHES_LAYOUT)/views_netlist.stamp
	@mkdir -p $(@D) $(MATCHES_LAYOUT)/logs
	RESULTS_DIR=$(MATCHES_LAYOUT) DESIGN=fvit_top \
	  $(PNR) -log $(MATCHES_LAYOUT)/logs/views_netlist.log flow/netlist_views.tcl > /dev/null \
	  || { tail -5 $(MATCHES_LAYOUT)/logs/views_netlist.log; exit 1; }

# Parasitics, one file a corner
$(MATCHES_LAYOUT)/views_spef.stamp: $(MATCHES_LAYOUT)/views_db.stamp FORCE
	$(call stamp,$< flow/spef.tcl $(FLOW_COMMON) $(BUILD)/fvit_lane/views.stamp)

$(foreach corner,$(VIEW_CORNERS),$(MATCHES_VIEWS)/fvit_top_$(corner).spef) &: $(MATCHES_LAYOUT)/views_spef.stamp
	@mkdir -p $(MATCHES_VIEWS) $(MATCHES_LAYOUT)/logs
	RESULTS_DIR=$(MATCHES_LAYOUT) DESIGN=fvit_top LANE_VIEWS=$(LANE_VIEWS) \
	  $(EXTRACT) -log $(MATCHES_LAYOUT)/logs/views_spef.log flow/spef.tcl > /dev/null \
	  || { tail -5 $(MATCHES_LAYOUT)/logs/views_spef.log; exit 1; }

# Constraints of each mode after the clock tree
$(MATCHES_LAYOUT)/views_sdc.stamp: $(MATCHES_LAYOUT)/views_spef.stamp FORCE
	$(call stamp,$< flow/sdc_views.tcl $(FLOW_COMMON) $(foreach mode,$(VIEW_MODES),constraints/fvit_top.$(mode).sdc) $(SDC_COMMON))

$(MATCHES_VIEWS)/fvit_top.%.sdc: $(MATCHES_LAYOUT)/views_sdc.stamp | $(MATCHES_VIEWS)/fvit_top_SS.spef
	MODE=$* SDC_FILE=constraints/fvit_top.$*.sdc RESULTS_DIR=$(MATCHES_LAYOUT) DESIGN=fvit_top LANE_VIEWS=$(LANE_VIEWS) \
	  $(PNR) -log $(MATCHES_LAYOUT)/logs/views_sdc_$*.log flow/sdc_views.tcl > /dev/null \
	  || { tail -5 $(MATCHES_LAYOUT)/logs/views_sdc_$*.log; exit 1; }

# Abstract and Liberty, one corner a session
$(MATCHES_LAYOUT)/views_abstract.stamp: $(MATCHES_LAYOUT)/views_spef.stamp FORCE
	$(call stamp,$< flow/views_top.tcl $(FLOW_COMMON) $(fvit_top_SDC) $(SDC_COMMON) $(BUILD)/fvit_lane/views.stamp)

$(MATCHES_VIEWS)/fvit_top.lef $(foreach corner,$(VIEW_CORNERS),$(MATCHES_VIEWS)/fvit_top_$(corner).lib) &: \
  $(MATCHES_LAYOUT)/views_abstract.stamp | $(foreach corner,$(VIEW_CORNERS),$(MATCHES_VIEWS)/fvit_top_$(corner).spef)
	for corner in $(VIEW_CORNERS); do \
	  CORNER=$$corner RESULTS_DIR=$(MATCHES_LAYOUT) SDC_FILE=$(fvit_top_SDC) LANE_VIEWS=$(LANE_VIEWS) \
	    $(PNR) -log $(MATCHES_LAYOUT)/logs/views_$$corner.log flow/views_top.tcl > /dev/null \
	    || { tail -5 $(MATCHES_LAYOUT)/logs/views_$$corner.log; exit 1; }; \
	done
