// Core complex partition
module bct_complex (
  input  logic         clk_i,
  input  logic         rst_ni,
  input  logic         scan_en_i,
  input  logic [1:0]   scan_in_i,
  output logic [1:0]   scan_out_o,

  input  logic [2:0]   core_id_i,

  input  logic         cfg_valid_i,
  input  logic [3:0]   cfg_addr_i,
  input  logic [31:0]  cfg_data_i,
  output logic         sts_running_o,
  output logic         sts_error_o,

  output logic         imem_req_o,
  output logic [7:0]   imem_addr_o,
  input  logic [31:0]  imem_rdata_i,

  output logic         lsu_req_valid_o,
  output logic [15:0]  lsu_req_addr_o,
  output logic         lsu_req_write_o,
  output logic [3:0]   lsu_req_be_o,
  output logic [31:0]  lsu_req_wdata_o,
  input  logic         lsu_req_credit_i,
  input  logic         lsu_rsp_valid_i,
  input  logic [31:0]  lsu_rsp_rdata_i,

  output logic         dsq_req_valid_o,
  output logic         dsq_req_sqrt_o,
  output logic [31:0]  dsq_req_a_o,
  output logic [31:0]  dsq_req_b_o,
  input  logic         dsq_rsp_valid_i,
  input  logic [31:0]  dsq_rsp_result_i,

  output logic [3:0]   qnext_valid_o,
  output logic [127:0] qnext_data_o,
  input  logic [3:0]   qnext_credit_i,

  input  logic [3:0]   qprev_valid_i,
  input  logic [127:0] qprev_data_i,
  output logic [3:0]   qprev_credit_o
);
endmodule
