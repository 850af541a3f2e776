diff -ruN a/model/bct_model_pkg.sv b/model/bct_model_pkg.sv
--- a/model/bct_model_pkg.sv
+++ b/model/bct_model_pkg.sv
@@ -690,7 +690,7 @@
     endfunction
 
     function beat_t status_beat();
-      return {32'h5354_4154, accept_count[31:0], reject_count[31:0], 16'h0, error_mask(), running_mask()};
+      return {32'h5354_4154, accept_count[31:0], reject_count[31:0], 15'h0, two_rings, error_mask(), running_mask()};
     endfunction
 
     function void halt_core(int c, bit with_error);
@@ -757,7 +757,7 @@
     function word_t cluster_read(int address);
       case (address & 'hC)
         'h0: return word_t'(drain_slots());
-        'h4: return {16'h0, error_mask(), running_mask()};
+        'h4: return {15'h0, two_rings, error_mask(), running_mask()};
         'h8: return beats_done[31:0];
         default: return reject_count[31:0];
       endcase
diff -ruN a/rtl/bct_cluster.sv b/rtl/bct_cluster.sv
--- a/rtl/bct_cluster.sv
+++ b/rtl/bct_cluster.sv
@@ -71,6 +71,7 @@
   logic [7:0][3:0]      qprev_credit;
   logic                 topo_valid;
   logic                 topo_two_rings;
+  logic                 qlink_two_rings;
 
   // Scan outputs of the partitions
   // The chains are stitched after placement, so these stay open here.
@@ -164,7 +165,8 @@
     .error_i        (error),
     .free_slots_i   (free_slots),
     .beats_done_i   (beats_done),
-    .rejects_i      (rejects)
+    .rejects_i      (rejects),
+    .two_rings_i    (qlink_two_rings)
   );
 
   // Core complexes
@@ -491,7 +493,8 @@
     .c0_credit_i      (qprev_credit[0]),
     .c4_valid_o       (qprev_valid[4]),
     .c4_data_o        (qprev_data[4]),
-    .c4_credit_i      (qprev_credit[4])
+    .c4_credit_i      (qprev_credit[4]),
+    .two_rings_o      (qlink_two_rings)
   );
 
   // Divide and square root, one per quad
@@ -581,6 +584,7 @@
     .error_i          (error),
     .rejects_i        (rejects),
     .accepts_i        (accepts),
+    .two_rings_i      (qlink_two_rings),
     .drn_valid_o      (drn_valid),
     .drn_beat_o       (drn_beat),
     .drn_lanes_o      (drn_lanes),
diff -ruN a/rtl/bct_ctrl.sv b/rtl/bct_ctrl.sv
--- a/rtl/bct_ctrl.sv
+++ b/rtl/bct_ctrl.sv
@@ -35,7 +35,8 @@
   input  logic [7:0]            error_i,
   input  logic [2:0]            free_slots_i,
   input  logic [31:0]           beats_done_i,
-  input  logic [31:0]           rejects_i
+  input  logic [31:0]           rejects_i,
+  input  logic                  two_rings_i
 );
 
   localparam int NumRegions = 15 + NUM_GROUPS;
