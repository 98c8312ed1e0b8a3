// Gather word offsets

module eu_gather_select (
  input  logic       identity,
  input  logic       dword,
  input  logic       word8,
  input  logic [2:0] width_code,
  input  logic [3:0] vertical_code,
  input  logic [1:0] horizontal_code,
  output logic [4:0] offset [16],
  output logic       zero [16]
);

  for (genvar word = 0; word < 16; word++) begin : g_word
    logic [3:0] channel;
    logic [3:0] row;
    logic [3:0] column;
    logic [5:0] row_part;
    logic [5:0] column_part;
    logic [5:0] elements;
    logic [4:0] word_offset;

    assign channel = dword ? 4'(word / 2) : 4'(word);
    assign row = channel >> width_code;
    assign column = channel & ((4'd1 << width_code) - 4'd1);

    // Offset the channel inside the region, in words from the region start
    assign row_part = (vertical_code == 4'd0) ? 6'd0 : ({2'd0, row} << (vertical_code - 4'd1));
    assign column_part = (horizontal_code == 2'd0) ? 6'd0 : ({2'd0, column} << (horizontal_code - 2'd1));
    assign elements = row_part + column_part;
    assign word_offset = dword ? {elements[3:0], 1'b0} + 5'(word % 2) : elements[4:0];

    assign offset[word] = identity ? 5'(word) : word_offset;
    assign zero[word] = !identity && word8 && word >= 8;
  end

endmodule
