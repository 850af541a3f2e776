{
  "top": "bct_cluster",
  "files": [
    "rtl/bct_sram_256x32.sv",
    "rtl/bct_clock_gate.sv",
    "rtl/bct_divsqrt.sv",
    "rtl/bct_feeder.sv",
    "rtl/bct_cfg_decoder.sv",
    "rtl/bct_drain.sv",
    "rtl/bct_qlink.sv",
    "rtl/bct_complex.sv",
    "rtl/bct_cluster.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk_i", "period_ns": 1.25, "target_ns": 1.25}],
  "reset": {"port": "rst_ni", "active": "low", "sync": true},
  "bench": {"top": "bct_cluster_tb", "files": ["tb/bct_cluster_tb.sv"], "inc": [], "data": [], "seconds": 40,
            "plusargs": ["+test=workload"]},
  "spec": "doc/spec.rst",
  "model": null,
  "macros": ["fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/bct_cluster_func.sdc"]},
  "goal": {"figure": "bench_cmacs_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
