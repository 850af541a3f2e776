// Complex and integer multiplier
module bct_core_cmul (
  input  logic        clk_i,

  input  logic        cmplx_i,
  input  logic [1:0]  mul_op_i,
  input  logic [31:0] a_i,
  input  logic [31:0] b_i,

  input  logic [31:0] acc_i,
  output logic [31:0] result_o
);

  logic               a_signed;
  logic               b_signed;
  logic signed [16:0] a_low;
  logic signed [16:0] a_high;
  logic signed [16:0] b_low;
  logic signed [16:0] b_high;

  logic signed [33:0] low_low_q;
  logic signed [33:0] high_high_q;
  logic signed [33:0] low_high_q;
  logic signed [33:0] high_low_q;
  logic               cmplx_q;
  logic [1:0]         mul_op_q;

  logic signed [35:0] acc_real;
  logic signed [35:0] acc_imag;
  // The low 15 bits of each sum only carry into the rounded result
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [35:0] real_sum;
  logic signed [35:0] imag_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]        real_out;
  logic [15:0]        imag_out;
  logic [63:0]        product;

  // Split the operands into 17-bit halves
  // The complex unit takes signed halves. MUL, MULH, MULHSU and MULHU take
  // unsigned low halves and high halves signed as each instruction says.
  assign a_signed = mul_op_i != 2'b11;
  assign b_signed = mul_op_i[1] == 1'b0;

  assign a_low  = {cmplx_i & a_i[15], a_i[15:0]};
  assign b_low  = {cmplx_i & b_i[15], b_i[15:0]};
  assign a_high = {(cmplx_i | a_signed) & a_i[31], a_i[31:16]};
  assign b_high = {(cmplx_i | b_signed) & b_i[31], b_i[31:16]};

  // Form the partial products in EX1
  always_ff @(posedge clk_i) begin
    low_low_q   <= a_low * b_low;
    high_high_q <= a_high * b_high;
    low_high_q  <= a_low * b_high;
    high_low_q  <= a_high * b_low;
    cmplx_q     <= cmplx_i;
    mul_op_q    <= mul_op_i;
  end

  // Sum the complex halves with the accumulator and the rounding bit
  assign acc_real = 36'($signed(acc_i[15:0])) <<< 15;
  assign acc_imag = 36'($signed(acc_i[31:16])) <<< 15;
  assign real_sum = 36'(low_low_q) - 36'(high_high_q) + acc_real + 36'sd16384;
  assign imag_sum = 36'(low_high_q) + 36'(high_low_q) + acc_imag + 36'sd16384;

  bct_core_saturate u_saturate_real (
    .sum_i    (real_sum[35:15]),
    .result_o (real_out)
  );

  bct_core_saturate u_saturate_imag (
    .sum_i    (imag_sum[35:15]),
    .result_o (imag_out)
  );

  // Sum the integer product
  assign product = 64'(low_low_q)
                 + (64'(low_high_q) << 16) + (64'(high_low_q) << 16)
                 + (64'(high_high_q) << 32);

  // Select the result
  always_comb begin
    if (cmplx_q) begin
      result_o = {imag_out, real_out};
    end else if (mul_op_q == 2'b00) begin
      result_o = product[31:0];
    end else begin
      result_o = product[63:32];
    end
  end

endmodule
