// Data-port send pins

module send_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         west_valid,
  input  logic [302:0] west_beat,
  output logic         west_take,
  input  logic         east_valid,
  input  logic [302:0] east_beat,
  output logic         east_take,

  output logic         dp_send_valid,
  input  logic         dp_send_ready,
  output logic [255:0] dp_send_data,
  output logic [1:0]   dp_send_eu,
  output logic [2:0]   dp_send_thread,
  output logic [31:0]  dp_send_desc,
  output logic [6:0]   dp_send_rreg,
  output logic [2:0]   dp_send_rlen,
  output logic         dp_send_last
);

  localparam int LAST = 301;

  // Beat layout: {eu, last, rlen, rreg, desc, thread, data}
  logic         pin_valid_q;
  logic         pin_last_q;
  logic [303:0] pin_beat_q;
  logic         skid_valid_q;
  logic [303:0] skid_beat;
  logic         locked_q;
  logic         locked_east_q;
  logic         last_east_q;

  logic         choose_east;
  logic         take;
  logic [303:0] incoming_beat;
  logic         pin_load;

  // Pick a pair, staying with it until the SEND has passed
  always_comb begin
    if (locked_q) begin
      choose_east = locked_east_q;
    end else if (west_valid & east_valid) begin
      choose_east = ~last_east_q;
    end else begin
      choose_east = east_valid;
    end
  end

  assign west_take     = ~skid_valid_q & ~choose_east & west_valid;
  assign east_take     = ~skid_valid_q & choose_east & east_valid;
  assign take          = west_take | east_take;
  assign incoming_beat = {choose_east, choose_east ? east_beat : west_beat};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked_q      <= 1'b0;
      locked_east_q <= 1'b0;
      last_east_q   <= 1'b1;
    end else if (take) begin
      locked_q      <= ~incoming_beat[LAST];
      locked_east_q <= choose_east;
      last_east_q   <= choose_east;
    end
  end

  // Hold a beat in the skid register while the pins stall
  // The upstream sees only the skid flag, so dp_send_ready reaches no
  // further than the pin register.
  assign pin_load = ~pin_valid_q | dp_send_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid_q  <= 1'b0;
      pin_last_q   <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      if (pin_load) begin
        pin_valid_q  <= skid_valid_q | take;
        pin_last_q   <= skid_valid_q ? skid_beat[301] : take & incoming_beat[301];
        skid_valid_q <= 1'b0;
      end else begin
        skid_valid_q <= skid_valid_q | take;
      end
    end
  end

  // The pin register is clock gated, so that dp_send_ready drives five gate enables rather than
  // the enables of 304 flops.
  gated_register #(.WIDTH(304)) u_pin (
    .clk      (clk),
    .scan_en  (scan_en),
    .enable   (pin_load),
    .data_in  (skid_valid_q ? skid_beat : incoming_beat),
    .data_out (pin_beat_q)
  );

  gated_register #(.WIDTH(304)) u_skid (
    .clk      (clk),
    .scan_en  (scan_en),
    .enable   (~skid_valid_q),
    .data_in  (incoming_beat),
    .data_out (skid_beat)
  );

  assign dp_send_valid  = pin_valid_q;
  assign dp_send_eu     = pin_beat_q[303:302];
  assign dp_send_last   = pin_last_q;
  assign dp_send_rlen   = pin_beat_q[300:298];
  assign dp_send_rreg   = pin_beat_q[297:291];
  assign dp_send_desc   = pin_beat_q[290:259];
  assign dp_send_thread = pin_beat_q[258:256];
  assign dp_send_data   = pin_beat_q[255:0];

endmodule
