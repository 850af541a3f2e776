// Binary32 divide and square-root datapath
module bct_divsqrt_engine (
  input  logic        clk_i,
  input  logic        rst_ni,

  input  logic        start_i,
  input  logic [1:0]  start_core_i,
  input  logic        start_sqrt_i,
  input  logic [31:0] start_a_i,
  input  logic [31:0] start_b_i,
  output logic        ready_o,

  output logic        done_o,
  output logic [1:0]  done_core_o,
  output logic [31:0] done_result_o
);

  localparam logic [31:0] QuietNan = 32'h7FC0_0000;
  localparam logic [4:0] LastStep = 5'd24;

  typedef enum logic [1:0] {
    Idle,
    Setup,
    Iterate,
    Round
  } phase_e;

  phase_e       phase_q;
  logic [4:0]   step_q;
  logic [1:0]   core_q;
  logic         sqrt_q;
  logic [31:0]  a_q;
  logic [31:0]  b_q;

  logic         special_q;
  logic [31:0]  special_result_q;
  logic         sign_q;
  logic [9:0]   exponent_q;
  logic [23:0]  divisor_q;
  logic [25:0]  radicand_q;
  logic [24:0]  remainder_q;
  logic [24:0]  root_q;

  // operand classes
  logic         a_sign;
  logic [7:0]   a_exponent;
  logic [23:0]  a_mantissa;
  logic         a_zero;
  logic         a_inf;
  logic         a_nan;
  logic         b_sign;
  logic [7:0]   b_exponent;
  logic [23:0]  b_mantissa;
  logic         b_zero;
  logic         b_inf;
  logic         b_nan;

  // setup results
  logic         mantissa_less;
  logic         result_sign;
  logic         result_nan;
  logic         result_inf;
  logic         result_zero;
  logic [31:0]  special_result;
  logic [9:0]   divide_exponent;
  logic [9:0]   sqrt_exponent;

  // recurrence step
  logic [26:0]  partial;
  logic [26:0]  subtrahend;
  // Bit 25 of the difference is needed only by the last square-root step, whose remainder is dropped.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [26:0]  difference;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         digit;
  logic [24:0]  kept;

  // rounding
  logic [22:0]  fraction;
  logic         overflow;
  logic         underflow;

  assign ready_o = (phase_q == Idle) || (phase_q == Round);

  // sequence the phases
  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      phase_q <= Idle;
      step_q <= '0;
    end else begin
      case (phase_q)
        Idle: begin
          if (start_i) begin
            phase_q <= Setup;
          end
        end
        Setup: begin
          step_q <= '0;
          if (result_nan || result_inf || result_zero) begin
            phase_q <= Round;
          end else begin
            phase_q <= Iterate;
          end
        end
        Iterate: begin
          step_q <= step_q + 5'd1;
          if (step_q == LastStep) begin
            phase_q <= Round;
          end
        end
        default: begin
          if (start_i) begin
            phase_q <= Setup;
          end else begin
            phase_q <= Idle;
          end
        end
      endcase
    end
  end

  // take the next request
  always_ff @(posedge clk_i) begin
    if (start_i && ready_o) begin
      core_q <= start_core_i;
      sqrt_q <= start_sqrt_i;
      a_q <= start_a_i;
      b_q <= start_b_i;
    end
  end

  // classify operands, subnormals read as zero
  assign a_sign = a_q[31];
  assign a_exponent = a_q[30:23];
  assign a_mantissa = {1'b1, a_q[22:0]};
  assign a_zero = (a_exponent == 8'd0);
  assign a_inf = (a_exponent == 8'hFF) && (a_q[22:0] == 23'd0);
  assign a_nan = (a_exponent == 8'hFF) && (a_q[22:0] != 23'd0);

  assign b_sign = b_q[31];
  assign b_exponent = b_q[30:23];
  assign b_mantissa = {1'b1, b_q[22:0]};
  assign b_zero = (b_exponent == 8'd0);
  assign b_inf = (b_exponent == 8'hFF) && (b_q[22:0] == 23'd0);
  assign b_nan = (b_exponent == 8'hFF) && (b_q[22:0] != 23'd0);

  // resolve zeros, infinities and NaN
  always_comb begin
    if (sqrt_q) begin
      result_sign = a_sign;
      result_nan = a_nan || (a_sign && !a_zero);
      result_inf = !result_nan && a_inf;
      result_zero = !result_nan && a_zero;
    end else begin
      result_sign = a_sign ^ b_sign;
      result_nan = a_nan || b_nan || (a_zero && b_zero) || (a_inf && b_inf);
      result_inf = !result_nan && (a_inf || b_zero);
      result_zero = !result_nan && !result_inf && (a_zero || b_inf);
    end
  end

  always_comb begin
    if (result_nan) begin
      special_result = QuietNan;
    end else if (result_inf) begin
      special_result = {result_sign, 8'hFF, 23'd0};
    end else begin
      special_result = {result_sign, 31'd0};
    end
  end

  // form the biased result exponent
  assign mantissa_less = (a_q[22:0] < b_q[22:0]);
  assign divide_exponent = {2'b00, a_exponent} - {2'b00, b_exponent} + 10'd127 - {9'd0, mantissa_less};
  assign sqrt_exponent = ({2'b00, a_exponent} + 10'd127) >> 1;

  // load the recurrence
  always_ff @(posedge clk_i) begin
    if (phase_q == Setup) begin
      special_q <= result_nan || result_inf || result_zero;
      special_result_q <= special_result;
      sign_q <= result_sign;
      divisor_q <= b_mantissa;
      root_q <= '0;
      if (sqrt_q) begin
        exponent_q <= sqrt_exponent;
        remainder_q <= '0;
        if (a_exponent[0]) begin
          radicand_q <= {1'b0, a_mantissa, 1'b0};
        end else begin
          radicand_q <= {a_mantissa, 2'b00};
        end
      end else begin
        exponent_q <= divide_exponent;
        if (mantissa_less) begin
          remainder_q <= {a_mantissa, 1'b0};
        end else begin
          remainder_q <= {1'b0, a_mantissa};
        end
      end
    end else if (phase_q == Iterate) begin
      remainder_q <= sqrt_q ? kept : {kept[23:0], 1'b0};
      radicand_q <= {radicand_q[23:0], 2'b00};
      root_q <= {root_q[23:0], digit};
    end
  end

  // take one result bit per cycle
  // The root holds at most 24 bits before the last step. A difference that is kept is below 2^26 and one that is
  // dropped is above -2^26, so bit 26 serves as the sign. Every remainder before the last step is below 2^25.
  assign partial = sqrt_q ? {remainder_q[24:0], radicand_q[25:24]} : {2'b00, remainder_q[24:0]};
  assign subtrahend = sqrt_q ? {root_q[24:0], 2'b01} : {3'b000, divisor_q};
  assign difference = partial - subtrahend;
  assign digit = !difference[26];
  assign kept = digit ? difference[24:0] : partial[24:0];

  // round to nearest even
  // Neither a quotient of two 24-bit significands nor a square root of one has exactly 25 significant bits, so no
  // result lies halfway and the round bit alone decides. The normalized quotient is at most 2 - 2^-23 and the root
  // is below 2 - 2^-24, so rounding never carries into the exponent, and a result flushed before rounding is
  // exactly one that would be subnormal after it.
  assign fraction = root_q[23:1] + {22'd0, root_q[0]};
  assign overflow = !exponent_q[9] && (exponent_q[8:0] >= 9'd255);
  assign underflow = exponent_q[9] || (exponent_q == 10'd0);

  always_comb begin
    if (special_q) begin
      done_result_o = special_result_q;
    end else if (overflow) begin
      done_result_o = {sign_q, 8'hFF, 23'd0};
    end else if (underflow) begin
      done_result_o = {sign_q, 31'd0};
    end else begin
      done_result_o = {sign_q, exponent_q[7:0], fraction};
    end
  end

  assign done_o = (phase_q == Round);
  assign done_core_o = core_q;

endmodule
