// Region shape predecode

module eu_region_shape #(
  parameter bit SOURCE = 1'b1
) (
  input  logic       dword,
  input  logic [1:0] size,
  input  logic [2:0] width_code,
  input  logic [3:0] vertical_code,
  input  logic [1:0] horizontal_code,
  output logic [3:0] row_shift,
  output logic       row_enable,
  output logic       row_split,
  output logic [3:0] column_shift,
  output logic       column_enable
);

  // Codes that are illegal give an illegal instruction whatever the shape, so only legal codes are covered
  // (width up to 16, vertical stride up to 32).
  logic       wide;
  logic [2:0] width_legal;

  assign wide = !dword && size != 2'd0;
  assign width_legal = width_code[2] ? 3'd4 : width_code;

  // Shift the pass number to the first byte of the pass
  // The first channel of a pass starts a row, unless a row holds 16 channels and a pass 8. Then the pass
  // number splits into a row (bit 1) and a half row (bit 0).
  always_comb begin
    row_shift = '0;
    row_enable = 1'b0;
    row_split = 1'b0;
    column_shift = '0;
    column_enable = 1'b0;
    if (!SOURCE) begin
      row_shift = 4'd3 + 4'(wide) + 4'(horizontal_code) + 4'(dword);
      row_enable = 1'b1;
    end else if (width_legal <= 3'd3 + 3'(wide)) begin
      row_shift = 4'd3 + 4'(wide) + vertical_code + 4'(dword) - 4'(width_legal);
      row_enable = vertical_code != 4'd0;
    end else begin
      row_shift = vertical_code + 4'(dword);
      row_enable = vertical_code != 4'd0;
      row_split = 1'b1;
      column_shift = 4'd3 + 4'(horizontal_code) + 4'(dword);
      column_enable = horizontal_code != 2'd0;
    end
  end

endmodule
