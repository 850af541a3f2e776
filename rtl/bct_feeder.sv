// Sample stream feeder
module bct_feeder (
  input  logic         clk_i,
  input  logic         rst_ni,

  input  logic [127:0] smp_data_i,
  input  logic         smp_valid_i,
  output logic         smp_ready_o,

  output logic         fdr_valid_o,
  output logic [9:0]   fdr_beat_o,
  output logic [3:0]   fdr_lanes_o,
  output logic [127:0] fdr_data_o,
  input  logic [3:0]   fdr_grant_i,

  output logic         cmd_valid_o,
  output logic         cmd_first_o,
  output logic [127:0] cmd_data_o,
  input  logic         cmd_ready_i,

  output logic [31:0]  rejects_o,
  output logic [31:0]  accepts_o
);
endmodule
