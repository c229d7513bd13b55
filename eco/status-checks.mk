# Release 2.1: own checks on the ECO top with the lanes of release 2.0, and its hand-off views
# The Makefile includes this only up to commit 6372147, the last that builds the ECO.
# Each check is the released target, handed the ECO's DEF, netlist, list,
# patched copy and sign-off runs through its make variables. No rule here
# rebuilds a layout, and a missing input fails.

STATUS_LAYOUT ?= $(STATUS_TOP)
STATUS_DEF ?= $(STATUS_LAYOUT)/final.def
STATUS_NETLIST ?= $(STATUS_LAYOUT)/final.v
STATUS_LIST ?= $(STATUS_LAYOUT)/eco_list.txt
STATUS_VIEWS = $(STATUS_LAYOUT)/views
STATUS_RUNS ?= $(BUILD)/signoff
STATUS_CHECKS ?= $(STATUS)/checks
STATUS_FAULTS ?= $(STATUS)/faults

STATUS_CHECK_TARGETS := check-flat-timing-status status-paths check-clock-tree-status check-cell-mix-status \
  check-ir-levels-status check-known-outputs-status check-scan-shift-status check-lane-invariants-status \
  check-spares-status
STATUS_CHECK_STEPS := checks-status check-faults-status

.PHONY: checks-status check-faults-status signoff-status-checks views-status status-paths-sessions \
  fault-status-early-read fault-status-chain-cut fault-status-hold-buffers fault-status-slvt status-cut-used-flop \
  $(STATUS_CHECK_TARGETS)

# $(call require,FILES): fails on every missing or empty file, and names it
define require
	@missing=0; \
	for file in $(1); do \
	  test -s $$file || { echo "$@: $$file is missing"; missing=1; }; \
	done; \
	test $$missing -eq 0
endef

# Spare flops that the fix used, by the names of its list
STATUS_USED_FLOPS = $$(awk '$$1 == "spare" && $$2 ~ /^spare_[0-9]+_flop[0-9]+$$/ {print $$2}' $(STATUS_LIST))

# Every check runs even when one before it fails
checks-status:
	@failed=0; \
	for check in $(STATUS_CHECK_TARGETS); do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$check || { failed=$$((failed + 1)); echo "checks-status: $$check FAILED"; }; \
	done; \
	echo "checks-status: $$failed of $(words $(STATUS_CHECK_TARGETS)) checks failed"; \
	test $$failed -eq 0

# Flat inputs
# STATUS_FLAT_SOURCE=final (the default) times the 2.1 top with the lane
# from the routed netlists and SPEF that the two sign-off runs of release
# 2.1 leave. STATUS_FLAT_SOURCE=views reads the hand-off views instead: the
# lane's of release 2.0 and the top's that views-status writes.
STATUS_LANE_RUN = $(STATUS_RUNS)/fvit_lane_status
STATUS_TOP_RUN = $(STATUS_RUNS)/fvit_top_status
STATUS_VIEW_FLAT = FLAT_SOURCE=status-views FLAT_NETLIST_fvit_lane=$(LANE_VIEW_DIR)/fvit_lane.v \
  FLAT_NETLIST_fvit_top=$(STATUS_VIEWS)/fvit_top.v
STATUS_VIEW_INPUTS = $(LANE_VIEW_DIR)/fvit_lane.v $(STATUS_VIEWS)/fvit_top.v \
  $(foreach corner,SS FF,$(LANE_VIEW_DIR)/fvit_lane_$(corner).spef $(STATUS_VIEWS)/fvit_top_$(corner).spef)

STATUS_FLAT_SOURCE ?= final
ifeq ($(STATUS_FLAT_SOURCE),views)
STATUS_FLAT = $(STATUS_VIEW_FLAT)
STATUS_FLAT_INPUTS = $(STATUS_VIEW_INPUTS)
STATUS_FLAT_TOP_NETLIST = $(STATUS_VIEWS)/fvit_top.v
else
STATUS_FLAT = FLAT_SOURCE=final FLAT_SIGNOFF_fvit_lane=$(STATUS_LANE_RUN) FLAT_SIGNOFF_fvit_top=$(STATUS_TOP_RUN)
STATUS_FLAT_INPUTS = $(foreach run,$(STATUS_LANE_RUN) $(STATUS_TOP_RUN), \
  $(run)/layout/final.v $(foreach corner,SS FF,$(run)/parasitics/$(corner).spef))
