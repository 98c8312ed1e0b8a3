// Data-port return pins and credits

module return_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   partition_rst_n,

  input  logic         dp_ret_valid,
  output logic         dp_ret_ready,
  input  logic [1:0]   dp_ret_eu,
  input  logic [2:0]   dp_ret_thread,
  input  logic [6:0]   dp_ret_reg,
  input  logic [31:0]  dp_ret_be,
  input  logic [255:0] dp_ret_data,

  output logic [3:0]   ret_valid,
  output logic [2:0]   ret_thread,
  output logic [6:0]   ret_reg,
  output logic [31:0]  ret_be,
  output logic [255:0] ret_data,
  input  logic [3:0]   ret_release
);

  localparam int RETURN_ENTRIES = 2;

  logic         reset_n;
  logic         ready_q;
  logic         pin_valid_q;
  logic         pin_ready_q;
  logic [1:0]   pin_eu_q;
  logic         taken;
  logic         full;
  logic [3:0]   charge;
  logic [1:0]   credits_q [4];
  logic [1:0]   credits_next [4];
  logic [3:0]   enough;

  // Release from a synchronizer beside the return pins
  // It resets this block and gates dp_ret_ready.
  sync_2ff u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (reset_n)
  );

  assign dp_ret_ready = ready_q & reset_n;

  // Register the beat at the pins
  // No logic stands between a pin and its register, so that hold buffers can
  // go there. The ready that the port showed is sampled at the same edge, and
  // the beat is accepted and decoded behind these registers.
  // The beat's payload register is clock gated by dp_ret_valid, like the other wide registers, so
  // that its clock passes a gate as the clocks of most registers do and its skew to them holds at
  // every corner. It holds its last beat while no beat is offered; only a valid beat is decoded.
  always_ff @(posedge clk) begin
    pin_valid_q <= dp_ret_valid;
    pin_ready_q <= dp_ret_ready;
    pin_eu_q    <= dp_ret_eu;
  end

  gated_register #(.WIDTH(298)) u_payload (
    .clk      (clk),
    .scan_en  (scan_en),
    .enable   (dp_ret_valid),
    .data_in  ({dp_ret_thread, dp_ret_reg, dp_ret_be, dp_ret_data}),
    .data_out ({ret_thread, ret_reg, ret_be, ret_data})
  );

  // Decode the accepted beat for its EU
  assign taken = pin_valid_q & pin_ready_q;
  assign full  = &ret_be;

  always_comb begin
    for (int eu = 0; eu < 4; eu++) begin
      ret_valid[eu] = taken && pin_eu_q == 2'(eu);
      charge[eu]    = ret_valid[eu] && !full;
    end
  end

  // Count the partial beats that each EU can still take
  // A beat is charged at the edge after it enters the pin register. While
  // ready is high one more beat can enter at the coming edge, so ready stays
  // high only if two credits are left after the charge.
  always_comb begin
    for (int eu = 0; eu < 4; eu++) begin
      credits_next[eu] = credits_q[eu] - {1'b0, charge[eu]} + {1'b0, ret_release[eu]};
      enough[eu]       = credits_next[eu] >= (ready_q ? 2'd2 : 2'd1);
    end
  end

  // Hold ready low until every partition is released
  // The partitions leave reset two cycles after this block, and a beat taken
  // before then would reach a partition that is still in reset.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
      for (int eu = 0; eu < 4; eu++) begin
        credits_q[eu] <= 2'(RETURN_ENTRIES);
      end
    end else begin
      ready_q <= &enough & &partition_rst_n;
      for (int eu = 0; eu < 4; eu++) begin
        credits_q[eu] <= credits_next[eu];
      end
    end
  end

endmodule
