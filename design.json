{
  "top": "acb",
  "files": [
    "rtl/acb_clock_gate.sv",
    "rtl/acb_bank.sv",
    "rtl/acb_fold.sv",
    "rtl/acb_forward.sv",
    "rtl/acb_lane.sv",
    "rtl/acb_drain_lane.sv",
    "rtl/acb_drain.sv",
    "rtl/acb_addrgen.sv",
    "rtl/acb_layer.sv",
    "rtl/acb_csr.sv",
    "rtl/acb.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.666667, "target_ns": 0.666667},
    {"port": "csr_clk", "period_ns": 1.333333, "target_ns": 1.333333}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "csr_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "acb_tb",
    "files": ["build/src/tb/acb_tb_ref.sv", "build/src/tb/acb_tb.sv"],
    "inc": ["build/src/tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=formats",
      "+test=layers",
      "+test=drain",
      "+test=stale",
      "+test=csr",
      "+test=resets",
      "+test=model +cases=mixed,same_row",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3 +resets"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/acb_model.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/acb_func.sdc"]},
  "goal": {"figure": "bench_lane_rate", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
