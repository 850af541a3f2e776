// Queue link slice reset miter
module qlink_reset_miter (
  input  logic         clk_i,
  input  logic         region_rst_ni,

  input  logic         topo_valid_i,
  input  logic         topo_two_rings_i,
  input  logic         queue_enable_i,

  input  logic [3:0]   c3_valid_i,
  input  logic [127:0] c3_data_i,
  input  logic [3:1]   c7_valid_i,
  input  logic [127:1] c7_data_i,
  input  logic [3:0]   c0_credit_i,
  input  logic [3:0]   c4_credit_i,

  input  logic         alloc_forward_i,
  input  logic [31:0]  forward_data_i,
  input  logic         alloc_own_i,
  input  logic         wb_fill_i,
  input  logic [1:0]   wb_slot_i,
  input  logic [31:0]  wb_data_i,
  input  logic         late_fill_i,
  input  logic [1:0]   late_slot_i,
  input  logic [31:0]  late_data_i
);

  // Core 7 as bct_complex builds it: its own reset register, one edge
  // behind the region reset that the queue links share, and the QCFG write
  // that the decoder sends with every topology write
  logic reset_n_q;
  logic rst;
  logic qcfg_valid_q;
  logic qcfg_enable_q;
  logic queue_enable_q;

  always_ff @(posedge clk_i) begin
    reset_n_q     <= region_rst_ni;
    qcfg_enable_q <= queue_enable_i;
    if (rst) begin
      qcfg_valid_q <= 1'b0;
    end else begin
      qcfg_valid_q <= topo_valid_i;
    end
  end

  assign rst = !reset_n_q;

  always_ff @(posedge clk_i) begin
    if (rst) begin
      queue_enable_q <= 1'b0;
    end else if (qcfg_valid_q) begin
      queue_enable_q <= qcfg_enable_q;
    end
  end

  // Hold the region reset for two edges or more, as the reset pipeline does
  logic region_low_q = 1'b0;
  logic region_low_twice_q = 1'b0;

  always_ff @(posedge clk_i) begin
    region_low_q       <= !region_rst_ni;
    region_low_twice_q <= region_low_q & !region_rst_ni;
  end

  always_comb begin
    if (region_rst_ni && region_low_q) begin
      assume (region_low_twice_q);
    end
  end

  // Push only into an enabled queue
  // A disabled queue register is an ordinary register, so the pipeline
  // neither allocates nor fills an outbound slot of it.
  always_comb begin
    if (!queue_enable_q) begin
      assume (!alloc_forward_i && !alloc_own_i && !wb_fill_i && !late_fill_i);
    end
  end

  // Design and mutant, each with core 7's outbound buffer of queue 0
  logic [3:0]   design_c3_credit, mutant_c3_credit;
  logic [3:0]   design_c7_credit, mutant_c7_credit;
  logic [3:0]   design_c0_valid, mutant_c0_valid;
  logic [127:0] design_c0_data, mutant_c0_data;
  logic [3:0]   design_c4_valid, mutant_c4_valid;
  logic [127:0] design_c4_data, mutant_c4_data;
  logic         design_link_valid, mutant_link_valid;
  logic [31:0]  design_link_data, mutant_link_data;
  logic [2:0]   design_free, mutant_free;
  logic [1:0]   design_alloc_ptr, mutant_alloc_ptr;

  bct_qlink u_design (
    .clk_i            (clk_i),
    .rst_ni           (region_rst_ni),
    .topo_valid_i     (topo_valid_i),
    .topo_two_rings_i (topo_two_rings_i),
    .c3_valid_i       (c3_valid_i),
    .c3_data_i        (c3_data_i),
    .c3_credit_o      (design_c3_credit),
    .c7_valid_i       ({c7_valid_i, design_link_valid}),
    .c7_data_i        ({c7_data_i[127:32], design_link_data}),
    .c7_credit_o      (design_c7_credit),
    .c0_valid_o       (design_c0_valid),
    .c0_data_o        (design_c0_data),
    .c0_credit_i      (c0_credit_i),
    .c4_valid_o       (design_c4_valid),
    .c4_data_o        (design_c4_data),
    .c4_credit_i      (c4_credit_i)
  );

  bct_core_outqueue u_design_outqueue (
    .clk_i           (clk_i),
    .rst_i           (rst),
    .clear_i         (qcfg_valid_q),
    .link_valid_o    (design_link_valid),
    .link_data_o     (design_link_data),
    .link_credit_i   (design_c7_credit[0]),
    .free_o          (design_free),
    .alloc_ptr_o     (design_alloc_ptr),
    .alloc_forward_i (alloc_forward_i),
    .forward_data_i  (forward_data_i),
    .alloc_own_i     (alloc_own_i),
    .wb_fill_i       (wb_fill_i),
    .wb_slot_i       (wb_slot_i),
    .wb_data_i       (wb_data_i),
    .late_fill_i     (late_fill_i),
    .late_slot_i     (late_slot_i),
    .late_data_i     (late_data_i)
  );

  bct_qlink_mutant u_mutant (
    .clk_i            (clk_i),
    .rst_ni           (region_rst_ni),
    .topo_valid_i     (topo_valid_i),
    .topo_two_rings_i (topo_two_rings_i),
    .c3_valid_i       (c3_valid_i),
    .c3_data_i        (c3_data_i),
    .c3_credit_o      (mutant_c3_credit),
    .c7_valid_i       ({c7_valid_i, mutant_link_valid}),
    .c7_data_i        ({c7_data_i[127:32], mutant_link_data}),
    .c7_credit_o      (mutant_c7_credit),
    .c0_valid_o       (mutant_c0_valid),
    .c0_data_o        (mutant_c0_data),
    .c0_credit_i      (c0_credit_i),
    .c4_valid_o       (mutant_c4_valid),
    .c4_data_o        (mutant_c4_data),
    .c4_credit_i      (c4_credit_i)
  );

  bct_core_outqueue u_mutant_outqueue (
    .clk_i           (clk_i),
    .rst_i           (rst),
    .clear_i         (qcfg_valid_q),
    .link_valid_o    (mutant_link_valid),
    .link_data_o     (mutant_link_data),
    .link_credit_i   (mutant_c7_credit[0]),
    .free_o          (mutant_free),
    .alloc_ptr_o     (mutant_alloc_ptr),
    .alloc_forward_i (alloc_forward_i),
    .forward_data_i  (forward_data_i),
    .alloc_own_i     (alloc_own_i),
    .wb_fill_i       (wb_fill_i),
    .wb_slot_i       (wb_slot_i),
    .wb_data_i       (wb_data_i),
    .late_fill_i     (late_fill_i),
    .late_slot_i     (late_slot_i),
    .late_data_i     (late_data_i)
  );

  // Compare from the first cycle after core 7's reset edge
  // Both copies power up in any state, so nothing is compared before every
  // register with a reset has taken it. Core 7's reset register powers up in
  // any state too, so its reset counts only behind a region reset that the
  // harness has seen. Data is compared where it is valid.
  logic region_seen_q = 1'b0;
  logic reset_seen_q = 1'b0;

  always_ff @(posedge clk_i) begin
    region_seen_q <= region_seen_q | !region_rst_ni;
    reset_seen_q  <= reset_seen_q | (rst & region_seen_q);
  end

  always_comb begin
    if (reset_seen_q) begin
      assert (design_c0_valid == mutant_c0_valid);
      assert (design_c4_valid == mutant_c4_valid);
      assert (design_c3_credit == mutant_c3_credit);
      assert (design_c7_credit[3:1] == mutant_c7_credit[3:1]);
      assert (design_link_valid == mutant_link_valid);
      assert (design_free == mutant_free);
      assert (design_alloc_ptr == mutant_alloc_ptr);
      for (int q = 0; q < 4; q++) begin
        if (design_c0_valid[q]) begin
          assert (design_c0_data[32 * q +: 32] == mutant_c0_data[32 * q +: 32]);
        end
        if (design_c4_valid[q]) begin
          assert (design_c4_data[32 * q +: 32] == mutant_c4_data[32 * q +: 32]);
        end
      end
      if (design_link_valid) begin
        assert (design_link_data == mutant_link_data);
      end
    end
  end

