// Cluster top level
module bct_cluster #(
  parameter int NUM_BANKS = 16
) (
  input  logic         clk_i,
  input  logic         rst_ni,
  input  logic         scan_en_i,
  input  logic [15:0]  scan_in_i,
  output logic [15:0]  scan_out_o,

  input  logic [127:0] smp_data_i,
  input  logic         smp_valid_i,
  output logic         smp_ready_o,

  output logic [127:0] res_data_o,
  output logic         res_valid_o,
  input  logic         res_ready_i
);
endmodule
