// Thread table and fetch sequencer

module fetch_sequencer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         dispatch_valid,
  output logic         dispatch_ready,
  input  logic [1:0]   dispatch_eu,
  input  logic [2:0]   dispatch_thread,
  input  logic [8:0]   dispatch_ip,

  input  logic         fill_busy,
  output logic         read_enable,
  output logic [8:0]   read_ip,
  input  logic [127:0] first_word,
  input  logic [127:0] second_word,

  output logic [3:0]   push_valid,
  output logic [2:0]   push_thread,
  output logic [127:0] push_first,
  output logic [127:0] push_second,
  output logic         push_second_valid,
  input  logic [3:0]   queue_popped,

  input  logic [3:0]   eot_valid,
  input  logic [11:0]  eot_thread,

  output logic [31:0]  busy
);

  localparam int QUEUE_DEPTH = 4;

  // Thread table
  logic [31:0]  slot_valid_q;
  logic [31:0]  slot_ended_q;
  logic [31:0]  slot_in_flight_q;
  logic [8:0]   slot_ip_q [32];

  logic         reset_n;

  // Dispatch holding register
  logic         dispatch_ready_q;
  logic         hold_valid_q;
  logic [4:0]   hold_slot_q;
  logic [8:0]   hold_ip_q;
  logic         hold_start;
  logic         hold_valid_next;

  // Round robin state and queue room
  logic [1:0]   eu_last_q;
  logic [2:0]   thread_last_q [4];
  logic [2:0]   queue_reserved_q [4];

  // Fetch pipeline: request, read, data
  logic         request_valid_q;
  logic [1:0]   request_eu_q;
  logic [2:0]   request_thread_q;
  logic [8:0]   request_ip_q;
  logic         read_valid_q;
  logic [1:0]   read_eu_q;
  logic [2:0]   read_thread_q;
  logic         data_valid_q;
  logic [1:0]   data_eu_q;
  logic [2:0]   data_thread_q;
  logic [127:0] data_first_q;
  logic [127:0] data_second_q;

  logic [31:0]  eligible;
  logic [3:0]   eu_candidate;
  logic [2:0]   eu_thread [4];
  logic         select;
  logic [1:0]   select_eu;
  logic [2:0]   select_thread;
  logic [4:0]   select_slot;
  logic [8:0]   select_ip;
  logic         request_issue;
  logic [4:0]   data_slot;
  logic         data_eot;
  logic         data_second_unused;

  function automatic logic [2:0] next_of_eight(input logic [7:0] request, input logic [2:0] last);
    logic [2:0] index;
    logic       found;
    next_of_eight = last;
    found = 1'b0;
    for (int step = 1; step <= 8; step++) begin
      index = last + 3'(step);
      if (request[index] && !found) begin
        next_of_eight = index;
        found = 1'b1;
      end
    end
  endfunction

  function automatic logic [1:0] next_of_four(input logic [3:0] request, input logic [1:0] last);
    logic [1:0] index;
    logic       found;
    next_of_four = last;
    found = 1'b0;
    for (int step = 1; step <= 4; step++) begin
      index = last + 2'(step);
      if (request[index] && !found) begin
        next_of_four = index;
        found = 1'b1;
      end
    end
  endfunction

  // Release from a synchronizer beside the dispatch pins
  // It resets this block and gates dispatch_ready, so the ready gate is near
  // its pin and the reset net stays inside the west end.
  sync_2ff u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (reset_n)
  );

  // Hold one dispatch until its slot is free
  assign hold_start      = hold_valid_q & ~slot_valid_q[hold_slot_q];
  assign hold_valid_next = (dispatch_valid & dispatch_ready) | (hold_valid_q & ~hold_start);
  assign dispatch_ready  = dispatch_ready_q & reset_n;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dispatch_ready_q <= 1'b0;
      hold_valid_q     <= 1'b0;
    end else begin
      dispatch_ready_q <= ~hold_valid_next;
      hold_valid_q     <= hold_valid_next;
    end
  end

  // Land the dispatch fields in every cycle with ready high
  // The holding register is empty whenever dispatch_ready_q is high, so only
  // hold_valid_q waits for dispatch_valid, and the fields land in flops.
  always_ff @(posedge clk) begin
    if (dispatch_ready_q) begin
      hold_slot_q <= {dispatch_eu, dispatch_thread};
      hold_ip_q   <= dispatch_ip;
    end
  end

  // Pick an EU round robin, then one of its threads
  assign eligible = slot_valid_q & ~slot_ended_q & ~slot_in_flight_q;

  always_comb begin
    for (int eu = 0; eu < 4; eu++) begin
      eu_candidate[eu] = |eligible[8*eu +: 8] && queue_reserved_q[eu] <= 3'(QUEUE_DEPTH - 2);
      eu_thread[eu]    = next_of_eight(eligible[8*eu +: 8], thread_last_q[eu]);
    end
  end

  assign request_issue = request_valid_q & ~fill_busy;
  assign select        = |eu_candidate & (~request_valid_q | request_issue);
  assign select_eu     = next_of_four(eu_candidate, eu_last_q);
  assign select_thread = eu_thread[select_eu];
  assign select_slot   = {select_eu, select_thread};
  assign select_ip     = slot_ip_q[select_slot];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      eu_last_q <= 2'd0;
      for (int eu = 0; eu < 4; eu++) begin
        thread_last_q[eu] <= 3'd7;
      end
    end else if (select) begin
      eu_last_q                <= select_eu;
      thread_last_q[select_eu] <= select_thread;
    end
  end

  // Read both macros once the fill lets go
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid_q <= 1'b0;
      read_valid_q    <= 1'b0;
      data_valid_q    <= 1'b0;
    end else begin
      request_valid_q <= select | (request_valid_q & ~request_issue);
      read_valid_q    <= request_issue;
      data_valid_q    <= read_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (select) begin
      request_eu_q     <= select_eu;
      request_thread_q <= select_thread;
      request_ip_q     <= select_ip;
    end
  end

  assign read_enable = request_issue;
  assign read_ip     = request_ip_q;

  always_ff @(posedge clk) begin
    read_eu_q     <= request_eu_q;
    read_thread_q <= request_thread_q;
  end

  // Capture the read data in its only valid cycle
  // These registers load every cycle, and data_valid_q marks the cycles that count.
  always_ff @(posedge clk) begin
    data_eu_q     <= read_eu_q;
    data_thread_q <= read_thread_q;
    data_first_q  <= first_word;
    data_second_q <= second_word;
  end

  // Push into the EU queue, stopping after an EOT
  assign data_slot          = {data_eu_q, data_thread_q};
  assign data_second_unused = data_first_q[11];
  assign data_eot           = data_first_q[11] | data_second_q[11];

  always_comb begin
    for (int eu = 0; eu < 4; eu++) begin
      push_valid[eu] = data_valid_q && data_eu_q == 2'(eu);
    end
  end

  assign push_thread       = data_thread_q;
  assign push_first        = data_first_q;
  assign push_second       = data_second_q;
  assign push_second_valid = ~data_second_unused;

  // Count queue entries, reserving two for every fetch in flight
  // A pop is seen one cycle after it happens, so the count holds one entry
  // too many for that cycle. It never counts too few, so a queue cannot
  // overflow.
  always_ff @(posedge clk) begin
    for (int eu = 0; eu < 4; eu++) begin
      if (!reset_n) begin
        queue_reserved_q[eu] <= 3'd0;
      end else begin
        queue_reserved_q[eu] <= queue_reserved_q[eu]
                                + ((select && select_eu == 2'(eu)) ? 3'd2 : 3'd0)
                                - {2'd0, queue_popped[eu]}
                                - {2'd0, push_valid[eu] & data_second_unused};
      end
    end
  end

  // Update the thread table
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 32; slot++) begin
      if (!reset_n) begin
        slot_valid_q[slot]     <= 1'b0;
        slot_ended_q[slot]     <= 1'b0;
        slot_in_flight_q[slot] <= 1'b0;
      end else begin
        if (hold_start && hold_slot_q == 5'(slot)) begin
          slot_valid_q[slot] <= 1'b1;
          slot_ended_q[slot] <= 1'b0;
        end else if (eot_valid[slot / 8] && eot_thread[3*(slot / 8) +: 3] == 3'(slot % 8)) begin
          slot_valid_q[slot] <= 1'b0;
        end

        if (select && select_slot == 5'(slot)) begin
          slot_in_flight_q[slot] <= 1'b1;
        end else if (data_valid_q && data_slot == 5'(slot)) begin
          slot_in_flight_q[slot] <= 1'b0;
          slot_ended_q[slot]     <= data_eot;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 32; slot++) begin
      if (hold_start && hold_slot_q == 5'(slot)) begin
        slot_ip_q[slot] <= hold_ip_q;
      end else if (select && select_slot == 5'(slot)) begin
        slot_ip_q[slot] <= select_ip + 9'd2;
      end
    end
  end

  assign busy = slot_valid_q;

endmodule