STATUS_FLAT_TOP_NETLIST = $(STATUS_TOP_RUN)/layout/final.v
endif
STATUS_FAULT_FLAT_SOURCE = $(patsubst FLAT_SOURCE=%,%,$(filter FLAT_SOURCE=%,$(STATUS_FLAT)))

# The top's parasitics come from its own views, the lane's from release 2.0's
ifeq ($(FLAT_SOURCE),status-views)
flat_spef = $(if $(filter fvit_top,$(1)),$(STATUS_VIEWS),$(LANE_VIEW_DIR))/$(1)_$(2).spef
endif

# Flat timing in both modes at SS and FF
# The worst paths of each run go with the hand-off views of release 2.1.
check-flat-timing-status:
	$(call require,$(STATUS_FLAT_INPUTS))
	@$(MAKE) --no-print-directory check-flat-timing $(STATUS_FLAT) CHECKS=$(STATUS_CHECKS) FLAT_HANDOFF=$(STATUS_VIEWS)/flat

# Paths of the fix, flat, in both modes at SS and FF
# Each input that the fix connected, found from its list, gets its worst
# setup and hold path. The check fails on a negative slack and on a pin that
# no constrained path crosses.
STATUS_PATHS_MODES ?= func shift
STATUS_PATHS_CORNERS ?= SS FF
STATUS_PATHS_DIR ?= $(STATUS_CHECKS)/paths
STATUS_PATHS_REPORT ?= $(STATUS_VIEWS)/flat/status_paths

status-paths:
	$(call require,$(STATUS_FLAT_INPUTS) $(STATUS_LIST))
	@$(MAKE) --no-print-directory status-paths-sessions $(STATUS_FLAT)

status-paths-sessions: THREADS = $(CHECK_THREADS)
status-paths-sessions:
	@failed=0; \
	$(foreach mode,$(STATUS_PATHS_MODES),$(foreach corner,$(STATUS_PATHS_CORNERS), \
	  mkdir -p $(STATUS_PATHS_DIR)/$(mode)_$(corner); \
	  rm -f $(STATUS_PATHS_DIR)/$(mode)_$(corner)/status_paths*; \
	  ECO_LIST=$(STATUS_LIST) $(call flat_run,eco/status/paths.tcl,$(mode),$(corner),$(STATUS_PATHS_DIR)/$(mode)_$(corner)) \
	    || failed=$$((failed + 1)); \
	  grep -E '^(PASS|OPEN|FAIL|Error)' $(STATUS_PATHS_DIR)/$(mode)_$(corner)/paths.log;)) \
	mkdir -p $(dir $(STATUS_PATHS_REPORT)); \
	rm -f $(STATUS_PATHS_REPORT).rpt $(STATUS_PATHS_REPORT).csv; \
	first=1; \
	for session in $(foreach mode,$(STATUS_PATHS_MODES),$(foreach corner,$(STATUS_PATHS_CORNERS),$(mode)_$(corner))); do \
	  { cat $(STATUS_PATHS_DIR)/$$session/status_paths.rpt && echo; } >> $(STATUS_PATHS_REPORT).rpt || failed=$$((failed + 1)); \
	  tail -n +$$((2 - first)) $(STATUS_PATHS_DIR)/$$session/status_paths.csv >> $(STATUS_PATHS_REPORT).csv || failed=$$((failed + 1)); \
	  first=0; \
	done; \
	test $$failed -eq 0

# Insertion delay and skew
# The spare flop was a clock sink in release 2.0 already, so the sinks are
# those of the released tree.
check-clock-tree-status:
	$(call require,$(STATUS_FLAT_INPUTS))
	@$(MAKE) --no-print-directory check-clock-tree $(STATUS_FLAT) CHECKS=$(STATUS_CHECKS)

# Hold buffers and SLVT, the released lane with the ECO top
check-cell-mix-status:
	$(call require,$(CELL_MIX_DEF_fvit_lane) $(STATUS_DEF))
	@$(MAKE) --no-print-directory check-cell-mix CELL_MIX_DEF_fvit_top=$(STATUS_DEF) CHECKS=$(STATUS_CHECKS)

# IR drop of the lane and the ECO top together
check-ir-levels-status:
	$(call require,$(STATUS_LANE_RUN)/report.json $(STATUS_TOP_RUN)/report.json)
	@$(MAKE) --no-print-directory check-ir-levels \
	  IR_REPORT_fvit_lane=$(STATUS_LANE_RUN)/report.json IR_REPORT_fvit_top=$(STATUS_TOP_RUN)/report.json

