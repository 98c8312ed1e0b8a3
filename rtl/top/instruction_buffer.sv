// Instruction buffer

module instruction_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [8:0]   fill_addr,
  input  logic [127:0] fill_data,

  output logic         fill_busy,
  input  logic         read_enable,
  input  logic [8:0]   read_ip,
  output logic [127:0] first_word,
  output logic [127:0] second_word
);

  logic         reset_n;
  logic         fill_ready_q;
  logic         fill_pending_q;
  logic [8:0]   fill_addr_q;
  logic [127:0] fill_data_q;
  logic         fill_take;
  logic         read_odd_q;

  logic         even_ce;
  logic         odd_ce;
  logic [7:0]   even_addr;
  logic [7:0]   odd_addr;
  logic [7:0]   read_row;
  logic [127:0] even_rdata;
  logic [127:0] odd_rdata;

  // Release from a synchronizer beside the fill pins
  // It resets this block and gates fill_ready.
  sync_2ff u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (reset_n)
  );

  // Take one fill word a cycle
  assign fill_ready = fill_ready_q & reset_n;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_ready_q   <= 1'b0;
      fill_pending_q <= 1'b0;
    end else begin
      fill_ready_q   <= 1'b1;
      fill_pending_q <= fill_take;
    end
  end

  assign fill_take = fill_valid & fill_ready;

  gated_register #(.WIDTH(137)) u_fill_word (
    .clk      (clk),
    .scan_en  (scan_en),
    .enable   (fill_take),
    .data_in  ({fill_addr, fill_data}),
    .data_out ({fill_addr_q, fill_data_q})
  );

  assign fill_busy = fill_pending_q;

  // Address the macros
  // An odd IP reads the odd macro at its own row and the even macro one row
  // further on, which wraps from row 255 to row 0 with address 511.
  assign read_row = read_ip[8:1];

  always_comb begin
    if (fill_pending_q) begin
      even_ce   = ~fill_addr_q[0];
      odd_ce    = fill_addr_q[0];
      even_addr = fill_addr_q[8:1];
      odd_addr  = fill_addr_q[8:1];
    end else begin
      even_ce   = read_enable;
      odd_ce    = read_enable;
      even_addr = read_row + {7'd0, read_ip[0]};
      odd_addr  = read_row;
    end
  end

  sram_256x128 u_sram_even (
    .clk   (clk),
    .ce    (even_ce),
    .we    (fill_pending_q),
    .addr  (even_addr),
    .wdata (fill_data_q),
    .rdata (even_rdata)
  );

  sram_256x128 u_sram_odd (
    .clk   (clk),
    .ce    (odd_ce),
    .we    (fill_pending_q),
    .addr  (odd_addr),
    .wdata (fill_data_q),
    .rdata (odd_rdata)
  );

  // Order the two words by IP
  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_odd_q <= read_ip[0];
    end
  end

  assign first_word  = read_odd_q ? odd_rdata : even_rdata;
  assign second_word = read_odd_q ? even_rdata : odd_rdata;

endmodule
