{
  "top": "akermanite_fq",
  "files": [
    "rtl/fq_reset_sync.sv",
    "rtl/fq_clock_gate.sv",
    "rtl/fq_sram_64x28.sv",
    "rtl/fq_sram_64x256.sv",
    "rtl/fq_sram_256x32.sv",
    "rtl/fq_entry.sv",
    "rtl/fq_lookup.sv",
    "rtl/fq_issue.sv",
    "rtl/fq_fill.sv",
    "rtl/fq_waiters.sv",
    "rtl/fq_filter.sv",
    "rtl/fq_counters.sv",
    "rtl/fq_throttle.sv",
    "rtl/fq_csr.sv",
    "rtl/akermanite_fq.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.156, "target_ns": 1.156},
    {"port": "ctl_clk", "period_ns": 2.312, "target_ns": 2.312}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ctl_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "akermanite_fq_tb",
    "files": [
      "rtl/macros/fakeram7_64x28.v",
      "rtl/macros/fakeram7_64x256.v",
      "rtl/macros/fakeram7_256x32.v",
      "model/fq_model.sv",
      "tb/akermanite_fq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=lookup",
      "+test=completion",
      "+test=promote",
      "+test=core_reset +then=reset_edge",
      "+test=ctl_reset",
      "+test=filter",
      "+test=full_queue +then=reserve_wrap",
      "+test=throttle",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fq_model.sv",
  "macros": ["fakeram7_64x28", "fakeram7_64x256", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": ["Feedback Directed Prefetching (Srinath et al.)"]}
}
