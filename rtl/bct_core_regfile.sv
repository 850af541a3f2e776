// Core register file
module bct_core_regfile (
  input  logic        clk_i,

  input  logic [4:0]  rs1_addr_i,
  input  logic [4:0]  rs2_addr_i,
  input  logic [4:0]  rs3_addr_i,
  output logic [31:0] rs1_data_o,
  output logic [31:0] rs2_data_o,
  output logic [31:0] rs3_data_o,

  input  logic        wb_we_i,
  input  logic [4:0]  wb_addr_i,
  input  logic [31:0] wb_data_i,

  input  logic        late_we_i,
  input  logic [4:0]  late_addr_i,
  input  logic [31:0] late_data_i
);

  logic [31:0] regs_q [1:31];

  // Write both ports
  // The scoreboard keeps the two ports off one register in one cycle.
  always_ff @(posedge clk_i) begin
    for (int i = 1; i < 32; i++) begin
      if (late_we_i && late_addr_i == 5'(i)) begin
        regs_q[i] <= late_data_i;
      end else if (wb_we_i && wb_addr_i == 5'(i)) begin
        regs_q[i] <= wb_data_i;
      end
    end
  end

  // Read three ports, with x0 as zero
  always_comb begin
    rs1_data_o = 32'd0;
    rs2_data_o = 32'd0;
    rs3_data_o = 32'd0;
    for (int i = 1; i < 32; i++) begin
      if (rs1_addr_i == 5'(i)) begin
        rs1_data_o = regs_q[i];
      end
      if (rs2_addr_i == 5'(i)) begin
        rs2_data_o = regs_q[i];
      end
      if (rs3_addr_i == 5'(i)) begin
        rs3_data_o = regs_q[i];
      end
    end
  end

endmodule
