// Throughput estimate
module bct_estimate;
  import bct_asm_pkg::*;
  import bct_model_pkg::*;
  import bct_kernels_pkg::*;

  localparam int SEED = 1;
  localparam longint CYCLE_LIMIT = 200_000;

  initial begin
    bct_cycle_model model;
    beat_q_t stream;
    beat_q_t expected;
    beat_q_t filler;
    int offered;
    int fillers;
    int mismatches;
    longint window;
    real figure;

    // Load program, topology, weights and samples without timing
    model = new(16);
    stream = beam_setup(BEAM_SUBCARRIERS, SEED);
    foreach (stream[i])
      model.put_beat(stream[i]);
    $display("setup: %0d beats, program of %0d words", stream.size(), beam_program(BEAM_SUBCARRIERS).size());

    // Stream the start packet, then filler at one beat a cycle
    stream = beam_start();
    offered = 0;
    fillers = 0;
    do begin
      if (stream.size() - offered < 4) begin
        filler = beam_filler(fillers, SEED);
        foreach (filler[i])
          stream.push_back(filler[i]);
        fillers++;
      end
      if (model.offer_beat(stream[offered]))
        offered++;
      model.cycle();
    end while (!(model.now > 8 && model.idle()) && model.now < CYCLE_LIMIT);
    if (model.now >= CYCLE_LIMIT)
      $display("ESTIMATE FAIL window did not end within %0d cycles", CYCLE_LIMIT);

    // Check the result beats against the arithmetic
    expected = beam_expected(BEAM_SUBCARRIERS, SEED);
    mismatches = 0;
    if (model.timed_results.size() != expected.size())
      mismatches++;
    foreach (expected[i])
      if (i < model.timed_results.size() && model.timed_results[i] !== expected[i])
        mismatches++;
    $display("results: %0d beats, %0d expected, %0d mismatches", model.timed_results.size(),
             expected.size(), mismatches);

    // Report the window
    window = model.last_out + 1;
    figure = real'(model.cmacs) / real'(window);
    $display("window: %0d cycles from the start packet to the last result beat", window);
    $display("work: %0d complex MACs issued, %0d expected", model.cmacs, beam_cmacs(BEAM_SUBCARRIERS));
    $display("issue: %0d instructions, %0d branch bubbles, first complex MAC in cycle %0d",
             model.issue_slots, model.bubbles, model.first_cmac);
    $display("stalls: queue empty %0d, queue credit %0d, result %0d, load-store credit %0d",
             model.stall[WAIT_QUEUE], model.stall[WAIT_CREDIT], model.stall[WAIT_RESULT], model.stall[WAIT_LSU]);
    $display("banks: %0d request-cycles waiting at a FIFO head", model.bank_waits);
    $display("feeder: %0d beats offered, %0d cycles with ready low, peak %0d beats held",
             offered, model.ready_low, model.feed_peak);
    $display("feeder: %0d bank cycles lost to waiting cores; drain: %0d bank cycles lost to the feeder",
             model.feeder_lost, model.drain_lost);
    $display("end: last core halted in cycle %0d, last status bit low after cycle %0d, last result beat in cycle %0d",
             model.last_halt, model.last_status_running, model.last_out);
    if (mismatches != 0 || model.errors != 0 || model.cmacs != longint'(beam_cmacs(BEAM_SUBCARRIERS)))
      $display("ESTIMATE FAIL");
    $display("FIGURE cmacs_per_cycle %0.2f", figure);
    $finish;
  end

endmodule
