// Core instruction decoder
module bct_core_decoder (
  input  logic [31:0] inst_i,

  output logic        legal_o,
  output logic        halt_o,
  output logic        uses_rs1_o,
  output logic        uses_rs2_o,
  output logic        reads_acc_o,
  output logic        writes_rd_o,
  output logic        peek_o,

  output logic        is_branch_o,
  output logic        is_jal_o,
  output logic        is_jalr_o,
  output logic        is_load_o,
  output logic        is_store_o,
  output logic        is_fence_o,
  output logic        is_csr_o,
  output logic        is_mul_o,
  output logic        is_div_o,
  output logic        is_cmplx_o,
  output logic        is_dsq_o,
  output logic        is_sqrt_o,

  output logic        a_pc_o,
  output logic        a_zero_o,
  output logic        a_zimm_o,
  output logic        b_rs2_o,
  output logic        b_four_o,
  output logic [3:0]  alu_op_o,
  output logic [31:0] imm_o,
  output logic        csr_write_o
);

  localparam logic [6:0] OpLui    = 7'b0110111;
  localparam logic [6:0] OpAuipc  = 7'b0010111;
  localparam logic [6:0] OpJal    = 7'b1101111;
  localparam logic [6:0] OpJalr   = 7'b1100111;
  localparam logic [6:0] OpBranch = 7'b1100011;
  localparam logic [6:0] OpLoad   = 7'b0000011;
  localparam logic [6:0] OpStore  = 7'b0100011;
  localparam logic [6:0] OpImm    = 7'b0010011;
  localparam logic [6:0] OpReg    = 7'b0110011;
  localparam logic [6:0] OpFence  = 7'b0001111;
  localparam logic [6:0] OpSystem = 7'b1110011;
  localparam logic [6:0] OpCustom = 7'b0001011;

  logic [6:0]  opcode;
  logic [2:0]  funct3;
  logic [6:0]  funct7;
  logic [4:0]  rs1;
  logic [11:0] csr_addr;
  logic        csr_known;
  logic        csr_writable;
  logic        csr_writes;
  logic [31:0] imm_i;
  logic [31:0] imm_s;
  logic [31:0] imm_b;
  logic [31:0] imm_u;
  logic [31:0] imm_j;

  assign opcode   = inst_i[6:0];
  assign funct3   = inst_i[14:12];
  assign funct7   = inst_i[31:25];
  assign rs1      = inst_i[19:15];
  assign csr_addr = inst_i[31:20];

  // Form the immediates
  assign imm_i = {{20{inst_i[31]}}, inst_i[31:20]};
  assign imm_s = {{20{inst_i[31]}}, inst_i[31:25], inst_i[11:7]};
  assign imm_b = {{19{inst_i[31]}}, inst_i[31], inst_i[7], inst_i[30:25], inst_i[11:8], 1'b0};
  assign imm_u = {inst_i[31:12], 12'd0};
  assign imm_j = {{11{inst_i[31]}}, inst_i[31], inst_i[19:12], inst_i[20], inst_i[30:21], 1'b0};

  // Check the CSR address
  // The stream reader CSRs are 0x7C0 to 0x7CE without every fourth one.
  always_comb begin
    csr_known    = 1'b0;
    csr_writable = 1'b0;
    if (csr_addr == 12'hF14 || csr_addr == 12'hB00 || csr_addr == 12'hB02) begin
      csr_known = 1'b1;
    end
    if (csr_addr[11:4] == 8'h7C && csr_addr[1:0] != 2'b11) begin
      csr_known    = 1'b1;
      csr_writable = 1'b1;
    end
  end

  // Set and clear with x0 or a zero immediate do not write
  assign csr_writes = !funct3[1] || rs1 != 5'd0;

  // Decode the opcode
  always_comb begin
    legal_o     = 1'b0;
    halt_o      = 1'b0;
    uses_rs1_o  = 1'b0;
    uses_rs2_o  = 1'b0;
    reads_acc_o = 1'b0;
    writes_rd_o = 1'b0;
    peek_o      = 1'b0;
    is_branch_o = 1'b0;
    is_jal_o    = 1'b0;
    is_jalr_o   = 1'b0;
    is_load_o   = 1'b0;
    is_store_o  = 1'b0;
    is_fence_o  = 1'b0;
    is_csr_o    = 1'b0;
    is_mul_o    = 1'b0;
    is_div_o    = 1'b0;
    is_cmplx_o  = 1'b0;
    is_dsq_o    = 1'b0;
    is_sqrt_o   = 1'b0;
    a_pc_o      = 1'b0;
    a_zero_o    = 1'b0;
    a_zimm_o    = 1'b0;
    b_rs2_o     = 1'b0;
    b_four_o    = 1'b0;
    alu_op_o    = 4'b0000;
    imm_o       = imm_i;
    csr_write_o = 1'b0;

    if (inst_i[1:0] == 2'b11) begin
      case (opcode)
        OpLui: begin
          legal_o     = 1'b1;
          writes_rd_o = 1'b1;
          a_zero_o    = 1'b1;
          imm_o       = imm_u;
        end

        OpAuipc: begin
          legal_o     = 1'b1;
          writes_rd_o = 1'b1;
          a_pc_o      = 1'b1;
          imm_o       = imm_u;
        end

        OpJal: begin
          legal_o     = 1'b1;
          writes_rd_o = 1'b1;
          is_jal_o    = 1'b1;
          a_pc_o      = 1'b1;
          b_four_o    = 1'b1;
          imm_o       = imm_j;
        end

        OpJalr: begin
          legal_o     = funct3 == 3'b000;
          writes_rd_o = 1'b1;
          uses_rs1_o  = 1'b1;
          is_jalr_o   = 1'b1;
          b_four_o    = 1'b1;
        end

        OpBranch: begin
          legal_o     = funct3 != 3'b010 && funct3 != 3'b011;
          uses_rs1_o  = 1'b1;
          uses_rs2_o  = 1'b1;
          is_branch_o = 1'b1;
          b_rs2_o     = 1'b1;
          imm_o       = imm_b;
        end

        OpLoad: begin
          legal_o     = funct3 != 3'b011 && funct3 != 3'b110 && funct3 != 3'b111;
          writes_rd_o = 1'b1;
          uses_rs1_o  = 1'b1;
          is_load_o   = 1'b1;
        end

        OpStore: begin
          legal_o     = funct3 == 3'b000 || funct3 == 3'b001 || funct3 == 3'b010;
          uses_rs1_o  = 1'b1;
          uses_rs2_o  = 1'b1;
          is_store_o  = 1'b1;
          imm_o       = imm_s;
        end

        OpImm: begin
          if (funct3 == 3'b001) begin
            legal_o = funct7 == 7'b0000000;
          end else if (funct3 == 3'b101) begin
            legal_o = funct7 == 7'b0000000 || funct7 == 7'b0100000;
          end else begin
            legal_o = 1'b1;
          end
          writes_rd_o = 1'b1;
          uses_rs1_o  = 1'b1;
          alu_op_o    = {funct3 == 3'b101 && inst_i[30], funct3};
        end

        OpReg: begin
          writes_rd_o = 1'b1;
          uses_rs1_o  = 1'b1;
          uses_rs2_o  = 1'b1;
          b_rs2_o     = 1'b1;
          alu_op_o    = {inst_i[30], funct3};
          if (funct7 == 7'b0000001) begin
            legal_o  = 1'b1;
            is_mul_o = !funct3[2];
            is_div_o = funct3[2];
          end else if (funct7 == 7'b0100000) begin
            legal_o = funct3 == 3'b000 || funct3 == 3'b101;
          end else begin
            legal_o = funct7 == 7'b0000000;
          end
        end

        OpFence: begin
          legal_o    = funct3 == 3'b000 || funct3 == 3'b001;
          is_fence_o = funct3 == 3'b000;
        end

        OpSystem: begin
          if (funct3 == 3'b000) begin
            legal_o = inst_i[31:21] == 11'd0 && inst_i[19:7] == 13'd0;
            halt_o  = 1'b1;
          end else if (funct3 != 3'b100) begin
            legal_o     = csr_known && (csr_writable || !csr_writes);
            writes_rd_o = 1'b1;
            uses_rs1_o  = !funct3[2];
            a_zimm_o    = funct3[2];
            is_csr_o    = 1'b1;
            csr_write_o = csr_writes;
          end
        end

        OpCustom: begin
          legal_o     = funct7[6:1] == 6'd0 && !funct3[2];
          writes_rd_o = 1'b1;
          uses_rs1_o  = 1'b1;
          uses_rs2_o  = funct3 != 3'b011;
          peek_o      = !funct7[0];
          is_cmplx_o  = !funct3[1];
          reads_acc_o = funct3 == 3'b001;
          is_dsq_o    = funct3[1];
          is_sqrt_o   = funct3 == 3'b011;
          if (funct3 == 3'b011 && inst_i[24:20] != 5'd0) begin
            legal_o = 1'b0;
          end
        end

        default: begin
          legal_o = 1'b0;
        end
      endcase
    end
  end

endmodule
