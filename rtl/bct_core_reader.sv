// Stream reader registers
module bct_core_reader (
  input  logic        clk_i,
  input  logic        rst_i,

  input  logic        write_i,
  input  logic [1:0]  select_i,
  input  logic [31:0] data_i,
  input  logic        fire_i,
  input  logic        stop_i,

  output logic        active_o,
  output logic [11:0] word_addr_o,
  output logic [31:0] base_o,
  output logic [31:0] stride_o,
  output logic [31:0] count_o
);

  logic [11:0] base_q;
  logic [11:0] stride_q;
  logic [31:0] count_q;
  logic        active_q;

  // Step the base on every load and wrap within 16 KiB
  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      base_q   <= 12'd0;
      stride_q <= 12'd0;
    end else begin
      if (write_i && select_i == 2'd0) begin
        base_q <= data_i[13:2];
      end else if (fire_i) begin
        base_q <= base_q + stride_q;
      end
      if (write_i && select_i == 2'd1) begin
        stride_q <= data_i[13:2];
      end
    end
  end

  // Count the words left
  // A halt of the core stops every reader, so that a halted core
  // leaves no load behind.
  // Keep a flag for a nonzero count, because the port arbiter needs it early
  always_ff @(posedge clk_i) begin
    if (rst_i || stop_i) begin
      count_q  <= 32'd0;
      active_q <= 1'b0;
    end else if (write_i && select_i == 2'd2) begin
      count_q  <= data_i;
      active_q <= data_i != 32'd0;
    end else if (fire_i) begin
      count_q  <= count_q - 32'd1;
      active_q <= count_q != 32'd1;
    end
  end

  assign active_o    = active_q;
  assign word_addr_o = base_q;
  assign base_o      = {18'd0, base_q, 2'b00};
  assign stride_o    = {{18{stride_q[11]}}, stride_q, 2'b00};
  assign count_o     = count_q;

endmodule
