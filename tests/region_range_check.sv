// Pass range check of SIMD32 dword regions

module region_range_check;
  logic [6:0] region_reg;
  logic [4:0] region_sub;
  logic [1:0] horizontal_code;
  logic [2:0] width_code;
  logic [3:0] vertical_code;
  logic [3:0] row_shift [2];
  logic       row_enable [2];
  logic       row_split [2];
  logic [3:0] column_shift [2];
  logic       column_enable [2];
  logic [6:0] low_reg [2][4];
  logic       two_regs [2][4];
  logic [4:0] start [2][4];
  logic       out_of_range [2][4];

  // Source region
  eu_region_shape #(.SOURCE(1'b1)) u_source_shape (
    .dword           (1'b1),
    .size            (2'd2),
    .width_code      (width_code),
    .vertical_code   (vertical_code),
    .horizontal_code (horizontal_code),
    .row_shift       (row_shift[0]),
    .row_enable      (row_enable[0]),
    .row_split       (row_split[0]),
    .column_shift    (column_shift[0]),
    .column_enable   (column_enable[0])
  );

  eu_region_address #(.SOURCE(1'b1)) u_source (
    .dword           (1'b1),
    .wide            (1'b0),
    .width_code      (width_code),
    .vertical_code   (vertical_code),
    .horizontal_code (horizontal_code),
    .region_reg      (region_reg),
    .region_sub      (region_sub),
    .row_shift       (row_shift[0]),
    .row_enable      (row_enable[0]),
    .row_split       (row_split[0]),
    .column_shift    (column_shift[0]),
    .column_enable   (column_enable[0]),
    .low_reg         (low_reg[0]),
    .two_regs        (two_regs[0]),
    .start           (start[0]),
    .out_of_range    (out_of_range[0])
  );

  // Destination region, wired as the decoder wires it
  eu_region_shape #(.SOURCE(1'b0)) u_destination_shape (
    .dword           (1'b1),
    .size            (2'd2),
    .width_code      (3'd0),
    .vertical_code   (4'd0),
    .horizontal_code (horizontal_code),
    .row_shift       (row_shift[1]),
    .row_enable      (row_enable[1]),
    .row_split       (row_split[1]),
    .column_shift    (column_shift[1]),
    .column_enable   (column_enable[1])
  );

  eu_region_address #(.SOURCE(1'b0)) u_destination (
    .dword           (1'b1),
    .wide            (1'b0),
    .width_code      (3'd0),
    .vertical_code   (4'd0),
    .horizontal_code (horizontal_code),
    .region_reg      (region_reg),
    .region_sub      (region_sub),
    .row_shift       (row_shift[1]),
    .row_enable      (1'b1),
    .row_split       (1'b0),
    .column_shift    (4'd0),
    .column_enable   (1'b0),
    .low_reg         (low_reg[1]),
    .two_regs        (two_regs[1]),
    .start           (start[1]),
    .out_of_range    (out_of_range[1])
  );

  // Walk every legal encoding
  // Illegal codes and unaligned subregisters make the instruction illegal whatever the passes cover, so
  // they are left out. A destination has no width or vertical stride and a stride code of 1 to 3.
  initial begin
    int checked [2];
    int pass2_out [2];
    int pass2_alone [2];
    checked = '{0, 0};
    pass2_out = '{0, 0};
    pass2_alone = '{0, 0};
    for (int register = 0; register < 128; register++)
      for (int sub = 0; sub < 32; sub += 4)
        for (int h = 0; h < 4; h++)
          for (int w = 0; w < 5; w++)
            for (int v = 0; v < 7; v++) begin
              region_reg = register;
              region_sub = sub;
              horizontal_code = h;
              width_code = w;
              vertical_code = v;
              #1;
              for (int side = 0; side < 2; side++) begin
                if (side == 1 && (w != 0 || v != 0 || h == 0))
                  continue;
                checked[side]++;
                if (out_of_range[side][2])
                  pass2_out[side]++;
                if (out_of_range[side][2] && !out_of_range[side][0] && !out_of_range[side][1]
                    && !out_of_range[side][3]) begin
                  pass2_alone[side]++;
                  $display("%s r%0d sub %0d h %0d w %0d v %0d: pass 2 alone out of range",
                           side == 0 ? "source" : "destination", register, sub, h, w, v);
                end
              end
            end
    $display("source: %0d encodings, pass 2 out of range in %0d, alone in %0d", checked[0], pass2_out[0],
             pass2_alone[0]);
    $display("destination: %0d encodings, pass 2 out of range in %0d, alone in %0d", checked[1], pass2_out[1],
             pass2_alone[1]);
    if (pass2_alone[0] + pass2_alone[1] == 0) begin
      $display("CHECK PASS");
    end else begin
      $display("CHECK FAIL");
      $error("pass 2 alone out of range in %0d encodings", pass2_alone[0] + pass2_alone[1]);
    end
    $finish;
  end

endmodule
