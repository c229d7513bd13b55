# Faults of the project's own checks

# Routed lane with every cell back at RVT
# A build step of the lane's sign-off faults, which damages the database in
# place. The script refuses a linked build folder, so it only acts in
# sign-off's copy.
.PHONY: fault-lane-rvt-only
fault-lane-rvt-only:
	DB_FILE=$(BUILD)/fvit_lane/final.odb $(PNR) tests/faults/rvt_only.tcl > /dev/null

# Routed lane with a wire of ld_valid laid over ld_data[0]
# A build step of the lane's sign-off faults. It damages the final DEF in
# place, then the router's check-only pass writes the final DRC report anew
# from it, as the final stage does.
.PHONY: fault-lane-wire-short
fault-lane-wire-short:
	tclsh tests/faults/short_wire.tcl $(BUILD)/fvit_lane/final.def ld_valid 'ld_data[0]'
	DEF_FILE=$(BUILD)/fvit_lane/final.def DRC_REPORT=$(BUILD)/fvit_lane/final_drc.rpt \
	  $(PNR) -log $(BUILD)/fvit_lane/logs/fault_route_check.log tests/faults/route_check.tcl > /dev/null

# Faults planted here: make check-faults
# The flat clock tree and timing checks read both levels' netlists and SPEF,
# and the combined IR drop check reads both levels' sign-off reports. Those
# inputs are rewritten while a whole sign-off runs, so sign-off does not plant
# these faults. Their bad inputs are written under build/faults, and each
# check runs on them from here, with the undamaged inputs that
# FLAT_SOURCE=views names, the hand-off netlists and SPEF.
FAULTS := $(BUILD)/faults
FAULT_FLAT_SOURCE ?= views
FAULT_CASES := clean lane-clock-delay lane-flop-clock link-delay link-early-launch ir-levels-over

.PHONY: check-faults $(addprefix fault-,$(FAULT_CASES))

check-faults:
	@passed=0; failed=0; \
	for case in $(FAULT_CASES); do \
	  if $(MAKE) --no-print-directory fault-$$case FLAT_SOURCE=$(FAULT_FLAT_SOURCE); then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); echo "check-faults: $$case FAILED"; \
	  fi; \
	done; \
	echo "check-faults: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# $(call expect_fail,CASE,LINE,COMMAND): the command fails and prints LINE, the check's own FAIL line
define expect_fail
	@mkdir -p $(FAULTS)/$(1)
	@if $(3) > $(FAULTS)/$(1)/check.log 2>&1; then \
	  echo "fault $(1): MISSED, the check passed"; exit 1; \
	elif found=$$(grep -m 1 -F '$(2)' $(FAULTS)/$(1)/check.log); then \
	  echo "fault $(1): caught, $$found"; \
	else \
	  echo "fault $(1): MISSED, the check failed without '$(2)'"; tail -5 $(FAULTS)/$(1)/check.log; exit 1; \
	fi
endef

# Drops of the whole sign-off runs on lane-2 and top-18, in percent
FAULT_LANE_DROPS := 0.443 0.419
FAULT_TOP_VDD_DROP := 1.32

# Undamaged inputs
# Each check must pass on them, or the faults below prove nothing.
fault-clean:
	@mkdir -p $(FAULTS)/clean
	tclsh tests/faults/ir_reports.tcl $(FAULTS)/clean $(FAULT_LANE_DROPS) $(FAULT_TOP_VDD_DROP) 1.63
	$(MAKE) --no-print-directory check-ir-levels BUILD=$(FAULTS)/clean
	$(MAKE) --no-print-directory check-clock-tree FLAT_SOURCE=$(FAULT_FLAT_SOURCE) CHECKS=$(FAULTS)/clean
	$(MAKE) --no-print-directory check-flat-timing FLAT_SOURCE=$(FAULT_FLAT_SOURCE) FLAT_HANDOFF=$(FAULTS)/flat FLAT_MODES=func CHECKS=$(FAULTS)/clean

