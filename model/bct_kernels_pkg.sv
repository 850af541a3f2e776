// Beamforming workload
package bct_kernels_pkg;
  import bct_asm_pkg::*;

  localparam int BEAM_SUBCARRIERS = 128;
  localparam int BEAM_MAX_SUBCARRIERS = 142;

  // L1 layout in beats
  localparam int SAMPLE_BEAT = 0;
  localparam int FILLER_BEAT = 896;
  localparam int FILLER_LENGTH = 32;
  localparam int FILLER_SLOTS = 4;

  function automatic int weight_beat(int num_subcarriers);
    return SAMPLE_BEAT + 2 * num_subcarriers;
  endfunction

  function automatic int scratch_beat(int num_subcarriers);
    return weight_beat(num_subcarriers) + 32;
  endfunction

  function automatic int result_beat(int num_subcarriers);
    return scratch_beat(num_subcarriers) + 8;
  endfunction

  function automatic int beam_cmacs(int num_subcarriers);
    return 16 * 8 * num_subcarriers;
  endfunction

  function automatic int beam_result_beats(int num_subcarriers);
    return 4 * num_subcarriers;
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

  // Two subcarriers for beams 2c and 2c+1. Registers x1 to x4 hold the
  // sums, x5 and x6 the result pointer and its end, x7 the descriptor,
  // x8 to x23 the weights and x24 the descriptor target.
  function automatic void beam_body(ref word_q_t code, input bit descriptor);
    for (int a = 0; a < 8; a++) begin
      code.push_back(a == 0 ? rv_cmul(1, 28, 8, 0) : rv_cmac(1, sample_reg(a), 8 + a, 0));
      code.push_back(a == 0 ? rv_cmul(2, 28, 16, 1) : rv_cmac(2, sample_reg(a), 16 + a, 1));
    end

    // Store the first subcarrier between the second one's products
    for (int a = 0; a < 8; a++) begin
      code.push_back(a == 0 ? rv_cmul(3, 28, 8, 0) : rv_cmac(3, sample_reg(a), 8 + a, 0));
      code.push_back(a == 0 ? rv_cmul(4, 28, 16, 1) : rv_cmac(4, sample_reg(a), 16 + a, 1));
      if (a == 0)
        code.push_back(rv_sw(1, 5, 0));
      if (a == 1)
        code.push_back(rv_sw(2, 5, 4));
    end
    code.push_back(rv_sw(3, 5, 8));
    code.push_back(rv_addi(5, 5, 128));
    code.push_back(rv_sw(4, 5, 12 - 128));

    // Drain the previous iteration, whose stores have had a whole loop to land
    if (descriptor) begin
      code.push_back(rv_sw(7, 24, 0));
      code.push_back(rv_addi(7, 7, 8));
    end
  endfunction

  function automatic void append(ref word_q_t code, input word_q_t more);
    foreach (more[i])
      code.push_back(more[i]);
  endfunction

  // Program of every core, whose number selects its beams
  function automatic word_q_t beam_program(int num_subcarriers);
    word_q_t code;
    int iterations;
    int branch_at;
    int loop_at;
    iterations = num_subcarriers / 2;
    code.push_back(rv_csrr(27, CSR_MHARTID));
    code.push_back(rv_addi(26, 27, -7));

    // Start the stream readers of core 0 on queues 0 and 2
    branch_at = code.size();
    code.push_back(rv_nop());
    append(code, rv_li(25, 16 * SAMPLE_BEAT));
    code.push_back(rv_csrw(CSR_SR0_BASE, 25));
    code.push_back(rv_addi(25, 25, 4));
    code.push_back(rv_csrw(CSR_SR0_BASE + 8, 25));
    code.push_back(rv_addi(25, 0, 8));
    code.push_back(rv_csrw(CSR_SR0_STRIDE, 25));
    code.push_back(rv_csrw(CSR_SR0_STRIDE + 8, 25));
    append(code, rv_li(25, 4 * num_subcarriers));
    code.push_back(rv_csrw(CSR_SR0_COUNT, 25));
    code.push_back(rv_csrw(CSR_SR0_COUNT + 8, 25));
    code[branch_at] = rv_bne(27, 0, 4 * (code.size() - branch_at));

    // Load the sixteen weights of beams 2c and 2c+1
    append(code, rv_li(25, 16 * weight_beat(num_subcarriers)));
    code.push_back(rv_slli(24, 27, 6));
    code.push_back(rv_add(25, 25, 24));
    for (int a = 0; a < 8; a++)
      code.push_back(rv_lw(8 + a, 25, 4 * a));
    for (int a = 0; a < 8; a++)
      code.push_back(rv_lw(16 + a, 25, 32 + 4 * a));

    // Set the result pointer, its end and the first descriptor
    append(code, rv_li(5, 16 * result_beat(num_subcarriers)));
    code.push_back(rv_slli(24, 27, 4));
    code.push_back(rv_add(5, 5, 24));
    append(code, rv_li(6, 128 * iterations));
    code.push_back(rv_add(6, 5, 6));
    append(code, rv_li(7, result_beat(num_subcarriers) | (8 << 16)));

    // Point the descriptor store at DRAIN on core 7 and at scratch elsewhere
    append(code, rv_li(24, 16 * scratch_beat(num_subcarriers)));
    code.push_back(rv_slli(25, 27, 2));
    code.push_back(rv_add(24, 24, 25));
    code.push_back(rv_bne(26, 0, 8));
    code.push_back(rv_lui(24, REG_DRAIN >> 12));

    // Run the first iteration without a descriptor, then loop
    beam_body(code, 0);
    loop_at = code.size();
    beam_body(code, 1);
    code.push_back(rv_bne(5, 6, 4 * (loop_at - code.size())));

    // Pass a token down the ring on queue 1 once the own stores have
    // landed, so that core 7 drains the last iteration after every store
    code.push_back(rv_lw(25, 5, 12 - 128));
    code.push_back(rv_beq(27, 0, 16));
    code.push_back(rv_beq(26, 0, 20));
    code.push_back(rv_add(29, 25, 29));
    code.push_back(rv_ebreak());
    code.push_back(rv_add(29, 25, 0));
    code.push_back(rv_ebreak());
    code.push_back(rv_add(0, 25, 29));
    code.push_back(rv_sw(7, 24, 0));
    code.push_back(rv_ebreak());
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

  function automatic beat_q_t beam_weights(int num_subcarriers, int seed);
    word_q_t words;
    for (int c = 0; c < 8; c++)
      for (int k = 0; k < 2; k++)
        for (int a = 0; a < 8; a++)
          words.push_back(beam_weight(seed, 2 * c + k, a));
    return pkt_data_words(weight_beat(num_subcarriers), words);
  endfunction

  function automatic beat_q_t beam_samples(int num_subcarriers, int seed);
    word_q_t words;
    for (int s = 0; s < num_subcarriers; s++)
      for (int a = 0; a < 8; a++)
        words.push_back(beam_sample(seed, s, a));
    return pkt_data_words(SAMPLE_BEAT, words);
  endfunction

  // Program, topology, weights and samples, in the order they are sent
  function automatic beat_q_t beam_setup(int num_subcarriers, int seed);
    beat_q_t beats;
    beat_q_t part;
    beats = pkt_program('hFF, 0, beam_program(num_subcarriers));
    part = pkt_topology(0, beam_topology_bytes(), beam_closed_links());
    foreach (part[i])
      beats.push_back(part[i]);
    part = beam_weights(num_subcarriers, seed);
    foreach (part[i])
      beats.push_back(part[i]);
    part = beam_samples(num_subcarriers, seed);
    foreach (part[i])
      beats.push_back(part[i]);
    return beats;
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
  function automatic beat_q_t beam_expected(int num_subcarriers, int seed);
    beat_q_t beats;
    beat_t beat;
    for (int i = 0; i < num_subcarriers / 2; i++)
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
