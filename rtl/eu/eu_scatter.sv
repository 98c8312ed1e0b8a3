// Byte-enable scatter

module eu_scatter (
  input  logic         dword,
  input  logic         word8,
  input  logic [4:0]   start,
  input  logic [1:0]   horizontal_code,
  input  logic [255:0] result_data,
  input  logic [31:0]  result_be,
  output logic [511:0] window_data,
  output logic [63:0]  window_mask
);

  logic [4:0]   position [16];
  logic         present [16];
  logic [511:0] spread_data;
  logic [63:0]  spread_mask;

  // Find each result word's place from the region start
  for (genvar word = 0; word < 16; word++) begin : g_position
    logic [3:0] channel;
    logic [5:0] scaled;

    assign channel = dword ? 4'(word / 2) : 4'(word);
    assign scaled = {2'd0, channel} << (horizontal_code - 2'd1);
    assign position[word] = dword ? {scaled[3:0], 1'b0} + 5'(word % 2) : scaled[4:0];
    assign present[word] = !(word8 && word >= 8);
  end

  // Spread the words by the stride; positions depend on the codes alone, so each slot picks from a few words
  always_comb begin
    spread_data = '0;
    spread_mask = '0;
    for (int slot = 0; slot < 32; slot++) begin
      for (int word = 0; word < 16; word++) begin
        if (present[word] && position[word] == 5'(slot)) begin
          spread_data[slot*16 +: 16] = result_data[word*16 +: 16];
          spread_mask[slot*2 +: 2] = result_be[word*2 +: 2];
        end
      end
    end
  end

  // Rotate the spread words to the region start, one stage for each bit of the word offset
  logic [511:0] rotate_data [5];
  logic [63:0]  rotate_mask [5];

  assign rotate_data[0] = spread_data;
  assign rotate_mask[0] = spread_mask;

  for (genvar stage = 0; stage < 4; stage++) begin : g_rotate
    localparam int WORDS = 1 << stage;

    assign rotate_data[stage+1] = start[stage+1]
      ? {rotate_data[stage][511-WORDS*16:0], rotate_data[stage][511 -: WORDS*16]}
      : rotate_data[stage];
    assign rotate_mask[stage+1] = start[stage+1]
      ? {rotate_mask[stage][63-WORDS*2:0], rotate_mask[stage][63 -: WORDS*2]}
      : rotate_mask[stage];
  end

  assign window_data = rotate_data[4];
  assign window_mask = rotate_mask[4];

endmodule
