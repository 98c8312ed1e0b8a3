// ALU result write stages

module eu_write_stage (
  input  logic         clk,
  input  logic         rst_n,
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
  output logic         low_bank_write,
  output logic         high_bank_write,
  output logic [1:0]   low_bank,
  output logic [1:0]   high_bank,
  output logic [7:0]   low_row,
  output logic [7:0]   high_row,

  // Merge-buffer writes in W2
  output logic [2:0]   write_thread,
  output logic [6:0]   low_reg,
  output logic [6:0]   high_reg,
  input  logic         low_hit,
  input  logic         high_hit,
  input  logic [2:0]   alu_free,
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

  assign alu_result_ready = ready_flop & rst_n;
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

  always_ff @(posedge clk) begin
    if (w1_load) begin
      write_thread <= held_thread;
      low_reg <= held_reg;
      high_reg <= held_reg + 7'd1;
    end
  end

  // Move results along and keep room for one more
  logic result_valid_next;
  logic w1_valid_next;

  assign result_valid_next = result_take | (result_valid & !w1_load);
  assign w1_valid_next = w1_load | (w1_valid & !done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      w1_valid <= 1'b0;
      ready_flop <= 1'b0;
    end else begin
      result_valid <= result_valid_next;
      w1_valid <= w1_valid_next;
      ready_flop <= !(result_valid_next & w1_valid_next);
    end
  end

  // Route each register write to its bank or the merge buffer
  logic low_valid;
  logic high_valid;
  logic low_direct;
  logic high_direct;
  logic low_merge;
  logic high_merge;
  logic [2:0] needed;

  assign low_valid = w1_valid && low_mask != '0;
  assign high_valid = w1_valid && high_mask != '0;
  assign low_bank = low_reg[1:0] + low_reg[3:2];
  assign high_bank = high_reg[1:0] + high_reg[3:2];
  assign low_row = {write_thread, low_reg[6:2]};
  assign high_row = {write_thread, high_reg[6:2]};

  assign low_direct = low_valid && &low_mask && !low_hit && !bank_busy[low_bank];
  assign high_direct = high_valid && &high_mask && !high_hit && !bank_busy[high_bank];
  assign low_merge = low_valid && !low_direct;
  assign high_merge = high_valid && !high_direct;
  assign needed = 3'(low_merge && !low_hit) + 3'(high_merge && !high_hit);

  assign done = w1_valid && needed <= alu_free;
  assign retire = done;
  assign low_bank_write = done && low_direct;
  assign high_bank_write = done && high_direct;
  assign low_request = done && low_merge;
  assign high_request = done && high_merge;

endmodule