# Four-state run on the patched copy, and on the ECO's netlist with the lanes as RTL
check-known-outputs-status: $(STATUS_SRC)/rtl/fvit_top.sv
	$(call require,$(STATUS_NETLIST))
	@$(MAKE) --no-print-directory check-known-outputs KNOWN_RTL='$(STATUS_RTL)' KNOWN_NETLIST=$(STATUS_NETLIST) \
	  CHECKS=$(STATUS_CHECKS)

# Scan shift through every chain
# The top's netlist is written from the ECO's DEF. The fix takes a spare
# flop that was stitched in release 2.0 and leaves its scan pins alone, so
# the chains keep their lengths.
check-scan-shift-status:
	$(call require,$(PLACED_DEF_fvit_lane) $(STATUS_DEF))
	@$(MAKE) --no-print-directory check-scan-shift PLACED_DEF_fvit_top=$(STATUS_DEF) CHECKS=$(STATUS_CHECKS)

# Lane invariants in every run of the patched bench on the patched copy
check-lane-invariants-status: $(STATUS_SRC)/rtl/fvit_top.sv
	@$(MAKE) --no-print-directory check-lane-invariants RTL='$(STATUS_RTL)' \
	  LANE_WATCH_BENCH='$(patsubst tb/%,$(STATUS_SRC)/tb/%,$(LANE_WATCH_BENCH))' CHECKS=$(STATUS_CHECKS)

# Spares of the top, held to the fix's list
# The lane's layout, and with it its spares and utilization, is release
# 2.0's, and its own checks are release 2.0's.
check-spares-status:
	$(call require,$(STATUS_DEF) $(STATUS_LIST) $(SPARES_START_DEF_fvit_top))
	@$(MAKE) --no-print-directory check-spares-fvit_top SPARES_DEF_fvit_top=$(STATUS_DEF) SPARES_LIST_fvit_top=$(STATUS_LIST) \
	  CHECKS=$(STATUS_CHECKS)

# Faults planted here: make check-faults-status
# The released clock tree, flat timing and combined IR drop faults, with the
# 2.1 flat inputs as the undamaged ones, then a fault of the fix's own paths.
# The hand-off copies of the worst paths go under the faults' own folder.
check-faults-status:
	$(call require,$(STATUS_FLAT_INPUTS) $(STATUS_LIST))
	@failed=0; \
	$(MAKE) --no-print-directory check-faults $(STATUS_FLAT) FAULT_FLAT_SOURCE=$(STATUS_FAULT_FLAT_SOURCE) \
	  FAULTS=$(STATUS_FAULTS) FLAT_HANDOFF=$(STATUS_FAULTS)/flat || failed=1; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory fault-status-early-read || failed=1; \
	test $$failed -eq 0

# Hold at FF into read data: the used spare flop clocked from the clock port, ahead of the tree
fault-status-early-read: FAULTS = $(STATUS_FAULTS)
fault-status-early-read:
	$(call require,$(STATUS_FLAT_INPUTS) $(STATUS_LIST))
	@flops="$(STATUS_USED_FLOPS)"; \
	test -n "$$flops" || { echo "$@: $(STATUS_LIST) lists no spare flop"; exit 1; }; \
	tclsh tests/faults/reclock.tcl $(STATUS_FLAT_TOP_NETLIST) "$${flops%% *}" clk $(STATUS_FAULTS)/early-read/fvit_top.v
	$(call expect_fail,early-read,FAIL status_paths/func/FF:, \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory status-paths-sessions $(STATUS_FLAT) \
	    FLAT_NETLIST_fvit_top=$(STATUS_FAULTS)/early-read/fvit_top.v STATUS_PATHS_MODES=func STATUS_PATHS_CORNERS=FF \
	    STATUS_PATHS_DIR=$(STATUS_FAULTS)/early-read STATUS_PATHS_REPORT=$(STATUS_FAULTS)/flat/status_paths)

# Chain cut at the used spare flop, in place
# The build step of sign-off's fault, which damages its own copy. The fault
# script refuses the linked build folder.
status-cut-used-flop:
	$(call require,$(STATUS_DEF) $(STATUS_LIST))
	@flops="$(STATUS_USED_FLOPS)"; \
	test -n "$$flops" || { echo "$@: $(STATUS_LIST) lists no spare flop"; exit 1; }; \
	tclsh tests/faults/cut_chain.tcl $(STATUS_DEF) "$${flops%% *}"

# Faults of sign-off's own table, each on a copy of the ECO's DEF
# Sign-off plants the same faults in place. These targets run them here.
fault-status-chain-cut fault-status-hold-buffers fault-status-slvt: FAULTS = $(STATUS_FAULTS)

