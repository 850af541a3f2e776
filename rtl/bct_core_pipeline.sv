// Core pipeline from decode to write-back
module bct_core_pipeline (
  input  logic        clk_i,
  input  logic        free_clk_i,
  input  logic        rst_i,
  input  logic [2:0]  core_id_i,

  input  logic        start_i,
  input  logic        halt_i,
  input  logic [3:0]  queue_enable_i,
  input  logic [3:0]  forward_enable_i,

  input  logic        fetch_valid_i,
  input  logic [31:0] fetch_inst_i,
  input  logic [9:0]  fetch_pc_i,
  output logic        fetch_pop_o,
  output logic        redirect_o,
  output logic [9:0]  redirect_pc_o,
  output logic        stop_o,

  input  logic [3:0]  inq_available_i,
  input  logic [31:0] inq_head_i [4],
  output logic [3:0]  inq_ex1_pop_o,
  output logic [3:0]  inq_pop_o,

  input  logic [2:0]  outq_free_i [4],
  input  logic [1:0]  outq_alloc_ptr_i [4],
  output logic [3:0]  outq_alloc_forward_o,
  output logic [31:0] outq_forward_data_o [4],
  output logic [3:0]  outq_alloc_own_o,
  output logic [3:0]  outq_wb_fill_o,
  output logic [1:0]  outq_wb_slot_o,
  output logic [31:0] outq_wb_data_o,
  output logic [3:0]  outq_late_fill_o,
  output logic [1:0]  outq_late_slot_o,
  output logic [31:0] outq_late_data_o,

  output logic        mem_req_o,
  output logic        mem_write_o,
  output logic [15:0] mem_addr_o,
  output logic [3:0]  mem_be_o,
  output logic [31:0] mem_wdata_o,
  output logic [4:0]  mem_rd_o,
  output logic        mem_to_queue_o,
  output logic [1:0]  mem_queue_o,
  output logic [1:0]  mem_slot_o,
  output logic [1:0]  mem_size_o,
  output logic        mem_unsigned_o,
  output logic        ex1_mem_o,
  input  logic        mem_credit_ge1_i,
  input  logic        mem_credit_ge2_i,
  input  logic        mem_busy_i,
  input  logic        stores_pending_i,

  input  logic        load_valid_i,
  input  logic [4:0]  load_rd_i,
  input  logic        load_to_queue_i,
  input  logic [1:0]  load_queue_i,
  input  logic [1:0]  load_slot_i,
  input  logic [31:0] load_data_i,

  input  logic [3:0]  reader_fire_i,
  output logic [3:0]  reader_active_o,
  output logic [11:0] reader_addr_o [4],
  output logic        readers_enabled_o,

  output logic        dsq_req_valid_o,
  output logic        dsq_req_sqrt_o,
  output logic [31:0] dsq_req_a_o,
  output logic [31:0] dsq_req_b_o,
  input  logic        dsq_rsp_valid_i,
  input  logic [31:0] dsq_rsp_result_i,

  output logic        error_o,
  output logic        idle_o
);

  // Decode outputs
  logic        dec_legal;
  logic        dec_halt;
  logic        dec_uses_rs1;
  logic        dec_uses_rs2;
  logic        dec_reads_acc;
  logic        dec_writes_rd;
  logic        dec_peek;
  logic        dec_branch;
  logic        dec_jal;
  logic        dec_jalr;
  logic        dec_load;
  logic        dec_store;
  logic        dec_fence;
  logic        dec_csr;
  logic        dec_mul;
  logic        dec_div;
  logic        dec_cmplx;
  logic        dec_dsq;
  logic        dec_sqrt;
  logic        dec_a_pc;
  logic        dec_a_zero;
  logic        dec_a_zimm;
  logic        dec_b_rs2;
  logic        dec_b_four;
  logic [3:0]  dec_alu_op;
  logic [31:0] dec_imm;
  logic        dec_csr_write;

  // Decode stage
  logic [4:0]  id_rs1;
  logic [4:0]  id_rs2;
  logic [4:0]  id_rd;
  logic        id_ok;
  logic        id_rs1_queue;
  logic        id_rs2_queue;
  logic        id_rd_queue;
  logic        id_rs1_rf;
  logic        id_rs2_rf;
  logic        id_acc_rf;
  logic        id_writes_rf;
  logic        id_late;
  logic        id_ex2_result;
  logic        id_mem;
  logic [3:0]  id_source_queue;
  logic [3:0]  id_pop;
  logic        id_pop_late;
  logic [3:0]  id_pop_now;
  logic [3:0]  id_forward;
  logic [3:0]  id_forward_from_rs1;
  logic [3:0]  id_own;
  logic [31:0] rf_rs1;
  logic [31:0] rf_rs2;
  logic [31:0] rf_acc;
  logic [31:0] id_rs1_value;
  logic [31:0] id_rs2_value;
  logic [31:0] id_acc_value;
  logic [31:0] id_a_value;
  logic        wb_hits_rs1;
  logic        wb_hits_rs2;
  logic        wb_hits_acc;
  logic        ex1_hits_rs1;
  logic        ex1_hits_rs2;
  logic        ex1_hits_acc;
  logic        ex2_hits_rs1;
  logic        ex2_hits_rs2;
  logic        ex2_hits_acc;
  logic        stall_pending;
  logic        stall_product;
  logic        stall_queue;
  logic        stall_slot;
  logic        stall_memory;
  logic        stall_unit;
  logic        stall_fence;
  logic        stall;
  logic        issue;
  logic        issue_kept;

  // Scoreboard
  logic [31:0] pending_q;
  logic [31:0] pending_set;
  logic [31:0] pending_clear;
  logic        pend_rs1;
  logic        pend_rs2;
  logic        pend_rd;

  // EX1 stage registers
  logic        ex1_valid_q;
  logic [9:0]  ex1_pc_q;
  logic [31:0] ex1_a_q;
  logic [31:0] ex1_b_q;
  logic [31:0] ex1_acc_q;
  logic [31:0] ex1_imm_q;
  logic [4:0]  ex1_rd_q;
  logic [2:0]  ex1_funct3_q;
  logic [11:0] ex1_csr_addr_q;
  logic [3:0]  ex1_alu_op_q;
  logic        ex1_legal_q;
  logic        ex1_halt_q;
  logic        ex1_branch_q;
  logic        ex1_jal_q;
  logic        ex1_jalr_q;
  logic        ex1_load_q;
  logic        ex1_store_q;
  logic        ex1_csr_q;
  logic        ex1_csr_write_q;
  logic        ex1_div_q;
  logic        ex1_cmplx_q;
  logic        ex1_dsq_q;
  logic        ex1_sqrt_q;
  logic        ex1_b_rs2_q;
  logic        ex1_b_four_q;
  logic        ex1_writes_rf_q;
  logic        ex1_late_q;
  logic        ex1_ex2_result_q;
  logic        ex1_push_q;
  logic [1:0]  ex1_push_queue_q;
  logic [3:0]  ex1_pop_q;
  logic [3:0]  ex1_forward_q;
  logic [3:0]  ex1_forward_from_rs1_q;
  logic        ex1_rs1_from_ex2_q;
  logic        ex1_rs1_from_wb_q;
  logic        ex1_rs2_from_ex2_q;
  logic        ex1_rs2_from_wb_q;
  logic        ex1_acc_from_wb_q;
  logic        ex1_acc_from_ex2_q;

  // EX1 stage logic
  logic [31:0] ex1_rs1;
  logic [31:0] ex1_rs2;
  logic [31:0] ex1_acc;
  logic [31:0] ex1_operand_b;
  logic [31:0] alu_result;
  logic        branch_taken;
  logic [31:0] agu;
  logic [9:0]  branch_target;
  logic [9:0]  jump_target;
  logic        jumps;
  logic        jump_fault;
  logic        mem_aligned;
  logic        mem_in_range;
  logic        mem_fault;
  logic        ex1_stop;
  logic        ex1_error;
  logic        commit;
  logic [31:0] csr_read;
  logic [31:0] ex1_result;
  logic [9:0]  link;
  logic [2:0]  ex1_alloc [4];
  logic [1:0]  own_slot;
  logic [3:0]  byte_enable;

  // EX2 and WB stage registers
  logic        ex2_valid_q;
  logic        ex2_writes_rf_q;
  logic [4:0]  ex2_rd_q;
  logic        ex2_ex2_result_q;
  logic [31:0] ex2_result_q;
  logic [31:0] ex2_acc_q;
  logic        ex2_acc_from_wb_q;
  logic        ex2_push_q;
  logic [1:0]  ex2_push_queue_q;
  logic [1:0]  ex2_slot_q;
  logic [31:0] product;
  logic [31:0] ex2_acc;
  logic        wb_valid_q;
  logic        wb_writes_rf_q;
  logic [4:0]  wb_rd_q;
  logic [31:0] wb_result_q;
  logic        wb_push_q;
  logic [1:0]  wb_push_queue_q;
  logic [1:0]  wb_slot_q;

  // Late results
  logic        div_busy;
  logic        div_done;
  logic [31:0] div_result;
  logic        div_accept;
  logic [4:0]  div_rd_q;
  logic        div_to_queue_q;
  logic [1:0]  div_queue_q;
  logic [1:0]  div_slot_q;
  logic        dsq_pending_q;
  logic [4:0]  dsq_rd_q;
  logic        dsq_to_queue_q;
  logic [1:0]  dsq_queue_q;
  logic [1:0]  dsq_slot_q;
  logic        dsq_valid_q;
  logic        dsq_sqrt_q;
  logic [31:0] dsq_a_q;
  logic [31:0] dsq_b_q;
  logic        dsq_held_q;
  logic [31:0] dsq_result_q;
  logic        dsq_accept;
  logic        late_valid;
  logic [4:0]  late_rd;
  logic        late_to_queue;
  logic [1:0]  late_queue;
  logic [1:0]  late_slot;
  logic [31:0] late_data;

  // Core state
  logic        halted_q;
  logic        error_q;

  // Decode and issue

  bct_core_decoder u_decoder (
    .inst_i      (fetch_inst_i),
    .legal_o     (dec_legal),
    .halt_o      (dec_halt),
    .uses_rs1_o  (dec_uses_rs1),
    .uses_rs2_o  (dec_uses_rs2),
    .reads_acc_o (dec_reads_acc),
    .writes_rd_o (dec_writes_rd),
    .peek_o      (dec_peek),
    .is_branch_o (dec_branch),
    .is_jal_o    (dec_jal),
    .is_jalr_o   (dec_jalr),
    .is_load_o   (dec_load),
    .is_store_o  (dec_store),
    .is_fence_o  (dec_fence),
    .is_csr_o    (dec_csr),
    .is_mul_o    (dec_mul),
    .is_div_o    (dec_div),
    .is_cmplx_o  (dec_cmplx),
    .is_dsq_o    (dec_dsq),
    .is_sqrt_o   (dec_sqrt),
    .a_pc_o      (dec_a_pc),
    .a_zero_o    (dec_a_zero),
    .a_zimm_o    (dec_a_zimm),
    .b_rs2_o     (dec_b_rs2),
    .b_four_o    (dec_b_four),
    .alu_op_o    (dec_alu_op),
    .imm_o       (dec_imm),
    .csr_write_o (dec_csr_write)
  );

  assign id_rs1 = fetch_inst_i[19:15];
  assign id_rs2 = fetch_inst_i[24:20];
  assign id_rd  = fetch_inst_i[11:7];

  // Only a legal instruction that does not halt uses anything
  assign id_ok = dec_legal & !dec_halt;

  // Map enabled queue registers
  assign id_rs1_queue = id_ok && dec_uses_rs1 && id_rs1[4:2] == 3'b111 && queue_enable_i[id_rs1[1:0]];
  assign id_rs2_queue = id_ok && dec_uses_rs2 && id_rs2[4:2] == 3'b111 && queue_enable_i[id_rs2[1:0]];
  assign id_rd_queue  = id_ok && dec_writes_rd && id_rd[4:2] == 3'b111 && queue_enable_i[id_rd[1:0]];

  assign id_rs1_rf    = id_ok && dec_uses_rs1 && id_rs1 != 5'd0 && !id_rs1_queue;
  assign id_rs2_rf    = id_ok && dec_uses_rs2 && id_rs2 != 5'd0 && !id_rs2_queue;
  assign id_acc_rf    = id_ok && dec_reads_acc && id_rd != 5'd0 && !id_rd_queue;
  assign id_late      = dec_load | dec_div | dec_dsq;
  assign id_writes_rf = id_ok && dec_writes_rd && id_rd != 5'd0 && !id_rd_queue && !id_late;
  assign id_ex2_result = dec_mul | dec_cmplx;
  assign id_mem       = id_ok & (dec_load | dec_store);

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      id_source_queue[q]     = (id_rs1_queue && id_rs1[1:0] == 2'(q))
                             | (id_rs2_queue && id_rs2[1:0] == 2'(q));
      id_forward_from_rs1[q] = id_rs1_queue && id_rs1[1:0] == 2'(q);
      id_own[q]              = id_rd_queue && id_rd[1:0] == 2'(q);
    end
  end

  assign id_pop     = dec_peek ? 4'd0 : id_source_queue;
  assign id_forward = id_pop & forward_enable_i;

  // Pop in ID unless the instruction can still fault in EX1
  // Loads, stores, branches and jalr check their address or target in EX1
  // and pop no queue when they fault, so they pop at commit. Every other
  // instruction pops as it leaves ID, which lets the queue credit the entry
  // in time for one word per cycle.
  assign id_pop_late = dec_load | dec_store | dec_branch | dec_jalr;
  assign id_pop_now  = id_pop_late ? 4'd0 : id_pop;

  // Read the register file
  bct_core_regfile u_regfile (
    .clk_i       (clk_i),
    .rs1_addr_i  (id_rs1),
    .rs2_addr_i  (id_rs2),
    .rs3_addr_i  (id_rd),
    .rs1_data_o  (rf_rs1),
    .rs2_data_o  (rf_rs2),
    .rs3_data_o  (rf_acc),
    .wb_we_i     (wb_valid_q & wb_writes_rf_q),
    .wb_addr_i   (wb_rd_q),
    .wb_data_i   (wb_result_q),
    .late_we_i   (late_valid & !late_to_queue),
    .late_addr_i (late_rd),
    .late_data_i (late_data)
  );

  // Compare the sources with older destinations
  assign ex1_hits_rs1 = ex1_valid_q && ex1_writes_rf_q && ex1_rd_q == id_rs1;
  assign ex1_hits_rs2 = ex1_valid_q && ex1_writes_rf_q && ex1_rd_q == id_rs2;
  assign ex1_hits_acc = ex1_valid_q && ex1_writes_rf_q && ex1_rd_q == id_rd;
  assign ex2_hits_rs1 = ex2_valid_q && ex2_writes_rf_q && ex2_rd_q == id_rs1;
  assign ex2_hits_rs2 = ex2_valid_q && ex2_writes_rf_q && ex2_rd_q == id_rs2;
  assign ex2_hits_acc = ex2_valid_q && ex2_writes_rf_q && ex2_rd_q == id_rd;
  assign wb_hits_rs1  = wb_valid_q && wb_writes_rf_q && wb_rd_q == id_rs1;
  assign wb_hits_rs2  = wb_valid_q && wb_writes_rf_q && wb_rd_q == id_rs2;
  assign wb_hits_acc  = wb_valid_q && wb_writes_rf_q && wb_rd_q == id_rd;

  // Bypass the write-back stage
  assign id_rs1_value = id_rs1_queue ? inq_head_i[id_rs1[1:0]]
                      : wb_hits_rs1  ? wb_result_q : rf_rs1;
  assign id_rs2_value = id_rs2_queue ? inq_head_i[id_rs2[1:0]]
                      : wb_hits_rs2  ? wb_result_q : rf_rs2;
  assign id_acc_value = !id_acc_rf   ? 32'd0
                      : wb_hits_acc  ? wb_result_q : rf_acc;

  always_comb begin
    if (dec_a_pc) begin
      id_a_value = {22'd0, fetch_pc_i};
    end else if (dec_a_zero) begin
      id_a_value = 32'd0;
    end else if (dec_a_zimm) begin
      id_a_value = {27'd0, id_rs1};
    end else begin
      id_a_value = id_rs1_value;
    end
  end

  // Wait for late results
  // A source or destination that waits for a load, a divide or a
  // divide/square-root result stalls, and so does one that the late
  // instruction in EX1 is about to claim.
  assign pend_rs1 = pending_q[id_rs1] | ex1_valid_q & ex1_late_q & ex1_rd_q == id_rs1 & id_rs1 != 5'd0;
  assign pend_rs2 = pending_q[id_rs2] | ex1_valid_q & ex1_late_q & ex1_rd_q == id_rs2 & id_rs2 != 5'd0;
  assign pend_rd  = pending_q[id_rd]  | ex1_valid_q & ex1_late_q & ex1_rd_q == id_rd & id_rd != 5'd0;

  assign stall_pending = id_ok & (dec_uses_rs1 & pend_rs1
                                | dec_uses_rs2 & pend_rs2
                                | (dec_writes_rd | dec_reads_acc) & pend_rd);

  // Wait one cycle for a product in EX2
  assign stall_product = ex1_ex2_result_q & (id_rs1_rf & ex1_hits_rs1 | id_rs2_rf & ex1_hits_rs2);

  // Wait for queue words and outbound slots
  // A pop in ID also waits while EX1 holds a pop of the same queue that is
  // not yet committed, so that a queue pops at most once a cycle.
  always_comb begin
    stall_queue = 1'b0;
    stall_slot  = 1'b0;
    for (int q = 0; q < 4; q++) begin
      ex1_alloc[q] = ex1_valid_q ? {2'b00, ex1_forward_q[q]}
                                   + {2'b00, ex1_push_q && ex1_push_queue_q == 2'(q)} : 3'd0;
      if (id_source_queue[q] && !inq_available_i[q]) begin
        stall_queue = 1'b1;
      end
      if (id_pop_now[q] && ex1_valid_q && ex1_pop_q[q]) begin
        stall_queue = 1'b1;
      end
      if ({1'b0, id_forward[q]} + {1'b0, id_own[q]} + ex1_alloc[q] > outq_free_i[q]) begin
        stall_slot = 1'b1;
      end
    end
  end

  // Wait for a request credit and for busy units
  assign stall_memory = id_mem & !(mem_credit_ge2_i | mem_credit_ge1_i & !ex1_mem_o);
  assign stall_unit   = id_ok & dec_div & (div_busy | ex1_valid_q & ex1_div_q)
                      | id_ok & dec_dsq & (dsq_pending_q | ex1_valid_q & ex1_dsq_q);

  // Hold a fence until the older stores have left their request FIFO
  assign stall_fence = id_ok & dec_fence & (stores_pending_i | ex1_valid_q & ex1_store_q);

  assign stall = stall_pending | stall_product | stall_queue | stall_slot
               | stall_memory | stall_unit | stall_fence;
  assign issue = fetch_valid_i & !halted_q & !stall;

  // Keep only an issue that the older instruction in EX1 or a halt does not cancel
  assign issue_kept = issue & !ex1_stop & !halt_i & !redirect_o & !start_i;

  assign fetch_pop_o = issue;

  // Pipeline registers into EX1

  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      ex1_valid_q <= 1'b0;
    end else begin
      ex1_valid_q <= issue_kept;
    end
  end

  // Load the payload every cycle, because the valid bit alone marks a bubble
  always_ff @(posedge clk_i) begin
    ex1_pc_q               <= fetch_pc_i;
    ex1_a_q                <= id_a_value;
    ex1_b_q                <= id_rs2_value;
    ex1_acc_q              <= id_acc_value;
    ex1_imm_q              <= dec_imm;
    ex1_rd_q               <= id_rd;
    ex1_funct3_q           <= fetch_inst_i[14:12];
    ex1_csr_addr_q         <= fetch_inst_i[31:20];
    ex1_alu_op_q           <= dec_alu_op;
    ex1_legal_q            <= dec_legal;
    ex1_halt_q             <= dec_halt;
    ex1_branch_q           <= id_ok & dec_branch;
    ex1_jal_q              <= id_ok & dec_jal;
    ex1_jalr_q             <= id_ok & dec_jalr;
    ex1_load_q             <= id_ok & dec_load;
    ex1_store_q            <= id_ok & dec_store;
    ex1_csr_q              <= id_ok & dec_csr;
    ex1_csr_write_q        <= id_ok & dec_csr & dec_csr_write;
    ex1_div_q              <= id_ok & dec_div;
    ex1_cmplx_q            <= id_ok & dec_cmplx;
    ex1_dsq_q              <= id_ok & dec_dsq;
    ex1_sqrt_q             <= dec_sqrt;
    ex1_b_rs2_q            <= dec_b_rs2;
    ex1_b_four_q           <= dec_b_four;
    ex1_writes_rf_q        <= id_writes_rf;
    ex1_late_q             <= id_ok & id_late;
    ex1_ex2_result_q       <= id_ok & id_ex2_result;
    ex1_push_q             <= id_rd_queue;
    ex1_push_queue_q       <= id_rd[1:0];
    ex1_pop_q              <= id_pop_late ? id_pop : 4'd0;
    ex1_forward_q          <= id_forward;
    ex1_forward_from_rs1_q <= id_forward_from_rs1;
    ex1_rs1_from_ex2_q     <= id_rs1_rf & ex1_hits_rs1;
    ex1_rs1_from_wb_q      <= id_rs1_rf & !ex1_hits_rs1 & ex2_hits_rs1;
    ex1_rs2_from_ex2_q     <= id_rs2_rf & ex1_hits_rs2;
    ex1_rs2_from_wb_q      <= id_rs2_rf & !ex1_hits_rs2 & ex2_hits_rs2;
    ex1_acc_from_ex2_q     <= id_acc_rf & ex1_hits_acc;
    ex1_acc_from_wb_q      <= id_acc_rf & !ex1_hits_acc & ex2_hits_acc;
  end

  // Execute, first stage

  // Forward the older results
  assign ex1_rs1 = ex1_rs1_from_ex2_q ? ex2_result_q
                 : ex1_rs1_from_wb_q  ? wb_result_q : ex1_a_q;
  assign ex1_rs2 = ex1_rs2_from_ex2_q ? ex2_result_q
                 : ex1_rs2_from_wb_q  ? wb_result_q : ex1_b_q;
  assign ex1_acc = ex1_acc_from_wb_q  ? wb_result_q : ex1_acc_q;

  assign ex1_operand_b = ex1_b_rs2_q  ? ex1_rs2
                       : ex1_b_four_q ? 32'd4 : ex1_imm_q;

  bct_core_alu u_alu (
    .op_i            (ex1_alu_op_q),
    .a_i             (ex1_rs1),
    .b_i             (ex1_operand_b),
    .result_o        (alu_result),
    .branch_funct3_i (ex1_funct3_q),
    .rs1_i           (ex1_rs1),
    .rs2_i           (ex1_rs2),
    .taken_o         (branch_taken)
  );

  // Resolve branches and jumps
  assign agu           = ex1_rs1 + ex1_imm_q;
  assign branch_target = ex1_pc_q + ex1_imm_q[9:0];
  assign jump_target   = ex1_jalr_q ? {agu[9:1], 1'b0} : branch_target;
  assign jumps         = ex1_jal_q | ex1_jalr_q | ex1_branch_q & branch_taken;
  assign jump_fault    = jumps & jump_target[1];
  assign link          = ex1_pc_q + 10'd4;

  // Check the address before the request leaves
  always_comb begin
    case (ex1_funct3_q[1:0])
      2'd0:    mem_aligned = 1'b1;
      2'd1:    mem_aligned = !agu[0];
      default: mem_aligned = agu[1:0] == 2'b00;
    endcase
  end

  assign mem_in_range = agu[31:14] == 18'd0
                      | agu[31:4] == 28'h0000400 & ex1_funct3_q[1:0] == 2'd2;
  assign mem_fault    = (ex1_load_q | ex1_store_q) & !(mem_aligned & mem_in_range);

  // Halt in order
  // A halting instruction and everything younger have no effect, so every
  // side effect below waits for the commit of EX1.
  assign ex1_error = !ex1_legal_q | mem_fault | jump_fault;
  assign ex1_stop  = ex1_valid_q & (ex1_halt_q | ex1_error);
  assign commit    = ex1_valid_q & !ex1_halt_q & !ex1_error;

  assign redirect_o    = commit & jumps;
  assign redirect_pc_o = jump_target;
  assign stop_o        = ex1_stop | halt_i;

  // Access the CSRs
  bct_core_csr u_csr (
    .clk_i           (clk_i),
    .rst_i           (rst_i),
    .core_id_i       (core_id_i),
    .start_i         (start_i),
    .running_i       (!halted_q),
    .retire_i        (commit),
    .stop_i          (ex1_stop | halt_i),
    .addr_i          (ex1_csr_addr_q),
    .read_data_o     (csr_read),
    .write_i         (commit & ex1_csr_write_q),
    .op_i            (ex1_funct3_q[1:0]),
    .source_i        (ex1_rs1),
    .reader_fire_i   (reader_fire_i),
    .reader_active_o (reader_active_o),
    .reader_addr_o   (reader_addr_o)
  );

  assign readers_enabled_o = !halted_q;

  always_comb begin
    if (ex1_jal_q || ex1_jalr_q) begin
      ex1_result = {22'd0, link};
    end else if (ex1_csr_q) begin
      ex1_result = csr_read;
    end else begin
      ex1_result = alu_result;
    end
  end

  // Issue loads and stores
  always_comb begin
    case (ex1_funct3_q[1:0])
      2'd0:    byte_enable = 4'b0001 << agu[1:0];
      2'd1:    byte_enable = 4'b0011 << agu[1:0];
      default: byte_enable = 4'b1111;
    endcase
    case (ex1_funct3_q[1:0])
      2'd0:    mem_wdata_o = {4{ex1_rs2[7:0]}};
      2'd1:    mem_wdata_o = {2{ex1_rs2[15:0]}};
      default: mem_wdata_o = ex1_rs2;
    endcase
  end

  assign own_slot = outq_alloc_ptr_i[ex1_push_queue_q] + {1'b0, ex1_forward_q[ex1_push_queue_q]};

  assign mem_req_o      = commit & (ex1_load_q | ex1_store_q);
  assign mem_write_o    = ex1_store_q;
  assign mem_addr_o     = agu[15:0];
  assign mem_be_o       = byte_enable;
  assign mem_rd_o       = ex1_rd_q;
  assign mem_to_queue_o = ex1_push_q;
  assign mem_queue_o    = ex1_push_queue_q;
  assign mem_slot_o     = own_slot;
  assign mem_size_o     = ex1_funct3_q[1:0];
  assign mem_unsigned_o = ex1_funct3_q[2];
  assign ex1_mem_o      = ex1_valid_q & (ex1_load_q | ex1_store_q);

  // Pop the queues and claim outbound slots
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      inq_ex1_pop_o[q]        = ex1_valid_q & ex1_pop_q[q];
      inq_pop_o[q]            = commit & ex1_pop_q[q] | issue_kept & id_pop_now[q];
      outq_alloc_forward_o[q] = commit & ex1_forward_q[q];
      outq_forward_data_o[q]  = ex1_forward_from_rs1_q[q] ? ex1_a_q : ex1_b_q;
      outq_alloc_own_o[q]     = commit & ex1_push_q & ex1_push_queue_q == 2'(q);
    end
  end

  // Multiply in EX1 and EX2
  bct_core_cmul u_cmul (
    .clk_i    (clk_i),
    .cmplx_i  (ex1_cmplx_q),
    .mul_op_i (ex1_funct3_q[1:0]),
    .a_i      (ex1_rs1),
    .b_i      (ex1_rs2),
    .acc_i    (ex2_acc),
    .result_o (product)
  );

  // Divide iteratively
  bct_core_divider u_divider (
    .clk_i      (clk_i),
    .rst_i      (rst_i),
    .start_i    (commit & ex1_div_q),
    .op_i       (ex1_funct3_q[1:0]),
    .dividend_i (ex1_rs1),
    .divisor_i  (ex1_rs2),
    .busy_o     (div_busy),
    .done_o     (div_done),
    .result_o   (div_result),
    .accept_i   (div_accept)
  );

  always_ff @(posedge clk_i) begin
    if (commit && ex1_div_q) begin
      div_rd_q       <= ex1_rd_q;
      div_to_queue_q <= ex1_push_q;
      div_queue_q    <= ex1_push_queue_q;
      div_slot_q     <= own_slot;
    end
  end

  // Send divide and square-root requests
  always_ff @(posedge clk_i) begin
    if (rst_i || start_i) begin
      dsq_pending_q <= 1'b0;
    end else if (commit && ex1_dsq_q) begin
      dsq_pending_q <= 1'b1;
    end else if (dsq_accept) begin
      dsq_pending_q <= 1'b0;
    end
    if (commit && ex1_dsq_q) begin
      dsq_rd_q       <= ex1_rd_q;
      dsq_to_queue_q <= ex1_push_q;
      dsq_queue_q    <= ex1_push_queue_q;
      dsq_slot_q     <= own_slot;
    end
  end

  always_ff @(posedge free_clk_i) begin
    if (rst_i) begin
      dsq_valid_q <= 1'b0;
    end else begin
      dsq_valid_q <= commit & ex1_dsq_q;
    end
    if (commit && ex1_dsq_q) begin
      dsq_sqrt_q <= ex1_sqrt_q;
      dsq_a_q    <= ex1_rs1;
      dsq_b_q    <= ex1_rs2;
    end
  end

  assign dsq_req_valid_o = dsq_valid_q;
  assign dsq_req_sqrt_o  = dsq_sqrt_q;
  assign dsq_req_a_o     = dsq_a_q;
  assign dsq_req_b_o     = dsq_b_q;

  // Hold the divide/square-root result until the late port takes it
  always_ff @(posedge free_clk_i) begin
    if (rst_i) begin
      dsq_held_q <= 1'b0;
    end else if (dsq_rsp_valid_i) begin
      dsq_held_q <= 1'b1;
    end else if (dsq_accept) begin
      dsq_held_q <= 1'b0;
    end
    if (dsq_rsp_valid_i) begin
      dsq_result_q <= dsq_rsp_result_i;
    end
  end

  // Execute, second stage, and write-back

  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      ex2_valid_q <= 1'b0;
      wb_valid_q  <= 1'b0;
    end else begin
      ex2_valid_q <= commit;
      wb_valid_q  <= ex2_valid_q;
    end
  end

  always_ff @(posedge clk_i) begin
    ex2_writes_rf_q   <= ex1_writes_rf_q;
    ex2_rd_q          <= ex1_rd_q;
    ex2_ex2_result_q  <= ex1_ex2_result_q;
    ex2_result_q      <= ex1_result;
    ex2_acc_q         <= ex1_acc;
    ex2_acc_from_wb_q <= ex1_acc_from_ex2_q;
    ex2_push_q        <= ex1_push_q & !ex1_late_q;
    ex2_push_queue_q  <= ex1_push_queue_q;
    ex2_slot_q        <= own_slot;
  end

  // Feed the last result back as the accumulator
  assign ex2_acc = ex2_acc_from_wb_q ? wb_result_q : ex2_acc_q;

  always_ff @(posedge clk_i) begin
    wb_writes_rf_q  <= ex2_writes_rf_q;
    wb_rd_q         <= ex2_rd_q;
    wb_result_q     <= ex2_ex2_result_q ? product : ex2_result_q;
    wb_push_q       <= ex2_push_q;
    wb_push_queue_q <= ex2_push_queue_q;
    wb_slot_q       <= ex2_slot_q;
  end

  // Push results to the next core
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      outq_wb_fill_o[q]   = wb_valid_q & wb_push_q & wb_push_queue_q == 2'(q);
      outq_late_fill_o[q] = late_valid & late_to_queue & late_queue == 2'(q);
    end
  end

  assign outq_wb_slot_o   = wb_slot_q;
  assign outq_wb_data_o   = wb_result_q;
  assign outq_late_slot_o = late_slot;
  assign outq_late_data_o = late_data;

  // Late results and scoreboard

  // Give loads the late port first
  // A load response cannot wait, while the divider and the held
  // divide/square-root result keep their values until taken.
  assign dsq_accept = !load_valid_i & dsq_held_q;
  assign div_accept = !load_valid_i & !dsq_held_q & div_done;

  always_comb begin
    late_valid    = load_valid_i | dsq_held_q | div_done;
    late_rd       = load_rd_i;
    late_to_queue = load_to_queue_i;
    late_queue    = load_queue_i;
    late_slot     = load_slot_i;
    late_data     = load_data_i;
    if (!load_valid_i && dsq_held_q) begin
      late_rd       = dsq_rd_q;
      late_to_queue = dsq_to_queue_q;
      late_queue    = dsq_queue_q;
      late_slot     = dsq_slot_q;
      late_data     = dsq_result_q;
    end else if (!load_valid_i && div_done) begin
      late_rd       = div_rd_q;
      late_to_queue = div_to_queue_q;
      late_queue    = div_queue_q;
      late_slot     = div_slot_q;
      late_data     = div_result;
    end
  end

  always_comb begin
    pending_set   = 32'd0;
    pending_clear = 32'd0;
    for (int r = 1; r < 32; r++) begin
      pending_set[r]   = commit && ex1_late_q && ex1_rd_q == 5'(r);
      pending_clear[r] = late_valid && late_rd == 5'(r);
    end
  end

  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      pending_q <= 32'd0;
    end else begin
      pending_q <= (pending_q & ~pending_clear) | pending_set;
    end
  end

  // Halt and error state

  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      halted_q <= 1'b1;
      error_q  <= 1'b0;
    end else if (start_i) begin
      halted_q <= 1'b0;
      error_q  <= 1'b0;
    end else if (ex1_stop) begin
      halted_q <= 1'b1;
      error_q  <= ex1_error;
    end else if (halt_i) begin
      halted_q <= 1'b1;
    end
  end

  assign error_o = error_q;
  assign idle_o  = halted_q & !ex1_valid_q & !ex2_valid_q & !wb_valid_q & !mem_busy_i
                 & !div_busy & !dsq_pending_q & !dsq_valid_q & !dsq_held_q;

endmodule
