// Configuration packet decoder
module bct_cfg_decoder (
  input  logic          clk_i,
  input  logic          rst_ni,

  input  logic          cmd_valid_i,
  input  logic          cmd_first_i,
  input  logic [127:0]  cmd_data_i,
  output logic          cmd_ready_o,

  output logic [7:0]    prog_we_o,
  output logic [7:0]    prog_addr_o,
  output logic [31:0]   prog_data_o,

  output logic [7:0]    cfg_valid_o,
  output logic [3:0]    cfg_addr_o,
  output logic [255:0]  cfg_data_o,
  input  logic [7:0]    running_i,
  input  logic [7:0]    error_i,

  output logic          topo_valid_o,
  output logic          topo_two_rings_o,

  output logic          dsc_valid_o,
  output logic          dsc_status_o,
  output logic [9:0]    dsc_first_o,
  output logic [10:0]   dsc_count_o,
  input  logic          dsc_ready_i
);

  localparam logic [3:0] TypeProgram  = 4'd2;
  localparam logic [3:0] TypeTopology = 4'd3;
  localparam logic [3:0] TypeStart    = 4'd4;
  localparam logic [3:0] TypeDrain    = 4'd5;
  localparam logic [3:0] TypeStatus   = 4'd6;

  localparam logic [1:0] CmdQueues = 2'd0;
  localparam logic [1:0] CmdStart  = 2'd1;
  localparam logic [1:0] CmdHalt   = 2'd2;

  localparam logic [1:0] StateIdle        = 2'd0;
  localparam logic [1:0] StateProgramLoad = 2'd1;
  localparam logic [1:0] StateTopology    = 2'd2;
  localparam logic [1:0] StateDescriptor  = 2'd3;

  // Cycles that a condition must hold before a held packet goes ahead
  localparam logic [3:0] QuietCycles = 4'd8;

  localparam logic [10:0] MaxDrainBeats = 11'd1024;

  logic [1:0]   state_q;
  logic [7:0]   mask_q;
  logic [15:0]  length_q;
  logic [9:0]   address_q;
  logic         argument_q;
  logic [1:0]   word_q;
  logic [3:0]   settle_q;
  logic [3:0]   quiet_q;
  logic [7:0]   prog_we_q;
  logic [7:0]   prog_addr_q;
  logic [31:0]  prog_data_q;
  logic [7:0]   cfg_valid_q;
  logic [1:0]   cfg_cmd_q;
  logic [7:0]   error_seen_q;
  logic         halt_pending_q;
  logic [7:0]   cfg_byte_q [8];
  logic [3:0]   cfg_closed_q [8];
  logic         topo_valid_q;
  logic         two_rings_q;
  logic         dsc_valid_q;
  logic         dsc_status_q;
  logic [9:0]   dsc_first_q;
  logic [10:0]  dsc_count_q;

  logic [31:0]  header_word1;
  logic [31:0]  header_word2;
  logic [3:0]   header_type;
  logic [7:0]   header_mask;
  logic [15:0]  header_length;
  logic         header_go;
  logic         header_take;
  logic         settled;
  logic         masked_halted;
  logic         quiet_now;
  logic         quiet;
  logic         topology_take;
  logic         start_go;
  logic         halt_go;
  logic         program_beat;
  logic         program_last;
  logic         dsc_take;
  logic [15:0]  drain_length;
  logic [15:0]  drain_rest;
  logic [10:0]  drain_chunk;
  logic [31:0]  program_word;

  // Split the header
  assign header_word1  = cmd_data_i[63:32];
  assign header_word2  = cmd_data_i[95:64];
  assign header_type   = header_word1[3:0];
  assign header_mask   = header_word1[15:8];
  assign header_length = header_word1[31:16];

  // Wait for the cores to show their state after a start
  // A core's running flag rises a few cycles after its START write, so every
  // hold condition is ignored for QuietCycles cycles after a start.
  assign settled       = (settle_q == QuietCycles);
  assign masked_halted = ((running_i & header_mask) == 8'd0);
  assign quiet_now     = (running_i == 8'd0);
  assign quiet         = settled & (quiet_q == QuietCycles - 4'd1) & quiet_now;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      settle_q <= 4'd0;
      quiet_q  <= 4'd0;
    end else begin
      // Restart both counts after a topology write too, so that credits
      // issued after the clear settle before another topology is applied.
      if (start_go | topology_take) begin
        settle_q <= 4'd0;
      end else if (!settled) begin
        settle_q <= settle_q + 4'd1;
      end
      if (start_go | topology_take | !quiet_now) begin
        quiet_q <= 4'd0;
      end else if (quiet_q != QuietCycles - 4'd1) begin
        quiet_q <= quiet_q + 4'd1;
      end
    end
  end

  // Hold a header at the head of the stream until it may act
  // The feeder stops the sample stream behind a PROGRAM or TOPOLOGY header
  // until it is taken here, so the payload is not accepted while it waits.
  always_comb begin
    case (header_type)
      TypeProgram:  header_go = settled & masked_halted;
      TypeTopology: header_go = quiet;
      TypeStart:    header_go = settled & masked_halted;
      default:      header_go = 1'b1;
    endcase
  end

  // Decide the handshakes
  assign header_take   = (state_q == StateIdle) & cmd_valid_i & cmd_first_i & header_go;
  assign start_go      = header_take & (header_type == TypeStart);
  assign topology_take = (state_q == StateTopology) & quiet & cmd_valid_i;
  assign program_beat  = (state_q == StateProgramLoad) & cmd_valid_i;
  assign program_last  = (word_q == 2'd3);
  assign dsc_take      = dsc_valid_q & dsc_ready_i;

  assign cmd_ready_o = ((state_q == StateIdle) & (!cmd_first_i | header_go)) | ((state_q == StateProgramLoad) & program_last) | ((state_q == StateTopology) & quiet);

  // Cut a drain into descriptors of at most 1024 beats
  assign drain_length = (state_q == StateIdle) ? header_length : length_q;
  assign drain_chunk  = (drain_length > 16'(MaxDrainBeats)) ? MaxDrainBeats : drain_length[10:0];
  assign drain_rest   = drain_length - {5'd0, drain_chunk};

  // Step through the packet
  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      state_q      <= StateIdle;
      mask_q       <= 8'd0;
      length_q     <= 16'd0;
      address_q    <= 10'd0;
      argument_q   <= 1'b0;
      word_q       <= 2'd0;
      dsc_valid_q  <= 1'b0;
      dsc_status_q <= 1'b0;
      dsc_first_q  <= 10'd0;
      dsc_count_q  <= 11'd0;
    end else begin
      case (state_q)
        StateIdle: begin
          if (header_take) begin
            mask_q     <= header_mask;
            length_q   <= header_length;
            address_q  <= header_word2[9:0];
            argument_q <= header_word2[16];
            word_q     <= 2'd0;
            case (header_type)
              TypeProgram:  state_q <= StateProgramLoad;
              TypeTopology: state_q <= StateTopology;
              TypeDrain: begin
                state_q      <= StateDescriptor;
                length_q     <= drain_rest;
                dsc_valid_q  <= 1'b1;
                dsc_status_q <= 1'b0;
                dsc_first_q  <= header_word2[9:0];
                dsc_count_q  <= drain_chunk;
              end
              TypeStatus: begin
                state_q      <= StateDescriptor;
                dsc_valid_q  <= 1'b1;
                dsc_status_q <= 1'b1;
                dsc_first_q  <= 10'd0;
                dsc_count_q  <= 11'd0;
              end
              default: state_q <= StateIdle;
            endcase
          end
        end

        StateProgramLoad: begin
          if (program_beat) begin
            word_q    <= word_q + 2'd1;
            address_q <= address_q + 10'd1;
            if (program_last) begin
              length_q <= length_q - 16'd1;
              if (length_q == 16'd1) begin
                state_q <= StateIdle;
              end
            end
          end
        end

        StateTopology: begin
          if (topology_take) begin
            state_q <= StateIdle;
          end
        end

        StateDescriptor: begin
          if (dsc_take & (dsc_status_q | (length_q == 16'd0))) begin
            state_q     <= StateIdle;
            dsc_valid_q <= 1'b0;
          end else if (dsc_take) begin
            length_q    <= drain_rest;
            dsc_count_q <= drain_chunk;
          end
        end

        default: state_q <= StateIdle;
      endcase
    end
  end

  // Write the instruction memories one word per cycle
  assign program_word = cmd_data_i[32 * word_q +: 32];

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      prog_we_q <= 8'd0;
    end else begin
      prog_we_q <= program_beat ? mask_q : 8'd0;
    end
  end

  always_ff @(posedge clk_i) begin
    if (program_beat) begin
      prog_addr_q <= address_q[7:0];
      prog_data_q <= program_word;
    end
  end

  assign prog_we_o   = prog_we_q;
  assign prog_addr_o = prog_addr_q;
  assign prog_data_o = prog_data_q;

  // Halt every core after a core's error
  // A core that stops with an error leaves its neighbours waiting on its
  // queues, and a held topology packet could then never act. The halt goes
  // out in the first cycle that carries no other configuration write.
  assign halt_go = halt_pending_q & !topology_take & !start_go;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      error_seen_q   <= 8'd0;
      halt_pending_q <= 1'b0;
    end else begin
      error_seen_q <= error_i;
      if ((error_i & ~error_seen_q) != 8'd0) begin
        halt_pending_q <= 1'b1;
      end else if (halt_go) begin
        halt_pending_q <= 1'b0;
      end
    end
  end

  // Write the core configuration
  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      cfg_valid_q  <= 8'd0;
      cfg_cmd_q    <= CmdQueues;
      topo_valid_q <= 1'b0;
      two_rings_q  <= 1'b0;
    end else begin
      cfg_valid_q  <= 8'd0;
      topo_valid_q <= 1'b0;
      if (topology_take) begin
        cfg_valid_q  <= 8'hFF;
        cfg_cmd_q    <= CmdQueues;
        topo_valid_q <= 1'b1;
        two_rings_q  <= argument_q;
      end else if (start_go) begin
        cfg_valid_q <= header_mask;
        cfg_cmd_q   <= CmdStart;
      end else if (halt_go) begin
        cfg_valid_q <= 8'hFF;
        cfg_cmd_q   <= CmdHalt;
      end
    end
  end

  for (genvar c = 0; c < 8; c++) begin : g_cfg
    always_ff @(posedge clk_i) begin
      if (topology_take) begin
        cfg_byte_q[c] <= cmd_data_i[8 * c +: 8];
        cfg_closed_q[c] <= cmd_data_i[8 * (8 + c) +: 4];
      end else if (start_go) begin
        cfg_byte_q[c] <= header_word2[7:0];
        cfg_closed_q[c] <= 4'd0;
      end
    end

    assign cfg_data_o[32 * c +: 32] = {20'd0, cfg_closed_q[c], cfg_byte_q[c]};
  end

  assign cfg_valid_o      = cfg_valid_q;
  assign cfg_addr_o       = {2'd0, cfg_cmd_q};
  assign topo_valid_o     = topo_valid_q;
  assign topo_two_rings_o = two_rings_q;

  // Pass drain and status descriptors
  assign dsc_valid_o  = dsc_valid_q;
  assign dsc_status_o = dsc_status_q;
  assign dsc_first_o  = dsc_first_q;
  assign dsc_count_o  = dsc_count_q;

  // Mark the fields that no packet uses
  // verilator lint_off UNUSEDSIGNAL
  logic unused_fields;
  assign unused_fields = ^{header_word2[31:17], header_word2[15:10], header_word1[7:4]};
  // verilator lint_on UNUSEDSIGNAL

endmodule
