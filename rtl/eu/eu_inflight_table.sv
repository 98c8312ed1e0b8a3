// In-flight pass table

module eu_inflight_table #(
  parameter int ALU_INFLIGHT = 16
) (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       push,
  input  logic [2:0] push_thread,
  input  logic [6:0] push_reg,
  input  logic       push_two,
  input  logic [4:0] push_start,
  input  logic [1:0] push_horizontal,
  input  logic       push_dword,
  input  logic       push_word8,

  input  logic       result_take,
  output logic [6:0] result_reg,
  output logic       result_two,
  output logic [4:0] result_start,
  output logic [1:0] result_horizontal,
  output logic       result_dword,
  output logic       result_word8,
  output logic [2:0] result_thread,

  input  logic       retire,

  output logic       entry_valid [ALU_INFLIGHT],
  output logic [2:0] entry_thread [ALU_INFLIGHT],
  output logic [6:0] entry_low [ALU_INFLIGHT],
  output logic [6:0] entry_high [ALU_INFLIGHT],
  output logic       entry_two [ALU_INFLIGHT],
  output logic [$clog2(ALU_INFLIGHT+1)-1:0] count_next
);

  localparam int POINTER_BITS = $clog2(ALU_INFLIGHT);
  localparam int COUNT_BITS = $clog2(ALU_INFLIGHT + 1);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] result_pointer;
  logic [POINTER_BITS-1:0] retire_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [4:0]              entry_start [ALU_INFLIGHT];
  logic [1:0]              entry_horizontal [ALU_INFLIGHT];
  logic                    entry_dword [ALU_INFLIGHT];
  logic                    entry_word8 [ALU_INFLIGHT];

  assign count_next = count + COUNT_BITS'(push) - COUNT_BITS'(retire);

  // Advance the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      result_pointer <= '0;
      retire_pointer <= '0;
      count <= '0;
    end else begin
      count <= count_next;
      if (push) begin
        write_pointer <= write_pointer + POINTER_BITS'(1);
      end
      if (result_take) begin
        result_pointer <= result_pointer + POINTER_BITS'(1);
      end
      if (retire) begin
        retire_pointer <= retire_pointer + POINTER_BITS'(1);
      end
    end
  end

  // Fill and free entries
  for (genvar entry = 0; entry < ALU_INFLIGHT; entry++) begin : g_entry
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[entry] <= 1'b0;
      end else if (push && write_pointer == POINTER_BITS'(entry)) begin
        entry_valid[entry] <= 1'b1;
      end else if (retire && retire_pointer == POINTER_BITS'(entry)) begin
        entry_valid[entry] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (push && write_pointer == POINTER_BITS'(entry)) begin
        entry_thread[entry] <= push_thread;
        entry_low[entry] <= push_reg;
        entry_high[entry] <= push_reg + 7'd1;
        entry_two[entry] <= push_two;
        entry_start[entry] <= push_start;
        entry_horizontal[entry] <= push_horizontal;
        entry_dword[entry] <= push_dword;
        entry_word8[entry] <= push_word8;
      end
    end
  end

  // Read the entry of the next result
  assign result_reg = entry_low[result_pointer];
  assign result_two = entry_two[result_pointer];
  assign result_start = entry_start[result_pointer];
  assign result_horizontal = entry_horizontal[result_pointer];
  assign result_dword = entry_dword[result_pointer];
  assign result_word8 = entry_word8[result_pointer];
  assign result_thread = entry_thread[result_pointer];

endmodule