@@ -88,7 +89,7 @@
   always_comb begin
     case (reg_index_i)
       RegDrain:     reg_value = {29'd0, free_slots_i};
-      RegStatus:    reg_value = {16'd0, error_i, running_i};
+      RegStatus:    reg_value = {15'd0, two_rings_i, error_i, running_i};
       RegDrainDone: reg_value = beats_done_i;
       default:      reg_value = rejects_i;
     endcase
diff -ruN a/rtl/bct_drain.sv b/rtl/bct_drain.sv
--- a/rtl/bct_drain.sv
+++ b/rtl/bct_drain.sv
@@ -21,6 +21,7 @@
   input  logic [7:0]   error_i,
   input  logic [31:0]  rejects_i,
   input  logic [31:0]  accepts_i,
+  input  logic         two_rings_i,
 
   output logic         drn_valid_o,
   output logic [9:0]   drn_beat_o,
@@ -227,7 +228,7 @@
   assign lane_write = drn_rsp_valid_i & lane_wait_d2_q;
 
   // Build the status beat
-  assign status_word[0] = {16'd0, error_i, running_i};
+  assign status_word[0] = {15'd0, two_rings_i, error_i, running_i};
   assign status_word[1] = rejects_i;
   assign status_word[2] = accepts_i;
   assign status_word[3] = StatusTag;
diff -ruN a/rtl/bct_qlink.sv b/rtl/bct_qlink.sv
--- a/rtl/bct_qlink.sv
+++ b/rtl/bct_qlink.sv
@@ -20,7 +20,9 @@
 
   output logic [3:0]   c4_valid_o,
   output logic [127:0] c4_data_o,
-  input  logic [3:0]   c4_credit_i
+  input  logic [3:0]   c4_credit_i,
+
+  output logic         two_rings_o
 );
 
   logic         topo_q;
@@ -70,6 +72,9 @@
 
   assign clear = topo_q;
 
+  // Report the ring selection in effect
+  assign two_rings_o = two_rings_q;
+
   // Hold back credits until the senders are out of reset
   always_ff @(posedge clk_i) begin
     if (!rst_ni) begin
diff -ruN a/tb/bct_tb_pkg.sv b/tb/bct_tb_pkg.sv
--- a/tb/bct_tb_pkg.sv
+++ b/tb/bct_tb_pkg.sv
@@ -391,6 +391,10 @@
     logic [7:0] expect_running;
     logic [7:0] expect_errors;
     beat_t  status_care;
+    bit     two_rings;
+    bit     topology_rings;
+    bit     planned_rings;
+    int     ring_checks;
     int     data_word_log[$];
     longint data_cycle_log[$];
     bct_start_group pending;
@@ -433,6 +437,7 @@
       closed_to = -1;
       reset_flushed = 1;
       ready_back_cycle = 0;
+      ring_checks = 0;
       for (int i = 0; i < L1_WORDS; i++) begin
         l1_value[i] = 0;
         l1_care[i] = 0;
@@ -487,6 +492,8 @@
         error($sformatf("the reference model expects %0d more result beats", model.result_count()));
       if (model.errors != 0)
         error($sformatf("the reference model reported %0d errors", model.errors));
+      if (ring_checks > 0)
+        $display("[cycle %0d] %0d ring selection checks made", cycle, ring_checks);
       if (errors == 0) begin
         $display("[cycle %0d] %0d sample beats accepted, %0d result beats checked", cycle,
                  beats_accepted, beats_received);
@@ -513,6 +520,9 @@
       header_rejects = 0;
       expect_running = 0;
       expect_errors = 0;
+      two_rings = 0;
+      topology_rings = 0;
+      planned_rings = 0;
     endfunction
 
     function bit header_valid(beat_t beat);
@@ -590,6 +600,8 @@
           end
           payload_beat++;
         end
+        if (payload_kind == PKT_TOPOLOGY)
+          two_rings = topology_rings;
         payload_left--;
         return;
       end
@@ -613,10 +625,15 @@
           payload_left = length;
           payload_beat = address;
         end
-        PKT_PROGRAM, PKT_TOPOLOGY: begin
+        PKT_PROGRAM: begin
           payload_kind = kind;
           payload_left = length;
         end
+        PKT_TOPOLOGY: begin
+          payload_kind = kind;
+          payload_left = length;
+          topology_rings = beat[80];
+        end
         PKT_DRAIN:
           expect_l1(address, length, "DRAIN packet");
         PKT_START:
@@ -624,7 +641,7 @@
             start_effects(on_start.pop_front());
         PKT_STATUS:
           expect_beat({STATUS_TAG, 32'(header_accepts), 32'(header_rejects),
-                       16'h0, expect_errors, expect_running},
+                       15'h0, two_rings, expect_errors, expect_running},
                       status_care, "STATUS packet");
         default: ;
       endcase
@@ -934,10 +951,31 @@
       send(pkt_start(mask, address));
     endtask
 
+    // Programs built before the TOPOLOGY is taken expect the planned selection
     task automatic topology(bit two_rings, logic [63:0] config_bytes, logic [63:0] closed = '0);
+      planned_rings = two_rings;
       send(pkt_topology(two_rings, config_bytes, closed));
     endtask
 
+    // Judge bits 31:16 of a STATUS word against the ring selection of the case
+    function void check_ring_bit(word_t word, bit expected, string what);
+      string text;
+      ring_checks++;
+      text = $sformatf("%s: word bits 31:16 are %h, expected %h (%s)", what, word[31:16],
+                       {15'h0, expected}, expected ? "two rings of four" : "one ring of eight");
+      // error() prints only the first 25 errors, so print later misses here
+      if (word[31:16] !== {15'h0, expected}) begin
+        error({"ring selection ", text});
+        if (errors > 25)
+          note({"ring selection ERROR ", text});
+      end else begin
+        note({"ring selection checked, ", text});
+      end
+      if (two_rings != expected)
+        error($sformatf("%s: the bench tracks %s in effect, the case expects %s", what,
+                        two_rings ? "two rings" : "one ring", expected ? "two rings" : "one ring"));
+    endfunction
+
     // Record what the program stores, without a drain, once its START is taken
     function void mirror_program(bct_program code);
       foreach (code.result_value[i])
@@ -1674,7 +1712,7 @@
         running.begin_results();
         running.li(5, REG_BASE);
         running.op(rv_lw(6, 5, 4));
-        running.check(6, 32'h0000_00FF);
+        running.check(6, {15'h0, bench.planned_rings, 16'h00FF});
       end
       running.drain_in_turn(c == 0, c == NUM_CORES - 1);
       running.op(rv_ecall());
@@ -2536,7 +2574,7 @@
     code.op(rv_lw(6, 5, 0));
     code.check(6, 4);
     code.op(rv_lw(6, 5, 4));
-    code.check(6, 32'h0000_0008);
+    code.check(6, {15'h0, bench.planned_rings, 16'h0008});
     code.op(rv_lw(6, 5, 8));
     code.check(6, 32'(bench.beats_received));
     code.op(rv_lw(6, 5, 12));
@@ -2940,6 +2978,7 @@
     bench.wait_sent("error");
     bench.cycles(40);
     bench.status(8'h00, 8'h80, "STATUS with core 7 failed");
+    bench.check_ring_bit(bench.last_result[31:0], 0, "STATUS after the reset at the start");
 
     // Traffic on every port when the reset comes
     bench.phase("ring counter, feeder and drain running");
@@ -2961,6 +3000,7 @@
     bench.ready_percent = 100;
     bench.wait_results("drain after the reset");
     bench.status(8'h00, 8'h00, "STATUS after the reset");
+    bench.check_ring_bit(bench.last_result[31:0], 0, "STATUS after a reset in two rings");
 
     // Queues disabled, IMEM and L1 kept
     plain = new("x28 to x31 are plain registers after reset, core 0", RESULTS_AT);
@@ -3913,6 +3953,285 @@
   endtask
 
   // ---------------------------------------------------------------------
+  // Ring selection in the STATUS beat and the STATUS cluster register
+
+  // Queue 0 of every core carries a ring counter
+  localparam logic [63:0] COUNTER_QUEUES = 64'h0101_0101_0101_0101;
+
+  task automatic status_ring(bct_bench bench, bit expected, string what);
+    bench.status(8'h00, 8'h00, what);
+    bench.check_ring_bit(bench.last_result[31:0], expected, what);
+  endtask
+
+  // The core is started after every TOPOLOGY before it, so it must read the
+  // selection that the last one made
+  task automatic core_status_ring(bct_bench bench, int core, bit expected, string what);
+    bct_program code;
+    code = new(what, RESULTS_AT + 'h300);
+    code.begin_results();
+    code.li(5, REG_BASE);
+    code.op(rv_lw(6, 5, 4));
+    code.check(6, {15'h0, expected, 8'h00, 8'(1 << core)});
+    code.finish_and_drain();
+    bench.run_program(core, code);
+    bench.check_ring_bit(bench.last_result[31:0], expected, what);
+  endtask
+
+  // STATUS header right behind the TOPOLOGY payload, with no beat between
+  task automatic status_behind_topology(bct_bench bench, bit two_rings, string what);
+    longint offered;
+    longint payload_cycle;
+    longint status_cycle;
+    bench.settle(what);
+    if (bench.two_rings == two_rings)
+      bench.error($sformatf("%s: %s is already in effect, so the case changes nothing", what,
+                            two_rings ? "two rings" : "one ring"));
+    bench.phase(what);
+    offered = bench.beats_accepted;
+    bench.expect_running = 8'h00;
+    bench.expect_errors = 8'h00;
+    bench.topology(two_rings, same_config(8'h0F));
+    bench.send(pkt_status());
+    bench.wait_results(what, 2000);
+    payload_cycle = bench.accept_cycle[offered + 1];
+    status_cycle = bench.accept_cycle[offered + 2];
+    bench.note($sformatf("TOPOLOGY payload taken at cycle %0d, STATUS header at cycle %0d",
+                         payload_cycle, status_cycle));
+    if (status_cycle != payload_cycle + 1)
+      bench.error($sformatf("%s: the STATUS header was taken %0d cycles after the TOPOLOGY payload, not in the next cycle",
+                            what, status_cycle - payload_cycle));
+    bench.check_ring_bit(bench.last_result[31:0], two_rings, what);
+  endtask
+
+  // Queues run, third part: both directions of a change, each with a STATUS
+  // beat and a core's read under the new selection
+  task automatic test_ring_status(bct_bench bench);
+    bench.valid_percent = 100;
+    bench.ready_percent = 100;
+    status_behind_topology(bench, 1, "STATUS directly behind a TOPOLOGY from one ring to two");
+    status_ring(bench, 1, "STATUS under two rings of four");
+    core_status_ring(bench, 5, 1, "STATUS read under two rings, core 5");
+    status_behind_topology(bench, 0, "STATUS directly behind a TOPOLOGY from two rings to one");
+    status_ring(bench, 0, "STATUS under one ring of eight");
+    core_status_ring(bench, 2, 0, "STATUS read under one ring, core 2");
+  endtask
+
+  // Reset run, second part: a reset of the cluster alone while two rings
+  // carry traffic, and a STATUS offered in the first open cycle after it
+  task automatic test_reset_rings(bct_bench bench);
+    bct_program counter;
+    longint offered;
+    longint received;
+
+    status_ring(bench, 0, "STATUS after the resets in divides");
+    core_status_ring(bench, 3, 0, "STATUS read after the resets in divides, core 3");
+
+    bench.phase("two rings of four with ring counters, feeder and drain running");
+    bench.topology(1, COUNTER_QUEUES);
+    status_ring(bench, 1, "STATUS under two rings before the reset");
+    counter = ring_counter(40, 1, 4, "ring counter cut by reset, cores 0 and 4", 0);
+    bench.load(8'h11, counter);
+    counter = ring_counter(40, 0, 4, "ring counter cut by reset, cores 1 to 3 and 5 to 7");
+    bench.load(8'hEE, counter);
+    bench.wait_sent("ring counter programs");
+    offered = bench.beats_accepted;
+    bench.start(8'hFF);
+    bench.ready_percent = 50;
+    bench.drain(0, 32);
+    bench.data_random(512, 64);
+    received = bench.beats_received;
+    while (bench.beats_received == received)
+      bench.cycles(1);
+    bench.cycles(bench.random_range(1, 20));
+    bench.note($sformatf("reset %0d cycles after the START, with %0d sample beats unsent and %0d result beats due",
+                         bench.cycle - bench.accept_cycle[offered], bench.send_q.size(),
+                         bench.expect_q.size()));
+    if (bench.send_q.size() == 0 || bench.expect_q.size() == 0)
+      bench.error("the reset in two rings did not meet traffic on both streams");
+    reset_then_offer(bench, bench.random_range(1, 8), pkt_status());
+    bench.ready_percent = 100;
+    bench.wait_results("STATUS offered in the first cycle after the reset");
+    bench.check_ring_bit(bench.last_result[31:0], 0,
+                         "STATUS offered in the first cycle after a reset in two rings");
+    core_status_ring(bench, 6, 0, "STATUS read after a reset in two rings, core 6");
+  endtask
+
+  // Malformed run, second part: TOPOLOGY headers that the decoder rejects,
+  // and valid ones whose argument bits 15:1 are set
+
+  // L1 beat of the DATA packets that end each hunt
+  localparam int RING_DATA_BEAT = 960;
+
+  // Ask for the other ring in a rejected header, end the hunt with a DATA
+  // packet, then STATUS must report the ring that was in effect
+  task automatic rejected_topology(bct_bench bench, int fault, int length, string what);
+    beat_q_t packet;
+    bit kept;
+    kept = bench.two_rings;
+    packet.push_back(header_with(PKT_TOPOLOGY, 0, length, 0, int'(!kept), fault));
+    repeat (length)
+      packet.push_back({64'h0, same_config(8'h0F)});
+    bench.note($sformatf("rejected header: %s, argument bit 0 is %0d under %s", what, !kept,
+                         kept ? "two rings" : "one ring"));
+    bench.send(packet);
+    bench.data_random(RING_DATA_BEAT, 1);
+    status_ring(bench, kept, {"STATUS after ", what});
+  endtask
+
+  task automatic rejected_topologies(bct_bench bench);
+    rejected_topology(bench, FAULT_SYNC, 1, "a TOPOLOGY with a bad sync word");
+    rejected_topology(bench, FAULT_CHECK, 1, "a TOPOLOGY with a bad check");
+    rejected_topology(bench, FAULT_ZERO_BITS, 1, "a TOPOLOGY with word 1 bits 7:4 not zero");
+    rejected_topology(bench, FAULT_NONE, 0, "a TOPOLOGY of length 0");
+    rejected_topology(bench, FAULT_NONE, 2, "a TOPOLOGY of length 2");
+  endtask
+
+  // Only argument bit 0 selects the ring
+  task automatic topology_argument(bct_bench bench, logic [15:0] argument, string what);
+    beat_q_t packet;
+    if (bench.two_rings == argument[0])
+      bench.error($sformatf("%s: %s is already in effect, so the case changes nothing", what,
+                            argument[0] ? "two rings" : "one ring"));
+    packet = pkt_topology(argument[0], '0);
+    packet[0] = pkt_header(PKT_TOPOLOGY, 0, 1, 0, argument);
+    bench.note($sformatf("TOPOLOGY with argument %h", argument));
+    bench.planned_rings = argument[0];
+    bench.send(packet);
+    status_ring(bench, argument[0], what);
+  endtask
+
+  task automatic test_topology_arguments(bct_bench bench);
+    bench.valid_percent = 100;
+    bench.ready_percent = 100;
+
+    bench.phase("rejected TOPOLOGY headers for two rings under one ring");
+    status_ring(bench, 0, "STATUS under one ring before the rejected headers");
+    rejected_topologies(bench);
+
+    bench.phase("rejected TOPOLOGY headers for one ring under two rings");
+    bench.topology(1, '0);
+    status_ring(bench, 1, "STATUS under two rings before the rejected headers");
+    rejected_topologies(bench);
+
+    bench.phase("TOPOLOGY arguments with bits 15:1 set");
+    topology_argument(bench, 16'hFFFE, "STATUS after a TOPOLOGY with argument FFFE under two rings");
+    topology_argument(bench, 16'hFFFF, "STATUS after a TOPOLOGY with argument FFFF under one ring");
+  endtask
+
+  // Reset run, third part: resets that cut a change to two rings, and a
+  // STATUS beat held at the result port when a reset starts
+
+  // The decoder takes the payload two edges after the sample port and the
+  // ring changes two edges after that. The top regions enter reset three
+  // edges after rst_ni is first sampled low, so offsets 0 and 1 put the
+  // queue links in reset before the change can land, and larger offsets
+  // just after it.
+  task automatic reset_behind_topology(bct_bench bench, int offset);
+    string what;
+    longint header_index;
+    longint payload_cycle;
+    int waited;
+
+    what = $sformatf("reset %0d edges after the TOPOLOGY payload is taken", offset);
+    bench.settle(what);
+    bench.phase(what);
+    if (bench.two_rings)
+      bench.error($sformatf("%s: two rings are already in effect, so the case changes nothing",
+                            what));
+    header_index = bench.beats_accepted;
+    bench.topology(1, COUNTER_QUEUES);
+
+    // Stop at the falling edge before the edge that takes the payload
+    waited = 0;
+    do begin
+      @(negedge bench.vif.clk_i);
+      waited++;
+      if (waited > 2000)
+        bench.fatal($sformatf("%s: the TOPOLOGY payload was not offered within 2000 cycles", what));
+    end while (bench.beats_accepted != header_index + 1 || bench.vif.smp_ready !== 1'b1);
+    payload_cycle = bench.cycle + 1;
+
+    // Hold rst_ni low for one edge
+    repeat (offset)
+      @(negedge bench.vif.clk_i);
+    bench.vif.rst_ni = 1'b0;
+    @(negedge bench.vif.clk_i);
+    bench.vif.rst_ni = 1'b1;
+    bench.wait_reset_over();
+
+    bench.note($sformatf("TOPOLOGY payload taken at cycle %0d, ring change due at cycle %0d, rst_ni first low at cycle %0d, top regions in reset from cycle %0d",
+                         bench.accept_cycle[header_index + 1], payload_cycle + 4,
+                         bench.reset_first_low, bench.reset_first_low + 3));
+    if (bench.accept_cycle[header_index + 1] != payload_cycle)
+      bench.error($sformatf("%s: the payload was taken at cycle %0d, not at cycle %0d", what,
+                            bench.accept_cycle[header_index + 1], payload_cycle));
+    if (bench.reset_first_low != payload_cycle + offset)
+      bench.error($sformatf("%s: rst_ni was first low at cycle %0d, not at cycle %0d", what,
+                            bench.reset_first_low, payload_cycle + offset));
+    status_ring(bench, 0, {"STATUS after a ", what});
+  endtask
+
+  // The held beat must be lost and the next STATUS must report one ring
+  task automatic reset_under_held_status(bct_bench bench);
+    string what;
+    beat_t held;
+    longint received;
+    longint offered;
+    int waited;
+
+    what = "STATUS beat under two rings held at the result port through a reset";
+    bench.settle(what);
+    bench.phase(what);
+    bench.topology(1, COUNTER_QUEUES);
+    status_ring(bench, 1, "STATUS under two rings before the held beat");
+
+    // Offer the beat with res_ready_i low
+    bench.ready_percent = 0;
+    bench.expect_running = 8'h00;
+    bench.expect_errors = 8'h00;
+    received = bench.beats_received;
+    offered = bench.beats_accepted;
+    bench.send(pkt_status());
+    waited = 0;
+    do begin
+      @(negedge bench.vif.clk_i);
+      waited++;
+      if (waited > 200)
+        bench.fatal($sformatf("%s: res_valid_o did not rise within 200 cycles", what));
+    end while (bench.beats_accepted == offered || bench.vif.res_valid !== 1'b1);
+    bench.cycles(bench.random_range(2, 8));
+    @(negedge bench.vif.clk_i);
+    held = bench.vif.res_data;
+    if (bench.vif.res_valid !== 1'b1 || bench.beats_received != received)
+      bench.error($sformatf("%s: the beat did not stay at the port with res_ready_i low", what));
+    bench.check_ring_bit(held[31:0], 1, "STATUS beat held at the result port");
+
+    bench.reset_pulse(bench.random_range(1, 8));
+    bench.wait_reset_over();
+    bench.ready_percent = 100;
+    bench.cycles(20);
+    @(negedge bench.vif.clk_i);
+    bench.note($sformatf("after the reset: res_valid_o %b, %0d result beats moved since the held beat was offered",
+                         bench.vif.res_valid, bench.beats_received - received));
+    if (bench.beats_received != received)
+      bench.error($sformatf("%s: %0d result beats moved through the reset, the last %h, the held beat %h",
+                            what, bench.beats_received - received, bench.last_result, held));
+
+    status_ring(bench, 0, "STATUS after a reset that cut a held STATUS beat");
+    bench.note($sformatf("first beat after the reset %h, held beat %h", bench.last_result, held));
+    if (bench.last_result === held)
+      bench.error($sformatf("%s: the first beat after the reset is the held beat %h", what, held));
+  endtask
+
+  task automatic test_reset_topology(bct_bench bench);
+    bench.valid_percent = 100;
+    bench.ready_percent = 100;
+    for (int offset = 0; offset <= 5; offset++)
+      reset_behind_topology(bench, offset);
+    reset_under_held_status(bench);
+  endtask
+
+  // ---------------------------------------------------------------------
   // Test selection
 
   // Wait until every core has halted cleanly before the next part of a run
@@ -3931,6 +4250,8 @@
         test_queues(bench);
         next_part(bench, "reader and link on one queue");
         test_reader_link(bench);
+        next_part(bench, "ring selection in STATUS");
+        test_ring_status(bench);
       end
       "streams":      test_streams(bench);
       "banks": begin
@@ -3943,8 +4264,18 @@
         next_part(bench, "halt on error");
         test_abort(bench);
       end
-      "reset":        test_reset(bench);
-      "malformed":    test_malformed(bench);
+      "reset": begin
+        test_reset(bench);
+        next_part(bench, "ring selection through a reset");
+        test_reset_rings(bench);
+        next_part(bench, "resets around a change of ring");
+        test_reset_topology(bench);
+      end
+      "malformed": begin
+        test_malformed(bench);
+        next_part(bench, "ring selection and TOPOLOGY arguments");
+        test_topology_arguments(bench);
+      end
       "workload":     test_workload(bench);
       "random":       test_random(bench);
       default: bench.fatal($sformatf("no test named %s", bench.test_name));
