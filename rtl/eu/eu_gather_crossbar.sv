// Gather crossbar

module eu_gather_crossbar (
  input  logic [511:0] window,
  input  logic [4:0]   select [16],
  input  logic         zero [16],
  output logic [255:0] operand
);

  for (genvar word = 0; word < 16; word++) begin : g_word
    assign operand[word*16 +: 16] = zero[word] ? 16'd0 : window[select[word]*16 +: 16];
  end

endmodule
