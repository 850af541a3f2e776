// Instruction memory
module bct_imem (
  input  logic        clk_i,

  input  logic        fetch_req_i,
  input  logic [7:0]  fetch_addr_i,
  output logic [31:0] fetch_rdata_o,

  input  logic        prog_we_i,
  input  logic [7:0]  prog_addr_i,
  input  logic [31:0] prog_data_i
);

  logic       sram_ce;
  logic [7:0] sram_addr;

  // Let a program load win over fetch
  assign sram_ce = prog_we_i | fetch_req_i;
  assign sram_addr = prog_we_i ? prog_addr_i : fetch_addr_i;

  bct_sram_256x32 u_sram (
    .clk_i   (clk_i),
    .ce_i    (sram_ce),
    .we_i    (prog_we_i),
    .addr_i  (sram_addr),
    .wdata_i (prog_data_i),
    .rdata_o (fetch_rdata_o)
  );

endmodule