fault-status-chain-cut:
	$(call require,$(STATUS_DEF) $(STATUS_LIST))
	@flops="$(STATUS_USED_FLOPS)"; \
	test -n "$$flops" || { echo "$@: $(STATUS_LIST) lists no spare flop"; exit 1; }; \
	tclsh tests/faults/cut_chain.tcl $(STATUS_DEF) "$${flops%% *}" $(STATUS_FAULTS)/chain-cut/final.def
	$(call expect_fail,chain-cut,FAIL scan_shift/fvit_top:, \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-scan-shift-status \
	    STATUS_DEF=$(STATUS_FAULTS)/chain-cut/final.def STATUS_CHECKS=$(STATUS_FAULTS)/chain-cut)

fault-status-hold-buffers:
	$(call require,$(STATUS_DEF))
	tclsh tests/faults/size_hold_buffers.tcl $(STATUS_DEF) BUFx12f_ASAP7_75t_R $(STATUS_FAULTS)/hold-buffers/final.def
	$(call expect_fail,hold-buffers,FAIL hold_buffer_area/fvit_top:, \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-cell-mix-status \
	    STATUS_DEF=$(STATUS_FAULTS)/hold-buffers/final.def STATUS_CHECKS=$(STATUS_FAULTS)/hold-buffers)

fault-status-slvt:
	$(call require,$(STATUS_DEF))
	tclsh tests/faults/slvt_swap.tcl $(STATUS_DEF) $(STATUS_FAULTS)/slvt/final.def
	$(call expect_fail,slvt,FAIL slvt_share/fvit_top:, \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-cell-mix-status \
	    STATUS_DEF=$(STATUS_FAULTS)/slvt/final.def STATUS_CHECKS=$(STATUS_FAULTS)/slvt)

# Own checks, then their faults
# Each step runs even when one before it fails, and the target fails at the
# end if any of them did.
signoff-status-checks:
	@failed=0; \
	for step in $(STATUS_CHECK_STEPS); do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$step || { failed=$$((failed + 1)); echo "signoff-status-checks: $$step FAILED"; }; \
	done; \
	echo "signoff-status-checks: $$failed of $(words $(STATUS_CHECK_STEPS)) steps failed"; \
	test $$failed -eq 0

# Hand-off views of release 2.1: make views-status
# The released view scripts run on the ECO's database. The lane's views are
# those of release 2.0. The top's abstract is compared with release 2.0's,
# and its port budgets and insertion delays are timed flat on these views
# with the lane's.
STATUS_SHIFT_LIBS = $(foreach corner,$(VIEW_CORNERS),$(STATUS_VIEWS)/fvit_top_shift_$(corner).lib)
STATUS_VIEW_FILES = $(addprefix $(STATUS_VIEWS)/fvit_top, .gds .v _pwr.v .lef \
  $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(VIEW_MODES),.$(mode).sdc)) \
  $(STATUS_SHIFT_LIBS)

views-status: $(STATUS_VIEW_FILES)
	$(call require,$(TOP_VIEW_DIR)/fvit_top.lef)
	@failed=0; \
	tclsh eco/lef_compare.tcl $(TOP_VIEW_DIR)/fvit_top.lef $(STATUS_VIEWS)/fvit_top.lef $(STATUS_VIEWS)/lef_compare.txt \
	  "release 2.0" "release 2.1" || failed=1; \
	$(MAKE) --no-print-directory budgets insertion $(STATUS_VIEW_FLAT) HANDOFF=$(STATUS_VIEWS) CHECKS=$(STATUS_CHECKS) \
	  || failed=1; \
	test $$failed -eq 0

# Stamps of the ECO's layout
$(STATUS_LAYOUT)/views_db.stamp: FORCE
	$(call require,$(addprefix $(STATUS_LAYOUT)/final,.odb .def .v))
	$(call stamp,$(addprefix $(STATUS_LAYOUT)/final,.odb .def .v))

$(STATUS_LAYOUT)/views_gds.stamp: FORCE
	$(call require,$(STATUS_LAYOUT)/final.gds)
	$(call stamp,$(STATUS_LAYOUT)/final.gds)

# GDS and final netlist
$(STATUS_VIEWS)/fvit_top.gds: $(STATUS_LAYOUT)/views_gds.stamp
	@mkdir -p $(@D)
	cp $(STATUS_LAYOUT)/final.gds $@

$(STATUS_VIEWS)/fvit_top.v: $(STATUS_LAYOUT)/views_db.stamp
	@mkdir -p $(@D)
	cp $(STATUS_LAYOUT)/final.v $@

