// Hazard interlock

module eu_interlock #(
  parameter int ALU_INFLIGHT = 16,
  parameter int ENTRIES = 6,
  parameter int OPERAND_DEPTH = 6,
  parameter int SEND_DEPTH = 4
) (
  input  logic       clk,
  input  logic       rst_n,

  // Pass that A holds in the next cycle
  input  logic       next_valid,
  input  logic [2:0] next_thread,
  input  logic       next_send,
  input  logic       next_illegal,
  input  logic       next_eot,
  input  logic       next_split,
  input  logic       next_phase,
  input  logic [6:0] next_src0_reg,
  input  logic       next_src0_two,
  input  logic [6:0] next_src1_reg,
  input  logic       next_src1_two,
  input  logic [6:0] next_dst_reg,
  input  logic       next_dst_two,
  input  logic [6:0] next_rreg,
  input  logic [2:0] next_rlen,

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

  // Outstanding responses
  input  logic [7:0] response_outstanding,
  input  logic [6:0] response_rreg [8],
  input  logic [2:0] response_rlen [8],

  // Credits and bank claims
  input  logic       operand_pop,
  input  logic       send_credit,
  input  logic [3:0] return_claim,
  input  logic [3:0] patience_claim,

  output logic       stall_issue,
  output logic       stall_hold
);

  localparam int OPERAND_BITS = $clog2(OPERAND_DEPTH + 1);
  localparam int SEND_BITS = $clog2(SEND_DEPTH + 1);

  function automatic logic [1:0] bank_of(input logic [6:0] register);
    return register[1:0] + register[3:2];
  endfunction

  function automatic logic in_range(input logic [6:0] register, input logic [6:0] first, input logic [2:0] length);
    logic [7:0] distance;
    distance = {1'b0, register} - {1'b0, first};
    return !distance[7] && distance < {5'd0, length};
  endfunction

  function automatic logic region_in_range(input logic [6:0] register, input logic two, input logic [6:0] first, input logic [2:0] length);
    return in_range(register, first, length) || (two && in_range(register + 7'd1, first, length));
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

  // Compare sources with writes in flight
  logic [6:0] src0_high;
  logic [6:0] src1_high;
  logic       source_hazard;

  assign src0_high = next_src0_reg + 7'd1;
  assign src1_high = next_src1_reg + 7'd1;

  function automatic logic overlaps(input logic [6:0] low, input logic [6:0] high, input logic two,
                                    input logic [6:0] write_low, input logic [6:0] write_high, input logic write_two);
    return low == write_low || (two && high == write_low) || (write_two && low == write_high);
  endfunction

  always_comb begin
    source_hazard = 1'b0;
    for (int entry = 0; entry < ALU_INFLIGHT; entry++) begin
      if (table_valid[entry] && table_thread[entry] == next_thread) begin
        source_hazard |= overlaps(next_src0_reg, src0_high, next_src0_two, table_low[entry], table_high[entry], table_two[entry]);
        source_hazard |= !next_send && overlaps(next_src1_reg, src1_high, next_src1_two, table_low[entry], table_high[entry], table_two[entry]);
      end
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (merge_valid[entry] && merge_thread[entry] == next_thread) begin
        source_hazard |= overlaps(next_src0_reg, src0_high, next_src0_two, merge_reg[entry], merge_reg[entry], 1'b0);
        source_hazard |= !next_send && overlaps(next_src1_reg, src1_high, next_src1_two, merge_reg[entry], merge_reg[entry], 1'b0);
      end
    end
    if (leave_alu && leave_thread == next_thread) begin
      source_hazard |= overlaps(next_src0_reg, src0_high, next_src0_two, leave_dst_reg, leave_dst_reg + 7'd1, leave_dst_two);
      source_hazard |= !next_send && overlaps(next_src1_reg, src1_high, next_src1_two, leave_dst_reg, leave_dst_reg + 7'd1, leave_dst_two);
    end
  end

  // Compare the pass with its thread's response range
  logic       outstanding;
  logic [6:0] outstanding_rreg;
  logic [2:0] outstanding_rlen;
  logic       leaving_same;
  logic       response_hazard;

  assign leaving_same = leave_response && leave_thread == next_thread;
  assign outstanding = response_outstanding[next_thread] || leaving_same;
  assign outstanding_rreg = leaving_same ? leave_rreg : response_rreg[next_thread];
  assign outstanding_rlen = leaving_same ? leave_rlen : response_rlen[next_thread];

  always_comb begin
    response_hazard = 1'b0;
    if (outstanding) begin
      response_hazard = region_in_range(next_src0_reg, next_src0_two, outstanding_rreg, outstanding_rlen);
      if (!next_send) begin
        response_hazard |= region_in_range(next_src1_reg, next_src1_two, outstanding_rreg, outstanding_rlen);
        response_hazard |= region_in_range(next_dst_reg, next_dst_two, outstanding_rreg, outstanding_rlen);
      end
    end
  end

  // Hold a SEND with a response behind earlier writes to its range
  logic send_wait;

  always_comb begin
    send_wait = outstanding;
    for (int entry = 0; entry < ALU_INFLIGHT; entry++) begin
      if (table_valid[entry] && table_thread[entry] == next_thread) begin
        send_wait |= region_in_range(table_low[entry], table_two[entry], next_rreg, next_rlen);
      end
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (merge_valid[entry] && merge_thread[entry] == next_thread) begin
        send_wait |= in_range(merge_reg[entry], next_rreg, next_rlen);
      end
    end
    if (leave_alu && leave_thread == next_thread) begin
      send_wait |= region_in_range(leave_dst_reg, leave_dst_two, next_rreg, next_rlen);
    end
  end

  // Collect the banks that the pass reads next
  logic [3:0] read_banks;

  always_comb begin
    read_banks = '0;
    if (next_send || !next_split || !next_phase) begin
      read_banks[bank_of(next_src0_reg)] = 1'b1;
      if (next_src0_two) begin
        read_banks[bank_of(src0_high)] = 1'b1;
      end
    end
    if (!next_send && (!next_split || next_phase)) begin
      read_banks[bank_of(next_src1_reg)] = 1'b1;
      if (next_src1_two) begin
        read_banks[bank_of(src1_high)] = 1'b1;
      end
    end
  end

  // Decide the stall for the next cycle
  logic final_phase;
  logic stall_next;

  assign final_phase = !next_split || next_phase;

  always_comb begin
    if (!next_valid) begin
      stall_next = 1'b0;
    end else if (next_illegal) begin
      stall_next = next_eot && outstanding;
    end else if (next_send) begin
      stall_next = source_hazard || response_hazard || merge_alu_full
                || send_credits_next == '0
                || (next_rlen != 3'd0 && send_wait)
                || (next_eot && outstanding)
                || (read_banks & (return_claim | patience_claim)) != '0;
    end else begin
      stall_next = source_hazard || response_hazard || merge_alu_full
                || (final_phase && operand_credits_next == '0)
                || (final_phase && table_count_next >= ($clog2(ALU_INFLIGHT+1))'(ALU_INFLIGHT))
                || (next_eot && outstanding)
                || (read_banks & (return_claim | patience_claim)) != '0;
    end
  end

  // Register the stall twice for fanout
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_issue <= 1'b0;
      stall_hold <= 1'b0;
    end else begin
      stall_issue <= stall_next;
      stall_hold <= stall_next;
    end
  end

endmodule
