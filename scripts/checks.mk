# The project's own checks, for what sign-off does not measure: make checks

include tools/simulation.mk

CHECKS := $(BUILD)/checks
CHECK_THREADS ?= 4
CHECK_TARGETS := check-flat-timing check-clock-tree check-cell-mix check-utilization check-ir-levels \
  check-known-outputs check-scan-shift check-lane-invariants check-spares check-router-drc

.PHONY: checks $(CHECK_TARGETS) check-placed-views check-cell-models check-spares-fvit_lane check-spares-fvit_top \
  check-router-drc-fvit_lane check-router-drc-fvit_top

# Every check runs even when one before it fails
checks:
	@failed=0; \
	for check in $(CHECK_TARGETS); do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$check || { failed=$$((failed + 1)); echo "checks: $$check FAILED"; }; \
	done; \
	test $$failed -eq 0

$(CHECK_TARGETS) check-placed-views: THREADS = $(CHECK_THREADS)

# Placed netlists and estimated parasitics
# Written from each level's placed DEF, scan chains included. The flow's own
# rules are not followed from here, so a check never rebuilds a layout, and a
# missing DEF fails.
PLACED_DEF_fvit_lane ?= $(BUILD)/fvit_lane/4_place.def
PLACED_DEF_fvit_top ?= $(BUILD)/fvit_top/4_place.def

check-placed-views:
	@mkdir -p $(CHECKS)/placed/logs
	$(foreach level,fvit_lane fvit_top, \
	  LEVEL=$(level) DEF_FILE=$(PLACED_DEF_$(level)) OUTPUT_DIR=$(CHECKS)/placed LANE_VIEWS=$(LANE_VIEWS) \
	    $(PNR) -log $(CHECKS)/placed/logs/$(level).log scripts/placed_parasitics.tcl > /dev/null || exit 1;)

# Flat timing
# Until both levels are routed, FLAT_SOURCE=placed times the placed layouts
# with estimated parasitics and ideal clocks. FLAT_SOURCE=final reads the final
# netlists and extracted SPEF that sign-off leaves, with the tree propagated.
FLAT_SOURCE ?= placed
FLAT_MODES ?= func shift
FLAT_CORNERS ?= SS FF

ifeq ($(FLAT_SOURCE),placed)
FLAT_NETLIST_fvit_lane ?= $(CHECKS)/placed/fvit_lane.v
FLAT_NETLIST_fvit_top ?= $(CHECKS)/placed/fvit_top.v
flat_spef = $(CHECKS)/placed/$(1).spef
FLAT_TREE_BUILT := 0
else
FLAT_SIGNOFF_fvit_lane ?= $(BUILD)/signoff/fvit_lane
FLAT_SIGNOFF_fvit_top ?= $(BUILD)/signoff/fvit_top
FLAT_NETLIST_fvit_lane ?= $(FLAT_SIGNOFF_fvit_lane)/layout/final.v
FLAT_NETLIST_fvit_top ?= $(FLAT_SIGNOFF_fvit_top)/layout/final.v
flat_spef = $(FLAT_SIGNOFF_$(1))/parasitics/$(2).spef
FLAT_TREE_BUILT := 1
endif

# $(call flat_run,SCRIPT,MODE,CORNER,OUTPUT_DIR)
flat_run = MODE=$(2) CORNER=$(3) OUTPUT_DIR=$(4) CLOCK_TREE_BUILT=$(FLAT_TREE_BUILT) \
  LANE_NETLIST=$(FLAT_NETLIST_fvit_lane) TOP_NETLIST=$(FLAT_NETLIST_fvit_top) \
  LANE_SPEF=$(call flat_spef,fvit_lane,$(3)) TOP_SPEF=$(call flat_spef,fvit_top,$(3)) \
  SDC_FILE=constraints/fvit_top.$(2).sdc \
  $(PNR) -log $(4)/$(basename $(notdir $(1))).log $(1) > /dev/null