# Insertion delay: two delay cells on lane 6's clock pin
$(FAULTS)/lane-clock-delay/fvit_top.v: $(FLAT_NETLIST_fvit_top) tests/faults/delay_chain.tcl tests/faults/common.tcl
	tclsh tests/faults/delay_chain.tcl $< u_lane6 clk HB4xp67_ASAP7_75t_R 2 $@

fault-lane-clock-delay: $(FAULTS)/lane-clock-delay/fvit_top.v
	$(call expect_fail,lane-clock-delay,FAIL insertion_delay/clk:, \
	  $(MAKE) --no-print-directory check-clock-tree FLAT_SOURCE=$(FAULT_FLAT_SOURCE) CHECKS=$(FAULTS)/lane-clock-delay FLAT_NETLIST_fvit_top=$<)

# Skew within a lane: one delay cell on the clock pin of one lane flop
$(FAULTS)/lane-flop-clock/fvit_lane.v: $(FLAT_NETLIST_fvit_lane) tests/faults/delay_chain.tcl tests/faults/common.tcl
	tclsh tests/faults/delay_chain.tcl $< 'u_ctrl.score[7]$$_DFFE_PP_' CLK HB4xp67_ASAP7_75t_R 1 $@

fault-lane-flop-clock: $(FAULTS)/lane-flop-clock/fvit_lane.v
	$(call expect_fail,lane-flop-clock,FAIL skew/u_lane0:, \
	  $(MAKE) --no-print-directory check-clock-tree FLAT_SOURCE=$(FAULT_FLAT_SOURCE) CHECKS=$(FAULTS)/lane-flop-clock FLAT_NETLIST_fvit_lane=$<)

# Setup across a link at SS: three delay cells on lane 3's ld_data[17]
$(FAULTS)/link-delay/fvit_top.v: $(FLAT_NETLIST_fvit_top) tests/faults/delay_chain.tcl tests/faults/common.tcl
	tclsh tests/faults/delay_chain.tcl $< u_lane3 'ld_data[17]' HB4xp67_ASAP7_75t_R 3 $@

fault-link-delay: $(FAULTS)/link-delay/fvit_top.v
	$(call expect_fail,link-delay,FAIL flat_setup/func/SS:, \
	  $(MAKE) --no-print-directory check-flat-timing FLAT_SOURCE=$(FAULT_FLAT_SOURCE) FLAT_HANDOFF=$(FAULTS)/flat FLAT_MODES=func FLAT_CORNERS=SS \
	    CHECKS=$(FAULTS)/link-delay FLAT_NETLIST_fvit_top=$<)

# Hold across a link at FF: lane 6's load flops clocked from the clock port, ahead of the tree
$(FAULTS)/link-early-launch/fvit_top.v: $(FLAT_NETLIST_fvit_top) tests/faults/reclock.tcl tests/faults/common.tcl
	tclsh tests/faults/reclock.tcl $< 'g_link\[6\].u_link.ld_data*' clk $@

fault-link-early-launch: $(FAULTS)/link-early-launch/fvit_top.v
	$(call expect_fail,link-early-launch,FAIL flat_hold/func/FF:, \
	  $(MAKE) --no-print-directory check-flat-timing FLAT_SOURCE=$(FAULT_FLAT_SOURCE) FLAT_HANDOFF=$(FAULTS)/flat FLAT_MODES=func FLAT_CORNERS=FF \
	    CHECKS=$(FAULTS)/link-early-launch FLAT_NETLIST_fvit_top=$<)

# Combined IR drop: the same lane under a top whose VSS drop is 2.7%
fault-ir-levels-over:
	tclsh tests/faults/ir_reports.tcl $(FAULTS)/ir-levels-over $(FAULT_LANE_DROPS) $(FAULT_TOP_VDD_DROP) 2.7
	$(call expect_fail,ir-levels-over,FAIL ir_levels/VSS:, \
	  $(MAKE) --no-print-directory check-ir-levels BUILD=$(FAULTS)/ir-levels-over)
