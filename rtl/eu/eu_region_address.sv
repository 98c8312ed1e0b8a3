// Region address generator

module eu_region_address #(
  parameter bit SOURCE = 1'b1
) (
  input  logic       dword,
  input  logic       wide,
  input  logic [2:0] width_code,
  input  logic [3:0] vertical_code,
  input  logic [1:0] horizontal_code,
  input  logic [6:0] region_reg,
  input  logic [4:0] region_sub,
  input  logic [3:0] row_shift,
  input  logic       row_enable,
  input  logic       row_split,
  input  logic [3:0] column_shift,
  input  logic       column_enable,

  output logic [6:0] low_reg      [4],
  output logic       two_regs     [4],
  output logic [4:0] start        [4],
  output logic       out_of_range [4]
);

  // Measure the bytes that a pass covers, less one
  // Every pass of a legal instruction covers the same span as the first, which starts at offset zero. Codes
  // that are illegal give an illegal instruction whatever the span, so only legal codes are covered.
  logic [5:0]  last_channel;
  logic [2:0]  width_legal;
  logic [2:0]  vertical_shift;
  logic [5:0]  row;
  logic [5:0]  column;
  logic [11:0] row_part;
  logic [11:0] column_part;
  logic [11:0] elements;
  logic [13:0] extent;
  logic        extent_large;

  assign last_channel = wide ? 6'd15 : 6'd7;
  assign width_legal = width_code[2] ? 3'd4 : width_code;
  assign vertical_shift = vertical_code[2:0] - 3'd1;
  assign row = SOURCE ? last_channel >> width_legal : 6'd0;
  assign column = SOURCE ? last_channel & ((6'd1 << width_legal) - 6'd1) : last_channel;
  assign row_part = (!SOURCE || vertical_code == 4'd0) ? 12'd0 : {6'd0, row} << vertical_shift;
  assign column_part = (horizontal_code == 2'd0) ? 12'd0 : {6'd0, column} << (horizontal_code - 2'd1);
  assign elements = row_part + column_part;
  assign extent = dword ? {elements, 2'b11} : {1'b0, elements, 1'b1};
  assign extent_large = extent[13:6] != '0;

  for (genvar pass = 0; pass < 4; pass++) begin : g_pass
    logic [1:0]  pass_number;
    logic [13:0] row_bytes;
    logic [13:0] column_bytes;
    logic [13:0] first_scaled;
    logic [5:0]  start_sum;
    logic [6:0]  end_in_window;
    logic [8:0]  low_sum;

    assign pass_number = 2'(pass);

    // Find the first byte of the pass, relative to the register
    assign row_bytes = row_enable ? 14'(row_split ? {1'b0, pass_number[1]} : pass_number) << row_shift : '0;
    assign column_bytes = column_enable ? 14'(pass_number[0]) << column_shift : '0;
    assign first_scaled = row_bytes + column_bytes;

    // Add the subregister in the low five bits and carry into the register sum
    assign start_sum = {1'b0, first_scaled[4:0]} + {1'b0, region_sub};

    // Check the registers touched
    assign end_in_window = {2'b00, start_sum[4:0]} + {1'b0, extent[5:0]};
    assign low_sum = {2'b00, region_reg} + first_scaled[13:5] + 9'(start_sum[5]);
    assign out_of_range[pass] = extent_large || end_in_window[6] || low_sum[8:7] != 2'b00
                             || (low_sum[6:0] == 7'd127 && end_in_window[5]);

    assign low_reg[pass] = low_sum[6:0];
    assign two_regs[pass] = end_in_window[5];
    assign start[pass] = start_sum[4:0];
  end

endmodule
