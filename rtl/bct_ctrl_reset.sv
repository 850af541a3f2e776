// Reset pipeline
module bct_ctrl_reset #(
  parameter int NUM_REGIONS = 1
) (
  input  logic                   clk_i,
  input  logic                   rst_ni,
  output logic [NUM_REGIONS-1:0] region_rst_no
);

  logic sample_q;
  logic pipe_q;
  logic stretch_q;

  // Sample the reset pin
  always_ff @(posedge clk_i) begin
    sample_q <= rst_ni;
  end

  // Stretch a one-cycle pulse to two cycles
  // A region must see two reset edges so that its clock gates have opened.
  always_ff @(posedge clk_i) begin
    pipe_q <= sample_q & ~stretch_q;
    stretch_q <= pipe_q & ~sample_q;
  end

  // Fan out one register per region
  always_ff @(posedge clk_i) begin
    region_rst_no <= {NUM_REGIONS{pipe_q}};
  end

endmodule
