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

  // ALU write from W2, for a whole low register
  // A select marks a candidate for the bank before the write is decided. It steers the bank's data and address
  // only where no return, merge operation or read has the bank, which keeps the write's decision off these pins.
  input  logic         low_write,
  input  logic         low_select,
  input  logic [1:0]   low_bank,
  input  logic [7:0]   low_row,
  input  logic [255:0] low_data,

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
    logic steer_low;

    assign take_return = return_write && return_bank == 2'(bank);
    assign take_merge = merge_op && merge_bank == 2'(bank);
    assign take_low = low_write && low_bank == 2'(bank);
    assign steer_low = low_select && low_bank == 2'(bank);

    assign bank_ce[bank] = take_return | take_merge | take_low | read_enable[bank];
    assign bank_we[bank] = take_return | (take_merge & merge_write) | take_low;

    always_comb begin
      bank_addr[bank] = read_row[bank];
      if (take_return) begin
        bank_addr[bank] = return_row;
      end else if (take_merge) begin
        bank_addr[bank] = merge_row;
      end else if (read_enable[bank]) begin
        bank_addr[bank] = read_row[bank];
      end else if (steer_low) begin
        bank_addr[bank] = low_row;
      end
    end

    // A read needs no write data, so the data ignores the reads
    always_comb begin
      bank_wdata[bank] = merge_data;
      if (take_return) begin
        bank_wdata[bank] = return_data;
      end else if (take_merge) begin
        bank_wdata[bank] = merge_data;
      end else if (steer_low) begin
        bank_wdata[bank] = low_data;
      end
    end

    // Requesters never meet on a bank
    assert property (@(posedge clk) disable iff (!rst_n)
      $onehot0({take_return, take_merge, take_low, read_enable[bank]}));
  end

endmodule
