{
  "top": "bct_complex",
  "files": [
    "rtl/bct_clock_gate.sv",
    "rtl/bct_core_alu.sv",
    "rtl/bct_core_cmul.sv",
    "rtl/bct_core_csr.sv",
    "rtl/bct_core_decoder.sv",
    "rtl/bct_core_divider.sv",
    "rtl/bct_core_fetch.sv",
    "rtl/bct_core_inqueue.sv",
    "rtl/bct_core_lsu.sv",
    "rtl/bct_core_outqueue.sv",
    "rtl/bct_core_pipeline.sv",
    "rtl/bct_core_reader.sv",
    "rtl/bct_core_regfile.sv",
    "rtl/bct_core_saturate.sv",
    "rtl/bct_complex.sv"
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
      "rtl/bct_sram_256x32.sv",
      "rtl/bct_ctrl_reset.sv",
      "rtl/bct_ctrl.sv",
      "rtl/bct_xbar_rr.sv",
      "rtl/bct_xbar_arbiter.sv",
      "rtl/bct_xbar_fifo.sv",
      "rtl/bct_xbar.sv",
      "rtl/bct_bank.sv",
      "rtl/bct_imem.sv",
      "rtl/bct_divsqrt_pending.sv",
      "rtl/bct_divsqrt_engine.sv",
      "rtl/bct_divsqrt.sv",
      "rtl/bct_feeder_header.sv",
      "rtl/bct_feeder.sv",
      "rtl/bct_cfg_decoder.sv",
      "rtl/bct_drain_outbuf.sv",
      "rtl/bct_drain.sv",
      "rtl/bct_qlink_slice.sv",
      "rtl/bct_qlink.sv",
      "rtl/bct_cluster.sv",
      "model/bct_asm_pkg.sv",
      "model/bct_model_pkg.sv",
      "model/bct_kernels_pkg.sv",
      "tb/bct_tb_pkg.sv",
      "tb/bct_cluster_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_core0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/bct_complex_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
