// Beamforming workload
package bct_kernels_pkg;
  import bct_asm_pkg::*;

  localparam int BEAM_BLOCK_SUBCARRIERS = 16;
  localparam int BEAM_BLOCKS = 8;
  localparam int BEAM_SUBCARRIERS = BEAM_BLOCK_SUBCARRIERS * BEAM_BLOCKS;

  // L1 layout in beats. The program toggles between the two sample buffers
  // and wraps the result region with single xori and andi instructions, so
  // the result region starts at beat 0 and the buffers differ in one bit.
  localparam int RESULT_BEAT = 0;
  localparam int SAMPLE_BEAT = 128;
  localparam int BUFFER_STRIDE = 64;
  localparam int BLOCK_BEATS = 2 * BEAM_BLOCK_SUBCARRIERS;
  localparam int WEIGHT_BEAT = 256;
  localparam int SCRATCH_BEAT = 288;
  localparam int FILLER_BEAT = 896;
  localparam int FILLER_LENGTH = 32;
  localparam int FILLER_SLOTS = 4;

  // Block k uses buffer k % 2, whose flag beat follows its samples
  function automatic int sample_beat(int block);
    return SAMPLE_BEAT + (block % 2) * BUFFER_STRIDE;
  endfunction

  function automatic int flag_beat(int block);
    return sample_beat(block) + BLOCK_BEATS;
  endfunction

  function automatic int weight_beat();
    return WEIGHT_BEAT;
  endfunction

  function automatic int scratch_beat();
    return SCRATCH_BEAT;
  endfunction

  // One beat per core and loop pass, two loop passes per pair of subcarriers
  function automatic int beam_block_result_beats();
    return 8 * BEAM_BLOCK_SUBCARRIERS / 2;
  endfunction

  function automatic int beam_result_beats();
    return BEAM_BLOCKS * beam_block_result_beats();
  endfunction

  // The result region holds two blocks and is reused circularly
  function automatic int result_region_beats();
    return 2 * beam_block_result_beats();
  endfunction

  // L1 beat of result beat index, counted in drain order from the START
  function automatic int result_beat(int index);
    return RESULT_BEAT + index % result_region_beats();
  endfunction

  function automatic int beam_cmacs();
    return 16 * 8 * BEAM_SUBCARRIERS;
  endfunction

  // Stateless hash for test data
  function automatic word_t mix(int seed, int index);
    word_t x;
    x = word_t'(seed) * 32'h9E37_79B9 + word_t'(index) * 32'h85EB_CA6B + 32'h27D4_EB2F;
    x ^= x >> 16;
    x *= 32'h7FEB_352D;
    x ^= x >> 15;
    x *= 32'h846C_A68B;
    x ^= x >> 16;
    return x;
  endfunction

  // Sample x[s][a], one in sixteen at full scale so that some beams saturate
  function automatic word_t beam_sample(int seed, int subcarrier, int antenna);
    word_t h;
    h = mix(seed, 8 * subcarrier + antenna);
    if (h[31:28] == 0)
      return {h[27:12], h[15:0]};
    return {{3{h[25]}}, h[25:13], {3{h[12]}}, h[12:0]};
  endfunction

  // Weight W[b][a]
  function automatic word_t beam_weight(int seed, int beam, int antenna);
    word_t h;
    h = mix(seed ^ 32'h5A5A_0F0F, 8 * beam + antenna);
    return {{2{h[29]}}, h[29:16], {2{h[13]}}, h[13:0]};
  endfunction

  // Complex multiply-accumulate written out per half, apart from the model
  function automatic int round_half(longint value);
    longint rounded;
    rounded = (value + 64'sd16384) >>> 15;
    if (rounded > 32767)
      return 32767;
    if (rounded < -32768)
      return -32768;
    return int'(rounded);
  endfunction

  function automatic word_t beam_mac(word_t acc, word_t x, word_t w);
    longint xr, xi, wr, wi, ar, ai;
    int yr, yi;
    xr = longint'($signed(x[15:0]));
    xi = longint'($signed(x[31:16]));
    wr = longint'($signed(w[15:0]));
    wi = longint'($signed(w[31:16]));
    ar = longint'($signed(acc[15:0]));
    ai = longint'($signed(acc[31:16]));
    yr = round_half(xr * wr - xi * wi + ar * 32768);
    yi = round_half(xr * wi + xi * wr + ai * 32768);
    return {yi[15:0], yr[15:0]};
  endfunction

  function automatic word_t beam_output(int seed, int beam, int subcarrier);
    word_t acc;
    acc = '0;
    for (int a = 0; a < 8; a++)
      acc = beam_mac(acc, beam_sample(seed, subcarrier, a), beam_weight(seed, beam, a));
    return acc;
  endfunction

  // Even antennas arrive on queue 0 (x28) and odd ones on queue 2 (x30)
  function automatic int sample_reg(int antenna);
    return antenna % 2 == 0 ? 28 : 30;
  endfunction

  // Loop passes
  localparam int PASS_OPENING = 0;
  localparam int PASS_PLAIN = 1;
  localparam int PASS_BLOCK_FIRST = 2;
  localparam int PASS_BLOCK_LAST = 3;

  // Two subcarriers for beams 2c and 2c+1. Registers x1 to x4 hold the
  // sums, x5 and x6 the result pointer and the pointer of the block's last
  // pass, x7 the descriptor, x8 to x23 the weights, x24 the descriptor
  // target, x25 the flag, x26 the next sample buffer and x31 the next flag
  // value. Core 0 switches its readers in the last pass of a block, and the
  // caller patches the flag check at poll_at once the retry loop is placed.
  function automatic void beam_pass(ref word_q_t code, input int kind, ref int poll_at);
    int skip_at;
    int last_at;
    for (int a = 0; a < 8; a++) begin
      code.push_back(a == 0 ? rv_cmul(1, 28, 8, 0) : rv_cmac(1, sample_reg(a), 8 + a, 0));
      code.push_back(a == 0 ? rv_cmul(2, 28, 16, 1) : rv_cmac(2, sample_reg(a), 16 + a, 1));
    end

    // Hold the second subcarrier's samples until the previous pass's stores
    // are granted, so that core 7 drains that pass only after they landed
    code.push_back(rv_fence());
    if (kind == PASS_BLOCK_LAST)
      code.push_back(rv_lw(25, 26, 16 * BLOCK_BEATS));

    // Store the first subcarrier between the second one's products
    for (int a = 0; a < 8; a++) begin
      code.push_back(a == 0 ? rv_cmul(3, 28, 8, 0) : rv_cmac(3, sample_reg(a), 8 + a, 0));
      code.push_back(a == 0 ? rv_cmul(4, 28, 16, 1) : rv_cmac(4, sample_reg(a), 16 + a, 1));
      if (a == 0)
        code.push_back(rv_sw(1, 5, 0));
      if (a == 1)
        code.push_back(rv_sw(2, 5, 4));
    end

    // Point core 0's readers at the next block once its flag is set, unless
    // this block is the last. Both readers have issued their last load,
    // because core 0 has popped it.
    if (kind == PASS_BLOCK_LAST) begin
      skip_at = code.size();
      code.push_back(rv_nop());
      code.push_back(rv_addi(1, 31, -(BEAM_BLOCKS + 1)));
      last_at = code.size();
      code.push_back(rv_nop());
      poll_at = code.size();
      code.push_back(rv_nop());
      start_readers(code, 1);
      code[skip_at] = rv_bne(27, 0, 4 * (code.size() - skip_at));
      code[last_at] = rv_beq(1, 0, 4 * (code.size() - last_at));
    end
    code.push_back(rv_sw(3, 5, 8));
    code.push_back(rv_addi(5, 5, 128));
    code.push_back(rv_sw(4, 5, 12 - 128));

    // Drain the previous pass, wrapping at the end of the result region
    if (kind != PASS_OPENING) begin
      code.push_back(rv_sw(7, 24, 0));
      code.push_back(rv_addi(7, 7, 8));
      if (kind == PASS_BLOCK_FIRST)
        code.push_back(rv_andi(7, 7, ~result_region_beats()));
    end
  endfunction

  function automatic void append(ref word_q_t code, input word_q_t more);
    foreach (more[i])
      code.push_back(more[i]);
  endfunction

  // Start the readers of queues 0 and 2 on the buffer in x26, then point x26
  // at the other buffer
  function automatic void start_readers(ref word_q_t code, input int scratch);
    code.push_back(rv_csrw(CSR_SR0_BASE, 26));
    code.push_back(rv_addi(scratch, 26, 4));
    code.push_back(rv_csrw(CSR_SR0_BASE + 8, scratch));
    code.push_back(rv_addi(scratch, 0, 4 * BEAM_BLOCK_SUBCARRIERS));
    code.push_back(rv_csrw(CSR_SR0_COUNT, scratch));
    code.push_back(rv_csrw(CSR_SR0_COUNT + 8, scratch));
    code.push_back(rv_xori(26, 26, 16 * BUFFER_STRIDE));
  endfunction

  // Program of every core, whose number selects its beams
  function automatic word_q_t beam_program();
    word_q_t code;
    int skip_at;
    int first_at;
    int inner_at;
    int poll_at;
    int core0_at;
    int core7_at;
    int repoll_at;
    code.push_back(rv_csrr(27, CSR_MHARTID));
    append(code, rv_li(26, 16 * sample_beat(0)));
    code.push_back(rv_addi(31, 0, 1));

    // Start the readers of core 0 on block 0, even antennas on queue 0 and
    // odd ones on queue 2, once the block's flag is set
    skip_at = code.size();
    code.push_back(rv_nop());
    code.push_back(rv_addi(25, 0, 8));
    code.push_back(rv_csrw(CSR_SR0_STRIDE, 25));
    code.push_back(rv_csrw(CSR_SR0_STRIDE + 8, 25));
    code.push_back(rv_lw(25, 26, 16 * BLOCK_BEATS));
    code.push_back(rv_bne(25, 31, -4));
    start_readers(code, 25);
    code[skip_at] = rv_bne(27, 0, 4 * (code.size() - skip_at));
    code.push_back(rv_addi(31, 31, 1));

    // Load the sixteen weights of beams 2c and 2c+1
    append(code, rv_li(25, 16 * weight_beat()));
    code.push_back(rv_slli(24, 27, 6));
    code.push_back(rv_add(25, 25, 24));
    for (int a = 0; a < 8; a++)
      code.push_back(rv_lw(8 + a, 25, 4 * a));
    for (int a = 0; a < 8; a++)
      code.push_back(rv_lw(16 + a, 25, 32 + 4 * a));

    // Set the result pointer, the pointer of the last pass and the first descriptor
    code.push_back(rv_slli(5, 27, 4));
    code.push_back(rv_addi(6, 5, 128 * (BEAM_BLOCK_SUBCARRIERS / 2 - 1)));
    append(code, rv_li(7, RESULT_BEAT | (8 << 16)));

    // Point the descriptor store at DRAIN on core 7 and at scratch elsewhere
    append(code, rv_li(24, 16 * scratch_beat()));
    code.push_back(rv_slli(25, 27, 2));
    code.push_back(rv_add(24, 24, 25));
    code.push_back(rv_addi(25, 27, -7));
    code.push_back(rv_bne(25, 0, 8));
    code.push_back(rv_lui(24, REG_DRAIN >> 12));

    // Run the first pass without a descriptor
    beam_pass(code, PASS_OPENING, poll_at);
    code.push_back(rv_nop());
    first_at = code.size();
    beam_pass(code, PASS_BLOCK_FIRST, poll_at);
    inner_at = code.size();
    code[first_at - 1] = rv_j(4 * (inner_at - (first_at - 1)));
    beam_pass(code, PASS_PLAIN, poll_at);
    code.push_back(rv_bne(5, 6, 4 * (inner_at - code.size())));
    beam_pass(code, PASS_BLOCK_LAST, poll_at);

    // Move to the other result half and loop over the blocks
    code.push_back(rv_andi(5, 5, 16 * result_region_beats() - 1));
    code.push_back(rv_addi(6, 5, 128 * (BEAM_BLOCK_SUBCARRIERS / 2 - 1)));
    code.push_back(rv_addi(31, 31, 1));
    code.push_back(rv_addi(1, 31, -(BEAM_BLOCKS + 2)));
    code.push_back(rv_bne(1, 0, 4 * (first_at - code.size())));

    // Pass a token down the ring on queue 1 once the own stores are
    // granted, so that core 7 drains the last pass after every store
    code.push_back(rv_fence());
    code.push_back(rv_addi(25, 27, -7));
    core0_at = code.size();
    code.push_back(rv_nop());
    core7_at = code.size();
    code.push_back(rv_nop());
    code.push_back(rv_add(29, 29, 0));
    code.push_back(rv_ebreak());
    code[core0_at] = rv_beq(27, 0, 4 * (code.size() - core0_at));
    code.push_back(rv_add(29, 0, 0));
    code.push_back(rv_ebreak());
    code[core7_at] = rv_beq(25, 0, 4 * (code.size() - core7_at));
    code.push_back(rv_add(0, 29, 0));
    code.push_back(rv_sw(7, 24, 0));
    code.push_back(rv_ebreak());

    // Load the flag again while it is not yet set
    repoll_at = code.size();
    code[poll_at] = rv_bne(25, 31, 4 * (repoll_at - poll_at));
    code.push_back(rv_lw(25, 26, 16 * BLOCK_BEATS));
    code.push_back(rv_j(4 * (poll_at - code.size())));
    return code;
  endfunction

  // Queues 0 to 2 on every core, forwarding on queues 0 and 2 except on core 7
  function automatic logic [63:0] beam_topology_bytes();
    logic [63:0] bytes;
    for (int c = 0; c < 8; c++)
      bytes[8 * c +: 8] = c == 7 ? 8'h07 : 8'h57;
    return bytes;
  endfunction

  // Close the reader-fed queues 0 and 2 of core 0 to the link from core 7
  function automatic logic [63:0] beam_closed_links();
    return 64'h05;
  endfunction

  function automatic beat_q_t beam_weights(int seed);
    word_q_t words;
    for (int c = 0; c < 8; c++)
      for (int k = 0; k < 2; k++)
        for (int a = 0; a < 8; a++)
          words.push_back(beam_weight(seed, 2 * c + k, a));
    return pkt_data_words(weight_beat(), words);
  endfunction

  function automatic void add_packet(ref beat_q_t beats, input beat_q_t packet);
    foreach (packet[i])
      beats.push_back(packet[i]);
  endfunction

  // Program, topology, weights and cleared flags, in the order they are sent
  function automatic beat_q_t beam_setup(int seed);
    beat_q_t beats;
    word_q_t zero;
    zero.push_back('0);
    beats = pkt_program('hFF, 0, beam_program());
    add_packet(beats, pkt_topology(0, beam_topology_bytes(), beam_closed_links()));
    add_packet(beats, beam_weights(seed));
    add_packet(beats, pkt_data_words(flag_beat(0), zero));
    add_packet(beats, pkt_data_words(flag_beat(1), zero));
    return beats;
  endfunction

  // Samples of one block, x[s][a] at word 8s + a of its buffer
  function automatic beat_q_t beam_block(int block, int seed);
    word_q_t words;
    for (int s = 0; s < BEAM_BLOCK_SUBCARRIERS; s++)
      for (int a = 0; a < 8; a++)
        words.push_back(beam_sample(seed, block * BEAM_BLOCK_SUBCARRIERS + s, a));
    return pkt_data_words(sample_beat(block), words);
  endfunction

  // Hand a block over to core 0 by setting its buffer's flag to block + 1
  function automatic beat_q_t beam_flag(int block);
    word_q_t words;
    words.push_back(word_t'(block + 1));
    return pkt_data_words(flag_beat(block), words);
  endfunction

  function automatic beat_q_t beam_start();
    return pkt_start('hFF, 0);
  endfunction

  // Filler DATA that keeps the feeder busy while the kernel runs
  function automatic beat_q_t beam_filler(int index, int seed);
    beat_q_t payload;
    beat_t beat;
    for (int k = 0; k < FILLER_LENGTH; k++) begin
      for (int w = 0; w < 4; w++)
        beat[32 * w +: 32] = mix(seed + 77, (index * FILLER_LENGTH + k) * 4 + w);
      payload.push_back(beat);
    end
    return pkt_data(FILLER_BEAT + (index % FILLER_SLOTS) * FILLER_LENGTH, payload);
  endfunction

  // Result beats in drain order, one per core and loop pass, with beams 2c
  // and 2c+1 of subcarrier 2i and then of subcarrier 2i+1
  function automatic beat_q_t beam_expected(int seed);
    beat_q_t beats;
    beat_t beat;
    for (int i = 0; i < BEAM_SUBCARRIERS / 2; i++)
      for (int c = 0; c < 8; c++) begin
        beat[31:0] = beam_output(seed, 2 * c, 2 * i);
        beat[63:32] = beam_output(seed, 2 * c + 1, 2 * i);
        beat[95:64] = beam_output(seed, 2 * c, 2 * i + 1);
        beat[127:96] = beam_output(seed, 2 * c + 1, 2 * i + 1);
        beats.push_back(beat);
      end
    return beats;
  endfunction

endpackage
