// Bank arbiter
module bct_xbar_arbiter #(
  parameter int NUM_CORES = 8
) (
  input  logic                 clk_i,
  input  logic                 rst_ni,

  input  logic [NUM_CORES-1:0] core_req_i,
  input  logic [NUM_CORES-1:0] core_aged_i,
  input  logic [NUM_CORES-1:0] core_partial_i,
  input  logic                 fdr_req_i,
  input  logic                 fdr_aged_i,
  input  logic                 drn_req_i,
  input  logic                 drn_aged_i,

  output logic [NUM_CORES-1:0] core_gnt_o,
  output logic                 fdr_gnt_o,
  output logic                 drn_gnt_o,
  output logic                 busy_o
);

  logic                 lock_q;
  logic                 closed;
  logic                 any_aged;
  logic                 stream_req;
  logic                 stream_aged;
  logic                 stream_open;
  logic [NUM_CORES-1:0] core_cand;

  // Rank the requests
  // An aged core request beats the streams, and the streams beat the other
  // cores. A stream beat that has itself waited eight cycles beats every
  // core, so that aged cores cannot hold a bank against a stream for ever.
  // Nothing is granted while a sub-word store writes back, nor in the first
  // reset cycle, before the request registers have cleared.
  assign closed = lock_q | ~rst_ni;
  assign any_aged = |(core_req_i & core_aged_i);
  assign stream_req = fdr_req_i | drn_req_i;
  assign stream_aged = (fdr_req_i & fdr_aged_i) | (drn_req_i & drn_aged_i);
  assign core_cand = core_req_i & {NUM_CORES{~closed & ~stream_aged}} & (core_aged_i | {NUM_CORES{~any_aged & ~stream_req}});

  // Pick a core
  bct_xbar_rr #(
    .N (NUM_CORES)
  ) u_rr (
    .clk_i  (clk_i),
    .rst_ni (rst_ni),
    .req_i  (core_cand),
    .gnt_o  (core_gnt_o)
  );

  // Prefer the feeder over the drain
  // The drain then falls one bank group behind the feeder and stays there,
  // so the feeder keeps its full rate.
  assign stream_open = ~closed & (~any_aged | stream_aged);
  assign fdr_gnt_o = stream_open & fdr_req_i;
  assign drn_gnt_o = stream_open & drn_req_i & ~fdr_req_i;

  // Lock the bank for a sub-word write-back
  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      lock_q <= 1'b0;
    end else begin
      lock_q <= |(core_gnt_o & core_partial_i);
    end
  end

  assign busy_o = |core_req_i | stream_req | lock_q;

endmodule
