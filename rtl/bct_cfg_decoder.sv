// Configuration packet decoder
module bct_cfg_decoder (
  input  logic          clk_i,
  input  logic          rst_ni,

  input  logic          cmd_valid_i,
  input  logic          cmd_first_i,
  input  logic [127:0]  cmd_data_i,
  output logic          cmd_ready_o,

  output logic [7:0]    prog_we_o,
  output logic [7:0]    prog_addr_o,
  output logic [31:0]   prog_data_o,

  output logic [7:0]    cfg_valid_o,
  output logic [3:0]    cfg_addr_o,
  output logic [255:0]  cfg_data_o,
  input  logic [7:0]    running_i,

  output logic          topo_valid_o,
  output logic          topo_two_rings_o,
  input  logic          qlink_empty_i,

  output logic          dsc_valid_o,
  output logic          dsc_status_o,
  output logic [9:0]    dsc_first_o,
  output logic [10:0]   dsc_count_o,
  input  logic          dsc_ready_i
);
endmodule
