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