# With routed inputs each run's worst paths are kept among the top's hand-off
# views, and a run that wrote none fails.
FLAT_HANDOFF ?= $(BUILD)/fvit_top/views/flat

check-flat-timing: $(if $(filter placed,$(FLAT_SOURCE)),check-placed-views)
	@failed=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
	  mkdir -p $(CHECKS)/flat/$(mode)_$(corner); \
	  rm -f $(CHECKS)/flat/$(mode)_$(corner)/worst_paths.*; \
	  $(call flat_run,scripts/flat_timing.tcl,$(mode),$(corner),$(CHECKS)/flat/$(mode)_$(corner)) || failed=$$((failed + 1)); \
	  grep -E '^(PASS|OPEN|FAIL) ' $(CHECKS)/flat/$(mode)_$(corner)/flat_timing.log; \
	  $(if $(filter placed,$(FLAT_SOURCE)),,mkdir -p $(FLAT_HANDOFF)/$(mode)_$(corner); \
	  cp $(CHECKS)/flat/$(mode)_$(corner)/worst_paths.rpt $(CHECKS)/flat/$(mode)_$(corner)/worst_paths.csv \
	    $(FLAT_HANDOFF)/$(mode)_$(corner)/ || failed=$$((failed + 1));))) \
	test $$failed -eq 0

# Clock tree, flat at the slow corner in the functional mode
# It needs the routed levels, so it fails with FLAT_SOURCE=placed.
check-clock-tree: $(if $(filter placed,$(FLAT_SOURCE)),check-placed-views)
	@mkdir -p $(CHECKS)/clock_tree
	@$(call flat_run,scripts/check_clock_tree.tcl,func,SS,$(CHECKS)/clock_tree); \
	  status=$$?; grep -E '^(PASS|OPEN|FAIL) ' $(CHECKS)/clock_tree/check_clock_tree.log; exit $$status

# Hold buffers and SLVT, from each level's last DEF
# Timing repair names its hold buffers hold1, hold2 and so on, and they are found by that name.
CELL_MIX_DEF_fvit_lane ?= $(BUILD)/fvit_lane/final.def
CELL_MIX_DEF_fvit_top ?= $(BUILD)/fvit_top/final.def
HOLD_BUFFER_PATTERN ?= hold*

check-cell-mix:
	@mkdir -p $(CHECKS)
	@LANE_DEF=$(CELL_MIX_DEF_fvit_lane) TOP_DEF=$(CELL_MIX_DEF_fvit_top) LANE_VIEWS=$(LANE_VIEWS) \
	  HOLD_BUFFER_PATTERN='$(HOLD_BUFFER_PATTERN)' \
	  $(PNR) -log $(CHECKS)/cell_mix.log scripts/check_cell_mix.tcl > /dev/null; \
	  status=$$?; grep -E '^(PASS|OPEN|FAIL) ' $(CHECKS)/cell_mix.log; exit $$status

# Lane utilization at the floorplan
check-utilization:
	@mkdir -p $(CHECKS)
	@NETLIST=$(BUILD)/fvit_lane/1_synth.v DEF_FILE=$(BUILD)/fvit_lane/2_floorplan.def \
	  $(PNR) -log $(CHECKS)/utilization.log scripts/check_utilization.tcl > /dev/null; \
	  status=$$?; grep -E '^(PASS|OPEN|FAIL) ' $(CHECKS)/utilization.log; exit $$status

# Spare groups of each level, from its last DEF
# Each level keeps the groups that its floorplan placed, and at least the
# number that the specification derives for it.
SPARES_DEF_fvit_lane ?= $(BUILD)/fvit_lane/final.def
SPARES_DEF_fvit_top ?= $(BUILD)/fvit_top/final.def
SPARES_START_DEF_fvit_lane ?= $(BUILD)/fvit_lane/2_floorplan.def
SPARES_START_DEF_fvit_top ?= $(BUILD)/fvit_top/2_floorplan.def
SPARE_GROUPS_fvit_lane ?= 23
SPARE_GROUPS_fvit_top ?= 25

