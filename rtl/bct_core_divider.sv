// Iterative integer divider
module bct_core_divider (
  input  logic        clk_i,
  input  logic        rst_i,

  input  logic        start_i,
  input  logic [1:0]  op_i,
  input  logic [31:0] dividend_i,
  input  logic [31:0] divisor_i,

  output logic        busy_o,
  output logic        done_o,
  output logic [31:0] result_o,
  input  logic        accept_i
);

  logic        running_q;
  logic        done_q;
  logic [4:0]  step_q;
  logic [31:0] remainder_q;
  logic [31:0] quotient_q;
  logic [31:0] divisor_q;
  logic        negate_quotient_q;
  logic        negate_remainder_q;
  logic        want_remainder_q;
  logic [31:0] result_q;

  logic        is_signed;
  logic        dividend_negative;
  logic        divisor_negative;
  logic [31:0] dividend_magnitude;
  logic [31:0] divisor_magnitude;
  logic [32:0] shifted;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [33:0] difference;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        fits;
  logic [31:0] next_remainder;
  logic [31:0] next_quotient;
  logic [31:0] final_quotient;
  logic [31:0] final_remainder;

  // Take magnitudes of signed operands
  assign is_signed          = !op_i[0];
  assign dividend_negative  = is_signed & dividend_i[31];
  assign divisor_negative   = is_signed & divisor_i[31];
  assign dividend_magnitude = dividend_negative ? -dividend_i : dividend_i;
  assign divisor_magnitude  = divisor_negative ? -divisor_i : divisor_i;

  // Subtract one restoring step
  // The remainder stays below the divisor, so 32 bits hold it
  assign shifted        = {remainder_q, quotient_q[31]};
  assign difference     = {1'b0, shifted} - {2'b00, divisor_q};
  assign fits           = !difference[33];
  assign next_remainder = fits ? difference[31:0] : shifted[31:0];
  assign next_quotient  = {quotient_q[30:0], fits};

  assign final_quotient  = negate_quotient_q ? -next_quotient : next_quotient;
  assign final_remainder = negate_remainder_q ? -next_remainder : next_remainder;

  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      running_q <= 1'b0;
      done_q    <= 1'b0;
    end else if (start_i) begin
      running_q <= 1'b1;
      done_q    <= 1'b0;
    end else if (running_q && step_q == 5'd31) begin
      running_q <= 1'b0;
      done_q    <= 1'b1;
    end else if (accept_i) begin
      done_q    <= 1'b0;
    end
  end

  // Load the operands, then iterate 32 times
  // A zero divisor keeps its sign out of the quotient, so that the quotient
  // stays all ones and the remainder equals the dividend.
  always_ff @(posedge clk_i) begin
    if (start_i) begin
      step_q             <= 5'd0;
      remainder_q        <= 32'd0;
      quotient_q         <= dividend_magnitude;
      divisor_q          <= divisor_magnitude;
      negate_quotient_q  <= (dividend_negative ^ divisor_negative) && divisor_i != 32'd0;
      negate_remainder_q <= dividend_negative;
      want_remainder_q   <= op_i[1];
    end else if (running_q) begin
      step_q      <= step_q + 5'd1;
      remainder_q <= next_remainder;
      quotient_q  <= next_quotient;
      if (step_q == 5'd31) begin
        result_q <= want_remainder_q ? final_remainder : final_quotient;
      end
    end
  end

  assign busy_o   = running_q | done_q;
  assign done_o   = done_q;
  assign result_o = result_q;

endmodule
