// Result stream drain
module bct_drain (
  input  logic         clk_i,
  input  logic         rst_ni,

  input  logic         core_dsc_valid_i,
  input  logic [9:0]   core_dsc_first_i,
  input  logic [10:0]  core_dsc_count_i,
  output logic         core_dsc_ready_o,

  input  logic         pkt_dsc_valid_i,
  input  logic         pkt_dsc_status_i,
  input  logic [9:0]   pkt_dsc_first_i,
  input  logic [10:0]  pkt_dsc_count_i,
  output logic         pkt_dsc_ready_o,

  output logic [2:0]   free_slots_o,
  output logic [31:0]  beats_done_o,

  input  logic [7:0]   running_i,
  input  logic [7:0]   error_i,
  input  logic [31:0]  rejects_i,
  input  logic [31:0]  accepts_i,

  output logic         drn_valid_o,
  output logic [9:0]   drn_beat_o,
  output logic [3:0]   drn_lanes_o,
  input  logic [3:0]   drn_grant_i,
  input  logic [3:0]   drn_rsp_valid_i,
  input  logic [127:0] drn_rsp_data_i,

  output logic [127:0] res_data_o,
  output logic         res_valid_o,
  input  logic         res_ready_i
);

  localparam int Slots   = 4;
  localparam int Entries = 4;

  localparam logic [31:0] StatusTag = 32'h5354_4154;

  // Descriptor queue
  logic         slot_status_q [Slots];
  logic [9:0]   slot_first_q  [Slots];
  logic [10:0]  slot_count_q  [Slots];
  logic [1:0]   slot_write_q;
  logic [1:0]   slot_read_q;
  logic [2:0]   free_q;

  // Descriptor in service
  logic         active_q;
  logic         active_status_q;
  logic [9:0]   active_beat_q;
  logic [10:0]  active_left_q;

  // Read presented to the crossbar
  logic         read_valid_q;
  logic [9:0]   read_beat_q;
  logic [3:0]   read_lanes_q;
  logic [1:0]   read_entry_q;
  logic [3:0]   lane_wait_d1_q;
  logic [3:0]   lane_wait_d2_q;
  logic [1:0]   lane_entry_d1_q [4];
  logic [1:0]   lane_entry_d2_q [4];

  // Skid FIFO
  logic [31:0]  entry_word_q   [Entries][4];
  logic [3:0]   entry_filled_q [Entries];
  logic [1:0]   reserve_ptr_q;
  logic [1:0]   head_ptr_q;
  logic [2:0]   used_q;

  logic [31:0]  beats_done_q;
  logic         sent_q;

  logic         core_wants;
  logic         core_take;
  logic         pkt_take;
  logic [1:0]   pkt_slot;
  logic [2:0]   taken;
  logic         out_room;
  logic         out_push;
  logic [127:0] out_data;
  logic         can_reserve;
  logic [3:0]   lanes_left;
  logic [3:0]   lane_write;
  logic         read_free;
  logic         read_issue;
  logic         status_issue;
  logic         retire;
  logic         load;
  logic [1:0]   load_slot;
  logic [31:0]  status_word [4];
  logic         sent;

  // Accept descriptors, the core's first when one slot is left
  assign core_wants = core_dsc_valid_i & (core_dsc_count_i != 11'd0);
  assign core_take  = core_wants & (free_q != 3'd0);
  assign pkt_take   = pkt_dsc_valid_i & pkt_dsc_ready_o;
  assign pkt_slot   = slot_write_q + {1'b0, core_take};
  assign taken      = {2'd0, core_take} + {2'd0, pkt_take};

  // Keep the core's ready a register output
  // The crossbar holds a DRAIN register write back on this ready, and the
  // descriptor it then sends is built from that write.
  assign core_dsc_ready_o = (free_q != 3'd0);
  assign pkt_dsc_ready_o  = (free_q > 3'd1) | ((free_q == 3'd1) & !core_wants);

  always_ff @(posedge clk_i) begin
    if (core_take) begin
      slot_status_q[slot_write_q] <= 1'b0;
      slot_first_q[slot_write_q]  <= core_dsc_first_i;
      slot_count_q[slot_write_q]  <= core_dsc_count_i;
    end
    if (pkt_take) begin
      slot_status_q[pkt_slot] <= pkt_dsc_status_i;
      slot_first_q[pkt_slot]  <= pkt_dsc_first_i;
      slot_count_q[pkt_slot]  <= pkt_dsc_count_i;
    end
  end

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      slot_write_q <= 2'd0;
      slot_read_q  <= 2'd0;
      free_q       <= 3'(Slots);
    end else begin
      slot_write_q <= slot_write_q + taken[1:0];
      if (retire) begin
        slot_read_q <= slot_read_q + 2'd1;
      end
      free_q <= free_q - taken + {2'd0, retire};
    end
  end

  assign free_slots_o = free_q;

  // Load the next descriptor as the last one retires
  // A descriptor keeps its slot until its last read is presented, so the one
  // that follows sits one slot further on while the current one retires.
  assign retire    = active_q & (active_status_q ? status_issue : (active_left_q == 11'd0));
  assign load      = active_q ? (retire & (free_q < 3'(Slots - 1))) : (free_q != 3'(Slots));
  assign load_slot = active_q ? (slot_read_q + 2'd1) : slot_read_q;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      active_q        <= 1'b0;
      active_status_q <= 1'b0;
      active_beat_q   <= 10'd0;
      active_left_q   <= 11'd0;
    end else if (load) begin
      active_q        <= 1'b1;
      active_status_q <= slot_status_q[load_slot];
      active_beat_q   <= slot_first_q[load_slot];
      active_left_q   <= slot_count_q[load_slot];
    end else if (retire) begin
      active_q <= 1'b0;
    end else if (read_issue) begin
      active_beat_q <= active_beat_q + 10'd1;
      active_left_q <= active_left_q - 11'd1;
    end
  end

  // Reserve a skid entry for every read and status beat
  assign can_reserve  = (used_q != 3'(Entries)) | out_push;
  assign lanes_left   = read_lanes_q & ~drn_grant_i;
  assign read_free    = !read_valid_q | (lanes_left == 4'd0);
  assign read_issue   = active_q & !active_status_q & (active_left_q != 11'd0) & can_reserve & read_free;
  assign status_issue = active_q & active_status_q & can_reserve;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      reserve_ptr_q <= 2'd0;
      used_q        <= 3'd0;
    end else begin
      if (read_issue | status_issue) begin
        reserve_ptr_q <= reserve_ptr_q + 2'd1;
      end
      used_q <= used_q + {2'd0, read_issue | status_issue} - {2'd0, out_push};
    end
  end

  // Present one beat until every lane is granted
  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      read_valid_q <= 1'b0;
      read_lanes_q <= 4'h0;
    end else if (read_free) begin
      read_valid_q <= read_issue;
      read_lanes_q <= 4'hF;
    end else begin
      read_lanes_q <= lanes_left;
    end
  end

  always_ff @(posedge clk_i) begin
    if (read_free) begin
      read_beat_q  <= active_beat_q;
      read_entry_q <= reserve_ptr_q;
    end
  end

  assign drn_valid_o = read_valid_q;
  assign drn_beat_o  = read_beat_q;
  assign drn_lanes_o = read_lanes_q;

  // Follow each grant to its response two cycles later
  // Only responses to grants given since reset are written, so that a read
  // still in the crossbar at a reset cannot fill a lane of a later beat.
  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      lane_wait_d1_q <= 4'd0;
      lane_wait_d2_q <= 4'd0;
    end else begin
      lane_wait_d1_q <= drn_grant_i & read_lanes_q & {4{read_valid_q}};
      lane_wait_d2_q <= lane_wait_d1_q;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    always_ff @(posedge clk_i) begin
      lane_entry_d1_q[lane] <= read_entry_q;
      lane_entry_d2_q[lane] <= lane_entry_d1_q[lane];
    end
  end

  assign lane_write = drn_rsp_valid_i & lane_wait_d2_q;

  // Build the status beat
  assign status_word[0] = {16'd0, error_i, running_i};
  assign status_word[1] = rejects_i;
  assign status_word[2] = accepts_i;
  assign status_word[3] = StatusTag;

  // Fill the skid entries
  for (genvar entry = 0; entry < Entries; entry++) begin : g_entry
    for (genvar lane = 0; lane < 4; lane++) begin : g_word
      always_ff @(posedge clk_i) begin
        if (status_issue & (reserve_ptr_q == 2'(entry))) begin
          entry_word_q[entry][lane] <= status_word[lane];
        end else if (lane_write[lane] & (lane_entry_d2_q[lane] == 2'(entry))) begin
          entry_word_q[entry][lane] <= drn_rsp_data_i[32 * lane +: 32];
        end
      end

      always_ff @(posedge clk_i) begin
        if (!rst_ni) begin
          entry_filled_q[entry][lane] <= 1'b0;
        end else if (status_issue & (reserve_ptr_q == 2'(entry))) begin
          entry_filled_q[entry][lane] <= 1'b1;
        end else if (lane_write[lane] & (lane_entry_d2_q[lane] == 2'(entry))) begin
          entry_filled_q[entry][lane] <= 1'b1;
        end else if (out_push & (head_ptr_q == 2'(entry))) begin
          entry_filled_q[entry][lane] <= 1'b0;
        end
      end
    end
  end

  // Move complete beats to the output buffer in order
  assign out_push = (entry_filled_q[head_ptr_q] == 4'hF) & out_room;
  assign out_data = {entry_word_q[head_ptr_q][3], entry_word_q[head_ptr_q][2], entry_word_q[head_ptr_q][1], entry_word_q[head_ptr_q][0]};

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      head_ptr_q <= 2'd0;
    end else if (out_push) begin
      head_ptr_q <= head_ptr_q + 2'd1;
    end
  end

  bct_drain_outbuf u_outbuf (
    .clk_i       (clk_i),
    .rst_ni      (rst_ni),
    .push_i      (out_push),
    .data_i      (out_data),
    .room_o      (out_room),
    .res_data_o  (res_data_o),
    .res_valid_o (res_valid_o),
    .res_ready_i (res_ready_i),
    .sent_o      (sent)
  );

  // Count beats sent
  // The count runs one cycle behind the pins to keep res_ready_i off the adder.
  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      sent_q       <= 1'b0;
      beats_done_q <= 32'd0;
    end else begin
      sent_q       <= sent;
      beats_done_q <= beats_done_q + {31'd0, sent_q};
    end
  end

  assign beats_done_o = beats_done_q;

endmodule
