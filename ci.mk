# Continuous integration: make ci
# Every check runs even when an earlier one fails, and the last line counts them.

include tools/equiv.mk

LEVELS := fvit_lane fvit_top
CI_FUNCTION ?= lock,design,bench,mutants,coverage
CI_THREADS ?= 4
CI_JOBS ?= 4

# The function checks run beside the flow, and the checks of its results
# start once it ends, the longest first. The top's layout check is split in
# three runs, since its routing and its two supply nets take most of its time.
CI_FUNCTION_CHECKS := $(foreach level,$(LEVELS),function-$(level))
CI_LAYOUT_CHECKS := layout-routing-fvit_top layout-grid-fvit_top layout-fvit_top layout-fvit_lane \
  $(foreach level,$(LEVELS),early-$(level) slack-$(level) equiv-$(level) floorplan-$(level) spares-$(level) router-drc-$(level))
CI_CHECKS := $(CI_FUNCTION_CHECKS) flow $(CI_LAYOUT_CHECKS)
CI_RESULTS := $(BUILD)/ci/results

.PHONY: ci $(addprefix ci-,$(CI_CHECKS)) $(addprefix ci-job-,$(CI_CHECKS))

# Every sign-off run has a folder of its own, since a run empties it first.
# Each job keeps its log and exit status, and never stops make, so that every
# check runs even when one before it fails. The logs are printed in the
# order of CI_CHECKS when all have ended.
ci:
	@rm -rf $(CI_RESULTS)
	@mkdir -p $(CI_RESULTS)
	@$(MAKE) --no-print-directory -j $(CI_JOBS) $(addprefix ci-job-,$(CI_CHECKS))
	@passed=0; failed=0; \
	for check in $(CI_CHECKS); do \
	  echo "ci: $$check"; \
	  cat $(CI_RESULTS)/$$check.log; \
	  if [ "$$(cat $(CI_RESULTS)/$$check.status 2>/dev/null)" = 0 ]; then \
	    passed=$$((passed + 1)); echo "ci: $$check passed"; \
	  else \
	    failed=$$((failed + 1)); echo "ci: $$check FAILED"; \
	  fi; \
	done; \
	cat $(CI_RESULTS)/times; \
	echo "$$passed passed, $$failed failed" | tee $(BUILD)/ci/summary; \
	test $$failed -eq 0

$(addprefix ci-job-,$(CI_CHECKS)): ci-job-%:
	@echo "ci: $* started"
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory ci-$* > $(CI_RESULTS)/$*.log 2>&1; \
	echo $$? > $(CI_RESULTS)/$*.status; \
	echo "ci: $* ended after $$(( $$(date +%s) - start )) s" | tee -a $(CI_RESULTS)/times

$(addprefix ci-job-,$(CI_LAYOUT_CHECKS)): ci-job-flow

# Testbench on the RTL
# Mutants run since the bench first passed, coverage since RTL freeze.
$(addprefix ci-function-,$(LEVELS)): ci-function-%:
	signoff run signoff/$*.toml -j $(CI_THREADS) --only $(CI_FUNCTION) --out $(BUILD)/ci/function-$*

# The flow at full size at every level, through detailed routing, the ECO and fill
ci-flow:
	$(MAKE) final

# Placement legality, macros, supply connections and routing of the final DEF
ci-layout-fvit_lane:
	signoff run signoff/fvit_lane.toml -j $(CI_THREADS) --only placement,macros,grid,routing --out $(BUILD)/ci/layout-fvit_lane

ci-layout-fvit_top:
	signoff run signoff/fvit_top.toml -j $(CI_THREADS) --only placement,macros --out $(BUILD)/ci/layout-fvit_top

ci-layout-grid-fvit_top:
	signoff run signoff/fvit_top.toml -j $(CI_THREADS) --only grid --out $(BUILD)/ci/layout-grid-fvit_top

ci-layout-routing-fvit_top:
	signoff run signoff/fvit_top.toml -j $(CI_THREADS) --only routing --out $(BUILD)/ci/layout-routing-fvit_top

# Router DRC violations of the detailed route, the ECO and the final database
$(addprefix ci-router-drc-,$(LEVELS)): ci-router-drc-%:
	$(MAKE) --no-print-directory check-router-drc-$*

# Constraints and taps of the placed DEF in every mode and corner
$(addprefix ci-early-,$(LEVELS)): ci-early-%:
	signoff run signoff/$*.toml -j $(CI_THREADS) --early $(BUILD)/$*/4_place.def --out $(BUILD)/ci/early-$*

# Floorplan and scan targets
$(addprefix ci-floorplan-,$(LEVELS)): ci-floorplan-%:
	LEVEL=$* DEF_FILE=$(BUILD)/$*/4_place.def $(if $(filter fvit_top,$*),LANE_VIEWS=$(LANE_VIEWS)) \
	  openroad -no_splash -threads $(CI_THREADS) -exit scripts/check_floorplan.tcl

# Spare groups, their reach and connections
$(addprefix ci-spares-,$(LEVELS)): ci-spares-%:
	$(MAKE) check-spares-$* THREADS=$(CI_THREADS) CHECK_THREADS=$(CI_THREADS)

# Setup and hold of the final database against signoff/pending
# Clocks are propagated and the wires extracted, in both modes at the corners
# that the flow repairs.
$(addprefix ci-slack-,$(LEVELS)): THREADS = $(CI_THREADS)
$(addprefix ci-slack-,$(LEVELS)): ci-slack-%:
	@mkdir -p $(BUILD)/ci
	LEVEL=$* DB_FILE=$(BUILD)/$*/final.odb CORNERS="SS FF" \
	  SDC_FILE=constraints/$*.func.sdc SHIFT_SDC_FILE=constraints/$*.shift.sdc \
	  $(if $(filter fvit_top,$*),LANE_VIEWS=$(LANE_VIEWS)) \
	  $(PNR) -log $(BUILD)/ci/slack_$*.log scripts/check_slack.tcl > /dev/null; \
	  status=$$?; grep -E '^(PASS|OPEN|FAIL) ' $(BUILD)/ci/slack_$*.log; exit $$status

# Equivalence of the last netlist with the RTL
$(addprefix ci-equiv-,$(LEVELS)): ci-equiv-%:
	$(MAKE) equiv-$*
