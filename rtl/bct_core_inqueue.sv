// Inbound queue with link credits
module bct_core_inqueue (
  input  logic        clk_i,
  input  logic        rst_i,
  input  logic        clear_i,
  input  logic        enable_i,
  input  logic        credit_allowed_i,

  input  logic        link_valid_i,
  input  logic [31:0] link_data_i,
  output logic        link_credit_o,

  input  logic        reader_active_i,
  output logic        reader_room_o,
  input  logic        reader_reserve_i,
  input  logic        reader_valid_i,
  input  logic [31:0] reader_data_i,

  input  logic        ex1_pop_i,
  input  logic        pop_i,
  output logic        available_o,
  output logic [31:0] head_o
);

  logic [31:0] entry_q [4];
  logic [3:0]  write_onehot_q;
  logic [3:0]  read_onehot_q;
  logic [2:0]  count_q;
  logic [2:0]  promised_q;
  logic [2:0]  reserved_q;
  logic        credit_q;

  logic        link_write;
  logic [3:0]  next_onehot;
  logic [3:0]  after_next_onehot;
  logic [3:0]  link_enable;
  logic [3:0]  reader_enable;
  logic [2:0]  committed;
  logic        free;
  logic        issue_credit;
  logic [3:0]  head_onehot;

  // Keep the link input one gate from the entry enables
  // The write pointer is one-hot, and the reader word goes one entry further
  // when a link word arrives in the same cycle.
  assign link_write        = link_valid_i & enable_i;
  assign next_onehot       = {write_onehot_q[2:0], write_onehot_q[3]};
  assign after_next_onehot = {write_onehot_q[1:0], write_onehot_q[3:2]};
  assign link_enable       = link_write ? write_onehot_q : 4'd0;
  assign reader_enable     = !reader_valid_i ? 4'd0 : link_write ? next_onehot : write_onehot_q;

  // Count entries that are full, promised to the link or held for the reader
  // An entry popped in this cycle is credited at once, so that the hop's
  // credit loop stays at four cycles. The reader sees only registered room.
  assign committed    = count_q + promised_q + reserved_q;
  assign free         = committed < 3'd4;
  assign issue_credit = (free | pop_i) & enable_i & credit_allowed_i & !reader_active_i;

  assign reader_room_o = free;

  // Write the link word first, then the reader word
  always_ff @(posedge clk_i) begin
    for (int i = 0; i < 4; i++) begin
      if (link_enable[i]) begin
        entry_q[i] <= link_data_i;
      end else if (reader_enable[i]) begin
        entry_q[i] <= reader_data_i;
      end
    end
  end

  always_ff @(posedge clk_i) begin
    if (rst_i || clear_i) begin
      write_onehot_q <= 4'b0001;
      read_onehot_q  <= 4'b0001;
      count_q        <= 3'd0;
      promised_q     <= 3'd0;
      reserved_q     <= 3'd0;
      credit_q       <= 1'b0;
    end else begin
      if (link_write && reader_valid_i) begin
        write_onehot_q <= after_next_onehot;
      end else if (link_write || reader_valid_i) begin
        write_onehot_q <= next_onehot;
      end
      if (pop_i) begin
        read_onehot_q <= {read_onehot_q[2:0], read_onehot_q[3]};
      end
      count_q    <= count_q + {2'b00, link_write} + {2'b00, reader_valid_i} - {2'b00, pop_i};
      promised_q <= promised_q + {2'b00, issue_credit} - {2'b00, link_write};
      reserved_q <= reserved_q + {2'b00, reader_reserve_i} - {2'b00, reader_valid_i};
      credit_q   <= issue_credit;
    end
  end

  assign link_credit_o = credit_q;

  // Offer the next word while EX1 pops the head
  assign head_onehot = ex1_pop_i ? {read_onehot_q[2:0], read_onehot_q[3]} : read_onehot_q;
  assign available_o = ex1_pop_i ? count_q >= 3'd2 : count_q != 3'd0;

  always_comb begin
    head_o = 32'd0;
    for (int i = 0; i < 4; i++) begin
      if (head_onehot[i]) begin
        head_o = head_o | entry_q[i];
      end
    end
  end

endmodule
