// Register-file bank arbiter

module eu_bank_arbiter (
  input  logic         clk,
  input  logic         rst_n,

  // Return write, first
  input  logic         return_write,
  input  logic [1:0]   return_bank,
  input  logic [7:0]   return_row,
  input  logic [255:0] return_data,

  // Merge operation, second when patient, else last
  input  logic         merge_op,
  input  logic         merge_write,
  input  logic [1:0]   merge_bank,
  input  logic [7:0]   merge_row,
  input  logic [255:0] merge_data,

  // Issue reads
  input  logic [3:0]   read_enable,
  input  logic [7:0]   read_row [4],

  // ALU writes from W2
  input  logic         low_write,
  input  logic [1:0]   low_bank,
  input  logic [7:0]   low_row,
  input  logic [255:0] low_data,
  input  logic         high_write,
  input  logic [1:0]   high_bank,
  input  logic [7:0]   high_row,
  input  logic [255:0] high_data,

  output logic [3:0]   bank_ce,
  output logic [3:0]   bank_we,
  output logic [7:0]   bank_addr [4],
  output logic [255:0] bank_wdata [4]
);

  // Drive each bank from the one requester that owns it
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic take_return;
    logic take_merge;
    logic take_low;
    logic take_high;

    assign take_return = return_write && return_bank == 2'(bank);
    assign take_merge = merge_op && merge_bank == 2'(bank);
    assign take_low = low_write && low_bank == 2'(bank);
    assign take_high = high_write && high_bank == 2'(bank);

    assign bank_ce[bank] = take_return | take_merge | take_low | take_high | read_enable[bank];
    assign bank_we[bank] = take_return | (take_merge & merge_write) | take_low | take_high;

    always_comb begin
      bank_addr[bank] = read_row[bank];
      bank_wdata[bank] = merge_data;
      if (take_return) begin
        bank_addr[bank] = return_row;
        bank_wdata[bank] = return_data;
      end else if (take_merge) begin
        bank_addr[bank] = merge_row;
      end else if (take_low) begin
        bank_addr[bank] = low_row;
        bank_wdata[bank] = low_data;
      end else if (take_high) begin
        bank_addr[bank] = high_row;
        bank_wdata[bank] = high_data;
      end
    end

    // Requesters never meet on a bank
    assert property (@(posedge clk) disable iff (!rst_n)
      $onehot0({take_return, take_merge, take_low, take_high, read_enable[bank]}));
  end

endmodule
