{
  "top": "splitseq",
  "files": ["rtl/lib/*.sv", "rtl/eu/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "pclk", "period_ns": 10, "target_ns": 10},
    {"port": "test_clk", "period_ns": 4, "target_ns": 4}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "splitseq_tb",
    "files": ["tb/models/*.sv", "tb/reference_model.sv", "tb/alu_model.sv", "tb/data_port_model.sv", "tb/splitseq_tb.sv"],
    "inc": [],
    "data": [],
    "plusargs": ["+test=workload", "+test=random +seed=1", "+test=random +seed=2", "+test=merge", "+test=merge_rules",
                 "+test=banks,split_credits", "+test=threads", "+test=send_pressure,send_rate", "+test=errors",
                 "+test=reset_core", "+test=reset_apb,status_reset",
                 "+test=partial_writes,partial_rewrite,bank_claims,lone_bytes,direct_writes,return_restart"]
  },
  "spec": "doc/specification.rst",
  "model": "tb/reference_model.sv",
  "macros": [
    {"name": "fakeram_256x128", "model": "tb/models/fakeram_256x128.sv"},
    {"name": "eu_partition", "design": "designs/eu_partition.json"}
  ],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["sdc/splitseq_flow.sdc"]},
  "goal": {"figure": "bench_pass_rate_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
