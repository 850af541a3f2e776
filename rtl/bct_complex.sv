// Core complex partition
module bct_complex (
  input  logic         clk_i,
  input  logic         rst_ni,
  input  logic         scan_en_i,
  input  logic [1:0]   scan_in_i,
  output logic [1:0]   scan_out_o,

  input  logic [2:0]   core_id_i,

  input  logic         cfg_valid_i,
  input  logic [3:0]   cfg_addr_i,
  input  logic [31:0]  cfg_data_i,
  output logic         sts_running_o,
  output logic         sts_error_o,

  output logic         imem_req_o,
  output logic [7:0]   imem_addr_o,
  input  logic [31:0]  imem_rdata_i,

  output logic         lsu_req_valid_o,
  output logic [15:0]  lsu_req_addr_o,
  output logic         lsu_req_write_o,
  output logic [3:0]   lsu_req_be_o,
  output logic [31:0]  lsu_req_wdata_o,
  input  logic         lsu_req_credit_i,
  input  logic         lsu_rsp_valid_i,
  input  logic [31:0]  lsu_rsp_rdata_i,

  output logic         dsq_req_valid_o,
  output logic         dsq_req_sqrt_o,
  output logic [31:0]  dsq_req_a_o,
  output logic [31:0]  dsq_req_b_o,
  input  logic         dsq_rsp_valid_i,
  input  logic [31:0]  dsq_rsp_result_i,

  output logic [3:0]   qnext_valid_o,
  output logic [127:0] qnext_data_o,
  input  logic [3:0]   qnext_credit_i,

  input  logic [3:0]   qprev_valid_i,
  input  logic [127:0] qprev_data_i,
  output logic [3:0]   qprev_credit_o
);

  logic         reset_n_q;
  logic         rst;
  logic         gated_clk;
  logic         gate_enable;
  logic [2:0]   core_id_q;
  logic         cfg_valid_q;
  logic [3:0]   cfg_addr_q;
  logic [11:0]  cfg_data_q;
  logic         qcfg_write;
  logic         start;
  logic         halt;
  logic [3:0]   queue_enable_q;
  logic [3:0]   forward_enable_q;
  logic [3:0]   reader_only_q;
  logic [1:0]   startup_q;
  logic         credit_allowed;
  logic         running_q;
  logic         error_q;

  logic         fetch_valid;
  logic [31:0]  fetch_inst;
  logic [9:0]   fetch_pc;
  logic         fetch_pop;
  logic         redirect;
  logic [9:0]   redirect_pc;
  logic         stop;

  logic [3:0]   inq_available;
  logic [31:0]  inq_head [4];
  logic [3:0]   inq_ex1_pop;
  logic [3:0]   inq_pop;
  logic [3:0]   reader_room;
  logic [3:0]   reader_valid;
  logic [31:0]  reader_data;
  logic [3:0]   reader_fire;
  logic [3:0]   reader_active;
  logic [11:0]  reader_addr [4];
  logic         readers_enabled;

  logic [2:0]   outq_free [4];
  logic [1:0]   outq_alloc_ptr [4];
  logic [3:0]   outq_alloc_forward;
  logic [31:0]  outq_forward_data [4];
  logic [3:0]   outq_alloc_own;
  logic [3:0]   outq_wb_fill;
  logic [1:0]   outq_wb_slot;
  logic [31:0]  outq_wb_data;
  logic [3:0]   outq_late_fill;
  logic [1:0]   outq_late_slot;
  logic [31:0]  outq_late_data;

  logic         mem_req;
  logic         mem_write;
  logic [15:0]  mem_addr;
  logic [3:0]   mem_be;
  logic [31:0]  mem_wdata;
  logic [4:0]   mem_rd;
  logic         mem_to_queue;
  logic [1:0]   mem_queue;
  logic [1:0]   mem_slot;
  logic [1:0]   mem_size;
  logic         mem_unsigned;
  logic         ex1_mem;
  logic         mem_credit_ge1;
  logic         mem_credit_ge2;
  logic         mem_busy;
  logic         stores_pending;
  logic         load_valid;
  logic [4:0]   load_rd;
  logic         load_to_queue;
  logic [1:0]   load_queue;
  logic [1:0]   load_slot;
  logic [31:0]  load_data;

  logic         core_error;
  logic         core_idle;

  // Register the reset
  always_ff @(posedge clk_i) begin
    reset_n_q <= rst_ni;
  end

  assign rst = !reset_n_q;

  // Register the identity and configuration ports
  always_ff @(posedge clk_i) begin
    core_id_q  <= core_id_i;
    cfg_addr_q <= cfg_addr_i;
    cfg_data_q <= cfg_data_i[11:0];
    if (rst) begin
      cfg_valid_q <= 1'b0;
    end else begin
      cfg_valid_q <= cfg_valid_i;
    end
  end

  // Apply QCFG, START and HALT one edge after they are registered
  // QCFG bits 11:8 mark queues that only their stream reader feeds. Such a
  // queue promises no entry to its link, so that its reader can use all four.
  assign qcfg_write = cfg_valid_q && cfg_addr_q == 4'd0;
  assign start      = cfg_valid_q && cfg_addr_q == 4'd1;
  assign halt       = cfg_valid_q && cfg_addr_q == 4'd2;

  always_ff @(posedge clk_i) begin
    if (rst) begin
      queue_enable_q   <= 4'd0;
      forward_enable_q <= 4'd0;
      reader_only_q    <= 4'd0;
    end else if (qcfg_write) begin
      queue_enable_q   <= cfg_data_q[3:0];
      forward_enable_q <= cfg_data_q[7:4];
      reader_only_q    <= cfg_data_q[11:8];
    end
  end

  // Hold back the first credit until the fourth edge out of reset
  always_ff @(posedge clk_i) begin
    if (rst) begin
      startup_q <= 2'd0;
    end else if (startup_q != 2'd3) begin
      startup_q <= startup_q + 2'd1;
    end
  end

  assign credit_allowed = startup_q == 2'd3;

  // Gate the pipeline clock
  // The gate stays open through reset, so that the synchronous reset reaches
  // the gated registers, and opens for a START one cycle ahead of it.
  assign gate_enable = rst | !core_idle | start;

  bct_clock_gate u_clock_gate (
    .clk_i     (clk_i),
    .en_i      (gate_enable),
    .test_en_i (scan_en_i),
    .clk_o     (gated_clk)
  );

  // Fetch
  bct_core_fetch u_fetch (
    .clk_i         (clk_i),
    .gated_clk_i   (gated_clk),
    .rst_i         (rst),
    .start_i       (start),
    .start_pc_i    ({cfg_data_q[7:0], 2'b00}),
    .redirect_i    (redirect),
    .redirect_pc_i (redirect_pc),
    .stop_i        (stop),
    .imem_req_o    (imem_req_o),
    .imem_addr_o   (imem_addr_o),
    .imem_rdata_i  (imem_rdata_i),
    .valid_o       (fetch_valid),
    .inst_o        (fetch_inst),
    .pc_o          (fetch_pc),
    .pop_i         (fetch_pop)
  );

  // Pipeline
  bct_core_pipeline u_pipeline (
    .clk_i                (gated_clk),
    .free_clk_i           (clk_i),
    .rst_i                (rst),
    .core_id_i            (core_id_q),
    .start_i              (start),
    .halt_i               (halt),
    .queue_enable_i       (queue_enable_q),
    .forward_enable_i     (forward_enable_q),
    .fetch_valid_i        (fetch_valid),
    .fetch_inst_i         (fetch_inst),
    .fetch_pc_i           (fetch_pc),
    .fetch_pop_o          (fetch_pop),
    .redirect_o           (redirect),
    .redirect_pc_o        (redirect_pc),
    .stop_o               (stop),
    .inq_available_i      (inq_available),
    .inq_head_i           (inq_head),
    .inq_ex1_pop_o        (inq_ex1_pop),
    .inq_pop_o            (inq_pop),
    .outq_free_i          (outq_free),
    .outq_alloc_ptr_i     (outq_alloc_ptr),
    .outq_alloc_forward_o (outq_alloc_forward),
    .outq_forward_data_o  (outq_forward_data),
    .outq_alloc_own_o     (outq_alloc_own),
    .outq_wb_fill_o       (outq_wb_fill),
    .outq_wb_slot_o       (outq_wb_slot),
    .outq_wb_data_o       (outq_wb_data),
    .outq_late_fill_o     (outq_late_fill),
    .outq_late_slot_o     (outq_late_slot),
    .outq_late_data_o     (outq_late_data),
    .mem_req_o            (mem_req),
    .mem_write_o          (mem_write),
    .mem_addr_o           (mem_addr),
    .mem_be_o             (mem_be),
    .mem_wdata_o          (mem_wdata),
    .mem_rd_o             (mem_rd),
    .mem_to_queue_o       (mem_to_queue),
    .mem_queue_o          (mem_queue),
    .mem_slot_o           (mem_slot),
    .mem_size_o           (mem_size),
    .mem_unsigned_o       (mem_unsigned),
    .ex1_mem_o            (ex1_mem),
    .mem_credit_ge1_i     (mem_credit_ge1),
    .mem_credit_ge2_i     (mem_credit_ge2),
    .mem_busy_i           (mem_busy),
    .stores_pending_i     (stores_pending),
    .load_valid_i         (load_valid),
    .load_rd_i            (load_rd),
    .load_to_queue_i      (load_to_queue),
    .load_queue_i         (load_queue),
    .load_slot_i          (load_slot),
    .load_data_i          (load_data),
    .reader_fire_i        (reader_fire),
    .reader_active_o      (reader_active),
    .reader_addr_o        (reader_addr),
    .readers_enabled_o    (readers_enabled),
    .dsq_req_valid_o      (dsq_req_valid_o),
    .dsq_req_sqrt_o       (dsq_req_sqrt_o),
    .dsq_req_a_o          (dsq_req_a_o),
    .dsq_req_b_o          (dsq_req_b_o),
    .dsq_rsp_valid_i      (dsq_rsp_valid_i),
    .dsq_rsp_result_i     (dsq_rsp_result_i),
    .error_o              (core_error),
    .idle_o               (core_idle)
  );

  // Load-store unit
  bct_core_lsu u_lsu (
    .clk_i             (clk_i),
    .rst_i             (rst),
    .core_req_i        (mem_req),
    .core_write_i      (mem_write),
    .core_addr_i       (mem_addr),
    .core_be_i         (mem_be),
    .core_wdata_i      (mem_wdata),
    .core_rd_i         (mem_rd),
    .core_to_queue_i   (mem_to_queue),
    .core_queue_i      (mem_queue),
    .core_slot_i       (mem_slot),
    .core_size_i       (mem_size),
    .core_unsigned_i   (mem_unsigned),
    .ex1_mem_i         (ex1_mem),
    .readers_enabled_i (readers_enabled),
    .reader_active_i   (reader_active),
    .reader_room_i     (reader_room),
    .reader_addr_i     (reader_addr),
    .reader_fire_o     (reader_fire),
    .credit_ge1_o      (mem_credit_ge1),
    .credit_ge2_o      (mem_credit_ge2),
    .lsu_req_valid_o   (lsu_req_valid_o),
    .lsu_req_addr_o    (lsu_req_addr_o),
    .lsu_req_write_o   (lsu_req_write_o),
    .lsu_req_be_o      (lsu_req_be_o),
    .lsu_req_wdata_o   (lsu_req_wdata_o),
    .lsu_req_credit_i  (lsu_req_credit_i),
    .lsu_rsp_valid_i   (lsu_rsp_valid_i),
    .lsu_rsp_rdata_i   (lsu_rsp_rdata_i),
    .load_valid_o      (load_valid),
    .load_rd_o         (load_rd),
    .load_to_queue_o   (load_to_queue),
    .load_queue_o      (load_queue),
    .load_slot_o       (load_slot),
    .load_data_o       (load_data),
    .reader_valid_o    (reader_valid),
    .reader_data_o     (reader_data),
    .stores_pending_o  (stores_pending),
    .busy_o            (mem_busy)
  );

  // Queues
  for (genvar q = 0; q < 4; q++) begin : g_queue
    bct_core_inqueue u_inqueue (
      .clk_i            (clk_i),
      .rst_i            (rst),
      .clear_i          (qcfg_write),
      .enable_i         (queue_enable_q[q]),
      .credit_allowed_i (credit_allowed & !reader_only_q[q]),
      .link_valid_i     (qprev_valid_i[q]),
      .link_data_i      (qprev_data_i[32*q +: 32]),
      .link_credit_o    (qprev_credit_o[q]),
      .reader_active_i  (reader_active[q]),
      .reader_room_o    (reader_room[q]),
      .reader_reserve_i (reader_fire[q]),
      .reader_valid_i   (reader_valid[q]),
      .reader_data_i    (reader_data),
      .ex1_pop_i        (inq_ex1_pop[q]),
      .pop_i            (inq_pop[q]),
      .available_o      (inq_available[q]),
      .head_o           (inq_head[q])
    );

    bct_core_outqueue u_outqueue (
      .clk_i           (clk_i),
      .rst_i           (rst),
      .clear_i         (qcfg_write),
      .link_valid_o    (qnext_valid_o[q]),
      .link_data_o     (qnext_data_o[32*q +: 32]),
      .link_credit_i   (qnext_credit_i[q]),
      .free_o          (outq_free[q]),
      .alloc_ptr_o     (outq_alloc_ptr[q]),
      .alloc_forward_i (outq_alloc_forward[q]),
      .forward_data_i  (outq_forward_data[q]),
      .alloc_own_i     (outq_alloc_own[q]),
      .wb_fill_i       (outq_wb_fill[q]),
      .wb_slot_i       (outq_wb_slot),
      .wb_data_i       (outq_wb_data),
      .late_fill_i     (outq_late_fill[q]),
      .late_slot_i     (outq_late_slot),
      .late_data_i     (outq_late_data)
    );
  end

  // Register the status ports
  // Outbound words do not hold the running flag: they leave as credits
  // arrive, or the next topology write clears them, so that a core whose
  // receiver has stopped can still be seen as halted.
  always_ff @(posedge clk_i) begin
    if (rst) begin
      running_q <= 1'b0;
      error_q   <= 1'b0;
    end else begin
      running_q <= !core_idle;
      error_q   <= core_error;
    end
  end

  assign sts_running_o = running_q;
  assign sts_error_o   = error_q;

  // Tie off the scan chains, which are stitched after placement
  assign scan_out_o = 2'b00;

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_scan;
  assign unused_scan = ^{scan_in_i, cfg_data_i[31:12]};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
