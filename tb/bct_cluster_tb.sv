// Cluster testbench
module bct_cluster_tb;
  initial begin
    $display("BENCH FAIL");
    $finish;
  end
endmodule
