// Divide and square-root request holding
module bct_divsqrt_pending (
  input  logic         clk_i,
  input  logic         rst_ni,

  input  logic [3:0]   req_valid_i,
  input  logic [3:0]   req_sqrt_i,
  input  logic [127:0] req_a_i,
  input  logic [127:0] req_b_i,

  input  logic         issue_ready_i,
  output logic         issue_valid_o,
  output logic [1:0]   issue_core_o,
  output logic         issue_sqrt_o,
  output logic [31:0]  issue_a_o,
  output logic [31:0]  issue_b_o
);

  logic [3:0]  pending_q;
  logic [3:0]  sqrt_q;
  logic [31:0] a_q [4];
  logic [31:0] b_q [4];
  logic [1:0]  last_q;

  logic        found;
  logic [1:0]  candidate;
  logic [1:0]  chosen;
  logic        issue;

  // pick the first pending core after the one served last
  always_comb begin
    found = 1'b0;
    chosen = last_q;
    for (int step = 1; step <= 4; step++) begin
      candidate = last_q + 2'(step);
      if (!found && pending_q[candidate]) begin
        found = 1'b1;
        chosen = candidate;
      end
    end
  end

  assign issue = found & issue_ready_i;

  assign issue_valid_o = found;
  assign issue_core_o = chosen;
  assign issue_sqrt_o = sqrt_q[chosen];
  assign issue_a_o = a_q[chosen];
  assign issue_b_o = b_q[chosen];

  // track one request per core
  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      pending_q <= '0;
      last_q <= 2'd3;
    end else begin
      for (int core = 0; core < 4; core++) begin
        if (req_valid_i[core]) begin
          pending_q[core] <= 1'b1;
        end else if (issue && chosen == 2'(core)) begin
          pending_q[core] <= 1'b0;
        end
      end
      if (issue) begin
        last_q <= chosen;
      end
    end
  end

  // capture operands with the request pulse
  always_ff @(posedge clk_i) begin
    for (int core = 0; core < 4; core++) begin
      if (req_valid_i[core]) begin
        sqrt_q[core] <= req_sqrt_i[core];
        a_q[core] <= req_a_i[32*core +: 32];
        b_q[core] <= req_b_i[32*core +: 32];
      end
    end
  end

endmodule