`ifndef CLAIM_ONLY
  // Lemmas that make the claim inductive
  // Every register pair of the two copies agrees, data where it is live,
  // except the slice from core 7 on queue 0 while a region reset has come
  // after the last topology clear, and core 7's link credits while its
  // queue is disabled. A disabled queue holds no outbound word.
  logic stale_q = 1'b0;

  always_ff @(posedge clk_i) begin
    if (u_design.clear) begin
      stale_q <= 1'b0;
    end else if (!region_rst_ni) begin
      stale_q <= 1'b1;
    end
  end

  always_comb begin
    if (reset_seen_q) begin
      assert (!(qcfg_valid_q && !rst) || u_design.topo_q);
      assert (!(stale_q && queue_enable_q) || rst);

      assert (u_design.topo_q == u_mutant.topo_q);
      assert (u_design.pending_two_rings_q == u_mutant.pending_two_rings_q);
      assert (u_design.two_rings_q == u_mutant.two_rings_q);
      assert (u_design.startup_q == u_mutant.startup_q);
      assert (u_design.c0_valid_q == u_mutant.c0_valid_q);
      assert (u_design.c4_valid_q == u_mutant.c4_valid_q);
      for (int q = 0; q < 4; q++) begin
        assert (u_design.c0_credits_q[q] == u_mutant.c0_credits_q[q]);
        assert (u_design.c4_credits_q[q] == u_mutant.c4_credits_q[q]);
        if (u_design.c0_valid_q[q]) begin
          assert (u_design.c0_data_q[32 * q +: 32] == u_mutant.c0_data_q[32 * q +: 32]);
        end
        if (u_design.c4_valid_q[q]) begin
          assert (u_design.c4_data_q[32 * q +: 32] == u_mutant.c4_data_q[32 * q +: 32]);
        end
      end

      assert (u_design_outqueue.filled_q == u_mutant_outqueue.filled_q);
      assert (u_design_outqueue.alloc_ptr_q == u_mutant_outqueue.alloc_ptr_q);
      assert (u_design_outqueue.send_ptr_q == u_mutant_outqueue.send_ptr_q);
      assert (u_design_outqueue.free_q == u_mutant_outqueue.free_q);
      assert (u_design_outqueue.valid_q == u_mutant_outqueue.valid_q);
      if (u_design_outqueue.valid_q) begin
        assert (u_design_outqueue.data_q == u_mutant_outqueue.data_q);
      end
      for (int i = 0; i < 4; i++) begin
        if (u_design_outqueue.filled_q[i]) begin
          assert (u_design_outqueue.slot_data_q[i] == u_mutant_outqueue.slot_data_q[i]);
        end
      end
      if (queue_enable_q) begin
        assert (u_design_outqueue.credits_q == u_mutant_outqueue.credits_q);
        assert (u_design_outqueue.credit_in_q == u_mutant_outqueue.credit_in_q);
      end else begin
        assert (u_design_outqueue.filled_q == 4'd0);
        assert (!u_design_outqueue.valid_q);
      end
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_lemma
    slice_lemma u_slice3 (
      .active_i           (reset_seen_q),
      .design_write_ptr_i (u_design.g_queue[q].u_slice3.write_ptr_q),
      .mutant_write_ptr_i (u_mutant.g_queue[q].u_slice3.write_ptr_q),
      .design_read_ptr_i  (u_design.g_queue[q].u_slice3.read_ptr_q),
      .mutant_read_ptr_i  (u_mutant.g_queue[q].u_slice3.read_ptr_q),
      .design_count_i     (u_design.g_queue[q].u_slice3.count_q),
      .mutant_count_i     (u_mutant.g_queue[q].u_slice3.count_q),
      .design_words_i     (u_design.g_queue[q].u_slice3.word_q),
      .mutant_words_i     (u_mutant.g_queue[q].u_slice3.word_q),
      .promises_i         (1'b1),
      .design_unpromised_i(u_design.g_queue[q].u_slice3.unpromised_q),
      .mutant_unpromised_i(u_mutant.g_queue[q].u_slice3.unpromised_q),
      .design_credit_i    (u_design.g_queue[q].u_slice3.credit_q),
      .mutant_credit_i    (u_mutant.g_queue[q].u_slice3.credit_q)
    );

    if (q == 0) begin : g_mutated
      slice_lemma u_slice7 (
        .active_i           (reset_seen_q),
        .design_write_ptr_i (u_design.g_queue[q].u_slice7.write_ptr_q),
        .mutant_write_ptr_i (u_mutant.g_queue[q].g_mutated.u_slice7.write_ptr_q),
        .design_read_ptr_i  (u_design.g_queue[q].u_slice7.read_ptr_q),
        .mutant_read_ptr_i  (u_mutant.g_queue[q].g_mutated.u_slice7.read_ptr_q),
        .design_count_i     (u_design.g_queue[q].u_slice7.count_q),
        .mutant_count_i     (u_mutant.g_queue[q].g_mutated.u_slice7.count_q),
        .design_words_i     (u_design.g_queue[q].u_slice7.word_q),
        .mutant_words_i     (u_mutant.g_queue[q].g_mutated.u_slice7.word_q),
        .promises_i         (!stale_q),
        .design_unpromised_i(u_design.g_queue[q].u_slice7.unpromised_q),
        .mutant_unpromised_i(u_mutant.g_queue[q].g_mutated.u_slice7.unpromised_q),
        .design_credit_i    (u_design.g_queue[q].u_slice7.credit_q),
        .mutant_credit_i    (u_mutant.g_queue[q].g_mutated.u_slice7.credit_q)
      );
    end else begin : g_plain
      slice_lemma u_slice7 (
        .active_i           (reset_seen_q),
        .design_write_ptr_i (u_design.g_queue[q].u_slice7.write_ptr_q),
        .mutant_write_ptr_i (u_mutant.g_queue[q].g_plain.u_slice7.write_ptr_q),
        .design_read_ptr_i  (u_design.g_queue[q].u_slice7.read_ptr_q),
        .mutant_read_ptr_i  (u_mutant.g_queue[q].g_plain.u_slice7.read_ptr_q),
        .design_count_i     (u_design.g_queue[q].u_slice7.count_q),
        .mutant_count_i     (u_mutant.g_queue[q].g_plain.u_slice7.count_q),
        .design_words_i     (u_design.g_queue[q].u_slice7.word_q),
        .mutant_words_i     (u_mutant.g_queue[q].g_plain.u_slice7.word_q),
        .promises_i         (1'b1),
        .design_unpromised_i(u_design.g_queue[q].u_slice7.unpromised_q),
        .mutant_unpromised_i(u_mutant.g_queue[q].g_plain.u_slice7.unpromised_q),
        .design_credit_i    (u_design.g_queue[q].u_slice7.credit_q),
        .mutant_credit_i    (u_mutant.g_queue[q].g_plain.u_slice7.credit_q)
      );
    end
  end
`endif

