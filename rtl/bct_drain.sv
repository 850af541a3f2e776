// Result stream drain
module bct_drain (
  input  logic         clk_i,
  input  logic         rst_ni,

  input  logic         core_dsc_valid_i,
  input  logic [9:0]   core_dsc_first_i,
  input  logic [10:0]  core_dsc_count_i,
  output logic         core_dsc_ready_o,

  input  logic         pkt_dsc_valid_i,
  input  logic         pkt_dsc_status_i,
  input  logic [9:0]   pkt_dsc_first_i,
  input  logic [10:0]  pkt_dsc_count_i,
  output logic         pkt_dsc_ready_o,

  output logic [2:0]   free_slots_o,
  output logic [31:0]  beats_done_o,

  input  logic [7:0]   running_i,
  input  logic [7:0]   error_i,
  input  logic [31:0]  rejects_i,
  input  logic [31:0]  accepts_i,

  output logic         drn_valid_o,
  output logic [9:0]   drn_beat_o,
  output logic [3:0]   drn_lanes_o,
  input  logic [3:0]   drn_grant_i,
  input  logic [3:0]   drn_rsp_valid_i,
  input  logic [127:0] drn_rsp_data_i,

  output logic [127:0] res_data_o,
  output logic         res_valid_o,
  input  logic         res_ready_i
);
endmodule
