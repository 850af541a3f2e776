// Cluster testbench
module bct_cluster_tb;

  import bct_tb_pkg::*;

  logic clk;
  real  period_ns;

  bct_port_if port (.clk_i(clk));

  bct_cluster dut (
    .clk_i       (clk),
    .rst_ni      (port.rst_ni),
    .scan_en_i   (1'b0),
    .scan_in_i   (16'h0000),
    .scan_out_o  (),
    .smp_data_i  (port.smp_data),
    .smp_valid_i (port.smp_valid),
    .smp_ready_o (port.smp_ready),
    .res_data_o  (port.res_data),
    .res_valid_o (port.res_valid),
    .res_ready_i (port.res_ready)
  );

  // Tap the link ports of every partition
`define BCT_TAP_PARTITION(n) \
  assign port.core_rst_n[n]   = dut.u_core``n.rst_ni; \
  assign port.cfg_valid[n]    = dut.u_core``n.cfg_valid_i; \
  assign port.cfg_addr[n]     = dut.u_core``n.cfg_addr_i; \
  assign port.qnext_valid[n]  = dut.u_core``n.qnext_valid_o; \
  assign port.qnext_credit[n] = dut.u_core``n.qnext_credit_i; \
  assign port.qprev_valid[n]  = dut.u_core``n.qprev_valid_i; \
  assign port.qprev_credit[n] = dut.u_core``n.qprev_credit_o;

  `BCT_TAP_PARTITION(0)
  `BCT_TAP_PARTITION(1)
  `BCT_TAP_PARTITION(2)
  `BCT_TAP_PARTITION(3)
  `BCT_TAP_PARTITION(4)
  `BCT_TAP_PARTITION(5)
  `BCT_TAP_PARTITION(6)
  `BCT_TAP_PARTITION(7)
`undef BCT_TAP_PARTITION

  // Force one spurious credit pulse from core 2's queue 0 to core 1 at a
  // given cycle. It is a bad input for the link monitor, never part of a test.
  initial begin
    int fault_cycle;
    if ($value$plusargs("spurious_credit=%d", fault_cycle)) begin
      repeat (fault_cycle) @(posedge clk);
      @(negedge clk);
      $display("[cycle %0d] forcing a spurious credit pulse on queue 0 from core 2 to core 1",
               fault_cycle);
      force dut.u_core2.qprev_credit_o[0] = 1'b1;
      @(negedge clk);

      // Hold it low for a cycle before the release, because the simulator
      // keeps a released register at its forced value until its next edge
      force dut.u_core2.qprev_credit_o[0] = 1'b0;
      @(negedge clk);
      release dut.u_core2.qprev_credit_o[0];
    end
  end

  // Take the clock period from the command line
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $display("BENCH FAIL no +period_ns given");
      $finish;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Run the test named on the command line
  initial begin
    string name;
    int seed;
    bct_bench bench;

    if (!$value$plusargs("test=%s", name))
      name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    bench = new(port, name, seed);
    bench.run();
  end

endmodule
