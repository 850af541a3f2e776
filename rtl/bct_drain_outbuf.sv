// Result port output buffer
module bct_drain_outbuf (
  input  logic         clk_i,
  input  logic         rst_ni,

  input  logic         push_i,
  input  logic [127:0] data_i,
  output logic         room_o,

  output logic [127:0] res_data_o,
  output logic         res_valid_o,
  input  logic         res_ready_i,
  output logic         sent_o
);

  logic [127:0] head_data_q;
  logic         head_valid_q;
  logic [127:0] spare_data_q;
  logic         spare_valid_q;
  logic         take;

  // Refill the head when it is empty or leaves in this cycle
  // res_ready_i only selects between holding the head and reloading it, so
  // its path from the pin is one mux select wide.
  assign take = !head_valid_q | res_ready_i;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      head_valid_q  <= 1'b0;
      spare_valid_q <= 1'b0;
    end else if (take) begin
      head_valid_q  <= spare_valid_q | push_i;
      spare_valid_q <= 1'b0;
    end else if (push_i) begin
      spare_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk_i) begin
    if (take) begin
      head_data_q <= spare_valid_q ? spare_data_q : data_i;
    end
  end

  // Park an arriving beat in the spare entry while it is free
  always_ff @(posedge clk_i) begin
    if (!spare_valid_q) begin
      spare_data_q <= data_i;
    end
  end

  assign room_o      = !spare_valid_q;
  assign res_data_o  = head_data_q;
  // Close the port in the first reset cycle
  assign res_valid_o = head_valid_q & rst_ni;
  assign sent_o      = head_valid_q & res_ready_i;

endmodule
