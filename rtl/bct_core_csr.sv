// Control and status registers
module bct_core_csr (
  input  logic        clk_i,
  input  logic        rst_i,
  input  logic [2:0]  core_id_i,

  input  logic        start_i,
  input  logic        running_i,
  input  logic        retire_i,
  input  logic        stop_i,

  input  logic [11:0] addr_i,
  output logic [31:0] read_data_o,
  input  logic        write_i,
  input  logic [1:0]  op_i,
  input  logic [31:0] source_i,

  input  logic [3:0]  reader_fire_i,
  output logic [3:0]  reader_active_o,
  output logic [11:0] reader_addr_o [4]
);

  logic [31:0] cycle_q;
  logic [31:0] instret_q;
  logic [31:0] write_data;
  logic [31:0] reader_base [4];
  logic [31:0] reader_stride [4];
  logic [31:0] reader_count [4];
  logic        reader_write;
  logic [1:0]  reader_index;

  // Count cycles and retired instructions since START
  always_ff @(posedge clk_i) begin
    if (rst_i || start_i) begin
      cycle_q   <= 32'd0;
      instret_q <= 32'd0;
    end else begin
      if (running_i) begin
        cycle_q <= cycle_q + 32'd1;
      end
      if (retire_i) begin
        instret_q <= instret_q + 32'd1;
      end
    end
  end

  // Read the addressed register
  assign reader_index = addr_i[3:2];

  always_comb begin
    read_data_o = 32'd0;
    case (addr_i)
      12'hF14: read_data_o = {29'd0, core_id_i};
      12'hB00: read_data_o = cycle_q;
      12'hB02: read_data_o = instret_q;
      default: begin
        case (addr_i[1:0])
          2'd0:    read_data_o = reader_base[reader_index];
          2'd1:    read_data_o = reader_stride[reader_index];
          default: read_data_o = reader_count[reader_index];
        endcase
      end
    endcase
  end

  // Apply the write, set or clear
  always_comb begin
    case (op_i)
      2'b01:   write_data = source_i;
      2'b10:   write_data = read_data_o | source_i;
      default: write_data = read_data_o & ~source_i;
    endcase
  end

  assign reader_write = write_i && addr_i[11:4] == 8'h7C;

  for (genvar q = 0; q < 4; q++) begin : g_reader
    bct_core_reader u_reader (
      .clk_i       (clk_i),
      .rst_i       (rst_i),
      .write_i     (reader_write && reader_index == 2'(q)),
      .select_i    (addr_i[1:0]),
      .data_i      (write_data),
      .fire_i      (reader_fire_i[q]),
      .stop_i      (stop_i),
      .active_o    (reader_active_o[q]),
      .word_addr_o (reader_addr_o[q]),
      .base_o      (reader_base[q]),
      .stride_o    (reader_stride[q]),
      .count_o     (reader_count[q])
    );
  end

endmodule
