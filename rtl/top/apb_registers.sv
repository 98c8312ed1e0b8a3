// APB registers

module apb_registers (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  output logic [3:0]  issue_enable,
  input  logic [31:0] status_busy,
  input  logic [7:0]  error_event
);

  localparam logic [31:0] ID_VALUE = 32'h5351_0001;

  localparam logic [9:0] ID_WORD     = 10'd0;
  localparam logic [9:0] CTRL_WORD   = 10'd1;
  localparam logic [9:0] STATUS_WORD = 10'd2;
  localparam logic [9:0] ERROR_WORD  = 10'd3;

  logic        ready_q;
  logic        slverr_q;
  logic [31:0] rdata_q;
  logic [3:0]  control_q;
  logic [7:0]  error_q;

  logic        setup;
  logic        write_access;
  logic [9:0]  word;
  logic [31:0] read_value;
  logic        mapped;

  assign word         = apb_addr[11:2];
  assign setup        = apb_sel & ~ready_q;
  assign write_access = apb_sel & apb_enable & apb_write & ready_q;

  // Decode the address in the setup phase
  always_comb begin
    mapped     = 1'b1;
    read_value = 32'd0;
    case (word)
      ID_WORD:     read_value = ID_VALUE;
      CTRL_WORD:   read_value = {28'd0, control_q};
      STATUS_WORD: read_value = status_busy;
      ERROR_WORD:  read_value = {24'd0, error_q};
      default:     mapped = 1'b0;
    endcase
  end

  // Answer in the first cycle of the access phase
  // A setup phase lost in the cycles of the reset release gets a wait state, not a hang.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q  <= 1'b0;
      slverr_q <= 1'b0;
      rdata_q  <= 32'd0;
    end else begin
      ready_q <= setup;
      if (setup) begin
        slverr_q <= ~mapped;
        rdata_q  <= mapped ? read_value : 32'd0;
      end
    end
  end

  assign apb_ready  = ready_q & rst_n;
  assign apb_slverr = slverr_q;
  assign apb_rdata  = rdata_q;

  // Write CTRL and clear ERROR
  // An event in the cycle of the clearing write keeps its bit set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_q <= 4'hF;
      error_q   <= 8'd0;
    end else begin
      if (write_access && word == CTRL_WORD) begin
        control_q <= apb_wdata[3:0];
      end
      if (write_access && word == ERROR_WORD) begin
        error_q <= (error_q & ~apb_wdata[7:0]) | error_event;
      end else begin
        error_q <= error_q | error_event;
      end
    end
  end

  assign issue_enable = control_q;

endmodule
