// Throughput estimate
module bct_estimate;
  import bct_asm_pkg::*;
  import bct_model_pkg::*;
  import bct_kernels_pkg::*;

  localparam int SEED = 1;
  localparam longint CYCLE_LIMIT = 200_000;

  localparam int MARK_NONE = -1;
  localparam int MARK_START = -2;

  // Queue a packet for the host, marking its START header or flag payload
  function automatic void queue_packet(ref beat_q_t beats, ref int marks[$], input beat_q_t packet, int mark);
    foreach (packet[i]) begin
      beats.push_back(packet[i]);
      marks.push_back(i == packet.size() - 1 ? mark : MARK_NONE);
    end
  endfunction

  function automatic int count_mismatches(beat_q_t got, beat_q_t expected);
    int mismatches;
    mismatches = got.size() == expected.size() ? 0 : 1;
    foreach (expected[i])
      if (i < got.size() && got[i] !== expected[i])
        mismatches++;
    return mismatches;
  endfunction

  initial begin
    bct_cycle_model model;
    bct_ref_model reference;
    beat_q_t packet;
    beat_q_t accepted;
    beat_q_t expected;
    beat_q_t replayed;
    int marks[$];
    word_t reader_count;
    int streamed;
    longint flag_sent[BEAM_BLOCKS];
    longint readers_started[BEAM_BLOCKS];
    int next_block;
    int reader_block;
    int fillers;
    int mismatches;
    int replay_mismatches;
    longint started;
    longint low_before;
    longint margin;
    longint window;
    real figure;

    // Load program, topology, weights and cleared flags without timing
    model = new(16);
    packet = beam_setup(SEED);
    foreach (packet[i]) begin
      model.put_beat(packet[i]);
      accepted.push_back(packet[i]);
    end
    $display("setup: %0d beats, program of %0d words", packet.size(), beam_program().size());

    // Send blocks 0 and 1 with their flags, then START
    packet.delete();
    for (int k = 0; k < 2; k++) begin
      queue_packet(packet, marks, beam_block(k, SEED), MARK_NONE);
      queue_packet(packet, marks, beam_flag(k), k);
    end
    queue_packet(packet, marks, beam_start(), MARK_START);
    foreach (flag_sent[k]) begin
      flag_sent[k] = -1;
      readers_started[k] = -1;
    end
    next_block = 2;
    reader_block = 0;
    reader_count = 0;
    fillers = 0;
    streamed = 0;
    started = -1;
    low_before = 0;

    // Stream filler at one beat a cycle, and block k + 2 with its flag next
    // once the last result beat of block k has arrived
    do begin
      if (packet.size() == 0) begin
        if (next_block < BEAM_BLOCKS &&
            model.timed_results.size() >= (next_block - 1) * beam_block_result_beats()) begin
          queue_packet(packet, marks, beam_block(next_block, SEED), MARK_NONE);
          queue_packet(packet, marks, beam_flag(next_block), next_block);
          next_block++;
        end else begin
          queue_packet(packet, marks, beam_filler(fillers, SEED), MARK_NONE);
          fillers++;
        end
      end
      if (model.offer_beat(packet[0])) begin
        if (marks[0] == MARK_START) begin
          started = model.now;
          low_before = model.ready_low;
        end else if (marks[0] >= 0) begin
          flag_sent[marks[0]] = model.now;
        end
        accepted.push_back(packet.pop_front());
        void'(marks.pop_front());
        streamed++;
      end
      model.cycle();

      // Note when core 0 points its readers at the next block
      if (model.sr_count[0][0] > reader_count && reader_block < BEAM_BLOCKS) begin
        readers_started[reader_block] = model.now;
        reader_block++;
      end
      reader_count = model.sr_count[0][0];
    end while (!(started >= 0 && model.now > started + 8 && model.idle()) && model.now < CYCLE_LIMIT);
    if (model.now >= CYCLE_LIMIT)
      $display("ESTIMATE FAIL window did not end within %0d cycles", CYCLE_LIMIT);

    // Check the result beats against the arithmetic
    expected = beam_expected(SEED);
    mismatches = count_mismatches(model.timed_results, expected);
    $display("results: %0d beats, %0d expected, %0d mismatches", model.timed_results.size(),
             expected.size(), mismatches);

    // Replay the accepted beats into the untimed model, which must poll the
    // flags through the same packets
    $display("reference model: replaying %0d accepted beats", accepted.size());
    reference = new(16);
    foreach (accepted[i])
      reference.put_beat(accepted[i]);
    while (reference.result_count() != 0)
      replayed.push_back(reference.get_result());
    replay_mismatches = count_mismatches(replayed, expected);
    $display("reference model: %0d beats from %0d accepted beats, %0d mismatches, cores %b running",
             replayed.size(), accepted.size(), replay_mismatches, reference.running_mask());

    // Report the handover of each block
    margin = CYCLE_LIMIT;
    for (int k = 0; k < BEAM_BLOCKS; k++) begin
      $display("block %0d: flag accepted in cycle %0d, readers started in cycle %0d", k,
               flag_sent[k] - started, k < reader_block ? readers_started[k] - started : -1);
      if (k >= 2 && readers_started[k] - flag_sent[k] < margin)
        margin = readers_started[k] - flag_sent[k];
    end
    $display("blocks: least margin from a flag to its readers %0d cycles", margin);

    // Report the window
    window = model.last_out - started + 1;
    figure = real'(model.cmacs) / real'(window);
    $display("window: %0d cycles from the start packet in cycle %0d to the last result beat", window, started);
    $display("work: %0d complex MACs issued, %0d expected", model.cmacs, beam_cmacs());
    $display("issue: %0d instructions, %0d branch bubbles, first complex MAC in cycle %0d",
             model.issue_slots, model.bubbles, model.first_cmac - started);
    $display("stalls: queue empty %0d, queue credit %0d, result %0d, load-store credit %0d, fence %0d",
             model.stall[WAIT_QUEUE], model.stall[WAIT_CREDIT], model.stall[WAIT_RESULT], model.stall[WAIT_LSU],
             model.stall[WAIT_FENCE]);
    $display("banks: %0d request-cycles waiting at a FIFO head", model.bank_waits);
    $display("feeder: %0d beats accepted from block 0 on, %0d filler packets, %0d cycles with ready low in the window, peak %0d beats held",
             streamed, fillers, model.ready_low - low_before, model.feed_peak);
    $display("feeder: %0d bank cycles lost to waiting cores; drain: %0d bank cycles lost to the feeder",
             model.feeder_lost, model.drain_lost);
    $display("end: last core halted in cycle %0d, last status bit low after cycle %0d, last result beat in cycle %0d",
             model.last_halt - started, model.last_status_running - started, model.last_out - started);
    if (mismatches != 0 || replay_mismatches != 0 || model.errors != 0 || reference.errors != 0 ||
        model.cmacs != longint'(beam_cmacs()) || model.ready_low != low_before || reader_block != BEAM_BLOCKS)
      $display("ESTIMATE FAIL");
    $display("FIGURE cmacs_per_cycle %0.2f", figure);
    $finish;
  end

endmodule
