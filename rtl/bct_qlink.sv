// Queue links between quads
module bct_qlink (
  input  logic         clk_i,
  input  logic         rst_ni,

  input  logic         topo_valid_i,
  input  logic         topo_two_rings_i,

  input  logic [3:0]   c3_valid_i,
  input  logic [127:0] c3_data_i,
  output logic [3:0]   c3_credit_o,

  input  logic [3:0]   c7_valid_i,
  input  logic [127:0] c7_data_i,
  output logic [3:0]   c7_credit_o,

  output logic [3:0]   c0_valid_o,
  output logic [127:0] c0_data_o,
  input  logic [3:0]   c0_credit_i,

  output logic [3:0]   c4_valid_o,
  output logic [127:0] c4_data_o,
  input  logic [3:0]   c4_credit_i
);

  logic         topo_q;
  logic         pending_two_rings_q;
  logic         two_rings_q;
  logic [1:0]   startup_q;
  logic         credit_en;
  logic         clear;
  logic [2:0]   c0_credits_q [4];
  logic [2:0]   c4_credits_q [4];
  logic [3:0]   c0_valid_q;
  logic [3:0]   c4_valid_q;
  logic [127:0] c0_data_q;
  logic [127:0] c4_data_q;

  logic [3:0]   s3_filled;
  logic [3:0]   s7_filled;
  logic [127:0] s3_head;
  logic [127:0] s7_head;
  logic [3:0]   s3_pop;
  logic [3:0]   s7_pop;
  logic [3:0]   c0_send;
  logic [3:0]   c4_send;
  logic [3:0]   c0_source_filled;
  logic [3:0]   c4_source_filled;
  logic [127:0] c0_source_head;
  logic [127:0] c4_source_head;

  // Apply a topology write one edge after it arrives
  // The partitions register cfg_valid_i once and act at the following edge,
  // so the ring selection and the clear land on the same edge here.
  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      topo_q              <= 1'b0;
      pending_two_rings_q <= 1'b0;
      two_rings_q         <= 1'b0;
    end else begin
      topo_q <= topo_valid_i;
      if (topo_valid_i) begin
        pending_two_rings_q <= topo_two_rings_i;
      end
      if (topo_q) begin
        two_rings_q <= pending_two_rings_q;
      end
    end
  end

  assign clear = topo_q;

  // Hold back credits until the senders are out of reset
  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      startup_q <= 2'd0;
    end else if (startup_q != 2'd3) begin
      startup_q <= startup_q + 2'd1;
    end
  end

  assign credit_en = (startup_q == 2'd3);

  // Slices from cores 3 and 7
  for (genvar q = 0; q < 4; q++) begin : g_queue
    bct_qlink_slice u_slice3 (
      .clk_i       (clk_i),
      .rst_ni      (rst_ni),
      .clear_i     (clear),
      .credit_en_i (credit_en),
      .valid_i     (c3_valid_i[q]),
      .data_i      (c3_data_i[32 * q +: 32]),
      .credit_o    (c3_credit_o[q]),
      .pop_i       (s3_pop[q]),
      .filled_o    (s3_filled[q]),
      .head_o      (s3_head[32 * q +: 32])
    );

    bct_qlink_slice u_slice7 (
      .clk_i       (clk_i),
      .rst_ni      (rst_ni),
      .clear_i     (clear),
      .credit_en_i (credit_en),
      .valid_i     (c7_valid_i[q]),
      .data_i      (c7_data_i[32 * q +: 32]),
      .credit_o    (c7_credit_o[q]),
      .pop_i       (s7_pop[q]),
      .filled_o    (s7_filled[q]),
      .head_o      (s7_head[32 * q +: 32])
    );

    // Send to cores 0 and 4 while they hold a credit
    assign c0_send[q] = c0_source_filled[q] & ((c0_credits_q[q] != 3'd0) | c0_credit_i[q]);
    assign c4_send[q] = c4_source_filled[q] & ((c4_credits_q[q] != 3'd0) | c4_credit_i[q]);

    always_ff @(posedge clk_i) begin
      if (!rst_ni | clear) begin
        c0_credits_q[q] <= 3'd0;
        c4_credits_q[q] <= 3'd0;
      end else begin
        c0_credits_q[q] <= c0_credits_q[q] + {2'd0, c0_credit_i[q]} - {2'd0, c0_send[q]};
        c4_credits_q[q] <= c4_credits_q[q] + {2'd0, c4_credit_i[q]} - {2'd0, c4_send[q]};
      end
    end
  end

  // Route the slices by ring selection
  // One ring of eight: core 3 to core 4 and core 7 to core 0.
  // Two rings of four: core 3 to core 0 and core 7 to core 4.
  assign c0_source_filled = two_rings_q ? s3_filled : s7_filled;
  assign c4_source_filled = two_rings_q ? s7_filled : s3_filled;
  assign c0_source_head   = two_rings_q ? s3_head : s7_head;
  assign c4_source_head   = two_rings_q ? s7_head : s3_head;
  assign s3_pop           = two_rings_q ? c0_send : c4_send;
  assign s7_pop           = two_rings_q ? c4_send : c0_send;

  // Register the outputs toward cores 0 and 4
  always_ff @(posedge clk_i) begin
    if (!rst_ni | clear) begin
      c0_valid_q <= 4'd0;
      c4_valid_q <= 4'd0;
    end else begin
      c0_valid_q <= c0_send;
      c4_valid_q <= c4_send;
    end
  end

  always_ff @(posedge clk_i) begin
    c0_data_q <= c0_source_head;
    c4_data_q <= c4_source_head;
  end

  assign c0_valid_o = c0_valid_q;
  assign c0_data_o  = c0_data_q;
  assign c4_valid_o = c4_valid_q;
  assign c4_data_o  = c4_data_q;

endmodule
