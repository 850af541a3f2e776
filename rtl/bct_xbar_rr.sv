// Round-robin arbiter
module bct_xbar_rr #(
  parameter int N = 8
) (
  input  logic         clk_i,
  input  logic         rst_ni,
  input  logic [N-1:0] req_i,
  output logic [N-1:0] gnt_o
);

  logic [N-1:0] above_q;
  logic [N-1:0] above_d;
  logic [N-1:0] blocked;

  // Block a request when one after the last grant comes before it
  // above_q marks the requesters with an index above the last one granted, so
  // the pick is flat, two gates of compare and one wide OR.
  always_comb begin
    blocked = '0;
    for (int c = 0; c < N; c++) begin
      for (int j = 0; j < c; j++) begin
        blocked[c] = blocked[c] | (req_i[j] & (above_q[j] | ~above_q[c]));
      end
      for (int j = c + 1; j < N; j++) begin
        blocked[c] = blocked[c] | (req_i[j] & above_q[j] & ~above_q[c]);
      end
    end
  end

  assign gnt_o = req_i & ~blocked;

  // Mark the requesters above the new grant
  always_comb begin
    above_d = '0;
    for (int c = 1; c < N; c++) begin
      above_d[c] = above_d[c-1] | gnt_o[c-1];
    end
  end

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      above_q <= '0;
    end else if (|gnt_o) begin
      above_q <= above_d;
    end
  end

endmodule
