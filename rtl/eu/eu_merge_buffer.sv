// Read-modify-write merge buffer

module eu_merge_buffer #(
  parameter int MERGE_DEPTH = 2,
  parameter int RETURN_ENTRIES = 2,
  parameter int MERGE_PATIENCE = 8,
  localparam int ENTRIES = MERGE_DEPTH + RETURN_ENTRIES,
  localparam int INDEX_BITS = $clog2(ENTRIES)
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // ALU writes that enter W2 at the next edge, when next_load is set
  input  logic                  next_load,
  input  logic [2:0]            next_thread,
  input  logic [6:0]            next_low_reg,
  input  logic [6:0]            next_high_reg,

  // ALU writes from W2
  input  logic [2:0]            write_thread,
  input  logic [6:0]            low_reg,
  input  logic [6:0]            high_reg,
  output logic                  low_hit,
  output logic                  high_hit,
  output logic                  free_one,
  output logic                  free_two,
  output logic                  low_hit_next,
  output logic                  high_hit_next,
  output logic                  free_one_next,
  output logic                  free_two_next,
  input  logic                  low_request,
  input  logic [255:0]          low_data,
  input  logic [31:0]           low_mask,
  input  logic                  high_request,
  input  logic [255:0]          high_data,
  input  logic [31:0]           high_mask,

  // Return lookup in cycle 3
  input  logic                  lookup_valid,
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
  input  logic [3:0]            candidate_busy,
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
  output logic                  alu_full,
  output logic [3:0]            alu_banks
);

  localparam int AGE_BITS = $clog2(MERGE_PATIENCE + 1);

  function automatic logic [3:0] bank_onehot(input logic [6:0] register);
    return 4'b0001 << (register[1:0] + register[3:2]);
  endfunction

  logic [255:0]          entry_data [ENTRIES];
  logic [31:0]           entry_mask [ENTRIES];
  logic                  fill_pending [ENTRIES];
  logic [AGE_BITS-1:0]   entry_age [ENTRIES];
  logic [3:0]            entry_bank [ENTRIES];
  logic [ENTRIES-1:0]    entry_full;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_derive
    assign entry_full[entry] = &entry_mask[entry];
  end

  // Match the return lookup with the entries
  logic [ENTRIES-1:0] lookup_match;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      lookup_match[entry] = entry_valid[entry] && entry_thread[entry] == lookup_thread && entry_reg[entry] == lookup_reg;
    end
  end

  assign lookup_hit = lookup_match != '0;

  always_comb begin
    lookup_entry = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (lookup_match[entry]) begin
        lookup_entry = INDEX_BITS'(entry);
      end
    end
  end

  // W2 matches come from flops, made a cycle ahead below
  logic [ENTRIES-1:0] low_match;
  logic [ENTRIES-1:0] high_match;
  logic [ENTRIES-1:0] low_match_next;
  logic [ENTRIES-1:0] high_match_next;

  assign low_hit = low_match != '0;
  assign high_hit = high_match != '0;
  assign low_hit_next = low_match_next != '0;
  assign high_hit_next = high_match_next != '0;

  // Track the free ALU entries and their banks in flops, from the entries as they will be after each edge
  logic [MERGE_DEPTH-1:0] valid_next;
  logic [3:0]             bank_next [MERGE_DEPTH];
  logic [3:0]             alu_banks_next;
  logic [MERGE_DEPTH-1:0] free_next;
  logic [MERGE_DEPTH-1:0] first_free_next;
  logic [MERGE_DEPTH-1:0] other_free_next;
  logic [MERGE_DEPTH-1:0] second_free_next;
  logic [MERGE_DEPTH-1:0] first_free;
  logic [MERGE_DEPTH-1:0] second_free;

  assign free_next = ~valid_next;
  assign first_free_next = free_next & (~free_next + MERGE_DEPTH'(1));
  assign other_free_next = free_next & ~first_free_next;
  assign second_free_next = other_free_next & (~other_free_next + MERGE_DEPTH'(1));
  assign free_one_next = first_free_next != '0;
  assign free_two_next = second_free_next != '0;

  // Collect the banks of the live ALU entries
  always_comb begin
    alu_banks_next = '0;
    for (int entry = 0; entry < MERGE_DEPTH; entry++) begin
      if (valid_next[entry]) begin
        alu_banks_next |= bank_next[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_free <= MERGE_DEPTH'(1);
      second_free <= MERGE_DEPTH'(2);
      free_one <= 1'b1;
      free_two <= 1'b1;
      alu_banks <= '0;
    end else begin
      first_free <= first_free_next;
      second_free <= second_free_next;
      free_one <= free_one_next;
      free_two <= free_two_next;
      alu_banks <= alu_banks_next;
    end
  end

  assign alu_full = !free_one;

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
        low_target[MERGE_DEPTH-1:0] = first_free;
      end
    end
    if (high_request) begin
      if (high_hit) begin
        high_target = high_match;
      end else if (low_request && !low_hit) begin
        high_target[MERGE_DEPTH-1:0] = second_free;
      end else begin
        high_target[MERGE_DEPTH-1:0] = first_free;
      end
    end
    return_target = '0;
    if (return_write) begin
      return_target[return_entry] = 1'b1;
    end
  end

  // Hold back the write-back of entries that a return beat has reserved
  // A beat reserves the entry that its lookup hits in cycle 3 and writes it at the end of cycle 4. Until then the
  // entry must keep its register, so that the beat merges into it and never starts it again.
  logic [ENTRIES-1:0] return_held;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      return_held[entry] = (lookup_valid && lookup_match[entry])
                        || (return_reserved && return_reserved_entry == INDEX_BITS'(entry));
    end
  end

  // Find entries that want their bank
  logic [ENTRIES-1:0] wants;
  logic [ENTRIES-1:0] patient;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      wants[entry] = entry_valid[entry] && !fill_pending[entry] && !(return_held[entry] && entry_full[entry]);
      patient[entry] = entry_valid[entry] && !fill_pending[entry] && entry_age[entry] == AGE_BITS'(MERGE_PATIENCE);
    end
  end

  // Claim a bank for a patient entry one cycle ahead
  // The entry that holds the claim still looks patient in the cycle it takes its bank, so it is left out. Otherwise
  // it claims a second cycle that it never uses, and the pass that reads the bank waits for it.
  logic [ENTRIES-1:0] claim;
  logic [ENTRIES-1:0] claim_next;

  always_comb begin
    claim_next = '0;
    patience_claim_next = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (patient[entry] && !claim[entry] && (return_claim & entry_bank[entry]) == '0) begin
        claim_next = '0;
        claim_next[entry] = 1'b1;
        patience_claim_next = entry_bank[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim <= '0;
    end else begin
      claim <= claim_next;
    end
  end

  // Choose one merge operation
  // Reserve the claimed bank even when a write blocks the entry, to keep W2 off it.
  logic               patience_active;
  logic [3:0]         others_busy;
  logic [ENTRIES-1:0] can_pick;
  logic [ENTRIES-1:0] first_pick;
  logic [ENTRIES-1:0] pick;
  logic               pick_valid;

  assign patience_active = (claim & wants) != '0;

  always_comb begin
    patience_busy = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (claim[entry] && wants[entry]) begin
        patience_busy = entry_bank[entry];
      end
    end
  end

  assign others_busy = bank_busy | candidate_busy;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      can_pick[entry] = wants[entry] && (others_busy & entry_bank[entry]) == '0;
    end
    first_pick = can_pick & (~can_pick + ENTRIES'(1));
  end

  assign pick = patience_active ? claim : first_pick;
  assign pick_valid = patience_active || can_pick != '0;

  assign op_valid = pick_valid;

  always_comb begin
    logic [3:0] bank_bits;

    op_write = 1'b0;
    bank_bits = '0;
    op_row = '0;
    op_data = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (pick[entry]) begin
        op_write |= entry_full[entry];
        bank_bits |= entry_bank[entry];
        op_row |= {entry_thread[entry], entry_reg[entry][6:2]};
        op_data |= entry_data[entry];
      end
    end
    op_bank = {bank_bits[3] | bank_bits[2], bank_bits[3] | bank_bits[1]};
  end

  // Capture the fill data the cycle after its read
  logic               fill_valid;
  logic [ENTRIES-1:0] fill_entry;
  logic [1:0]         fill_bank;
  logic [255:0]       fill_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
      fill_entry <= '0;
      fill_bank <= '0;
    end else begin
      fill_valid <= pick_valid && !op_write;
      fill_entry <= pick;
      fill_bank <= op_bank;
    end
  end

  assign fill_data = bank_rdata[fill_bank];

  // Compare the next W2 writes with the tags that an entry can take at this edge
  logic        return_low_match;
  logic        return_high_match;
  logic [1:0]  alloc_low_match;
  logic [1:0]  alloc_high_match;
  logic [3:0]  low_bank_onehot;
  logic [3:0]  high_bank_onehot;
  logic [3:0]  return_bank_onehot;

  assign alloc_low_match = {write_thread == next_thread && high_reg == next_low_reg,
                            write_thread == next_thread && low_reg == next_low_reg};
  assign alloc_high_match = {write_thread == next_thread && high_reg == next_high_reg,
                             write_thread == next_thread && low_reg == next_high_reg};
  assign return_low_match = return_thread == next_thread && return_reg == next_low_reg;
  assign return_high_match = return_thread == next_thread && return_reg == next_high_reg;
  assign low_bank_onehot = bank_onehot(low_reg);
  assign high_bank_onehot = bank_onehot(high_reg);
  assign return_bank_onehot = bank_onehot(return_reg);

  // Update the entries
  // An ALU write that meets the write-back of its entry starts the entry again with its own bytes. A return
  // entry holds the credit of the partial beat that started it for as long as it is valid, so a return entry
  // that an ALU write starts again keeps that credit until its next write-back.
  logic [ENTRIES-1:0] credit_freed;
  logic [ENTRIES-1:0] return_merged;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic         write_now;
    logic         allocate;
    logic         claimed;
    logic [255:0] write_data;
    logic [31:0]  write_mask;
    logic         fill_now;
    logic         done_now;
    logic         kept;
    logic         next_low_now;
    logic         next_high_now;
    logic         next_low_taken;
    logic         next_high_taken;
    logic [3:0]   claimed_bank;

    assign fill_now = fill_valid && fill_entry[entry];
    assign done_now = pick[entry] && entry_full[entry];
    assign allocate = !entry_valid[entry] || done_now;
    assign claimed = write_now && allocate;
    assign kept = entry_valid[entry] && !done_now;
    assign credit_freed[entry] = entry >= MERGE_DEPTH && done_now && !write_now;

    assign claimed_bank = return_target[entry] ? return_bank_onehot
                        : (low_target[entry] ? low_bank_onehot : high_bank_onehot);

    if (entry < MERGE_DEPTH) begin : g_valid_next
      assign valid_next[entry] = claimed || kept;
      assign bank_next[entry] = claimed ? claimed_bank : entry_bank[entry];
    end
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

    // Match the next W2 writes with the entry as it will be after this edge
    assign next_low_now = entry_valid[entry] && entry_thread[entry] == next_thread
                       && entry_reg[entry] == next_low_reg;
    assign next_high_now = entry_valid[entry] && entry_thread[entry] == next_thread
                        && entry_reg[entry] == next_high_reg;
    assign next_low_taken = return_target[entry] ? return_low_match
                          : (low_target[entry] ? alloc_low_match[0] : alloc_low_match[1]);
    assign next_high_taken = return_target[entry] ? return_high_match
                           : (low_target[entry] ? alloc_high_match[0] : alloc_high_match[1]);

    always_comb begin
      if (claimed) begin
        low_match_next[entry] = next_load ? next_low_taken
                              : low_target[entry] || (return_target[entry] && return_thread == write_thread
                                                      && return_reg == low_reg);
        high_match_next[entry] = next_load ? next_high_taken
                               : high_target[entry] || (return_target[entry] && return_thread == write_thread
                                                        && return_reg == high_reg);
      end else begin
        low_match_next[entry] = next_load ? kept && next_low_now : low_match[entry] && kept;
        high_match_next[entry] = next_load ? kept && next_high_now : high_match[entry] && kept;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        low_match[entry] <= 1'b0;
        high_match[entry] <= 1'b0;
      end else begin
        low_match[entry] <= low_match_next[entry];
        high_match[entry] <= high_match_next[entry];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[entry] <= 1'b0;
        fill_pending[entry] <= 1'b0;
        entry_age[entry] <= '0;
      end else begin
        if (claimed) begin
          entry_valid[entry] <= 1'b1;
        end else if (done_now) begin
          entry_valid[entry] <= 1'b0;
        end
        if (pick[entry] && !entry_full[entry]) begin
          fill_pending[entry] <= 1'b1;
        end else if (fill_now) begin
          fill_pending[entry] <= 1'b0;
        end
        if (pick[entry]) begin
          entry_age[entry] <= '0;
        end else if (claimed) begin
          entry_age[entry] <= '0;
        end else if (entry_valid[entry] && !fill_pending[entry] && entry_age[entry] != AGE_BITS'(MERGE_PATIENCE)) begin
          entry_age[entry] <= entry_age[entry] + AGE_BITS'(1);
        end
      end
    end

    // Merge newest bytes over older ones and fill the rest
    always_ff @(posedge clk) begin
      if (claimed) begin
        entry_thread[entry] <= return_target[entry] ? return_thread : write_thread;
        entry_reg[entry] <= return_target[entry] ? return_reg : (low_target[entry] ? low_reg : high_reg);
        entry_bank[entry] <= claimed_bank;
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
