// Execution unit partition

module eu_partition #(
  parameter int MERGE_DEPTH = 2,
  parameter int RETURN_ENTRIES = 2,
  parameter int ALU_INFLIGHT = 16,
  parameter int OPERAND_DEPTH = 6,
  parameter int MERGE_PATIENCE = 8,
  parameter int SEND_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_enable,
  input  logic         scan_en,
  input  logic [5:0]   scan_in,
  output logic [5:0]   scan_out,

  input  logic         inst_valid,
  output logic         inst_ready,
  input  logic [2:0]   inst_thread,
  input  logic [127:0] inst_data,

  output logic         eot_valid,
  output logic [2:0]   eot_thread,

  output logic         alu_issue_valid,
  input  logic         alu_issue_ready,
  output logic [255:0] alu_src0,
  output logic [255:0] alu_src1,
  output logic [13:0]  alu_ctrl,
  input  logic         alu_result_valid,
  output logic         alu_result_ready,
  input  logic [255:0] alu_result_data,
  input  logic [31:0]  alu_result_be,

  output logic         send_valid,
  output logic [255:0] send_data,
  output logic [2:0]   send_thread,
  output logic [31:0]  send_desc,
  output logic [6:0]   send_rreg,
  output logic [2:0]   send_rlen,
  output logic         send_last,
  input  logic         send_credit,

  input  logic         ret_valid,
  input  logic [2:0]   ret_thread,
  input  logic [6:0]   ret_reg,
  input  logic [31:0]  ret_be,
  input  logic [255:0] ret_data,
  output logic         ret_release,

  output logic         err_illegal,
  output logic         err_unmatched
);

  localparam int ENTRIES = MERGE_DEPTH + RETURN_ENTRIES;
  localparam int INDEX_BITS = $clog2(ENTRIES);

  // Scan chains are stitched after placement
  assign scan_out = '0;

  function automatic logic [1:0] bank_of(input logic [6:0] register);
    return register[1:0] + register[3:2];
  endfunction

  // Register the reset
  // The port drives only this flop, the inst_ready gate and the clears of the ALU result ready and issue valid, so
  // it stays a short branch. inst_ready is not a top port, so its gate is the one arc from rst_n to an output. The
  // rest of the partition enters and leaves reset a cycle after rst_n, while the readies are already held low.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Land the issue enable
  logic enable_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= cfg_enable;
    end
  end

  // Stage Q
  logic         queue_valid;
  logic [2:0]   queue_thread;
  logic [127:0] queue_data;
  logic         queue_pop;

  // Predecode the region shifts on the way into Q, so that D shifts without adding
  localparam int SHAPE_BITS = 2 * 11 + 4;

  logic [3:0]            shape_row_shift [3];
  logic                  shape_row_enable [3];
  logic                  shape_row_split [3];
  logic [3:0]            shape_column_shift [3];
  logic                  shape_column_enable [3];
  logic [SHAPE_BITS-1:0] inst_shape;
  logic [SHAPE_BITS-1:0] queue_shape;

  for (genvar region = 0; region < 3; region++) begin : g_shape
    localparam int BASE = 32 * (region + 1);

    eu_region_shape #(.SOURCE(region < 2)) u_shape (
      .dword           (inst_data[10]),
      .size            (inst_data[9:8]),
      .width_code      (region < 2 ? inst_data[BASE+16:BASE+14] : 3'd0),
      .vertical_code   (region < 2 ? inst_data[BASE+20:BASE+17] : 4'd0),
      .horizontal_code (region < 2 ? inst_data[BASE+13:BASE+12] : inst_data[25:24]),
      .row_shift       (shape_row_shift[region]),
      .row_enable      (shape_row_enable[region]),
      .row_split       (shape_row_split[region]),
      .column_shift    (shape_column_shift[region]),
      .column_enable   (shape_column_enable[region])
    );
  end

  assign inst_shape = {shape_row_shift[0], shape_row_enable[0], shape_row_split[0], shape_column_shift[0],
                       shape_column_enable[0],
                       shape_row_shift[1], shape_row_enable[1], shape_row_split[1], shape_column_shift[1],
                       shape_column_enable[1],
                       shape_row_shift[2]};

  eu_instruction_queue #(.SHAPE_BITS(SHAPE_BITS)) u_queue (
    .clk         (clk),
    .rst_n       (reset_n),
    .port_rst_n  (rst_n),
    .scan_en     (scan_en),
    .inst_valid  (inst_valid),
    .inst_ready  (inst_ready),
    .inst_thread (inst_thread),
    .inst_data   (inst_data),
    .inst_shape  (inst_shape),
    .head_valid  (queue_valid),
    .head_thread (queue_thread),
    .head_data   (queue_data),
    .head_shape  (queue_shape),
    .head_pop    (queue_pop)
  );

  // Stage D
  logic        d_valid;
  logic        d_take;
  logic [2:0]  d_thread;
  logic [7:0]  d_opcode;
  logic        d_dword;
  logic [1:0]  d_index;
  logic        d_word8;
  logic        d_send;
  logic        d_illegal;
  logic        d_eot;
  logic        d_last;
  logic        d_split;
  logic [6:0]  d_src0_reg;
  logic        d_src0_two;
  logic [4:0]  d_src0_start;
  logic [2:0]  d_src0_width;
  logic [3:0]  d_src0_vertical;
  logic [1:0]  d_src0_horizontal;
  logic [6:0]  d_src1_reg;
  logic        d_src1_two;
  logic [4:0]  d_src1_start;
  logic [2:0]  d_src1_width;
  logic [3:0]  d_src1_vertical;
  logic [1:0]  d_src1_horizontal;
  logic [6:0]  d_dst_reg;
  logic        d_dst_two;
  logic [4:0]  d_dst_start;
  logic [1:0]  d_dst_horizontal;
  logic [31:0] d_desc;
  logic [6:0]  d_rreg;
  logic [2:0]  d_rlen;
  logic [6:0]  d_check_src0_reg;
  logic        d_check_src0_two;
  logic [6:0]  d_check_src1_reg;
  logic        d_check_src1_two;
  logic [6:0]  d_check_dst_reg;
  logic        d_check_dst_two;

  eu_decoder u_decoder (
    .clk                  (clk),
    .rst_n                (reset_n),
    .scan_en              (scan_en),
    .enable               (enable_q),
    .head_valid           (queue_valid),
    .head_thread          (queue_thread),
    .head_data            (queue_data),
    .head_shape           (queue_shape),
    .head_pop             (queue_pop),
    .pass_valid           (d_valid),
    .pass_take            (d_take),
    .pass_thread          (d_thread),
    .pass_opcode          (d_opcode),
    .pass_dword           (d_dword),
    .pass_index           (d_index),
    .pass_word8           (d_word8),
    .pass_send            (d_send),
    .pass_illegal         (d_illegal),
    .pass_eot             (d_eot),
    .pass_last            (d_last),
    .pass_split           (d_split),
    .pass_src0_reg        (d_src0_reg),
    .pass_src0_two        (d_src0_two),
    .pass_src0_start      (d_src0_start),
    .pass_src0_width      (d_src0_width),
    .pass_src0_vertical   (d_src0_vertical),
    .pass_src0_horizontal (d_src0_horizontal),
    .pass_src1_reg        (d_src1_reg),
    .pass_src1_two        (d_src1_two),
    .pass_src1_start      (d_src1_start),
    .pass_src1_width      (d_src1_width),
    .pass_src1_vertical   (d_src1_vertical),
    .pass_src1_horizontal (d_src1_horizontal),
    .pass_dst_reg         (d_dst_reg),
    .pass_dst_two         (d_dst_two),
    .pass_dst_start       (d_dst_start),
    .pass_dst_horizontal  (d_dst_horizontal),
    .pass_desc            (d_desc),
    .pass_rreg            (d_rreg),
    .pass_rlen            (d_rlen),
    .check_src0_reg       (d_check_src0_reg),
    .check_src0_two       (d_check_src0_two),
    .check_src1_reg       (d_check_src1_reg),
    .check_src1_two       (d_check_src1_two),
    .check_dst_reg        (d_check_dst_reg),
    .check_dst_two        (d_check_dst_two)
  );

  // Stage A
  localparam int PASS_BITS = 137;

  logic [PASS_BITS-1:0] d_pass;
  logic [PASS_BITS-1:0] a_pass;
  logic        a_valid;
  logic        a_phase;
  logic        stall_issue;
  logic        stall_hold;
  logic        a_issue;
  logic        a_final;
  logic        a_leave;
  logic        a_load;
  logic        next_valid;
  logic        next_phase;

  // Decode the read banks in D, so that A drives bank enables from flops
  logic [3:0] d_read_onehot [4];
  logic [3:0] a_read_onehot [4];

  assign d_read_onehot[0] = 4'b0001 << bank_of(d_src0_reg);
  assign d_read_onehot[1] = 4'b0001 << bank_of(d_src0_reg + 7'd1);
  assign d_read_onehot[2] = 4'b0001 << bank_of(d_src1_reg);
  assign d_read_onehot[3] = 4'b0001 << bank_of(d_src1_reg + 7'd1);

  assign d_pass = {d_read_onehot[3], d_read_onehot[2], d_read_onehot[1], d_read_onehot[0],
                   d_thread, d_opcode, d_dword, d_index, d_word8, d_send, d_illegal, d_eot, d_last, d_split,
                   d_src0_reg, d_src0_two, d_src0_start, d_src0_width, d_src0_vertical, d_src0_horizontal,
                   d_src1_reg, d_src1_two, d_src1_start, d_src1_width, d_src1_vertical, d_src1_horizontal,
                   d_dst_reg, d_dst_two, d_dst_start, d_dst_horizontal, d_desc, d_rreg, d_rlen};

  logic [2:0]  a_thread;
  logic [7:0]  a_opcode;
  logic        a_dword;
  logic [1:0]  a_index;
  logic        a_word8;
  logic        a_send;
  logic        a_illegal;
  logic        a_eot;
  logic        a_last;
  logic        a_split;
  logic [6:0]  a_src0_reg;
  logic        a_src0_two;
  logic [4:0]  a_src0_start;
  logic [2:0]  a_src0_width;
  logic [3:0]  a_src0_vertical;
  logic [1:0]  a_src0_horizontal;
  logic [6:0]  a_src1_reg;
  logic        a_src1_two;
  logic [4:0]  a_src1_start;
  logic [2:0]  a_src1_width;
  logic [3:0]  a_src1_vertical;
  logic [1:0]  a_src1_horizontal;
  logic [6:0]  a_dst_reg;
  logic        a_dst_two;
  logic [4:0]  a_dst_start;
  logic [1:0]  a_dst_horizontal;
  logic [31:0] a_desc;
  logic [6:0]  a_rreg;
  logic [2:0]  a_rlen;

  assign {a_read_onehot[3], a_read_onehot[2], a_read_onehot[1], a_read_onehot[0],
          a_thread, a_opcode, a_dword, a_index, a_word8, a_send, a_illegal, a_eot, a_last, a_split,
          a_src0_reg, a_src0_two, a_src0_start, a_src0_width, a_src0_vertical, a_src0_horizontal,
          a_src1_reg, a_src1_two, a_src1_start, a_src1_width, a_src1_vertical, a_src1_horizontal,
          a_dst_reg, a_dst_two, a_dst_start, a_dst_horizontal, a_desc, a_rreg, a_rlen} = a_pass;

  // Issue from A unless the registered stall holds it
  assign a_issue = a_valid & !stall_issue;
  assign a_final = !a_split | a_phase;
  assign a_leave = a_issue & a_final;
  assign a_load = !a_valid | (a_valid & !stall_hold & a_final);
  assign d_take = a_load & d_valid;

  assign next_valid = a_load ? d_valid : a_valid;
  assign next_phase = a_load ? 1'b0 : (a_phase | a_issue);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      a_valid <= 1'b0;
      a_phase <= 1'b0;
    end else begin
      a_valid <= next_valid;
      a_phase <= next_phase;
    end
  end

  // Duplicate the A state that picks the next pass, for the fanout of the stall compare
  logic pick_valid;
  logic pick_phase;
  logic pick_split;
  logic stall_pick;
  logic pick_from_d;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pick_valid <= 1'b0;
      pick_phase <= 1'b0;
      pick_split <= 1'b0;
    end else begin
      pick_valid <= next_valid;
      pick_phase <= next_phase;
      pick_split <= a_load ? d_split : a_split;
    end
  end

  assign pick_from_d = !pick_valid | (!stall_pick & (!pick_split | pick_phase));

  gated_register #(.WIDTH(PASS_BITS)) u_stage_a (
    .clk      (clk),
    .scan_en  (scan_en),
    .enable   (d_take),
    .data_in  (d_pass),
    .data_out (a_pass)
  );

  // Report the end of a thread and dropped instructions
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      eot_valid <= 1'b0;
      err_illegal <= 1'b0;
    end else begin
      eot_valid <= a_leave & a_eot & a_last;
      err_illegal <= a_leave & a_illegal;
    end
  end

  always_ff @(posedge clk) begin
    eot_thread <= a_thread;
  end

  // Interlock
  logic             leave_alu;
  logic             leave_send;
  logic             leave_response;
  logic             table_valid [ALU_INFLIGHT];
  logic [2:0]       table_thread [ALU_INFLIGHT];
  logic [6:0]       table_low [ALU_INFLIGHT];
  logic [6:0]       table_high [ALU_INFLIGHT];
  logic             table_two [ALU_INFLIGHT];
  logic [$clog2(ALU_INFLIGHT+1)-1:0] table_count_next;
  logic             merge_valid [ENTRIES];
  logic [2:0]       merge_thread [ENTRIES];
  logic [6:0]       merge_reg [ENTRIES];
  logic             merge_alu_full;
  logic [3:0]       merge_alu_banks;
  logic [7:0]       response_outstanding_next;
  logic [6:0]       response_rreg_next [8];
  logic [2:0]       response_rlen_next [8];
  logic [2:0]       d_thread_next;
  logic [2:0]       a_thread_next;
  logic             operand_pop;
  logic [3:0]       return_claim;
  logic [3:0]       patience_claim;

  // Copy the A fields that the stall compare reads, for its fanout
  localparam int CHECK_BITS = 3 + 4 + 3 * 8 + 7 + 3 + 7 + 16;

  logic [6:0] d_rlast;
  logic [2:0] copy_thread;
  logic       copy_send;
  logic       copy_illegal;
  logic       copy_eot;
  logic       copy_split;
  logic [6:0] copy_src0_reg;
  logic       copy_src0_two;
  logic [6:0] copy_src1_reg;
  logic       copy_src1_two;
  logic [6:0] copy_dst_reg;
  logic       copy_dst_two;
  logic [6:0] copy_rreg;
  logic [2:0] copy_rlen;
  logic [6:0] copy_rlast;
  logic [3:0] copy_read_onehot [4];

  assign d_rlast = d_rreg + 7'(d_rlen) - 7'd1;

  gated_register #(.WIDTH(CHECK_BITS)) u_stage_a_check (
    .clk      (clk),
    .scan_en  (scan_en),
    .enable   (d_take),
    .data_in  ({d_thread, d_send, d_illegal, d_eot, d_split,
                d_check_src0_reg, d_check_src0_two, d_check_src1_reg, d_check_src1_two,
                d_check_dst_reg, d_check_dst_two,
                d_rreg, d_rlen, d_rlast,
                d_read_onehot[3], d_read_onehot[2], d_read_onehot[1], d_read_onehot[0]}),
    .data_out ({copy_thread, copy_send, copy_illegal, copy_eot, copy_split,
                copy_src0_reg, copy_src0_two, copy_src1_reg, copy_src1_two, copy_dst_reg, copy_dst_two,
                copy_rreg, copy_rlen, copy_rlast,
                copy_read_onehot[3], copy_read_onehot[2], copy_read_onehot[1], copy_read_onehot[0]})
  );

  assign d_thread_next = queue_pop ? queue_thread : d_thread;
  assign a_thread_next = d_take ? d_thread : copy_thread;

  assign leave_alu = a_leave & !a_send & !a_illegal;
  assign leave_send = a_leave & a_send & !a_illegal;
  assign leave_response = leave_send & a_last & a_rlen != 3'd0;

  eu_interlock #(
    .ALU_INFLIGHT  (ALU_INFLIGHT),
    .ENTRIES       (ENTRIES),
    .OPERAND_DEPTH (OPERAND_DEPTH),
    .SEND_DEPTH    (SEND_DEPTH)
  ) u_interlock (
    .clk                  (clk),
    .rst_n                (reset_n),
    .next_from_d          (pick_from_d),
    .side_thread_next     ('{d_thread_next, a_thread_next}),
    .side_valid           ('{d_valid, pick_valid}),
    .side_thread          ('{d_thread, copy_thread}),
    .side_send            ('{d_send, copy_send}),
    .side_illegal         ('{d_illegal, copy_illegal}),
    .side_eot             ('{d_eot, copy_eot}),
    .side_split           ('{d_split, copy_split}),
    .side_phase           ('{1'b0, pick_phase | (pick_valid & !stall_pick)}),
    .side_src0_reg        ('{d_check_src0_reg, copy_src0_reg}),
    .side_src0_two        ('{d_check_src0_two, copy_src0_two}),
    .side_src1_reg        ('{d_check_src1_reg, copy_src1_reg}),
    .side_src1_two        ('{d_check_src1_two, copy_src1_two}),
    .side_dst_reg         ('{d_check_dst_reg, copy_dst_reg}),
    .side_dst_two         ('{d_check_dst_two, copy_dst_two}),
    .side_rreg            ('{d_rreg, copy_rreg}),
    .side_rlen            ('{d_rlen, copy_rlen}),
    .side_rlast           ('{d_rlast, copy_rlast}),
    .side_read_onehot     ('{d_read_onehot, copy_read_onehot}),
    .leave_alu            (leave_alu),
    .leave_send           (leave_send),
    .leave_response       (leave_response),
    .leave_thread         (a_thread),
    .leave_dst_reg        (a_dst_reg),
    .leave_dst_two        (a_dst_two),
    .leave_rreg           (a_rreg),
    .leave_rlen           (a_rlen),
    .table_valid          (table_valid),
    .table_thread         (table_thread),
    .table_low            (table_low),
    .table_high           (table_high),
    .table_two            (table_two),
    .table_count_next     (table_count_next),
    .merge_valid          (merge_valid),
    .merge_thread         (merge_thread),
    .merge_reg            (merge_reg),
    .merge_alu_full       (merge_alu_full),
    .merge_alu_banks      (merge_alu_banks),
    .response_outstanding_next (response_outstanding_next),
    .response_rreg_next   (response_rreg_next),
    .response_rlen_next   (response_rlen_next),
    .operand_pop          (operand_pop),
    .send_credit          (send_credit),
    .return_claim         (return_claim),
    .patience_claim       (patience_claim),
    .stall_issue          (stall_issue),
    .stall_hold           (stall_hold),
    .stall_pick           (stall_pick)
  );

  // Issue reads
  logic [6:0] read_reg [4];
  logic [3:0] read_used;
  logic [1:0] read_bank [4];
  logic       reads_src0;
  logic       reads_src1;
  logic [3:0] read_enable;
  logic [7:0] read_row [4];

  assign reads_src0 = a_send | !a_split | !a_phase;
  assign reads_src1 = !a_send & (!a_split | a_phase);

  assign read_reg[0] = a_src0_reg;
  assign read_reg[1] = a_src0_reg + 7'd1;
  assign read_reg[2] = a_src1_reg;
  assign read_reg[3] = a_src1_reg + 7'd1;
  assign read_used[0] = a_issue & !a_illegal & reads_src0;
  assign read_used[1] = a_issue & !a_illegal & reads_src0 & a_src0_two;
  assign read_used[2] = a_issue & !a_illegal & reads_src1;
  assign read_used[3] = a_issue & !a_illegal & reads_src1 & a_src1_two;

  always_comb begin
    read_enable = '0;
    for (int bank = 0; bank < 4; bank++) begin
      read_row[bank] = {a_thread, read_reg[0][6:2]};
    end
    for (int slot = 0; slot < 4; slot++) begin
      read_bank[slot] = bank_of(read_reg[slot]);
      if (read_used[slot]) begin
        read_enable |= a_read_onehot[slot];
        read_row[read_bank[slot]] = {a_thread, read_reg[slot][6:2]};
      end
    end
  end

  // Stage R
  // The word offsets of the gather depend on the region codes alone, so A works them out and R adds the start.
  localparam int R_META_BITS = 3 + 8 + 1 + 2 + 1 + 1 + 2 * 4 + 32 + 7 + 3;
  localparam int R_WORD_BITS = 2 * 16 * 6;

  logic                   r_valid;
  logic                   r_final;
  logic [3:0]             r_capture;
  logic [1:0]             r_bank [4];
  logic [R_META_BITS-1:0] r_meta;
  logic [R_WORD_BITS-1:0] r_words;
  logic [R_WORD_BITS-1:0] a_words;
  logic                   r_load;
  logic [4:0]             a_src0_offset [16];
  logic                   a_src0_zero [16];
  logic [4:0]             a_src1_offset [16];
  logic                   a_src1_zero [16];

  assign r_load = a_issue & !a_illegal;

  eu_gather_select u_src0_select (
    .identity        (a_send),
    .dword           (a_dword),
    .word8           (a_word8),
    .width_code      (a_src0_width),
    .vertical_code   (a_src0_vertical),
    .horizontal_code (a_src0_horizontal),
    .offset          (a_src0_offset),
    .zero            (a_src0_zero)
  );

  eu_gather_select u_src1_select (
    .identity        (a_send),
    .dword           (a_dword),
    .word8           (a_word8),
    .width_code      (a_src1_width),
    .vertical_code   (a_src1_vertical),
    .horizontal_code (a_src1_horizontal),
    .offset          (a_src1_offset),
    .zero            (a_src1_zero)
  );

  always_comb begin
    for (int word = 0; word < 16; word++) begin
      a_words[word*12 +: 12] = {a_src1_zero[word], a_src1_offset[word], a_src0_zero[word], a_src0_offset[word]};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      r_valid <= 1'b0;
      r_final <= 1'b0;
      r_capture <= '0;
    end else begin
      r_valid <= r_load;
      r_final <= a_final;
      r_capture <= read_used;
    end
  end

  always_ff @(posedge clk) begin
    r_bank <= read_bank;
  end

  // Elements are word aligned, so the start counts in words, and a SEND reads its register unchanged
  gated_register #(.WIDTH(R_META_BITS + R_WORD_BITS)) u_stage_r (
    .clk      (clk),
    .scan_en  (scan_en),
    .enable   (r_load & a_final),
    .data_in  ({a_thread, a_opcode, a_dword, a_index, a_send, a_last,
                a_send ? 4'd0 : a_src0_start[4:1], a_send ? 4'd0 : a_src1_start[4:1],
                a_desc, a_rreg, a_rlen, a_words}),
    .data_out ({r_meta, r_words})
  );

  logic [2:0]  r_thread;
  logic [7:0]  r_opcode;
  logic        r_dword;
  logic [1:0]  r_index;
  logic        r_send;
  logic        r_last;
  logic [3:0]  r_src0_start;
  logic [3:0]  r_src1_start;
  logic [31:0] r_desc;
  logic [6:0]  r_rreg;
  logic [2:0]  r_rlen;

  assign {r_thread, r_opcode, r_dword, r_index, r_send, r_last,
          r_src0_start, r_src1_start, r_desc, r_rreg, r_rlen} = r_meta;

  // Register file
  logic [3:0]   bank_ce;
  logic [3:0]   bank_we;
  logic [7:0]   bank_addr [4];
  logic [255:0] bank_wdata [4];
  logic [255:0] bank_rdata [4];

  eu_register_file u_register_file (
    .clk        (clk),
    .bank_ce    (bank_ce),
    .bank_we    (bank_we),
    .bank_addr  (bank_addr),
    .bank_wdata (bank_wdata),
    .bank_rdata (bank_rdata)
  );

  // Stage M, capture read data
  logic [255:0] window [4];

  for (genvar slot = 0; slot < 4; slot++) begin : g_window
    gated_register #(.WIDTH(256)) u_window (
      .clk      (clk),
      .scan_en  (scan_en),
      .enable   (r_valid & r_capture[slot]),
      .data_in  (bank_rdata[r_bank[slot]]),
      .data_out (window[slot])
    );
  end

  // Stage M, add the region start to the word offsets
  logic [4:0] src0_select_next [16];
  logic       src0_zero_next [16];
  logic [4:0] src1_select_next [16];
  logic       src1_zero_next [16];

  always_comb begin
    for (int word = 0; word < 16; word++) begin
      src0_select_next[word] = {1'b0, r_src0_start} + r_words[word*12 +: 5];
      src0_zero_next[word] = r_words[word*12 + 5];
      src1_select_next[word] = {1'b0, r_src1_start} + r_words[word*12 + 6 +: 5];
      src1_zero_next[word] = r_words[word*12 + 11];
    end
  end

  localparam int M_META_BITS = 2 * 16 * 6 + 14 + 1 + 32 + 7 + 3 + 1;

  logic                   m_valid;
  logic                   m_load;
  logic [M_META_BITS-1:0] m_meta_next;
  logic [M_META_BITS-1:0] m_meta;

  assign m_load = r_valid & r_final;

  always_comb begin
    m_meta_next[M_META_BITS-1 -: 58] = {r_thread, r_index, r_dword, r_opcode, r_send, r_desc, r_rreg, r_rlen, r_last};
    for (int word = 0; word < 16; word++) begin
      m_meta_next[word*12 +: 12] = {src1_zero_next[word], src1_select_next[word],
                                    src0_zero_next[word], src0_select_next[word]};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      m_valid <= 1'b0;
    end else begin
      m_valid <= m_load;
    end
  end

  gated_register #(.WIDTH(M_META_BITS)) u_stage_m (
    .clk      (clk),
    .scan_en  (scan_en),
    .enable   (m_load),
    .data_in  (m_meta_next),
    .data_out (m_meta)
  );

  // Stage G
  logic [4:0]   src0_select [16];
  logic         src0_zero [16];
  logic [4:0]   src1_select [16];
  logic         src1_zero [16];
  logic [255:0] operand0;
  logic [255:0] operand1;
  logic [13:0]  m_ctrl;
  logic         m_send;
  logic [31:0]  m_desc;
  logic [6:0]   m_rreg;
  logic [2:0]   m_rlen;
  logic         m_last;

  assign {m_ctrl, m_send, m_desc, m_rreg, m_rlen, m_last} = m_meta[M_META_BITS-1 -: 58];

  always_comb begin
    for (int word = 0; word < 16; word++) begin
      {src1_zero[word], src1_select[word], src0_zero[word], src0_select[word]} = m_meta[word*12 +: 12];
    end
  end

  eu_gather_crossbar u_src0_crossbar (
    .window  ({window[1], window[0]}),
    .select  (src0_select),
    .zero    (src0_zero),
    .operand (operand0)
  );

  eu_gather_crossbar u_src1_crossbar (
    .window  ({window[3], window[2]}),
    .select  (src1_select),
    .zero    (src1_zero),
    .operand (operand1)
  );

  // Operand FIFO
  logic         fifo_push;
  logic [525:0] fifo_head;

  assign fifo_push = m_valid & !m_send;

  eu_operand_fifo #(
    .DEPTH (OPERAND_DEPTH),
    .WIDTH (526)
  ) u_operand_fifo (
    .clk        (clk),
    .rst_n      (reset_n),
    .port_rst_n (rst_n),
    .scan_en    (scan_en),
    .push       (fifo_push),
    .push_data  ({m_ctrl, operand1, operand0}),
    .head_valid (alu_issue_valid),
    .head_data  (fifo_head),
    .head_ready (alu_issue_ready),
    .pop        (operand_pop)
  );

  assign alu_ctrl = fifo_head[525:512];
  assign alu_src1 = fifo_head[511:256];
  assign alu_src0 = fifo_head[255:0];

  // Send output
  logic send_load;

  assign send_load = m_valid & m_send;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      send_valid <= 1'b0;
    end else begin
      send_valid <= send_load;
    end
  end

  gated_register #(.WIDTH(256 + 3 + 32 + 7 + 3 + 1)) u_send (
    .clk      (clk),
    .scan_en  (scan_en),
    .enable   (send_load),
    .data_in  ({window[0], m_ctrl[13:11], m_desc, m_rreg, m_rlen, m_last}),
    .data_out ({send_data, send_thread, send_desc, send_rreg, send_rlen, send_last})
  );

  // In-flight table
  logic       result_take;
  logic [2:0] result_thread;
  logic [6:0] result_reg;
  logic       result_two;
  logic [4:0] result_start;
  logic [1:0] result_horizontal;
  logic       result_dword;
  logic       result_word8;
  logic       retire;

  eu_inflight_table #(.ALU_INFLIGHT(ALU_INFLIGHT)) u_inflight (
    .clk               (clk),
    .rst_n             (reset_n),
    .push              (leave_alu),
    .push_thread       (a_thread),
    .push_reg          (a_dst_reg),
    .push_two          (a_dst_two),
    .push_start        (a_dst_start),
    .push_horizontal   (a_dst_horizontal),
    .push_dword        (a_dword),
    .push_word8        (a_word8),
    .result_take       (result_take),
    .result_reg        (result_reg),
    .result_two        (result_two),
    .result_start      (result_start),
    .result_horizontal (result_horizontal),
    .result_dword      (result_dword),
    .result_word8      (result_word8),
    .result_thread     (result_thread),
    .retire            (retire),
    .entry_valid       (table_valid),
    .entry_thread      (table_thread),
    .entry_low         (table_low),
    .entry_high        (table_high),
    .entry_two         (table_two),
    .count_next        (table_count_next)
  );

  // Return input
  logic [2:0]            check_thread;
  logic [6:0]            check_reg;
  logic                  check_valid;
  logic                  check_match;
  logic                  check_last;
  logic                  lookup_hit;
  logic [INDEX_BITS-1:0] lookup_entry;
  logic                  return_free;
  logic [INDEX_BITS-1:0] return_free_entry;
  logic                  return_reserved;
  logic [INDEX_BITS-1:0] return_reserved_entry;
  logic                  return_bank_write;
  logic [1:0]            return_bank;
  logic [7:0]            return_row;
  logic                  return_merge_write;
  logic [INDEX_BITS-1:0] return_merge_entry;
  logic [2:0]            return_write_thread;
  logic [6:0]            return_write_reg;
  logic [31:0]           return_write_be;
  logic [255:0]          return_write_data;
  logic                  return_complete;
  logic                  return_written;
  logic                  return_merge_done;

  eu_return_input #(.INDEX_BITS(INDEX_BITS)) u_return (
    .clk               (clk),
    .rst_n             (reset_n),
    .ret_valid         (ret_valid),
    .ret_thread        (ret_thread),
    .ret_reg           (ret_reg),
    .ret_be            (ret_be),
    .ret_data          (ret_data),
    .ret_release       (ret_release),
    .err_unmatched     (err_unmatched),
    .check_thread      (check_thread),
    .check_reg         (check_reg),
    .check_valid       (check_valid),
    .check_match       (check_match),
    .check_last        (check_last),
    .lookup_hit        (lookup_hit),
    .lookup_entry      (lookup_entry),
    .return_free       (return_free),
    .return_free_entry (return_free_entry),
    .reserved          (return_reserved),
    .reserved_entry    (return_reserved_entry),
    .claim             (return_claim),
    .bank_write        (return_bank_write),
    .bank              (return_bank),
    .row               (return_row),
    .merge_write       (return_merge_write),
    .merge_entry       (return_merge_entry),
    .write_thread      (return_write_thread),
    .write_reg         (return_write_reg),
    .write_be          (return_write_be),
    .write_data        (return_write_data),
    .complete          (return_complete),
    .entry_written     (return_written),
    .entry_merged      (return_merge_done)
  );

  eu_send_tracker u_send_tracker (
    .clk             (clk),
    .rst_n           (reset_n),
    .start           (leave_response),
    .start_thread    (a_thread),
    .start_rreg      (a_rreg),
    .start_rlen      (a_rlen),
    .check_thread    (check_thread),
    .check_reg       (check_reg),
    .check_match     (check_match),
    .check_last      (check_last),
    .count           (check_valid),
    .complete        (return_complete),
    .complete_thread (return_write_thread),
    .outstanding_next (response_outstanding_next),
    .rreg_next       (response_rreg_next),
    .rlen_next       (response_rlen_next)
  );

  // Write stages
  logic [3:0]   merge_busy;
  logic         op_valid;
  logic         op_write;
  logic [1:0]   op_bank;
  logic [7:0]   op_row;
  logic [255:0] op_data;
  logic [3:0]   w2_busy;
  logic [3:0]   candidate_busy;
  logic         low_bank_select;
  logic         next_load;
  logic [2:0]   next_write_thread;
  logic [6:0]   next_low_reg;
  logic [6:0]   next_high_reg;
  logic         low_bank_write;
  logic [1:0]   low_bank;
  logic [7:0]   low_row;
  logic [2:0]   write_thread;
  logic [6:0]   low_reg;
  logic [6:0]   high_reg;
  logic         low_hit;
  logic         high_hit;
  logic         free_one;
  logic         free_two;
  logic         low_hit_next;
  logic         high_hit_next;
  logic         free_one_next;
  logic         free_two_next;
  logic         low_request;
  logic         high_request;
  logic [255:0] low_data;
  logic [31:0]  low_mask;
  logic [255:0] high_data;
  logic [31:0]  high_mask;
  logic [3:0]   patience_busy;
  logic [3:0]   return_busy;

  always_comb begin
    return_busy = '0;
    if (return_bank_write) begin
      return_busy[return_bank] = 1'b1;
    end
  end

  // Full ALU writes take a bank after return writes, a patient entry and issue reads
  assign w2_busy = return_busy | patience_busy | read_enable;

  // Bound the banks that these can take in the next cycle
  // The pass in A then is the one in A or in D now, and the return and patience claims are made a cycle ahead.
  logic [3:0] a_read_banks;
  logic [3:0] d_read_banks;
  logic [3:0] issue_banks_next;
  logic [3:0] w2_busy_next;

  assign a_read_banks = a_read_onehot[0] | a_read_onehot[1] | a_read_onehot[2] | a_read_onehot[3];
  assign d_read_banks = d_read_onehot[0] | d_read_onehot[1] | d_read_onehot[2] | d_read_onehot[3];
  assign issue_banks_next = (a_valid ? a_read_banks : 4'd0) | (d_valid ? d_read_banks : 4'd0);
  assign w2_busy_next = return_claim | patience_claim | issue_banks_next;

  eu_write_stage u_write (
    .clk               (clk),
    .rst_n             (reset_n),
    .port_rst_n        (rst_n),
    .scan_en           (scan_en),
    .alu_result_valid  (alu_result_valid),
    .alu_result_ready  (alu_result_ready),
    .alu_result_data   (alu_result_data),
    .alu_result_be     (alu_result_be),
    .result_take       (result_take),
    .result_thread     (result_thread),
    .result_reg        (result_reg),
    .result_two        (result_two),
    .result_start      (result_start),
    .result_horizontal (result_horizontal),
    .result_dword      (result_dword),
    .result_word8      (result_word8),
    .retire            (retire),
    .bank_busy         (w2_busy),
    .bank_busy_next    (w2_busy_next),
    .candidate_busy    (candidate_busy),
    .low_bank_write    (low_bank_write),
    .low_bank_select   (low_bank_select),
    .low_bank          (low_bank),
    .low_row           (low_row),
    .write_thread      (write_thread),
    .low_reg           (low_reg),
    .high_reg          (high_reg),
    .next_load         (next_load),
    .next_thread       (next_write_thread),
    .next_low_reg      (next_low_reg),
    .next_high_reg     (next_high_reg),
    .low_hit           (low_hit),
    .high_hit          (high_hit),
    .free_one          (free_one),
    .free_two          (free_two),
    .low_hit_next      (low_hit_next),
    .high_hit_next     (high_hit_next),
    .free_one_next     (free_one_next),
    .free_two_next     (free_two_next),
    .low_request       (low_request),
    .high_request      (high_request),
    .low_data          (low_data),
    .low_mask          (low_mask),
    .high_data         (high_data),
    .high_mask         (high_mask)
  );

  // Merge buffer

  assign merge_busy = return_busy | patience_busy | read_enable;

  eu_merge_buffer #(
    .MERGE_DEPTH    (MERGE_DEPTH),
    .RETURN_ENTRIES (RETURN_ENTRIES),
    .MERGE_PATIENCE (MERGE_PATIENCE)
  ) u_merge (
    .clk                   (clk),
    .rst_n                 (reset_n),
    .next_load             (next_load),
    .next_thread           (next_write_thread),
    .next_low_reg          (next_low_reg),
    .next_high_reg         (next_high_reg),
    .write_thread          (write_thread),
    .low_reg               (low_reg),
    .high_reg              (high_reg),
    .low_hit               (low_hit),
    .high_hit              (high_hit),
    .free_one              (free_one),
    .free_two              (free_two),
    .low_hit_next          (low_hit_next),
    .high_hit_next         (high_hit_next),
    .free_one_next         (free_one_next),
    .free_two_next         (free_two_next),
    .low_request           (low_request),
    .low_data              (low_data),
    .low_mask              (low_mask),
    .high_request          (high_request),
    .high_data             (high_data),
    .high_mask             (high_mask),
    .lookup_valid          (check_valid),
    .lookup_thread         (check_thread),
    .lookup_reg            (check_reg),
    .lookup_hit            (lookup_hit),
    .lookup_entry          (lookup_entry),
    .return_free           (return_free),
    .return_free_entry     (return_free_entry),
    .return_reserved       (return_reserved),
    .return_reserved_entry (return_reserved_entry),
    .return_write          (return_merge_write),
    .return_entry          (return_merge_entry),
    .return_thread         (return_write_thread),
    .return_reg            (return_write_reg),
    .return_data           (return_write_data),
    .return_mask           (return_write_be),
    .return_claim          (return_claim),
    .bank_busy             (merge_busy),
    .candidate_busy        (candidate_busy),
    .patience_busy         (patience_busy),
    .patience_claim_next   (patience_claim),
    .op_valid              (op_valid),
    .op_write              (op_write),
    .op_bank               (op_bank),
    .op_row                (op_row),
    .op_data               (op_data),
    .bank_rdata            (bank_rdata),
    .return_written        (return_written),
    .return_merge_done     (return_merge_done),
    .entry_valid           (merge_valid),
    .entry_thread          (merge_thread),
    .entry_reg             (merge_reg),
    .alu_full              (merge_alu_full),
    .alu_banks             (merge_alu_banks)
  );

  // Bank arbiter
  // Its reset only gates its assertion. The port's reset holds that off on the first edge too,
  // before reset_n is loaded, since reset_n has no reset of its own.
  eu_bank_arbiter u_arbiter (
    .clk          (clk),
    .rst_n        (reset_n && rst_n),
    .return_write (return_bank_write),
    .return_bank  (return_bank),
    .return_row   (return_row),
    .return_data  (return_write_data),
    .merge_op     (op_valid),
    .merge_write  (op_write),
    .merge_bank   (op_bank),
    .merge_row    (op_row),
    .merge_data   (op_data),
    .read_enable  (read_enable),
    .read_row     (read_row),
    .low_write    (low_bank_write),
    .low_select   (low_bank_select),
    .low_bank     (low_bank),
    .low_row      (low_row),
    .low_data     (low_data),
    .bank_ce      (bank_ce),
    .bank_we      (bank_we),
    .bank_addr    (bank_addr),
    .bank_wdata   (bank_wdata)
  );

endmodule
