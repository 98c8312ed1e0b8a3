// Register file banks

module eu_register_file (
  input  logic         clk,
  input  logic [3:0]   bank_ce,
  input  logic [3:0]   bank_we,
  input  logic [7:0]   bank_addr [4],
  input  logic [255:0] bank_wdata [4],
  output logic [255:0] bank_rdata [4]
);

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    sram_256x128 u_low (
      .clk   (clk),
      .ce    (bank_ce[bank]),
      .we    (bank_we[bank]),
      .addr  (bank_addr[bank]),
      .wdata (bank_wdata[bank][127:0]),
      .rdata (bank_rdata[bank][127:0])
    );

    sram_256x128 u_high (
      .clk   (clk),
      .ce    (bank_ce[bank]),
      .we    (bank_we[bank]),
      .addr  (bank_addr[bank]),
      .wdata (bank_wdata[bank][255:128]),
      .rdata (bank_rdata[bank][255:128])
    );
  end

endmodule
