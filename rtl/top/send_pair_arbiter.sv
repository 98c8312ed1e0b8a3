// Send arbiter for two EUs

module send_pair_arbiter (
  input  logic         clk,
  input  logic         rst_n,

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

  logic locked_q;
  logic locked_second_q;
  logic last_second_q;
  logic choose_second;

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

  assign out_valid  = choose_second ? second_valid : first_valid;
  assign out_beat   = {choose_second, choose_second ? second_beat : first_beat};
  assign first_pop  = out_take & ~choose_second;
  assign second_pop = out_take & choose_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked_q        <= 1'b0;
      locked_second_q <= 1'b0;
      last_second_q   <= 1'b1;
    end else if (out_take) begin
      locked_q        <= ~out_beat[LAST];
      locked_second_q <= choose_second;
      last_second_q   <= choose_second;
    end
  end

endmodule
