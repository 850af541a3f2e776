// Integer ALU and branch compare
module bct_core_alu (
  input  logic [3:0]  op_i,
  input  logic [31:0] a_i,
  input  logic [31:0] b_i,
  output logic [31:0] result_o,

  input  logic [2:0]  branch_funct3_i,
  input  logic [31:0] rs1_i,
  input  logic [31:0] rs2_i,
  output logic        taken_o
);

  logic [32:0] difference;
  logic        less_signed;
  logic        less_unsigned;
  logic [4:0]  shamt;
  logic [31:0] shift_right;
  logic        equal;
  logic        branch_less;
  logic        branch_less_unsigned;

  // Compare through one subtractor
  assign difference    = {1'b0, a_i} - {1'b0, b_i};
  assign less_unsigned = difference[32];
  assign less_signed   = (a_i[31] != b_i[31]) ? a_i[31] : difference[31];

  assign shamt       = b_i[4:0];
  assign shift_right = 32'($signed({op_i[3] & a_i[31], a_i}) >>> shamt);

  // Select the result
  always_comb begin
    case (op_i[2:0])
      3'b000:  result_o = op_i[3] ? difference[31:0] : a_i + b_i;
      3'b001:  result_o = a_i << shamt;
      3'b010:  result_o = {31'd0, less_signed};
      3'b011:  result_o = {31'd0, less_unsigned};
      3'b100:  result_o = a_i ^ b_i;
      3'b101:  result_o = shift_right;
      3'b110:  result_o = a_i | b_i;
      default: result_o = a_i & b_i;
    endcase
  end

  // Compare the branch operands
  assign equal                = rs1_i == rs2_i;
  assign branch_less_unsigned = rs1_i < rs2_i;
  assign branch_less          = $signed(rs1_i) < $signed(rs2_i);

  always_comb begin
    case (branch_funct3_i)
      3'b000:  taken_o = equal;
      3'b001:  taken_o = !equal;
      3'b100:  taken_o = branch_less;
      3'b101:  taken_o = !branch_less;
      3'b110:  taken_o = branch_less_unsigned;
      default: taken_o = !branch_less_unsigned;
    endcase
  end

endmodule
