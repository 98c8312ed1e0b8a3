// Send arbiter for two EUs

module send_pair_arbiter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         first_valid,
  input  logic [301:0] first_beat,
  output logic         first_pop,
  input  logic         second_valid,
  input  logic [301:0] second_beat,
  output logic         second_pop,

  output logic         out_valid,
  output logic [302:0] out_beat,
  input  logic         out_take
);

  localparam int LAST = 301;

  logic         locked_q;
  logic         locked_second_q;
  logic         last_second_q;
  logic         out_valid_q;
  logic         choose_second;
  logic         chosen_valid;
  logic [302:0] chosen_beat;
  logic         out_load;
  logic         accept;

  // Stay with one EU until its SEND has passed
  always_comb begin
    if (locked_q) begin
      choose_second = locked_second_q;
    end else if (first_valid & second_valid) begin
      choose_second = ~last_second_q;
    end else begin
      choose_second = second_valid;
    end
  end

  assign chosen_valid = choose_second ? second_valid : first_valid;
  assign chosen_beat  = {choose_second, choose_second ? second_beat : first_beat};

  // Register the chosen beat
  // The pins' take reaches only this register, so no path runs from one send
  // buffer through the pin arbiter and back to the other.
  assign out_load   = ~out_valid_q | out_take;
  assign accept     = out_load & chosen_valid;
  assign first_pop  = accept & ~choose_second;
  assign second_pop = accept & choose_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked_q        <= 1'b0;
      locked_second_q <= 1'b0;
      last_second_q   <= 1'b1;
      out_valid_q     <= 1'b0;
    end else begin
      if (accept) begin
        locked_q        <= ~chosen_beat[LAST];
        locked_second_q <= choose_second;
        last_second_q   <= choose_second;
      end
      if (out_load) begin
        out_valid_q <= chosen_valid;
      end
    end
  end

  gated_register #(.WIDTH(303)) u_beat (
    .clk      (clk),
    .scan_en  (scan_en),
    .enable   (accept),
    .data_in  (chosen_beat),
    .data_out (out_beat)
  );

  assign out_valid = out_valid_q;

endmodule
