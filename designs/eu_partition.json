{
  "top": "eu_partition",
  "files": ["rtl/lib/*.sv", "rtl/eu/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "splitseq_tb",
    "files": ["rtl/top/*.sv", "tb/models/*.sv", "tb/reference_model.sv", "tb/alu_model.sv", "tb/data_port_model.sv",
              "tb/splitseq_tb.sv"],
    "inc": [],
    "data": [],
    "instance": "dut.u_eu0",
    "plusargs": ["+test=workload", "+test=random +seed=1", "+test=random +seed=2", "+test=merge", "+test=merge_rules",
                 "+test=banks,split_credits", "+test=threads", "+test=send_pressure,send_rate", "+test=errors",
                 "+test=reset_core", "+test=reset_apb,status_reset", "+test=partial_writes,partial_rewrite,bank_claims,lone_bytes,direct_writes,return_restart"]
  },
  "spec": "doc/specification.rst",
  "model": "tb/reference_model.sv",
  "macros": [{"name": "fakeram_256x128", "model": "tb/models/fakeram_256x128.sv"}],
  "platform": "asap7",
  "flow": {"config": "flow/settings_eu_partition.tcl", "sdc": ["sdc/eu_partition_flow.sdc"]},
  "goal": {"figure": "bench_pass_rate_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
