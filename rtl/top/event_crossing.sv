// Error event crossing into the APB clock

module event_crossing (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic core_pulse,

  input  logic apb_clk,
  output logic apb_pulse
);

  // Each event runs a request and acknowledge handshake, and events that come
  // meanwhile wait in pending_q. A toggle would lose two events within one
  // pclk period and would report a core reset as an event.
  logic pending_q;
  logic request_q;
  logic acknowledge;
  logic request_seen;
  logic request_seen_q;
  logic start;

  // Raise a request for pending events
  assign start = ~request_q & ~acknowledge & (pending_q | core_pulse);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pending_q <= 1'b0;
      request_q <= 1'b0;
    end else begin
      pending_q <= ~start & (pending_q | core_pulse);
      if (start) begin
        request_q <= 1'b1;
      end else if (acknowledge) begin
        request_q <= 1'b0;
      end
    end
  end

  // Detect the rising request in the APB clock
  // The request synchronizer has no reset, so a request raised before an APB
  // reset has passed the edge detector by the time ERROR leaves reset.
  sync_2ff u_request_sync (
    .clk   (apb_clk),
    .rst_n (1'b1),
    .d     (request_q),
    .q     (request_seen)
  );

  always_ff @(posedge apb_clk) begin
    request_seen_q <= request_seen;
  end

  assign apb_pulse = request_seen & ~request_seen_q;

  // Return the acknowledge to the core clock
  sync_2ff u_acknowledge_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request_seen),
    .q     (acknowledge)
  );

endmodule
