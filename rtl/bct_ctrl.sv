// Cluster control
module bct_ctrl #(
  parameter int NUM_GROUPS = 4
) (
  input  logic                  clk_i,
  input  logic                  rst_ni,
  input  logic                  scan_en_i,

  output logic [7:0]            rst_core_no,
  output logic                  rst_feeder_no,
  output logic                  rst_decoder_no,
  output logic                  rst_drain_no,
  output logic                  rst_qlink_no,
  output logic [1:0]            rst_divsqrt_no,
  output logic                  rst_xbar_no,
  output logic [NUM_GROUPS-1:0] rst_bank_no,

  input  logic [NUM_GROUPS-1:0] bank_busy_i,
  output logic [NUM_GROUPS-1:0] bank_clk_o,

  input  logic                  reg_valid_i,
  input  logic                  reg_write_i,
  input  logic [1:0]            reg_index_i,
  // Only DRAIN is writable, and it reads bits 26:16 and 9:0.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]           reg_wdata_i,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]           reg_rdata_o,

  output logic                  dsc_valid_o,
  output logic [9:0]            dsc_first_o,
  output logic [10:0]           dsc_count_o,

  input  logic [7:0]            running_i,
  input  logic [7:0]            error_i,
  input  logic [2:0]            free_slots_i,
  input  logic [31:0]           beats_done_i,
  input  logic [31:0]           rejects_i
);

  localparam int NumRegions = 15 + NUM_GROUPS;

  localparam logic [1:0] RegDrain = 2'd0;
  localparam logic [1:0] RegStatus = 2'd1;
  localparam logic [1:0] RegDrainDone = 2'd2;

  logic [NumRegions-1:0] region_rst_n;
  logic [NUM_GROUPS-1:0] bank_gate_en;
  logic [31:0]           reg_value;

  // Reset pipeline and region registers
  bct_ctrl_reset #(
    .NUM_REGIONS (NumRegions)
  ) u_reset (
    .clk_i         (clk_i),
    .rst_ni        (rst_ni),
    .region_rst_no (region_rst_n)
  );

  assign rst_core_no = region_rst_n[7:0];
  assign rst_feeder_no = region_rst_n[8];
  assign rst_decoder_no = region_rst_n[9];
  assign rst_drain_no = region_rst_n[10];
  assign rst_qlink_no = region_rst_n[11];
  assign rst_divsqrt_no = region_rst_n[13:12];
  assign rst_xbar_no = region_rst_n[14];
  assign rst_bank_no = region_rst_n[NumRegions-1:15];

  // Gate each bank group while it is idle and out of reset
  assign bank_gate_en = bank_busy_i | ~rst_bank_no;

  for (genvar g = 0; g < NUM_GROUPS; g++) begin : g_bank_gate
    bct_clock_gate u_gate (
      .clk_i     (clk_i),
      .en_i      (bank_gate_en[g]),
      .test_en_i (scan_en_i),
      .clk_o     (bank_clk_o[g])
    );
  end

  // Queue a drain descriptor
  // A count of zero is granted like any DRAIN write but queues nothing.
  assign dsc_first_o = reg_wdata_i[9:0];
  assign dsc_count_o = reg_wdata_i[26:16];
  assign dsc_valid_o = reg_valid_i & reg_write_i & (reg_index_i == RegDrain) & (dsc_count_o != 11'd0);

  // Select the register read
  always_comb begin
    case (reg_index_i)
      RegDrain:     reg_value = {29'd0, free_slots_i};
      RegStatus:    reg_value = {16'd0, error_i, running_i};
      RegDrainDone: reg_value = beats_done_i;
      default:      reg_value = rejects_i;
    endcase
  end

  // Capture the read when the SRAMs would
  always_ff @(posedge clk_i) begin
    if (reg_valid_i && !reg_write_i) begin
      reg_rdata_o <= reg_value;
    end
  end

endmodule
