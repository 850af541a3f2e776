// Load-store unit and stream reader port
module bct_core_lsu (
  input  logic             clk_i,
  input  logic             rst_i,

  input  logic             core_req_i,
  input  logic             core_write_i,
  input  logic [15:0]      core_addr_i,
  input  logic [3:0]       core_be_i,
  input  logic [31:0]      core_wdata_i,
  input  logic [4:0]       core_rd_i,
  input  logic             core_to_queue_i,
  input  logic [1:0]       core_queue_i,
  input  logic [1:0]       core_slot_i,
  input  logic [1:0]       core_size_i,
  input  logic             core_unsigned_i,
  input  logic             ex1_mem_i,

  input  logic             readers_enabled_i,
  input  logic [3:0]       reader_active_i,
  input  logic [3:0]       reader_room_i,
  input  logic [11:0]      reader_addr_i [4],
  output logic [3:0]       reader_fire_o,

  output logic             credit_ge1_o,
  output logic             credit_ge2_o,

  output logic             lsu_req_valid_o,
  output logic [15:0]      lsu_req_addr_o,
  output logic             lsu_req_write_o,
  output logic [3:0]       lsu_req_be_o,
  output logic [31:0]      lsu_req_wdata_o,
  input  logic             lsu_req_credit_i,
  input  logic             lsu_rsp_valid_i,
  input  logic [31:0]      lsu_rsp_rdata_i,

  output logic             load_valid_o,
  output logic [4:0]       load_rd_o,
  output logic             load_to_queue_o,
  output logic [1:0]       load_queue_o,
  output logic [1:0]       load_slot_o,
  output logic [31:0]      load_data_o,
  output logic [3:0]       reader_valid_o,
  output logic [31:0]      reader_data_o,

  output logic             stores_pending_o,
  output logic             busy_o
);

  // Record fields of an outstanding load
  localparam int RecordBits = 16;

  logic                  req_valid_q;
  logic [15:0]           req_addr_q;
  logic                  req_write_q;
  logic [3:0]            req_be_q;
  logic [31:0]           req_wdata_q;
  logic [3:0]            credits_q;
  logic [3:0]            credits_next;
  logic                  credit_in_q;
  logic [3:0]            store_distance_q;
  logic                  rsp_valid_q;
  logic [31:0]           rsp_data_q;
  logic [1:0]            reader_turn_q;
  logic [RecordBits-1:0] record_q [16];
  logic [3:0]            record_head_q;
  logic [3:0]            record_tail_q;
  logic [4:0]            record_count_q;

  logic [3:0]            candidate;
  logic                  reader_go;
  logic [1:0]            reader_pick;
  logic                  found;
  logic                  request;
  logic                  push;
  logic [RecordBits-1:0] push_record;
  logic [RecordBits-1:0] head_record;
  logic                  head_reader;
  logic [1:0]            head_queue;
  logic [4:0]            head_rd;
  logic                  head_to_queue;
  logic [1:0]            head_slot;
  logic [1:0]            head_size;
  logic                  head_unsigned;
  logic [1:0]            head_offset;
  logic [15:0]           shifted;

  // Pick a stream reader round-robin
  // A reader takes the port only when EX1 holds no load or store and two
  // credits are left, so that the core's next access always has one.
  assign candidate = reader_active_i & reader_room_i;
  assign reader_go = readers_enabled_i && !ex1_mem_i && credits_q >= 4'd2;

  always_comb begin
    found       = 1'b0;
    reader_pick = reader_turn_q;
    for (int i = 0; i < 4; i++) begin
      if (!found && candidate[2'(reader_turn_q + 2'(i))]) begin
        found       = 1'b1;
        reader_pick = 2'(reader_turn_q + 2'(i));
      end
    end
  end

  always_comb begin
    reader_fire_o = 4'd0;
    if (reader_go && found) begin
      reader_fire_o[reader_pick] = 1'b1;
    end
  end

  assign request = core_req_i | (reader_go & found);

  // Register the request port
  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      req_valid_q   <= 1'b0;
      reader_turn_q <= 2'd0;
    end else begin
      req_valid_q <= request;
      if (!core_req_i && reader_go && found) begin
        reader_turn_q <= reader_pick + 2'd1;
      end
    end
  end

  always_ff @(posedge clk_i) begin
    if (core_req_i) begin
      req_addr_q  <= core_addr_i;
      req_write_q <= core_write_i;
      req_be_q    <= core_be_i;
      req_wdata_q <= core_wdata_i;
    end else if (reader_go && found) begin
      req_addr_q  <= {2'b00, reader_addr_i[reader_pick], 2'b00};
      req_write_q <= 1'b0;
      req_be_q    <= 4'b1111;
    end
  end

  assign lsu_req_valid_o = req_valid_q;
  assign lsu_req_addr_o  = req_addr_q;
  assign lsu_req_write_o = req_write_q;
  assign lsu_req_be_o    = req_be_q;
  assign lsu_req_wdata_o = req_wdata_q;

  // Count request credits
  assign credits_next = credits_q + {3'd0, credit_in_q} - {3'd0, request};

  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      credits_q   <= 4'd8;
      credit_in_q <= 1'b0;
    end else begin
      credits_q   <= credits_next;
      credit_in_q <= lsu_req_credit_i;
    end
  end

  // Count the credits still due up to the youngest store
  // The request FIFO returns credits in request order, so a fence can wait
  // for the core's own stores without waiting for the stream readers.
  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      store_distance_q <= 4'd0;
    end else if (core_req_i && core_write_i) begin
      store_distance_q <= 4'd8 - credits_next;
    end else if (credit_in_q && store_distance_q != 4'd0) begin
      store_distance_q <= store_distance_q - 4'd1;
    end
  end

  assign stores_pending_o = store_distance_q != 4'd0;

  assign credit_ge1_o = credits_q != 4'd0;
  assign credit_ge2_o = credits_q >= 4'd2;

  // Record every load in request order
  assign push = core_req_i ? !core_write_i : (reader_go & found);

  always_comb begin
    if (core_req_i) begin
      push_record = {1'b0, core_queue_i, core_rd_i, core_to_queue_i, core_slot_i,
                     core_size_i, core_unsigned_i, core_addr_i[1:0]};
    end else begin
      push_record = {1'b1, reader_pick, 5'd0, 1'b0, 2'd0, 2'd2, 1'b0, 2'd0};
    end
  end

  always_ff @(posedge clk_i) begin
    if (push) begin
      record_q[record_tail_q] <= push_record;
    end
  end

  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      record_head_q  <= 4'd0;
      record_tail_q  <= 4'd0;
      record_count_q <= 5'd0;
    end else begin
      if (push) begin
        record_tail_q <= record_tail_q + 4'd1;
      end
      if (rsp_valid_q) begin
        record_head_q <= record_head_q + 4'd1;
      end
      record_count_q <= record_count_q + {4'd0, push} - {4'd0, rsp_valid_q};
    end
  end

  // Register the response port
  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= lsu_rsp_valid_i;
    end
    rsp_data_q <= lsu_rsp_rdata_i;
  end

  // Extract the loaded bytes
  assign head_record = record_q[record_head_q];
  assign {head_reader, head_queue, head_rd, head_to_queue, head_slot,
          head_size, head_unsigned, head_offset} = head_record;

  assign shifted = 16'(rsp_data_q >> {head_offset, 3'b000});

  always_comb begin
    case (head_size)
      2'd0:    load_data_o = {{24{!head_unsigned & shifted[7]}}, shifted[7:0]};
      2'd1:    load_data_o = {{16{!head_unsigned & shifted[15]}}, shifted[15:0]};
      default: load_data_o = rsp_data_q;
    endcase
  end

  assign load_valid_o    = rsp_valid_q & !head_reader;
  assign load_rd_o       = head_rd;
  assign load_to_queue_o = head_to_queue;
  assign load_queue_o    = head_queue;
  assign load_slot_o     = head_slot;

  always_comb begin
    reader_valid_o = 4'd0;
    if (rsp_valid_q && head_reader) begin
      reader_valid_o[head_queue] = 1'b1;
    end
  end

  assign reader_data_o = rsp_data_q;

  // Count a request as outstanding until its credit returns
  // A store has left the request FIFO, and so reached its bank, once the
  // credit is back, so a halted core reports idle only after its last store.
  assign busy_o = req_valid_q | credit_in_q | credits_q != 4'd8 | record_count_q != 5'd0;

endmodule
