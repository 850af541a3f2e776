// Saturation of one Q1.15 half
module bct_core_saturate (
  input  logic [20:0] sum_i,
  output logic [15:0] result_o
);

  logic fits;

  assign fits = sum_i[20:15] == {6{sum_i[15]}};

  always_comb begin
    if (fits) begin
      result_o = sum_i[15:0];
    end else if (sum_i[20]) begin
      result_o = 16'h8000;
    end else begin
      result_o = 16'h7FFF;
    end
  end

endmodule
