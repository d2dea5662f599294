{
  "top": "acb",
  "files": [
    "build/eco1/src/rtl/acb_clock_gate.sv",
    "build/eco1/src/rtl/acb_bank.sv",
    "build/eco1/src/rtl/acb_fold.sv",
    "build/eco1/src/rtl/acb_forward.sv",
    "build/eco1/src/rtl/acb_lane.sv",
    "build/eco1/src/rtl/acb_drain_lane.sv",
    "build/eco1/src/rtl/acb_drain.sv",
    "build/eco1/src/rtl/acb_addrgen.sv",
    "build/eco1/src/rtl/acb_layer.sv",
    "build/eco1/src/rtl/acb_csr.sv",
    "build/eco1/src/rtl/acb.sv"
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
    "files": ["build/eco1/src/tb/acb_tb_ref.sv", "build/eco1/src/tb/acb_tb.sv"],
    "inc": ["build/eco1/src/tb"],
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
      "+test=saturate",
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
