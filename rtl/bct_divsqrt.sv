// Binary32 divide and square root, shared by one quad
module bct_divsqrt (
  input  logic         clk_i,
  input  logic         rst_ni,

  input  logic [3:0]   req_valid_i,
  input  logic [3:0]   req_sqrt_i,
  input  logic [127:0] req_a_i,
  input  logic [127:0] req_b_i,

  output logic [3:0]   rsp_valid_o,
  output logic [31:0]  rsp_result_o
);

  logic        issue_valid;
  logic        issue_ready;
  logic [1:0]  issue_core;
  logic        issue_sqrt;
  logic [31:0] issue_a;
  logic [31:0] issue_b;

  logic        done;
  logic [1:0]  done_core;
  logic [31:0] done_result;

  // hold requests and pick a core
  bct_divsqrt_pending u_pending (
    .clk_i         (clk_i),
    .rst_ni        (rst_ni),
    .req_valid_i   (req_valid_i),
    .req_sqrt_i    (req_sqrt_i),
    .req_a_i       (req_a_i),
    .req_b_i       (req_b_i),
    .issue_ready_i (issue_ready),
    .issue_valid_o (issue_valid),
    .issue_core_o  (issue_core),
    .issue_sqrt_o  (issue_sqrt),
    .issue_a_o     (issue_a),
    .issue_b_o     (issue_b)
  );

  // compute one operation at a time
  bct_divsqrt_engine u_engine (
    .clk_i         (clk_i),
    .rst_ni        (rst_ni),
    .start_i       (issue_valid),
    .start_core_i  (issue_core),
    .start_sqrt_i  (issue_sqrt),
    .start_a_i     (issue_a),
    .start_b_i     (issue_b),
    .ready_o       (issue_ready),
    .done_o        (done),
    .done_core_o   (done_core),
    .done_result_o (done_result)
  );

  // register the response
  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      rsp_valid_o <= '0;
      rsp_result_o <= '0;
    end else begin
      rsp_valid_o <= done ? (4'b0001 << done_core) : 4'b0000;
      if (done) begin
        rsp_result_o <= done_result;
      end
    end
  end

endmodule
