// ALU pipe model of one EU

`timescale 1ns/1ps

module alu_model
  import splitseq_ref_pkg::*;
#(
  parameter int EU = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         issue_valid,
  output logic         issue_ready,
  input  logic [255:0] src0,
  input  logic [255:0] src1,
  input  logic [13:0]  ctrl,
  output logic         result_valid,
  input  logic         result_ready,
  output logic [255:0] result_data,
  output logic [31:0]  result_be,
  input  int           latency_min,
  input  int           latency_max,
  input  int           ready_pct,
  input  int           result_pct,
  input  int           partial_pct,
  input  logic         be_by_opcode,
  input  int           seed,
  input  logic         hold,
  output int           in_flight
);

  typedef struct {
    logic [255:0] data;
    logic [31:0]  be;
    longint       due;
  } result_t;

  result_t pipe [$];
  int      count [SLOTS];
  longint  cycle;
  longint  last_due;

  initial begin
    issue_ready = 0;
    in_flight = 0;
    result_valid = 0;
    result_data = '0;
    result_be = '0;
    cycle = 0;
    last_due = 0;
    foreach (count[t])
      count[t] = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // Drop every pass and result in reset
    if (!rst_n) begin
      pipe.delete();
      foreach (count[t])
        count[t] = 0;
      issue_ready <= 0;
      result_valid <= 0;
      last_due = 0;
    end else begin
      result_t entry;

      // Take a pass
      if (issue_valid && issue_ready) begin
        int latency;
        int thread;
        thread = ctrl[13:11];
        latency = latency_min + ($urandom % (latency_max - latency_min + 1));
        entry.data = alu_result(ctrl[7:0], ctrl[8], src0, src1);
        entry.be = be_by_opcode ? opcode_be(ctrl[7:0]) : alu_be(seed, EU, thread, count[thread], partial_pct);
        count[thread]++;
        entry.due = cycle + latency;
        if (entry.due < last_due)
          entry.due = last_due;
        last_due = entry.due;
        pipe.push_back(entry);
      end

      // Offer the oldest result
      if (result_valid && result_ready)
        void'(pipe.pop_front());
      if (pipe.size() > 0 && pipe[0].due <= cycle + 1
          && (result_valid && !result_ready || ($urandom % 100) < result_pct)) begin
        result_valid <= 1;
        result_data <= pipe[0].data;
        result_be <= pipe[0].be;
      end else begin
        result_valid <= 0;
      end
      issue_ready <= !hold && ($urandom % 100) < ready_pct;
    end
    in_flight <= pipe.size();
  end

endmodule
