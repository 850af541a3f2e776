// Cluster reference model
package bct_model_pkg;
  import bct_asm_pkg::*;

  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
  localparam word_t  QNAN  = 32'h7FC0_0000;
  localparam int     OUT_SLOTS = 4;

  typedef enum int {STEP_DONE, STEP_BLOCKED, STEP_HALTED} step_e;

  typedef enum int {WAIT_QUEUE, WAIT_CREDIT, WAIT_RESULT, WAIT_LSU, WAIT_DIVSQRT, WAIT_FENCE,
                    WAIT_POLL} wait_e;
  localparam int WAIT_KINDS = 7;

  // Queue or slice entry, readable from cycle ready
  typedef struct {
    word_t  data;
    longint ready;
    int     ticket;
  } entry_t;

  // What an issued instruction did, for the cycle model
  typedef struct {
    bit    mem;
    bit    write;
    bit    cluster;
    int    address;
    int    size;
    word_t store_data;
    int    load_reg;
    int    load_queue_ticket;
    int    load_queue_core;
    int    load_queue;
    bit    mul_result;
    int    mul_reg;
    bit    late_result;
    int    late_reg;
    longint late_cycles;
    bit    divsqrt;
    bit    taken;
    bit    cmac;
    bit    descriptor;
    int    descriptor_first;
    int    descriptor_count;
  } issue_t;

  // Round and pack a binary32 whose leading one is bit top of sig
  function automatic word_t f32_pack(bit sign, int biased, longint unsigned sig, int top, bit sticky);
    int shift;
    longint unsigned mant;
    longint unsigned rest;
    longint unsigned half;
    bit up;
    shift = top - 23;
    mant = sig >> shift;
    rest = sig & ((64'd1 << shift) - 1);
    half = 64'd1 << (shift - 1);
    up = (rest > half) || (rest == half && (sticky || mant[0]));
    mant += {63'd0, up};
    if (mant[24]) begin
      mant >>= 1;
      biased++;
    end
    if (biased >= 255)
      return {sign, 8'hFF, 23'd0};
    if (biased <= 0)
      return {sign, 31'd0};
    return {sign, biased[7:0], mant[22:0]};
  endfunction

  function automatic int top_bit(longint unsigned value);
    for (int i = 63; i >= 0; i--)
      if (value[i])
        return i;
    return -1;
  endfunction

  function automatic word_t f32_div(word_t a, word_t b);
    bit sign;
    bit a_nan, b_nan, a_inf, b_inf, a_zero, b_zero;
    longint unsigned num;
    longint unsigned quo;
    int top;
    sign = a[31] ^ b[31];
    a_nan = a[30:23] == 8'hFF && a[22:0] != 0;
    b_nan = b[30:23] == 8'hFF && b[22:0] != 0;
    a_inf = a[30:23] == 8'hFF && a[22:0] == 0;
    b_inf = b[30:23] == 8'hFF && b[22:0] == 0;
    a_zero = a[30:23] == 0;
    b_zero = b[30:23] == 0;
    if (a_nan || b_nan || (a_inf && b_inf) || (a_zero && b_zero))
      return QNAN;
    if (a_inf || b_zero)
      return {sign, 8'hFF, 23'd0};
    if (b_inf || a_zero)
      return {sign, 31'd0};
    num = {41'd1, a[22:0]} << 31;
    quo = num / {41'd1, b[22:0]};
    top = top_bit(quo);
    return f32_pack(sign, top - 31 + int'(a[30:23]) - int'(b[30:23]) + 127, quo,
                    top, (num % {41'd1, b[22:0]}) != 0);
  endfunction

  function automatic longint unsigned isqrt(longint unsigned value);
    longint unsigned root;
    longint unsigned bit_value;
    root = 0;
    bit_value = 64'd1 << 62;
    while (bit_value > value)
      bit_value >>= 2;
    while (bit_value != 0) begin
      if (value >= root + bit_value) begin
        value -= root + bit_value;
        root = (root >> 1) + bit_value;
      end else begin
        root >>= 1;
      end
      bit_value >>= 2;
    end
    return root;
  endfunction

  function automatic word_t f32_sqrt(word_t a);
    int exponent;
    longint unsigned mant;
    longint unsigned wide;
    longint unsigned root;
    if (a[30:23] == 8'hFF && a[22:0] != 0)
      return QNAN;
    if (a[30:23] == 0)
      return {a[31], 31'd0};
    if (a[31])
      return QNAN;
    if (a[30:23] == 8'hFF)
      return a;
    exponent = int'(a[30:23]) - 127;
    mant = {41'd1, a[22:0]};
    if (exponent % 2 != 0) begin
      mant <<= 1;
      exponent -= 1;
    end
    wide = mant << 33;
    root = isqrt(wide);
    return f32_pack(1'b0, exponent / 2 + 127, root, 28, root * root != wide);
  endfunction

  // Complex multiply and accumulate on Q1.15 halves
  function automatic word_t complex_mac(word_t a, word_t b, word_t c, bit accumulate);
    longint a_re, a_im, b_re, b_im, c_re, c_im, p_re, p_im;
    a_re = longint'(signed'(a[15:0]));
    a_im = longint'(signed'(a[31:16]));
    b_re = longint'(signed'(b[15:0]));
    b_im = longint'(signed'(b[31:16]));
    c_re = accumulate ? longint'(signed'(c[15:0])) : 0;
    c_im = accumulate ? longint'(signed'(c[31:16])) : 0;
    p_re = a_re * b_re - a_im * b_im + (c_re <<< 15);
    p_im = a_re * b_im + a_im * b_re + (c_im <<< 15);
    p_re = (p_re + 16384) >>> 15;
    p_im = (p_im + 16384) >>> 15;
    if (p_re > 32767) p_re = 32767;
    if (p_re < -32768) p_re = -32768;
    if (p_im > 32767) p_im = 32767;
    if (p_im < -32768) p_im = -32768;
    return {p_im[15:0], p_re[15:0]};
  endfunction

  class bct_ref_model;
    int num_banks;
    int l1_words;
    int errors;
    int budget;

    // Cycle model settings, zero in the functional model
    bit     timed;
    longint now;
    longint push_latency;
    longint slice_latency;
    longint credit_delay;

    // Memories
    word_t l1[];
    word_t imem_words[8][256];

    // Cores
    word_t  regs[8][32];
    int     pc[8];
    bit     running[8];
    bit     failed[8];
    longint instret[8];
    longint start_cycle[8];
    int     sr_base[8][4];
    int     sr_stride[8][4];
    word_t  sr_count[8][4];

    // Queues and links, indexed core * 4 + queue
    bit     two_rings;
    bit     q_enable[32];
    bit     q_forward[32];
    bit     q_closed[32];
    entry_t q_entries[32][$];
    int     q_promised[32];
    int     send_credits[32];
    entry_t out_slots[32][$];
    entry_t slice_entries[8][$];
    int     slice_promised[8];
    int     slice_credits[8];
    longint credit_due[$];
    int     credit_target[$];
    int     next_ticket;
    int     link_sender[32];
    int     reader_pending[32];
    wait_e  wait_reason;

    // Error halt and polling
    longint error_delay;
    int     halt_rounds;
    longint changes;
    longint poll_changes[8];
    int     poll_pc[8];
    word_t  poll_regs[8][32];
    int     poll_steps[8];
    int     poll_span[8];

    // Decoder
    bit     hunting;
    bit     hunt_counted;
    longint reject_count;
    longint accept_count;
    int     packet_type;
    int     packet_mask;
    int     packet_address;
    int     packet_argument;
    int     payload_left;
    int     payload_index;
    bit     holding;
    beat_t  held_payload;
    beat_t  backlog[$];

    // Result stream
    beat_t  results[$];
    longint beats_done;

    function new(int num_banks = 16);
      this.num_banks = num_banks;
      l1_words = num_banks * 256;
      l1 = new[l1_words];
      foreach (l1[i])
        l1[i] = '0;
      foreach (imem_words[c, w])
        imem_words[c][w] = '0;
      foreach (regs[c, r])
        regs[c][r] = '0;
      errors = 0;
      budget = 4_000_000;
      timed = 0;
      now = 0;
      push_latency = 0;
      slice_latency = 0;
      credit_delay = 0;
      error_delay = 4;
      next_ticket = 1;
      changes = 0;
      reset();
    endfunction

    function void fail(string message);
      errors++;
      $display("MODEL ERROR %s", message);
    endfunction

    // Reset the cluster but keep L1, the IMEMs and the register files
    function void reset();
      halt_rounds = -1;
      changes++;
      for (int c = 0; c < 8; c++) begin
        running[c] = 0;
        failed[c] = 0;
        instret[c] = 0;
        pc[c] = 0;
        poll_changes[c] = -1;
        for (int q = 0; q < 4; q++) begin
          sr_base[c][q] = 0;
          sr_stride[c][q] = 0;
          sr_count[c][q] = 0;
        end
      end
      two_rings = 0;
      for (int i = 0; i < 32; i++) begin
        q_enable[i] = 0;
        q_forward[i] = 0;
        q_closed[i] = 0;
      end
      clear_links();
      hunting = 1;
      hunt_counted = 0;
      reject_count = 0;
      accept_count = 0;
      payload_left = 0;
      holding = 0;
      backlog.delete();
      results.delete();
      beats_done = 0;
    endfunction

    function void clear_links();
      for (int t = 0; t < 32; t++)
        link_sender[t] = find_sender(t);
      for (int i = 0; i < 32; i++) begin
        q_entries[i].delete();
        q_promised[i] = 0;
        send_credits[i] = 0;
        out_slots[i].delete();
        reader_pending[i] = 0;
      end
      for (int s = 0; s < 8; s++) begin
        slice_entries[s].delete();
        slice_promised[s] = 0;
        slice_credits[s] = 0;
      end
      credit_due.delete();
      credit_target.delete();
    endfunction

    // Inspection
    function word_t read_l1(int word_address);
      return l1[word_address % l1_words];
    endfunction

    function word_t imem(int core, int word_address);
      return imem_words[core][word_address % 256];
    endfunction

    function word_t reg_value(int core, int index);
      return regs[core][index];
    endfunction

    function bit core_running(int core);
      return running[core];
    endfunction

    function bit core_error(int core);
      return failed[core];
    endfunction

    function longint rejects();
      return reject_count;
    endfunction

    function longint accepts();
      return accept_count;
    endfunction

    function bit packet_held();
      return holding;
    endfunction

    function bit decoder_hunting();
      return hunting;
    endfunction

    function int queue_level(int core, int queue_index);
      return q_entries[core * 4 + queue_index].size();
    endfunction

    function int result_count();
      return results.size();
    endfunction

    function beat_t get_result();
      if (results.size() == 0) begin
        fail("result taken while none is expected");
        return 'x;
      end
      return results.pop_front();
    endfunction

    function logic [7:0] running_mask();
      logic [7:0] mask;
      for (int c = 0; c < 8; c++)
        mask[c] = running[c];
      return mask;
    endfunction

    function logic [7:0] error_mask();
      logic [7:0] mask;
      for (int c = 0; c < 8; c++)
        mask[c] = failed[c];
      return mask;
    endfunction

    // Ring order
    function int next_core(int c);
      if (two_rings && c == 3)
        return 0;
      if (two_rings && c == 7)
        return 4;
      return (c + 1) % 8;
    endfunction

    function int slice_of(int c);
      return c == 3 ? 0 : (c == 7 ? 1 : -1);
    endfunction

    function int slice_target(int s);
      if (s / 4 == 0)
        return (two_rings ? 0 : 4) * 4 + s % 4;
      return (two_rings ? 4 : 0) * 4 + s % 4;
    endfunction

    function int sender_of(int t);
      return link_sender[t];
    endfunction

    // Find the sender into queue t, a core (core * 4 + q) or a slice (32 + s)
    function int find_sender(int t);
      int c;
      int q;
      q = t % 4;
      for (c = 0; c < 8; c++)
        if (next_core(c) == t / 4) begin
          if (slice_of(c) >= 0)
            return 32 + slice_of(c) * 4 + q;
          return c * 4 + q;
        end
      return -1;
    endfunction

    function int queue_of(int c, int r);
      if (r >= 28 && q_enable[c * 4 + r - 28])
        return r - 28;
      return -1;
    endfunction

    function bit head_ready(int t);
      return q_entries[t].size() != 0 && q_entries[t][0].ready <= now;
    endfunction

    // Put a word from core c on queue q into an outbound slot it holds
    function int link_push(int c, int q, word_t data);
      entry_t entry;
      entry.data = data;
      entry.ticket = next_ticket++;
      entry.ready = now + push_latency;
      out_slots[c * 4 + q].push_back(entry);
      changes++;
      void'(send_slots(c * 4 + q));
      return entry.ticket;
    endfunction

    function int free_slots(int c, int q);
      return OUT_SLOTS - out_slots[c * 4 + q].size();
    endfunction

    // Send filled slots of sender i (core * 4 + queue) while it holds credits
    function bit send_slots(int i);
      entry_t entry;
      int c;
      int q;
      int s;
      int t;
      bit sent;
      c = i / 4;
      q = i % 4;
      sent = 0;
      while (out_slots[i].size() != 0 && send_credits[i] > 0) begin
        entry = out_slots[i].pop_front();
        send_credits[i]--;
        if (entry.ready < now + push_latency)
          entry.ready = now + push_latency;
        s = slice_of(c);
        if (s >= 0) begin
          slice_entries[s * 4 + q].push_back(entry);
          slice_promised[s * 4 + q]--;
        end else begin
          t = next_core(c) * 4 + q;
          if (q_enable[t]) begin
            q_entries[t].push_back(entry);
            q_promised[t]--;
          end
        end
        sent = 1;
      end
      return sent;
    endfunction

    function void grant_credit(int target, longint delay);
      if (delay == 0) begin
        add_credit(target);
      end else begin
        credit_due.push_back(now + delay);
        credit_target.push_back(target);
      end
    endfunction

    function void add_credit(int target);
      if (target >= 64)
        return;
      if (target >= 32)
        slice_credits[target - 32]++;
      else
        send_credits[target]++;
    endfunction

    // Move credits and slice words, once per cycle in the cycle model
    function bit link_step();
      bit changed;
      int t;
      int s;
      int i;
      entry_t entry;
      changed = 0;
      i = 0;
      while (i < credit_due.size()) begin
        if (credit_due[i] <= now) begin
          add_credit(credit_target[i]);
          credit_due.delete(i);
          credit_target.delete(i);
          changed = 1;
        end else begin
          i++;
        end
      end
      for (t = 0; t < 32; t++)
        if (q_enable[t] && !q_closed[t] && sr_count[t / 4][t % 4] == 0 &&
            q_entries[t].size() + reader_pending[t] + q_promised[t] < 4 && sender_of(t) >= 0) begin
          q_promised[t]++;
          grant_credit(sender_of(t), credit_delay);
          changed = 1;
        end
      for (i = 0; i < 32; i++)
        if (send_slots(i))
          changed = 1;
      for (s = 0; s < 8; s++) begin
        if (slice_entries[s].size() + slice_promised[s] < 4) begin
          slice_promised[s]++;
          grant_credit((s < 4 ? 3 : 7) * 4 + s % 4, credit_delay);
          changed = 1;
        end
        if (slice_entries[s].size() != 0 && slice_entries[s][0].ready <= now &&
            slice_credits[s] > 0) begin
          entry = slice_entries[s].pop_front();
          slice_credits[s]--;
          t = slice_target(s);
          entry.ready = now + slice_latency;
          if (q_enable[t]) begin
            q_entries[t].push_back(entry);
            q_promised[t]--;
          end
          changed = 1;
        end
      end
      if (changed)
        changes++;
      return changed;
    endfunction

    function void settle();
      while (link_step())
        ;
    endfunction

    // Run the stream readers only when every core waits, because a reader
    // load takes longer than any core-to-core hop.
    function bit readers_fill();
      bit loaded;
      loaded = 0;
      for (int t = 0; t < 32; t++)
        while (reader_can_load(t)) begin
          reader_load(t, 1);
          loaded = 1;
        end
      settle();
      return loaded;
    endfunction

    function bit reader_can_load(int t);
      return q_enable[t] && sr_count[t / 4][t % 4] != 0 &&
             q_entries[t].size() + reader_pending[t] + q_promised[t] < 4;
    endfunction

    // Issue one stream reader load. The cycle model defers the word until
    // the response arrives, and the queue takes it in arrival order.
    function void reader_load(int t, bit read_now);
      entry_t entry;
      int c;
      int q;
      c = t / 4;
      q = t % 4;
      if (read_now) begin
        entry.data = l1[(sr_base[c][q] / 4) % l1_words];
        entry.ready = now;
        entry.ticket = next_ticket++;
        q_entries[t].push_back(entry);
      end else begin
        reader_pending[t]++;
      end
      sr_base[c][q] = (sr_base[c][q] + sr_stride[c][q]) & 'h3FFC;
      sr_count[c][q]--;
      changes++;
    endfunction

    function void insert_arrival(int t, entry_t entry);
      int at;
      at = q_entries[t].size();
      while (at > 0 && q_entries[t][at - 1].ready > entry.ready)
        at--;
      q_entries[t].insert(at, entry);
    endfunction

    // Hooks for the cycle model
    virtual function bit source_ready(int c, int r);
      return 1;
    endfunction

    virtual function bit accumulator_ready(int c, int r);
      return 1;
    endfunction

    virtual function bit dest_ready(int c, int r);
      return 1;
    endfunction

    virtual function bit lsu_ready(int c);
      return 1;
    endfunction

    virtual function bit divsqrt_ready(int c);
      return 1;
    endfunction

    // Stores take effect at once, so a fence never waits here
    virtual function bit stores_done(int c);
      return 1;
    endfunction

    // Let the other cores finish this round and run error_delay more rounds,
    // as they run about that many cycles before the halt reaches them
    virtual function void error_raised(int c);
      if (halt_rounds < 0)
        halt_rounds = int'(error_delay);
    endfunction

    virtual function void issued(int c, issue_t info);
    endfunction

    virtual function void halted(int c);
    endfunction

    virtual function longint cycle_count(int c);
      return instret[c];
    endfunction

    virtual function int drain_slots();
      return 4;
    endfunction

    // Store and descriptor effects happen at once in the functional model
    virtual function void store_effect(int address, int size, word_t data);
      write_l1(address, size, data);
    endfunction

    virtual function void descriptor_effect(int first, int count);
      drain(first, count);
    endfunction

    function void write_l1(int address, int size, word_t data);
      int w;
      changes++;
      w = (address / 4) % l1_words;
      case (size)
        1: l1[w][8 * (address % 4) +: 8] = data[7:0];
        2: l1[w][8 * (address % 4) +: 16] = data[15:0];
        default: l1[w] = data;
      endcase
    endfunction

    function beat_t l1_beat(int beat_index);
      beat_t beat;
      for (int k = 0; k < 4; k++)
        beat[32 * k +: 32] = l1[(4 * (beat_index % 1024) + k) % l1_words];
      return beat;
    endfunction

    function void drain(int first, int count);
      changes++;
      for (int k = 0; k < count; k++) begin
        results.push_back(l1_beat(first + k));
        beats_done++;
      end
    endfunction

    function beat_t status_beat();
      return {32'h5354_4154, accept_count[31:0], reject_count[31:0], 16'h0, error_mask(), running_mask()};
    endfunction

    function void halt_core(int c, bit with_error);
      running[c] = 0;
      changes++;
      for (int q = 0; q < 4; q++)
        sr_count[c][q] = 0;
      halted(c);
      if (with_error) begin
        failed[c] = 1;
        error_raised(c);
      end
    endfunction

    function void halt_all();
      for (int c = 0; c < 8; c++)
        if (running[c])
          halt_core(c, 0);
    endfunction

    function void start_core(int c, int word_address);
      running[c] = 1;
      failed[c] = 0;
      changes++;
      poll_changes[c] = -1;
      pc[c] = (word_address * 4) & 'h3FF;
      instret[c] = 0;
      start_cycle[c] = now;
    endfunction

    function bit csr_known(int number);
      if (number >= 'h7C0 && number <= 'h7CE && number % 4 != 3)
        return 1;
      return number == 'hF14 || number == 'hB00 || number == 'hB02;
    endfunction

    function word_t csr_read(int c, int number);
      int q;
      q = (number - 'h7C0) / 4;
      case (number)
        'hF14: return word_t'(c);
        'hB00: return word_t'(cycle_count(c));
        'hB02: return word_t'(instret[c]);
        default: ;
      endcase
      case ((number - 'h7C0) % 4)
        0: return word_t'(sr_base[c][q]);
        1: return word_t'(sr_stride[c][q]);
        default: return sr_count[c][q];
      endcase
    endfunction

    function void csr_write(int c, int number, word_t value);
      int q;
      changes++;
      q = (number - 'h7C0) / 4;
      case ((number - 'h7C0) % 4)
        0: sr_base[c][q] = value & 'h3FFC;
        1: sr_stride[c][q] = value & 'h3FFC;
        default: sr_count[c][q] = value;
      endcase
    endfunction

    function word_t cluster_read(int address);
      case (address & 'hC)
        'h0: return word_t'(drain_slots());
        'h4: return {16'h0, error_mask(), running_mask()};
        'h8: return beats_done[31:0];
        default: return reject_count[31:0];
      endcase
    endfunction

    // Execute one instruction of core c
    function step_e exec_step(int c);
      word_t ins;
      logic [6:0] opcode;
      logic [2:0] f3;
      logic [6:0] f7;
      int rd, rs1, rs2;
      word_t imm_i, imm_s, imm_b, imm_u, imm_j;
      bit use1, use2, use_acc, writes, illegal, peek_only;
      int q1, q2, qd;
      word_t v1, v2, acc, result;
      bit pop[4];
      int need[4];
      int next_pc;
      bit taken;
      int address, size;
      bit is_load, is_store, is_cluster;
      word_t load_value;
      int csr;
      word_t csr_old, csr_new;
      bit csr_writes;
      issue_t info;
      longint sa, sb;
      longint unsigned ua, ub;
      int ticket;

      ins = imem_words[c][pc[c] / 4];
      opcode = ins[6:0];
      rd = int'(ins[11:7]);
      f3 = ins[14:12];
      rs1 = int'(ins[19:15]);
      rs2 = int'(ins[24:20]);
      f7 = ins[31:25];
      imm_i = {{20{ins[31]}}, ins[31:20]};
      imm_s = {{20{ins[31]}}, ins[31:25], ins[11:7]};
      imm_b = {{19{ins[31]}}, ins[31], ins[7], ins[30:25], ins[11:8], 1'b0};
      imm_u = {ins[31:12], 12'h000};
      imm_j = {{11{ins[31]}}, ins[31], ins[19:12], ins[20], ins[30:21], 1'b0};

      // Classify the instruction
      use1 = 0;
      use2 = 0;
      use_acc = 0;
      writes = 0;
      illegal = 0;
      peek_only = 0;
      is_load = 0;
      is_store = 0;
      csr = 0;
      case (opcode)
        7'b0110111, 7'b0010111, 7'b1101111: writes = 1;
        7'b1100111: begin
          use1 = 1;
          writes = 1;
          illegal = f3 != 0;
        end
        7'b1100011: begin
          use1 = 1;
          use2 = 1;
          illegal = f3 == 2 || f3 == 3;
        end
        7'b0000011: begin
          use1 = 1;
          writes = 1;
          is_load = 1;
          illegal = f3 == 3 || f3 == 6 || f3 == 7;
        end
        7'b0100011: begin
          use1 = 1;
          use2 = 1;
          is_store = 1;
          illegal = f3 > 2;
        end
        7'b0010011: begin
          use1 = 1;
          writes = 1;
          if (f3 == 1)
            illegal = f7 != 0;
          else if (f3 == 5)
            illegal = f7 != 0 && f7 != 7'b0100000;
        end
        7'b0110011: begin
          use1 = 1;
          use2 = 1;
          writes = 1;
          if (f7 == 7'b0100000)
            illegal = f3 != 0 && f3 != 5;
          else
            illegal = f7 != 0 && f7 != 1;
        end
        7'b0001111: illegal = f3 > 1;
        7'b1110011: begin
          if (f3 == 0) begin
            if (ins == 32'h0000_0073 || ins == 32'h0010_0073) begin
              halt_core(c, 0);
              return STEP_HALTED;
            end
            illegal = 1;
          end else if (f3 == 4) begin
            illegal = 1;
          end else begin
            csr = int'(ins[31:20]);
            use1 = f3 < 4;
            writes = 1;
            csr_writes = f3[1:0] == 1 || rs1 != 0;
            illegal = !csr_known(csr) || (csr_writes && csr >= 'hB00);
          end
        end
        7'b0001011: begin
          illegal = f7[6:1] != 0 || f3 > 3 || (f3 == 3 && rs2 != 0);
          use1 = 1;
          use2 = f3 != 3;
          use_acc = f3 == 1;
          writes = 1;
          peek_only = !f7[0];
        end
        default: illegal = 1;
      endcase
      if (illegal) begin
        halt_core(c, 1);
        return STEP_HALTED;
      end
      if (opcode == 7'b0001111 && f3 == 0 && !stores_done(c)) begin
        wait_reason = WAIT_FENCE;
        return STEP_BLOCKED;
      end

      // Read sources, waiting for queue heads
      for (int q = 0; q < 4; q++) begin
        pop[q] = 0;
        need[q] = 0;
      end
      q1 = use1 ? queue_of(c, rs1) : -1;
      q2 = use2 ? queue_of(c, rs2) : -1;
      v1 = '0;
      v2 = '0;
      if (q1 >= 0) begin
        if (!head_ready(c * 4 + q1)) begin
          wait_reason = WAIT_QUEUE;
          return STEP_BLOCKED;
        end
        v1 = q_entries[c * 4 + q1][0].data;
        pop[q1] = !peek_only;
      end else if (use1 && rs1 != 0) begin
        if (!source_ready(c, rs1)) begin
          wait_reason = WAIT_RESULT;
          return STEP_BLOCKED;
        end
        v1 = regs[c][rs1];
      end
      if (q2 >= 0) begin
        if (!head_ready(c * 4 + q2)) begin
          wait_reason = WAIT_QUEUE;
          return STEP_BLOCKED;
        end
        v2 = q_entries[c * 4 + q2][0].data;
        pop[q2] = !peek_only;
      end else if (use2 && rs2 != 0) begin
        if (!source_ready(c, rs2)) begin
          wait_reason = WAIT_RESULT;
          return STEP_BLOCKED;
        end
        v2 = regs[c][rs2];
      end
      qd = (writes && rd != 0) ? queue_of(c, rd) : -1;
      acc = '0;
      if (use_acc && qd < 0 && rd != 0) begin
        if (!accumulator_ready(c, rd)) begin
          wait_reason = WAIT_RESULT;
          return STEP_BLOCKED;
        end
        acc = regs[c][rd];
      end
      if (writes && rd != 0 && qd < 0 && !dest_ready(c, rd)) begin
        wait_reason = WAIT_RESULT;
        return STEP_BLOCKED;
      end

      // Take outbound slots for forwarded and own pushes
      for (int q = 0; q < 4; q++)
        if (pop[q] && q_forward[c * 4 + q])
          need[q]++;
      if (qd >= 0)
        need[qd]++;
      for (int q = 0; q < 4; q++)
        if (free_slots(c, q) < need[q]) begin
          wait_reason = WAIT_CREDIT;
          return STEP_BLOCKED;
        end

      // Compute the result
      info = '{default: 0};
      next_pc = (pc[c] + 4) & 'h3FF;
      taken = 0;
      result = '0;
      is_cluster = 0;
      address = 0;
      size = 4;
      load_value = '0;
      case (opcode)
        7'b0110111: result = imm_u;
        7'b0010111: result = word_t'(pc[c]) + imm_u;
        7'b1101111: begin
          result = word_t'(next_pc);
          next_pc = (pc[c] + int'(imm_j)) & 'h3FF;
          taken = 1;
        end
        7'b1100111: begin
          result = word_t'((pc[c] + 4) & 'h3FF);
          next_pc = int'((v1 + imm_i) & 32'h3FE);
          taken = 1;
        end
        7'b1100011: begin
          case (f3)
            3'd0: taken = v1 == v2;
            3'd1: taken = v1 != v2;
            3'd4: taken = $signed(v1) < $signed(v2);
            3'd5: taken = $signed(v1) >= $signed(v2);
            3'd6: taken = v1 < v2;
            default: taken = v1 >= v2;
          endcase
          if (taken)
            next_pc = (pc[c] + int'(imm_b)) & 'h3FF;
        end
        7'b0000011, 7'b0100011: begin
          address = int'(v1 + (is_store ? imm_s : imm_i));
          size = 1 << f3[1:0];
          is_cluster = address >= 'h4000;
          if (address < 0 || address > 'h400F) begin
            halt_core(c, 1);
            return STEP_HALTED;
          end
          if (address % size != 0 || (is_cluster && size != 4)) begin
            halt_core(c, 1);
            return STEP_HALTED;
          end
          if (!lsu_ready(c)) begin
            wait_reason = WAIT_LSU;
            return STEP_BLOCKED;
          end
          if (is_load && !timed && polling(c)) begin
            wait_reason = WAIT_POLL;
            return STEP_BLOCKED;
          end
          if (is_load) begin
            load_value = is_cluster ? cluster_read(address) : l1[(address / 4) % l1_words];
            load_value = load_value >> (8 * (address % 4));
            case (f3)
              3'd0: result = {{24{load_value[7]}}, load_value[7:0]};
              3'd1: result = {{16{load_value[15]}}, load_value[15:0]};
              3'd4: result = {24'h0, load_value[7:0]};
              3'd5: result = {16'h0, load_value[15:0]};
              default: result = load_value;
            endcase
          end
        end
        7'b0010011: begin
          case (f3)
            3'd0: result = v1 + imm_i;
            3'd1: result = v1 << ins[24:20];
            3'd2: result = word_t'($signed(v1) < $signed(imm_i));
            3'd3: result = word_t'(v1 < imm_i);
            3'd4: result = v1 ^ imm_i;
            3'd5: result = f7[5] ? word_t'($signed(v1) >>> ins[24:20]) : v1 >> ins[24:20];
            3'd6: result = v1 | imm_i;
            default: result = v1 & imm_i;
          endcase
        end
        7'b0110011: begin
          sa = longint'($signed(v1));
          sb = longint'($signed(v2));
          ua = {32'h0, v1};
          ub = {32'h0, v2};
          if (f7 == 1) begin
            info.mul_result = f3 < 4;
            case (f3)
              3'd0: result = v1 * v2;
              3'd1: result = word_t'((sa * sb) >>> 32);
              3'd2: result = word_t'((sa * longint'(ub)) >>> 32);
              3'd3: result = word_t'((ua * ub) >> 32);
              3'd4: result = v2 == 0 ? 32'hFFFF_FFFF :
                             (v1 == 32'h8000_0000 && v2 == 32'hFFFF_FFFF) ? v1 : word_t'(sa / sb);
              3'd5: result = v2 == 0 ? 32'hFFFF_FFFF : v1 / v2;
              3'd6: result = v2 == 0 ? v1 :
                             (v1 == 32'h8000_0000 && v2 == 32'hFFFF_FFFF) ? 32'h0 : word_t'(sa % sb);
              default: result = v2 == 0 ? v1 : v1 % v2;
            endcase
            if (f3 >= 4) begin
              info.late_result = 1;
              info.late_cycles = 34;
            end
          end else begin
            case (f3)
              3'd0: result = f7[5] ? v1 - v2 : v1 + v2;
              3'd1: result = v1 << v2[4:0];
              3'd2: result = word_t'($signed(v1) < $signed(v2));
              3'd3: result = word_t'(v1 < v2);
              3'd4: result = v1 ^ v2;
              3'd5: result = f7[5] ? word_t'($signed(v1) >>> v2[4:0]) : v1 >> v2[4:0];
              3'd6: result = v1 | v2;
              default: result = v1 & v2;
            endcase
          end
        end
        7'b1110011: begin
          csr_old = csr_read(c, csr);
          v1 = f3[2] ? word_t'(rs1) : v1;
          case (f3[1:0])
            2'd1: csr_new = v1;
            2'd2: csr_new = csr_old | v1;
            default: csr_new = csr_old & ~v1;
          endcase
          result = csr_old;
        end
        7'b0001011: begin
          case (f3)
            3'd0, 3'd1: begin
              result = complex_mac(v1, v2, acc, f3 == 1);
              info.cmac = 1;
              info.mul_result = 1;
            end
            default: begin
              if (!divsqrt_ready(c)) begin
                wait_reason = WAIT_DIVSQRT;
                return STEP_BLOCKED;
              end
              result = f3 == 2 ? f32_div(v1, v2) : f32_sqrt(v1);
              info.divsqrt = 1;
              info.late_result = 1;
              info.late_cycles = 16;
            end
          endcase
        end
        default: ;
      endcase
      if (taken && next_pc % 4 != 0) begin
        halt_core(c, 1);
        return STEP_HALTED;
      end

      // Commit pops and forwarded pushes, then the own push
      for (int q = 0; q < 4; q++)
        if (pop[q]) begin
          entry_t entry;
          entry = q_entries[c * 4 + q].pop_front();
          changes++;
          if (q_forward[c * 4 + q])
            void'(link_push(c, q, entry.data));
        end
      if (qd >= 0) begin
        ticket = link_push(c, qd, result);
        if (is_load || info.late_result) begin
          info.load_queue_ticket = ticket;
          info.load_queue_core = c;
          info.load_queue = qd;
        end
      end else if (writes && rd != 0) begin
        regs[c][rd] = result;
        if (is_load)
          info.load_reg = rd;
        if (info.late_result)
          info.late_reg = rd;
        if (info.mul_result)
          info.mul_reg = rd;
      end

      // Memory, register and CSR side effects
      if (is_load || is_store) begin
        info.mem = 1;
        info.write = is_store;
        info.cluster = is_cluster;
        info.address = address;
        info.size = size;
        info.store_data = v2;
      end
      if (is_store && !is_cluster)
        store_effect(address, size, v2);
      if (is_store && is_cluster && address == 'h4000 && v2[26:16] != 0) begin
        info.descriptor = 1;
        info.descriptor_first = int'(v2[9:0]);
        info.descriptor_count = int'(v2[26:16]);
        descriptor_effect(info.descriptor_first, info.descriptor_count);
      end
      if (opcode == 7'b1110011 && (f3[1:0] == 1 || rs1 != 0))
        csr_write(c, csr, csr_new);
      info.taken = taken;
      pc[c] = next_pc;
      instret[c]++;
      issued(c, info);
      return STEP_DONE;
    endfunction

    // A load that finds its core exactly as at an earlier load, with nothing
    // changed anywhere in between, would repeat for ever. The core polls, and
    // waits until a beat or another core changes something.
    function bit polling(int c);
      bit same;
      if (poll_changes[c] != changes) begin
        poll_span[c] = 1;
        poll_mark(c);
        return 0;
      end
      same = pc[c] == poll_pc[c];
      for (int r = 0; r < 32 && same; r++)
        same = regs[c][r] == poll_regs[c][r];
      if (same)
        return 1;

      // Move the mark at doubling distances to find loops of any length
      poll_steps[c]++;
      if (poll_steps[c] >= poll_span[c]) begin
        poll_span[c] *= 2;
        poll_mark(c);
      end
      return 0;
    endfunction

    function void poll_mark(int c);
      poll_changes[c] = changes;
      poll_pc[c] = pc[c];
      poll_steps[c] = 0;
      for (int r = 0; r < 32; r++)
        poll_regs[c][r] = regs[c][r];
    endfunction

    // Run started cores until each has halted or waits for ever
    function void run_cores(bit report = 1);
      bit progress;
      int left;
      step_e step;
      left = budget;
      settle();
      do begin
        progress = 0;
        for (int c = 0; c < 8; c++)
          if (running[c]) begin
            step = exec_step(c);
            settle();
            if (step != STEP_BLOCKED)
              progress = 1;
            if (step == STEP_DONE)
              left--;
          end
        if (halt_rounds == 0 || (halt_rounds > 0 && !progress)) begin
          halt_rounds = -1;
          halt_all();
          settle();
          progress = 1;
        end else if (halt_rounds > 0) begin
          halt_rounds--;
        end
        if (left <= 0) begin
          $display("MODEL ERROR instruction budget of %0d ran out with cores %b running",
                   budget, running_mask());
          errors++;
          return;
        end
        if (!progress)
          progress = readers_fill();
      end while (progress);
      if (report && running_mask() != 0)
        $display("MODEL NOTE cores %b wait for queue words, outbound slots or L1 words that no running core provides",
                 running_mask());
    endfunction

    // Let waiting cores see what a beat changed
    function void wake_cores();
      changes++;
      if (!timed && running_mask() != 0)
        run_cores(0);
    endfunction

    // Check a header
    function bit header_valid(beat_t beat);
      int kind;
      int mask;
      int length;
      int address;
      if (beat[31:0] != SYNC_WORD || beat[127:96] != (beat[63:32] ^ beat[95:64] ^ CHECK_SALT))
        return 0;
      if (beat[39:36] != 0)
        return 0;
      kind = int'(beat[35:32]);
      mask = int'(beat[47:40]);
      length = int'(beat[63:48]);
      address = int'(beat[79:64]);
      case (kind)
        PKT_DATA, PKT_DRAIN: return length != 0 && address < 1024;
        PKT_PROGRAM: return length != 0 && mask != 0 && address + 4 * length <= 256;
        PKT_TOPOLOGY: return length == 1;
        PKT_START: return length == 0 && mask != 0 && address < 256;
        PKT_STATUS: return length == 0;
        default: return 0;
      endcase
    endfunction

    function bit masked_running(int mask);
      for (int c = 0; c < 8; c++)
        if (mask[c] && running[c])
          return 1;
      return 0;
    endfunction

    // The next beat accepted on the sample stream
    function void put_beat(beat_t beat);
      if (holding) begin
        backlog.push_back(beat);
        return;
      end
      take_beat(beat);
      wake_cores();
      while (!holding && backlog.size() != 0) begin
        take_beat(backlog.pop_front());
        wake_cores();
      end
    endfunction

    function void take_beat(beat_t beat);
      if (payload_left > 0) begin
        take_payload(beat);
        return;
      end
      if (!header_valid(beat)) begin
        if (!hunt_counted && reject_count < 64'hFFFF_FFFF)
          reject_count++;
        hunt_counted = 1;
        hunting = 1;
        return;
      end
      if (accept_count < 64'hFFFF_FFFF)
        accept_count++;
      hunting = 0;
      hunt_counted = 0;
      packet_type = int'(beat[35:32]);
      packet_mask = int'(beat[47:40]);
      payload_left = int'(beat[63:48]);
      packet_address = int'(beat[79:64]);
      packet_argument = int'(beat[95:80]);
      payload_index = 0;
      case (packet_type)
        PKT_PROGRAM: try_program();
        PKT_START: try_start();
        PKT_DRAIN: drain(packet_address, payload_left);
        PKT_STATUS: begin
          results.push_back(status_beat());
          beats_done++;
        end
        default: ;
      endcase
      if (packet_type == PKT_DRAIN)
        payload_left = 0;
    endfunction

    function void take_payload(beat_t beat);
      payload_left--;
      case (packet_type)
        PKT_DATA: begin
          for (int k = 0; k < 4; k++)
            l1[(4 * ((packet_address + payload_index) % 1024) + k) % l1_words] = beat[32 * k +: 32];
        end
        PKT_PROGRAM: begin
          for (int c = 0; c < 8; c++)
            if (packet_mask[c])
              for (int k = 0; k < 4; k++)
                imem_words[c][packet_address + 4 * payload_index + k] = beat[32 * k +: 32];
        end
        default: begin
          held_payload = beat;
          try_topology();
        end
      endcase
      payload_index++;
    endfunction

    // Held packets take effect once their condition holds
    function void try_program();
      holding = masked_running(packet_mask);
      if (holding)
        $display("MODEL NOTE program packet held by running cores %b", running_mask());
    endfunction

    function void try_start();
      holding = masked_running(packet_mask);
      if (holding) begin
        $display("MODEL NOTE start packet held by running cores %b", running_mask());
        return;
      end
      for (int c = 0; c < 8; c++)
        if (packet_mask[c])
          start_core(c, packet_address);
      if (!timed)
        run_cores();
    endfunction

    function void try_topology();
      holding = running_mask() != 0;
      if (holding) begin
        $display("MODEL NOTE topology packet held by running cores %b", running_mask());
        return;
      end
      two_rings = packet_argument[0];
      for (int c = 0; c < 8; c++)
        for (int q = 0; q < 4; q++) begin
          q_enable[c * 4 + q] = held_payload[8 * c + q];
          q_forward[c * 4 + q] = held_payload[8 * c + 4 + q];
          q_closed[c * 4 + q] = held_payload[64 + 8 * c + q];
        end
      clear_links();
      settle();
    endfunction

  endclass

  // Request in a core's path to the banks
  typedef struct {
    longint arrive;
    int     bank;
    bit     write;
    int     kind;
    int     target;
    int     ticket;
    int     address;
    int     size;
    word_t  data;
    bit     descriptor;
    int     first;
    int     count;
  } request_t;

  localparam int REQ_STORE = 0;
  localparam int REQ_LOAD = 1;
  localparam int REQ_QUEUE_LOAD = 2;
  localparam int REQ_READER = 3;

  // Cycle-approximate companion of the reference model
  class bct_cycle_model extends bct_ref_model;
    longint start_delay;
    int feeder_depth;

    longint next_issue[8];
    longint late_ready[8][32];
    longint mul_ready[8][32];
    longint divsqrt_free[8];
    int     lsu_credits[8];
    longint lsu_credit_due[8][$];
    bit     lsu_credit_store[8][$];
    int     stores_out[8];
    longint result_due[8];
    longint halt_due;
    longint e0_taken[8][8];
    request_t fifo[8][$];
    longint head_since[8];

    int     last_core[];
    longint locked_at[];
    int     last_cluster_core;

    beat_t  feed_beats[$];
    longint feed_times[$];
    bit     feed_ready;
    int     feed_left;
    int     feed_type;
    int     feed_address;
    int     feed_index;
    bit     write_busy;
    int     write_beat;
    logic [3:0] write_lanes;
    beat_t  write_data;

    int     drain_first[$];
    int     drain_count[$];
    longint drain_ready[$];
    bit     drain_active;
    int     drain_beat;
    int     drain_left;
    logic [3:0] drain_lanes;
    beat_t  drain_data;
    beat_t  out_beats[$];
    longint out_times[$];

    // Statistics
    longint cmacs;
    longint beats_out;
    longint last_out;
    beat_t  timed_results[$];
    longint stall[WAIT_KINDS];
    longint bubbles;
    longint issue_slots;
    longint bank_waits;
    longint feeder_lost;
    longint drain_lost;
    longint ready_low;
    int     feed_peak;
    longint first_cmac;
    longint last_halt;
    longint last_status_running;

    function new(int num_banks = 16);
      super.new(num_banks);
      timed = 1;
      push_latency = 2;
      slice_latency = 1;
      credit_delay = 2;
      start_delay = 6;
      feeder_depth = 4;
      last_core = new[num_banks];
      locked_at = new[num_banks];
      clear_timing();
    endfunction

    function void clear_timing();
      for (int c = 0; c < 8; c++) begin
        next_issue[c] = 0;
        divsqrt_free[c] = 0;
        lsu_credits[c] = 8;
        lsu_credit_due[c].delete();
        lsu_credit_store[c].delete();
        stores_out[c] = 0;
        result_due[c] = 0;
        fifo[c].delete();
        for (int r = 0; r < 32; r++) begin
          late_ready[c][r] = 0;
          mul_ready[c][r] = 0;
        end
        for (int k = 0; k < 8; k++)
          e0_taken[c][k] = -1;
      end
      foreach (last_core[b]) begin
        last_core[b] = 7;
        locked_at[b] = -1;
      end
      last_cluster_core = 7;
      halt_due = NEVER;
      feed_beats.delete();
      feed_times.delete();
      feed_ready = 1;
      feed_left = 0;
      write_busy = 0;
      drain_active = 0;
      out_beats.delete();
      out_times.delete();
      cmacs = 0;
      beats_out = 0;
      last_out = 0;
      timed_results.delete();
      foreach (stall[k])
        stall[k] = 0;
      bubbles = 0;
      issue_slots = 0;
      bank_waits = 0;
      feeder_lost = 0;
      drain_lost = 0;
      ready_low = 0;
      feed_peak = 0;
      first_cmac = -1;
      last_halt = 0;
      last_status_running = 0;
    endfunction

    virtual function bit source_ready(int c, int r);
      return late_ready[c][r] <= now && mul_ready[c][r] <= now;
    endfunction

    virtual function bit accumulator_ready(int c, int r);
      return late_ready[c][r] <= now;
    endfunction

    virtual function bit dest_ready(int c, int r);
      return late_ready[c][r] <= now;
    endfunction

    virtual function bit lsu_ready(int c);
      return lsu_credits[c] > 0;
    endfunction

    virtual function bit divsqrt_ready(int c);
      return divsqrt_free[c] <= now;
    endfunction

    // A fence waits until the credit of every older store is back
    virtual function bit stores_done(int c);
      return stores_out[c] == 0;
    endfunction

    virtual function void error_raised(int c);
      if (halt_due == NEVER)
        halt_due = now + error_delay;
    endfunction

    virtual function longint cycle_count(int c);
      return now - start_cycle[c];
    endfunction

    virtual function int drain_slots();
      return 4 - drain_first.size() - int'(drain_active);
    endfunction

    // Stores and descriptors take effect when their request is granted
    virtual function void store_effect(int address, int size, word_t data);
    endfunction

    virtual function void descriptor_effect(int first, int count);
    endfunction

    function void set_entry_ready(int core, int q, int ticket, longint ready);
      int t;
      int s;
      t = next_core(core) * 4 + q;
      for (int i = 0; i < q_entries[t].size(); i++)
        if (q_entries[t][i].ticket == ticket)
          q_entries[t][i].ready = ready;
      for (int i = 0; i < out_slots[core * 4 + q].size(); i++)
        if (out_slots[core * 4 + q][i].ticket == ticket)
          out_slots[core * 4 + q][i].ready = ready;
      if (slice_of(core) < 0)
        return;
      s = slice_of(core) * 4 + q;
      for (int i = 0; i < slice_entries[s].size(); i++)
        if (slice_entries[s][i].ticket == ticket)
          slice_entries[s][i].ready = ready;
    endfunction

    // Keep the path in E0 order, in which a reader load can pass a core
    // request issued a cycle earlier
    function void push_request(int c, request_t request);
      int at;
      at = fifo[c].size();
      while (at > 0 && fifo[c][at - 1].arrive > request.arrive)
        at--;
      fifo[c].insert(at, request);
      if (at == 0)
        head_since[c] = request.arrive;
      lsu_credits[c]--;
    endfunction

    virtual function void issued(int c, issue_t info);
      request_t request;
      issue_slots++;
      next_issue[c] = now + (info.taken ? 3 : 1);
      if (info.cmac && first_cmac < 0)
        first_cmac = now;
      if (info.cmac)
        cmacs++;
      if (info.mul_result && info.mul_reg != 0)
        mul_ready[c][info.mul_reg] = now + 2;
      if (info.late_result && info.late_reg != 0)
        late_ready[c][info.late_reg] = now + info.late_cycles;
      if (info.late_result && info.load_queue_ticket != 0)
        set_entry_ready(c, info.load_queue, info.load_queue_ticket, now + info.late_cycles + push_latency);
      if (info.divsqrt)
        divsqrt_free[c] = now + info.late_cycles;
      if (info.late_result && now + info.late_cycles > result_due[c])
        result_due[c] = now + info.late_cycles;
      if (!info.mem)
        return;
      if (info.write)
        stores_out[c]++;
      request = '{default: 0};
      request.arrive = now + 4;
      request.bank = info.cluster ? -1 : (info.address / 4) % num_banks;
      request.write = info.write;
      request.address = info.address;
      request.size = info.size;
      request.data = info.store_data;
      request.descriptor = info.descriptor;
      request.first = info.descriptor_first;
      request.count = info.descriptor_count;
      request.kind = info.write ? REQ_STORE : REQ_LOAD;
      if (!info.write && info.load_reg != 0) begin
        request.target = info.load_reg;
        late_ready[c][info.load_reg] = NEVER;
      end
      if (!info.write && info.load_queue_ticket != 0) begin
        request.kind = REQ_QUEUE_LOAD;
        request.target = info.load_queue;
        request.ticket = info.load_queue_ticket;
        set_entry_ready(c, info.load_queue, info.load_queue_ticket, NEVER);
      end
      e0_taken[c][int'((now + 2) % 8)] = now + 2;
      push_request(c, request);
    endfunction

    // Stream readers use E0 slots that the core leaves free
    function void readers_issue();
      request_t request;
      for (int c = 0; c < 8; c++)
        for (int q = 0; q < 4; q++)
          if (reader_can_load(c * 4 + q) && e0_taken[c][int'(now % 8)] != now && lsu_credits[c] >= 2) begin
            request = '{default: 0};
            request.arrive = now + 2;
            request.address = sr_base[c][q];
            request.bank = (request.address / 4) % num_banks;
            request.kind = REQ_READER;
            request.target = q;
            reader_load(c * 4 + q, 0);
            e0_taken[c][int'(now % 8)] = now;
            push_request(c, request);
          end
    endfunction

    function void grant_core(int c);
      request_t request;
      entry_t entry;
      int t;
      request = fifo[c].pop_front();
      if (fifo[c].size() != 0)
        head_since[c] = fifo[c][0].arrive > now + 1 ? fifo[c][0].arrive : now + 1;
      lsu_credit_due[c].push_back(now + 3);
      lsu_credit_store[c].push_back(request.kind == REQ_STORE);
      if (request.kind != REQ_STORE && now + 5 > result_due[c])
        result_due[c] = now + 5;
      case (request.kind)
        REQ_LOAD: late_ready[c][request.target] = now + 5;
        REQ_QUEUE_LOAD: set_entry_ready(c, request.target, request.ticket, now + 4 + push_latency);
        REQ_READER: begin
          t = c * 4 + request.target;
          entry.data = l1[(request.address / 4) % l1_words];
          entry.ready = now + 5;
          entry.ticket = next_ticket++;
          reader_pending[t]--;
          insert_arrival(t, entry);
        end
        default: begin
          if (request.bank >= 0) begin
            write_l1(request.address, request.size, request.data);
            if (request.size != 4)
              locked_at[request.bank] = now + 1;
          end else if (request.descriptor) begin
            drain_first.push_back(request.first);
            drain_count.push_back(request.count);
            drain_ready.push_back(now + 1);
          end
        end
      endcase
    endfunction

    function int pick_core(int bank, bit aged_only);
      int c;
      for (int k = 1; k <= 8; k++) begin
        c = (last_core[bank] + k) % 8;
        if (fifo[c].size() != 0 && fifo[c][0].arrive <= now && fifo[c][0].bank == bank &&
            (!aged_only || now - head_since[c] >= 8))
          return c;
      end
      return -1;
    endfunction

    // One arbitration and grant per bank, and one for the cluster registers
    function void arbitrate();
      int c;
      int group_feed;
      int group_drain;
      bit feed_wants;
      bit drain_wants;
      group_feed = write_beat % (num_banks / 4);
      group_drain = drain_beat % (num_banks / 4);
      for (int b = 0; b < num_banks; b++) begin
        if (locked_at[b] == now)
          continue;
        feed_wants = write_busy && b / 4 == group_feed && write_lanes[b % 4];
        drain_wants = drain_active && drain_lanes != 0 && b / 4 == group_drain && drain_lanes[b % 4];
        c = pick_core(b, 1);
        if (c < 0 && (feed_wants || drain_wants)) begin
          if (feed_wants && drain_wants)
            drain_lost++;
          if (feed_wants) begin
            write_lanes[b % 4] = 0;
            l1[(4 * (write_beat % 1024) + b % 4) % l1_words] = write_data[32 * (b % 4) +: 32];
          end else begin
            drain_lanes[b % 4] = 0;
            drain_data[32 * (b % 4) +: 32] = l1[(4 * (drain_beat % 1024) + b % 4) % l1_words];
          end
        end else begin
          if (c < 0)
            c = pick_core(b, 0);
          else if (feed_wants)
            feeder_lost++;
          if (c >= 0) begin
            last_core[b] = c;
            grant_core(c);
          end
        end
      end
      for (int k = 1; k <= 8; k++) begin
        c = (last_cluster_core + k) % 8;
        if (fifo[c].size() != 0 && fifo[c][0].arrive <= now && fifo[c][0].bank < 0 &&
            !(fifo[c][0].descriptor && drain_slots() == 0)) begin
          last_cluster_core = c;
          grant_core(c);
          break;
        end
      end
      for (c = 0; c < 8; c++)
        if (fifo[c].size() != 0 && fifo[c][0].arrive <= now)
          bank_waits++;
      if (write_busy && write_lanes == 0)
        write_busy = 0;
      if (drain_active && drain_lanes == 0 && drain_left >= 0) begin
        out_beats.push_back(drain_data);
        out_times.push_back(now + 4);
        drain_beat = (drain_beat + 1) % 1024;
        drain_left--;
        if (drain_left == 0)
          drain_active = 0;
        else
          drain_lanes = 4'hF;
      end
    endfunction

    // Offer the feeder one beat, at most one a cycle
    function bit offer_beat(beat_t beat);
      if (!feed_ready) begin
        ready_low++;
        return 0;
      end
      feed_beats.push_back(beat);
      feed_times.push_back(now);
      if (feed_beats.size() > feed_peak)
        feed_peak = feed_beats.size();
      return 1;
    endfunction

    function void feeder_step();
      beat_t beat;
      if (feed_beats.size() == 0 || feed_times[0] >= now)
        return;
      beat = feed_beats[0];
      if (feed_left > 0) begin
        if (write_busy)
          return;
        write_busy = 1;
        write_beat = (feed_address + feed_index) % 1024;
        write_lanes = 4'hF;
        write_data = beat;
        feed_index++;
        feed_left--;
      end else if (!header_valid(beat)) begin
        fail("cycle model takes only valid headers in the window");
      end else begin
        accept_count++;
        feed_type = int'(beat[35:32]);
        feed_left = feed_type == PKT_DATA ? int'(beat[63:48]) : 0;
        feed_address = int'(beat[79:64]);
        feed_index = 0;
        if (feed_type == PKT_START) begin
          for (int c = 0; c < 8; c++)
            if (beat[40 + c]) begin
              start_core(c, feed_address);
              next_issue[c] = now + start_delay;
            end
        end else if (feed_type != PKT_DATA) begin
          fail("cycle model takes only DATA and START in the window");
        end
      end
      void'(feed_beats.pop_front());
      void'(feed_times.pop_front());
    endfunction

    function void drain_step();
      if (!drain_active && drain_first.size() != 0 && drain_ready[0] <= now) begin
        drain_active = 1;
        drain_beat = drain_first.pop_front() % 1024;
        drain_left = drain_count.pop_front();
        void'(drain_ready.pop_front());
        drain_lanes = 4'hF;
      end
      if (out_beats.size() != 0 && out_times[0] <= now) begin
        timed_results.push_back(out_beats.pop_front());
        void'(out_times.pop_front());
        beats_out++;
        beats_done++;
        last_out = now;
      end
    endfunction

    // Advance one clock cycle
    function void cycle();
      step_e step;
      for (int c = 0; c < 8; c++)
        while (lsu_credit_due[c].size() != 0 && lsu_credit_due[c][0] <= now) begin
          void'(lsu_credit_due[c].pop_front());
          if (lsu_credit_store[c].pop_front())
            stores_out[c]--;
          lsu_credits[c]++;
        end

      // The decoder halts every core a few cycles after an error
      if (halt_due <= now) begin
        halt_due = NEVER;
        halt_all();
      end
      void'(link_step());
      arbitrate();
      for (int c = 0; c < 8; c++)
        if (running[c]) begin
          if (now < next_issue[c]) begin
            if (now >= start_cycle[c] + start_delay)
              bubbles++;
          end else begin
            step = exec_step(c);
            if (step == STEP_BLOCKED)
              stall[wait_reason]++;
          end
        end
      readers_issue();
      feeder_step();
      drain_step();
      feed_ready = feed_beats.size() <= feeder_depth - 2;
      for (int c = 0; c < 8; c++)
        if (status_running(c))
          last_status_running = now;
      now++;
    endfunction

    virtual function void halted(int c);
      last_halt = now;
    endfunction

    // Status bit of a core, which stays high until its loads, its divide or
    // square-root result and every request credit are back
    function bit status_running(int c);
      return running[c] || lsu_credits[c] != 8 || result_due[c] > now;
    endfunction

    function bit idle();
      for (int c = 0; c < 8; c++)
        if (status_running(c))
          return 0;
      return !(drain_active || drain_first.size() != 0 || out_beats.size() != 0);
    endfunction

  endclass

endpackage
