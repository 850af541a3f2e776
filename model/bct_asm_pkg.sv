// Assembler and packet builders
package bct_asm_pkg;

  typedef logic [31:0]  word_t;
  typedef logic [127:0] beat_t;
  typedef word_t        word_q_t[$];
  typedef beat_t        beat_q_t[$];

  localparam word_t SYNC_WORD  = 32'h4C42_4354;
  localparam word_t CHECK_SALT = 32'hA5A5_A5A5;

  localparam int PKT_DATA     = 1;
  localparam int PKT_PROGRAM  = 2;
  localparam int PKT_TOPOLOGY = 3;
  localparam int PKT_START    = 4;
  localparam int PKT_DRAIN    = 5;
  localparam int PKT_STATUS   = 6;

  localparam int CSR_MCYCLE     = 'hB00;
  localparam int CSR_MINSTRET   = 'hB02;
  localparam int CSR_MHARTID    = 'hF14;
  localparam int CSR_SR0_BASE   = 'h7C0;
  localparam int CSR_SR0_STRIDE = 'h7C1;
  localparam int CSR_SR0_COUNT  = 'h7C2;

  localparam int REG_DRAIN      = 'h4000;
  localparam int REG_STATUS     = 'h4004;
  localparam int REG_DRAIN_DONE = 'h4008;
  localparam int REG_REJECTS    = 'h400C;

  // Base formats
  function automatic word_t enc_r(logic [6:0] funct7, int rs2, int rs1, logic [2:0] funct3, int rd, logic [6:0] opcode);
    return {funct7, rs2[4:0], rs1[4:0], funct3, rd[4:0], opcode};
  endfunction

  function automatic word_t enc_i(int imm, int rs1, logic [2:0] funct3, int rd, logic [6:0] opcode);
    return {imm[11:0], rs1[4:0], funct3, rd[4:0], opcode};
  endfunction

  function automatic word_t enc_s(int imm, int rs2, int rs1, logic [2:0] funct3, logic [6:0] opcode);
    return {imm[11:5], rs2[4:0], rs1[4:0], funct3, imm[4:0], opcode};
  endfunction

  function automatic word_t enc_b(int offset, int rs2, int rs1, logic [2:0] funct3);
    return {offset[12], offset[10:5], rs2[4:0], rs1[4:0], funct3, offset[4:1], offset[11], 7'b1100011};
  endfunction

  function automatic word_t enc_u(int imm20, int rd, logic [6:0] opcode);
    return {imm20[19:0], rd[4:0], opcode};
  endfunction

  function automatic word_t enc_j(int offset, int rd);
    return {offset[20], offset[10:1], offset[11], offset[19:12], rd[4:0], 7'b1101111};
  endfunction

  // Upper immediates and jumps
  function automatic word_t rv_lui(int rd, int imm20);    return enc_u(imm20, rd, 7'b0110111); endfunction
  function automatic word_t rv_auipc(int rd, int imm20);  return enc_u(imm20, rd, 7'b0010111); endfunction
  function automatic word_t rv_jal(int rd, int offset);   return enc_j(offset, rd); endfunction
  function automatic word_t rv_jalr(int rd, int rs1, int imm); return enc_i(imm, rs1, 3'd0, rd, 7'b1100111); endfunction

  // Branches
  function automatic word_t rv_beq(int rs1, int rs2, int offset);  return enc_b(offset, rs2, rs1, 3'd0); endfunction
  function automatic word_t rv_bne(int rs1, int rs2, int offset);  return enc_b(offset, rs2, rs1, 3'd1); endfunction
  function automatic word_t rv_blt(int rs1, int rs2, int offset);  return enc_b(offset, rs2, rs1, 3'd4); endfunction
  function automatic word_t rv_bge(int rs1, int rs2, int offset);  return enc_b(offset, rs2, rs1, 3'd5); endfunction
  function automatic word_t rv_bltu(int rs1, int rs2, int offset); return enc_b(offset, rs2, rs1, 3'd6); endfunction
  function automatic word_t rv_bgeu(int rs1, int rs2, int offset); return enc_b(offset, rs2, rs1, 3'd7); endfunction

  // Loads and stores
  function automatic word_t rv_lb(int rd, int rs1, int imm);  return enc_i(imm, rs1, 3'd0, rd, 7'b0000011); endfunction
  function automatic word_t rv_lh(int rd, int rs1, int imm);  return enc_i(imm, rs1, 3'd1, rd, 7'b0000011); endfunction
  function automatic word_t rv_lw(int rd, int rs1, int imm);  return enc_i(imm, rs1, 3'd2, rd, 7'b0000011); endfunction
  function automatic word_t rv_lbu(int rd, int rs1, int imm); return enc_i(imm, rs1, 3'd4, rd, 7'b0000011); endfunction
  function automatic word_t rv_lhu(int rd, int rs1, int imm); return enc_i(imm, rs1, 3'd5, rd, 7'b0000011); endfunction
  function automatic word_t rv_sb(int rs2, int rs1, int imm); return enc_s(imm, rs2, rs1, 3'd0, 7'b0100011); endfunction
  function automatic word_t rv_sh(int rs2, int rs1, int imm); return enc_s(imm, rs2, rs1, 3'd1, 7'b0100011); endfunction
  function automatic word_t rv_sw(int rs2, int rs1, int imm); return enc_s(imm, rs2, rs1, 3'd2, 7'b0100011); endfunction

  // Immediate arithmetic
  function automatic word_t rv_addi(int rd, int rs1, int imm);  return enc_i(imm, rs1, 3'd0, rd, 7'b0010011); endfunction
  function automatic word_t rv_slti(int rd, int rs1, int imm);  return enc_i(imm, rs1, 3'd2, rd, 7'b0010011); endfunction
  function automatic word_t rv_sltiu(int rd, int rs1, int imm); return enc_i(imm, rs1, 3'd3, rd, 7'b0010011); endfunction
  function automatic word_t rv_xori(int rd, int rs1, int imm);  return enc_i(imm, rs1, 3'd4, rd, 7'b0010011); endfunction
  function automatic word_t rv_ori(int rd, int rs1, int imm);   return enc_i(imm, rs1, 3'd6, rd, 7'b0010011); endfunction
  function automatic word_t rv_andi(int rd, int rs1, int imm);  return enc_i(imm, rs1, 3'd7, rd, 7'b0010011); endfunction
  function automatic word_t rv_slli(int rd, int rs1, int shamt); return enc_r(7'd0, shamt, rs1, 3'd1, rd, 7'b0010011); endfunction
  function automatic word_t rv_srli(int rd, int rs1, int shamt); return enc_r(7'd0, shamt, rs1, 3'd5, rd, 7'b0010011); endfunction
  function automatic word_t rv_srai(int rd, int rs1, int shamt); return enc_r(7'b0100000, shamt, rs1, 3'd5, rd, 7'b0010011); endfunction

  // Register arithmetic
  function automatic word_t rv_add(int rd, int rs1, int rs2);  return enc_r(7'd0, rs2, rs1, 3'd0, rd, 7'b0110011); endfunction
  function automatic word_t rv_sub(int rd, int rs1, int rs2);  return enc_r(7'b0100000, rs2, rs1, 3'd0, rd, 7'b0110011); endfunction
  function automatic word_t rv_sll(int rd, int rs1, int rs2);  return enc_r(7'd0, rs2, rs1, 3'd1, rd, 7'b0110011); endfunction
  function automatic word_t rv_slt(int rd, int rs1, int rs2);  return enc_r(7'd0, rs2, rs1, 3'd2, rd, 7'b0110011); endfunction
  function automatic word_t rv_sltu(int rd, int rs1, int rs2); return enc_r(7'd0, rs2, rs1, 3'd3, rd, 7'b0110011); endfunction
  function automatic word_t rv_xor(int rd, int rs1, int rs2);  return enc_r(7'd0, rs2, rs1, 3'd4, rd, 7'b0110011); endfunction
  function automatic word_t rv_srl(int rd, int rs1, int rs2);  return enc_r(7'd0, rs2, rs1, 3'd5, rd, 7'b0110011); endfunction
  function automatic word_t rv_sra(int rd, int rs1, int rs2);  return enc_r(7'b0100000, rs2, rs1, 3'd5, rd, 7'b0110011); endfunction
  function automatic word_t rv_or(int rd, int rs1, int rs2);   return enc_r(7'd0, rs2, rs1, 3'd6, rd, 7'b0110011); endfunction
  function automatic word_t rv_and(int rd, int rs1, int rs2);  return enc_r(7'd0, rs2, rs1, 3'd7, rd, 7'b0110011); endfunction

  // Multiply and divide
  function automatic word_t rv_mul(int rd, int rs1, int rs2);    return enc_r(7'd1, rs2, rs1, 3'd0, rd, 7'b0110011); endfunction
  function automatic word_t rv_mulh(int rd, int rs1, int rs2);   return enc_r(7'd1, rs2, rs1, 3'd1, rd, 7'b0110011); endfunction
  function automatic word_t rv_mulhsu(int rd, int rs1, int rs2); return enc_r(7'd1, rs2, rs1, 3'd2, rd, 7'b0110011); endfunction
  function automatic word_t rv_mulhu(int rd, int rs1, int rs2);  return enc_r(7'd1, rs2, rs1, 3'd3, rd, 7'b0110011); endfunction
  function automatic word_t rv_div(int rd, int rs1, int rs2);    return enc_r(7'd1, rs2, rs1, 3'd4, rd, 7'b0110011); endfunction
  function automatic word_t rv_divu(int rd, int rs1, int rs2);   return enc_r(7'd1, rs2, rs1, 3'd5, rd, 7'b0110011); endfunction
  function automatic word_t rv_rem(int rd, int rs1, int rs2);    return enc_r(7'd1, rs2, rs1, 3'd6, rd, 7'b0110011); endfunction
  function automatic word_t rv_remu(int rd, int rs1, int rs2);   return enc_r(7'd1, rs2, rs1, 3'd7, rd, 7'b0110011); endfunction

  // System
  function automatic word_t rv_fence();   return 32'h0FF0_000F; endfunction
  function automatic word_t rv_fence_i(); return 32'h0000_100F; endfunction
  function automatic word_t rv_ecall();   return 32'h0000_0073; endfunction
  function automatic word_t rv_ebreak();  return 32'h0010_0073; endfunction

  // Control and status registers
  function automatic word_t rv_csrrw(int rd, int csr, int rs1);   return enc_i(csr, rs1, 3'd1, rd, 7'b1110011); endfunction
  function automatic word_t rv_csrrs(int rd, int csr, int rs1);   return enc_i(csr, rs1, 3'd2, rd, 7'b1110011); endfunction
  function automatic word_t rv_csrrc(int rd, int csr, int rs1);   return enc_i(csr, rs1, 3'd3, rd, 7'b1110011); endfunction
  function automatic word_t rv_csrrwi(int rd, int csr, int uimm); return enc_i(csr, uimm, 3'd5, rd, 7'b1110011); endfunction
  function automatic word_t rv_csrrsi(int rd, int csr, int uimm); return enc_i(csr, uimm, 3'd6, rd, 7'b1110011); endfunction
  function automatic word_t rv_csrrci(int rd, int csr, int uimm); return enc_i(csr, uimm, 3'd7, rd, 7'b1110011); endfunction

  // Custom instructions
  function automatic word_t rv_cmul(int rd, int rs1, int rs2, int pop);  return enc_r(7'(pop & 1), rs2, rs1, 3'd0, rd, 7'b0001011); endfunction
  function automatic word_t rv_cmac(int rd, int rs1, int rs2, int pop);  return enc_r(7'(pop & 1), rs2, rs1, 3'd1, rd, 7'b0001011); endfunction
  function automatic word_t rv_fdiv(int rd, int rs1, int rs2, int pop);  return enc_r(7'(pop & 1), rs2, rs1, 3'd2, rd, 7'b0001011); endfunction
  function automatic word_t rv_fsqrt(int rd, int rs1, int pop);          return enc_r(7'(pop & 1), 0, rs1, 3'd3, rd, 7'b0001011); endfunction

  // Common pseudo-instructions
  function automatic word_t rv_nop();                 return rv_addi(0, 0, 0); endfunction
  function automatic word_t rv_mv(int rd, int rs1);   return rv_addi(rd, rs1, 0); endfunction
  function automatic word_t rv_j(int offset);         return rv_jal(0, offset); endfunction
  function automatic word_t rv_csrr(int rd, int csr); return rv_csrrs(rd, csr, 0); endfunction
  function automatic word_t rv_csrw(int csr, int rs1); return rv_csrrw(0, csr, rs1); endfunction

  // Load a 32-bit constant in one or two instructions
  function automatic word_q_t rv_li(int rd, int value);
    int upper;
    word_q_t code;
    if (value >= -2048 && value < 2048) begin
      code.push_back(rv_addi(rd, 0, value));
      return code;
    end
    upper = (value + 32'h800) >>> 12;
    code.push_back(rv_lui(rd, upper));
    if (value[11:0] != 0)
      code.push_back(rv_addi(rd, rd, {{20{value[11]}}, value[11:0]}));
    return code;
  endfunction

  // Header beat
  function automatic beat_t pkt_header(int kind, int mask, int length, int address, int argument);
    word_t word1;
    word_t word2;
    word1 = {length[15:0], mask[7:0], 4'b0000, kind[3:0]};
    word2 = {argument[15:0], address[15:0]};
    return {word1 ^ word2 ^ CHECK_SALT, word2, word1, SYNC_WORD};
  endfunction

  // Pack words four to a beat, word 0 lowest
  function automatic beat_q_t words_to_beats(word_q_t words, word_t fill = '0);
    beat_q_t beats;
    beat_t beat;
    for (int i = 0; i < words.size(); i += 4) begin
      for (int k = 0; k < 4; k++)
        beat[32*k +: 32] = (i + k < words.size()) ? words[i + k] : fill;
      beats.push_back(beat);
    end
    return beats;
  endfunction

  // DATA to L1 from beat index address
  function automatic beat_q_t pkt_data(int address, beat_q_t payload);
    beat_q_t packet;
    packet.push_back(pkt_header(PKT_DATA, 0, payload.size(), address, 0));
    foreach (payload[i])
      packet.push_back(payload[i]);
    return packet;
  endfunction

  function automatic beat_q_t pkt_data_words(int address, word_q_t words);
    return pkt_data(address, words_to_beats(words));
  endfunction

  // PROGRAM to the IMEMs of the masked cores
  // A short last beat is filled with all-zero words, which are illegal, so a
  // program that runs past its end halts with an error.
  function automatic beat_q_t pkt_program(int mask, int address, word_q_t code);
    beat_q_t payload;
    beat_q_t packet;
    payload = words_to_beats(code);
    packet.push_back(pkt_header(PKT_PROGRAM, mask, payload.size(), address, 0));
    foreach (payload[i])
      packet.push_back(payload[i]);
    return packet;
  endfunction

  // TOPOLOGY with byte c of core_config and of closed_links for core c
  function automatic beat_q_t pkt_topology(int two_rings, logic [63:0] core_config,
                                           logic [63:0] closed_links = '0);
    beat_q_t packet;
    packet.push_back(pkt_header(PKT_TOPOLOGY, 0, 1, 0, two_rings & 1));
    packet.push_back({closed_links, core_config});
    return packet;
  endfunction

  function automatic beat_q_t pkt_start(int mask, int address);
    beat_q_t packet;
    packet.push_back(pkt_header(PKT_START, mask, 0, address, 0));
    return packet;
  endfunction

  function automatic beat_q_t pkt_drain(int address, int length);
    beat_q_t packet;
    packet.push_back(pkt_header(PKT_DRAIN, 0, length, address, 0));
    return packet;
  endfunction

  function automatic beat_q_t pkt_status();
    beat_q_t packet;
    packet.push_back(pkt_header(PKT_STATUS, 0, 0, 0, 0));
    return packet;
  endfunction

  // Complex word from real and imaginary halves
  function automatic word_t cpack(int re, int im);
    return {im[15:0], re[15:0]};
  endfunction

endpackage
