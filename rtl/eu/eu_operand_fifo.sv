// Operand FIFO

module eu_operand_fifo #(
  parameter int DEPTH = 6,
  parameter int WIDTH = 526
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             head_ready,
  output logic             pop
);

  localparam int ENTRIES = DEPTH - 1;
  localparam int POINTER_BITS = (ENTRIES > 1) ? $clog2(ENTRIES) : 1;

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   stored;
  logic [WIDTH-1:0]        entry [ENTRIES];
  logic                    head_load;
  logic                    head_from_store;
  logic                    store_push;

  assign pop = head_valid & head_ready;

  // Route the push to the head or the store
  assign head_from_store = (pop | !head_valid) & stored != '0;
  assign head_load = push & (!head_valid | pop) & stored == '0;
  assign store_push = push & !head_load;

  // Step a pointer around the store
  function automatic logic [POINTER_BITS-1:0] step(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(ENTRIES - 1)) ? '0 : pointer + POINTER_BITS'(1);
  endfunction

  // Drop the head valid at the first edge in reset
  // The rest of the partition enters reset a cycle later, but alu_issue_valid must fall at once.
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= head_load | head_from_store | (head_valid & !pop);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      if (store_push) begin
        write_pointer <= step(write_pointer);
      end
      if (head_from_store) begin
        read_pointer <= step(read_pointer);
      end
      stored <= stored + (POINTER_BITS+1)'(store_push) - (POINTER_BITS+1)'(head_from_store);
    end
  end

  // Store entries behind the head
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    gated_register #(.WIDTH(WIDTH)) u_entry (
      .clk      (clk),
      .scan_en  (scan_en),
      .enable   (store_push && write_pointer == POINTER_BITS'(index)),
      .data_in  (push_data),
      .data_out (entry[index])
    );
  end

  // Select the oldest stored entry
  logic [WIDTH-1:0] oldest;

  always_comb begin
    oldest = entry[0];
    for (int index = 1; index < ENTRIES; index++) begin
      if (read_pointer == POINTER_BITS'(index)) begin
        oldest = entry[index];
      end
    end
  end

  // Drive the head from a flop
  // The head takes the oldest stored entry whenever the store holds one, so the data select comes from flops
  // and the late ready reaches only the clock-gate enables.
  gated_register #(.WIDTH(WIDTH)) u_head (
    .clk      (clk),
    .scan_en  (scan_en),
    .enable   (head_load | head_from_store),
    .data_in  (stored != '0 ? oldest : push_data),
    .data_out (head_data)
  );

endmodule
