// Instruction input stage

module eu_instruction_queue #(
  parameter int SHAPE_BITS = 47
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,

  input  logic         inst_valid,
  output logic         inst_ready,
  input  logic [2:0]   inst_thread,
  input  logic [127:0] inst_data,
  input  logic [SHAPE_BITS-1:0] inst_shape,

  output logic         head_valid,
  output logic [2:0]   head_thread,
  output logic [127:0] head_data,
  output logic [SHAPE_BITS-1:0] head_shape,
  input  logic         head_pop
);

  logic         ready_flop;
  logic         spare_valid;
  localparam int ENTRY_BITS = SHAPE_BITS + 131;

  logic [ENTRY_BITS-1:0] spare_entry;
  logic [ENTRY_BITS-1:0] head_entry;
  logic [ENTRY_BITS-1:0] push_entry;
  logic         push;
  logic         head_load;
  logic         head_from_spare;
  logic         spare_load;
  logic         head_valid_next;
  logic         spare_valid_next;

  assign inst_ready = ready_flop & port_rst_n;
  assign push = inst_valid & inst_ready;

  // Steer the push to head or spare
  // A push only comes while the spare is empty, because ready follows the spare.
  assign head_load = push & (!head_valid | head_pop);
  assign head_from_spare = head_pop & spare_valid;
  assign spare_load = push & !head_load;

  assign head_valid_next = head_load | head_from_spare | (head_valid & !head_pop);
  assign spare_valid_next = spare_load | (spare_valid & !head_from_spare);

  // Track occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      ready_flop <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      ready_flop <= !spare_valid_next;
    end
  end

  assign push_entry = {inst_shape, inst_thread, inst_data};

  // Hold instructions
  gated_register #(.WIDTH(ENTRY_BITS)) u_head (
    .clk      (clk),
    .scan_en  (scan_en),
    .enable   (head_load | head_from_spare),
    .data_in  (head_from_spare ? spare_entry : push_entry),
    .data_out (head_entry)
  );

  gated_register #(.WIDTH(ENTRY_BITS)) u_spare (
    .clk      (clk),
    .scan_en  (scan_en),
    .enable   (spare_load),
    .data_in  (push_entry),
    .data_out (spare_entry)
  );

  assign head_shape = head_entry[ENTRY_BITS-1:131];
  assign head_thread = head_entry[130:128];
  assign head_data = head_entry[127:0];

endmodule
