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
