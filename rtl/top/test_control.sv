// Scan group clocks

module test_control (
  input  logic test_clk,
  input  logic test_mode,
  input  logic scan_en,

  output logic eu3_test_clock,
  output logic eu2_test_clock,
  output logic eu1_test_clock,
  output logic eu0_test_clock,
  output logic top_test_clock
);

  // One-hot shift ring: eu3, eu2, eu1, eu0, top
  // The ring restarts at eu3 whenever scan_en or test_mode is low, so every
  // load and unload begins with the group at the end of the channels.
  logic [4:0] phase_q;
  logic [4:0] group_enable;

  always_ff @(posedge test_clk) begin
    if (scan_en & test_mode) begin
      phase_q <= {phase_q[3:0], phase_q[4]};
    end else begin
      phase_q <= 5'b00001;
    end
  end

  // Enable every group in capture
  assign group_enable = phase_q | {5{~scan_en}};

  clock_gate u_eu3_gate (
    .clk         (test_clk),
    .enable      (group_enable[0]),
    .test_enable (1'b0),
    .gated_clk   (eu3_test_clock)
  );

  clock_gate u_eu2_gate (
    .clk         (test_clk),
    .enable      (group_enable[1]),
    .test_enable (1'b0),
    .gated_clk   (eu2_test_clock)
  );

  clock_gate u_eu1_gate (
    .clk         (test_clk),
    .enable      (group_enable[2]),
    .test_enable (1'b0),
    .gated_clk   (eu1_test_clock)
  );

  clock_gate u_eu0_gate (
    .clk         (test_clk),
    .enable      (group_enable[3]),
    .test_enable (1'b0),
    .gated_clk   (eu0_test_clock)
  );

  clock_gate u_top_gate (
    .clk         (test_clk),
    .enable      (group_enable[4]),
    .test_enable (1'b0),
    .gated_clk   (top_test_clock)
  );

endmodule
