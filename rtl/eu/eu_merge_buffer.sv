// Read-modify-write merge buffer

module eu_merge_buffer #(
  parameter int MERGE_DEPTH = 4,
  parameter int RETURN_ENTRIES = 2,
  parameter int MERGE_PATIENCE = 8,
  localparam int ENTRIES = MERGE_DEPTH + RETURN_ENTRIES,
  localparam int INDEX_BITS = $clog2(ENTRIES)
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // ALU writes from W2
  input  logic [2:0]            write_thread,
  input  logic [6:0]            low_reg,
  input  logic [6:0]            high_reg,
  output logic                  low_hit,
  output logic                  high_hit,
  output logic [2:0]            alu_free,
  input  logic                  low_request,
  input  logic [255:0]          low_data,
  input  logic [31:0]           low_mask,
  input  logic                  high_request,
  input  logic [255:0]          high_data,
  input  logic [31:0]           high_mask,

  // Return lookup in cycle 3
  input  logic [2:0]            lookup_thread,
  input  logic [6:0]            lookup_reg,
  output logic                  lookup_hit,
  output logic [INDEX_BITS-1:0] lookup_entry,
  output logic                  return_free,
  output logic [INDEX_BITS-1:0] return_free_entry,
  input  logic                  return_reserved,
  input  logic [INDEX_BITS-1:0] return_reserved_entry,

  // Return write in cycle 4
  input  logic                  return_write,
  input  logic [INDEX_BITS-1:0] return_entry,
  input  logic [2:0]            return_thread,
  input  logic [6:0]            return_reg,
  input  logic [255:0]          return_data,
  input  logic [31:0]           return_mask,

  // Bank traffic
  input  logic [3:0]            return_claim,
  input  logic [3:0]            bank_busy,
  output logic [3:0]            patience_busy,
  output logic [3:0]            patience_claim_next,
  output logic                  op_valid,
  output logic                  op_write,
  output logic [1:0]            op_bank,
  output logic [7:0]            op_row,
  output logic [255:0]          op_data,
  input  logic [255:0]          bank_rdata [4],
  output logic                  return_written,
  output logic                  return_merge_done,

  // State for the interlock
  output logic                  entry_valid [ENTRIES],
  output logic [2:0]            entry_thread [ENTRIES],
  output logic [6:0]            entry_reg [ENTRIES],
  output logic                  alu_full
);

  localparam int AGE_BITS = $clog2(MERGE_PATIENCE + 1);

  logic [255:0]          entry_data [ENTRIES];
  logic [31:0]           entry_mask [ENTRIES];
  logic                  fill_pending [ENTRIES];
  logic [AGE_BITS-1:0]   entry_age [ENTRIES];
  logic [1:0]            entry_bank [ENTRIES];
  logic                  entry_full [ENTRIES];

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_derive
    assign entry_bank[entry] = entry_reg[entry][1:0] + entry_reg[entry][3:2];
    assign entry_full[entry] = &entry_mask[entry];
  end

  // Match writes with entries
  logic [ENTRIES-1:0] low_match;
  logic [ENTRIES-1:0] high_match;
  logic [ENTRIES-1:0] lookup_match;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      low_match[entry] = entry_valid[entry] && entry_thread[entry] == write_thread && entry_reg[entry] == low_reg;
      high_match[entry] = entry_valid[entry] && entry_thread[entry] == write_thread && entry_reg[entry] == high_reg;
      lookup_match[entry] = entry_valid[entry] && entry_thread[entry] == lookup_thread && entry_reg[entry] == lookup_reg;
    end
  end

  assign low_hit = low_match != '0;
  assign high_hit = high_match != '0;
  assign lookup_hit = lookup_match != '0;

  always_comb begin
    lookup_entry = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (lookup_match[entry]) begin
        lookup_entry = INDEX_BITS'(entry);
      end
    end
  end

  // Pick free entries
  logic [INDEX_BITS-1:0] first_free;
  logic [INDEX_BITS-1:0] second_free;
  logic [2:0]            free_count;

  always_comb begin
    first_free = '0;
    second_free = '0;
    free_count = '0;
    for (int entry = MERGE_DEPTH - 1; entry >= 0; entry--) begin
      if (!entry_valid[entry]) begin
        second_free = first_free;
        first_free = INDEX_BITS'(entry);
        free_count = free_count + 3'd1;
      end
    end
  end

  assign alu_free = free_count;
  assign alu_full = free_count == 3'd0;

  always_comb begin
    return_free = 1'b0;
    return_free_entry = '0;
    for (int entry = ENTRIES - 1; entry >= MERGE_DEPTH; entry--) begin
      if (!entry_valid[entry] && !(return_reserved && return_reserved_entry == INDEX_BITS'(entry))) begin
        return_free = 1'b1;
        return_free_entry = INDEX_BITS'(entry);
      end
    end
  end

  // Target the ALU writes
  logic [ENTRIES-1:0] low_target;
  logic [ENTRIES-1:0] high_target;
  logic [ENTRIES-1:0] return_target;

  always_comb begin
    low_target = '0;
    high_target = '0;
    if (low_request) begin
      if (low_hit) begin
        low_target = low_match;
      end else begin
        low_target[first_free] = 1'b1;
      end
    end
    if (high_request) begin
      if (high_hit) begin
        high_target = high_match;
      end else if (low_request && !low_hit) begin
        high_target[second_free] = 1'b1;
      end else begin
        high_target[first_free] = 1'b1;
      end
    end
    return_target = '0;
    if (return_write) begin
      return_target[return_entry] = 1'b1;
    end
  end

  // Find entries that want their bank
  logic [ENTRIES-1:0] wants;
  logic [ENTRIES-1:0] patient;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      wants[entry] = entry_valid[entry] && !fill_pending[entry];
      patient[entry] = entry_valid[entry] && !fill_pending[entry] && entry_age[entry] == AGE_BITS'(MERGE_PATIENCE);
    end
  end

  // Claim a bank for a patient entry one cycle ahead
  logic                  claim_valid;
  logic [INDEX_BITS-1:0] claim_entry;
  logic                  claim_valid_next;
  logic [INDEX_BITS-1:0] claim_entry_next;

  always_comb begin
    claim_valid_next = 1'b0;
    claim_entry_next = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (patient[entry] && !return_claim[entry_bank[entry]]) begin
        claim_valid_next = 1'b1;
        claim_entry_next = INDEX_BITS'(entry);
      end
    end
    patience_claim_next = '0;
    if (claim_valid_next) begin
      patience_claim_next[entry_bank[claim_entry_next]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim_valid <= 1'b0;
      claim_entry <= '0;
    end else begin
      claim_valid <= claim_valid_next;
      claim_entry <= claim_entry_next;
    end
  end

  // Choose one merge operation
  logic                  patience_active;
  logic                  pick_valid;
  logic [INDEX_BITS-1:0] pick_entry;

  // Reserve the claimed bank even when a write blocks the entry, to keep W2 off it
  always_comb begin
    patience_active = 1'b0;
    patience_busy = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (claim_valid && claim_entry == INDEX_BITS'(entry)) begin
        patience_active = wants[entry];
        if (entry_valid[entry] && !fill_pending[entry]) begin
          patience_busy[entry_bank[entry]] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    pick_valid = patience_active;
    pick_entry = claim_entry;
    if (!patience_active) begin
      for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
        if (wants[entry] && !bank_busy[entry_bank[entry]]) begin
          pick_valid = 1'b1;
          pick_entry = INDEX_BITS'(entry);
        end
      end
    end
  end

  assign op_valid = pick_valid;

  always_comb begin
    op_write = 1'b0;
    op_bank = '0;
    op_row = '0;
    op_data = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (pick_entry == INDEX_BITS'(entry)) begin
        op_write = entry_full[entry];
        op_bank = entry_bank[entry];
        op_row = {entry_thread[entry], entry_reg[entry][6:2]};
        op_data = entry_data[entry];
      end
    end
  end

  // Capture the fill data the cycle after its read
  logic                  fill_valid;
  logic [INDEX_BITS-1:0] fill_entry;
  logic [1:0]            fill_bank;
  logic [255:0]          fill_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
      fill_entry <= '0;
      fill_bank <= '0;
    end else begin
      fill_valid <= pick_valid && !op_write;
      fill_entry <= pick_entry;
      fill_bank <= op_bank;
    end
  end

  assign fill_data = bank_rdata[fill_bank];

  // Update the entries
  // A write that meets the write-back of its entry starts the entry again with its own bytes, so nothing
  // has to hold the write-back back. An entry owes a return credit only while a partial return started it.
  logic [ENTRIES-1:0] credit_freed;
  logic [ENTRIES-1:0] return_merged;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic         write_now;
    logic         allocate;
    logic [255:0] write_data;
    logic [31:0]  write_mask;
    logic         fill_now;
    logic         done_now;
    logic         owes_credit;

    assign fill_now = fill_valid && fill_entry == INDEX_BITS'(entry);
    assign done_now = pick_valid && pick_entry == INDEX_BITS'(entry) && op_write;
    assign allocate = !entry_valid[entry] || done_now;
    assign credit_freed[entry] = done_now && owes_credit;
    assign return_merged[entry] = return_target[entry] && !allocate;

    always_comb begin
      write_now = 1'b1;
      write_data = low_data;
      write_mask = low_mask;
      if (low_target[entry]) begin
        write_data = low_data;
        write_mask = low_mask;
      end else if (high_target[entry]) begin
        write_data = high_data;
        write_mask = high_mask;
      end else if (return_target[entry]) begin
        write_data = return_data;
        write_mask = return_mask;
      end else begin
        write_now = 1'b0;
        write_mask = '0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[entry] <= 1'b0;
        fill_pending[entry] <= 1'b0;
        entry_age[entry] <= '0;
        owes_credit <= 1'b0;
      end else begin
        if (write_now && allocate) begin
          entry_valid[entry] <= 1'b1;
          owes_credit <= return_target[entry] && !(&return_mask);
        end else if (done_now) begin
          entry_valid[entry] <= 1'b0;
          owes_credit <= 1'b0;
        end
        if (pick_valid && pick_entry == INDEX_BITS'(entry) && !op_write) begin
          fill_pending[entry] <= 1'b1;
        end else if (fill_now) begin
          fill_pending[entry] <= 1'b0;
        end
        if (pick_valid && pick_entry == INDEX_BITS'(entry)) begin
          entry_age[entry] <= '0;
        end else if (write_now && allocate) begin
          entry_age[entry] <= '0;
        end else if (entry_valid[entry] && !fill_pending[entry] && entry_age[entry] != AGE_BITS'(MERGE_PATIENCE)) begin
          entry_age[entry] <= entry_age[entry] + AGE_BITS'(1);
        end
      end
    end

    // Merge newest bytes over older ones and fill the rest
    always_ff @(posedge clk) begin
      if (write_now && allocate) begin
        entry_thread[entry] <= return_target[entry] ? return_thread : write_thread;
        entry_reg[entry] <= low_target[entry] ? low_reg : (high_target[entry] ? high_reg : return_reg);
        entry_mask[entry] <= write_mask;
      end else if (write_now || fill_now) begin
        entry_mask[entry] <= entry_mask[entry] | write_mask | {32{fill_now}};
      end
      for (int index = 0; index < 32; index++) begin
        if (write_mask[index]) begin
          entry_data[entry][index*8 +: 8] <= write_data[index*8 +: 8];
        end else if (fill_now && !entry_mask[entry][index]) begin
          entry_data[entry][index*8 +: 8] <= fill_data[index*8 +: 8];
        end
      end
    end
  end

  assign return_written = credit_freed != '0;
  assign return_merge_done = return_merged != '0;

endmodule
