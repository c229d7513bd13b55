# Equivalence of a level's last netlist with its RTL: make equiv-fvit_lane, make equiv-fvit_top
# gatesyn ref writes the RTL as the reference and eqcheck proves the netlist against it.

EQUIV_NETLIST_fvit_lane ?= $(BUILD)/fvit_lane/final.v
EQUIV_NETLIST_fvit_top ?= $(BUILD)/fvit_top/final.v
EQUIV_HINTS_fvit_lane ?= $(BUILD)/fvit_lane/synth_stages
EQUIV_HINTS_fvit_top ?= $(BUILD)/fvit_top/synth_stages
EQUIV_BOXES_fvit_lane := fakeram_256x64 fakeram7_64x256 fakeram7_256x32
EQUIV_BOXES_fvit_top := fvit_lane
EQUIV_VIEWS_fvit_top = $(LANE_VIEWS)/fvit_lane_SS.lib

# The top's AXI side runs on the divided clock, a second clock for the control rule, whose reset synchronizer
# then has no partner of its own. The rule is turned off there, so glitches and crossings at the top are left to
# sign-off's crossings check.
EQUIV_CONTROL_RULE_fvit_lane := on
EQUIV_CONTROL_RULE_fvit_top := off

# At the top the stitched chains end each top segment on a lane's scan_in, where the RTL wires the port straight
# to the lane. The lanes are black boxes compared at their pins, so the copy gets the RTL's wiring back there:
# chain 2k+j enters lane k at scan_in[j].
EQUIV_LANE_SCAN_fvit_top = | perl -0pe 's/(fvit_lane\s+u_lane(\d+)\s*\((?:(?!\);).)*?\.scan_in\()\{[^}]*\}/$$1 . "{scan_in[" . (2 * $$2 + 1) . "], scan_in[" . (2 * $$2) . "]}"/gse'

# Timing repair in the layout may move flops to SLVT, so every threshold's flops are read.
EQUIV_CELL_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ, \
  $(firstword $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*)))))
EQUIV_MACRO_LIBS = $(foreach macro,fakeram_256x64 fakeram7_64x256 fakeram7_256x32,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

.PHONY: equiv-fvit_lane equiv-fvit_top
comma := ,

# eqcheck refuses a path through a link and inputs in its own folder, so it runs in the real folder with its
# inputs one folder below. Scan is compared in functional mode: scan_en is held low and scan_out, which the
# chains drive and the RTL ties low, is taken off both designs. The router writes one port a line, so the port
# list is edited over the whole header.
equiv-fvit_lane equiv-fvit_top: equiv-%:
	@mkdir -p $(BUILD)/$*/equiv/in
	gatesyn ref --top $* $(addprefix --lib ,$(EQUIV_CELL_LIBS) $(EQUIV_MACRO_LIBS) $(EQUIV_VIEWS_$*)) \
	  $(addprefix --blackbox ,$(EQUIV_BOXES_$*)) --remove-port scan_out \
	  -o $(BUILD)/$*/equiv/in/ref.v $($*_RTL) > $(BUILD)/$*/equiv/ref.log 2>&1 \
	  || { tail -5 $(BUILD)/$*/equiv/ref.log; exit 1; }
	perl -0pe 's/(module\s+\w+\s*\([^;]*?),\s*scan_out(\s*[,)])/$$1$$2/s; s/^(\s*)output\s+(\[\d+:\d+\]\s*)?scan_out;/$$1wire $$2scan_out;/m' \
	  $(EQUIV_NETLIST_$*) $(EQUIV_LANE_SCAN_$*) > $(BUILD)/$*/equiv/in/net.v
	rm -rf $(BUILD)/$*/equiv/in/stages
	cp -r $(EQUIV_HINTS_$*) $(BUILD)/$*/equiv/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$*'"; \
	  echo "verilog_design2_top: '$*'"; \
	  echo "liberty_files: [$(subst ' ','$(comma) ',$(foreach lib,$(EQUIV_CELL_LIBS) $(EQUIV_MACRO_LIBS) $(EQUIV_VIEWS_$*),'$(abspath $(lib))'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "hints: ['in/stages']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "control_rule: $(EQUIV_CONTROL_RULE_$*)"; \
	  echo "budget_wall_s: 1200"; \
	  echo "threads: 4"; } > $(BUILD)/$*/equiv/job.yaml
	cd $$(realpath $(BUILD)/$*/equiv) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; grep -h "Verdict" eqcheck.log; exit $$status
