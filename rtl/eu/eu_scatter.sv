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

  logic [4:0] target [16];
  logic       present [16];

  // Place each result word in the two-register window
  for (genvar word = 0; word < 16; word++) begin : g_target
    logic [3:0] channel;
    logic [5:0] scaled;

    assign channel = dword ? 4'(word / 2) : 4'(word);
    assign scaled = {2'd0, channel} << (horizontal_code - 2'd1);
    assign target[word] = start[4:1] + (dword ? {scaled[3:0], 1'b0} + 5'(word % 2) : scaled[4:0]);
    assign present[word] = !(word8 && word >= 8);
  end

  // Collect the word that lands in each window word
  always_comb begin
    window_data = '0;
    window_mask = '0;
    for (int slot = 0; slot < 32; slot++) begin
      for (int word = 0; word < 16; word++) begin
        if (present[word] && target[word] == 5'(slot)) begin
          window_data[slot*16 +: 16] = result_data[word*16 +: 16];
          window_mask[slot*2 +: 2] = result_be[word*2 +: 2];
        end
      end
    end
  end

endmodule
