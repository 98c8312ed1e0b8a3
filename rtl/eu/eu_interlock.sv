// Hazard interlock

module eu_interlock #(
  parameter int ALU_INFLIGHT = 16,
  parameter int ENTRIES = 6,
  parameter int OPERAND_DEPTH = 6,
  parameter int SEND_DEPTH = 8
) (
  input  logic       clk,
  input  logic       rst_n,

  // The passes in D (side 0) and in A (side 1), and which of them A holds in the next cycle
  // Both are checked in full and the pick comes last, because it is known late.
  input  logic       next_from_d,
  input  logic [2:0] side_thread_next [2],
  input  logic       side_valid [2],
  input  logic [2:0] side_thread [2],
  input  logic       side_send [2],
  input  logic       side_illegal [2],
  input  logic       side_eot [2],
  input  logic       side_split [2],
  input  logic       side_phase [2],
  input  logic [6:0] side_src0_reg [2],
  input  logic       side_src0_two [2],
  input  logic [6:0] side_src1_reg [2],
  input  logic       side_src1_two [2],
  input  logic [6:0] side_dst_reg [2],
  input  logic       side_dst_two [2],
  input  logic [6:0] side_rreg [2],
  input  logic [2:0] side_rlen [2],
  input  logic [6:0] side_rlast [2],
  input  logic [3:0] side_read_onehot [2][4],

  // Pass that leaves A in this cycle
  input  logic       leave_alu,
  input  logic       leave_send,
  input  logic       leave_response,
  input  logic [2:0] leave_thread,
  input  logic [6:0] leave_dst_reg,
  input  logic       leave_dst_two,
  input  logic [6:0] leave_rreg,
  input  logic [2:0] leave_rlen,

  // Writes in flight
  input  logic       table_valid [ALU_INFLIGHT],
  input  logic [2:0] table_thread [ALU_INFLIGHT],
  input  logic [6:0] table_low [ALU_INFLIGHT],
  input  logic [6:0] table_high [ALU_INFLIGHT],
  input  logic       table_two [ALU_INFLIGHT],
  input  logic [$clog2(ALU_INFLIGHT+1)-1:0] table_count_next,
  input  logic       merge_valid [ENTRIES],
  input  logic [2:0] merge_thread [ENTRIES],
  input  logic [6:0] merge_reg [ENTRIES],
  input  logic       merge_alu_full,
  input  logic [3:0] merge_alu_banks,

  // Outstanding responses as of the next cycle
  input  logic [7:0] response_outstanding_next,
  input  logic [6:0] response_rreg_next [8],
  input  logic [2:0] response_rlen_next [8],

  // Credits and bank claims
  input  logic       operand_pop,
  input  logic       send_credit,
  input  logic [3:0] return_claim,
  input  logic [3:0] patience_claim,

  output logic       stall_issue,
  output logic       stall_hold,
  output logic       stall_pick
);

  localparam int OPERAND_BITS = $clog2(OPERAND_DEPTH + 1);
  localparam int SEND_BITS = $clog2(SEND_DEPTH + 1);
  localparam int COUNT_BITS = $clog2(ALU_INFLIGHT + 1);

  // Find a register inside a range of registers
  // The range bounds come from flops, so the register meets only comparators, never an adder.
  function automatic logic in_range(input logic [6:0] register, input logic [6:0] first, input logic [6:0] last);
    return register >= first && register <= last;
  endfunction

  // Compare a region with a write
  // A two-register region at r meets a write at w when r is w or w - 1, so the adders sit on the write side.
  function automatic logic overlaps(input logic [6:0] low, input logic two,
                                    input logic [6:0] write_low, input logic [6:0] write_below,
                                    input logic [6:0] write_high, input logic write_two);
    return low == write_low || (two && low == write_below) || (write_two && low == write_high);
  endfunction

  // Find a region in a response, given the register below it and the range
  // A response covers at most four registers, so membership is a few equality checks.
  function automatic logic in_response(input logic [6:0] register, input logic two,
                                       input logic [6:0] members [5], input logic [4:0] valid);
    logic found;
    found = two && valid[0] && register == members[0];
    for (int index = 1; index < 5; index++) begin
      found |= valid[index] && register == members[index];
    end
    return found;
  endfunction

  // Count operand and send credits
  logic [OPERAND_BITS-1:0] operand_credits;
  logic [OPERAND_BITS-1:0] operand_credits_next;
  logic [SEND_BITS-1:0]    send_credits;
  logic [SEND_BITS-1:0]    send_credits_next;
  logic                    send_credit_q;

  assign operand_credits_next = operand_credits - OPERAND_BITS'(leave_alu) + OPERAND_BITS'(operand_pop);
  assign send_credits_next = send_credits - SEND_BITS'(leave_send) + SEND_BITS'(send_credit_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_credits <= OPERAND_BITS'(OPERAND_DEPTH);
      send_credits <= SEND_BITS'(SEND_DEPTH);
      send_credit_q <= 1'b0;
    end else begin
      operand_credits <= operand_credits_next;
      send_credits <= send_credits_next;
      send_credit_q <= send_credit;
    end
  end

  // Work out the write-side neighbours once
  logic [6:0] table_below [ALU_INFLIGHT];
  logic [6:0] merge_below [ENTRIES];
  logic [6:0] leave_dst_high;
  logic [6:0] leave_dst_below;

  always_comb begin
    for (int entry = 0; entry < ALU_INFLIGHT; entry++) begin
      table_below[entry] = table_low[entry] - 7'd1;
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      merge_below[entry] = merge_reg[entry] - 7'd1;
    end
  end

  assign leave_dst_high = leave_dst_reg + 7'd1;
  assign leave_dst_below = leave_dst_reg - 7'd1;

  // Select each side's response record a cycle early
  // The record is picked by the thread that the side holds next and stored with its members worked out, so
  // the compare starts from flops instead of a thread select and an adder.
  logic       view_outstanding [2];
  logic [6:0] view_member [2][5];
  logic [4:0] view_member_valid [2];

  for (genvar side = 0; side < 2; side++) begin : g_view
    logic [6:0] next_first;
    logic [2:0] next_length;

    assign next_first = response_rreg_next[side_thread_next[side]];
    assign next_length = response_rlen_next[side_thread_next[side]];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        view_outstanding[side] <= 1'b0;
      end else begin
        view_outstanding[side] <= response_outstanding_next[side_thread_next[side]];
      end
    end

    always_ff @(posedge clk) begin
      for (int index = 0; index < 5; index++) begin
        view_member[side][index] <= next_first + 7'(index) - 7'd1;
      end
      view_member_valid[side] <= {next_length > 3'd3, next_length > 3'd2, next_length > 3'd1, next_length > 3'd0,
                                  next_first != 7'd0};
    end
  end

  // List the leaving SEND's range the same way
  logic [6:0] leave_member [5];
  logic [4:0] leave_member_valid;

  always_comb begin
    for (int index = 0; index < 5; index++) begin
      leave_member[index] = leave_rreg + 7'(index) - 7'd1;
    end
    leave_member_valid = {leave_rlen > 3'd3, leave_rlen > 3'd2, leave_rlen > 3'd1, leave_rlen > 3'd0,
                          leave_rreg != 7'd0};
  end

  // Decide the stall of each side
  logic       side_stall [2];
  logic       claimed_banks [2];
  logic       merge_banks [2];
  logic [3:0] claims;

  assign claims = return_claim | patience_claim;

  // A pass leaves A only in a cycle in which A takes the pass from D, so the pass leaving counts for side 0 alone.
  for (genvar side = 0; side < 2; side++) begin : g_side
    logic       leave_same;
    logic       source_hazard;
    logic       leaving;
    logic       outstanding;
    logic       view_hazard;
    logic       leave_hazard;
    logic       response_hazard;
    logic       send_wait;
    logic [3:0] read_banks;
    logic       final_phase;

    assign leave_same = side == 0 && leave_thread == side_thread[side];

    // Compare sources with writes in flight
    always_comb begin
      source_hazard = 1'b0;
      for (int entry = 0; entry < ALU_INFLIGHT; entry++) begin
        if (table_valid[entry] && table_thread[entry] == side_thread[side]) begin
          source_hazard |= overlaps(side_src0_reg[side], side_src0_two[side],
                                    table_low[entry], table_below[entry], table_high[entry], table_two[entry]);
          source_hazard |= !side_send[side] && overlaps(side_src1_reg[side], side_src1_two[side],
                                    table_low[entry], table_below[entry], table_high[entry], table_two[entry]);
        end
      end
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (merge_valid[entry] && merge_thread[entry] == side_thread[side]) begin
          source_hazard |= overlaps(side_src0_reg[side], side_src0_two[side],
                                    merge_reg[entry], merge_below[entry], merge_reg[entry], 1'b0);
          source_hazard |= !side_send[side] && overlaps(side_src1_reg[side], side_src1_two[side],
                                    merge_reg[entry], merge_below[entry], merge_reg[entry], 1'b0);
        end
      end
      if (leave_alu && leave_same) begin
        source_hazard |= overlaps(side_src0_reg[side], side_src0_two[side],
                                  leave_dst_reg, leave_dst_below, leave_dst_high, leave_dst_two);
        source_hazard |= !side_send[side] && overlaps(side_src1_reg[side], side_src1_two[side],
                                  leave_dst_reg, leave_dst_below, leave_dst_high, leave_dst_two);
      end
    end

    // Compare the pass with its thread's response range
    // A SEND that leaves A in this cycle replaces the record, so its range is checked instead.
    assign leaving = leave_response && leave_same;
    assign outstanding = view_outstanding[side] || leaving;

    assign view_hazard = view_outstanding[side] && (
        in_response(side_src0_reg[side], side_src0_two[side], view_member[side], view_member_valid[side])
     || (!side_send[side] && in_response(side_src1_reg[side], side_src1_two[side], view_member[side],
                                         view_member_valid[side]))
     || (!side_send[side] && in_response(side_dst_reg[side], side_dst_two[side], view_member[side],
                                         view_member_valid[side])));

    assign leave_hazard = in_response(side_src0_reg[side], side_src0_two[side], leave_member, leave_member_valid)
     || (!side_send[side] && in_response(side_src1_reg[side], side_src1_two[side], leave_member, leave_member_valid))
     || (!side_send[side] && in_response(side_dst_reg[side], side_dst_two[side], leave_member, leave_member_valid));

    assign response_hazard = leaving ? leave_hazard : view_hazard;

    // Hold a SEND with a response behind earlier writes to its range
    always_comb begin
      send_wait = outstanding;
      for (int entry = 0; entry < ALU_INFLIGHT; entry++) begin
        if (table_valid[entry] && table_thread[entry] == side_thread[side]) begin
          send_wait |= in_range(table_low[entry], side_rreg[side], side_rlast[side])
                    || (table_two[entry] && in_range(table_high[entry], side_rreg[side], side_rlast[side]));
        end
      end
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (merge_valid[entry] && merge_thread[entry] == side_thread[side]) begin
          send_wait |= in_range(merge_reg[entry], side_rreg[side], side_rlast[side]);
        end
      end
      if (leave_alu && leave_same) begin
        send_wait |= in_range(leave_dst_reg, side_rreg[side], side_rlast[side])
                  || (leave_dst_two && in_range(leave_dst_high, side_rreg[side], side_rlast[side]));
      end
    end

    // Collect the banks that the pass reads next
    always_comb begin
      read_banks = '0;
      if (side_send[side] || !side_split[side] || !side_phase[side]) begin
        read_banks |= side_read_onehot[side][0];
        if (side_src0_two[side]) begin
          read_banks |= side_read_onehot[side][1];
        end
      end
      if (!side_send[side] && (!side_split[side] || side_phase[side])) begin
        read_banks |= side_read_onehot[side][2];
        if (side_src1_two[side]) begin
          read_banks |= side_read_onehot[side][3];
        end
      end
    end

    assign claimed_banks[side] = (read_banks & claims) != '0;

    // Hold only the reads that would keep a full merge buffer from its banks
    assign merge_banks[side] = merge_alu_full && (read_banks & merge_alu_banks) != '0;

    assign final_phase = !side_split[side] || side_phase[side];

    always_comb begin
      if (!side_valid[side]) begin
        side_stall[side] = 1'b0;
      end else if (side_illegal[side]) begin
        side_stall[side] = side_eot[side] && outstanding;
      end else if (side_send[side]) begin
        side_stall[side] = source_hazard || response_hazard || merge_banks[side]
                        || send_credits_next == '0
                        || (side_rlen[side] != 3'd0 && send_wait)
                        || (side_eot[side] && outstanding)
                        || claimed_banks[side];
      end else begin
        side_stall[side] = source_hazard || response_hazard || merge_banks[side]
                        || (final_phase && operand_credits_next == '0)
                        || (final_phase && table_count_next >= COUNT_BITS'(ALU_INFLIGHT))
                        || (side_eot[side] && outstanding)
                        || claimed_banks[side];
      end
    end
  end

  // Register the stall three times for fanout
  logic stall_next;

  assign stall_next = next_from_d ? side_stall[0] : side_stall[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_issue <= 1'b0;
      stall_hold <= 1'b0;
      stall_pick <= 1'b0;
    end else begin
      stall_issue <= stall_next;
      stall_hold <= stall_next;
      stall_pick <= stall_next;
    end
  end

endmodule
