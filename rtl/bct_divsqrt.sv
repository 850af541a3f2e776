// Binary32 divide and square root, shared by one quad
module bct_divsqrt (
  input  logic         clk_i,
  input  logic         rst_ni,

  input  logic [3:0]   req_valid_i,
  input  logic [3:0]   req_sqrt_i,
  input  logic [127:0] req_a_i,
  input  logic [127:0] req_b_i,

  output logic [3:0]   rsp_valid_o,
  output logic [31:0]  rsp_result_o
);
endmodule
