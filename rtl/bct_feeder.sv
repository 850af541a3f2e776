// Sample stream feeder
module bct_feeder (
  input  logic         clk_i,
  input  logic         rst_ni,

  input  logic [127:0] smp_data_i,
  input  logic         smp_valid_i,
  output logic         smp_ready_o,

  output logic         fdr_valid_o,
  output logic [9:0]   fdr_beat_o,
  output logic [3:0]   fdr_lanes_o,
  output logic [127:0] fdr_data_o,
  input  logic [3:0]   fdr_grant_i,

  output logic         cmd_valid_o,
  output logic         cmd_first_o,
  output logic [127:0] cmd_data_o,
  input  logic         cmd_ready_i,

  output logic [31:0]  rejects_o,
  output logic [31:0]  accepts_o
);

  localparam int Depth = 8;

  localparam logic [31:0] SyncWord = 32'h4C42_4354;

  // Pin registers
  logic         in_valid_q;
  logic [127:0] in_data_q;
  logic         ready_q;
  logic         held_q;

  // Parser state
  logic [15:0]  payload_left_q;
  logic         payload_to_banks_q;
  logic [9:0]   payload_beat_q;
  logic         reject_seen_q;
  logic [31:0]  rejects_q;
  logic [31:0]  accepts_q;

  // Skid buffer
  logic [127:0] entry_data_q  [Depth];
  logic         entry_banks_q [Depth];
  logic         entry_first_q [Depth];
  logic [9:0]   entry_beat_q  [Depth];
  logic [2:0]   write_ptr_q;
  logic [2:0]   read_ptr_q;
  logic [3:0]   count_q;
  logic [3:0]   lanes_q;

  logic         header_valid;
  logic         header_data;
  logic [15:0]  header_payload;
  logic [9:0]   header_address;
  logic         in_payload;
  logic         header_accept;
  logic         header_reject;
  logic         push;
  logic         head_valid;
  logic         head_banks;
  logic [3:0]   lanes_left;
  logic         bank_done;
  logic         cmd_done;
  logic         pop;
  logic [4:0]   reserved;
  logic [3:0]   pin_type;
  logic         pin_held_type;
  logic         next_is_header;
  logic         hold;
  logic         release_hold;
  logic         keep_hold;

  // Capture the sample stream at the pins
  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= smp_valid_i & ready_q;
    end
  end

  always_ff @(posedge clk_i) begin
    in_data_q <= smp_data_i;
  end

  // Close the port in the first reset cycle
  // The ready register clears one edge after the region's reset arrives, so
  // the reset itself masks the port in that cycle.
  assign smp_ready_o = ready_q & rst_ni;

  // Check the beat as a header
  bct_feeder_header u_header (
    .beat_i    (in_data_q),
    .valid_o   (header_valid),
    .data_o    (header_data),
    .payload_o (header_payload),
    .address_o (header_address)
  );

  // Classify the beat
  assign in_payload    = (payload_left_q != 16'd0);
  assign header_accept = in_valid_q & !in_payload & header_valid;
  assign header_reject = in_valid_q & !in_payload & !header_valid;
  assign push          = in_valid_q & (in_payload | (header_valid & !header_data));

  // Track the packet
  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      payload_left_q     <= 16'd0;
      payload_to_banks_q <= 1'b0;
      payload_beat_q     <= 10'd0;
    end else if (in_valid_q & in_payload) begin
      payload_left_q <= payload_left_q - 16'd1;
      payload_beat_q <= payload_beat_q + 10'd1;
    end else if (header_accept) begin
      payload_left_q     <= header_payload;
      payload_to_banks_q <= header_data;
      payload_beat_q     <= header_address;
    end
  end

  // Count headers and hunt after a reject
  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      reject_seen_q <= 1'b0;
      rejects_q     <= 32'd0;
      accepts_q     <= 32'd0;
    end else begin
      if (header_accept) begin
        reject_seen_q <= 1'b0;
      end else if (header_reject) begin
        reject_seen_q <= 1'b1;
      end
      if (header_reject & !reject_seen_q & (rejects_q != 32'hFFFF_FFFF)) begin
        rejects_q <= rejects_q + 32'd1;
      end
      if (header_accept & (accepts_q != 32'hFFFF_FFFF)) begin
        accepts_q <= accepts_q + 32'd1;
      end
    end
  end

  assign rejects_o = rejects_q;
  assign accepts_o = accepts_q;

  // Write every arriving beat into the free entry
  // The reservation below guarantees that the entry at the write pointer is
  // free whenever the pin register holds a beat, so the wide write needs no
  // enable from the header check.
  always_ff @(posedge clk_i) begin
    if (in_valid_q) begin
      entry_data_q[write_ptr_q]  <= in_data_q;
      entry_banks_q[write_ptr_q] <= in_payload & payload_to_banks_q;
      entry_first_q[write_ptr_q] <= !in_payload;
      entry_beat_q[write_ptr_q]  <= payload_beat_q;
    end
  end

  // Present the head
  assign head_valid = (count_q != 4'd0);
  assign head_banks = entry_banks_q[read_ptr_q];

  assign fdr_valid_o = head_valid & head_banks;
  assign fdr_beat_o  = entry_beat_q[read_ptr_q];
  assign fdr_lanes_o = lanes_q;
  assign fdr_data_o  = entry_data_q[read_ptr_q];

  assign cmd_valid_o = head_valid & !head_banks;
  assign cmd_first_o = entry_first_q[read_ptr_q];
  assign cmd_data_o  = entry_data_q[read_ptr_q];

  // Retire the head when every lane is written or the decoder takes it
  assign lanes_left = lanes_q & ~fdr_grant_i;
  assign bank_done  = fdr_valid_o & (lanes_left == 4'd0);
  assign cmd_done   = cmd_valid_o & cmd_ready_i;
  assign pop        = bank_done | cmd_done;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      lanes_q <= 4'hF;
    end else if (pop) begin
      lanes_q <= 4'hF;
    end else if (fdr_valid_o) begin
      lanes_q <= lanes_left;
    end
  end

  // Advance the pointers
  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      write_ptr_q <= 3'd0;
      read_ptr_q  <= 3'd0;
      count_q     <= 4'd0;
    end else begin
      if (push) begin
        write_ptr_q <= write_ptr_q + 3'd1;
      end
      if (pop) begin
        read_ptr_q <= read_ptr_q + 3'd1;
      end
      count_q <= count_q + {3'd0, push} - {3'd0, pop};
    end
  end

  // Reserve room for every beat in flight
  // Entries held, the beat in the pin register, the beat that may arrive in
  // this cycle and the one that may arrive in the next all need an entry.
  // The pop of this cycle is left out to keep the grant off this path.
  assign reserved = {1'b0, count_q} + {4'd0, in_valid_q} + {4'd0, ready_q};

  // Predict whether the beat at the pins is a header
  assign next_is_header = in_valid_q ? (in_payload ? (payload_left_q == 16'd1) : (!header_valid | (header_payload == 16'd0))) : !in_payload;

  // Stop behind a PROGRAM or TOPOLOGY header at the pins
  // The header is only classified in the next cycle, so its sync word and
  // type are checked straight from the pins to close the stream before the
  // first payload beat. A header that then fails the full check, or that the
  // decoder takes, opens the stream again.
  assign pin_type      = smp_data_i[35:32];
  assign pin_held_type = (smp_data_i[31:0] == SyncWord) & ((pin_type == 4'd2) | (pin_type == 4'd3));
  assign hold          = smp_valid_i & ready_q & next_is_header & pin_held_type;
  assign release_hold  = (in_valid_q & !in_payload & !header_valid) | (cmd_done & cmd_first_o & (count_q == 4'd1) & !in_valid_q);
  assign keep_hold     = hold | (held_q & !release_hold);

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      held_q  <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      held_q  <= keep_hold;
      ready_q <= !keep_hold & (reserved < 5'(Depth));
    end
  end

endmodule
