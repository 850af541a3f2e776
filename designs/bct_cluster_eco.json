{
  "top": "bct_cluster",
  "files": [
    "build/bct_cluster_eco/src/rtl/bct_sram_256x32.sv",
    "build/bct_cluster_eco/src/rtl/bct_clock_gate.sv",
    "build/bct_cluster_eco/src/rtl/bct_ctrl_reset.sv",
    "build/bct_cluster_eco/src/rtl/bct_ctrl.sv",
    "build/bct_cluster_eco/src/rtl/bct_xbar_rr.sv",
    "build/bct_cluster_eco/src/rtl/bct_xbar_arbiter.sv",
    "build/bct_cluster_eco/src/rtl/bct_xbar_fifo.sv",
    "build/bct_cluster_eco/src/rtl/bct_xbar.sv",
    "build/bct_cluster_eco/src/rtl/bct_bank.sv",
    "build/bct_cluster_eco/src/rtl/bct_imem.sv",
    "build/bct_cluster_eco/src/rtl/bct_divsqrt_pending.sv",
    "build/bct_cluster_eco/src/rtl/bct_divsqrt_engine.sv",
    "build/bct_cluster_eco/src/rtl/bct_divsqrt.sv",
    "build/bct_cluster_eco/src/rtl/bct_feeder_header.sv",
    "build/bct_cluster_eco/src/rtl/bct_feeder.sv",
    "build/bct_cluster_eco/src/rtl/bct_cfg_decoder.sv",
    "build/bct_cluster_eco/src/rtl/bct_drain_outbuf.sv",
    "build/bct_cluster_eco/src/rtl/bct_drain.sv",
    "build/bct_cluster_eco/src/rtl/bct_qlink_slice.sv",
    "build/bct_cluster_eco/src/rtl/bct_qlink.sv",
    "build/bct_cluster_eco/src/rtl/bct_core_decoder.sv",
    "build/bct_cluster_eco/src/rtl/bct_core_regfile.sv",
    "build/bct_cluster_eco/src/rtl/bct_core_alu.sv",
    "build/bct_cluster_eco/src/rtl/bct_core_saturate.sv",
    "build/bct_cluster_eco/src/rtl/bct_core_cmul.sv",
    "build/bct_cluster_eco/src/rtl/bct_core_divider.sv",
    "build/bct_cluster_eco/src/rtl/bct_core_reader.sv",
    "build/bct_cluster_eco/src/rtl/bct_core_csr.sv",
    "build/bct_cluster_eco/src/rtl/bct_core_fetch.sv",
    "build/bct_cluster_eco/src/rtl/bct_core_lsu.sv",
    "build/bct_cluster_eco/src/rtl/bct_core_inqueue.sv",
    "build/bct_cluster_eco/src/rtl/bct_core_outqueue.sv",
    "build/bct_cluster_eco/src/rtl/bct_core_pipeline.sv",
    "build/bct_cluster_eco/src/rtl/bct_complex.sv",
    "build/bct_cluster_eco/src/rtl/bct_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_i",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_ni",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bct_cluster_tb",
    "files": [
      "build/bct_cluster_eco/src/model/bct_asm_pkg.sv",
      "build/bct_cluster_eco/src/model/bct_model_pkg.sv",
      "build/bct_cluster_eco/src/model/bct_kernels_pkg.sv",
      "build/bct_cluster_eco/src/tb/bct_tb_pkg.sv",
      "build/bct_cluster_eco/src/tb/bct_cluster_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=instructions",
      "+test=complex",
      "+test=divsqrt",
      "+test=queues",
      "+test=streams",
      "+test=banks",
      "+test=held",
      "+test=reset",
      "+test=malformed",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": [
    "fakeram7_256x32",
    "bct_complex"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bct_cluster.mk",
    "sdc": [
      "constraints/bct_cluster_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cmacs_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
