// Clock-gated register

module gated_register #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  localparam int GROUPS = (WIDTH + 63) / 64;

  // Gate each group of up to 64 bits
  for (genvar group = 0; group < GROUPS; group++) begin : group_loop
    localparam int LOW  = group * 64;
    localparam int HIGH = (LOW + 63 < WIDTH) ? LOW + 63 : WIDTH - 1;

    logic                gated_clk;
    logic [HIGH-LOW:0]   bits_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      bits_q <= data_in[HIGH:LOW];
    end

    assign data_out[HIGH:LOW] = bits_q;
  end

endmodule
