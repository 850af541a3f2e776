// Shared L1 bank
module bct_bank (
  input  logic        clk_i,
  input  logic        rst_ni,

  input  logic        req_i,
  input  logic        write_i,
  input  logic [3:0]  be_i,
  input  logic [7:0]  row_i,
  input  logic [31:0] wdata_i,
  output logic [31:0] rdata_o
);

  logic        partial;
  logic        merge_q;
  logic [7:0]  merge_row_q;
  logic [3:0]  merge_be_q;
  logic [31:0] merge_data_q;
  logic [31:0] merged;
  logic        sram_ce;
  logic        sram_we;
  logic [7:0]  sram_addr;
  logic [31:0] sram_wdata;

  // Read first for a sub-word store
  // The SRAM has no byte mask, so the word is read here and written back
  // merged in the next cycle, while the arbiter keeps the bank locked.
  assign partial = write_i & ~&be_i;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      merge_q <= 1'b0;
    end else begin
      merge_q <= req_i & partial;
    end
  end

  // Hold the store for the write-back
  always_ff @(posedge clk_i) begin
    merge_row_q <= row_i;
    merge_be_q <= be_i;
    merge_data_q <= wdata_i;
  end

  // Merge the stored bytes into the read word
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      merged[8*k +: 8] = merge_be_q[k] ? merge_data_q[8*k +: 8] : rdata_o[8*k +: 8];
    end
  end

  // Drive the SRAM port
  assign sram_ce = req_i | merge_q;
  assign sram_we = (req_i & write_i & ~partial) | merge_q;
  assign sram_addr = merge_q ? merge_row_q : row_i;
  assign sram_wdata = merge_q ? merged : wdata_i;

  bct_sram_256x32 u_sram (
    .clk_i   (clk_i),
    .ce_i    (sram_ce),
    .we_i    (sram_we),
    .addr_i  (sram_addr),
    .wdata_i (sram_wdata),
    .rdata_o (rdata_o)
  );

endmodule
