// Data-port return input

module eu_return_input #(
  parameter int INDEX_BITS = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  ret_valid,
  input  logic [2:0]            ret_thread,
  input  logic [6:0]            ret_reg,
  input  logic [31:0]           ret_be,
  input  logic [255:0]          ret_data,
  output logic                  ret_release,
  output logic                  err_unmatched,

  // Matching in cycle 3
  output logic [2:0]            check_thread,
  output logic [6:0]            check_reg,
  output logic                  check_valid,
  input  logic                  check_match,
  input  logic                  check_last,
  input  logic                  lookup_hit,
  input  logic [INDEX_BITS-1:0] lookup_entry,
  input  logic                  return_free,
  input  logic [INDEX_BITS-1:0] return_free_entry,
  output logic                  reserved,
  output logic [INDEX_BITS-1:0] reserved_entry,
  output logic [3:0]            claim,

  // Writes in cycle 4
  output logic                  bank_write,
  output logic [1:0]            bank,
  output logic [7:0]            row,
  output logic                  merge_write,
  output logic [INDEX_BITS-1:0] merge_entry,
  output logic [2:0]            write_thread,
  output logic [6:0]            write_reg,
  output logic [31:0]           write_be,
  output logic [255:0]          write_data,
  output logic                  complete,
  input  logic                  entry_written,
  input  logic                  entry_merged
);

  // Land the return bus
  logic         beat_valid;
  logic [2:0]   beat_thread;
  logic [6:0]   beat_reg;
  logic [31:0]  beat_be;
  logic [255:0] beat_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= ret_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_thread <= ret_thread;
    beat_reg <= ret_reg;
    beat_be <= ret_be;
    beat_data <= ret_data;
  end

  // Decide bank write, merge or drop
  logic                  full;
  logic                  follow;
  logic                  to_bank;
  logic                  to_merge;
  logic                  no_entry;
  logic [INDEX_BITS-1:0] target;

  assign check_thread = beat_thread;
  assign check_reg = beat_reg;
  assign check_valid = beat_valid;
  assign full = &beat_be;
  assign follow = merge_write && write_thread == beat_thread && write_reg == beat_reg;
  assign to_bank = beat_valid && check_match && full && !lookup_hit && !follow;
  // Merge into the entry that the beat reserves, else start a free return entry
  // A partial beat's credit covers a free return entry. A beat that finds neither came past its credits and is
  // dropped rather than written into an entry that it has not reserved.
  assign no_entry = !follow && !lookup_hit && !return_free;
  assign to_merge = beat_valid && check_match && !to_bank && !no_entry;
  assign target = follow ? merge_entry : (lookup_hit ? lookup_entry : return_free_entry);

  // Claim the bank a cycle ahead
  always_comb begin
    claim = '0;
    if (beat_valid && full) begin
      claim[beat_reg[1:0] + beat_reg[3:2]] = 1'b1;
    end
  end

  assign reserved = merge_write;
  assign reserved_entry = merge_entry;

  logic dropped_partial;
  logic partial_merge;
  logic release_now;

  // Release a partial beat's credit at once unless it started an entry
  assign release_now = dropped_partial || (partial_merge && entry_merged);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_write <= 1'b0;
      merge_write <= 1'b0;
      complete <= 1'b0;
      err_unmatched <= 1'b0;
      dropped_partial <= 1'b0;
      partial_merge <= 1'b0;
    end else begin
      bank_write <= to_bank;
      merge_write <= to_merge;
      complete <= beat_valid && check_match && check_last;
      err_unmatched <= beat_valid && !check_match;
      dropped_partial <= beat_valid && !full && (!check_match || no_entry);
      partial_merge <= to_merge && !full;
    end
  end

  always_ff @(posedge clk) begin
    merge_entry <= target;
    bank <= beat_reg[1:0] + beat_reg[3:2];
    row <= {beat_thread, beat_reg[6:2]};
    write_thread <= beat_thread;
    write_reg <= beat_reg;
    write_be <= beat_be;
    write_data <= beat_data;
  end

  // Give return credits back one at a time
  // The two late release requests only pick among precomputed counts, because they come from the merge pick.
  logic [2:0] releases_pending;
  logic [2:0] releases_next;

  always_comb begin
    if (release_now && entry_written) begin
      releases_next = releases_pending + 3'd1;
    end else if (release_now || entry_written) begin
      releases_next = releases_pending;
    end else begin
      releases_next = releases_pending - 3'(releases_pending != 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      releases_pending <= '0;
      ret_release <= 1'b0;
    end else begin
      releases_pending <= releases_next;
      ret_release <= releases_pending != 3'd0 || release_now || entry_written;
    end
  end

endmodule
