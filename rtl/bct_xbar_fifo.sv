// Core request FIFO
module bct_xbar_fifo #(
  parameter int TARGETS = 17,
  parameter int WIDTH = 45,
  parameter int DEPTH = 8,
  localparam int IndexBits = $clog2(TARGETS)
) (
  input  logic                 clk_i,
  input  logic                 rst_ni,

  input  logic                 push_i,
  input  logic [IndexBits-1:0] push_index_i,
  input  logic [WIDTH-1:0]     push_data_i,

  input  logic                 pop_i,
  output logic [TARGETS-1:0]   head_target_o,
  output logic [WIDTH-1:0]     head_data_o,
  output logic                 head_aged_o
);

  localparam int Slots = DEPTH - 1;
  localparam logic [2:0] AgeLimit = 3'd7;

  logic                 head_valid_q;
  logic [TARGETS-1:0]   head_target_q;
  logic [WIDTH-1:0]     head_data_q;
  logic [2:0]           wait_q;
  logic                 aged_q;

  logic [Slots-1:0]                slot_valid_q;
  logic [Slots-1:0][IndexBits-1:0] slot_index_q;
  logic [Slots-1:0][WIDTH-1:0]     slot_data_q;
  logic [Slots-1:0]                write_ptr_q;
  logic [Slots-1:0]                read_ptr_q;

  logic                 slots_empty;
  logic                 park;
  logic                 advance;
  logic                 refill;
  logic                 next_valid;
  logic [IndexBits-1:0] oldest_index;
  logic [WIDTH-1:0]     oldest_data;
  logic [IndexBits-1:0] next_index;
  logic [WIDTH-1:0]     next_data;
  logic [TARGETS-1:0]   next_target;

  // Park every push behind a full head
  // Parking depends on registered state alone, so the late pop reaches only
  // the head register and the pointers. A push parked in the cycle in which
  // the head leaves an empty ring is taken at once and its slot freed.
  assign slots_empty = ~|slot_valid_q;
  assign park = push_i & (head_valid_q | ~slots_empty);
  assign advance = pop_i | ~head_valid_q;
  assign refill = advance & (~slots_empty | park);

  // Read the oldest slot
  always_comb begin
    oldest_index = '0;
    oldest_data = '0;
    for (int s = 0; s < Slots; s++) begin
      oldest_index = oldest_index | (slot_index_q[s] & {IndexBits{read_ptr_q[s]}});
      oldest_data = oldest_data | (slot_data_q[s] & {WIDTH{read_ptr_q[s]}});
    end
  end

  // Choose the next head and decode its target
  assign next_valid = ~slots_empty | push_i;
  assign next_index = slots_empty ? push_index_i : oldest_index;
  assign next_data = slots_empty ? push_data_i : oldest_data;

  always_comb begin
    for (int t = 0; t < TARGETS; t++) begin
      next_target[t] = next_valid & (next_index == IndexBits'(t));
    end
  end

  // Load the head
  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      head_valid_q <= 1'b0;
      head_target_q <= '0;
    end else if (advance) begin
      head_valid_q <= next_valid;
      head_target_q <= next_target;
    end
  end

  always_ff @(posedge clk_i) begin
    if (advance) begin
      head_data_q <= next_data;
    end
  end

  // Move the ring pointers
  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      slot_valid_q <= '0;
      write_ptr_q <= Slots'(1);
      read_ptr_q <= Slots'(1);
    end else begin
      slot_valid_q <= (slot_valid_q | (write_ptr_q & {Slots{park}})) & ~(read_ptr_q & {Slots{refill}});
      if (park) begin
        write_ptr_q <= {write_ptr_q[Slots-2:0], write_ptr_q[Slots-1]};
      end
      if (refill) begin
        read_ptr_q <= {read_ptr_q[Slots-2:0], read_ptr_q[Slots-1]};
      end
    end
  end

  // Write the parked request
  always_ff @(posedge clk_i) begin
    for (int s = 0; s < Slots; s++) begin
      if (park && write_ptr_q[s]) begin
        slot_index_q[s] <= push_index_i;
        slot_data_q[s] <= push_data_i;
      end
    end
  end

  // Age the head
  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      wait_q <= '0;
      aged_q <= 1'b0;
    end else if (advance) begin
      wait_q <= '0;
      aged_q <= 1'b0;
    end else if (wait_q == AgeLimit) begin
      aged_q <= 1'b1;
    end else begin
      wait_q <= wait_q + 3'd1;
    end
  end

  assign head_target_o = head_target_q;
  assign head_data_o = head_data_q;
  assign head_aged_o = aged_q;

endmodule
