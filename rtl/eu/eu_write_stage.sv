// ALU result write stages

module eu_write_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,

  input  logic         alu_result_valid,
  output logic         alu_result_ready,
  input  logic [255:0] alu_result_data,
  input  logic [31:0]  alu_result_be,

  // Destination of the next result
  output logic         result_take,
  input  logic [2:0]   result_thread,
  input  logic [6:0]   result_reg,
  input  logic         result_two,
  input  logic [4:0]   result_start,
  input  logic [1:0]   result_horizontal,
  input  logic         result_dword,
  input  logic         result_word8,
  output logic         retire,

  // Bank writes in W2
  input  logic [3:0]   bank_busy,
  input  logic [3:0]   bank_busy_next,
  output logic [3:0]   candidate_busy,
  output logic         low_bank_write,
  output logic         low_bank_select,
  output logic [1:0]   low_bank,
  output logic [7:0]   low_row,

  // Merge-buffer writes in W2
  output logic [2:0]   write_thread,
  output logic [6:0]   low_reg,
  output logic [6:0]   high_reg,
  output logic         next_load,
  output logic [2:0]   next_thread,
  output logic [6:0]   next_low_reg,
  output logic [6:0]   next_high_reg,
  input  logic         low_hit,
  input  logic         high_hit,
  input  logic         free_one,
  input  logic         free_two,
  input  logic         low_hit_next,
  input  logic         high_hit_next,
  input  logic         free_one_next,
  input  logic         free_two_next,
  output logic         low_request,
  output logic         high_request,
  output logic [255:0] low_data,
  output logic [31:0]  low_mask,
  output logic [255:0] high_data,
  output logic [31:0]  high_mask
);

  // Land the result
  logic         result_valid;
  logic         ready_flop;
  logic [255:0] result_data;
  logic [31:0]  result_be;
  logic [2:0]   held_thread;
  logic [6:0]   held_reg;
  logic [4:0]   held_start;
  logic [1:0]   held_horizontal;
  logic         held_dword;
  logic         held_word8;
  logic         w1_valid;
  logic         w1_load;
  logic         done;

  assign alu_result_ready = ready_flop;
  assign result_take = alu_result_valid & alu_result_ready;

  gated_register #(.WIDTH(288)) u_result (
    .clk      (clk),
    .scan_en  (scan_en),
    .enable   (result_take),
    .data_in  ({alu_result_data, alu_result_be}),
    .data_out ({result_data, result_be})
  );

  always_ff @(posedge clk) begin
    if (result_take) begin
      held_thread <= result_thread;
      held_reg <= result_reg;
      held_start <= result_start;
      held_horizontal <= result_horizontal;
      held_dword <= result_dword;
      held_word8 <= result_word8;
    end
  end

  // Scatter into the destination registers
  logic [511:0] window_data;
  logic [63:0]  window_mask;

  eu_scatter u_scatter (
    .dword           (held_dword),
    .word8           (held_word8),
    .start           (held_start),
    .horizontal_code (held_horizontal),
    .result_data     (result_data),
    .result_be       (result_be),
    .window_data     (window_data),
    .window_mask     (window_mask)
  );

  assign w1_load = result_valid & (!w1_valid | done);

  gated_register #(.WIDTH(576)) u_window (
    .clk      (clk),
    .scan_en  (scan_en),
    .enable   (w1_load),
    .data_in  ({window_data, window_mask}),
    .data_out ({high_data, low_data, high_mask, low_mask})
  );

  // Register the W2 bank and whole-register test
  // A pass writes at most 32 bytes in a row, so only its low register can be written whole: stride 1, region
  // at the register start, 32 bytes in the pass and every enable set.
  logic [3:0] low_bank_onehot;
  logic       low_full;
  logic [3:0] next_bank_onehot;
  logic       next_full;

  assign next_load = w1_load;
  assign next_thread = held_thread;
  assign next_low_reg = held_reg;
  assign next_high_reg = held_reg + 7'd1;
  assign next_bank_onehot = 4'b0001 << (next_low_reg[1:0] + next_low_reg[3:2]);
  assign next_full = held_horizontal == 2'd1 && held_start[4:1] == 4'd0 && !held_word8 && &result_be;

  always_ff @(posedge clk) begin
    if (w1_load) begin
      write_thread <= next_thread;
      low_reg <= next_low_reg;
      high_reg <= next_high_reg;
      low_bank_onehot <= next_bank_onehot;
      low_full <= next_full;
    end
  end

  // Move results along and keep room for one more
  // With both stages full, ready stays high only if W2 is sure to retire in the next cycle. That needs a free
  // merge entry for each write of the next W2 that hits no entry, except a whole low register whose bank no
  // return, patient entry or issue read can take.
  logic result_valid_next;
  logic w1_valid_next;
  logic low_valid;
  logic high_valid;
  logic next_low_valid;
  logic next_high_valid;
  logic next_low_whole;
  logic [3:0] next_low_bank;
  logic next_low_direct;
  logic next_low_needs;
  logic next_high_needs;
  logic next_retires;

  assign result_valid_next = result_take | (result_valid & !w1_load);
  assign w1_valid_next = w1_load | (w1_valid & !done);

  // Count the entries that the next W2 needs
  assign next_low_valid = w1_load ? window_mask[31:0] != '0 : low_valid;
  assign next_high_valid = w1_load ? window_mask[63:32] != '0 : high_valid;
  assign next_low_whole = w1_load ? next_full : low_full;
  assign next_low_bank = w1_load ? next_bank_onehot : low_bank_onehot;
  assign next_low_direct = next_low_whole && (bank_busy_next & next_low_bank) == '0;
  assign next_low_needs = next_low_valid && !low_hit_next && !next_low_direct;
  assign next_high_needs = next_high_valid && !high_hit_next;
  assign next_retires = !(next_low_needs || next_high_needs)
                     || (free_one_next && !(next_low_needs && next_high_needs))
                     || free_two_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      w1_valid <= 1'b0;
    end else begin
      result_valid <= result_valid_next;
      w1_valid <= w1_valid_next;
    end
  end

  // Drop the ready at the first edge in reset
  // The rest of the partition enters reset a cycle later, but alu_result_ready must fall at once. A pin gate
  // here would give the partition a combinational path from rst_n to a port.
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      ready_flop <= 1'b0;
    end else begin
      ready_flop <= !(result_valid_next & w1_valid_next) | next_retires;
    end
  end

  // Route each register write to its bank or the merge buffer
  // The merge buffer keeps its operations off a candidate's bank, so this choice does not wait for its pick.
  logic low_candidate;
  logic low_direct;
  logic low_merge;
  logic low_allocates;
  logic high_allocates;

  assign low_valid = w1_valid && low_mask != '0;
  assign high_valid = w1_valid && high_mask != '0;
  assign low_bank = low_reg[1:0] + low_reg[3:2];
  assign low_row = {write_thread, low_reg[6:2]};

  assign low_candidate = low_valid && low_full && !low_hit;
  assign candidate_busy = low_candidate ? low_bank_onehot : 4'd0;

  assign low_direct = low_candidate && (bank_busy & low_bank_onehot) == '0;
  assign low_merge = low_valid && !low_direct;
  assign low_allocates = low_merge && !low_hit;
  assign high_allocates = high_valid && !high_hit;

  assign done = w1_valid && (!(low_allocates || high_allocates)
                          || (free_one && !(low_allocates && high_allocates))
                          || free_two);
  assign retire = done;
  assign low_bank_write = done && low_direct;
  assign low_bank_select = low_candidate;
  assign low_request = done && low_merge;
  assign high_request = done && high_valid;

endmodule
