# Continuous integration: make ci
# Every check runs even when an earlier one fails, and the last line counts them.

include tools/equiv.mk

LEVELS := fvit_lane fvit_top
CI_FUNCTION ?= lock,design,bench,mutants,coverage
CI_THREADS ?= 4

CI_CHECKS := $(foreach level,$(LEVELS),function-$(level)) flow \
  $(foreach level,$(LEVELS),layout-$(level) early-$(level) floorplan-$(level) slack-$(level) equiv-$(level))

.PHONY: ci $(addprefix ci-,$(CI_CHECKS))

ci:
	@passed=0; failed=0; \
	for check in $(CI_CHECKS); do \
	  echo "ci: $$check"; \
	  if $(MAKE) --no-print-directory ci-$$check; then \
	    passed=$$((passed + 1)); echo "ci: $$check passed"; \
	  else \
	    failed=$$((failed + 1)); echo "ci: $$check FAILED"; \
	  fi; \
	done; \
	mkdir -p $(BUILD)/ci; \
	echo "$$passed passed, $$failed failed" | tee $(BUILD)/ci/summary; \
	test $$failed -eq 0

# Testbench on the RTL
# Mutants run since the bench first passed, coverage since RTL freeze.
$(addprefix ci-function-,$(LEVELS)): ci-function-%:
	signoff run signoff/$*.toml -j $(CI_THREADS) --only $(CI_FUNCTION)

# The flow at full size at every level, through detailed routing, the ECO and fill
ci-flow:
	$(MAKE) final

# Placement legality, macros and supply connections of the placed DEF
$(addprefix ci-layout-,$(LEVELS)): ci-layout-%:
	signoff run signoff/$*.toml -j $(CI_THREADS) --only placement,macros,grid

# Constraints and taps of the placed DEF in every mode and corner
$(addprefix ci-early-,$(LEVELS)): ci-early-%:
	signoff run signoff/$*.toml -j $(CI_THREADS) --early $(BUILD)/$*/4_place.def

# Floorplan and scan targets
$(addprefix ci-floorplan-,$(LEVELS)): ci-floorplan-%:
	LEVEL=$* DEF_FILE=$(BUILD)/$*/4_place.def $(if $(filter fvit_top,$*),LANE_VIEWS=$(LANE_VIEWS)) \
	  openroad -no_splash -threads $(CI_THREADS) -exit scripts/check_floorplan.tcl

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