# After a metal-only fix, SPARES_LIST_<level> names the fix's list of used
# spares, and the check holds those to the list and every other spare to its
# released state. Empty, every spare is held as released.
SPARES_LIST_fvit_lane ?=
SPARES_LIST_fvit_top ?=

check-spares:
	@failed=0; \
	for level in fvit_lane fvit_top; do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-spares-$$level || failed=1; \
	done; \
	test $$failed -eq 0

check-spares-fvit_lane check-spares-fvit_top: check-spares-%:
	@mkdir -p $(CHECKS)
	@LEVEL=$* DEF_FILE=$(SPARES_DEF_$*) START_DEF=$(SPARES_START_DEF_$*) SPARE_GROUPS=$(SPARE_GROUPS_$*) \
	  SPARES_LIST=$(SPARES_LIST_$*) \
	  $(if $(filter fvit_top,$*),LANE_VIEWS=$(LANE_VIEWS)) \
	  openroad -no_splash -threads $(CHECK_THREADS) -exit scripts/check_spares.tcl > $(CHECKS)/spares_$*.log 2>&1; \
	  status=$$?; grep -E '^(PASS|OPEN|FAIL|figures|Error)' $(CHECKS)/spares_$*.log; exit $$status

# Router DRC violations of each level, from the reports of detailed routing,
# the ECO's reroute and the final check-only pass
check-router-drc:
	@failed=0; \
	for level in fvit_lane fvit_top; do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-router-drc-$$level || failed=1; \
	done; \
	test $$failed -eq 0

check-router-drc-fvit_lane check-router-drc-fvit_top: check-router-drc-%:
	@tclsh scripts/check_router_drc.tcl $* $(BUILD)/$*

# IR drop of both levels together, from their sign-off reports
IR_REPORT_fvit_lane ?= $(BUILD)/signoff/fvit_lane/report.json
IR_REPORT_fvit_top ?= $(BUILD)/signoff/fvit_top/report.json

check-ir-levels:
	@tclsh scripts/check_ir_levels.tcl $(IR_REPORT_fvit_lane) $(IR_REPORT_fvit_top)

