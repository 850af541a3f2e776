// Crossbar between cores, streams and banks
module bct_xbar #(
  parameter int NUM_BANKS = 16
) (
  input  logic                       clk_i,
  input  logic                       rst_ni,

  input  logic [7:0]                 core_req_valid_i,
  input  logic [7:0][15:0]           core_req_addr_i,
  input  logic [7:0]                 core_req_write_i,
  input  logic [7:0][3:0]            core_req_be_i,
  input  logic [7:0][31:0]           core_req_wdata_i,
  output logic [7:0]                 core_req_credit_o,
  output logic [7:0]                 core_rsp_valid_o,
  output logic [7:0][31:0]           core_rsp_rdata_o,

  // With eight banks L1 holds 512 beats, and beat bit 9 goes unused.
  input  logic                       fdr_valid_i,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]                 fdr_beat_i,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]                 fdr_lanes_i,
  input  logic [127:0]               fdr_data_i,
  output logic [3:0]                 fdr_grant_o,

  input  logic                       drn_valid_i,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]                 drn_beat_i,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]                 drn_lanes_i,
  output logic [3:0]                 drn_grant_o,
  output logic [3:0]                 drn_rsp_valid_o,
  output logic [127:0]               drn_rsp_data_o,

  output logic [NUM_BANKS-1:0]       bank_req_o,
  output logic [NUM_BANKS-1:0]       bank_write_o,
  output logic [NUM_BANKS-1:0][3:0]  bank_be_o,
  output logic [NUM_BANKS-1:0][7:0]  bank_row_o,
  output logic [NUM_BANKS-1:0][31:0] bank_wdata_o,
  input  logic [NUM_BANKS-1:0][31:0] bank_rdata_i,
  output logic [NUM_BANKS/4-1:0]     bank_busy_o,

  output logic                       reg_valid_o,
  output logic                       reg_write_o,
  output logic [1:0]                 reg_index_o,
  output logic [31:0]                reg_wdata_o,
  input  logic [31:0]                reg_rdata_i,
  input  logic                       dsc_ready_i
);

  localparam int NumCores = 8;
  localparam int NumGroups = NUM_BANKS / 4;
  localparam int BankBits = $clog2(NUM_BANKS);
  localparam int GroupBits = $clog2(NumGroups);
  localparam int NumTargets = NUM_BANKS + 1;
  localparam int RegTarget = NUM_BANKS;
  localparam int IndexBits = $clog2(NumTargets);
  localparam int EntryWidth = 1 + 4 + 8 + 32;

  if (NUM_BANKS != 8 && NUM_BANKS != 16) begin : g_bad_size
    $error("NUM_BANKS must be 8 or 16");
  end

  // E1 request slice
  logic [NumCores-1:0]        slice_valid_q;
  logic [NumCores-1:0][15:0]  slice_addr_q;
  logic [NumCores-1:0]        slice_write_q;
  logic [NumCores-1:0][3:0]   slice_be_q;
  logic [NumCores-1:0][31:0]  slice_wdata_q;

  // FIFO push and head
  logic [NumCores-1:0][IndexBits-1:0]  push_index;
  logic [NumCores-1:0][7:0]            push_row;
  logic [NumCores-1:0][NumTargets-1:0] head_target;
  logic [NumCores-1:0][EntryWidth-1:0] head_data;
  logic [3:0]                          fdr_wait_q;
  logic [3:0]                          drn_wait_q;
  logic                                fdr_aged;
  logic                                drn_aged;
  logic [NumCores-1:0]                 head_aged;
  logic [NumCores-1:0]                 head_write;
  logic [NumCores-1:0][3:0]            head_be;
  logic [NumCores-1:0][7:0]            head_row;
  logic [NumCores-1:0][31:0]           head_wdata;
  logic [NumCores-1:0]                 head_partial;
  logic [NumCores-1:0]                 pop;

  // Bank arbitration
  logic [NUM_BANKS-1:0][NumCores-1:0] bank_core_req;
  logic [NUM_BANKS-1:0][NumCores-1:0] bank_core_gnt;
  logic [NUM_BANKS-1:0]               bank_fdr_req;
  logic [NUM_BANKS-1:0]               bank_drn_req;
  logic [NUM_BANKS-1:0]               bank_fdr_gnt;
  logic [NUM_BANKS-1:0]               bank_drn_gnt;
  logic [NUM_BANKS-1:0]               bank_busy;
  logic [NumGroups-1:0]               fdr_group;
  logic [NumGroups-1:0]               drn_group;
  logic [7:0]                         fdr_row;
  logic [7:0]                         drn_row;

  // Register arbitration
  logic [NumCores-1:0] reg_req;
  logic [NumCores-1:0] reg_gnt;

  // E3 to E5 return
  logic [NumCores-1:0][NumTargets-1:0] rsp_select_q;
  logic [NumCores-1:0]                 credit_q;
  logic [NumCores-1:0]                 credit_slice_q;
  logic [NumCores-1:0]                 rsp_valid_q;
  logic [NumCores-1:0][31:0]           rsp_data_q;
  logic [NumCores-1:0]                 rsp_slice_valid_q;
  logic [NumCores-1:0][31:0]           rsp_slice_data_q;
  logic [NumCores-1:0][NumTargets-1:0] load_gnt;
  logic [NumCores-1:0][31:0]           rsp_data;
  logic [3:0][NumGroups-1:0]           drn_select_q;
  logic [3:0]                          drn_valid_q;
  logic [3:0][31:0]                    drn_data_q;
  logic [3:0][31:0]                    drn_data;

  // Register the core requests beside the partitions
  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      slice_valid_q <= '0;
    end else begin
      slice_valid_q <= core_req_valid_i;
    end
  end

  always_ff @(posedge clk_i) begin
    slice_addr_q <= core_req_addr_i;
    slice_write_q <= core_req_write_i;
    slice_be_q <= core_req_be_i;
    slice_wdata_q <= core_req_wdata_i;
  end

  // Number the target before the FIFO
  // Cores send only L1 and cluster register addresses, so bit 14 alone picks
  // the register target. The register index rides in the row field.
  always_comb begin
    for (int c = 0; c < NumCores; c++) begin
      if (slice_addr_q[c][14]) begin
        push_index[c] = IndexBits'(RegTarget);
        push_row[c] = {6'd0, slice_addr_q[c][3:2]};
      end else begin
        push_index[c] = IndexBits'(slice_addr_q[c][BankBits+1:2]);
        push_row[c] = slice_addr_q[c][BankBits+9:BankBits+2];
      end
    end
  end

  // E2 request FIFOs at the bank array
  for (genvar c = 0; c < NumCores; c++) begin : g_core
    bct_xbar_fifo #(
      .TARGETS (NumTargets),
      .WIDTH   (EntryWidth),
      .DEPTH   (8)
    ) u_fifo (
      .clk_i         (clk_i),
      .rst_ni        (rst_ni),
      .push_i        (slice_valid_q[c]),
      .push_index_i  (push_index[c]),
      .push_data_i   ({slice_write_q[c], slice_be_q[c], push_row[c], slice_wdata_q[c]}),
      .pop_i         (pop[c]),
      .head_target_o (head_target[c]),
      .head_data_o   (head_data[c]),
      .head_aged_o   (head_aged[c])
    );

    assign head_write[c] = head_data[c][44];
    assign head_be[c] = head_data[c][43:40];
    assign head_row[c] = head_data[c][39:32];
    assign head_wdata[c] = head_data[c][31:0];
    assign head_partial[c] = head_write[c] & ~&head_be[c];
  end

  // Map the stream beats to bank groups and rows
  assign fdr_row = fdr_beat_i[GroupBits+7:GroupBits];
  assign drn_row = drn_beat_i[GroupBits+7:GroupBits];

  always_comb begin
    fdr_group = '0;
    drn_group = '0;
    fdr_group[fdr_beat_i[GroupBits-1:0]] = 1'b1;
    drn_group[drn_beat_i[GroupBits-1:0]] = 1'b1;
  end

  // Age the stream beats
  // A beat that has waited eight cycles for its lanes outranks aged cores.
  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      fdr_wait_q <= '0;
      drn_wait_q <= '0;
    end else begin
      if (!fdr_valid_i || (fdr_grant_o == fdr_lanes_i)) begin
        fdr_wait_q <= '0;
      end else if (!fdr_aged) begin
        fdr_wait_q <= fdr_wait_q + 4'd1;
      end
      if (!drn_valid_i || (drn_grant_o == drn_lanes_i)) begin
        drn_wait_q <= '0;
      end else if (!drn_aged) begin
        drn_wait_q <= drn_wait_q + 4'd1;
      end
    end
  end

  assign fdr_aged = fdr_wait_q[3];
  assign drn_aged = drn_wait_q[3];

  // Gather the requests of each bank
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int c = 0; c < NumCores; c++) begin
        bank_core_req[b][c] = head_target[c][b];
      end
      bank_fdr_req[b] = fdr_valid_i & fdr_lanes_i[b % 4] & fdr_group[b / 4];
      bank_drn_req[b] = drn_valid_i & drn_lanes_i[b % 4] & drn_group[b / 4];
    end
  end

  // Arbitrate each bank
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    bct_xbar_arbiter #(
      .NUM_CORES (NumCores)
    ) u_arbiter (
      .clk_i          (clk_i),
      .rst_ni         (rst_ni),
      .core_req_i     (bank_core_req[b]),
      .core_aged_i    (head_aged),
      .core_partial_i (head_partial),
      .fdr_req_i      (bank_fdr_req[b]),
      .fdr_aged_i     (fdr_aged),
      .drn_req_i      (bank_drn_req[b]),
      .drn_aged_i     (drn_aged),
      .core_gnt_o     (bank_core_gnt[b]),
      .fdr_gnt_o      (bank_fdr_gnt[b]),
      .drn_gnt_o      (bank_drn_gnt[b]),
      .busy_o         (bank_busy[b])
    );
  end

  always_comb begin
    for (int g = 0; g < NumGroups; g++) begin
      bank_busy_o[g] = |bank_busy[4*g +: 4];
    end
  end

  // Return the stream grants by lane
  always_comb begin
    fdr_grant_o = '0;
    drn_grant_o = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      fdr_grant_o[b % 4] = fdr_grant_o[b % 4] | bank_fdr_gnt[b];
      drn_grant_o[b % 4] = drn_grant_o[b % 4] | bank_drn_gnt[b];
    end
  end

  // Steer the granted request to each bank
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_req_o[b] = |bank_core_gnt[b] | bank_fdr_gnt[b] | bank_drn_gnt[b];
      bank_write_o[b] = bank_fdr_gnt[b];
      bank_be_o[b] = {4{bank_fdr_gnt[b]}};
      bank_row_o[b] = (fdr_row & {8{bank_fdr_gnt[b]}}) | (drn_row & {8{bank_drn_gnt[b]}});
      bank_wdata_o[b] = fdr_data_i[32*(b%4) +: 32] & {32{bank_fdr_gnt[b]}};
      for (int c = 0; c < NumCores; c++) begin
        bank_write_o[b] = bank_write_o[b] | (head_write[c] & bank_core_gnt[b][c]);
        bank_be_o[b] = bank_be_o[b] | (head_be[c] & {4{bank_core_gnt[b][c]}});
        bank_row_o[b] = bank_row_o[b] | (head_row[c] & {8{bank_core_gnt[b][c]}});
        bank_wdata_o[b] = bank_wdata_o[b] | (head_wdata[c] & {32{bank_core_gnt[b][c]}});
      end
    end
  end

  // Arbitrate the cluster registers
  // A DRAIN write waits at its head until the drain has a free slot.
  always_comb begin
    for (int c = 0; c < NumCores; c++) begin
      reg_req[c] = rst_ni & head_target[c][RegTarget] & ~(head_write[c] & (head_row[c][1:0] == 2'd0) & ~dsc_ready_i);
    end
  end

  bct_xbar_rr #(
    .N (NumCores)
  ) u_reg_arbiter (
    .clk_i  (clk_i),
    .rst_ni (rst_ni),
    .req_i  (reg_req),
    .gnt_o  (reg_gnt)
  );

  always_comb begin
    reg_valid_o = |reg_gnt;
    reg_write_o = 1'b0;
    reg_index_o = '0;
    reg_wdata_o = '0;
    for (int c = 0; c < NumCores; c++) begin
      reg_write_o = reg_write_o | (head_write[c] & reg_gnt[c]);
      reg_index_o = reg_index_o | (head_row[c][1:0] & {2{reg_gnt[c]}});
      reg_wdata_o = reg_wdata_o | (head_wdata[c] & {32{reg_gnt[c]}});
    end
  end

  // Pop every granted head
  always_comb begin
    for (int c = 0; c < NumCores; c++) begin
      pop[c] = reg_gnt[c];
      for (int b = 0; b < NUM_BANKS; b++) begin
        pop[c] = pop[c] | bank_core_gnt[b][c];
      end
      load_gnt[c] = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        load_gnt[c][b] = bank_core_gnt[b][c] & ~head_write[c];
      end
      load_gnt[c][RegTarget] = reg_gnt[c] & ~head_write[c];
    end
  end

  // E3: note the source of every load and return a credit
  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      rsp_select_q <= '0;
      credit_q <= '0;
      drn_select_q <= '0;
    end else begin
      rsp_select_q <= load_gnt;
      credit_q <= pop;
      for (int b = 0; b < NUM_BANKS; b++) begin
        drn_select_q[b % 4][b / 4] <= bank_drn_gnt[b];
      end
    end
  end

  // Select the load data
  always_comb begin
    for (int c = 0; c < NumCores; c++) begin
      rsp_data[c] = reg_rdata_i & {32{rsp_select_q[c][RegTarget]}};
      for (int b = 0; b < NUM_BANKS; b++) begin
        rsp_data[c] = rsp_data[c] | (bank_rdata_i[b] & {32{rsp_select_q[c][b]}});
      end
    end
    for (int l = 0; l < 4; l++) begin
      drn_data[l] = '0;
      for (int g = 0; g < NumGroups; g++) begin
        drn_data[l] = drn_data[l] | (bank_rdata_i[4*g+l] & {32{drn_select_q[l][g]}});
      end
    end
  end

  // E4 response registers at the bank array
  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      rsp_valid_q <= '0;
      credit_slice_q <= '0;
      drn_valid_q <= '0;
    end else begin
      for (int c = 0; c < NumCores; c++) begin
        rsp_valid_q[c] <= |rsp_select_q[c];
      end
      credit_slice_q <= credit_q;
      for (int l = 0; l < 4; l++) begin
        drn_valid_q[l] <= |drn_select_q[l];
      end
    end
  end

  always_ff @(posedge clk_i) begin
    rsp_data_q <= rsp_data;
    drn_data_q <= drn_data;
  end

  // E5 response slice beside the partitions
  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      rsp_slice_valid_q <= '0;
    end else begin
      rsp_slice_valid_q <= rsp_valid_q;
    end
  end

  always_ff @(posedge clk_i) begin
    rsp_slice_data_q <= rsp_data_q;
  end

  assign core_req_credit_o = credit_slice_q;
  assign core_rsp_valid_o = rsp_slice_valid_q;
  assign core_rsp_rdata_o = rsp_slice_data_q;
  assign drn_rsp_valid_o = drn_valid_q;
  assign drn_rsp_data_o = drn_data_q;

endmodule
