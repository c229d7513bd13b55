# Hand-off reports from flat timing of both levels: make budgets, make insertion

HANDOFF ?= $(BUILD)/fvit_top/views
HANDOFF_WORK := $(CHECKS)/handoff

# Hand-off views as flat inputs
# FLAT_SOURCE=views times the netlists and SPEF that the views step writes,
# in place of those of the last whole sign-off run (FLAT_SOURCE=final).
ifeq ($(FLAT_SOURCE),views)
FLAT_NETLIST_fvit_lane = $(BUILD)/fvit_lane/views/fvit_lane.v
FLAT_NETLIST_fvit_top = $(BUILD)/fvit_top/views/fvit_top.v
flat_spef = $(BUILD)/$(1)/views/$(1)_$(2).spef
endif

.PHONY: handoff budgets insertion handoff-inputs

# Every hand-off view and report, from the routed databases
handoff: views
	$(MAKE) --no-print-directory budgets insertion FLAT_SOURCE=views

budgets insertion: THREADS = $(CHECK_THREADS)

# Routed inputs
# Both reports need the built clock tree and extracted parasitics, so the
# placed layouts are refused, and a missing file fails before any session.
HANDOFF_INPUTS = $(FLAT_NETLIST_fvit_lane) $(FLAT_NETLIST_fvit_top) \
  $(foreach corner,SS FF,$(call flat_spef,fvit_lane,$(corner)) $(call flat_spef,fvit_top,$(corner)))

handoff-inputs:
	@if [ "$(FLAT_SOURCE)" = placed ]; then echo "handoff: needs FLAT_SOURCE=final or FLAT_SOURCE=views"; exit 1; fi
	@missing=0; \
	for file in $(HANDOFF_INPUTS); do \
	  test -s $$file || { echo "handoff: $$file is missing"; missing=1; }; \
	done; \
	test $$missing -eq 0

# $(call handoff_session,SCRIPT,MODE,CORNER,OUTPUT_DIR)
define handoff_session
	@mkdir -p $(4)
	@rm -f $(4)/*.csv
	@$(call flat_run,scripts/$(1).tcl,$(2),$(3),$(4)) || { echo "$@: $(1) failed in mode $(2) at $(3), see $(4)/$(1).log"; exit 1; }

endef

# Port budgets
budgets: handoff-inputs
	$(foreach mode,func shift,$(foreach corner,SS FF,$(call handoff_session,port_timing,$(mode),$(corner),$(HANDOFF_WORK)/ports/$(mode)_$(corner))))
	@tclsh scripts/port_budgets.tcl $(HANDOFF_WORK)/ports $(HANDOFF)/budgets

# Insertion delay
insertion: handoff-inputs
	$(foreach corner,SS FF,$(call handoff_session,clock_arrivals,func,$(corner),$(HANDOFF_WORK)/clock/$(corner)))
	@tclsh scripts/insertion_report.tcl $(HANDOFF_WORK)/clock $(HANDOFF)
