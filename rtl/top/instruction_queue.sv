// Per-EU instruction queue

module instruction_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         partition_clk,
  output logic         partition_rst_n,

  input  logic         push_valid,
  input  logic [2:0]   push_thread,
  input  logic [127:0] push_first,
  input  logic [127:0] push_second,
  input  logic         push_second_valid,
  output logic         popped,

  output logic         inst_valid,
  input  logic         inst_ready,
  output logic [2:0]   inst_thread,
  output logic [127:0] inst_data
);

  localparam int QUEUE_DEPTH = 4;

  // Entry 0 is the head and drives the partition directly.
  logic [QUEUE_DEPTH-1:0] entry_valid_q;
  logic [130:0]           entry [QUEUE_DEPTH];
  logic [130:0]           entry_next [QUEUE_DEPTH];

  logic [QUEUE_DEPTH-1:0] shifted_valid;
  logic [QUEUE_DEPTH-1:0] below_valid;
  logic [QUEUE_DEPTH-1:0] second_below_valid;
  logic [QUEUE_DEPTH-1:0] take_first;
  logic [QUEUE_DEPTH-1:0] take_second;
  logic                   pop;
  logic                   popped_q;

  // Release the partition from a synchronizer under it
  // It is placed with the queue, near the partition's rst_n pin. Its clear
  // comes from the core reset, not from the rst_n pin, so that it is no port
  // register and can be clocked late with the partition's registers.
  sync_2ff u_partition_reset_sync (
    .clk   (partition_clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (partition_rst_n)
  );

  assign pop = entry_valid_q[0] & inst_ready;

  // Report each pop a cycle late
  // The fetch sequencer sits at the far end of the spine, so the pop leaves
  // here from a flop and gets a whole cycle for the wire.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      popped_q <= 1'b0;
    end else begin
      popped_q <= pop;
    end
  end

  assign popped = popped_q;

  // Find the entries that the pushed words land in
  assign shifted_valid      = pop ? {1'b0, entry_valid_q[QUEUE_DEPTH-1:1]} : entry_valid_q;
  assign below_valid        = {shifted_valid[QUEUE_DEPTH-2:0], 1'b1};
  assign second_below_valid = {shifted_valid[QUEUE_DEPTH-3:0], 2'b11};
  assign take_first         = {QUEUE_DEPTH{push_valid}} & ~shifted_valid & below_valid;
  assign take_second        = {QUEUE_DEPTH{push_valid & push_second_valid}} & ~shifted_valid
                              & ~below_valid & second_below_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid_q <= '0;
    end else begin
      entry_valid_q <= shifted_valid | take_first | take_second;
    end
  end

  // Shift on a pop, then write the pushed words
  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : entry_loop
    if (index < QUEUE_DEPTH - 1) begin : shift
      assign entry_next[index] = take_first[index]  ? {push_thread, push_first}
                               : take_second[index] ? {push_thread, push_second}
                               : entry[index + 1];
    end else begin : last
      assign entry_next[index] = take_first[index] ? {push_thread, push_first} : {push_thread, push_second};
    end

    gated_register #(.WIDTH(131)) u_entry (
      .clk      (clk),
      .scan_en  (scan_en),
      .enable   (take_first[index] | take_second[index] | pop),
      .data_in  (entry_next[index]),
      .data_out (entry[index])
    );
  end

  assign inst_valid  = entry_valid_q[0];
  assign inst_thread = entry[0][130:128];
  assign inst_data   = entry[0][127:0];

endmodule
