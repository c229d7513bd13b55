# Hand-off reports: make budgets, make insertion, make lef-compare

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

.PHONY: handoff budgets insertion handoff-inputs lef-compare release-1.0-lef

# Every hand-off view and report, from the routed databases
handoff: views
	$(MAKE) --no-print-directory budgets insertion lef-compare FLAT_SOURCE=views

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

# Lane abstract against release 1.0's
# The lane must keep release 1.0's pins, pin order and outline. No built view
# is kept in the repository, so release 1.0's lane LEF is built again from its
# own commit, in a tree of its own under the build folder. Release 1.0's make
# runs without this make's flags and settings, with the same thread count.
RELEASE_1_0_COMMIT := 229d82d
RELEASE_1_0 := $(abspath $(BUILD))/release-1.0
RELEASE_1_0_LEF := $(RELEASE_1_0)/build/fvit_lane/views/fvit_lane.lef

$(RELEASE_1_0)/src/Makefile:
	rm -rf $(@D)
	mkdir -p $(@D)
	git archive -o $(RELEASE_1_0)/src.tar $(RELEASE_1_0_COMMIT)
	tar -x -f $(RELEASE_1_0)/src.tar -C $(@D)
	rm $(RELEASE_1_0)/src.tar

release-1.0-lef: $(RELEASE_1_0)/src/Makefile
	cd $(RELEASE_1_0)/src && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL \
	  make --no-print-directory BUILD=$(RELEASE_1_0)/build THREADS=$(THREADS) $(RELEASE_1_0_LEF)

lef-compare: $(LANE_VIEW_DIR)/fvit_lane.lef release-1.0-lef
	tclsh eco/lef_compare.tcl $(RELEASE_1_0_LEF) $(LANE_VIEW_DIR)/fvit_lane.lef $(LANE_VIEW_DIR)/lef_compare.txt \
	  "release 1.0" "this layout"
