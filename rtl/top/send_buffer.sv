// Per-EU send buffer

module send_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         send_valid,
  input  logic [301:0] send_beat,
  output logic         send_credit,

  output logic         head_valid,
  output logic [301:0] head_beat,
  input  logic         pop
);

  localparam int SEND_DEPTH = 8;
  localparam int POINTER_BITS = $clog2(SEND_DEPTH);

  // The partition holds a credit for every beat it sends, so a write never
  // finds the buffer full.
  logic [301:0]            entry [SEND_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] read_pointer_q;
  logic [POINTER_BITS:0]   count_q;
  logic                    send_credit_q;

  for (genvar index = 0; index < SEND_DEPTH; index++) begin : entry_loop
    gated_register #(.WIDTH(302)) u_entry (
      .clk      (clk),
      .scan_en  (scan_en),
      .enable   (send_valid && write_pointer_q == POINTER_BITS'(index)),
      .data_in  (send_beat),
      .data_out (entry[index])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      count_q         <= '0;
      send_credit_q   <= 1'b0;
    end else begin
      write_pointer_q <= write_pointer_q + POINTER_BITS'(send_valid);
      read_pointer_q  <= read_pointer_q + POINTER_BITS'(pop);
      count_q         <= count_q + (POINTER_BITS + 1)'(send_valid) - (POINTER_BITS + 1)'(pop);
      send_credit_q   <= pop;
    end
  end

  assign head_valid  = count_q != '0;
  assign head_beat   = entry[read_pointer_q];
  assign send_credit = send_credit_q;

endmodule
