// Cluster top level
module bct_cluster #(
  parameter int NUM_BANKS = 16
) (
  input  logic         clk_i,
  input  logic         rst_ni,
  input  logic         scan_en_i,
  input  logic [15:0]  scan_in_i,
  output logic [15:0]  scan_out_o,

  input  logic [127:0] smp_data_i,
  input  logic         smp_valid_i,
  output logic         smp_ready_o,

  output logic [127:0] res_data_o,
  output logic         res_valid_o,
  input  logic         res_ready_i
);

  localparam int NumGroups = NUM_BANKS / 4;

  // Region resets
  logic [7:0]           core_rst_n;
  logic                 feeder_rst_n;
  logic                 decoder_rst_n;
  logic                 drain_rst_n;
  logic                 qlink_rst_n;
  logic [1:0]           divsqrt_rst_n;
  logic                 xbar_rst_n;
  logic [NumGroups-1:0] bank_rst_n;
  logic [NumGroups-1:0] bank_clk;
  logic [NumGroups-1:0] bank_busy;

  // Partition control and fetch
  logic [7:0]           cfg_valid;
  logic [3:0]           cfg_addr;
  logic [7:0][31:0]     cfg_data;
  logic [7:0]           running;
  logic [7:0]           error;
  logic [7:0]           imem_req;
  logic [7:0][7:0]      imem_addr;
  logic [7:0][31:0]     imem_rdata;
  logic [7:0]           prog_we;
  logic [7:0]           prog_addr;
  logic [31:0]          prog_data;

  // Partition load and store
  logic [7:0]           lsu_req_valid;
  logic [7:0][15:0]     lsu_req_addr;
  logic [7:0]           lsu_req_write;
  logic [7:0][3:0]      lsu_req_be;
  logic [7:0][31:0]     lsu_req_wdata;
  logic [7:0]           lsu_req_credit;
  logic [7:0]           lsu_rsp_valid;
  logic [7:0][31:0]     lsu_rsp_rdata;

  // Divide and square root
  logic [7:0]           dsq_req_valid;
  logic [7:0]           dsq_req_sqrt;
  logic [7:0][31:0]     dsq_req_a;
  logic [7:0][31:0]     dsq_req_b;
  logic [7:0]           dsq_rsp_valid;
  logic [1:0][31:0]     dsq_rsp_result;

  // Queue links
  logic [7:0][3:0]      qnext_valid;
  logic [7:0][127:0]    qnext_data;
  logic [7:0][3:0]      qnext_credit;
  logic [7:0][3:0]      qprev_valid;
  logic [7:0][127:0]    qprev_data;
  logic [7:0][3:0]      qprev_credit;
  logic                 topo_valid;
  logic                 topo_two_rings;

  // Scan outputs of the partitions
  // The chains are stitched after placement, so these stay open here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0][1:0]      core_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  // Feeder, decoder and drain
  logic                 fdr_valid;
  logic [9:0]           fdr_beat;
  logic [3:0]           fdr_lanes;
  logic [127:0]         fdr_data;
  logic [3:0]           fdr_grant;
  logic                 cmd_valid;
  logic                 cmd_first;
  logic [127:0]         cmd_data;
  logic                 cmd_ready;
  logic [31:0]          rejects;
  logic [31:0]          accepts;
  logic                 pkt_dsc_valid;
  logic                 pkt_dsc_status;
  logic [9:0]           pkt_dsc_first;
  logic [10:0]          pkt_dsc_count;
  logic                 pkt_dsc_ready;
  logic                 core_dsc_valid;
  logic [9:0]           core_dsc_first;
  logic [10:0]          core_dsc_count;
  logic                 core_dsc_ready;
  logic [2:0]           free_slots;
  logic [31:0]          beats_done;
  logic                 drn_valid;
  logic [9:0]           drn_beat;
  logic [3:0]           drn_lanes;
  logic [3:0]           drn_grant;
  logic [3:0]           drn_rsp_valid;
  logic [127:0]         drn_rsp_data;

  // Banks
  logic [NUM_BANKS-1:0]       bank_req;
  logic [NUM_BANKS-1:0]       bank_write;
  logic [NUM_BANKS-1:0][3:0]  bank_be;
  logic [NUM_BANKS-1:0][7:0]  bank_row;
  logic [NUM_BANKS-1:0][31:0] bank_wdata;
  logic [NUM_BANKS-1:0][31:0] bank_rdata;

  // Cluster registers
  logic                 reg_valid;
  logic                 reg_write;
  logic [1:0]           reg_index;
  logic [31:0]          reg_wdata;
  logic [31:0]          reg_rdata;

  assign scan_out_o = '0;

  // Scan-in registers
  // Each chain enters through a plain register beside its pin, ahead of the
  // partition's chain. It has no reset, because its input already is the
  // chain and it feeds nothing but the partition's scan input.
  logic [15:0]          scan_in_q;

  always_ff @(posedge clk_i) begin
    scan_in_q <= scan_in_i;
  end

  // Reset, cluster registers and bank clocks
  bct_ctrl #(
    .NUM_GROUPS (NumGroups)
  ) u_ctrl (
    .clk_i          (clk_i),
    .rst_ni         (rst_ni),
    .scan_en_i      (scan_en_i),
    .rst_core_no    (core_rst_n),
    .rst_feeder_no  (feeder_rst_n),
    .rst_decoder_no (decoder_rst_n),
    .rst_drain_no   (drain_rst_n),
    .rst_qlink_no   (qlink_rst_n),
    .rst_divsqrt_no (divsqrt_rst_n),
    .rst_xbar_no    (xbar_rst_n),
    .rst_bank_no    (bank_rst_n),
    .bank_busy_i    (bank_busy),
    .bank_clk_o     (bank_clk),
    .reg_valid_i    (reg_valid),
    .reg_write_i    (reg_write),
    .reg_index_i    (reg_index),
    .reg_wdata_i    (reg_wdata),
    .reg_rdata_o    (reg_rdata),
    .dsc_valid_o    (core_dsc_valid),
    .dsc_first_o    (core_dsc_first),
    .dsc_count_o    (core_dsc_count),
    .running_i      (running),
    .error_i        (error),
    .free_slots_i   (free_slots),
    .beats_done_i   (beats_done),
    .rejects_i      (rejects)
  );

  // Core complexes

  bct_complex u_core0 (
    .clk_i            (clk_i),
    .rst_ni           (core_rst_n[0]),
    .scan_en_i        (scan_en_i),
    .scan_in_i        (scan_in_q[2*0 +: 2]),
    .scan_out_o       (core_scan_out[0]),
    .core_id_i        (3'd0),
    .cfg_valid_i      (cfg_valid[0]),
    .cfg_addr_i       (cfg_addr),
    .cfg_data_i       (cfg_data[0]),
    .sts_running_o    (running[0]),
    .sts_error_o      (error[0]),
    .imem_req_o       (imem_req[0]),
    .imem_addr_o      (imem_addr[0]),
    .imem_rdata_i     (imem_rdata[0]),
    .lsu_req_valid_o  (lsu_req_valid[0]),
    .lsu_req_addr_o   (lsu_req_addr[0]),
    .lsu_req_write_o  (lsu_req_write[0]),
    .lsu_req_be_o     (lsu_req_be[0]),
    .lsu_req_wdata_o  (lsu_req_wdata[0]),
    .lsu_req_credit_i (lsu_req_credit[0]),
    .lsu_rsp_valid_i  (lsu_rsp_valid[0]),
    .lsu_rsp_rdata_i  (lsu_rsp_rdata[0]),
    .dsq_req_valid_o  (dsq_req_valid[0]),
    .dsq_req_sqrt_o   (dsq_req_sqrt[0]),
    .dsq_req_a_o      (dsq_req_a[0]),
    .dsq_req_b_o      (dsq_req_b[0]),
    .dsq_rsp_valid_i  (dsq_rsp_valid[0]),
    .dsq_rsp_result_i (dsq_rsp_result[0]),
    .qnext_valid_o    (qnext_valid[0]),
    .qnext_data_o     (qnext_data[0]),
    .qnext_credit_i   (qnext_credit[0]),
    .qprev_valid_i    (qprev_valid[0]),
    .qprev_data_i     (qprev_data[0]),
    .qprev_credit_o   (qprev_credit[0])
  );

  bct_complex u_core1 (
    .clk_i            (clk_i),
    .rst_ni           (core_rst_n[1]),
    .scan_en_i        (scan_en_i),
    .scan_in_i        (scan_in_q[2*1 +: 2]),
    .scan_out_o       (core_scan_out[1]),
    .core_id_i        (3'd1),
    .cfg_valid_i      (cfg_valid[1]),
    .cfg_addr_i       (cfg_addr),
    .cfg_data_i       (cfg_data[1]),
    .sts_running_o    (running[1]),
    .sts_error_o      (error[1]),
    .imem_req_o       (imem_req[1]),
    .imem_addr_o      (imem_addr[1]),
    .imem_rdata_i     (imem_rdata[1]),
    .lsu_req_valid_o  (lsu_req_valid[1]),
    .lsu_req_addr_o   (lsu_req_addr[1]),
    .lsu_req_write_o  (lsu_req_write[1]),
    .lsu_req_be_o     (lsu_req_be[1]),
    .lsu_req_wdata_o  (lsu_req_wdata[1]),
    .lsu_req_credit_i (lsu_req_credit[1]),
    .lsu_rsp_valid_i  (lsu_rsp_valid[1]),
    .lsu_rsp_rdata_i  (lsu_rsp_rdata[1]),
    .dsq_req_valid_o  (dsq_req_valid[1]),
    .dsq_req_sqrt_o   (dsq_req_sqrt[1]),
    .dsq_req_a_o      (dsq_req_a[1]),
    .dsq_req_b_o      (dsq_req_b[1]),
    .dsq_rsp_valid_i  (dsq_rsp_valid[1]),
    .dsq_rsp_result_i (dsq_rsp_result[0]),
    .qnext_valid_o    (qnext_valid[1]),
    .qnext_data_o     (qnext_data[1]),
    .qnext_credit_i   (qnext_credit[1]),
    .qprev_valid_i    (qprev_valid[1]),
    .qprev_data_i     (qprev_data[1]),
    .qprev_credit_o   (qprev_credit[1])
  );

  bct_complex u_core2 (
    .clk_i            (clk_i),
    .rst_ni           (core_rst_n[2]),
    .scan_en_i        (scan_en_i),
    .scan_in_i        (scan_in_q[2*2 +: 2]),
    .scan_out_o       (core_scan_out[2]),
    .core_id_i        (3'd2),
    .cfg_valid_i      (cfg_valid[2]),
    .cfg_addr_i       (cfg_addr),
    .cfg_data_i       (cfg_data[2]),
    .sts_running_o    (running[2]),
    .sts_error_o      (error[2]),
    .imem_req_o       (imem_req[2]),
    .imem_addr_o      (imem_addr[2]),
    .imem_rdata_i     (imem_rdata[2]),
    .lsu_req_valid_o  (lsu_req_valid[2]),
    .lsu_req_addr_o   (lsu_req_addr[2]),
    .lsu_req_write_o  (lsu_req_write[2]),
    .lsu_req_be_o     (lsu_req_be[2]),
    .lsu_req_wdata_o  (lsu_req_wdata[2]),
    .lsu_req_credit_i (lsu_req_credit[2]),
    .lsu_rsp_valid_i  (lsu_rsp_valid[2]),
    .lsu_rsp_rdata_i  (lsu_rsp_rdata[2]),
    .dsq_req_valid_o  (dsq_req_valid[2]),
    .dsq_req_sqrt_o   (dsq_req_sqrt[2]),
    .dsq_req_a_o      (dsq_req_a[2]),
    .dsq_req_b_o      (dsq_req_b[2]),
    .dsq_rsp_valid_i  (dsq_rsp_valid[2]),
    .dsq_rsp_result_i (dsq_rsp_result[0]),
    .qnext_valid_o    (qnext_valid[2]),
    .qnext_data_o     (qnext_data[2]),
    .qnext_credit_i   (qnext_credit[2]),
    .qprev_valid_i    (qprev_valid[2]),
    .qprev_data_i     (qprev_data[2]),
    .qprev_credit_o   (qprev_credit[2])
  );

  bct_complex u_core3 (
    .clk_i            (clk_i),
    .rst_ni           (core_rst_n[3]),
    .scan_en_i        (scan_en_i),
    .scan_in_i        (scan_in_q[2*3 +: 2]),
    .scan_out_o       (core_scan_out[3]),
    .core_id_i        (3'd3),
    .cfg_valid_i      (cfg_valid[3]),
    .cfg_addr_i       (cfg_addr),
    .cfg_data_i       (cfg_data[3]),
    .sts_running_o    (running[3]),
    .sts_error_o      (error[3]),
    .imem_req_o       (imem_req[3]),
    .imem_addr_o      (imem_addr[3]),
    .imem_rdata_i     (imem_rdata[3]),
    .lsu_req_valid_o  (lsu_req_valid[3]),
    .lsu_req_addr_o   (lsu_req_addr[3]),
    .lsu_req_write_o  (lsu_req_write[3]),
    .lsu_req_be_o     (lsu_req_be[3]),
    .lsu_req_wdata_o  (lsu_req_wdata[3]),
    .lsu_req_credit_i (lsu_req_credit[3]),
    .lsu_rsp_valid_i  (lsu_rsp_valid[3]),
    .lsu_rsp_rdata_i  (lsu_rsp_rdata[3]),
    .dsq_req_valid_o  (dsq_req_valid[3]),
    .dsq_req_sqrt_o   (dsq_req_sqrt[3]),
    .dsq_req_a_o      (dsq_req_a[3]),
    .dsq_req_b_o      (dsq_req_b[3]),
    .dsq_rsp_valid_i  (dsq_rsp_valid[3]),
    .dsq_rsp_result_i (dsq_rsp_result[0]),
    .qnext_valid_o    (qnext_valid[3]),
    .qnext_data_o     (qnext_data[3]),
    .qnext_credit_i   (qnext_credit[3]),
    .qprev_valid_i    (qprev_valid[3]),
    .qprev_data_i     (qprev_data[3]),
    .qprev_credit_o   (qprev_credit[3])
  );

  bct_complex u_core4 (
    .clk_i            (clk_i),
    .rst_ni           (core_rst_n[4]),
    .scan_en_i        (scan_en_i),
    .scan_in_i        (scan_in_q[2*4 +: 2]),
    .scan_out_o       (core_scan_out[4]),
    .core_id_i        (3'd4),
    .cfg_valid_i      (cfg_valid[4]),
    .cfg_addr_i       (cfg_addr),
    .cfg_data_i       (cfg_data[4]),
    .sts_running_o    (running[4]),
    .sts_error_o      (error[4]),
    .imem_req_o       (imem_req[4]),
    .imem_addr_o      (imem_addr[4]),
    .imem_rdata_i     (imem_rdata[4]),
    .lsu_req_valid_o  (lsu_req_valid[4]),
    .lsu_req_addr_o   (lsu_req_addr[4]),
    .lsu_req_write_o  (lsu_req_write[4]),
    .lsu_req_be_o     (lsu_req_be[4]),
    .lsu_req_wdata_o  (lsu_req_wdata[4]),
    .lsu_req_credit_i (lsu_req_credit[4]),
    .lsu_rsp_valid_i  (lsu_rsp_valid[4]),
    .lsu_rsp_rdata_i  (lsu_rsp_rdata[4]),
    .dsq_req_valid_o  (dsq_req_valid[4]),
    .dsq_req_sqrt_o   (dsq_req_sqrt[4]),
    .dsq_req_a_o      (dsq_req_a[4]),
    .dsq_req_b_o      (dsq_req_b[4]),
    .dsq_rsp_valid_i  (dsq_rsp_valid[4]),
    .dsq_rsp_result_i (dsq_rsp_result[1]),
    .qnext_valid_o    (qnext_valid[4]),
    .qnext_data_o     (qnext_data[4]),
    .qnext_credit_i   (qnext_credit[4]),
    .qprev_valid_i    (qprev_valid[4]),
    .qprev_data_i     (qprev_data[4]),
    .qprev_credit_o   (qprev_credit[4])
  );

  bct_complex u_core5 (
    .clk_i            (clk_i),
    .rst_ni           (core_rst_n[5]),
    .scan_en_i        (scan_en_i),
    .scan_in_i        (scan_in_q[2*5 +: 2]),
    .scan_out_o       (core_scan_out[5]),
    .core_id_i        (3'd5),
    .cfg_valid_i      (cfg_valid[5]),
    .cfg_addr_i       (cfg_addr),
    .cfg_data_i       (cfg_data[5]),
    .sts_running_o    (running[5]),
    .sts_error_o      (error[5]),
    .imem_req_o       (imem_req[5]),
    .imem_addr_o      (imem_addr[5]),
    .imem_rdata_i     (imem_rdata[5]),
    .lsu_req_valid_o  (lsu_req_valid[5]),
    .lsu_req_addr_o   (lsu_req_addr[5]),
    .lsu_req_write_o  (lsu_req_write[5]),
    .lsu_req_be_o     (lsu_req_be[5]),
    .lsu_req_wdata_o  (lsu_req_wdata[5]),
    .lsu_req_credit_i (lsu_req_credit[5]),
    .lsu_rsp_valid_i  (lsu_rsp_valid[5]),
    .lsu_rsp_rdata_i  (lsu_rsp_rdata[5]),
    .dsq_req_valid_o  (dsq_req_valid[5]),
    .dsq_req_sqrt_o   (dsq_req_sqrt[5]),
    .dsq_req_a_o      (dsq_req_a[5]),
    .dsq_req_b_o      (dsq_req_b[5]),
    .dsq_rsp_valid_i  (dsq_rsp_valid[5]),
    .dsq_rsp_result_i (dsq_rsp_result[1]),
    .qnext_valid_o    (qnext_valid[5]),
    .qnext_data_o     (qnext_data[5]),
    .qnext_credit_i   (qnext_credit[5]),
    .qprev_valid_i    (qprev_valid[5]),
    .qprev_data_i     (qprev_data[5]),
    .qprev_credit_o   (qprev_credit[5])
  );

  bct_complex u_core6 (
    .clk_i            (clk_i),
    .rst_ni           (core_rst_n[6]),
    .scan_en_i        (scan_en_i),
    .scan_in_i        (scan_in_q[2*6 +: 2]),
    .scan_out_o       (core_scan_out[6]),
    .core_id_i        (3'd6),
    .cfg_valid_i      (cfg_valid[6]),
    .cfg_addr_i       (cfg_addr),
    .cfg_data_i       (cfg_data[6]),
    .sts_running_o    (running[6]),
    .sts_error_o      (error[6]),
    .imem_req_o       (imem_req[6]),
    .imem_addr_o      (imem_addr[6]),
    .imem_rdata_i     (imem_rdata[6]),
    .lsu_req_valid_o  (lsu_req_valid[6]),
    .lsu_req_addr_o   (lsu_req_addr[6]),
    .lsu_req_write_o  (lsu_req_write[6]),
    .lsu_req_be_o     (lsu_req_be[6]),
    .lsu_req_wdata_o  (lsu_req_wdata[6]),
    .lsu_req_credit_i (lsu_req_credit[6]),
    .lsu_rsp_valid_i  (lsu_rsp_valid[6]),
    .lsu_rsp_rdata_i  (lsu_rsp_rdata[6]),
    .dsq_req_valid_o  (dsq_req_valid[6]),
    .dsq_req_sqrt_o   (dsq_req_sqrt[6]),
    .dsq_req_a_o      (dsq_req_a[6]),
    .dsq_req_b_o      (dsq_req_b[6]),
    .dsq_rsp_valid_i  (dsq_rsp_valid[6]),
    .dsq_rsp_result_i (dsq_rsp_result[1]),
    .qnext_valid_o    (qnext_valid[6]),
    .qnext_data_o     (qnext_data[6]),
    .qnext_credit_i   (qnext_credit[6]),
    .qprev_valid_i    (qprev_valid[6]),
    .qprev_data_i     (qprev_data[6]),
    .qprev_credit_o   (qprev_credit[6])
  );

  bct_complex u_core7 (
    .clk_i            (clk_i),
    .rst_ni           (core_rst_n[7]),
    .scan_en_i        (scan_en_i),
    .scan_in_i        (scan_in_q[2*7 +: 2]),
    .scan_out_o       (core_scan_out[7]),
    .core_id_i        (3'd7),
    .cfg_valid_i      (cfg_valid[7]),
    .cfg_addr_i       (cfg_addr),
    .cfg_data_i       (cfg_data[7]),
    .sts_running_o    (running[7]),
    .sts_error_o      (error[7]),
    .imem_req_o       (imem_req[7]),
    .imem_addr_o      (imem_addr[7]),
    .imem_rdata_i     (imem_rdata[7]),
    .lsu_req_valid_o  (lsu_req_valid[7]),
    .lsu_req_addr_o   (lsu_req_addr[7]),
    .lsu_req_write_o  (lsu_req_write[7]),
    .lsu_req_be_o     (lsu_req_be[7]),
    .lsu_req_wdata_o  (lsu_req_wdata[7]),
    .lsu_req_credit_i (lsu_req_credit[7]),
    .lsu_rsp_valid_i  (lsu_rsp_valid[7]),
    .lsu_rsp_rdata_i  (lsu_rsp_rdata[7]),
    .dsq_req_valid_o  (dsq_req_valid[7]),
    .dsq_req_sqrt_o   (dsq_req_sqrt[7]),
    .dsq_req_a_o      (dsq_req_a[7]),
    .dsq_req_b_o      (dsq_req_b[7]),
    .dsq_rsp_valid_i  (dsq_rsp_valid[7]),
    .dsq_rsp_result_i (dsq_rsp_result[1]),
    .qnext_valid_o    (qnext_valid[7]),
    .qnext_data_o     (qnext_data[7]),
    .qnext_credit_i   (qnext_credit[7]),
    .qprev_valid_i    (qprev_valid[7]),
    .qprev_data_i     (qprev_data[7]),
    .qprev_credit_o   (qprev_credit[7])
  );

  // Queue ring inside each quad
  for (genvar c = 1; c < 8; c++) begin : g_ring
    if (c != 4) begin : g_link
      assign qprev_valid[c] = qnext_valid[c-1];
      assign qprev_data[c] = qnext_data[c-1];
      assign qnext_credit[c-1] = qprev_credit[c];
    end
  end

  // Links between the quads
  bct_qlink u_qlink (
    .clk_i            (clk_i),
    .rst_ni           (qlink_rst_n),
    .topo_valid_i     (topo_valid),
    .topo_two_rings_i (topo_two_rings),
    .c3_valid_i       (qnext_valid[3]),
    .c3_data_i        (qnext_data[3]),
    .c3_credit_o      (qnext_credit[3]),
    .c7_valid_i       (qnext_valid[7]),
    .c7_data_i        (qnext_data[7]),
    .c7_credit_o      (qnext_credit[7]),
    .c0_valid_o       (qprev_valid[0]),
    .c0_data_o        (qprev_data[0]),
    .c0_credit_i      (qprev_credit[0]),
    .c4_valid_o       (qprev_valid[4]),
    .c4_data_o        (qprev_data[4]),
    .c4_credit_i      (qprev_credit[4])
  );

  // Divide and square root, one per quad
  bct_divsqrt u_divsqrt0 (
    .clk_i        (clk_i),
    .rst_ni       (divsqrt_rst_n[0]),
    .req_valid_i  (dsq_req_valid[3:0]),
    .req_sqrt_i   (dsq_req_sqrt[3:0]),
    .req_a_i      (dsq_req_a[3:0]),
    .req_b_i      (dsq_req_b[3:0]),
    .rsp_valid_o  (dsq_rsp_valid[3:0]),
    .rsp_result_o (dsq_rsp_result[0])
  );

  bct_divsqrt u_divsqrt1 (
    .clk_i        (clk_i),
    .rst_ni       (divsqrt_rst_n[1]),
    .req_valid_i  (dsq_req_valid[7:4]),
    .req_sqrt_i   (dsq_req_sqrt[7:4]),
    .req_a_i      (dsq_req_a[7:4]),
    .req_b_i      (dsq_req_b[7:4]),
    .rsp_valid_o  (dsq_rsp_valid[7:4]),
    .rsp_result_o (dsq_rsp_result[1])
  );

  // Sample stream
  bct_feeder u_feeder (
    .clk_i       (clk_i),
    .rst_ni      (feeder_rst_n),
    .smp_data_i  (smp_data_i),
    .smp_valid_i (smp_valid_i),
    .smp_ready_o (smp_ready_o),
    .fdr_valid_o (fdr_valid),
    .fdr_beat_o  (fdr_beat),
    .fdr_lanes_o (fdr_lanes),
    .fdr_data_o  (fdr_data),
    .fdr_grant_i (fdr_grant),
    .cmd_valid_o (cmd_valid),
    .cmd_first_o (cmd_first),
    .cmd_data_o  (cmd_data),
    .cmd_ready_i (cmd_ready),
    .rejects_o   (rejects),
    .accepts_o   (accepts)
  );

  // Configuration packets
  bct_cfg_decoder u_cfg_decoder (
    .clk_i            (clk_i),
    .rst_ni           (decoder_rst_n),
    .cmd_valid_i      (cmd_valid),
    .cmd_first_i      (cmd_first),
    .cmd_data_i       (cmd_data),
    .cmd_ready_o      (cmd_ready),
    .prog_we_o        (prog_we),
    .prog_addr_o      (prog_addr),
    .prog_data_o      (prog_data),
    .cfg_valid_o      (cfg_valid),
    .cfg_addr_o       (cfg_addr),
    .cfg_data_o       (cfg_data),
    .running_i        (running),
    .topo_valid_o     (topo_valid),
    .topo_two_rings_o (topo_two_rings),
    .error_i          (error),
    .dsc_valid_o      (pkt_dsc_valid),
    .dsc_status_o     (pkt_dsc_status),
    .dsc_first_o      (pkt_dsc_first),
    .dsc_count_o      (pkt_dsc_count),
    .dsc_ready_i      (pkt_dsc_ready)
  );

  // Result stream
  bct_drain u_drain (
    .clk_i            (clk_i),
    .rst_ni           (drain_rst_n),
    .core_dsc_valid_i (core_dsc_valid),
    .core_dsc_first_i (core_dsc_first),
    .core_dsc_count_i (core_dsc_count),
    .core_dsc_ready_o (core_dsc_ready),
    .pkt_dsc_valid_i  (pkt_dsc_valid),
    .pkt_dsc_status_i (pkt_dsc_status),
    .pkt_dsc_first_i  (pkt_dsc_first),
    .pkt_dsc_count_i  (pkt_dsc_count),
    .pkt_dsc_ready_o  (pkt_dsc_ready),
    .free_slots_o     (free_slots),
    .beats_done_o     (beats_done),
    .running_i        (running),
    .error_i          (error),
    .rejects_i        (rejects),
    .accepts_i        (accepts),
    .drn_valid_o      (drn_valid),
    .drn_beat_o       (drn_beat),
    .drn_lanes_o      (drn_lanes),
    .drn_grant_i      (drn_grant),
    .drn_rsp_valid_i  (drn_rsp_valid),
    .drn_rsp_data_i   (drn_rsp_data),
    .res_data_o       (res_data_o),
    .res_valid_o      (res_valid_o),
    .res_ready_i      (res_ready_i)
  );

  // Crossbar
  bct_xbar #(
    .NUM_BANKS (NUM_BANKS)
  ) u_xbar (
    .clk_i             (clk_i),
    .rst_ni            (xbar_rst_n),
    .core_req_valid_i  (lsu_req_valid),
    .core_req_addr_i   (lsu_req_addr),
    .core_req_write_i  (lsu_req_write),
    .core_req_be_i     (lsu_req_be),
    .core_req_wdata_i  (lsu_req_wdata),
    .core_req_credit_o (lsu_req_credit),
    .core_rsp_valid_o  (lsu_rsp_valid),
    .core_rsp_rdata_o  (lsu_rsp_rdata),
    .fdr_valid_i       (fdr_valid),
    .fdr_beat_i        (fdr_beat),
    .fdr_lanes_i       (fdr_lanes),
    .fdr_data_i        (fdr_data),
    .fdr_grant_o       (fdr_grant),
    .drn_valid_i       (drn_valid),
    .drn_beat_i        (drn_beat),
    .drn_lanes_i       (drn_lanes),
    .drn_grant_o       (drn_grant),
    .drn_rsp_valid_o   (drn_rsp_valid),
    .drn_rsp_data_o    (drn_rsp_data),
    .bank_req_o        (bank_req),
    .bank_write_o      (bank_write),
    .bank_be_o         (bank_be),
    .bank_row_o        (bank_row),
    .bank_wdata_o      (bank_wdata),
    .bank_rdata_i      (bank_rdata),
    .bank_busy_o       (bank_busy),
    .reg_valid_o       (reg_valid),
    .reg_write_o       (reg_write),
    .reg_index_o       (reg_index),
    .reg_wdata_o       (reg_wdata),
    .reg_rdata_i       (reg_rdata),
    .dsc_ready_i       (core_dsc_ready)
  );

  // Shared L1 banks, one clock gate for each group of four
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    bct_bank u_bank (
      .clk_i   (bank_clk[b / 4]),
      .rst_ni  (bank_rst_n[b / 4]),
      .req_i   (bank_req[b]),
      .write_i (bank_write[b]),
      .be_i    (bank_be[b]),
      .row_i   (bank_row[b]),
      .wdata_i (bank_wdata[b]),
      .rdata_o (bank_rdata[b])
    );
  end

  // Instruction memories
  for (genvar c = 0; c < 8; c++) begin : g_imem
    bct_imem u_imem (
      .clk_i         (clk_i),
      .fetch_req_i   (imem_req[c]),
      .fetch_addr_i  (imem_addr[c]),
      .fetch_rdata_o (imem_rdata[c]),
      .prog_we_i     (prog_we[c]),
      .prog_addr_i   (prog_addr),
      .prog_data_i   (prog_data)
    );
  end

endmodule
