// Cluster testbench package

interface bct_port_if (input logic clk_i);
  logic         rst_ni;
  logic [127:0] smp_data;
  logic         smp_valid;
  logic         smp_ready;
  logic [127:0] res_data;
  logic         res_valid;
  logic         res_ready;
endinterface

package bct_tb_pkg;

  import bct_asm_pkg::*;
  import bct_model_pkg::*;
  import bct_kernels_pkg::*;

  localparam int L1_BEATS   = 1024;
  localparam int L1_WORDS   = 4096;
  localparam int NUM_CORES  = 8;
  localparam int REG_BASE   = 'h4000;
  localparam int RESULTS_AT = 'h3000;
  localparam word_t STATUS_TAG = 32'h5354_4154;

  // Registers the bench's own code fragments use
  localparam int X_RESULT = 25;
  localparam int X_SCRATCH0 = 26;
  localparam int X_SCRATCH1 = 27;

  typedef struct {
    beat_t  data;
    beat_t  care;
    beat_t  model_care;
    bit     ranged[4];
    longint range_lo[4];
    longint range_hi[4];
    string  what;
  } expect_t;

  // ---------------------------------------------------------------------
  // Reference arithmetic

  function automatic longint sext32(word_t value);
    return longint'(signed'(value));
  endfunction

  function automatic longint sext16(logic [15:0] value);
    return longint'(signed'(value));
  endfunction

  function automatic word_t ref_mulh(word_t a, word_t b, bit a_signed, bit b_signed);
    logic [63:0] x;
    logic [63:0] y;
    logic [63:0] product;
    x = a_signed ? {{32{a[31]}}, a} : {32'h0, a};
    y = b_signed ? {{32{b[31]}}, b} : {32'h0, b};
    product = x * y;
    return product[63:32];
  endfunction

  function automatic word_t ref_div(word_t a, word_t b, bit is_signed, bit remainder);
    if (b == 0)
      return remainder ? a : 32'hFFFF_FFFF;
    if (is_signed) begin
      if (a == 32'h8000_0000 && b == 32'hFFFF_FFFF)
        return remainder ? 32'h0 : 32'h8000_0000;
      return remainder ? word_t'(sext32(a) % sext32(b)) : word_t'(sext32(a) / sext32(b));
    end
    return remainder ? a % b : a / b;
  endfunction

  // One complex half: round half up at bit 15, then saturate
  function automatic logic [15:0] ref_half(longint sum);
    longint rounded;
    rounded = (sum + 64'sd16384) >>> 15;
    if (rounded > 32767)
      rounded = 32767;
    if (rounded < -32768)
      rounded = -32768;
    return rounded[15:0];
  endfunction

  function automatic word_t ref_cmac(word_t a, word_t b, word_t c, bit accumulate);
    longint p_re;
    longint p_im;
    p_re = sext16(a[15:0]) * sext16(b[15:0]) - sext16(a[31:16]) * sext16(b[31:16]);
    p_im = sext16(a[15:0]) * sext16(b[31:16]) + sext16(a[31:16]) * sext16(b[15:0]);
    if (accumulate) begin
      p_re += sext16(c[15:0]) <<< 15;
      p_im += sext16(c[31:16]) <<< 15;
    end
    return {ref_half(p_im), ref_half(p_re)};
  endfunction

  function automatic bit f32_is_nan(word_t x);
    return x[30:23] == 8'hFF && x[22:0] != 0;
  endfunction

  function automatic bit f32_is_inf(word_t x);
    return x[30:23] == 8'hFF && x[22:0] == 0;
  endfunction

  function automatic bit f32_is_zero(word_t x);
    return x[30:23] == 8'h00;
  endfunction

  function automatic real f32_to_real(word_t x);
    logic [10:0] exponent;
    exponent = 11'(x[30:23]) - 11'd127 + 11'd1023;
    return $bitstoreal({x[31], exponent, x[22:0], 29'h0});
  endfunction

  // Round a double to binary32, nearest even, tiny results flushed
  function automatic word_t real_to_f32(real value);
    logic [63:0] bits;
    int exponent;
    logic [23:0] mantissa;
    bit guard;
    bit sticky;
    bits = $realtobits(value);
    if (bits[62:0] == 0)
      return {bits[63], 31'h0};
    exponent = int'(bits[62:52]) - 1023;
    mantissa = {1'b1, bits[51:29]};
    guard = bits[28];
    sticky = |bits[27:0];
    if (guard && (sticky || mantissa[0])) begin
      if (mantissa == 24'hFF_FFFF) begin
        mantissa = 24'h80_0000;
        exponent++;
      end else begin
        mantissa++;
      end
    end
    if (exponent > 127)
      return {bits[63], 8'hFF, 23'h0};
    if (exponent < -126)
      return {bits[63], 31'h0};
    return {bits[63], 8'(exponent + 127), mantissa[22:0]};
  endfunction

  function automatic word_t ref_fdiv(word_t a, word_t b);
    bit sign;
    sign = a[31] ^ b[31];
    if (f32_is_nan(a) || f32_is_nan(b))
      return 32'h7FC0_0000;
    if (f32_is_inf(a) && f32_is_inf(b))
      return 32'h7FC0_0000;
    if (f32_is_zero(a) && f32_is_zero(b))
      return 32'h7FC0_0000;
    if (f32_is_inf(a) || f32_is_zero(b))
      return {sign, 8'hFF, 23'h0};
    if (f32_is_zero(a) || f32_is_inf(b))
      return {sign, 31'h0};
    return real_to_f32(f32_to_real(a) / f32_to_real(b));
  endfunction

  function automatic word_t ref_fsqrt(word_t a);
    if (f32_is_nan(a))
      return 32'h7FC0_0000;
    if (f32_is_zero(a))
      return {a[31], 31'h0};
    if (a[31])
      return 32'h7FC0_0000;
    if (f32_is_inf(a))
      return a;
    return real_to_f32($sqrt(f32_to_real(a)));
  endfunction

  // ---------------------------------------------------------------------
  // Program builder with labels and result checks

  class bct_program;
    string name;
    int    result_base;
    word_t code[$];
    int    labels[string];
    int    fix_at[$];
    string fix_label[$];
    int    fix_kind[$];
    word_t result_value[$];
    word_t result_care[$];
    int    range_index[$];
    longint range_lo[$];
    longint range_hi[$];
    bit    result_model[$];

    function new(string name, int result_base = RESULTS_AT);
      this.name = name;
      this.result_base = result_base;
    endfunction

    function void op(word_t instruction);
      code.push_back(instruction);
    endfunction

    function void ops(word_q_t instructions);
      foreach (instructions[i])
        code.push_back(instructions[i]);
    endfunction

    function void li(int rd, int value);
      ops(rv_li(rd, value));
    endfunction

    function void label(string name);
      labels[name] = code.size();
    endfunction

    // Kinds 0 to 7 are branch funct3 codes, 8 is jal
    function void branch(int kind, int rs1, int rs2, string target);
      fix_at.push_back(code.size());
      fix_label.push_back(target);
      fix_kind.push_back(kind);
      code.push_back({7'h0, 5'(rs2), 5'(rs1), 3'h0, 5'h0, 7'h0});
    endfunction

    function void beq(int rs1, int rs2, string target);  branch(0, rs1, rs2, target); endfunction
    function void bne(int rs1, int rs2, string target);  branch(1, rs1, rs2, target); endfunction
    function void blt(int rs1, int rs2, string target);  branch(4, rs1, rs2, target); endfunction
    function void bge(int rs1, int rs2, string target);  branch(5, rs1, rs2, target); endfunction
    function void bltu(int rs1, int rs2, string target); branch(6, rs1, rs2, target); endfunction
    function void bgeu(int rs1, int rs2, string target); branch(7, rs1, rs2, target); endfunction

    function void jal(int rd, string target);
      branch(8, rd, 0, target);
    endfunction

    // Point the result pointer at this program's own region
    function void begin_results();
      li(X_RESULT, result_base);
    endfunction

    // Store rs as the next result word and record what it must hold
    function void check(int rs, word_t value, word_t care = 32'hFFFF_FFFF);
      int offset;
      offset = 4 * result_value.size();
      if (offset > 2044)
        $display("BENCH FAIL program %s has too many checks", name);
      op(rv_sw(rs, X_RESULT, offset));
      result_value.push_back(value);
      result_care.push_back(care);
      result_model.push_back(0);
    endfunction

    // A result that depends on timing: checked against a range only
    function void check_range(int rs, longint low, longint high);
      range_index.push_back(result_value.size());
      range_lo.push_back(low);
      range_hi.push_back(high);
      check(rs, 0, 0);
    endfunction

    // Results that only the reference model predicts
    function void model_words(int first, int count);
      while (result_value.size() < first + count) begin
        result_value.push_back(0);
        result_care.push_back(0);
        result_model.push_back(0);
      end
      for (int i = first; i < first + count; i++)
        result_model[i] = 1;
    endfunction

    function void check_value(int value, word_t expected);
      li(X_SCRATCH0, value);
      check(X_SCRATCH0, expected);
    endfunction

    function int result_beats();
      return (result_value.size() + 3) / 4;
    endfunction

    function int first_beat();
      return result_base / 16;
    endfunction

    function word_t drain_descriptor();
      return {5'h0, 11'(result_beats()), 6'h0, 10'(first_beat())};
    endfunction

    // Queue a drain of the results; the write follows every result store
    function void drain_results();
      if (result_beats() == 0)
        return;
      li(X_SCRATCH0, REG_BASE);
      li(X_SCRATCH1, drain_descriptor());
      op(rv_sw(X_SCRATCH1, X_SCRATCH0, 0));
    endfunction

    // Drain in core order: wait for the token on queue 3, drain, pass it on
    // The status load returns only after the drain write has been granted,
    // so the token cannot overtake the descriptor.
    function void drain_in_turn(bit first, bit last, int token_queue = 3);
      if (!first)
        op(rv_add(0, 28 + token_queue, 0));
      drain_results();
      if (!last) begin
        li(X_SCRATCH0, REG_BASE);
        op(rv_lw(X_SCRATCH1, X_SCRATCH0, 4));
        op(rv_add(28 + token_queue, X_SCRATCH1, 0));
      end
    endfunction

    function void finish_and_drain();
      drain_results();
      op(rv_ecall());
    endfunction

    function word_q_t image();
      word_q_t result;
      foreach (fix_at[i]) begin
        int offset;
        word_t old;
        if (!labels.exists(fix_label[i])) begin
          $display("BENCH FAIL program %s has no label %s", name, fix_label[i]);
          continue;
        end
        offset = 4 * (labels[fix_label[i]] - fix_at[i]);
        old = code[fix_at[i]];
        if (fix_kind[i] == 8)
          code[fix_at[i]] = rv_jal(int'(old[19:15]), offset);
        else
          code[fix_at[i]] = enc_b(offset, int'(old[24:20]), int'(old[19:15]), fix_kind[i]);
      end
      fix_at.delete();
      if (code.size() > 256)
        $display("BENCH FAIL program %s has %0d words, the IMEM holds 256", name, code.size());
      result = code;
      return result;
    endfunction
  endclass

  // What a START packet sets off: stores into L1, then the drains of programs
  class bct_start_group;
    int         drain_first[$];
    int         drain_count[$];
    int         word_index[$];
    word_t      value[$];
    word_t      care[$];
    bct_program drains[$];
  endclass

  // ---------------------------------------------------------------------
  // Bench: drivers, monitors, the host's own view of L1 and the decoder

  class bct_bench;
    virtual bct_port_if vif;
    string test_name;
    int    seed;
    logic [63:0] random_state;

    bct_ref_model model;

    longint cycle;
    longint watchdog;
    int    errors;
    string first_error;
    bit    armed;

    // Sample side
    beat_t  send_q[$];
    int     valid_percent;
    bit     smp_fired;
    longint beats_accepted;
    longint accept_cycle[$];
    bit     watch_ready;
    longint ready_low_cycles;

    // Result side
    expect_t expect_q[$];
    longint beats_received;
    longint last_result_cycle;
    beat_t  last_result;
    int     ready_percent;
    bit     ready_pattern[$];
    bit     hold_pending;
    beat_t  hold_data;

    // Host view of L1 and of the decoder
    word_t  l1_value[L1_WORDS];
    word_t  l1_care[L1_WORDS];
    bit     hunting;
    bit     hunt_counted;
    int     payload_left;
    int     payload_kind;
    int     payload_beat;
    longint header_accepts;
    longint header_rejects;
    logic [7:0] expect_running;
    logic [7:0] expect_errors;
    beat_t  status_care;
    int     data_word_log[$];
    longint data_cycle_log[$];
    bct_start_group pending;
    bct_start_group on_start[$];

    // Reset tracking, in cycles of the monitor
    bit     rst_seen_low;
    longint reset_first_low;
    longint reset_first_high;
    longint closed_from;
    longint closed_to;
    bit     reset_flushed;
    longint ready_back_cycle;

    function new(virtual bct_port_if vif, string test_name, int seed);
      this.vif = vif;
      this.test_name = test_name;
      this.seed = seed;
      random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
      model = new(16);
      cycle = 0;
      watchdog = 60000;
      errors = 0;
      first_error = "";
      armed = 0;
      valid_percent = 100;
      smp_fired = 0;
      status_care = '1;
      watch_ready = 0;
      ready_low_cycles = 0;
      beats_accepted = 0;
      beats_received = 0;
      last_result_cycle = 0;
      ready_percent = 100;
      hold_pending = 0;
      rst_seen_low = 0;
      reset_first_low = 0;
      reset_first_high = -1;
      closed_from = -1;
      closed_to = -1;
      reset_flushed = 1;
      ready_back_cycle = 0;
      for (int i = 0; i < L1_WORDS; i++) begin
        l1_value[i] = 0;
        l1_care[i] = 0;
      end
      host_reset();
      pending = new();
    endfunction

    // -- random numbers, from a generator of the bench's own so that runs repeat

    function logic [31:0] random32();
      random_state ^= random_state >> 12;
      random_state ^= random_state << 25;
      random_state ^= random_state >> 27;
      return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function int random_range(int low, int high);
      return low + int'(random32() % 32'(high - low + 1));
    endfunction

    function bit roll(int percent);
      return random_range(0, 99) < percent;
    endfunction

    function beat_t random_beat();
      return {random32(), random32(), random32(), random32()};
    endfunction

    // -- reporting

    function void note(string text);
      $display("[cycle %0d] %s", cycle, text);
    endfunction

    function void phase(string text);
      $display("[cycle %0d] phase %s", cycle, text);
    endfunction

    function void error(string text);
      errors++;
      if (errors == 1)
        first_error = $sformatf("cycle %0d: %s", cycle, text);
      if (errors <= 25)
        $display("[cycle %0d] ERROR %s", cycle, text);
    endfunction

    function void finish();
      if (send_q.size() != 0)
        error($sformatf("%0d sample beats were never accepted", send_q.size()));
      if (model.result_count() != 0)
        error($sformatf("the reference model expects %0d more result beats", model.result_count()));
      if (model.errors != 0)
        error($sformatf("the reference model reported %0d errors", model.errors));
      if (errors == 0) begin
        $display("[cycle %0d] %0d sample beats accepted, %0d result beats checked", cycle,
                 beats_accepted, beats_received);
        $display("[cycle %0d] test %s, seed %0d: no errors", cycle, test_name, seed);
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL test=%s: %0d errors, first at %s", test_name, errors, first_error);
      end
      $finish;
    endfunction

    function void fatal(string text);
      error(text);
      finish();
    endfunction

    // -- host view

    function void host_reset();
      hunting = 1;
      hunt_counted = 0;
      payload_left = 0;
      header_accepts = 0;
      header_rejects = 0;
      expect_running = 0;
      expect_errors = 0;
    endfunction

    function bit header_valid(beat_t beat);
      word_t word1;
      word_t word2;
      int kind;
      int mask;
      int length;
      int address;
      word1 = beat[63:32];
      word2 = beat[95:64];
      kind = word1[3:0];
      mask = word1[15:8];
      length = word1[31:16];
      address = word2[15:0];
      if (beat[31:0] != SYNC_WORD || beat[127:96] != (word1 ^ word2 ^ CHECK_SALT) || word1[7:4] != 0)
        return 0;
      case (kind)
        PKT_DATA, PKT_DRAIN: return length != 0 && address < 1024;
        PKT_PROGRAM:         return length != 0 && mask != 0 && address + 4 * length <= 256;
        PKT_TOPOLOGY:        return length == 1;
        PKT_START:           return length == 0 && mask != 0 && address < 256;
        PKT_STATUS:          return length == 0;
        default:             return 0;
      endcase
    endfunction

    function void l1_write(int word_index, word_t value, word_t care = 32'hFFFF_FFFF);
      l1_value[word_index % L1_WORDS] = value;
      l1_care[word_index % L1_WORDS] = care;
    endfunction

    function beat_t l1_beat(int beat_index, output beat_t care);
      beat_t data;
      for (int k = 0; k < 4; k++) begin
        data[32*k +: 32] = l1_value[(4 * (beat_index % L1_BEATS) + k)];
        care[32*k +: 32] = l1_care[(4 * (beat_index % L1_BEATS) + k)];
      end
      return data;
    endfunction

    function void expect_beat(beat_t data, beat_t care, string what);
      expect_t entry;
      entry.data = data;
      entry.care = care;
      entry.model_care = care;
      entry.ranged = '{0, 0, 0, 0};
      entry.range_lo = '{0, 0, 0, 0};
      entry.range_hi = '{0, 0, 0, 0};
      entry.what = what;
      expect_q.push_back(entry);
    endfunction

    function void expect_l1(int first, int count, string what);
      for (int i = 0; i < count; i++) begin
        beat_t data;
        beat_t care;
        data = l1_beat(first + i, care);
        expect_beat(data, care, $sformatf("%s beat %0d of %0d (L1 beat %0d)", what, i, count,
                                          (first + i) % L1_BEATS));
      end
    endfunction

    function void host_put(beat_t beat);
      word_t word1;
      int kind;
      int length;
      int address;
      if (payload_left > 0) begin
        if (payload_kind == PKT_DATA) begin
          for (int k = 0; k < 4; k++) begin
            l1_write(4 * (payload_beat % L1_BEATS) + k, beat[32*k +: 32]);
            data_word_log.push_back(4 * (payload_beat % L1_BEATS) + k);
            data_cycle_log.push_back(cycle);
          end
          payload_beat++;
        end
        payload_left--;
        return;
      end
      if (!header_valid(beat)) begin
        if (!hunt_counted)
          header_rejects++;
        hunt_counted = 1;
        hunting = 1;
        return;
      end
      hunting = 0;
      hunt_counted = 0;
      header_accepts++;
      word1 = beat[63:32];
      kind = word1[3:0];
      length = word1[31:16];
      address = beat[79:64];
      case (kind)
        PKT_DATA: begin
          payload_kind = kind;
          payload_left = length;
          payload_beat = address;
        end
        PKT_PROGRAM, PKT_TOPOLOGY: begin
          payload_kind = kind;
          payload_left = length;
        end
        PKT_DRAIN:
          expect_l1(address, length, "DRAIN packet");
        PKT_START:
          if (on_start.size() > 0)
            start_effects(on_start.pop_front());
        PKT_STATUS:
          expect_beat({STATUS_TAG, 32'(header_accepts), 32'(header_rejects),
                       16'h0, expect_errors, expect_running},
                      status_care, "STATUS packet");
        default: ;
      endcase
    endfunction

    // Words written by DATA beats close to a reset may or may not land
    function void forget_recent_data(longint since);
      for (int i = 0; i < data_word_log.size(); i++)
        if (data_cycle_log[i] >= since)
          l1_care[data_word_log[i]] = 0;
      data_word_log.delete();
      data_cycle_log.delete();
    endfunction

    // -- monitors

    function void accept_beat(beat_t beat);
      beats_accepted++;
      accept_cycle.push_back(cycle);
      model.put_beat(beat);
      host_put(beat);
      if (data_word_log.size() > 4096) begin
        repeat (2048) begin
          void'(data_word_log.pop_front());
          void'(data_cycle_log.pop_front());
        end
      end
    endfunction

    function void check_result(beat_t beat);
      expect_t entry;
      beats_received++;
      last_result_cycle = cycle;
      last_result = beat;
      if (expect_q.size() == 0) begin
        error($sformatf("result beat %0d arrived with none expected: %h", beats_received, beat));
        if (model.result_count() > 0)
          void'(model.get_result());
        return;
      end
      entry = expect_q.pop_front();
      if (((beat ^ entry.data) & entry.care) !== '0)
        error($sformatf("%s: result %h, expected %h (care %h)", entry.what, beat, entry.data,
                        entry.care));
      for (int k = 0; k < 4; k++) begin
        if (entry.ranged[k]) begin
          longint value;
          value = longint'(beat[32*k +: 32]);
          if (value < entry.range_lo[k] || value > entry.range_hi[k])
            error($sformatf("%s: word %0d is %0d, outside %0d to %0d", entry.what, k, value,
                            entry.range_lo[k], entry.range_hi[k]));
        end
      end
      if (model.result_count() == 0) begin
        error($sformatf("%s: the reference model has no result beat for it", entry.what));
      end else begin
        beat_t modelled;
        modelled = model.get_result();
        if (((beat ^ modelled) & entry.model_care) !== '0)
          error($sformatf("%s: result %h, reference model %h (care %h)", entry.what, beat,
                          modelled, entry.model_care));
      end
    endfunction

    function void reset_seen();
      note("reset reaches the top regions: expected results and the host view are cleared");
      expect_q.delete();
      hold_pending = 0;
      model.reset();
      host_reset();
      forget_recent_data(reset_first_low - 12);
      reset_flushed = 1;
    endfunction

    task automatic monitor();
      forever begin
        logic         rst;
        logic         valid;
        logic         ready;
        logic [127:0] data;
        logic         res_valid;
        logic         res_ready;
        logic [127:0] res_data;

        @(posedge vif.clk_i);
        cycle++;
        rst = vif.rst_ni;
        valid = vif.smp_valid;
        ready = vif.smp_ready;
        data = vif.smp_data;
        res_valid = vif.res_valid;
        res_ready = vif.res_ready;
        res_data = vif.res_data;

        // Edges count from the first one that samples rst_ni low, as edge 0.
        // The top regions take no transfer from edge 3 until two edges after
        // rst_ni is sampled high, and never for fewer than two edges.
        if (rst === 1'b0 && !rst_seen_low) begin
          rst_seen_low = 1;
          reset_first_low = cycle;
          reset_first_high = -1;
          closed_from = cycle + 3;
          closed_to = cycle + 4;
          reset_flushed = 0;
          ready_back_cycle = 0;
        end
        if (rst === 1'b1 && rst_seen_low) begin
          rst_seen_low = 0;
          reset_first_high = cycle;
          if (cycle + 2 > closed_to)
            closed_to = cycle + 2;
        end
        if (rst_seen_low && cycle + 2 > closed_to)
          closed_to = cycle + 2;

        if (armed) begin
          // Ports closed while the top regions are in reset
          if (cycle >= closed_from && cycle <= closed_to) begin
            if (ready !== 1'b0)
              error($sformatf("smp_ready_o is %b at edge %0d of the reset, expected low", ready,
                              cycle - reset_first_low));
            if (res_valid !== 1'b0)
              error($sformatf("res_valid_o is %b at edge %0d of the reset, expected low", res_valid,
                              cycle - reset_first_low));
          end else if (rst === 1'b1 && !rst_seen_low) begin
            if (ready !== 1'b0 && ready !== 1'b1)
              error("smp_ready_o is unknown");
            if (res_valid !== 1'b0 && res_valid !== 1'b1)
              error("res_valid_o is unknown");
          end
          if (closed_to > 0 && cycle > closed_to && ready === 1'b1 && ready_back_cycle == 0)
            ready_back_cycle = cycle;

          // Sample stream
          smp_fired = valid === 1'b1 && ready === 1'b1;
          if (smp_fired)
            accept_beat(data);
          if (watch_ready && ready !== 1'b1) begin
            ready_low_cycles++;
            if (ready_low_cycles <= 4)
              note($sformatf("smp_ready_o low in the measured window (valid %b)", valid));
          end

          // Result stream: held until it moves, checked when it moves
          if (hold_pending && (cycle < closed_from || cycle > closed_to + 1) && reset_flushed) begin
            if (res_valid !== 1'b1)
              error("res_valid_o fell before its beat moved");
            else if (res_data !== hold_data)
              error($sformatf("res_data_o changed from %h to %h before its beat moved", hold_data,
                              res_data));
          end
          hold_pending = res_valid === 1'b1 && res_ready !== 1'b1;
          hold_data = res_data;
          if (res_valid === 1'b1 && res_ready === 1'b1)
            check_result(res_data);

          if (!reset_flushed && cycle >= reset_first_low + 2)
            reset_seen();
        end else if (!rst_seen_low && reset_first_high > 0 && cycle >= closed_from) begin
          armed = 1;
          reset_flushed = 1;
        end

        if (cycle > watchdog)
          fatal($sformatf("watchdog: the test did not end within %0d cycles", watchdog));
      end
    endtask

    // -- drivers, which change inputs at the falling edge

    task automatic driver();
      forever begin
        @(negedge vif.clk_i);
        if (smp_fired && send_q.size() > 0)
          void'(send_q.pop_front());
        smp_fired = 0;
        if (send_q.size() > 0 && roll(valid_percent)) begin
          vif.smp_valid = 1'b1;
          vif.smp_data = send_q[0];
        end else begin
          vif.smp_valid = 1'b0;
          vif.smp_data = random_beat();
        end
        if (!armed)
          vif.res_ready = 1'b0;
        else if (ready_pattern.size() > 0)
          vif.res_ready = ready_pattern.pop_front();
        else
          vif.res_ready = roll(ready_percent);
      end
    endtask

    // -- test steps

    task automatic cycles(int count);
      repeat (count) @(posedge vif.clk_i);
    endtask

    task automatic reset_pulse(int low_cycles);
      @(negedge vif.clk_i);
      vif.rst_ni = 1'b0;
      repeat (low_cycles) @(posedge vif.clk_i);
      @(negedge vif.clk_i);
      vif.rst_ni = 1'b1;
    endtask

    task automatic wait_reset_over();
      while (rst_seen_low || cycle <= closed_to)
        @(posedge vif.clk_i);
    endtask

    function void send(beat_q_t packet);
      foreach (packet[i])
        send_q.push_back(packet[i]);
    endfunction

    task automatic wait_sent(string what = "sample beats", int limit = 20000);
      longint start;
      start = cycle;
      while (send_q.size() > 0) begin
        @(posedge vif.clk_i);
        if (cycle - start > limit)
          fatal($sformatf("%s: %0d beats still not accepted after %0d cycles", what, send_q.size(),
                          limit));
      end
    endtask

    task automatic wait_results(string what, int limit = 20000);
      longint start;
      wait_sent(what, limit);
      start = cycle;
      while (expect_q.size() > 0) begin
        @(posedge vif.clk_i);
        if (cycle - start > limit)
          fatal($sformatf("%s: %0d result beats still missing after %0d cycles (next: %s)", what,
                          expect_q.size(), limit, expect_q[0].what));
      end
    endtask

    // Wait until nothing more can come, and make sure nothing does
    task automatic settle(string what, int quiet = 40);
      wait_sent(what);
      wait_results(what);
      cycles(quiet);
    endtask

    // -- packets

    task automatic data_words(int beat_index, word_q_t words);
      send(pkt_data_words(beat_index, words));
    endtask

    task automatic data_random(int beat_index, int beats);
      word_q_t words;
      for (int i = 0; i < 4 * beats; i++)
        words.push_back(random32());
      send(pkt_data_words(beat_index, words));
    endtask

    task automatic drain(int beat_index, int beats);
      send(pkt_drain(beat_index, beats));
    endtask

    task automatic status(logic [7:0] running, logic [7:0] failed, string what);
      wait_sent(what);
      expect_running = running;
      expect_errors = failed;
      send(pkt_status());
      wait_sent(what);
      wait_results(what);
    endtask

    // Poll STATUS until no core runs. The running bits of a poll are not
    // compared, because the reference model has no notion of time.
    task automatic wait_halted(logic [7:0] failed, string what, int limit = 20000);
      longint start;
      start = cycle;
      forever begin
        wait_results(what);
        expect_running = 0;
        expect_errors = failed;
        status_care = ~beat_t'(8'hFF);
        send(pkt_status());
        wait_results(what);
        status_care = '1;
        if (last_result[7:0] == 8'h00)
          break;
        if (cycle - start > limit)
          fatal($sformatf("%s: cores %b still run after %0d cycles", what, last_result[7:0], limit));
        cycles(50);
      end
    endtask

    task automatic load(int mask, bct_program code, int address = 0);
      word_q_t words;
      words = code.image();
      if (address + words.size() > 256)
        fatal($sformatf("program %s has %0d words and does not fit from IMEM word %0d", code.name,
                        words.size(), address));
      send(pkt_program(mask, address, words));
    endtask

    // A START carries what the bench expects from it
    task automatic start(int mask, int address = 0);
      on_start.push_back(pending);
      pending = new();
      send(pkt_start(mask, address));
    endtask

    task automatic topology(bit two_rings, logic [63:0] config_bytes, logic [63:0] closed = '0);
      send(pkt_topology(two_rings, config_bytes, closed));
    endtask

    // Record what the program stores, without a drain, once its START is taken
    function void mirror_program(bct_program code);
      foreach (code.result_value[i])
        expect_store(code.result_base / 4 + i, code.result_value[i], code.result_care[i]);
    endfunction

    function void expect_store(int word_index, word_t value, word_t care = 32'hFFFF_FFFF);
      pending.word_index.push_back(word_index);
      pending.value.push_back(value);
      pending.care.push_back(care);
    endfunction

    // Expect a drain that a core writes after the next START
    function void expect_core_drain(int first, int count);
      pending.drain_first.push_back(first);
      pending.drain_count.push_back(count);
    endfunction

    // Expect the program's own drain after the next START
    function void expect_program(bct_program code);
      pending.drains.push_back(code);
    endfunction

    function void start_effects(bct_start_group group);
      foreach (group.word_index[i])
        l1_write(group.word_index[i], group.value[i], group.care[i]);
      foreach (group.drain_first[i])
        expect_l1(group.drain_first[i], group.drain_count[i], "drain written by a core");
      foreach (group.drains[d]) begin
        bct_program code;
        int first;
        code = group.drains[d];
        foreach (code.result_value[i])
          l1_write(code.result_base / 4 + i, code.result_value[i], code.result_care[i]);
        first = code.first_beat();
        for (int b = 0; b < code.result_beats(); b++) begin
          beat_t data;
          beat_t care;
          expect_t entry;
          data = l1_beat(first + b, care);
          entry.data = data;
          entry.care = care;
          entry.model_care = care;
          for (int k = 0; k < 4; k++)
            if (4 * b + k < code.result_model.size() && code.result_model[4 * b + k])
              entry.model_care[32*k +: 32] = '1;
          entry.ranged = '{0, 0, 0, 0};
          entry.range_lo = '{0, 0, 0, 0};
          entry.range_hi = '{0, 0, 0, 0};
          entry.what = $sformatf("%s result beat %0d", code.name, b);
          foreach (code.range_index[r]) begin
            if (code.range_index[r] / 4 == b) begin
              entry.ranged[code.range_index[r] % 4] = 1;
              entry.range_lo[code.range_index[r] % 4] = code.range_lo[r];
              entry.range_hi[code.range_index[r] % 4] = code.range_hi[r];
            end
          end
          expect_q.push_back(entry);
        end
      end
    endfunction

    // Load, start and check one program on one core
    task automatic run_program(int core, bct_program code, int limit = 20000);
      phase($sformatf("%s on core %0d", code.name, core));
      load(1 << core, code);
      expect_program(code);
      start(1 << core);
      wait_sent(code.name, limit);
      wait_results(code.name, limit);
    endtask

    // -- the run

    task automatic run();
      vif.rst_ni = 1'b0;
      vif.smp_valid = 1'b0;
      vif.smp_data = '0;
      vif.res_ready = 1'b0;
      $display("[cycle 0] test %s, seed %0d", test_name, seed);
      fork
        monitor();
        driver();
      join_none
      cycles(6);
      @(negedge vif.clk_i);
      vif.rst_ni = 1'b1;
      while (!armed)
        @(posedge vif.clk_i);
      phase("reset released");
      run_named_test(this);
      settle("end of test");
      finish();
    endtask

  endclass

  // ---------------------------------------------------------------------
  // Encoders and references for table-driven checks

  localparam int OP_ADD = 0, OP_SUB = 1, OP_SLL = 2, OP_SLT = 3, OP_SLTU = 4, OP_XOR = 5;
  localparam int OP_SRL = 6, OP_SRA = 7, OP_OR = 8, OP_AND = 9, OP_MUL = 10, OP_MULH = 11;
  localparam int OP_MULHSU = 12, OP_MULHU = 13, OP_DIV = 14, OP_DIVU = 15, OP_REM = 16;
  localparam int OP_REMU = 17;

  function automatic word_t alu_encode(int op, int rd, int rs1, int rs2);
    case (op)
      OP_ADD:    return rv_add(rd, rs1, rs2);
      OP_SUB:    return rv_sub(rd, rs1, rs2);
      OP_SLL:    return rv_sll(rd, rs1, rs2);
      OP_SLT:    return rv_slt(rd, rs1, rs2);
      OP_SLTU:   return rv_sltu(rd, rs1, rs2);
      OP_XOR:    return rv_xor(rd, rs1, rs2);
      OP_SRL:    return rv_srl(rd, rs1, rs2);
      OP_SRA:    return rv_sra(rd, rs1, rs2);
      OP_OR:     return rv_or(rd, rs1, rs2);
      OP_AND:    return rv_and(rd, rs1, rs2);
      OP_MUL:    return rv_mul(rd, rs1, rs2);
      OP_MULH:   return rv_mulh(rd, rs1, rs2);
      OP_MULHSU: return rv_mulhsu(rd, rs1, rs2);
      OP_MULHU:  return rv_mulhu(rd, rs1, rs2);
      OP_DIV:    return rv_div(rd, rs1, rs2);
      OP_DIVU:   return rv_divu(rd, rs1, rs2);
      OP_REM:    return rv_rem(rd, rs1, rs2);
      default:   return rv_remu(rd, rs1, rs2);
    endcase
  endfunction

  function automatic word_t alu_ref(int op, word_t a, word_t b);
    case (op)
      OP_ADD:    return a + b;
      OP_SUB:    return a - b;
      OP_SLL:    return a << b[4:0];
      OP_SLT:    return word_t'(signed'(a) < signed'(b));
      OP_SLTU:   return word_t'(a < b);
      OP_XOR:    return a ^ b;
      OP_SRL:    return a >> b[4:0];
      OP_SRA:    return word_t'(signed'(a) >>> b[4:0]);
      OP_OR:     return a | b;
      OP_AND:    return a & b;
      OP_MUL:    return a * b;
      OP_MULH:   return ref_mulh(a, b, 1, 1);
      OP_MULHSU: return ref_mulh(a, b, 1, 0);
      OP_MULHU:  return ref_mulh(a, b, 0, 0);
      OP_DIV:    return ref_div(a, b, 1, 0);
      OP_DIVU:   return ref_div(a, b, 0, 0);
      OP_REM:    return ref_div(a, b, 1, 1);
      default:   return ref_div(a, b, 0, 1);
    endcase
  endfunction

  localparam int IM_ADDI = 0, IM_SLTI = 1, IM_SLTIU = 2, IM_XORI = 3, IM_ORI = 4, IM_ANDI = 5;
  localparam int IM_SLLI = 6, IM_SRLI = 7, IM_SRAI = 8;

  function automatic word_t imm_encode(int op, int rd, int rs1, int imm);
    case (op)
      IM_ADDI:  return rv_addi(rd, rs1, imm);
      IM_SLTI:  return rv_slti(rd, rs1, imm);
      IM_SLTIU: return rv_sltiu(rd, rs1, imm);
      IM_XORI:  return rv_xori(rd, rs1, imm);
      IM_ORI:   return rv_ori(rd, rs1, imm);
      IM_ANDI:  return rv_andi(rd, rs1, imm);
      IM_SLLI:  return rv_slli(rd, rs1, imm);
      IM_SRLI:  return rv_srli(rd, rs1, imm);
      default:  return rv_srai(rd, rs1, imm);
    endcase
  endfunction

  function automatic word_t imm_ref(int op, word_t a, int imm);
    word_t extended;
    extended = word_t'(imm);
    case (op)
      IM_ADDI:  return alu_ref(OP_ADD, a, extended);
      IM_SLTI:  return alu_ref(OP_SLT, a, extended);
      IM_SLTIU: return alu_ref(OP_SLTU, a, extended);
      IM_XORI:  return alu_ref(OP_XOR, a, extended);
      IM_ORI:   return alu_ref(OP_OR, a, extended);
      IM_ANDI:  return alu_ref(OP_AND, a, extended);
      IM_SLLI:  return alu_ref(OP_SLL, a, extended);
      IM_SRLI:  return alu_ref(OP_SRL, a, extended);
      default:  return alu_ref(OP_SRA, a, extended);
    endcase
  endfunction

  // Corner operands for x1 to x16
  function automatic void corner_values(bct_bench bench, ref word_t values[17]);
    values[0] = 0;
    values[1] = 32'h0000_0000;
    values[2] = 32'h0000_0001;
    values[3] = 32'hFFFF_FFFF;
    values[4] = 32'h7FFF_FFFF;
    values[5] = 32'h8000_0000;
    values[6] = 32'h0000_8000;
    values[7] = 32'hFFFF_8000;
    values[8] = 32'h0000_FFFF;
    values[9] = 32'h0001_0000;
    values[10] = 32'h8000_FFFF;
    values[11] = 32'h7FFF_0001;
    values[12] = bench.random32();
    values[13] = bench.random32();
    values[14] = 32'h0000_001F;
    values[15] = 32'hFFFF_FFE1;
    values[16] = bench.random32() | 32'h0000_8000;
  endfunction

  function automatic void load_values(bct_program code, word_t values[17]);
    for (int r = 1; r <= 16; r++)
      code.li(r, values[r]);
  endfunction

  // Complex operands from real and imaginary halves
  function automatic word_t cx(int re, int im);
    return cpack(re, im);
  endfunction

  // binary32 constants
  localparam word_t F_ONE = 32'h3F80_0000;
  localparam word_t F_TWO = 32'h4000_0000;
  localparam word_t F_THREE = 32'h4040_0000;
  localparam word_t F_HALF = 32'h3F00_0000;
  localparam word_t F_INF = 32'h7F80_0000;
  localparam word_t F_NAN = 32'h7FC0_0000;
  localparam word_t F_MAX = 32'h7F7F_FFFF;
  localparam word_t F_MIN_NORMAL = 32'h0080_0000;
  localparam word_t F_SUBNORMAL = 32'h0000_0400;

  // ---------------------------------------------------------------------
  // Run: instructions

  task automatic test_instructions(bct_bench bench);
    word_t values[17];
    bct_program code;
    int pairs_a[$];
    int pairs_b[$];
    int scratch;
    int not_taken;
    word_t scratch_words[$];

    corner_values(bench, values);
    for (int i = 1; i <= 16; i++)
      for (int j = 1; j <= 16; j++)
        if ((i * 7 + j * 3) % 5 == 0 || i == j || (i < 12 && j < 12 && (i + j) % 4 == 1)) begin
          pairs_a.push_back(i);
          pairs_b.push_back(j);
        end

    // Integer register operations over corner operands
    code = new("integer operations", RESULTS_AT);
    code.begin_results();
    load_values(code, values);
    for (int op = OP_ADD; op <= OP_AND; op++)
      for (int k = 0; k < 10; k++) begin
        int index;
        index = (op * 11 + k * 5) % pairs_a.size();
        code.op(alu_encode(op, 20, pairs_a[index], pairs_b[index]));
        code.check(20, alu_ref(op, values[pairs_a[index]], values[pairs_b[index]]));
      end
    code.op(rv_addi(0, 3, 5));
    code.check(0, 0);
    code.op(rv_add(21, 0, 3));
    code.check(21, values[3]);
    code.finish_and_drain();
    bench.run_program(0, code);

    // MUL and MULH on the complex multipliers, DIV and REM on the divider
    code = new("multiply and divide", RESULTS_AT + 'h200);
    code.begin_results();
    load_values(code, values);
    for (int op = OP_MUL; op <= OP_REMU; op++)
      for (int k = 0; k < 12; k++) begin
        int a;
        int b;
        if (k < 8) begin
          a = 1 + (k * 3 + op) % 11;
          b = 1 + (k * 5 + op * 3) % 11;
        end else begin
          a = 12 + (k + op) % 5;
          b = 1 + (k * 7 + op) % 16;
        end
        if (op >= OP_DIV && k == 0)
          b = 1;
        if (op >= OP_DIV && k == 1) begin
          a = 5;
          b = 3;
        end
        code.op(alu_encode(op, 20, a, b));
        code.check(20, alu_ref(op, values[a], values[b]));
      end
    code.op(rv_mulh(20, 5, 5));
    code.check(20, ref_mulh(values[5], values[5], 1, 1));
    code.op(rv_mulhu(20, 3, 3));
    code.check(20, ref_mulh(values[3], values[3], 0, 0));
    code.op(rv_mulhsu(20, 3, 3));
    code.check(20, ref_mulh(values[3], values[3], 1, 0));
    code.op(rv_mul(20, 7, 7));
    code.check(20, values[7] * values[7]);
    code.finish_and_drain();
    bench.run_program(1, code);

    // Immediates, upper immediates and x0
    code = new("immediates", RESULTS_AT + 'h400);
    code.begin_results();
    load_values(code, values);
    for (int op = IM_ADDI; op <= IM_SRAI; op++) begin
      int immediates[6];
      if (op >= IM_SLLI)
        immediates = '{0, 1, 15, 16, 31, 7};
      else
        immediates = '{0, 1, -1, 2047, -2048, 'h555};
      foreach (immediates[k]) begin
        int source;
        source = 1 + (op * 5 + k * 3) % 16;
        code.op(imm_encode(op, 20, source, immediates[k]));
        code.check(20, imm_ref(op, values[source], immediates[k]));
      end
    end
    code.op(rv_lui(20, 'hFFFFF));
    code.check(20, 32'hFFFF_F000);
    code.op(rv_lui(20, 'h80000));
    code.check(20, 32'h8000_0000);
    scratch = code.code.size();
    code.op(rv_auipc(20, 'h12345));
    code.check(20, 32'h1234_5000 + 4 * scratch);
    scratch = code.code.size();
    code.op(rv_auipc(20, 0));
    code.check(20, 4 * scratch);
    code.op(rv_fence());
    code.op(rv_fence_i());
    code.op(rv_addi(20, 0, 77));
    code.check(20, 77);
    code.finish_and_drain();
    bench.run_program(2, code);

    // Branches, jumps and the 10-bit PC
    code = new("branches and jumps", RESULTS_AT + 'h600);
    code.begin_results();
    code.op(rv_addi(21, 0, 0));
    not_taken = 0;
    begin
      word_t operands[4][2];
      operands = '{'{32'h5, 32'h5}, '{32'hFFFF_FFFF, 32'h1}, '{32'h1, 32'hFFFF_FFFF},
                   '{32'h8000_0000, 32'h7FFF_FFFF}};
      foreach (operands[n]) begin
        int kinds[6];
        kinds = '{0, 1, 4, 5, 6, 7};
        foreach (kinds[k]) begin
          bit taken;
          word_t a;
          word_t b;
          string tag;
          a = operands[n][0];
          b = operands[n][1];
          case (kinds[k])
            0: taken = a == b;
            1: taken = a != b;
            4: taken = signed'(a) < signed'(b);
            5: taken = signed'(a) >= signed'(b);
            6: taken = a < b;
            default: taken = a >= b;
          endcase
          tag = $sformatf("%0d_%0d", n, k);
          code.li(1, a);
          code.li(2, b);
          code.branch(kinds[k], 1, 2, {"taken_", tag});
          code.op(rv_addi(21, 21, 1));
          code.op(rv_addi(20, 0, 1));
          code.jal(0, {"join_", tag});
          code.label({"taken_", tag});
          code.op(rv_addi(20, 0, 2));
          code.label({"join_", tag});
          code.check(20, taken ? 2 : 1);
          if (!taken)
            not_taken++;
        end
      end
      code.check(21, not_taken);
    end
    scratch = code.code.size();
    code.jal(1, "after_jal");
    code.op(rv_addi(21, 21, 100));
    code.op(rv_addi(21, 21, 100));
    code.label("after_jal");
    code.check(1, 4 * (scratch + 1));
    scratch = code.code.size();
    code.op(rv_auipc(2, 1));
    code.op(rv_jalr(3, 2, 16));
    code.op(rv_addi(21, 21, 100));
    code.op(rv_addi(21, 21, 100));
    code.check(2, 32'h1000 + 4 * scratch);
    code.check(3, 4 * (scratch + 2));
    code.check(21, not_taken);
    code.op(rv_addi(5, 0, 10));
    code.op(rv_addi(6, 0, 0));
    code.label("loop");
    code.op(rv_add(6, 6, 5));
    code.op(rv_addi(5, 5, -1));
    code.bne(5, 0, "loop");
    code.check(6, 55);
    code.finish_and_drain();
    bench.run_program(3, code);

    // Loads and stores of every width, and their ordering within a core
    scratch = 'h2000;
    for (int i = 0; i < 16; i++)
      scratch_words.push_back((i == 0) ? 32'h80FF_7F01 : ((i == 1) ? 32'h7F00_8001 : bench.random32()));
    bench.data_words(scratch / 16, scratch_words);
    code = new("loads and stores", RESULTS_AT + 'h800);
    code.begin_results();
    code.li(10, scratch);
    for (int i = 0; i < 4; i++) begin
      code.op(rv_lw(5, 10, 4 * i));
      code.check(5, scratch_words[i]);
    end
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      logic [7:0] value;
      value = scratch_words[byte_index / 4][8 * (byte_index % 4) +: 8];
      code.op(rv_lb(5, 10, byte_index));
      code.check(5, {{24{value[7]}}, value});
      code.op(rv_lbu(5, 10, byte_index));
      code.check(5, {24'h0, value});
    end
    for (int half = 0; half < 4; half++) begin
      logic [15:0] value;
      value = scratch_words[half / 2][16 * (half % 2) +: 16];
      code.op(rv_lh(5, 10, 2 * half));
      code.check(5, {{16{value[15]}}, value});
      code.op(rv_lhu(5, 10, 2 * half));
      code.check(5, {16'h0, value});
    end
    code.li(11, scratch + 64);
    code.li(6, 32'hCAFE_F00D);
    code.op(rv_sw(6, 11, 0));
    code.op(rv_lw(5, 11, 0));
    code.check(5, 32'hCAFE_F00D);
    code.li(6, 32'h1122_3344);
    code.op(rv_sb(6, 11, 1));
    code.op(rv_lw(5, 11, 0));
    code.check(5, 32'hCAFE_440D);
    code.op(rv_sh(6, 11, 2));
    code.op(rv_sb(6, 11, 0));
    code.op(rv_lw(5, 11, 0));
    code.check(5, 32'h3344_4444);
    code.li(6, 32'hA1B2_C3D4);
    code.op(rv_sb(6, 11, 4));
    code.op(rv_sb(6, 11, 5));
    code.op(rv_sb(6, 11, 6));
    code.op(rv_sb(6, 11, 7));
    code.op(rv_lhu(5, 11, 6));
    code.check(5, 32'h0000_D4D4);
    code.op(rv_sh(6, 11, 8));
    code.op(rv_sw(6, 11, 12));
    code.op(rv_lw(5, 11, -64));
    code.check(5, scratch_words[0]);
    code.op(rv_lw(5, 11, 4));
    code.check(5, 32'hD4D4_D4D4);
    code.op(rv_lh(5, 11, 8));
    code.check(5, 32'hFFFF_C3D4);
    code.op(rv_lw(5, 11, 12));
    code.check(5, 32'hA1B2_C3D4);
    code.finish_and_drain();
    bench.expect_store(scratch / 4 + 16, 32'h3344_4444);
    bench.expect_store(scratch / 4 + 17, 32'hD4D4_D4D4);
    bench.expect_store(scratch / 4 + 18, 32'h0000_C3D4, 32'h0000_FFFF);
    bench.expect_store(scratch / 4 + 19, 32'hA1B2_C3D4);
    bench.run_program(4, code);
    bench.drain(scratch / 16 + 4, 1);

    // CSRs: identity, counters, stream reader registers
    code = new("control and status registers", RESULTS_AT + 'hA00);
    code.op(rv_csrr(20, CSR_MINSTRET));
    code.op(rv_csrr(21, CSR_MCYCLE));
    code.begin_results();
    code.check(20, 0);
    code.check_range(21, 1, 12);
    code.op(rv_csrr(5, CSR_MHARTID));
    code.check(5, 5);
    code.op(rv_csrr(5, CSR_MINSTRET));
    code.op(rv_addi(0, 0, 0));
    code.op(rv_addi(0, 0, 0));
    code.op(rv_addi(0, 0, 0));
    code.op(rv_csrr(6, CSR_MINSTRET));
    code.op(rv_sub(7, 6, 5));
    code.check(7, 4);
    code.op(rv_csrr(5, CSR_MCYCLE));
    for (int i = 0; i < 10; i++)
      code.op(rv_addi(8, 0, i));
    code.op(rv_csrr(6, CSR_MCYCLE));
    code.op(rv_sub(7, 6, 5));
    code.check_range(7, 11, 18);
    code.li(5, 'h1234);
    code.op(rv_csrrw(0, 'h7C4, 5));
    code.li(5, -8);
    code.op(rv_csrrw(0, 'h7C5, 5));
    code.op(rv_csrr(6, 'h7C4));
    code.check(6, 32'h1234, 32'h3FFC);
    code.op(rv_csrr(6, 'h7C5));
    code.check(6, 32'hFFFF_FFF8, 32'h3FFC);
    code.op(rv_csrr(6, 'h7C6));
    code.check(6, 0);
    code.li(5, 'h0F00);
    code.op(rv_csrrs(6, 'h7C4, 5));
    code.check(6, 32'h1234, 32'h3FFC);
    code.op(rv_csrr(6, 'h7C4));
    code.check(6, 32'h1F34, 32'h3FFC);
    code.li(5, 'h0030);
    code.op(rv_csrrc(6, 'h7C4, 5));
    code.op(rv_csrr(6, 'h7C4));
    code.check(6, 32'h1F04, 32'h3FFC);
    code.op(rv_csrrwi(6, 'h7C9, 16));
    code.op(rv_csrrsi(6, 'h7C9, 4));
    code.check(6, 16, 32'h3FFC);
    code.op(rv_csrrci(6, 'h7C9, 16));
    code.check(6, 20, 32'h3FFC);
    code.op(rv_csrr(6, 'h7C9));
    code.check(6, 4, 32'h3FFC);
    code.op(rv_csrr(6, 'h7CE));
    code.check(6, 0);
    code.finish_and_drain();
    bench.run_program(5, code);

    // Late results: a load or divide, a younger write of its destination, a use
    code = new("late result hazards", RESULTS_AT + 'hC00);
    code.begin_results();
    code.li(10, scratch);
    code.li(11, 100);
    code.li(12, 7);
    code.li(13, F_ONE);
    code.li(14, F_THREE);
    code.op(rv_lw(5, 10, 0));
    code.op(rv_addi(5, 0, 1));
    code.op(rv_add(6, 5, 0));
    code.check(6, 1);
    code.check(5, 1);
    code.op(rv_div(5, 11, 12));
    code.op(rv_addi(5, 0, 2));
    code.op(rv_add(6, 5, 0));
    code.check(6, 2);
    code.op(rv_remu(5, 11, 12));
    code.op(rv_addi(5, 0, 3));
    code.op(rv_add(6, 5, 0));
    code.check(6, 3);
    code.op(rv_fdiv(5, 13, 14, 0));
    code.op(rv_addi(5, 0, 4));
    code.op(rv_add(6, 5, 0));
    code.check(6, 4);
    code.op(rv_fsqrt(5, 14, 0));
    code.op(rv_addi(5, 0, 5));
    code.op(rv_add(6, 5, 0));
    code.check(6, 5);
    code.op(rv_lw(5, 10, 0));
    code.op(rv_add(6, 5, 5));
    code.check(6, scratch_words[0] + scratch_words[0]);
    code.op(rv_lw(5, 10, 0));
    code.op(rv_lw(5, 10, 4));
    code.op(rv_add(6, 5, 0));
    code.check(6, scratch_words[1]);
    code.op(rv_div(5, 11, 12));
    code.op(rv_lw(5, 10, 8));
    code.check(5, scratch_words[2]);
    code.op(rv_lw(5, 10, 12));
    code.op(rv_div(5, 11, 12));
    code.check(5, 14);
    code.op(rv_lw(5, 10, 0));
    code.op(rv_addi(5, 5, 1));
    code.check(5, scratch_words[0] + 1);
    code.op(rv_fdiv(5, 13, 14, 0));
    code.op(rv_lw(6, 10, 4));
    code.op(rv_fsqrt(7, 14, 0));
    code.op(rv_add(8, 6, 0));
    code.check(5, ref_fdiv(F_ONE, F_THREE));
    code.check(7, ref_fsqrt(F_THREE));
    code.check(8, scratch_words[1]);
    code.li(7, cx(12000, -3000));
    code.op(rv_lw(5, 10, 4));
    code.op(rv_cmul(6, 5, 7, 0));
    code.check(6, ref_cmac(scratch_words[1], cx(12000, -3000), 0, 0));
    code.op(rv_div(5, 11, 12));
    code.op(rv_mul(5, 11, 12));
    code.check(5, 700);
    code.finish_and_drain();
    bench.run_program(6, code);

    // Older loads and divides complete before the core halts
    code = new("results complete at a halt", RESULTS_AT + 'hE00);
    code.li(10, scratch);
    code.li(11, 100);
    code.li(12, 7);
    code.li(13, F_ONE);
    code.li(14, F_THREE);
    code.op(rv_lw(5, 10, 8));
    code.op(rv_div(6, 11, 12));
    code.op(rv_fdiv(7, 13, 14, 0));
    code.op(rv_ecall());
    code.op(rv_addi(5, 0, 0));
    code.op(rv_addi(6, 0, 0));
    while (code.code.size() < 32)
      code.op(rv_addi(0, 0, 0));
    code.begin_results();
    code.check(5, scratch_words[2]);
    code.check(6, 14);
    code.check(7, ref_fdiv(F_ONE, F_THREE));
    code.finish_and_drain();
    bench.phase("results complete at a halt on core 7");
    bench.load(1 << 7, code);
    bench.start(1 << 7, 0);
    bench.expect_program(code);
    bench.start(1 << 7, 32);
    bench.wait_results("results complete at a halt");

    // A divide behind a non-divide issues at once while its divider is idle
    code = new("divide issue timing", RESULTS_AT);
    code.begin_results();
    code.li(20, 100);
    code.li(21, 7);
    for (int pass = 0; pass < 2; pass++) begin
      code.op(rv_csrr(9 + 2 * pass, CSR_MCYCLE));
      code.op(rv_addi(5, 0, 1));
      code.op(pass == 0 ? rv_div(6, 20, 21) : rv_add(6, 20, 21));
      code.op(rv_addi(7, 0, 2));
      code.op(rv_lui(8, 1));
      code.op(rv_csrr(10 + 2 * pass, CSR_MCYCLE));
      code.check(6, pass == 0 ? 14 : 107);
    end
    code.op(rv_sub(10, 10, 9));
    code.op(rv_sub(12, 12, 11));
    code.op(rv_sub(13, 10, 12));
    code.check(13, 0);
    code.check_range(10, 5, 5);
    code.finish_and_drain();
    bench.run_program(5, code);

    test_halts(bench);
  endtask

  // Halts: ecall, ebreak and every error
  task automatic test_halts(bct_bench bench);
    bct_program code;
    int entries[$];
    bit failing[$];
    string names[$];
    int region;
    word_t pattern[$];

    region = 'h2400;
    for (int i = 0; i < 64; i++)
      pattern.push_back(32'hDEAD_0000 + i);
    bench.data_words(region / 16, pattern);

    // Shared set-up, called by every case
    code = new("halts and errors", region);
    code.jal(0, "cases");
    code.label("setup");
    code.li(11, region);
    code.li(12, REG_BASE);
    code.li(13, 'h8000);
    code.li(15, REG_BASE + 32);
    code.op(rv_jalr(0, 1, 0));
    code.label("cases");
    for (int k = 0; k < 25; k++) begin
      word_t bad;
      bit fails;
      string name;
      fails = 1;
      case (k)
        0:  begin name = "ecall";                        bad = rv_ecall(); fails = 0; end
        1:  begin name = "ebreak";                       bad = rv_ebreak(); fails = 0; end
        2:  begin name = "all-zero word";                bad = 32'h0000_0000; end
        3:  begin name = "custom-0 funct7 2";            bad = enc_r(2, 2, 1, 0, 5, 7'b0001011); end
        4:  begin name = "custom-0 funct3 4";            bad = enc_r(0, 2, 1, 4, 5, 7'b0001011); end
        5:  begin name = "opcode 1111111";               bad = 32'h0000_007F; end
        6:  begin name = "CSR 0x300";                    bad = rv_csrr(5, 'h300); end
        7:  begin name = "load above the cluster registers"; bad = rv_lw(5, 12, 16); end
        8:  begin name = "misaligned word load";         bad = rv_lw(5, 11, 2); end
        9:  begin name = "misaligned half load";         bad = rv_lh(5, 11, 1); end
        10: begin name = "store to 0x8000";              bad = rv_sw(5, 13, 0); end
        11: begin name = "jump to a target with bit 1 set"; bad = rv_jalr(1, 14, 10); end
        12: begin name = "mret";                         bad = 32'h3020_0073; end
        13: begin name = "wfi";                          bad = 32'h1050_0073; end
        14: begin name = "store to a read-only cluster register"; bad = rv_sw(5, 12, 8); fails = 0; end
        15: begin name = "misaligned word store";        bad = rv_sw(5, 11, 1); end
        16: begin name = "custom-0 funct7 64";           bad = enc_r(64, 2, 1, 1, 5, 7'b0001011); end
        17: begin name = "load from 0x4010 by a negative offset"; bad = rv_lw(5, 15, -16); end
        18: begin name = "branch to a target with bit 1 set"; bad = enc_b(6, 0, 0, 0); end
        19: begin name = "fence before a halt";          bad = rv_fence(); fails = 0; end
        20: begin name = "write to mhartid";             bad = rv_csrrw(5, CSR_MHARTID, 5); end
        21: begin name = "set bits of mcycle";           bad = rv_csrrsi(5, CSR_MCYCLE, 1); end
        22: begin name = "fsqrt with rs2 not x0";        bad = enc_r(0, 5, 1, 3, 6, 7'b0001011); end
        23: begin name = "SYSTEM with funct3 4";         bad = 32'h0000_4073; end
        default: begin name = "MISC-MEM with funct3 2";  bad = 32'h0000_200F; end
      endcase
      entries.push_back(code.code.size());
      failing.push_back(fails);
      names.push_back(name);
      code.li(X_RESULT, region + 8 * k);
      code.li(5, 32'hA000_0000 + k);
      code.jal(1, "setup");
      code.op(rv_sw(5, X_RESULT, 0));
      if (k == 11)
        code.op(rv_auipc(14, 0));
      code.op(bad);
      code.op(rv_sw(5, X_RESULT, 4));
      code.op(rv_ecall());
    end
    bench.phase("halts and errors on core 7");
    bench.load(1 << 7, code);
    foreach (entries[k]) begin
      bench.expect_store(region / 4 + 2 * k, 32'hA000_0000 + k);
      if (k == 14 || k == 19)
        bench.expect_store(region / 4 + 2 * k + 1, 32'hA000_0000 + k);
      bench.start(1 << 7, entries[k]);
      bench.wait_sent(names[k]);
      bench.cycles(60);
      bench.note($sformatf("halt case %0d: %s", k, names[k]));
      bench.status(8'h00, failing[k] ? 8'h80 : 8'h00, {"STATUS after ", names[k]});
    end
    bench.drain(region / 16, 13);
    bench.wait_results("halt results");

    // Every core's error bit, then every running bit seen by core 0
    bench.phase("an illegal instruction on every core");
    code = new("illegal instruction on every core");
    code.op(32'h0000_0000);
    bench.load(8'hFF, code);
    bench.start(8'hFF);
    bench.wait_sent("illegal instruction on every core");
    bench.cycles(40);
    bench.status(8'h00, 8'hFF, "STATUS with every core failed");
    bench.phase("running mask read by core 0 while the others wait for its token");
    bench.topology(0, TOKEN_RING);
    for (int c = 0; c < NUM_CORES; c++) begin
      bct_program running;
      running = new($sformatf("running mask, core %0d", c), RESULTS_AT);
      if (c == 0) begin
        running.begin_results();
        running.li(5, REG_BASE);
        running.op(rv_lw(6, 5, 4));
        running.check(6, 32'h0000_00FF);
      end
      running.drain_in_turn(c == 0, c == NUM_CORES - 1);
      running.op(rv_ecall());
      bench.load(1 << c, running);
      if (c == 0)
        bench.expect_program(running);
    end
    bench.start(8'hFF);
    bench.wait_results("running mask");
    bench.cycles(300);
    bench.status(8'h00, 8'h00, "STATUS after every core halted");
  endtask

  // Queue 3 of every core carries the drain token, in one ring of eight
  localparam logic [63:0] TOKEN_RING = 64'h0808_0808_0808_0808;

  // Run one program on each core at once and expect their drains in core order
  task automatic run_in_turn(bct_bench bench, bct_program programs[NUM_CORES], string what,
                             int limit = 40000);
    bench.phase($sformatf("%s on every core", what));
    for (int c = 0; c < NUM_CORES; c++)
      bench.load(1 << c, programs[c]);
    for (int c = 0; c < NUM_CORES; c++)
      bench.expect_program(programs[c]);
    bench.start(8'hFF);
    bench.wait_sent(what, limit);
    bench.wait_results(what, limit);
  endtask

  // ---------------------------------------------------------------------
  // Run: complex arithmetic corner values

  task automatic test_complex(bct_bench bench);
    bct_program code;
    word_t a_list[$];
    word_t b_list[$];
    word_t c_list[$];
    bit    acc_list[$];
    word_t chain[9];
    word_t acc;

    // Rounding ties, saturation of each half, exact limits
    a_list = '{cx(1, 0), cx(-1, 0), cx(1, 0), cx(-1, 0), cx(0, 1), cx(0, -1),
               cx(-32768, 0), cx(-32768, 0), cx(0, -32768), cx(-32768, -32768),
               cx(-32768, -32768), cx(32767, 32767), cx(-32768, 32767), cx(16384, 0),
               cx(-32768, 0), cx(1, 0), cx(1, 1), cx(0, 0), cx(32767, -32768),
               cx(-1, -1)};
    b_list = '{cx(16384, 0), cx(16384, 0), cx(16383, 0), cx(16385, 0), cx(0, 16384),
               cx(0, 16384), cx(-32768, 0), cx(0, -32768), cx(0, -32768), cx(-32768, -32768),
               cx(-32768, 32767), cx(32767, 32767), cx(-32768, 32767), cx(16384, 0),
               cx(32767, 0), cx(16384, 0), cx(16384, -16384), cx(12345, -321),
               cx(32767, -32768), cx(-16384, 16384)};
    c_list = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, cx(32767, -32768), cx(-32768, 100),
               cx(5, -5), cx(-1, -1), cx(-32768, 32767), cx(0, 0), cx(32767, 32767)};
    acc_list = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 1, 1, 1};
    for (int i = 0; i < 14; i++) begin
      a_list.push_back(bench.random32());
      b_list.push_back(bench.random32());
      c_list.push_back(bench.random32());
      acc_list.push_back(i % 2);
    end

    code = new("complex corner values", RESULTS_AT);
    code.begin_results();
    foreach (a_list[i]) begin
      code.li(5, a_list[i]);
      code.li(6, b_list[i]);
      if (acc_list[i]) begin
        code.li(7, c_list[i]);
        code.op(rv_cmac(7, 5, 6, i % 2));
        code.check(7, ref_cmac(a_list[i], b_list[i], c_list[i], 1));
      end else begin
        code.op(rv_cmul(7, 5, 6, i % 2));
        code.check(7, ref_cmac(a_list[i], b_list[i], 0, 0));
      end
    end
    code.op(rv_cmul(7, 5, 0, 0));
    code.check(7, 0);
    code.op(rv_cmac(0, 5, 6, 0));
    code.check(0, 0);
    code.finish_and_drain();
    bench.run_program(2, code);

    // Chains on one accumulator, issued back to back, and MUL between them
    for (int i = 1; i <= 8; i++)
      chain[i] = (i == 8) ? cx(-32768, -32768) : bench.random32();
    code = new("complex chains", RESULTS_AT + 'h200);
    code.begin_results();
    for (int i = 1; i <= 8; i++)
      code.li(i, chain[i]);
    acc = bench.random32();
    code.li(20, acc);
    for (int step = 0; step < 24; step++) begin
      int x;
      int y;
      x = 1 + (step * 3) % 8;
      y = 1 + (step * 5 + 2) % 8;
      code.op(rv_cmac(20, x, y, 0));
      acc = ref_cmac(chain[x], chain[y], acc, 1);
      if (step % 6 == 5)
        code.check(20, acc);
    end
    code.op(rv_csrr(12, CSR_MCYCLE));
    for (int step = 0; step < 16; step++) begin
      code.op(rv_cmac(20, 1 + step % 8, 8 - step % 8, 0));
      acc = ref_cmac(chain[1 + step % 8], chain[8 - step % 8], acc, 1);
    end
    code.op(rv_csrr(13, CSR_MCYCLE));
    code.op(rv_sub(13, 13, 12));
    code.check(20, acc);
    code.check_range(13, 17, 19);
    code.li(22, 0);
    code.op(rv_cmul(21, 1, 2, 0));
    code.op(rv_cmac(21, 21, 3, 0));
    code.op(rv_cmac(22, 21, 4, 0));
    code.check(21, ref_cmac(ref_cmul_word(chain[1], chain[2]), chain[3],
                            ref_cmul_word(chain[1], chain[2]), 1));
    code.check(22, ref_cmac(ref_cmac(ref_cmul_word(chain[1], chain[2]), chain[3],
                                     ref_cmul_word(chain[1], chain[2]), 1),
                            chain[4], 32'h0, 0) );
    code.li(23, 0);
    code.op(rv_cmac(23, 8, 8, 0));
    code.op(rv_mul(24, 1, 2));
    code.op(rv_cmac(23, 8, 8, 0));
    code.op(rv_mulh(10, 3, 4));
    code.op(rv_cmac(23, 7, 6, 0));
    code.op(rv_mulhu(11, 5, 6));
    acc = ref_cmac(chain[8], chain[8], 0, 1);
    acc = ref_cmac(chain[8], chain[8], acc, 1);
    acc = ref_cmac(chain[7], chain[6], acc, 1);
    code.check(23, acc);
    code.check(24, chain[1] * chain[2]);
    code.check(10, ref_mulh(chain[3], chain[4], 1, 1));
    code.check(11, ref_mulh(chain[5], chain[6], 0, 0));
    code.finish_and_drain();
    bench.run_program(6, code);
  endtask

  function automatic word_t ref_cmul_word(word_t a, word_t b);
    return ref_cmac(a, b, 0, 0);
  endfunction

  // ---------------------------------------------------------------------
  // Run: divide and square root

  function automatic word_t random_float(bct_bench bench);
    word_t value;
    int exponent;
    value = bench.random32();
    case (bench.random_range(0, 9))
      0: exponent = bench.random_range(1, 24);
      1: exponent = bench.random_range(230, 254);
      default: exponent = bench.random_range(100, 154);
    endcase
    value[30:23] = 8'(exponent);
    return value;
  endfunction

  task automatic test_divsqrt(bct_bench bench);
    bct_program programs[NUM_CORES];
    word_t a_list[$];
    word_t b_list[$];
    bit    sqrt_list[$];

    // Specials, then random operands
    a_list = '{F_ONE, 32'hBF80_0000, F_ONE, 32'h0, 32'h8000_0000, F_INF, 32'hFF80_0000, F_NAN,
               F_ONE, 32'h7F80_0001, 32'hFFC0_0000, F_INF, 32'hFF80_0000, F_TWO, F_TWO,
               32'h8000_0000, 32'h0, F_SUBNORMAL, 32'h8000_0400, F_ONE, F_ONE, F_MAX,
               32'hFF7F_FFFF, F_MIN_NORMAL, F_MIN_NORMAL, 32'h0100_0000, F_ONE, 32'hC0E0_0000,
               F_TWO, F_MAX, F_SUBNORMAL, 32'h00FF_FFFF,
               32'h8000_0000, 32'h0, 32'hBF80_0000, F_INF, 32'hFF80_0000, F_NAN, 32'h4080_0000,
               F_TWO, F_SUBNORMAL, 32'h8000_0400, F_MAX, F_MIN_NORMAL, 32'h3F80_0001,
               32'h7F80_0001, F_THREE};
    b_list = '{32'h0, 32'h0, 32'h8000_0000, 32'h0, 32'h0, F_INF, F_INF, F_ONE, F_NAN, F_ONE,
               F_ONE, F_TWO, F_TWO, F_INF, 32'hFF80_0000, 32'h40A0_0000, 32'hC0A0_0000, F_ONE,
               F_ONE, F_SUBNORMAL, 32'h8000_0400, F_HALF, F_HALF, 32'h4080_0000, F_ONE, F_TWO,
               F_THREE, F_TWO, F_THREE, F_MAX, F_SUBNORMAL, F_TWO,
               0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    for (int i = 0; i < 47; i++)
      sqrt_list.push_back(i >= 32);
    for (int i = 0; i < 49; i++) begin
      sqrt_list.push_back(i % 3 == 0);
      a_list.push_back(random_float(bench));
      b_list.push_back(random_float(bench));
      if (sqrt_list[$] && bench.roll(70))
        a_list[$][31] = 1'b0;
    end

    // Spread the operations over every core so both units serve four at once
    for (int c = 0; c < NUM_CORES; c++) begin
      programs[c] = new($sformatf("divide and square root on core %0d", c),
                        RESULTS_AT + 'h100 * c);
      programs[c].begin_results();
    end
    foreach (a_list[i]) begin
      bct_program code;
      word_t expected;
      code = programs[i % NUM_CORES];
      code.li(5, a_list[i]);
      if (sqrt_list[i]) begin
        code.op(rv_fsqrt(6, 5, i % 2));
        expected = ref_fsqrt(a_list[i]);
      end else begin
        code.li(7, b_list[i]);
        code.op(rv_fdiv(6, 5, 7, i % 2));
        expected = ref_fdiv(a_list[i], b_list[i]);
      end
      code.check(6, expected);
    end
    for (int c = 0; c < NUM_CORES; c++) begin
      programs[c].drain_in_turn(c == 0, c == NUM_CORES - 1);
      programs[c].op(rv_ecall());
    end
    bench.phase("topology for the drain token");
    bench.topology(0, TOKEN_RING);
    run_in_turn(bench, programs, "divide and square root");
  endtask


  function automatic logic [63:0] same_config(logic [7:0] value);
    return {8{value}};
  endfunction

  // Words a core sends on queue q in the rate runs: a random base register
  // plus a small offset, so that every data bit of every hop toggles
  word_t rate_base[16];

  function automatic word_t rate_word(int q, int k);
    return rate_base[1 + k % 15] + 32'((q << 6) + k);
  endfunction

  // ---------------------------------------------------------------------
  // Run: queues, both topologies

  localparam int RATE_WORDS = 24;

  task automatic test_queue_rates(bct_bench bench, bit two_rings);
    logic [63:0] config_bytes;
    int groups[$];

    for (int r = 1; r <= 15; r++)
      rate_base[r] = bench.random32();
    config_bytes = same_config(8'h0F);
    for (int c = 0; c < NUM_CORES; c++)
      if (c % (two_rings ? 4 : 8) >= 2)
        config_bytes[8*c +: 8] = 8'hAF;
    bench.phase($sformatf("topology: %s, queues 1 and 3 forwarding in the relays",
                          two_rings ? "two rings of four" : "one ring of eight"));
    bench.topology(two_rings, config_bytes);
    groups = two_rings ? '{0, 4} : '{0};

    foreach (groups[g]) begin
      int receiver;
      int last;
      int mask;
      bct_program receive;
      bct_program inject;
      bct_program relays[$];

      receiver = groups[g];
      last = two_rings ? receiver + 3 : 7;
      mask = 0;
      for (int c = receiver; c <= last; c++)
        mask |= 1 << c;

      // Receiver times back-to-back pops, then stores the rest in order
      receive = new($sformatf("queue words back at core %0d", receiver),
                    two_rings && receiver == 4 ? 'h3800 : 'h3000);
      receive.begin_results();
      for (int q = 0; q < 4; q++) begin
        word_t sum;
        sum = rate_word(q, 0);
        receive.op(rv_add(5, 28 + q, 0));
        receive.op(rv_csrr(9, CSR_MCYCLE));
        for (int k = 1; k < RATE_WORDS; k++) begin
          receive.op(rv_add(5, 5, 28 + q));
          sum += rate_word(q, k);
        end
        receive.op(rv_csrr(10, CSR_MCYCLE));
        receive.op(rv_sub(11, 10, 9));
        receive.check_range(11, RATE_WORDS, RATE_WORDS + 6);
        receive.check(5, sum);
        for (int k = RATE_WORDS; k < 2 * RATE_WORDS; k++)
          receive.check(28 + q, rate_word(q, k));
      end
      receive.finish_and_drain();

      // Injector pushes one word a cycle on each queue in turn
      inject = new($sformatf("queue injector core %0d", receiver + 1));
      for (int r = 1; r <= 15; r++)
        inject.li(r, rate_base[r]);
      for (int q = 0; q < 4; q++)
        for (int k = 0; k < 2 * RATE_WORDS; k++)
          inject.op(rv_addi(28 + q, 1 + k % 15, (q << 6) + k));
      inject.op(rv_ecall());

      // Relays move queues 0 and 2 by instruction, 1 and 3 by forwarding
      for (int c = receiver + 2; c <= last; c++) begin
        bct_program relay;
        relay = new($sformatf("queue relay core %0d", c), 'h3400 + 'h40 * c);
        relay.begin_results();
        relay.op(rv_addi(6, 0, 0));
        relay.op(rv_addi(8, 0, 0));
        for (int q = 0; q < 4; q++)
          for (int k = 0; k < 2 * RATE_WORDS; k++)
            if (q % 2 == 0)
              relay.op(rv_add(28 + q, 28 + q, 0));
            else
              relay.op(rv_add(5 + q, 5 + q, 28 + q));
        begin
          word_t sum1;
          word_t sum3;
          sum1 = 0;
          sum3 = 0;
          for (int k = 0; k < 2 * RATE_WORDS; k++) begin
            sum1 += rate_word(1, k);
            sum3 += rate_word(3, k);
          end
          relay.check(6, sum1);
          relay.check(8, sum3);
        end
        relay.op(rv_ecall());
        relays.push_back(relay);
      end

      bench.phase($sformatf("one word a cycle from core %0d through cores %0d to %0d back to core %0d",
                            receiver + 1, receiver + 2, last, receiver));
      bench.load(1 << receiver, receive);
      bench.load(1 << (receiver + 1), inject);
      foreach (relays[r]) begin
        bench.load(1 << (receiver + 2 + r), relays[r]);
        bench.mirror_program(relays[r]);
      end
      bench.expect_program(receive);
      bench.start(mask);
      bench.wait_results("queue rates");
      foreach (relays[r])
        bench.drain(relays[r].first_beat(), 1);
      bench.wait_results("relay sums");
    end
  endtask

  function automatic word_t push_value(int core, int index);
    return 32'h1357_9BDF * (core + 1) + 32'h0246_8ACE * index;
  endfunction

  // A sender whose destination is a queue register while the next queue, any
  // slice between and its own outbound slots are full
  function automatic void late_queue_sender(bct_program code, int data_address, int fill);
    code.li(10, data_address);
    code.li(11, 100);
    code.li(12, 7);
    code.li(13, F_ONE);
    code.li(14, F_THREE);
    for (int k = 0; k < fill; k++)
      code.op(rv_addi(28, 0, 40 + k));
    code.op(rv_lw(28, 10, 0));
    code.op(rv_addi(28, 0, 15));
    code.op(rv_div(28, 11, 12));
    code.op(rv_addi(28, 0, 16));
    code.op(rv_fdiv(28, 13, 14, 0));
    code.op(rv_addi(28, 0, 17));
  endfunction

  // The receiver waits long enough for the sender to meet a full queue
  function automatic void late_queue_receiver(bct_program code, word_t loaded, int fill);
    code.li(5, 80);
    code.label("delay");
    code.op(rv_addi(5, 5, -1));
    code.bne(5, 0, "delay");
    for (int k = 0; k < fill; k++)
      code.check(28, 40 + k);
    code.check(28, loaded);
    code.op(rv_add(7, 28, 0));
    code.check(7, 15);
    code.bne(28, 0, "popped_by_branch");
    code.op(rv_addi(7, 0, 0));
    code.label("popped_by_branch");
    code.check(28, 16);
    code.op(rv_add(8, 28, 0));
    code.check(8, ref_fdiv(F_ONE, F_THREE));
    code.check(7, 15);
    code.check(28, 17);
  endfunction

  task automatic test_queues(bct_bench bench);
    bct_program sender;
    bct_program middle;
    bct_program last;
    word_t low_words[$];
    word_t high_words[$];
    word_t reader_words[$];
    logic [63:0] config_bytes;
    int sum;
    bct_program programs[NUM_CORES];
    word_t complex_c;
    word_t complex_d;
    word_t complex_e;

    test_queue_rates(bench, 0);
    test_queue_rates(bench, 1);

    // Data for loads and stream readers
    for (int i = 0; i < 4; i++) begin
      low_words.push_back(bench.random32());
      high_words.push_back(bench.random32());
    end
    for (int i = 0; i < 32; i++)
      reader_words.push_back(bench.random32());
    bench.data_words(0, low_words);
    bench.data_words(1023, high_words);
    bench.data_words('h2800 / 16, reader_words);

    // Every core pushes on every queue from write-back and from late results
    bench.phase("every core pushes on its four queues, then pops what its neighbour pushed");
    bench.topology(0, same_config(8'h0F));
    for (int c = 0; c < NUM_CORES; c++) begin
      bct_program code;
      int from;
      from = (c + NUM_CORES - 1) % NUM_CORES;
      code = new($sformatf("pushes and pops on every queue, core %0d", c), RESULTS_AT + 'h80 * c);
      code.begin_results();
      code.li(10, 'h2800);
      code.li(11, 100 + c);
      code.li(12, 7);
      code.li(13, F_ONE);
      code.li(14, F_THREE + (c << 20));
      code.li(1, push_value(c, 1));
      code.li(2, push_value(c, 2));
      code.li(3, push_value(c, 3));
      code.li(4, push_value(c, 4));
      for (int k = 0; k < 6; k++)
        for (int q = 0; q < 4; q++)
          case ((k + q) % 6)
            0: code.op(rv_addi(28 + q, 1, q));
            1: code.op(rv_lw(28 + q, 10, 4 * q));
            2: code.op(rv_div(28 + q, 11, 12));
            3: code.op(rv_add(28 + q, 2, 3));
            4: code.op(rv_fdiv(28 + q, 13, 14, 0));
            default: code.op(rv_mul(28 + q, 4, 4));
          endcase
      for (int q = 0; q < 4; q++)
        for (int k = 0; k < 6; k++)
          case ((k + q) % 6)
            0: code.check(28 + q, push_value(from, 1) + q);
            1: code.check(28 + q, reader_words[q]);
            2: code.check(28 + q, (100 + from) / 7);
            3: code.check(28 + q, push_value(from, 2) + push_value(from, 3));
            4: code.check(28 + q, ref_fdiv(F_ONE, F_THREE + (from << 20)));
            default: code.check(28 + q, push_value(from, 4) * push_value(from, 4));
          endcase
      code.drain_in_turn(c == 0, c == NUM_CORES - 1);
      code.op(rv_ecall());
      programs[c] = code;
    end
    run_in_turn(bench, programs, "pushes on every queue");

    // Every reader of every core, on closed queues
    bench.phase("stream readers on every queue of every core");
    bench.topology(0, same_config(8'h0F), same_config(8'h0F));
    for (int c = 0; c < NUM_CORES; c++) begin
      bct_program code;
      code = new($sformatf("four stream readers, core %0d", c), RESULTS_AT + 'h80 * c);
      code.begin_results();
      for (int q = 0; q < 4; q++) begin
        code.li(5, 'h2800 + 4 * ((c + q) % 8));
        code.op(rv_csrw('h7C0 + 4 * q, 5));
        code.op(rv_addi(5, 0, 4));
        code.op(rv_csrw('h7C1 + 4 * q, 5));
        code.op(rv_addi(6 + q, 0, 0));
      end
      for (int q = 0; q < 4; q++) begin
        code.op(rv_addi(5, 0, 20 + q));
        code.op(rv_csrw('h7C2 + 4 * q, 5));
      end
      for (int k = 0; k < 23; k++)
        for (int q = 0; q < 4; q++)
          if (k < 20 + q)
            code.op(rv_add(6 + q, 6 + q, 28 + q));
      for (int q = 0; q < 4; q++) begin
        word_t sum;
        sum = 0;
        for (int k = 0; k < 20 + q; k++)
          sum += reader_words[(c + q) % 8 + k];
        code.check(6 + q, sum);
        code.op(rv_csrr(5, 'h7C2 + 4 * q));
        code.check(5, 0);
      end
      code.op(rv_ecall());
      bench.load(1 << c, code);
      bench.mirror_program(code);
      programs[c] = code;
    end
    bench.start(8'hFF);
    bench.wait_halted(8'h00, "stream readers");
    for (int c = 0; c < NUM_CORES; c++)
      bench.drain(programs[c].first_beat(), programs[c].result_beats());
    bench.wait_results("stream reader sums");

    // Bound a reader's wait behind the other readers
    // Reader 1 is timed alone and then behind readers 0, 2 and 3, on one core
    // with the other cores halted. Each of them loads four words into an
    // empty queue and never runs out of room, so every load that goes ahead
    // of reader 1 delays its first word by one cycle.
    last = new("stream reader turns", RESULTS_AT + 'h400);
    last.begin_results();
    for (int q = 0; q < 4; q++) begin
      last.li(5, 'h2800 + 16 * q);
      last.op(rv_csrw('h7C0 + 4 * q, 5));
      last.op(rv_addi(5, 0, 4));
      last.op(rv_csrw('h7C1 + 4 * q, 5));
    end
    last.op(rv_addi(5, 0, 1));
    last.op(rv_addi(6, 0, 4));

    // Time reader 1 alone
    last.op(rv_csrr(10, CSR_MCYCLE));
    last.op(rv_csrw('h7C6, 5));
    last.op(rv_add(7, 29, 0));
    last.op(rv_csrr(11, CSR_MCYCLE));
    last.check(7, reader_words[4]);

    // Time it again behind readers 0, 2 and 3
    last.op(rv_csrw('h7C2, 6));
    last.op(rv_csrw('h7CA, 6));
    last.op(rv_csrw('h7CE, 6));
    last.op(rv_csrr(12, CSR_MCYCLE));
    last.op(rv_csrw('h7C6, 5));
    last.op(rv_add(8, 29, 0));
    last.op(rv_csrr(13, CSR_MCYCLE));
    last.check(8, reader_words[5]);
    last.op(rv_sub(11, 11, 10));
    last.op(rv_sub(13, 13, 12));
    last.op(rv_sub(14, 13, 11));
    last.check_range(14, 0, 3);

    // Collect the other readers' words
    for (int q = 0; q < 4; q++) begin
      if (q == 1)
        continue;
      for (int k = 0; k < 4; k++)
        last.op(rv_add(20 + k, 28 + q, 0));
      for (int k = 0; k < 4; k++)
        last.check(20 + k, reader_words[4 * q + k]);
    end
    last.finish_and_drain();
    bench.run_program(2, last);

    config_bytes = same_config(8'h0F);
    config_bytes[15:8] = 8'h2F;
    bench.phase("topology: one ring of eight, forwarding on queue 1 of core 1, reader queues closed");
    bench.topology(0, config_bytes, 64'h0000_0008_0001_0000);

    // Late results into a full queue, forwarding order, peek and pop
    complex_c = bench.random32();
    complex_d = bench.random32();
    complex_e = bench.random32();
    sender = new("late results into a full queue, sender core 0");
    late_queue_sender(sender, 4, 8);
    sender.op(rv_addi(29, 0, 300));
    sender.op(rv_addi(29, 0, 400));
    sender.li(5, complex_c);
    sender.op(rv_add(30, 5, 0));
    sender.li(5, complex_d);
    sender.op(rv_add(30, 5, 0));
    sender.op(rv_ecall());

    middle = new("late results into a full queue, core 1", RESULTS_AT);
    middle.begin_results();
    late_queue_receiver(middle, low_words[1], 8);
    middle.li(6, 1000);
    middle.op(rv_add(29, 29, 6));
    middle.op(rv_add(7, 29, 29));
    middle.check(7, 800);
    middle.li(9, complex_e);
    middle.op(rv_addi(8, 0, 0));
    middle.op(rv_cmac(8, 30, 9, 0));
    middle.op(rv_cmac(8, 30, 9, 1));
    middle.check(8, ref_cmac(complex_c, complex_e, ref_cmac(complex_c, complex_e, 0, 1), 1));
    middle.check(30, complex_d);
    middle.op(rv_cmac(31, 9, 9, 0));
    middle.drain_in_turn(1, 0, 2);
    middle.op(rv_ecall());

    last = new("forwarding order and stream readers, core 2", RESULTS_AT + 'h200);
    last.begin_results();
    last.li(5, 'h2800);
    last.op(rv_csrw(CSR_SR0_BASE, 5));
    last.op(rv_addi(5, 0, 4));
    last.op(rv_csrw(CSR_SR0_STRIDE, 5));
    last.op(rv_addi(5, 0, 8));
    last.op(rv_csrw(CSR_SR0_COUNT, 5));
    for (int k = 0; k < 8; k++)
      last.check(28, reader_words[k]);
    last.op(rv_addi(5, 0, 8));
    last.op(rv_csrw(CSR_SR0_BASE, 5));
    last.op(rv_addi(5, 0, -4));
    last.op(rv_csrw(CSR_SR0_STRIDE, 5));
    last.op(rv_addi(5, 0, 4));
    last.op(rv_csrw(CSR_SR0_COUNT, 5));
    last.check(28, low_words[2]);
    last.check(28, low_words[1]);
    last.check(28, low_words[0]);
    last.check(28, high_words[3]);
    last.op(rv_csrr(6, CSR_SR0_COUNT));
    last.check(6, 0);
    last.check(29, 300);
    last.check(29, 1300);
    last.check(29, 400);
    last.check(31, ref_cmac(complex_e, complex_e, 0, 0));
    last.drain_in_turn(0, 1, 2);
    last.op(rv_ecall());

    bench.phase("late results into a full queue, forwarding order, peek and pop, stream readers");
    bench.load(1 << 0, sender);
    bench.load(1 << 1, middle);
    bench.load(1 << 2, last);
    bench.expect_program(middle);
    bench.expect_program(last);
    bench.start(8'h07);
    bench.wait_results("queue order");

    // The same late results through the top slice from core 3 to core 4
    sender = new("late results through the top slice, sender core 3");
    late_queue_sender(sender, 4, 12);
    sender.op(rv_ecall());
    middle = new("late results through the top slice, core 4", RESULTS_AT + 'h400);
    middle.begin_results();
    late_queue_receiver(middle, low_words[1], 12);
    middle.li(5, 'h2800 + 8);
    middle.op(rv_csrw('h7CC, 5));
    middle.op(rv_addi(5, 0, 4));
    middle.op(rv_csrw('h7CD, 5));
    middle.op(rv_addi(5, 0, 6));
    middle.op(rv_csrw('h7CE, 5));
    for (int k = 0; k < 6; k++)
      middle.check(31, reader_words[2 + k]);
    middle.finish_and_drain();
    bench.phase("late results through the top slice");
    bench.load(1 << 3, sender);
    bench.load(1 << 4, middle);
    bench.expect_program(middle);
    bench.start(8'h18);
    bench.wait_results("queue order through the slice");

    // A reader on an open queue takes only entries not promised to its link
    sender = new("link words beside a stream reader, core 5");
    for (int k = 0; k < 8; k++)
      sender.op(rv_addi(29, 0, 500 + k));
    sender.op(rv_ecall());
    last = new("stream reader beside link words, core 6", RESULTS_AT + 'h600);
    last.begin_results();
    last.li(5, 'h2800 + 4);
    last.op(rv_csrw('h7C4, 5));
    last.op(rv_addi(5, 0, 8));
    last.op(rv_csrw('h7C5, 5));
    last.op(rv_addi(5, 0, 7));
    last.op(rv_csrw('h7C6, 5));
    last.op(rv_addi(6, 0, 0));
    for (int k = 0; k < 15; k++)
      last.op(rv_add(6, 6, 29));
    sum = 0;
    for (int k = 0; k < 8; k++)
      sum += 500 + k;
    for (int k = 0; k < 7; k++)
      sum += int'(reader_words[1 + 2 * k]);
    last.check(6, sum);
    last.op(rv_csrr(6, 'h7C6));
    last.check(6, 0);
    last.finish_and_drain();
    bench.phase("stream reader and link words on one open queue");
    bench.load(1 << 5, sender);
    bench.load(1 << 6, last);
    bench.expect_program(last);
    bench.start(8'h60);
    bench.wait_results("stream reader beside the link");

    // Q1 of the queue chain model: a reader on a closed queue, its pops forwarded
    config_bytes = same_config(8'h01);
    config_bytes[7:0] = 8'h11;
    bench.phase("queue chain counterexample Q1: reader on a closed, forwarding queue");
    bench.topology(0, config_bytes, 64'h01);
    sender = new("reader with forwarding, core 0");
    sender.li(5, 'h2800 + 16);
    sender.op(rv_csrw(CSR_SR0_BASE, 5));
    sender.op(rv_addi(5, 0, 4));
    sender.op(rv_csrw(CSR_SR0_STRIDE, 5));
    sender.op(rv_csrw(CSR_SR0_COUNT, 5));
    for (int k = 0; k < 4; k++)
      sender.op(rv_add(0, 28, 0));
    sender.op(rv_ecall());
    last = new("forwarded reader words, core 1", RESULTS_AT + 'h600);
    last.begin_results();
    for (int k = 0; k < 4; k++)
      last.check(28, reader_words[4 + k]);
    last.finish_and_drain();
    bench.load(1 << 0, sender);
    bench.load(1 << 1, last);
    bench.expect_program(last);
    bench.start(8'h03);
    bench.wait_results("reader on a closed queue");

    // Q2: a second TOPOLOGY right behind the first must not leave stale credits
    bench.phase("queue chain counterexample Q2: two topology packets back to back");
    bench.topology(0, same_config(8'h03));
    bench.topology(0, same_config(8'h03));
    // The sender runs ahead by four queue entries, four slice entries and its
    // own four slots, and then stalls until the receiver pops.
    sender = new("sixteen pushes into the slice, core 3", RESULTS_AT + 'h700);
    sender.begin_results();
    for (int k = 1; k <= 12; k++)
      sender.op(rv_addi(28, 0, k));
    sender.op(rv_csrr(9, CSR_MCYCLE));
    sender.op(rv_addi(28, 0, 13));
    sender.op(rv_csrr(10, CSR_MCYCLE));
    for (int k = 14; k <= 16; k++)
      sender.op(rv_addi(28, 0, k));
    sender.op(rv_sub(11, 10, 9));
    sender.check_range(11, 100, 5000);
    sender.drain_in_turn(1, 0, 1);
    sender.op(rv_ecall());
    last = new("sixteen pops after a delay, core 4", RESULTS_AT + 'h800);
    last.begin_results();
    last.li(5, 64);
    last.label("delay");
    last.op(rv_addi(5, 5, -1));
    last.bne(5, 0, "delay");
    for (int k = 1; k <= 16; k++)
      last.check(28, k);
    last.drain_in_turn(0, 1, 1);
    last.op(rv_ecall());
    bench.load(1 << 3, sender);
    bench.load(1 << 4, last);
    bench.expect_program(sender);
    bench.expect_program(last);
    bench.start(8'h18);
    bench.wait_results("credits after two topology packets");
  endtask

  // ---------------------------------------------------------------------
  // Run: streams with random valid and ready

  task automatic test_streams(bct_bench bench);
    bct_program code;
    bit drained[L1_BEATS];
    longint release_cycle;
    longint offered;

    // The ready pattern that a registered ready would break
    bench.phase("result ready 1,1,0,1,1");
    bench.data_random(100, 24);
    bench.wait_sent("data");
    repeat (12) begin
      bench.ready_pattern.push_back(1);
      bench.ready_pattern.push_back(1);
      bench.ready_pattern.push_back(0);
      bench.ready_pattern.push_back(1);
      bench.ready_pattern.push_back(1);
    end
    bench.drain(100, 24);
    bench.wait_results("ready pattern");

    drained = '{default: 0};

    // Random traffic with random valid and ready. A drain and a later DATA
    // packet to the same beats meet in a free order, so such a DATA packet
    // waits until the drain has been received.
    bench.phase("random valid and ready");
    bench.valid_percent = 60;
    bench.ready_percent = 55;
    bench.data_random(1020, 8);
    for (int i = 0; i < 60; i++) begin
      int first;
      int length;
      first = bench.random_range(0, 1023);
      if (bench.roll(55)) begin
        length = bench.random_range(1, 20);
        for (int b = 0; b < length; b++)
          if (drained[(first + b) % L1_BEATS]) begin
            bench.wait_results("drains before overlapping DATA");
            drained = '{default: 0};
          end
        bench.data_random(first, length);
      end else begin
        length = (i == 10) ? 6 : bench.random_range(1, 24);
        if (i == 10)
          first = 1022;
        for (int b = 0; b < length; b++)
          drained[(first + b) % L1_BEATS] = 1;
        bench.drain(first, length);
      end
      if (i % 20 == 19) begin
        bench.status(0, 0, "STATUS between random packets");
        drained = '{default: 0};
      end
    end
    bench.wait_results("random traffic");

    // A long drain, then STATUS behind it
    bench.phase("STATUS behind a long drain");
    bench.valid_percent = 100;
    bench.ready_percent = 30;
    bench.data_random(200, 64);
    bench.drain(200, 64);
    bench.status(0, 0, "STATUS behind a drain");

    // Descriptor queue full: the stream stops behind a waiting DRAIN packet
    bench.phase("descriptor queue full while the result stream is stopped");
    bench.ready_percent = 0;
    offered = bench.beats_accepted + 16;
    for (int i = 0; i < 16; i++)
      bench.drain(200 + 4 * i, 4);
    bench.data_random(600, 2);
    bench.cycles(200);
    bench.note($sformatf("%0d of 19 beats taken while the result stream was stopped",
                         bench.beats_accepted + 16 - offered));
    if (bench.send_q.size() == 0)
      bench.error("the sample stream took sixteen DRAIN packets and the DATA behind them while the result stream was stopped");
    release_cycle = bench.cycle;
    bench.ready_percent = 70;
    bench.wait_results("waiting DRAIN packets");
    if (bench.accept_cycle[offered] < release_cycle)
      bench.error("the DATA behind the waiting DRAIN packets was taken before the result stream restarted");

    bench.ready_percent = 0;
    bench.drain(100, 8);
    bench.drain(200, 8);
    bench.drain(300, 8);
    code = new("three drains written by core 0");
    code.li(5, REG_BASE);
    code.li(6, {5'h0, 11'd0, 6'h0, 10'd100});
    code.op(rv_sw(6, 5, 0));
    for (int i = 0; i < 3; i++) begin
      code.li(5, REG_BASE);
      code.li(6, {5'h0, 11'd8, 6'h0, 10'(400 + 8 * i)});
      code.op(rv_sw(6, 5, 0));
      bench.expect_core_drain(400 + 8 * i, 8);
    end
    code.op(rv_ecall());
    bench.data_random(400, 24);
    bench.load(1 << 0, code);
    bench.start(1 << 0);
    bench.wait_sent("core drains");
    bench.cycles(150);
    bench.ready_percent = 60;
    bench.wait_results("core drains behind packets");

    // A DRAIN packet longer than L1 wraps over it again
    bench.phase("DRAIN packet of 1030 beats");
    bench.ready_percent = 90;
    bench.drain(1000, 1030);
    bench.wait_results("DRAIN of 1030 beats");

    // Cluster registers read by a core while the streams are idle
    bench.settle("idle streams");
    code = new("cluster registers", RESULTS_AT);
    code.begin_results();
    code.li(5, REG_BASE);
    code.op(rv_lw(6, 5, 0));
    code.check(6, 4);
    code.op(rv_lw(6, 5, 4));
    code.check(6, 32'h0000_0008);
    code.op(rv_lw(6, 5, 8));
    code.check(6, 32'(bench.beats_received));
    code.op(rv_lw(6, 5, 12));
    code.check(6, 32'(bench.header_rejects));
    code.finish_and_drain();
    bench.run_program(3, code);
    bench.valid_percent = 100;
    bench.ready_percent = 100;
  endtask

  // ---------------------------------------------------------------------
  // Run: bank conflicts and sub-word stores

  task automatic test_banks(bct_bench bench);
    word_t bank_words[$];
    bct_program programs[NUM_CORES];
    longint offered;

    for (int i = 0; i < 256; i++)
      bank_words.push_back(bench.random32());
    bench.phase("random words in every bank");
    bench.data_words(0, bank_words);
    bench.topology(0, TOKEN_RING);

    // Every core walks the banks in the same order, loading and merging bytes
    // into shared words, so that all eight meet on each bank
    for (int c = 0; c < NUM_CORES; c++) begin
      bct_program code;
      word_t sum;
      word_t own;
      code = new($sformatf("bank traffic from core %0d", c), RESULTS_AT + 'h80 * c);
      code.begin_results();
      code.li(10, 0);
      code.li(11, 'h2000);
      code.li(12, 'h2800 + 64 * c);
      code.op(rv_addi(5, 0, 0));
      sum = 0;
      for (int i = 0; i < 16; i++) begin
        code.op(rv_lw(6, 10, 68 * i));
        code.op(rv_add(5, 5, 6));
        sum += bank_words[17 * i];
        if (i < 8) begin
          code.op(rv_addi(7, 0, (c << 4) | i));
          code.op(rv_sb(7, 11, 68 * (8 * (c / 4) + i) + c % 4));
        end
      end
      code.check(5, sum);
      own = 32'h1234_5600 + c;
      code.li(7, own);
      code.op(rv_sw(7, 12, 0));
      code.op(rv_lw(8, 12, 0));
      code.check(8, own);
      code.li(9, 32'hCDEF_80AB);
      code.op(rv_sb(9, 12, 1));
      code.op(rv_lw(8, 12, 0));
      code.check(8, {own[31:16], 8'hAB, own[7:0]});
      code.op(rv_sh(9, 12, 2));
      code.op(rv_lh(8, 12, 2));
      code.check(8, 32'hFFFF_80AB);
      code.op(rv_lw(8, 12, 0));
      code.check(8, {16'h80AB, 8'hAB, own[7:0]});
      code.drain_in_turn(c == 0, c == NUM_CORES - 1);
      code.op(rv_ecall());
      programs[c] = code;
      bench.load(1 << c, code);
    end

    // Both streams at full rate while the cores run
    bench.phase("cores on every bank with the feeder and the drain at full rate");
    bench.drain(0, 64);
    bench.drain(0, 64);
    for (int c = 0; c < NUM_CORES; c++)
      bench.expect_program(programs[c]);
    bench.start(8'hFF);
    bench.data_random(256, 96);
    bench.wait_results("bank traffic");

    // Merged bytes and private words
    bench.phase("merged sub-word stores");
    for (int j = 0; j < 8; j++)
      for (int set = 0; set < 2; set++) begin
        word_t merged;
        for (int b = 0; b < 4; b++)
          merged[8*b +: 8] = 8'(((4 * set + b) << 4) | j);
        bench.l1_write('h2000 / 4 + 17 * (8 * set + j), merged);
      end
    for (int c = 0; c < NUM_CORES; c++)
      bench.l1_write('h2800 / 4 + 16 * c, {16'h80AB, 8'hAB, 8'(c)});
    bench.drain('h2000 / 16, 64);
    bench.drain('h2800 / 16, 29);
    bench.drain(256, 96);
    bench.wait_results("merged words and the feeder's words");

    // Dependent loads take as long on every bank as on bank 0
    bench.phase("pointer chases through bank 0 and through every bank");
    begin
      word_t chase[$];
      bct_program code;
      for (int w = 0; w < 512; w++)
        chase.push_back(bench.random32());
      for (int i = 0; i < 16; i++) begin
        chase[16 * i] = 'h1800 + 64 * (i < 15 ? i + 1 : i);
        chase[16 * (16 + i) + i] = 'h1800 + 64 * (16 + (i < 15 ? i + 1 : i)) + 4 * (i < 15 ? i + 1 : i);
      end
      bench.data_words('h1800 / 16, chase);
      code = new("pointer chases", RESULTS_AT);
      code.begin_results();
      code.li(5, 'h1800);
      code.op(rv_csrr(9, CSR_MCYCLE));
      for (int i = 0; i < 16; i++)
        code.op(rv_lw(5, 5, 0));
      code.op(rv_addi(6, 5, 0));
      code.op(rv_csrr(10, CSR_MCYCLE));
      code.check(5, 'h1800 + 64 * 15);
      code.li(5, 'h1800 + 64 * 16);
      code.op(rv_csrr(11, CSR_MCYCLE));
      for (int i = 0; i < 16; i++)
        code.op(rv_lw(5, 5, 0));
      code.op(rv_addi(6, 5, 0));
      code.op(rv_csrr(12, CSR_MCYCLE));
      code.check(5, 'h1800 + 64 * 31 + 4 * 15);
      code.op(rv_sub(10, 10, 9));
      code.op(rv_sub(12, 12, 11));
      code.op(rv_sub(13, 12, 10));
      code.op(rv_addi(13, 13, 8));
      code.check_range(13, 6, 10);
      code.check_range(10, 16, 16 * 12);
      code.finish_and_drain();
      bench.run_program(0, code);
    end

    // A load on the next core, after a token that the store's own load
    // released, returns the stored word
    bench.phase("store, fenced token, load of the same word on the next core");
    bench.topology(0, same_config(8'h0C));
    for (int c = 0; c < NUM_CORES; c++) begin
      bct_program code;
      code = new($sformatf("ordered store and load, core %0d", c), RESULTS_AT + 'h80 * c);
      code.begin_results();
      code.li(10, 'h2C00);
      if (c == 0) begin
        code.li(7, 1000);
      end else begin
        code.op(rv_add(5, 30, 0));
        code.op(rv_lw(6, 10, 64 * (c - 1)));
        code.check(5, 1000 + c - 1);
        code.check(6, 1000 + c - 1);
        code.op(rv_addi(7, 5, 1));
      end
      code.op(rv_sw(7, 10, 64 * c));
      if (c < NUM_CORES - 1) begin
        code.op(rv_lw(8, 10, 64 * c));
        code.op(rv_add(30, 8, 0));
      end
      code.drain_in_turn(c == 0, c == NUM_CORES - 1);
      code.op(rv_ecall());
      programs[c] = code;
    end
    run_in_turn(bench, programs, "ordered stores and loads");

    // B3 of the bank pipeline model: aged half-word stores against a feeder beat
    bench.phase("bank pipeline counterexample B3: five cores store half-words to word 0 while DATA arrives");
    for (int c = 0; c < 5; c++) begin
      bct_program code;
      code = new($sformatf("half-word stores to word 0, core %0d", c));
      code.li(5, 32'h1111 * (c + 1));
      for (int i = 0; i < 8; i++)
        code.op(rv_sh(5, 0, 0));
      code.op(rv_ecall());
      bench.load(1 << c, code);
    end
    bench.wait_sent("half-word store programs");
    offered = bench.beats_accepted;
    bench.start(8'h1F);
    bench.data_random(0, 16);
    bench.wait_sent("DATA beside the half-word stores");
    bench.note($sformatf("the DATA packet took %0d cycles from its header to its last beat",
                         bench.accept_cycle[offered + 17] - bench.accept_cycle[offered + 1]));
    if (bench.accept_cycle[offered + 17] - bench.accept_cycle[offered + 1] > 40)
      bench.error("the DATA packet waited behind the half-word stores for more than 40 cycles");
    bench.cycles(200);
    bench.status(8'h00, 8'h00, "STATUS after the half-word stores");
    bench.l1_write(0, 0, 0);
    bench.drain(0, 16);
    bench.wait_results("DATA written beside the half-word stores");

    // Eight cores contend for bank 9 in the same cycles, each on its own row.
    // The rows are one-hot, so a second grant in one cycle would merge two
    // rows and return neither word.
    bench.phase("eight cores load their own rows of bank 9 in the same cycles");
    begin
      word_t row_words[NUM_CORES];
      for (int c = 0; c < NUM_CORES; c++) begin
        word_t beat_words[$];
        for (int k = 0; k < 4; k++)
          beat_words.push_back(bench.random32());
        row_words[c] = beat_words[1];
        bench.data_words(4 * (1 << c) + 2, beat_words);
      end
      for (int c = 0; c < NUM_CORES; c++) begin
        bct_program code;
        code = new($sformatf("bank 9 contention, core %0d", c), RESULTS_AT + 'h80 * c);
        code.begin_results();
        code.li(10, 4 * (16 * (1 << c) + 9));
        for (int r = 0; r < 8; r++)
          code.op(rv_lw(11 + r, 10, 0));
        for (int r = 0; r < 8; r++)
          code.check(11 + r, row_words[c]);
        code.drain_in_turn(c == 0, c == NUM_CORES - 1);
        code.op(rv_ecall());
        programs[c] = code;
      end
      run_in_turn(bench, programs, "bank 9 contention");
    end
  endtask

  // ---------------------------------------------------------------------
  // Ring counter: every core adds one to the word and passes it on

  function automatic bct_program ring_counter(int laps, bit first, int mask_size, string name,
                                             bit report = 1);
    bct_program code;
    code = new(name, RESULTS_AT);
    if (first) begin
      code.begin_results();
      code.op(rv_addi(28, 0, 0));
      code.li(5, laps - 1);
    end else begin
      code.li(5, laps);
    end
    code.label("lap");
    code.op(rv_addi(28, 28, 1));
    code.op(rv_addi(5, 5, -1));
    code.bne(5, 0, "lap");
    if (first && report) begin
      code.check(28, mask_size * laps - 1);
      code.finish_and_drain();
    end else begin
      code.op(rv_ecall());
    end
    return code;
  endfunction

  // ---------------------------------------------------------------------
  // Run: topology and program packets sent while cores run

  task automatic test_held(bct_bench bench);
    bct_program origin;
    bct_program follower;
    bct_program replacement;
    bct_program relay;
    bct_program receiver;
    longint first_index;
    longint program_index;
    longint topology_index;
    longint start_cycle;
    longint result_cycle;
    longint program_cycle;
    longint next_cycle;
    longint received;

    bench.phase("ring counter on every core");
    bench.topology(0, same_config(8'h01));
    origin = ring_counter(12, 1, 8, "ring counter, core 0");
    follower = ring_counter(12, 0, 8, "ring counter, cores 1 to 7");
    bench.load(8'h01, origin);
    bench.load(8'hFE, follower);
    bench.wait_sent("ring counter programs");

    // While it runs: a program for core 2, a topology change, then a kernel on it
    replacement = new("replacement program, core 2");
    replacement.op(rv_addi(28, 0, 77));
    replacement.op(rv_ecall());
    relay = new("relay, core 3");
    relay.op(rv_addi(28, 28, 1));
    relay.op(rv_ecall());
    receiver = new("two rings, core 0", RESULTS_AT + 'h100);
    receiver.begin_results();
    receiver.check(28, 78);
    receiver.finish_and_drain();

    first_index = bench.beats_accepted;
    received = bench.beats_received;
    bench.expect_program(origin);
    bench.start(8'hFF);
    bench.phase("program packet for running core 2, then topology of two rings");
    program_index = first_index + 1;
    bench.load(1 << 2, replacement);
    topology_index = program_index + 2;
    bench.topology(1, same_config(8'h01));
    bench.load(1 << 3, relay);
    bench.load(1 << 0, receiver);
    bench.expect_program(receiver);
    bench.start(8'h0D);

    while (bench.beats_received == received)
      bench.cycles(1);
    result_cycle = bench.last_result_cycle;
    bench.wait_results("held packets");

    start_cycle = bench.accept_cycle[first_index];
    program_cycle = bench.accept_cycle[program_index + 1];
    next_cycle = bench.accept_cycle[topology_index + 1];
    bench.note($sformatf("ring counter from cycle %0d to its result at cycle %0d", start_cycle,
                         result_cycle));
    bench.note($sformatf("program payload for core 2 taken at cycle %0d", program_cycle));
    bench.note($sformatf("topology payload taken at cycle %0d", next_cycle));
    if (program_cycle < start_cycle + (result_cycle - start_cycle) / 2)
      bench.error("a payload beat of the program packet for running core 2 was taken before core 2 halted");
    if (next_cycle < result_cycle - 24)
      bench.error("the topology payload was taken before every core halted");

    // Packets for a halted core wait for nobody
    bench.phase("program and start for halted core 5 while cores 0 to 3 run");
    origin = ring_counter(16, 1, 4, "ring counter on four cores, core 0");
    follower = ring_counter(16, 0, 4, "ring counter on four cores");
    bench.load(8'h01, origin);
    bench.load(8'h0E, follower);
    replacement = new("store from halted core 5", RESULTS_AT + 'h200);
    replacement.begin_results();
    replacement.check_value(555, 555);
    replacement.op(rv_ecall());
    bench.mirror_program(replacement);
    bench.wait_sent("ring counter programs");
    first_index = bench.beats_accepted;
    received = bench.beats_received;
    bench.expect_program(origin);
    bench.start(8'h0F);
    bench.load(1 << 5, replacement);
    bench.start(1 << 5);
    bench.data_random(600, 16);
    while (bench.beats_received == received)
      bench.cycles(1);
    result_cycle = bench.last_result_cycle;
    next_cycle = bench.accept_cycle[bench.accept_cycle.size() - 1];
    if (bench.send_q.size() != 0)
      bench.error("packets for halted core 5 were still waiting when the running cores finished");
    bench.wait_results("ring counter on four cores");
    start_cycle = bench.accept_cycle[first_index];
    bench.note($sformatf("ring counter from cycle %0d to its result at cycle %0d, packets for core 5 and DATA done at cycle %0d",
                         start_cycle, result_cycle, next_cycle));
    if (next_cycle > start_cycle + (result_cycle - start_cycle) / 2)
      bench.error("a program or start packet for halted core 5 waited for the running cores");
    bench.wait_halted(8'h00, "core 5");
    bench.drain(replacement.first_beat(), 1);
    bench.wait_results("store from core 5");
  endtask

  // ---------------------------------------------------------------------
  // Run: reset in mid-traffic

  // Assert reset, keep the sample stream quiet until the ports are closed,
  // then offer a header so that it meets the first open cycle.
  task automatic reset_then_offer(bct_bench bench, int low_cycles, beat_q_t offer);
    longint offered;
    bench.send_q.delete();
    bench.phase($sformatf("reset for %0d cycle%s", low_cycles, low_cycles == 1 ? "" : "s"));
    fork
      bench.reset_pulse(low_cycles);
    join_none
    bench.cycles(4);
    offered = bench.beats_accepted;
    bench.send(offer);
    bench.wait_reset_over();
    bench.wait_sent("first packet after the reset");
    bench.note($sformatf("edges from the first low sample: ports closed from edge %0d, rst_ni high at edge %0d, smp_ready_o high again at edge %0d",
                         bench.closed_from - bench.reset_first_low,
                         bench.reset_first_high - bench.reset_first_low,
                         bench.ready_back_cycle - bench.reset_first_low));
    if (bench.accept_cycle[offered] != bench.ready_back_cycle)
      bench.error($sformatf("the header offered through the reset was taken at cycle %0d, not in the first open cycle %0d",
                            bench.accept_cycle[offered], bench.ready_back_cycle));
    if (bench.ready_back_cycle > bench.closed_to + 32)
      bench.error("smp_ready_o stayed low for more than 32 cycles after the reset");
  endtask

  task automatic test_reset(bct_bench bench);
    bct_program kept;
    bct_program counter;
    bct_program plain;
    bct_program drainer;
    bct_program illegal;
    bct_program divider;
    bct_program divided;
    longint started;
    longint received;
    longint offered;

    bench.phase("data, a stored program and a core with an error");
    bench.data_random(0, 32);
    kept = new("program kept through reset, core 6", RESULTS_AT + 'h200);
    kept.begin_results();
    kept.check_value(321, 321);
    kept.check_value(-5, 32'hFFFF_FFFB);
    kept.finish_and_drain();
    bench.load(1 << 6, kept);
    illegal = new("illegal instruction, core 7");
    illegal.op(32'h0000_0000);
    bench.load(1 << 7, illegal);
    bench.start(1 << 7);
    bench.wait_sent("error");
    bench.cycles(40);
    bench.status(8'h00, 8'h80, "STATUS with core 7 failed");

    // Traffic on every port when the reset comes
    bench.phase("ring counter, feeder and drain running");
    bench.topology(1, 64'h0000_0000_0101_0101);
    counter = ring_counter(40, 1, 4, "ring counter cut by reset", 0);
    bench.load(8'h01, counter);
    counter = ring_counter(40, 0, 4, "ring counter cut by reset");
    bench.load(8'h0E, counter);
    bench.start(8'h0F);
    bench.ready_percent = 50;
    bench.drain(0, 32);
    bench.data_random(512, 64);
    started = bench.cycle;
    received = bench.beats_received;
    started += bench.random_range(30, 200);
    while (bench.beats_received == received || bench.cycle < started)
      bench.cycles(1);
    reset_then_offer(bench, 1, pkt_drain(0, 4));
    bench.ready_percent = 100;
    bench.wait_results("drain after the reset");
    bench.status(8'h00, 8'h00, "STATUS after the reset");

    // Queues disabled, IMEM and L1 kept
    plain = new("x28 to x31 are plain registers after reset, core 0", RESULTS_AT);
    plain.begin_results();
    plain.op(rv_addi(28, 0, 5));
    plain.op(rv_addi(29, 0, 6));
    plain.op(rv_add(30, 28, 29));
    plain.check(30, 11);
    plain.op(rv_add(31, 30, 30));
    plain.check(31, 22);
    plain.finish_and_drain();
    bench.run_program(0, plain);
    bench.phase("program kept through reset on core 6");
    bench.expect_program(kept);
    bench.start(1 << 6);
    bench.wait_results("program kept through reset");
    bench.drain(512, 64);
    bench.wait_results("data written before the reset");

    // A longer reset in the middle of a drain written by a core
    drainer = new("long drains, core 1");
    drainer.li(5, REG_BASE);
    drainer.li(6, {5'h0, 11'd64, 6'h0, 10'd512});
    drainer.op(rv_sw(6, 5, 0));
    drainer.li(6, {5'h0, 11'd32, 6'h0, 10'd0});
    drainer.op(rv_sw(6, 5, 0));
    drainer.op(rv_ecall());
    bench.load(1 << 1, drainer);
    bench.expect_core_drain(512, 64);
    bench.expect_core_drain(0, 32);
    bench.ready_percent = 40;
    bench.start(1 << 1);
    bench.data_random(600, 40);
    received = bench.beats_received;
    received += bench.random_range(1, 40);
    while (bench.beats_received < received)
      bench.cycles(1);
    reset_then_offer(bench, bench.random_range(2, 8), pkt_status());
    bench.ready_percent = 100;
    bench.wait_results("STATUS after the second reset");
    bench.drain(0, 8);
    bench.wait_results("drain after the second reset");

    // Resets that cut divides at every cycle
    // Core c starts its divides 7c cycles late and each reset comes one cycle
    // later than the one before, so that the sixteen resets together land on
    // each of the first 65 cycles of a divide on some core. The loops end by
    // themselves because the reference model runs every program to its end.
    bench.phase("resets in the middle of divides");
    for (int core = 0; core < NUM_CORES; core++) begin
      divider = new($sformatf("divide loop cut by reset, core %0d", core));
      repeat (7 * core)
        divider.op(rv_nop());
      divider.li(6, 32'h7654_3210);
      divider.li(7, 3);
      divider.li(8, 24);
      divider.label("again");
      divider.op(rv_div(5, 6, 7));
      divider.op(rv_addi(8, 8, -1));
      divider.bne(8, 0, "again");
      divider.op(rv_ecall());
      bench.load(1 << core, divider);
    end
    bench.wait_sent("divide loop programs");
    for (int delay = 0; delay < 16; delay++) begin
      offered = bench.beats_accepted;
      bench.start(8'hFF);
      bench.wait_sent("divide loops");
      while (bench.cycle < bench.accept_cycle[offered] + 200 + delay)
        bench.cycles(1);
      bench.reset_pulse(1);
      bench.wait_reset_over();
    end

    // Divide once more on every core
    divided = new("divide after resets in a divide");
    divided.begin_results();
    divided.li(6, -1000);
    divided.li(7, 7);
    divided.op(rv_div(5, 6, 7));
    divided.check(5, ref_div(-1000, 7, 1, 0));
    divided.op(rv_remu(8, 6, 7));
    divided.check(8, ref_div(-1000, 7, 0, 1));
    divided.finish_and_drain();
    for (int core = 0; core < NUM_CORES; core++)
      bench.run_program(core, divided, 2000);
  endtask

  // ---------------------------------------------------------------------
  // Run: malformed packets

  localparam int FAULT_NONE = 0, FAULT_SYNC = 1, FAULT_CHECK = 2, FAULT_ZERO_BITS = 3;

  function automatic beat_t header_with(int kind, int mask, int length, int address, int argument,
                                        int fault = FAULT_NONE);
    beat_t beat;
    beat = pkt_header(kind, mask, length, address, argument);
    case (fault)
      FAULT_SYNC:      beat[31:0] = beat[31:0] ^ 32'h0001_0000;
      FAULT_CHECK:     beat[127:96] = beat[127:96] ^ 32'h0000_0400;
      FAULT_ZERO_BITS: begin
        beat[36] = 1'b1;
        beat[127:96] = beat[63:32] ^ beat[95:64] ^ CHECK_SALT;
      end
      default: ;
    endcase
    return beat;
  endfunction

  // Send a bad header and the payload it announces, then a STATUS to end the hunt
  task automatic reject(bct_bench bench, string what, beat_t header, int junk);
    beat_q_t packet;
    packet.push_back(header);
    repeat (junk)
      packet.push_back(bench.random_beat());
    bench.note({"rejected header: ", what});
    bench.send(packet);
    bench.status(0, 0, {"STATUS after ", what});
  endtask

  task automatic test_malformed(bct_bench bench);
    bct_program tail;
    bct_program other;
    bct_program plain;
    bct_program counts;
    beat_q_t packet;
    word_t pattern[$];
    longint base;

    bench.phase("headers with a bad sync word, check, zero field or type");
    reject(bench, "bad sync word", header_with(PKT_DATA, 0, 3, 40, 0, FAULT_SYNC), 3);
    bench.data_random(40, 3);
    reject(bench, "bad check", header_with(PKT_DATA, 0, 4, 40, 0, FAULT_CHECK), 4);
    bench.drain(40, 3);
    reject(bench, "word 1 bits 7:4 not zero", header_with(PKT_STATUS, 0, 0, 0, 0, FAULT_ZERO_BITS), 0);
    reject(bench, "type 0", header_with(0, 1, 0, 0, 0), 0);
    reject(bench, "type 7", header_with(7, 1, 0, 0, 0), 1);
    reject(bench, "type 15", header_with(15, 1, 0, 0, 0), 1);

    bench.phase("headers with fields out of range");
    reject(bench, "DATA of length 0", header_with(PKT_DATA, 0, 0, 40, 0), 1);
    reject(bench, "DATA at beat 1024", header_with(PKT_DATA, 0, 1, 1024, 0), 1);
    reject(bench, "DRAIN of length 0", header_with(PKT_DRAIN, 0, 0, 40, 0), 0);
    reject(bench, "DRAIN at beat 65535", header_with(PKT_DRAIN, 0, 1, 'hFFFF, 0), 0);
    reject(bench, "PROGRAM of length 0", header_with(PKT_PROGRAM, 2, 0, 0, 0), 0);
    reject(bench, "PROGRAM with mask 0", header_with(PKT_PROGRAM, 0, 1, 0, 0), 1);
    reject(bench, "PROGRAM past the IMEM end", header_with(PKT_PROGRAM, 2, 2, 250, 0), 2);
    reject(bench, "TOPOLOGY of length 0", header_with(PKT_TOPOLOGY, 0, 0, 0, 0), 0);
    packet = pkt_topology(0, same_config(8'h0F));
    packet[0] = header_with(PKT_TOPOLOGY, 0, 2, 0, 0);
    packet.push_back(packet[1]);
    bench.send(packet);
    bench.note("rejected header: TOPOLOGY of length 2");
    bench.status(0, 0, "STATUS after TOPOLOGY of length 2");
    reject(bench, "START of length 1", header_with(PKT_START, 2, 1, 248, 0), 1);
    reject(bench, "START with mask 0", header_with(PKT_START, 0, 0, 248, 0), 0);
    reject(bench, "START at word 256", header_with(PKT_START, 2, 0, 256, 0), 0);
    reject(bench, "STATUS of length 1", header_with(PKT_STATUS, 0, 1, 0, 0), 1);

    bench.phase("one count for a run of rejected headers");
    packet.delete();
    packet.push_back(header_with(PKT_DATA, 0, 3, 40, 0, FAULT_SYNC));
    packet.push_back(header_with(PKT_DRAIN, 0, 0, 40, 0));
    packet.push_back(header_with(9, 0, 0, 0, 0));
    bench.send(packet);
    bench.status(0, 0, "STATUS after three rejected headers in a row");

    // Valid limits: the last IMEM words, wrapping DATA and DRAIN
    bench.phase("packets at the limits of their ranges");
    tail = new("program in the last IMEM words, core 1");
    tail.begin_results();
    tail.check_value(475, 475);
    tail.drain_results();
    tail.op(rv_ecall());
    bench.load(1 << 1, tail, 248);
    other = new("program that a rejected packet carries");
    other.begin_results();
    other.check_value(123, 123);
    other.drain_results();
    other.op(rv_ecall());
    packet = pkt_program(1 << 1, 248, other.image());
    packet[0] = header_with(PKT_PROGRAM, 1 << 1, 2, 250, 0);
    bench.send(packet);
    bench.status(0, 0, "STATUS after a PROGRAM past the IMEM end");
    bench.expect_program(tail);
    bench.start(1 << 1, 248);
    bench.wait_results("program at the IMEM end");
    bench.data_random(1023, 2);
    bench.drain(1023, 2);
    bench.wait_results("wrapping DATA and DRAIN");

    // Nothing of the rejected TOPOLOGY took effect
    plain = new("queues still disabled, core 2", RESULTS_AT + 'h100);
    plain.begin_results();
    plain.op(rv_addi(28, 0, 9));
    plain.check(28, 9);
    plain.finish_and_drain();
    bench.run_program(2, plain);

    // A core reads the rejected header count
    bench.settle("count of rejected headers");
    counts = new("rejected header count, core 3", RESULTS_AT + 'h200);
    counts.begin_results();
    counts.li(5, REG_BASE);
    counts.op(rv_lw(6, 5, 12));
    counts.check(6, 32'(bench.header_rejects + 0));
    counts.finish_and_drain();
    bench.run_program(3, counts);

    // Reset after 11 beats of a 33-beat DATA packet, then the rest of it
    bench.phase("reset in the middle of a packet, then the hunt");
    for (int i = 0; i < 128; i++)
      pattern.push_back(32'h5A5A_0000 + i);
    bench.data_words(700, pattern);
    bench.settle("pattern");
    base = bench.beats_accepted;
    bench.data_random(700, 32);
    while (bench.beats_accepted < base + 11)
      bench.cycles(1);
    bench.reset_pulse(1);
    bench.wait_reset_over();
    bench.wait_sent("rest of the cut packet");
    bench.status(0, 0, "STATUS after the hunt");
    bench.drain(700, 32);
    bench.wait_results("L1 after the cut packet");
  endtask


  // ---------------------------------------------------------------------
  // Run: beamforming workload with the feeder at full rate

  task automatic test_workload(bct_bench bench);
    longint started;
    longint finished;
    longint window;
    longint low_cycles;
    longint start_index;
    beat_q_t expected;
    int block_beats;
    int next_block;
    int filler;
    real rate;

    bench.phase($sformatf("beamforming set-up: %0d blocks of %0d subcarriers, 8 antennas, 16 beams",
                          BEAM_BLOCKS, BEAM_BLOCK_SUBCARRIERS));
    bench.send(beam_setup(bench.seed));
    bench.settle("workload set-up");

    // The result region is reused, so every drained beat is checked as it comes
    expected = beam_expected(bench.seed);
    block_beats = beam_block_result_beats();
    foreach (expected[b])
      bench.expect_beat(expected[b], '1, $sformatf("beam result beat %0d (block %0d)", b,
                                                   b / block_beats));

    // Fill and flag both buffers before the START
    bench.phase("blocks 0 and 1, then start, with filler DATA at full rate");
    for (int k = 0; k < 2; k++) begin
      bench.send(beam_block(k, bench.seed));
      bench.send(beam_flag(k));
    end
    start_index = bench.beats_accepted + bench.send_q.size();
    bench.send(beam_start());
    next_block = 2;
    filler = 0;
    while (bench.beats_accepted <= start_index) begin
      if (bench.send_q.size() <= 1) begin
        bench.send(beam_filler(filler, bench.seed));
        filler++;
      end
      bench.cycles(1);
    end
    started = bench.accept_cycle[start_index];
    bench.watch_ready = 1;

    // A buffer is refilled once the last result beat of its block has arrived.
    // At most one filler packet waits in the queue, so the block goes next.
    while (bench.expect_q.size() > 0) begin
      if (next_block < BEAM_BLOCKS && bench.beats_received >= (next_block - 1) * block_beats) begin
        bench.note($sformatf("block %0d done: block %0d and its flag go next", next_block - 2,
                             next_block));
        bench.send(beam_block(next_block, bench.seed));
        bench.send(beam_flag(next_block));
        next_block++;
      end else if (bench.send_q.size() <= 1) begin
        bench.send(beam_filler(filler, bench.seed));
        filler++;
      end
      bench.cycles(1);
      if (bench.cycle - started > 40000)
        bench.fatal($sformatf("workload: %0d result beats still missing, next block %0d",
                              bench.expect_q.size(), next_block));
    end
    bench.watch_ready = 0;
    low_cycles = bench.ready_low_cycles;
    finished = bench.last_result_cycle;
    window = finished - started;
    bench.note($sformatf("window from the START at cycle %0d to the last result beat at cycle %0d: %0d cycles",
                         started, finished, window));
    bench.note($sformatf("%0d filler packets sent; smp_ready_o low in %0d cycles of the window",
                         filler, low_cycles));
    if (low_cycles != 0)
      bench.error($sformatf("smp_ready_o was low in %0d cycles of the measured window", low_cycles));
    rate = real'(beam_cmacs()) / real'(window);
    $display("FIGURE cmacs_per_cycle %0.2f", rate);
    $display("FIGURE cycles %0d", window);
  endtask




  // ---------------------------------------------------------------------
  // Run: random programs on every core, judged by the reference model

  // Registers that random code may use: x23 and x24 hold bases, x25 to x27
  // belong to the bench's fragments, x16 to x19 time the shared block, and
  // x31 carries the drain token.
  function automatic int random_register(bct_bench bench, bit source);
    int pick;
    pick = bench.random_range(source ? 0 : 1, 21);
    if (pick >= 19)
      return 28 + pick - 19;
    if (pick >= 16)
      return pick + 4;
    return pick;
  endfunction

  // One random instruction; memory and binary32 only when allowed
  function automatic void random_instruction(bct_bench bench, bct_program code, bit shared_units);
    int rd;
    int rs1;
    int rs2;
    int pick;
    rd = random_register(bench, 0);
    rs1 = random_register(bench, 1);
    rs2 = random_register(bench, 1);
    pick = bench.random_range(0, shared_units ? 99 : 62);
    if (pick < 25) begin
      code.op(alu_encode(bench.random_range(OP_ADD, OP_AND), rd, rs1, rs2));
    end else if (pick < 37) begin
      int op;
      op = bench.random_range(IM_ADDI, IM_SRAI);
      code.op(imm_encode(op, rd, rs1, op >= IM_SLLI ? bench.random_range(0, 31)
                                                      : bench.random_range(-2048, 2047)));
    end else if (pick < 49) begin
      code.op(alu_encode(bench.random_range(OP_MUL, OP_REMU), rd, rs1, rs2));
    end else if (pick < 59) begin
      if (bench.roll(50))
        code.op(rv_cmac(rd, rs1, rs2, 0));
      else
        code.op(rv_cmul(rd, rs1, rs2, 0));
    end else if (pick < 61) begin
      code.op(rv_lui(rd, int'(bench.random32() & 32'hFFFFF)));
    end else if (pick < 63) begin
      code.op(rv_auipc(rd, bench.random_range(0, 15)));
    end else if (pick < 76) begin
      int base;
      base = bench.roll(50) ? 23 : 24;
      case (bench.random_range(0, 4))
        0: code.op(rv_lw(rd, base, 4 * bench.random_range(0, 31)));
        1: code.op(rv_lh(rd, base, 2 * bench.random_range(0, 63)));
        2: code.op(rv_lhu(rd, base, 2 * bench.random_range(0, 63)));
        3: code.op(rv_lb(rd, base, bench.random_range(0, 127)));
        default: code.op(rv_lbu(rd, base, bench.random_range(0, 127)));
      endcase
    end else if (pick < 88) begin
      case (bench.random_range(0, 2))
        0: code.op(rv_sw(rs2, 23, 4 * bench.random_range(0, 31)));
        1: code.op(rv_sh(rs2, 23, 2 * bench.random_range(0, 63)));
        default: code.op(rv_sb(rs2, 23, bench.random_range(0, 127)));
      endcase
    end else if (pick < 93) begin
      if (bench.roll(60))
        code.op(rv_fdiv(rd, rs1, rs2, 0));
      else
        code.op(rv_fsqrt(rd, rs1, 0));
    end else begin
      code.op(alu_encode(OP_ADD, rd, rs1, 0));
    end
  endfunction

  // Straight-line random code with short forward branches
  function automatic void random_code(bct_bench bench, bct_program code, int length,
                                      bit shared_units, string tag);
    int skip_left;
    int skip_count;
    int stop;
    skip_left = 0;
    skip_count = 0;
    stop = code.code.size() + length;
    while (code.code.size() < stop || skip_left > 0) begin
      if (skip_left == 0 && code.code.size() < stop - 4 && bench.roll(6)) begin
        code.branch(bench.roll(50) ? bench.random_range(0, 1) : bench.random_range(4, 7),
                    random_register(bench, 1), random_register(bench, 1),
                    $sformatf("%s%0d", tag, skip_count));
        skip_left = bench.random_range(1, 4);
      end else begin
        random_instruction(bench, code, shared_units);
        if (skip_left > 0) begin
          skip_left--;
          if (skip_left == 0) begin
            code.label($sformatf("%s%0d", tag, skip_count));
            skip_count++;
          end
        end
      end
    end
  endfunction

  task automatic test_random(bct_bench bench);
    bct_program programs[NUM_CORES];
    bct_program shared;
    word_t table_words[$];
    word_t shared_values[16];
    int stored[$];

    for (int i = 0; i < 32; i++)
      table_words.push_back(bench.random32());
    bench.phase("random programs: table, scratch and the drain token");
    bench.data_words('h2000 / 16, table_words);
    bench.topology(0, TOKEN_RING);
    for (int r = 1; r <= 15; r++)
      stored.push_back(r);
    for (int r = 20; r <= 22; r++)
      stored.push_back(r);
    for (int r = 28; r <= 30; r++)
      stored.push_back(r);

    for (int round = 0; round < 3; round++) begin
      // A timed block of core-local work that is the same on every core, so
      // that every core must take the same number of cycles for it
      shared = new("shared block");
      for (int r = 1; r <= 15; r++)
        shared_values[r] = bench.random32();
      for (int r = 1; r <= 15; r++)
        shared.li(r, shared_values[r]);
      foreach (stored[i])
        if (stored[i] > 15)
          shared.li(stored[i], shared_values[stored[i] % 16]);
      shared.op(rv_csrr(16, CSR_MCYCLE));
      random_code(bench, shared, 36, 0, "shared");
      shared.op(rv_csrr(17, CSR_MCYCLE));
      shared.op(rv_sub(17, 17, 16));

      for (int c = 0; c < NUM_CORES; c++) begin
        bct_program code;
        word_t scratch[$];
        code = new($sformatf("random program %0d on core %0d", round, c), RESULTS_AT + 'h100 * c);
        code.ops(shared.image());
        for (int i = 0; i < 32; i++)
          scratch.push_back(bench.random32());
        bench.data_words(code.first_beat() + 8, scratch);
        code.begin_results();
        code.model_words(0, stored.size());
        code.model_words(32, 32);
        code.li(23, code.result_base + 128);
        code.li(24, 'h2000);
        for (int r = 1; r <= 15; r++)
          code.li(r, bench.random32());
        random_code(bench, code, 95, 1, "skip");
        foreach (stored[i])
          code.op(rv_sw(stored[i], X_RESULT, 4 * i));

        // Compare the block's cycles with the previous core's, which come with the token
        if (c > 0) begin
          code.op(rv_add(18, 31, 0));
          code.op(rv_sub(19, 17, 18));
          code.op(rv_addi(19, 19, 8));
          code.op(rv_sw(19, X_RESULT, 4 * stored.size()));
          code.range_index.push_back(stored.size());
          code.range_lo.push_back(6);
          code.range_hi.push_back(10);
        end
        code.drain_results();
        if (c < NUM_CORES - 1) begin
          code.op(rv_lw(X_SCRATCH1, X_SCRATCH0, 4));
          code.op(rv_add(0, X_SCRATCH1, 0));
          code.op(rv_add(31, 17, 0));
        end
        code.op(rv_ecall());
        programs[c] = code;
      end
      run_in_turn(bench, programs, $sformatf("random programs, round %0d,", round));
    end
  endtask

  // ---------------------------------------------------------------------
  // Queues run, second part: a queue fed by its stream reader, then by its link

  localparam word_t LINK_TAG = 32'hA000_0000;
  localparam word_t READER_TAG = 32'hB000_0000;

  task automatic test_reader_link(bct_bench bench);
    bct_program reader;
    bct_program sender;
    bct_program receiver;
    word_t reader_words[$];
    word_t tagged_words[$];
    word_t link_base;

    for (int i = 0; i < 16; i++)
      reader_words.push_back(bench.random32());
    for (int i = 0; i < 16; i++)
      tagged_words.push_back(READER_TAG + i);
    bench.data_words('h2000 / 16, reader_words);
    bench.data_words('h2100 / 16, tagged_words);

    // Close queue 0 of core 0 so that its reader may use all four entries
    bench.phase("reader on closed queue 0 of core 0, core 7 silent");
    bench.topology(0, same_config(8'h01), 64'h01);
    reader = new("reader on a closed queue, core 0", RESULTS_AT);
    reader.begin_results();
    reader.li(5, 'h2000);
    reader.op(rv_csrw(CSR_SR0_BASE, 5));
    reader.op(rv_addi(5, 0, 4));
    reader.op(rv_csrw(CSR_SR0_STRIDE, 5));
    reader.op(rv_addi(5, 0, 16));
    reader.op(rv_csrw(CSR_SR0_COUNT, 5));
    for (int k = 0; k < 16; k++)
      reader.check(28, reader_words[k]);
    reader.op(rv_csrr(6, CSR_SR0_COUNT));
    reader.check(6, 0);
    reader.finish_and_drain();
    bench.run_program(0, reader);

    // Open it to the slice from core 7, which sends more than the hop holds
    bench.phase("topology opens queue 0 of core 0 to its link");
    bench.topology(0, same_config(8'h01));
    link_base = bench.random32() & 32'h0FFF_F000;
    sender = new("sixteen words to core 0, core 7");
    sender.li(5, link_base);
    for (int k = 0; k < 16; k++)
      sender.op(rv_addi(28, 5, k));
    sender.op(rv_ecall());
    receiver = new("sixteen link words after a delay, core 0", RESULTS_AT + 'h100);
    receiver.begin_results();
    receiver.li(5, 48);
    receiver.label("delay");
    receiver.op(rv_addi(5, 5, -1));
    receiver.bne(5, 0, "delay");
    for (int k = 0; k < 16; k++)
      receiver.check(28, link_base + k);
    receiver.finish_and_drain();
    bench.phase("core 7 sends sixteen words through the slice to core 0");
    bench.load(1 << 7, sender);
    bench.load(1 << 0, receiver);
    bench.expect_program(receiver);
    bench.start(8'h81);
    bench.wait_results("link words after the reader");

    // Share the open queue between its reader and its link
    // Every entry is promised to the link when the reader starts, so the
    // first word must come from the link. Each source must stay in order.
    bench.phase("reader and link words on open queue 0 of core 0");
    sender = new("twelve tagged words after a delay, core 7");
    sender.li(5, 40);
    sender.label("delay");
    sender.op(rv_addi(5, 5, -1));
    sender.bne(5, 0, "delay");
    sender.li(5, LINK_TAG);
    for (int k = 0; k < 12; k++)
      sender.op(rv_addi(28, 5, k));
    sender.op(rv_ecall());
    receiver = new("reader beside the link, core 0", RESULTS_AT + 'h200);
    receiver.begin_results();
    receiver.li(5, 'h2100);
    receiver.op(rv_csrw(CSR_SR0_BASE, 5));
    receiver.op(rv_addi(5, 0, 4));
    receiver.op(rv_csrw(CSR_SR0_STRIDE, 5));
    receiver.op(rv_addi(5, 0, 12));
    receiver.op(rv_csrw(CSR_SR0_COUNT, 5));
    receiver.li(10, LINK_TAG);
    receiver.li(11, READER_TAG);
    receiver.op(rv_addi(12, 0, 0));
    receiver.op(rv_addi(13, 0, LINK_TAG >> 28));
    receiver.op(rv_addi(14, 0, 24));
    receiver.op(rv_add(5, 28, 0));
    receiver.check(5, LINK_TAG);
    receiver.jal(0, "classify");
    receiver.label("next_word");
    receiver.op(rv_add(5, 28, 0));
    receiver.label("classify");
    receiver.op(rv_srli(6, 5, 28));
    receiver.bne(6, 13, "reader_word");
    receiver.op(rv_xor(7, 5, 10));
    receiver.op(rv_or(12, 12, 7));
    receiver.op(rv_addi(10, 10, 1));
    receiver.jal(0, "counted");
    receiver.label("reader_word");
    receiver.op(rv_xor(7, 5, 11));
    receiver.op(rv_or(12, 12, 7));
    receiver.op(rv_addi(11, 11, 1));
    receiver.label("counted");
    receiver.op(rv_addi(14, 14, -1));
    receiver.bne(14, 0, "next_word");
    receiver.check(12, 0);
    receiver.check(10, LINK_TAG + 12);
    receiver.check(11, READER_TAG + 12);
    receiver.op(rv_csrr(6, CSR_SR0_COUNT));
    receiver.check(6, 0);
    receiver.finish_and_drain();
    bench.load(1 << 7, sender);
    bench.load(1 << 0, receiver);
    bench.expect_program(receiver);
    bench.start(8'h81);
    bench.wait_results("reader and link on one queue");

    // Send link words again once the reader is done
    bench.phase("link words after the shared queue");
    sender = new("twelve words to core 0 again, core 7");
    sender.li(5, link_base);
    for (int k = 0; k < 12; k++)
      sender.op(rv_addi(28, 5, 100 + k));
    sender.op(rv_ecall());
    receiver = new("twelve link words, core 0", RESULTS_AT + 'h300);
    receiver.begin_results();
    for (int k = 0; k < 12; k++)
      receiver.check(28, link_base + 100 + k);
    receiver.finish_and_drain();
    bench.load(1 << 7, sender);
    bench.load(1 << 0, receiver);
    bench.expect_program(receiver);
    bench.start(8'h81);
    bench.wait_results("link words after the shared queue");
  endtask

  // ---------------------------------------------------------------------
  // Banks run, second part: fence before a token or a DRAIN write of another core

  localparam int FENCE_BASE = 'h1400;
  localparam int FENCE_RESULTS = 6;
  localparam int FENCE_ROUNDS = 3;

  // Cores 2 to 7 load and store to bank 0 back to back, two rows each
  function automatic bct_program bank_hammer();
    bct_program code;
    code = new("bank 0 traffic, cores 2 to 7");
    code.op(rv_csrr(5, CSR_MHARTID));
    code.op(rv_slli(5, 5, 7));
    code.li(6, FENCE_BASE + 256);
    code.op(rv_add(6, 6, 5));
    code.op(rv_addi(7, 0, 12));
    code.label("loop");
    code.op(rv_lw(8, 6, 0));
    code.op(rv_sw(7, 6, 64));
    code.op(rv_lw(9, 6, 64));
    code.op(rv_sb(7, 6, 1));
    code.op(rv_addi(7, 7, -1));
    code.bne(7, 0, "loop");
    code.op(rv_ecall());
    return code;
  endfunction

  task automatic test_fence(bct_bench bench);
    bit omit;
    word_t fill[$];

    omit = $test$plusargs("no_fence");
    if (omit)
      bench.note("the fence is left out of core 0's program: stale reads must be reported");
    for (int i = 0; i < 4 * 24 * 4; i++)
      fill.push_back(bench.random32());
    bench.phase("old words in the result rows of bank 0");
    bench.data_words(FENCE_BASE / 16, fill);
    bench.topology(0, same_config(8'h01));
    bench.load(8'hFC, bank_hammer());

    for (int variant = 0; variant < 3; variant++)
      for (int round = 0; round < FENCE_ROUNDS; round++) begin
        bct_program writer;
        bct_program reader;
        word_t values[FENCE_RESULTS];
        string what;

        case (variant)
          0: what = "word stores, token, load";
          1: what = "word stores, token, DRAIN write";
          default: what = "byte and half-word stores, token, load";
        endcase
        foreach (values[k])
          values[k] = bench.random32();

        // Store six results in bank 0, then fence and pass the token
        writer = new($sformatf("fenced results, core 0 (%s, round %0d)", what, round));
        writer.li(10, FENCE_BASE);
        foreach (values[k])
          writer.li(11 + k, values[k]);
        writer.li(5, 6);
        writer.label("delay");
        writer.op(rv_addi(5, 5, -1));
        writer.bne(5, 0, "delay");
        foreach (values[k]) begin
          if (variant == 2) begin
            writer.op(rv_sh(11 + k, 10, 64 * k));
            writer.op(rv_srli(6, 11 + k, 16));
            writer.op(rv_sb(6, 10, 64 * k + 2));
            writer.op(rv_srli(6, 6, 8));
            writer.op(rv_sb(6, 10, 64 * k + 3));
          end else begin
            writer.op(rv_sw(11 + k, 10, 64 * k));
          end
          bench.expect_store(FENCE_BASE / 4 + 16 * k, values[k]);
        end
        if (!omit)
          writer.op(rv_fence());
        writer.op(rv_addi(28, 0, round + 1));
        writer.op(rv_ecall());

        // Read or drain the results after the token
        reader = new($sformatf("reads after the token, core 1 (%s, round %0d)", what, round),
                     RESULTS_AT + 'h20);
        if (variant == 1) begin
          reader.op(rv_add(0, 28, 0));
          reader.li(X_SCRATCH0, REG_BASE);
          reader.li(X_SCRATCH1, {5'h0, 11'd1, 6'h0, 10'(FENCE_BASE / 16 + 4 * (FENCE_RESULTS - 1))});
          reader.op(rv_sw(X_SCRATCH1, X_SCRATCH0, 0));
          reader.op(rv_ecall());
          bench.expect_core_drain(FENCE_BASE / 16 + 4 * (FENCE_RESULTS - 1), 1);
        end else begin
          reader.begin_results();
          reader.li(10, FENCE_BASE);
          reader.op(rv_add(5, 28, 0));
          reader.op(rv_lw(6, 10, 64 * (FENCE_RESULTS - 1)));
          reader.op(rv_lw(7, 10, 0));
          reader.check(5, round + 1);
          reader.check(6, values[FENCE_RESULTS - 1]);
          reader.check(7, values[0]);
          reader.finish_and_drain();
          bench.expect_program(reader);
        end

        bench.phase($sformatf("%s, round %0d", what, round));
        bench.load(1 << 0, writer);
        bench.load(1 << 1, reader);
        bench.start(8'hFF);
        bench.wait_results(what);
        bench.wait_halted(8'h00, what);
      end
  endtask

  // ---------------------------------------------------------------------
  // Held run, second part: an error halts every core, and TOPOLOGY clears what is left

  localparam int MARKERS = 'h2600;

  // Every hop of a ring: the origin pushes words on each queue, every other
  // core adds one and passes them on, and the origin checks what comes back
  function automatic void ring_relay(bct_bench bench, int origin, int size, int words,
                                     int result_base, ref bct_program programs[NUM_CORES]);
    bct_program code;
    word_t base;
    base = bench.random32() & 32'h7FFF_F000;
    code = new($sformatf("ring of %0d from core %0d, origin", size, origin), result_base);
    code.begin_results();
    code.li(5, base);
    for (int q = 0; q < 4; q++)
      for (int k = 0; k < words; k++)
        code.op(rv_addi(28 + q, 5, 64 * q + k));
    for (int q = 0; q < 4; q++)
      for (int k = 0; k < words; k++)
        code.check(28 + q, base + 64 * q + k + size - 1);
    code.op(rv_ecall());
    programs[origin] = code;
    for (int c = origin + 1; c < origin + size; c++) begin
      code = new($sformatf("ring of %0d from core %0d, relay core %0d", size, origin, c));
      for (int q = 0; q < 4; q++)
        for (int k = 0; k < words; k++)
          code.op(rv_addi(28 + q, 28 + q, 1));
      code.op(rv_ecall());
      programs[c] = code;
    end
  endfunction

  // Load and start rings, then drain what their origins stored
  task automatic run_rings(bct_bench bench, bit two_rings, int mask, string what,
                           logic [7:0] failed = 8'h00);
    bct_program programs[NUM_CORES];
    int origins[$];
    origins = two_rings ? '{0, 4} : '{0};
    foreach (origins[i])
      if (mask & (1 << origins[i]))
        ring_relay(bench, origins[i], two_rings ? 4 : 8, 6, RESULTS_AT + 'h100 * origins[i], programs);
    bench.phase(what);
    for (int c = 0; c < NUM_CORES; c++)
      if (mask & (1 << c)) begin
        bench.load(1 << c, programs[c]);
        if (programs[c].result_value.size() > 0)
          bench.mirror_program(programs[c]);
      end
    bench.start(mask);
    bench.wait_halted(failed, what, 3000);
    foreach (origins[i])
      if (mask & (1 << origins[i]))
        bench.drain(programs[origins[i]].first_beat(), programs[origins[i]].result_beats());
    bench.wait_results(what, 3000);
  endtask

  // Send a TOPOLOGY and require it to be taken within a limit
  task automatic topology_taken(bct_bench bench, bit two_rings, logic [63:0] config_bytes,
                                string what, int limit = 300);
    longint offered;
    offered = bench.cycle;
    bench.topology(two_rings, config_bytes);
    bench.wait_sent(what, limit);
    bench.note($sformatf("%s taken %0d cycles after it was offered", what, bench.cycle - offered));
  endtask

  task automatic test_abort(bct_bench bench);
    bct_program code;
    word_t markers[$];
    longint started;
    longint error_cycle;
    longint halted_cycle;
    longint last_running;
    int polls;
    bit seen_all;

    for (int c = 0; c < NUM_CORES; c++)
      markers.push_back(32'h0BAD_0000 + c);
    bench.data_words(MARKERS / 16, markers);
    bench.phase("abort: core 1 blocked on a full queue, core 3 on an empty one, core 2 fails");
    bench.topology(0, same_config(8'h0F));

    // Core 1 pushes more than the hop holds, core 3 pops what never comes,
    // core 2 fails, and the other cores count far past the test
    for (int c = 0; c < NUM_CORES; c++) begin
      code = new($sformatf("abort, core %0d", c));
      case (c)
        1: for (int k = 0; k < 20; k++)
             code.op(rv_addi(28, 0, 100 + k));
        2: begin
          code.li(5, 60);
          code.label("delay");
          code.op(rv_addi(5, 5, -1));
          code.bne(5, 0, "delay");
          code.li(6, 'h8000);
          code.op(rv_lw(7, 6, 0));
        end
        3: code.op(rv_add(7, 28, 0));
        default: begin
          code.li(5, 3000);
          code.label("count");
          code.op(rv_addi(5, 5, -1));
          code.bne(5, 0, "count");
        end
      endcase
      code.li(6, MARKERS);
      code.li(7, 32'h600D_0000 + c);
      code.op(rv_sw(7, 6, 4 * c));
      code.op(rv_ecall());
      bench.load(1 << c, code);
    end
    bench.wait_sent("abort programs");
    bench.start(8'hFF);
    bench.wait_sent("abort start");
    started = bench.cycle;

    // Poll STATUS until every core is halted, judging the masks here
    error_cycle = -1;
    halted_cycle = -1;
    seen_all = 0;
    polls = 0;
    last_running = 0;
    bench.status_care = ~beat_t'(16'hFFFF);
    while (halted_cycle < 0) begin
      logic [7:0] running;
      logic [7:0] failed;
      bench.send(pkt_status());
      bench.wait_results("STATUS polls during the abort", 400);
      polls++;
      running = bench.last_result[7:0];
      failed = bench.last_result[15:8];
      if (running == 8'hFF && failed == 8'h00)
        seen_all = 1;
      if (failed != 8'h00 && error_cycle < 0)
        error_cycle = bench.last_result_cycle;
      if (failed != 8'h00 && failed != 8'h04)
        bench.error($sformatf("error mask %b during the abort, expected only core 2", failed));
      if (seen_all && failed == 8'h00 && running != 8'hFF)
        bench.error($sformatf("running mask %b before the error, expected every core", running));
      if (seen_all && running == 8'h00)
        halted_cycle = bench.last_result_cycle;
      else
        last_running = bench.last_result_cycle;
      if (bench.cycle - started > 3000)
        bench.fatal($sformatf("abort: cores %b still run %0d cycles after the START", running,
                              bench.cycle - started));
    end
    bench.status_care = '1;
    bench.note($sformatf("%0d STATUS polls: error seen at cycle %0d, last running core at cycle %0d, all halted at cycle %0d",
                         polls, error_cycle, last_running, halted_cycle));
    if (!seen_all)
      bench.error("no STATUS poll saw every core running before the error");
    if (error_cycle < 0)
      bench.error("every core halted, but no error bit was set");
    else if (halted_cycle - error_cycle > 40)
      bench.error($sformatf("the cores took %0d cycles to halt after the error, more than 40",
                            halted_cycle - error_cycle));

    // Take a TOPOLOGY over the words stranded in core 2's queue and core 1's slots
    topology_taken(bench, 1, same_config(8'h0F), "TOPOLOGY after the error");
    bench.status(8'h00, 8'h04, "STATUS after the abort");
    bench.drain(MARKERS / 16, 2);
    bench.wait_results("no store after the halt");

    // Keep core 2's error until its own START
    run_rings(bench, 1, 8'hF0, "ring of cores 4 to 7 while core 2 keeps its error", 8'h04);
    bench.status(8'h00, 8'h04, "STATUS after a START of other cores");
    code = new("core 2 alone after its error", RESULTS_AT + 'h200);
    code.begin_results();
    code.check_value(222, 222);
    code.finish_and_drain();
    bench.run_program(2, code);
    bench.status(8'h00, 8'h00, "STATUS after the START of core 2");

    // Pass fresh words through every hop of both topologies
    run_rings(bench, 1, 8'h0F, "ring of cores 0 to 3 through the stranded hops");
    topology_taken(bench, 0, same_config(8'h0F), "TOPOLOGY of one ring");
    run_rings(bench, 0, 8'hFF, "ring of eight after the abort");

    // Halt every core with words left in queues, slices and outbound slots
    bench.phase("surplus: every sender pushes more than its receiver pops");
    for (int c = 0; c < NUM_CORES; c++) begin
      int pushes;
      int from;
      pushes = (c == 3 || c == 7) ? 12 : 8;
      from = (c + NUM_CORES - 1) % NUM_CORES;
      code = new($sformatf("surplus, core %0d", c), RESULTS_AT + 'h100 * c);
      code.begin_results();
      code.li(5, 32'h5000_0000 + (c << 12));
      for (int k = 0; k < pushes; k++)
        for (int q = 0; q < 4; q++)
          code.op(rv_addi(28 + q, 5, 64 * q + k));
      for (int q = 0; q < 4; q++)
        for (int k = 0; k < 2; k++)
          code.check(28 + q, 32'h5000_0000 + (from << 12) + 64 * q + k);
      code.op(rv_ebreak());
      bench.load(1 << c, code);
      bench.mirror_program(code);
    end
    bench.wait_sent("surplus programs");
    bench.start(8'hFF);
    topology_taken(bench, 0, same_config(8'h0F), "TOPOLOGY behind the surplus kernel", 2000);
    bench.wait_halted(8'h00, "surplus");
    for (int c = 0; c < NUM_CORES; c++)
      bench.drain((RESULTS_AT + 'h100 * c) / 16, 2);
    bench.wait_results("surplus pops");
    run_rings(bench, 0, 8'hFF, "ring of eight after the surplus");
    bench.status(8'h00, 8'h00, "STATUS at the end");
  endtask

  // ---------------------------------------------------------------------
  // Test selection

  // Wait until every core has halted cleanly before the next part of a run
  task automatic next_part(bct_bench bench, string what);
    bench.settle(what);
    bench.wait_halted(8'h00, what);
    bench.phase($sformatf("second part: %s", what));
  endtask

  task automatic run_named_test(bct_bench bench);
    case (bench.test_name)
      "instructions": test_instructions(bench);
      "complex":      test_complex(bench);
      "divsqrt":      test_divsqrt(bench);
      "queues": begin
        test_queues(bench);
        next_part(bench, "reader and link on one queue");
        test_reader_link(bench);
      end
      "streams":      test_streams(bench);
      "banks": begin
        test_banks(bench);
        next_part(bench, "fence");
        test_fence(bench);
      end
      "held": begin
        test_held(bench);
        next_part(bench, "halt on error");
        test_abort(bench);
      end
      "reset":        test_reset(bench);
      "malformed":    test_malformed(bench);
      "workload":     test_workload(bench);
      "random":       test_random(bench);
      default: bench.fatal($sformatf("no test named %s", bench.test_name));
    endcase
  endtask

endpackage
