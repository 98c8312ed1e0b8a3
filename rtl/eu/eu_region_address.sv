// Region address generator

module eu_region_address #(
  parameter bit SOURCE = 1'b1
) (
  input  logic       dword,
  input  logic       channels16,
  input  logic [6:0] region_reg,
  input  logic [4:0] region_sub,
  input  logic [2:0] width_code,
  input  logic [3:0] vertical_code,
  input  logic [1:0] horizontal_code,

  output logic [6:0] low_reg   [4],
  output logic       two_regs  [4],
  output logic [4:0] start     [4],
  output logic       out_of_range [4]
);

  // Scale a channel index into an element offset
  function automatic logic [11:0] element_offset(input logic [5:0] channel, input logic [2:0] width,
                                                  input logic [3:0] vertical, input logic [1:0] horizontal);
    logic [11:0] row_part;
    logic [11:0] column_part;
    logic [5:0]  row;
    logic [5:0]  column;

    if (SOURCE) begin
      row = channel >> width;
      column = channel & ((6'd1 << width) - 6'd1);
      row_part = (vertical == 4'd0) ? 12'd0 : ({6'd0, row} << (vertical - 4'd1));
      column_part = (horizontal == 2'd0) ? 12'd0 : ({6'd0, column} << (horizontal - 2'd1));
    end else begin
      row = 6'd0;
      column = 6'd0;
      row_part = 12'd0;
      column_part = {6'd0, channel} << (horizontal - 2'd1);
    end
    return row_part + column_part;
  endfunction

  for (genvar pass = 0; pass < 4; pass++) begin : g_pass
    logic [5:0]  first_channel;
    logic [5:0]  last_channel;
    logic [13:0] first_scaled;
    logic [13:0] last_scaled;
    logic [13:0] first_relative;
    logic [13:0] last_relative;
    logic [8:0]  last_register;
    logic [8:0]  register_span;

    assign first_channel = channels16 ? 6'(pass * 16) : 6'(pass * 8);
    assign last_channel = first_channel + (channels16 ? 6'd15 : 6'd7);

    // Find the first and last byte of the pass, relative to the register
    assign first_scaled = dword ? {element_offset(first_channel, width_code, vertical_code, horizontal_code), 2'b00}
                                : {1'b0, element_offset(first_channel, width_code, vertical_code, horizontal_code), 1'b0};
    assign last_scaled = dword ? {element_offset(last_channel, width_code, vertical_code, horizontal_code), 2'b11}
                               : {1'b0, element_offset(last_channel, width_code, vertical_code, horizontal_code), 1'b1};
    assign first_relative = first_scaled + {9'd0, region_sub};
    assign last_relative = last_scaled + {9'd0, region_sub};

    // Check the registers touched
    assign last_register = {2'b00, region_reg} + last_relative[13:5];
    assign register_span = last_relative[13:5] - first_relative[13:5];
    assign out_of_range[pass] = last_register[8:7] != 2'b00 || register_span > 9'd1;

    assign low_reg[pass] = region_reg + first_relative[11:5];
    assign two_regs[pass] = register_span[0];
    assign start[pass] = first_relative[4:0];
  end

endmodule
