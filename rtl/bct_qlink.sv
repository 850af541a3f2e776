// Queue links between quads
module bct_qlink (
  input  logic         clk_i,
  input  logic         rst_ni,

  input  logic         topo_valid_i,
  input  logic         topo_two_rings_i,
  output logic         empty_o,

  input  logic [3:0]   c3_valid_i,
  input  logic [127:0] c3_data_i,
  output logic [3:0]   c3_credit_o,

  input  logic [3:0]   c7_valid_i,
  input  logic [127:0] c7_data_i,
  output logic [3:0]   c7_credit_o,

  output logic [3:0]   c0_valid_o,
  output logic [127:0] c0_data_o,
  input  logic [3:0]   c0_credit_i,

  output logic [3:0]   c4_valid_o,
  output logic [127:0] c4_data_o,
  input  logic [3:0]   c4_credit_i
);
endmodule
