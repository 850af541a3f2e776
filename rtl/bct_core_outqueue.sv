// Outbound queue buffer with link credits
module bct_core_outqueue (
  input  logic        clk_i,
  input  logic        rst_i,
  input  logic        clear_i,

  output logic        link_valid_o,
  output logic [31:0] link_data_o,
  input  logic        link_credit_i,

  output logic [2:0]  free_o,
  output logic [1:0]  alloc_ptr_o,
  input  logic        alloc_forward_i,
  input  logic [31:0] forward_data_i,
  input  logic        alloc_own_i,

  input  logic        wb_fill_i,
  input  logic [1:0]  wb_slot_i,
  input  logic [31:0] wb_data_i,
  input  logic        late_fill_i,
  input  logic [1:0]  late_slot_i,
  input  logic [31:0] late_data_i
);

  logic [31:0] slot_data_q [4];
  logic [3:0]  filled_q;
  logic [1:0]  alloc_ptr_q;
  logic [1:0]  send_ptr_q;
  logic [2:0]  free_q;
  logic [2:0]  credits_q;
  logic        credit_in_q;
  logic        valid_q;
  logic [31:0] data_q;

  logic        have_credit;
  logic        head_filled;
  logic        head_from_wb;
  logic        send;
  logic [1:0]  taken;
  logic [3:0]  fill;
  logic [3:0]  sent;

  assign taken = {1'b0, alloc_forward_i} + {1'b0, alloc_own_i};

  // Send the head slot on a counted credit or on one that arrives now
  // A result in write-back that fills the head slot leaves in the same cycle,
  // which keeps four slots enough for a relay by instruction.
  assign have_credit  = credit_in_q | credits_q != 3'd0;
  assign head_from_wb = wb_fill_i && wb_slot_i == send_ptr_q;
  assign head_filled  = filled_q[send_ptr_q] | head_from_wb;
  assign send         = head_filled & have_credit;

  // Fill slots in program order
  // A forwarded word fills its slot at allocation. Results fill theirs from
  // the pipeline or the late port, which never name the same slot.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      fill[i] = (alloc_forward_i && alloc_ptr_q == 2'(i))
              | (wb_fill_i && wb_slot_i == 2'(i))
              | (late_fill_i && late_slot_i == 2'(i));
      sent[i] = send && send_ptr_q == 2'(i);
    end
  end

  always_ff @(posedge clk_i) begin
    for (int i = 0; i < 4; i++) begin
      if (alloc_forward_i && alloc_ptr_q == 2'(i)) begin
        slot_data_q[i] <= forward_data_i;
      end else if (wb_fill_i && wb_slot_i == 2'(i)) begin
        slot_data_q[i] <= wb_data_i;
      end else if (late_fill_i && late_slot_i == 2'(i)) begin
        slot_data_q[i] <= late_data_i;
      end
    end
  end

  always_ff @(posedge clk_i) begin
    if (rst_i || clear_i) begin
      filled_q    <= 4'd0;
      alloc_ptr_q <= 2'd0;
      send_ptr_q  <= 2'd0;
      free_q      <= 3'd4;
      credits_q   <= 3'd0;
      credit_in_q <= 1'b0;
      valid_q     <= 1'b0;
    end else begin
      filled_q    <= (filled_q | fill) & ~sent;
      alloc_ptr_q <= alloc_ptr_q + taken;
      if (send) begin
        send_ptr_q <= send_ptr_q + 2'd1;
      end
      free_q      <= free_q - {1'b0, taken} + {2'b00, send};
      credits_q   <= credits_q + {2'b00, credit_in_q} - {2'b00, send};
      credit_in_q <= link_credit_i;
      valid_q     <= send;
    end
  end

  // Register the link output
  always_ff @(posedge clk_i) begin
    if (send) begin
      data_q <= filled_q[send_ptr_q] ? slot_data_q[send_ptr_q] : wb_data_i;
    end
  end

  assign link_valid_o = valid_q;
  assign link_data_o  = data_q;
  assign free_o       = free_q;
  assign alloc_ptr_o  = alloc_ptr_q;

endmodule
