// Queue link slice
module bct_qlink_slice (
  input  logic        clk_i,
  input  logic        rst_ni,
  input  logic        clear_i,
  input  logic        credit_en_i,

  input  logic        valid_i,
  input  logic [31:0] data_i,
  output logic        credit_o,

  input  logic        pop_i,
  output logic        filled_o,
  output logic [31:0] head_o
);

  localparam int Depth = 4;

  logic [31:0] word_q [Depth];
  logic [1:0]  write_ptr_q;
  logic [1:0]  read_ptr_q;
  logic [2:0]  count_q;
  logic [2:0]  unpromised_q;
  logic        credit_q;
  logic        issue;

  // Store arriving words
  always_ff @(posedge clk_i) begin
    if (valid_i) begin
      word_q[write_ptr_q] <= data_i;
    end
  end

  always_ff @(posedge clk_i) begin
    if (!rst_ni | clear_i) begin
      write_ptr_q <= 2'd0;
      read_ptr_q  <= 2'd0;
      count_q     <= 3'd0;
    end else begin
      if (valid_i) begin
        write_ptr_q <= write_ptr_q + 2'd1;
      end
      if (pop_i) begin
        read_ptr_q <= read_ptr_q + 2'd1;
      end
      count_q <= count_q + {2'd0, valid_i} - {2'd0, pop_i};
    end
  end

  assign filled_o = (count_q != 3'd0);
  assign head_o   = word_q[read_ptr_q];

  // Promise each free entry once
  // An entry that leaves in this cycle is promised again at once, to keep the
  // hop's credit loop at four cycles.
  assign issue = credit_en_i & ((unpromised_q != 3'd0) | pop_i);

  always_ff @(posedge clk_i) begin
    if (!rst_ni | clear_i) begin
      unpromised_q <= 3'(Depth);
      credit_q     <= 1'b0;
    end else begin
      unpromised_q <= unpromised_q + {2'd0, pop_i} - {2'd0, issue};
      credit_q     <= issue;
    end
  end

  assign credit_o = credit_q;

endmodule