# Power-connected netlist
$(STATUS_LAYOUT)/views_netlist.stamp: $(STATUS_LAYOUT)/views_db.stamp FORCE
	$(call stamp,$< flow/netlist_views.tcl)

$(STATUS_VIEWS)/fvit_top_pwr.v: $(STATUS_LAYOUT)/views_netlist.stamp
	@mkdir -p $(@D) $(STATUS_LAYOUT)/logs
	RESULTS_DIR=$(STATUS_LAYOUT) DESIGN=fvit_top \
	  $(PNR) -log $(STATUS_LAYOUT)/logs/views_netlist.log flow/netlist_views.tcl > /dev/null \
	  || { tail -5 $(STATUS_LAYOUT)/logs/views_netlist.log; exit 1; }

# Parasitics, one file a corner
$(STATUS_LAYOUT)/views_spef.stamp: $(STATUS_LAYOUT)/views_db.stamp FORCE
	$(call stamp,$< flow/spef.tcl $(FLOW_COMMON) $(BUILD)/fvit_lane/views.stamp)

$(foreach corner,$(VIEW_CORNERS),$(STATUS_VIEWS)/fvit_top_$(corner).spef) &: $(STATUS_LAYOUT)/views_spef.stamp
	@mkdir -p $(STATUS_VIEWS) $(STATUS_LAYOUT)/logs
	RESULTS_DIR=$(STATUS_LAYOUT) DESIGN=fvit_top LANE_VIEWS=$(LANE_VIEWS) \
	  $(EXTRACT) -log $(STATUS_LAYOUT)/logs/views_spef.log flow/spef.tcl > /dev/null \
	  || { tail -5 $(STATUS_LAYOUT)/logs/views_spef.log; exit 1; }

# Constraints of each mode after the clock tree
$(STATUS_LAYOUT)/views_sdc.stamp: $(STATUS_LAYOUT)/views_spef.stamp FORCE
	$(call stamp,$< flow/sdc_views.tcl $(FLOW_COMMON) $(foreach mode,$(VIEW_MODES),constraints/fvit_top.$(mode).sdc) $(SDC_COMMON))

$(STATUS_VIEWS)/fvit_top.%.sdc: $(STATUS_LAYOUT)/views_sdc.stamp | $(STATUS_VIEWS)/fvit_top_SS.spef
	MODE=$* SDC_FILE=constraints/fvit_top.$*.sdc RESULTS_DIR=$(STATUS_LAYOUT) DESIGN=fvit_top LANE_VIEWS=$(LANE_VIEWS) \
	  $(PNR) -log $(STATUS_LAYOUT)/logs/views_sdc_$*.log flow/sdc_views.tcl > /dev/null \
	  || { tail -5 $(STATUS_LAYOUT)/logs/views_sdc_$*.log; exit 1; }

# Abstract and Liberty, one mode and corner a session
# The functional views are fvit_top_SS.lib and so on, and the shift mode's
# fvit_top_shift_SS.lib and so on.
$(STATUS_LAYOUT)/views_abstract.stamp: $(STATUS_LAYOUT)/views_spef.stamp FORCE
	$(call stamp,$< flow/views_top.tcl $(FLOW_COMMON) $(fvit_top_SDC) constraints/fvit_top.shift.sdc $(SDC_COMMON) \
	  $(BUILD)/fvit_lane/views.stamp)

$(STATUS_VIEWS)/fvit_top.lef $(foreach corner,$(VIEW_CORNERS),$(STATUS_VIEWS)/fvit_top_$(corner).lib) $(STATUS_SHIFT_LIBS) &: \
  $(STATUS_LAYOUT)/views_abstract.stamp | $(foreach corner,$(VIEW_CORNERS),$(STATUS_VIEWS)/fvit_top_$(corner).spef)
	for corner in $(VIEW_CORNERS); do \
	  for mode in $(VIEW_MODES); do \
	    sdc=$(fvit_top_SDC); test $$mode = func || sdc=constraints/fvit_top.$$mode.sdc; \
	    MODE=$$mode CORNER=$$corner RESULTS_DIR=$(STATUS_LAYOUT) SDC_FILE=$$sdc LANE_VIEWS=$(LANE_VIEWS) \
	      $(PNR) -log $(STATUS_LAYOUT)/logs/views_$${mode}_$$corner.log flow/views_top.tcl > /dev/null \
	      || { tail -5 $(STATUS_LAYOUT)/logs/views_$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done