# Kit cell models
# The kit has Verilog models of its RVT cells only. The LVT and SLVT cells
# behave alike, so copies under their names are made at run time.
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v)
CELL_MODEL_COPIES := $(foreach vt,L SL,$(patsubst $(CELL_MODEL_DIR)/%.v,$(CHECKS)/cells/%_$(vt).v,$(CELL_MODELS)))
MACRO_MODELS := $(wildcard macros/*.v)

check-cell-models: $(CELL_MODEL_COPIES)

# The user primitives are left out of the copies, since the originals define them once
$(CHECKS)/cells/%_L.v $(CHECKS)/cells/%_SL.v: $(CELL_MODEL_DIR)/%.v
	@mkdir -p $(@D)
	for vt in L SL; do \
	  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $< \
	    | awk '/^[ \t]*primitive/ {skip = 1} !skip {print} /^[ \t]*endprimitive/ {skip = 0}' > $(@D)/$*_$$vt.v; \
	done

# Four-state run after reset, on the RTL and on the top's synthesized netlist with the lanes as RTL
KNOWN_BENCH := tests/fvit_known_outputs_tb.sv
KNOWN_RTL ?= $(RTL)
KNOWN_NETLIST ?= $(BUILD)/fvit_top/1_synth.v

check-known-outputs: check-cell-models
	@mkdir -p $(CHECKS)/known_outputs
	@failed=0; \
	$(SIM_RUN) fvit_known_outputs_tb $(KNOWN_RTL) $(MACRO_MODELS) $(CELL_MODELS) $(KNOWN_BENCH) \
	  > $(CHECKS)/known_outputs/rtl.log 2>&1; \
	tclsh scripts/run_result.tcl known_outputs/rtl $$? $(CHECKS)/known_outputs/rtl.log || failed=1; \
	$(SIM_RUN) fvit_known_outputs_tb $(filter-out %/fvit_top.sv,$(KNOWN_RTL)) $(MACRO_MODELS) $(CELL_MODELS) \
	  $(CELL_MODEL_COPIES) $(KNOWN_NETLIST) $(KNOWN_BENCH) > $(CHECKS)/known_outputs/netlist.log 2>&1; \
	tclsh scripts/run_result.tcl known_outputs/netlist $$? $(CHECKS)/known_outputs/netlist.log || failed=1; \
	test $$failed -eq 0

# Scan shift through every chain of each level's stitched netlist
SCAN_BENCH := tests/fvit_scan_shift_tb.sv
SCAN_NETLIST_fvit_lane ?= $(CHECKS)/placed/fvit_lane.v
SCAN_NETLIST_fvit_top ?= $(CHECKS)/placed/fvit_top.v
scan_flops = $$(grep -c '^ *SDF[HL]x' $(1))

check-scan-shift: check-placed-views check-cell-models
	@mkdir -p $(CHECKS)/scan_shift
	@failed=0; \
	$(SIM_RUN) fvit_scan_shift_tb $(MACRO_MODELS) $(CELL_MODELS) $(CELL_MODEL_COPIES) $(SCAN_NETLIST_fvit_lane) \
	  $(SCAN_BENCH) +scan_flops=$(call scan_flops,$(SCAN_NETLIST_fvit_lane)) > $(CHECKS)/scan_shift/fvit_lane.log 2>&1; \
	tclsh scripts/run_result.tcl scan_shift/fvit_lane $$? $(CHECKS)/scan_shift/fvit_lane.log || failed=1; \
	$(SIM_RUN) fvit_scan_shift_tb $(MACRO_MODELS) $(CELL_MODELS) $(CELL_MODEL_COPIES) $(SCAN_NETLIST_fvit_lane) \
	  $(SCAN_NETLIST_fvit_top) $(SCAN_BENCH) +define+TOP_LEVEL \
	  +scan_flops=$$(($(call scan_flops,$(SCAN_NETLIST_fvit_top)) + 8 * $(call scan_flops,$(SCAN_NETLIST_fvit_lane)))) \
	  > $(CHECKS)/scan_shift/fvit_top.log 2>&1; \
	tclsh scripts/run_result.tcl scan_shift/fvit_top $$? $(CHECKS)/scan_shift/fvit_top.log || failed=1; \
	test $$failed -eq 0

# Lane invariants behind the surviving mutants, in every run of the bench
# The bench may not reach inside the design, so a wrapper instantiates it and
# watches each lane by hierarchical references. A checker failure is an error
# that the bench's own verdict does not count, so a run passes only when it
# exits 0 and still prints BENCH PASS.
LANE_WATCH_BENCH := tb/fvit_tb.sv tests/fvit_lane_watch.sv tests/fvit_watch_tb.sv
LANE_WATCH_TESTS := workload cases random resets power_on reload ahead framing directed
LANE_WATCH_SECONDS ?= 300

check-lane-invariants:
	@mkdir -p $(CHECKS)/lane_invariants
	@failed=0; \
	for test in $(LANE_WATCH_TESTS); do \
	  log=$(CHECKS)/lane_invariants/$$test.log; \
	  timeout $(LANE_WATCH_SECONDS) $(SIM_RUN) fvit_watch_tb $(RTL) $(MACRO_MODELS) $(CELL_MODELS) $(LANE_WATCH_BENCH) \
	    +test=$$test > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 124 ]; then echo "ERROR: no end after $(LANE_WATCH_SECONDS) s" >> $$log; \
	  elif ! grep -q '^BENCH PASS' $$log; then echo "ERROR: no BENCH PASS line" >> $$log; status=1; fi; \
	  tclsh scripts/run_result.tcl lane_invariants/$$test $$status $$log || failed=1; \
	done; \
	test $$failed -eq 0
