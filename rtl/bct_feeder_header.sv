// Packet header check
module bct_feeder_header (
  input  logic [127:0] beat_i,

  output logic         valid_o,
  output logic         data_o,
  output logic [15:0]  payload_o,
  output logic [9:0]   address_o
);

  localparam logic [31:0] SyncWord = 32'h4C42_4354;
  localparam logic [31:0] CheckKey = 32'hA5A5_A5A5;

  localparam logic [3:0] TypeData     = 4'd1;
  localparam logic [3:0] TypeProgram  = 4'd2;
  localparam logic [3:0] TypeTopology = 4'd3;
  localparam logic [3:0] TypeStart    = 4'd4;
  localparam logic [3:0] TypeDrain    = 4'd5;
  localparam logic [3:0] TypeStatus   = 4'd6;

  logic [31:0] word0;
  logic [31:0] word1;
  logic [31:0] word2;
  logic [31:0] word3;
  logic [3:0]  kind;
  logic [7:0]  mask;
  logic [15:0] length;
  logic [15:0] address;
  logic        frame_ok;
  logic        length_zero;
  logic        length_one;
  logic        mask_zero;
  logic        address_in_l1;
  logic        address_in_imem;
  logic [18:0] program_end;
  logic        program_fits;
  logic        range_ok;

  // Split the beat into fields
  assign word0   = beat_i[31:0];
  assign word1   = beat_i[63:32];
  assign word2   = beat_i[95:64];
  assign word3   = beat_i[127:96];
  assign kind    = word1[3:0];
  assign mask    = word1[15:8];
  assign length  = word1[31:16];
  assign address = word2[15:0];

  // Check sync word, check field and zero bits
  assign frame_ok = (word0 == SyncWord) & (word3 == (word1 ^ word2 ^ CheckKey)) & (word1[7:4] == 4'd0);

  // Check the ranges of each type
  assign length_zero     = (length == 16'd0);
  assign length_one      = (length == 16'd1);
  assign mask_zero       = (mask == 8'd0);
  assign address_in_l1   = (address[15:10] == 6'd0);
  assign address_in_imem = (address[15:8] == 8'd0);
  assign program_end     = {3'd0, address} + {1'b0, length, 2'b00};
  assign program_fits    = (program_end <= 19'd256);

  always_comb begin
    case (kind)
      TypeData:     range_ok = !length_zero & address_in_l1;
      TypeProgram:  range_ok = !length_zero & !mask_zero & program_fits;
      TypeTopology: range_ok = length_one;
      TypeStart:    range_ok = length_zero & !mask_zero & address_in_imem;
      TypeDrain:    range_ok = !length_zero & address_in_l1;
      TypeStatus:   range_ok = length_zero;
      default:      range_ok = 1'b0;
    endcase
  end

  assign valid_o = frame_ok & range_ok;

  // Classify the payload
  assign data_o    = (kind == TypeData);
  assign payload_o = (kind == TypeData) | (kind == TypeProgram) | (kind == TypeTopology) ? length : 16'd0;
  assign address_o = address[9:0];

endmodule
