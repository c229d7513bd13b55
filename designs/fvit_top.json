{
  "top": "fvit_top",
  "files": ["rtl/fvit_pkg.sv", "rtl/fvit_[!p]*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.833, "target_ns": 0.833}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "fvit_tb",
    "files": ["tb/fvit_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=cases",
      "+test=random",
      "+test=resets",
      "+test=power_on",
      "+test=reload",
      "+test=ahead",
      "+test=framing",
      "+test=directed",
      "+test=counters",
      "+test=waiting",
      "+test=reset_status"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fvit_model.tcl",
  "macros": ["fvit_lane", "fakeram_256x64", "fakeram7_64x256", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/fvit_top.func.sdc"]},
  "goal": {"figure": "bench_alignment_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["A High-Efficiency SoC for Next-Generation Mobile DNA Sequencing"]}
}
