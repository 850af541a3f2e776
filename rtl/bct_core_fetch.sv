// Instruction fetch and fetch buffer
module bct_core_fetch (
  input  logic        clk_i,
  input  logic        gated_clk_i,
  input  logic        rst_i,

  input  logic        start_i,
  input  logic [9:0]  start_pc_i,
  input  logic        redirect_i,
  input  logic [9:0]  redirect_pc_i,
  input  logic        stop_i,

  output logic        imem_req_o,
  output logic [7:0]  imem_addr_o,
  input  logic [31:0] imem_rdata_i,

  output logic        valid_o,
  output logic [31:0] inst_o,
  output logic [9:0]  pc_o,
  input  logic        pop_i
);

  logic [9:0]  pc_q;
  logic        req_q;
  logic        fetching_q;

  logic        arriving_q;
  logic [7:0]  arriving_pc_q;
  logic [31:0] inst_q [4];
  logic [7:0]  inst_pc_q [4];
  logic [1:0]  write_ptr_q;
  logic [3:0]  read_onehot_q;
  logic [2:0]  count_q;

  logic        flush;
  logic        room;
  logic [2:0]  pending;

  assign flush = start_i | redirect_i | stop_i;

  // Keep at most four words between the PC and the decoder
  // The limit counts the buffer before this cycle's pop, so that the stall
  // never reaches the PC.
  assign pending = count_q + {2'b00, arriving_q} + {2'b00, req_q};
  assign room    = pending <= 3'd3;

  // Advance the PC
  always_ff @(posedge gated_clk_i) begin
    if (rst_i) begin
      req_q      <= 1'b0;
      fetching_q <= 1'b0;
      pc_q       <= 10'd0;
    end else if (start_i) begin
      req_q      <= 1'b1;
      fetching_q <= 1'b1;
      pc_q       <= start_pc_i;
    end else if (stop_i) begin
      req_q      <= 1'b0;
      fetching_q <= 1'b0;
    end else if (redirect_i) begin
      req_q <= 1'b1;
      pc_q  <= redirect_pc_i;
    end else begin
      req_q <= fetching_q & room;
      if (req_q) begin
        pc_q <= pc_q + 10'd4;
      end
    end
  end

  assign imem_req_o  = req_q;
  assign imem_addr_o = pc_q[9:2];

  // Track the read in the macro
  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      arriving_q <= 1'b0;
    end else begin
      arriving_q <= req_q & !flush;
    end
    arriving_pc_q <= pc_q[9:2];
  end

  // Capture the macro output in the buffer
  always_ff @(posedge clk_i) begin
    if (arriving_q && !flush) begin
      inst_q[write_ptr_q]    <= imem_rdata_i;
      inst_pc_q[write_ptr_q] <= arriving_pc_q;
    end
  end

  always_ff @(posedge clk_i) begin
    if (rst_i || flush) begin
      write_ptr_q   <= 2'd0;
      read_onehot_q <= 4'b0001;
      count_q       <= 3'd0;
    end else begin
      if (arriving_q) begin
        write_ptr_q <= write_ptr_q + 2'd1;
      end
      if (pop_i) begin
        read_onehot_q <= {read_onehot_q[2:0], read_onehot_q[3]};
      end
      count_q <= count_q + {2'b00, arriving_q} - {2'b00, pop_i};
    end
  end

  // Read the head
  always_comb begin
    inst_o = 32'd0;
    pc_o   = 10'd0;
    for (int i = 0; i < 4; i++) begin
      if (read_onehot_q[i]) begin
        inst_o = inst_o | inst_q[i];
        pc_o   = pc_o | {inst_pc_q[i], 2'b00};
      end
    end
  end

  assign valid_o = count_q != 3'd0;

endmodule