endmodule

// Agreement of one slice pair
module slice_lemma (
  input logic        active_i,
  input logic [1:0]  design_write_ptr_i,
  input logic [1:0]  mutant_write_ptr_i,
  input logic [1:0]  design_read_ptr_i,
  input logic [1:0]  mutant_read_ptr_i,
  input logic [2:0]  design_count_i,
  input logic [2:0]  mutant_count_i,
  input logic [31:0] design_words_i [4],
  input logic [31:0] mutant_words_i [4],
  input logic        promises_i,
  input logic [2:0]  design_unpromised_i,
  input logic [2:0]  mutant_unpromised_i,
  input logic        design_credit_i,
  input logic        mutant_credit_i
);

  // Count an entry as live from its write to its pop
  always_comb begin
    if (active_i) begin
      assert (design_write_ptr_i == mutant_write_ptr_i);
      assert (design_read_ptr_i == mutant_read_ptr_i);
      assert (design_count_i == mutant_count_i);
      assert (2'(design_write_ptr_i - design_read_ptr_i) == design_count_i[1:0]);
      for (int i = 0; i < 4; i++) begin
        if ({1'b0, 2'(i - design_read_ptr_i)} < design_count_i) begin
          assert (design_words_i[i] == mutant_words_i[i]);
        end
      end
      if (promises_i) begin
        assert (design_unpromised_i == mutant_unpromised_i);
        assert (design_credit_i == mutant_credit_i);
      end
    end
  end

endmodule
