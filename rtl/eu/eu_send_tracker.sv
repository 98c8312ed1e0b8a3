// SEND response tracker

module eu_send_tracker (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       start,
  input  logic [2:0] start_thread,
  input  logic [6:0] start_rreg,
  input  logic [2:0] start_rlen,

  input  logic [2:0] check_thread,
  input  logic [6:0] check_reg,
  output logic       check_match,
  output logic       check_last,
  input  logic       count,

  input  logic       complete,
  input  logic [2:0] complete_thread,

  output logic [7:0] outstanding_next,
  output logic [6:0] rreg_next [8],
  output logic [2:0] rlen_next [8]
);

  logic [7:0] outstanding;
  logic [6:0] rreg [8];
  logic [2:0] rlen [8];
  logic [2:0] due [8];
  logic [6:0] rlast [8];
  logic [7:0] thread_match;

  // Match a return beat with every thread's response at once, then pick by thread
  // A legal response range ends at r127 at most, so two comparisons with its ends suffice.
  for (genvar thread = 0; thread < 8; thread++) begin : g_match
    assign thread_match[thread] = check_thread == 3'(thread) && outstanding[thread] && due[thread] != 3'd0
                               && check_reg >= rreg[thread] && check_reg <= rlast[thread];
  end

  assign check_match = thread_match != '0;
  assign check_last = due[check_thread] == 3'd1;

  // Keep one record for each thread
  // The next state is an output, so that the interlock can select its thread's record a cycle early.
  for (genvar thread = 0; thread < 8; thread++) begin : g_thread
    logic starting;

    assign starting = start && start_thread == 3'(thread);
    assign outstanding_next[thread] = starting || (outstanding[thread] && !(complete && complete_thread == 3'(thread)));
    assign rreg_next[thread] = starting ? start_rreg : rreg[thread];
    assign rlen_next[thread] = starting ? start_rlen : rlen[thread];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        outstanding[thread] <= 1'b0;
        due[thread] <= 3'd0;
      end else begin
        outstanding[thread] <= outstanding_next[thread];
        if (starting) begin
          due[thread] <= start_rlen;
        end else if (count && thread_match[thread]) begin
          due[thread] <= due[thread] - 3'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (starting) begin
        rreg[thread] <= start_rreg;
        rlen[thread] <= start_rlen;
        rlast[thread] <= start_rreg + 7'(start_rlen) - 7'd1;
      end
    end
  end

endmodule
