// Decoder and pass splitter

module eu_decoder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enable,

  input  logic         head_valid,
  input  logic [2:0]   head_thread,
  input  logic [127:0] head_data,
  input  logic [25:0]  head_shape,
  output logic         head_pop,

  output logic         pass_valid,
  input  logic         pass_take,
  output logic [2:0]   pass_thread,
  output logic [7:0]   pass_opcode,
  output logic         pass_dword,
  output logic [1:0]   pass_index,
  output logic         pass_word8,
  output logic         pass_send,
  output logic         pass_illegal,
  output logic         pass_eot,
  output logic         pass_last,
  output logic         pass_split,
  output logic [6:0]   pass_src0_reg,
  output logic         pass_src0_two,
  output logic [4:0]   pass_src0_start,
  output logic [2:0]   pass_src0_width,
  output logic [3:0]   pass_src0_vertical,
  output logic [1:0]   pass_src0_horizontal,
  output logic [6:0]   pass_src1_reg,
  output logic         pass_src1_two,
  output logic [4:0]   pass_src1_start,
  output logic [2:0]   pass_src1_width,
  output logic [3:0]   pass_src1_vertical,
  output logic [1:0]   pass_src1_horizontal,
  output logic [6:0]   pass_dst_reg,
  output logic         pass_dst_two,
  output logic [4:0]   pass_dst_start,
  output logic [1:0]   pass_dst_horizontal,
  output logic [31:0]  pass_desc,
  output logic [6:0]   pass_rreg,
  output logic [2:0]   pass_rlen,

  // Copy of the current pass's registers for the stall compare
  output logic [6:0]   check_src0_reg,
  output logic         check_src0_two,
  output logic [6:0]   check_src1_reg,
  output logic         check_src1_two,
  output logic [6:0]   check_dst_reg,
  output logic         check_dst_two
);

  // Instruction fields
  logic [7:0]  opcode;
  logic [1:0]  size;
  logic        dword;
  logic        eot;
  logic [6:0]  dst_reg;
  logic [4:0]  dst_sub;
  logic [1:0]  dst_horizontal;
  logic [6:0]  src0_reg;
  logic [4:0]  src0_sub;
  logic [1:0]  src0_horizontal;
  logic [2:0]  src0_width;
  logic [3:0]  src0_vertical;
  logic [6:0]  src1_reg;
  logic [4:0]  src1_sub;
  logic [1:0]  src1_horizontal;
  logic [2:0]  src1_width;
  logic [3:0]  src1_vertical;
  logic [31:0] desc;

  assign opcode = head_data[7:0];
  assign size = head_data[9:8];
  assign dword = head_data[10];
  assign eot = head_data[11];
  assign dst_reg = head_data[18:12];
  assign dst_sub = head_data[23:19];
  assign dst_horizontal = head_data[25:24];
  assign src0_reg = head_data[38:32];
  assign src0_sub = head_data[43:39];
  assign src0_horizontal = head_data[45:44];
  assign src0_width = head_data[48:46];
  assign src0_vertical = head_data[52:49];
  assign src1_reg = head_data[70:64];
  assign src1_sub = head_data[75:71];
  assign src1_horizontal = head_data[77:76];
  assign src1_width = head_data[80:78];
  assign src1_vertical = head_data[84:81];
  assign desc = head_data[127:96];

  // Classify the opcode and shape
  logic       is_alu;
  logic       is_send;
  logic       word8;
  logic [1:0] alu_last_pass;
  logic [2:0] mlen;
  logic [2:0] rlen;

  assign is_alu = opcode != 8'h00 && !opcode[7];
  assign is_send = opcode == 8'h80;
  assign word8 = !dword && size == 2'd0;
  assign mlen = src1_reg[2:0];
  assign rlen = dst_sub[2:0];

  always_comb begin
    case ({dword, size})
      3'b1_01: alu_last_pass = 2'd1;
      3'b1_10: alu_last_pass = 2'd3;
      3'b0_10: alu_last_pass = 2'd1;
      default: alu_last_pass = 2'd0;
    endcase
  end

  // Generate the regions of every pass
  logic [6:0] src0_low [4];
  logic       src0_two [4];
  logic [4:0] src0_start [4];
  logic       src0_bad [4];
  logic [6:0] src1_low [4];
  logic       src1_two [4];
  logic [4:0] src1_start [4];
  logic       src1_bad [4];
  logic [6:0] dst_low [4];
  logic       dst_two [4];
  logic [4:0] dst_start [4];
  logic       dst_bad [4];

  // Unpack the region shifts that Q predecoded
  logic       wide;
  logic [3:0] row_shift [3];
  logic       row_enable [3];
  logic       row_split [3];
  logic [3:0] column_shift [3];
  logic       column_enable [3];

  assign wide = !dword && size != 2'd0;
  assign {row_shift[0], row_enable[0], row_split[0], column_shift[0], column_enable[0],
          row_shift[1], row_enable[1], row_split[1], column_shift[1], column_enable[1],
          row_shift[2]} = head_shape;
  assign row_enable[2] = 1'b1;
  assign row_split[2] = 1'b0;
  assign column_shift[2] = '0;
  assign column_enable[2] = 1'b0;

  eu_region_address #(.SOURCE(1'b1)) u_src0_address (
    .dword           (dword),
    .wide            (wide),
    .width_code      (src0_width),
    .vertical_code   (src0_vertical),
    .horizontal_code (src0_horizontal),
    .region_reg      (src0_reg),
    .region_sub      (src0_sub),
    .row_shift       (row_shift[0]),
    .row_enable      (row_enable[0]),
    .row_split       (row_split[0]),
    .column_shift    (column_shift[0]),
    .column_enable   (column_enable[0]),
    .low_reg         (src0_low),
    .two_regs        (src0_two),
    .start           (src0_start),
    .out_of_range    (src0_bad)
  );

  eu_region_address #(.SOURCE(1'b1)) u_src1_address (
    .dword           (dword),
    .wide            (wide),
    .width_code      (src1_width),
    .vertical_code   (src1_vertical),
    .horizontal_code (src1_horizontal),
    .region_reg      (src1_reg),
    .region_sub      (src1_sub),
    .row_shift       (row_shift[1]),
    .row_enable      (row_enable[1]),
    .row_split       (row_split[1]),
    .column_shift    (column_shift[1]),
    .column_enable   (column_enable[1]),
    .low_reg         (src1_low),
    .two_regs        (src1_two),
    .start           (src1_start),
    .out_of_range    (src1_bad)
  );

  eu_region_address #(.SOURCE(1'b0)) u_dst_address (
    .dword           (dword),
    .wide            (wide),
    .width_code      (3'd0),
    .vertical_code   (4'd0),
    .horizontal_code (dst_horizontal),
    .region_reg      (dst_reg),
    .region_sub      (dst_sub),
    .row_shift       (row_shift[2]),
    .row_enable      (row_enable[2]),
    .row_split       (row_split[2]),
    .column_shift    (column_shift[2]),
    .column_enable   (column_enable[2]),
    .low_reg         (dst_low),
    .two_regs        (dst_two),
    .start           (dst_start),
    .out_of_range    (dst_bad)
  );

  // Check ALU encodings
  logic alu_codes_bad;
  logic alu_align_bad;

  assign alu_codes_bad = size == 2'd3 || dst_horizontal == 2'd0
                      || src0_width > 3'd4 || src1_width > 3'd4
                      || src0_vertical > 4'd6 || src1_vertical > 4'd6;
  assign alu_align_bad = dword ? (src0_sub[1:0] != 2'd0 || src1_sub[1:0] != 2'd0 || dst_sub[1:0] != 2'd0)
                               : (src0_sub[0] || src1_sub[0] || dst_sub[0]);

  // Check SEND encodings
  logic [7:0] payload_end;
  logic [7:0] response_end;
  logic       send_bad;

  assign payload_end = {1'b0, src0_reg} + {5'd0, mlen} - 8'd1;
  assign response_end = {1'b0, dst_reg} + {5'd0, rlen} - 8'd1;
  assign send_bad = size == 2'd3 || mlen == 3'd0 || mlen > 3'd4 || rlen > 3'd4
                 || payload_end[7]
                 || (rlen != 3'd0 && response_end[7])
                 || (eot && rlen != 3'd0);

  // Pack the decoded instruction
  localparam int PASS_BITS = 7 + 1 + 5 + 7 + 1 + 5 + 7 + 1 + 5 + 1;
  localparam int COMMON_BITS = 3 + 8 + 1 + 1 + 1 + 1 + 2 + 3 + 4 + 2 + 3 + 4 + 2 + 2 + 32 + 7 + 3 + 1 + 1 + 2;

  logic [PASS_BITS-1:0]   decoded_pass [4];
  logic [COMMON_BITS-1:0] decoded_common;

  for (genvar pass = 0; pass < 4; pass++) begin : g_pack
    logic [6:0] payload_reg;

    assign payload_reg = src0_reg + 7'(pass);

    assign decoded_pass[pass] = is_send
      ? {payload_reg, 1'b0, 5'd0, 7'd0, 1'b0, 5'd0, 7'd0, 1'b0, 5'd0, 1'b0}
      : {src0_low[pass], src0_two[pass], src0_start[pass],
         src1_low[pass], src1_two[pass], src1_start[pass],
         dst_low[pass], dst_two[pass], dst_start[pass],
         src0_bad[pass] | src1_bad[pass] | dst_bad[pass]};
  end

  // Finish the legality check in D, so only partial checks cross from Q
  logic       encoding_bad;
  logic [1:0] shape_last;

  assign encoding_bad = is_send ? send_bad : (!is_alu || alu_codes_bad || alu_align_bad);
  assign shape_last = is_send ? 2'(mlen - 3'd1) : alu_last_pass;

  assign decoded_common = {head_thread, opcode, dword, word8, is_send, eot, shape_last,
                           src0_width, src0_vertical, src0_horizontal,
                           src1_width, src1_vertical, src1_horizontal,
                           dst_horizontal, desc, dst_reg, rlen, encoding_bad, is_alu, alu_last_pass};

  // Hold the instruction in D
  logic                   held_valid;
  logic [1:0]             held_index;
  logic [PASS_BITS-1:0]   held_pass [4];
  logic [COMMON_BITS-1:0] held_common;
  logic                   finish;
  logic                   load;

  assign finish = pass_take & pass_last;
  assign load = head_valid & enable & (!held_valid | finish);
  assign head_pop = load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_index <= 2'd0;
    end else if (load) begin
      held_valid <= 1'b1;
      held_index <= 2'd0;
    end else if (finish) begin
      held_valid <= 1'b0;
    end else if (pass_take) begin
      held_index <= held_index + 2'd1;
    end
  end

  gated_register #(.WIDTH(COMMON_BITS)) u_common (
    .clk      (clk),
    .scan_en  (scan_en),
    .enable   (load),
    .data_in  (decoded_common),
    .data_out (held_common)
  );

  for (genvar pass = 1; pass < 4; pass++) begin : g_held
    gated_register #(.WIDTH(PASS_BITS)) u_pass (
      .clk      (clk),
      .scan_en  (scan_en),
      .enable   (load),
      .data_in  (decoded_pass[pass]),
      .data_out (held_pass[pass])
    );
  end

  // Keep the current pass in its own flops
  // The stall compare fans out from these fields, so they leave flops without a select in between.
  logic                 advance;
  logic                 first_bad;
  logic [PASS_BITS-2:0] current;
  logic [PASS_BITS-2:0] current_next;

  assign advance = pass_take & !finish;
  assign current_next = load ? decoded_pass[0][PASS_BITS-1:1] : held_pass[held_index + 2'd1][PASS_BITS-1:1];

  gated_register #(.WIDTH(PASS_BITS-1)) u_current (
    .clk      (clk),
    .scan_en  (scan_en),
    .enable   (load | advance),
    .data_in  (current_next),
    .data_out (current)
  );

  // Keep a second copy of the registers, because the stall compare alone loads each bit with dozens of gates
  gated_register #(.WIDTH(24)) u_current_check (
    .clk      (clk),
    .scan_en  (scan_en),
    .enable   (load | advance),
    .data_in  ({current_next[PASS_BITS-2 -: 8], current_next[PASS_BITS-15 -: 8], current_next[PASS_BITS-28 -: 8]}),
    .data_out ({check_src0_reg, check_src0_two, check_src1_reg, check_src1_two, check_dst_reg, check_dst_two})
  );

  always_ff @(posedge clk) begin
    if (load) begin
      first_bad <= decoded_pass[0][0];
    end
  end

  assign held_pass[0] = {current, first_bad};

  // Present the current pass
  logic [1:0]           shape_held;
  logic                 encoding_held;
  logic                 alu_held;
  logic [1:0]           alu_last_held;
  logic                 region_bad;
  logic                 illegal;

  assign {pass_thread, pass_opcode, pass_dword, pass_word8, pass_send, pass_eot, shape_held} = held_common[COMMON_BITS-1 -: 17];
  assign {pass_src0_width, pass_src0_vertical, pass_src0_horizontal,
          pass_src1_width, pass_src1_vertical, pass_src1_horizontal,
          pass_dst_horizontal, pass_desc, pass_rreg, pass_rlen,
          encoding_held, alu_held, alu_last_held} = held_common[COMMON_BITS-18:0];

  always_comb begin
    region_bad = 1'b0;
    for (int pass = 0; pass < 4; pass++) begin
      if (alu_held && 2'(pass) <= alu_last_held) begin
        region_bad |= held_pass[pass][0];
      end
    end
  end

  assign illegal = encoding_held | region_bad;

  assign pass_valid = held_valid;
  assign pass_index = held_index;
  assign pass_illegal = illegal;
  assign pass_last = illegal || held_index == shape_held;
  assign {pass_src0_reg, pass_src0_two, pass_src0_start,
          pass_src1_reg, pass_src1_two, pass_src1_start,
          pass_dst_reg, pass_dst_two, pass_dst_start} = current;

  // Find same-bank source pairs
  // An illegal instruction reads nothing, so it is never split.
  function automatic logic [1:0] bank_of(input logic [6:0] register);
    return register[1:0] + register[3:2];
  endfunction

  logic [6:0] src0_high;
  logic [6:0] src1_high;

  assign src0_high = pass_src0_reg + 7'd1;
  assign src1_high = pass_src1_reg + 7'd1;

  assign pass_split = alu_held && !illegal && (
      (bank_of(pass_src0_reg) == bank_of(pass_src1_reg) && pass_src0_reg != pass_src1_reg)
   || (pass_src1_two && bank_of(pass_src0_reg) == bank_of(src1_high) && pass_src0_reg != src1_high)
   || (pass_src0_two && bank_of(src0_high) == bank_of(pass_src1_reg) && src0_high != pass_src1_reg)
   || (pass_src0_two && pass_src1_two && bank_of(src0_high) == bank_of(src1_high) && src0_high != src1_high));

endmodule
