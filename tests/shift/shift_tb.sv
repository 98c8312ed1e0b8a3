// Scan shift bench

`timescale 1ns/10ps

module shift_tb;

  // Clocks, resets and test ports
  // clk and pclk stay low. test_mode selects test_clk at every clock root, so
  // a register still on either of them would miss its shifts, and their edges
  // would only slow the simulation.
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         pclk = 1'b0;
  logic         presetn = 1'b1;
  logic         test_clk = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [9:0]   scan_in = '0;
  wire  [9:0]   scan_out;

  // Functional inputs held idle
  logic         fill_valid = 1'b0;
  wire          fill_ready;
  logic [8:0]   fill_addr = '0;
  logic [127:0] fill_data = '0;

  logic         dispatch_valid = 1'b0;
  wire          dispatch_ready;
  logic [1:0]   dispatch_eu = '0;
  logic [2:0]   dispatch_thread = '0;
  logic [8:0]   dispatch_ip = '0;

  wire          alu0_issue_valid;
  logic         alu0_issue_ready = 1'b0;
  wire  [255:0] alu0_src0;
  wire  [255:0] alu0_src1;
  wire  [13:0]  alu0_ctrl;
  logic         alu0_result_valid = 1'b0;
  wire          alu0_result_ready;
  logic [255:0] alu0_result_data = '0;
  logic [31:0]  alu0_result_be = '0;

  wire          alu1_issue_valid;
  logic         alu1_issue_ready = 1'b0;
  wire  [255:0] alu1_src0;
  wire  [255:0] alu1_src1;
  wire  [13:0]  alu1_ctrl;
  logic         alu1_result_valid = 1'b0;
  wire          alu1_result_ready;
  logic [255:0] alu1_result_data = '0;
  logic [31:0]  alu1_result_be = '0;

  wire          alu2_issue_valid;
  logic         alu2_issue_ready = 1'b0;
  wire  [255:0] alu2_src0;
  wire  [255:0] alu2_src1;
  wire  [13:0]  alu2_ctrl;
  logic         alu2_result_valid = 1'b0;
  wire          alu2_result_ready;
  logic [255:0] alu2_result_data = '0;
  logic [31:0]  alu2_result_be = '0;

  wire          alu3_issue_valid;
  logic         alu3_issue_ready = 1'b0;
  wire  [255:0] alu3_src0;
  wire  [255:0] alu3_src1;
  wire  [13:0]  alu3_ctrl;
  logic         alu3_result_valid = 1'b0;
  wire          alu3_result_ready;
  logic [255:0] alu3_result_data = '0;
  logic [31:0]  alu3_result_be = '0;

  wire          dp_send_valid;
  logic         dp_send_ready = 1'b0;
  wire  [255:0] dp_send_data;
  wire  [1:0]   dp_send_eu;
  wire  [2:0]   dp_send_thread;
  wire  [31:0]  dp_send_desc;
  wire  [6:0]   dp_send_rreg;
  wire  [2:0]   dp_send_rlen;
  wire          dp_send_last;

  logic         dp_ret_valid = 1'b0;
  wire          dp_ret_ready;
  logic [1:0]   dp_ret_eu = '0;
  logic [2:0]   dp_ret_thread = '0;
  logic [6:0]   dp_ret_reg = '0;
  logic [31:0]  dp_ret_be = '0;
  logic [255:0] dp_ret_data = '0;

  logic [11:0]  apb_addr = '0;
  logic         apb_sel = 1'b0;
  logic         apb_enable = 1'b0;
  logic         apb_write = 1'b0;
  logic [31:0]  apb_wdata = '0;
  wire  [31:0]  apb_rdata;
  wire          apb_ready;
  wire          apb_slverr;

  splitseq dut (.*);

  // Chain lengths, group probes and the flop reader
  `include "chains.svh"

  // Group clock gates, in shift order
  wire [4:0] group_gate_clock;
  assign group_gate_clock[0] = dut.\u_test_control.u_eu3_gate.u_cell .GCLK;
  assign group_gate_clock[1] = dut.\u_test_control.u_eu2_gate.u_cell .GCLK;
  assign group_gate_clock[2] = dut.\u_test_control.u_eu1_gate.u_cell .GCLK;
  assign group_gate_clock[3] = dut.\u_test_control.u_eu0_gate.u_cell .GCLK;
  assign group_gate_clock[4] = dut.\u_test_control.u_top_gate.u_cell .GCLK;

  string group_name [5] = '{"eu3", "eu2", "eu1", "eu0", "top"};

  // Record group clock edges
  // A rise while test_clk is low in test mode can only be a glitch.
  logic [4:0] gate_rose = '0;
  logic [4:0] flop_rose = '0;
  bit         watching = 1'b0;
  int         glitch_errors = 0;

  for (genvar group = 0; group < 5; group++) begin : probe_loop
    always @(posedge group_gate_clock[group]) begin
      gate_rose[group] = 1'b1;
      if (watching && !test_clk) glitch_errors++;
    end
    always @(posedge group_flop_clock[group]) begin
      flop_rose[group] = 1'b1;
      if (watching && !test_clk) glitch_errors++;
    end
  end

  // Check the groups on each test_clk edge
  int ring_phase = 0;
  int shift_edges = 0;
  int capture_edges = 0;
  int overlap_errors = 0;
  int order_errors = 0;

  function automatic string group_list(logic [4:0] groups);
    string text = "";
    for (int group = 0; group < 5; group++) begin
      if (groups[group] === 1'b1) text = {text, " ", group_name[group]};
    end
    return text == "" ? " none" : text;
  endfunction

  task automatic check_groups(string where, logic [4:0] rose, logic [4:0] expected);
    if ($countones(rose) > 1 && expected != 5'b11111) begin
      overlap_errors++;
      if (overlap_errors <= 10) begin
        $display("shift: ERROR %s clocks of%s on test_clk edge %0d", where, group_list(rose),
                 shift_edges + capture_edges);
      end
    end else if (rose !== expected) begin
      order_errors++;
      if (order_errors <= 10) begin
        $display("shift: ERROR %s clocks of%s on test_clk edge %0d, expected%s", where,
                 group_list(rose), shift_edges + capture_edges, group_list(expected));
      end
    end
  endtask

  // Give one test_clk cycle
  task automatic tick();
    logic [4:0] expected;
    logic       shifting;
    logic       capturing;

    shifting = test_mode & scan_en;
    capturing = test_mode & ~scan_en;
    #1;
    gate_rose = '0;
    flop_rose = '0;
    test_clk = 1'b1;
    #1;
    if (shifting) begin
      expected = 5'b00001 << ring_phase;
      check_groups("gate", gate_rose, expected);
      check_groups("flop", flop_rose, expected);
      ring_phase = (ring_phase + 1) % 5;
      shift_edges++;
      watching = 1'b1;
    end else begin
      // Check only the gates in capture, where a flop behind a functional
      // clock gate may hold.
      if (capturing) begin
        check_groups("gate", gate_rose, 5'b11111);
        capture_edges++;
      end
      ring_phase = 0;
    end
    #1 test_clk = 1'b0;
    #1;
  endtask

  // Patterns
  function automatic logic [LONGEST-1:0] random_stream(int unsigned seed);
    logic [LONGEST-1:0] stream;
    int unsigned state = seed;
    for (int step = 0; step < LONGEST; step++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      stream[step] = state[31];
    end
    return stream;
  endfunction

  // Flop values left by a full load of a stream
  // Every flop inverts, so the bit in flop k went through k + 1 of them.
  function automatic logic [LONGEST-1:0] loaded(int channel, logic [LONGEST-1:0] stream);
    logic [LONGEST-1:0] value = 'x;
    for (int k = 0; k < CHANNEL_LENGTH[channel]; k++) begin
      value[k] = stream[LONGEST - 1 - k] ^ ((k + 1) % 2);
    end
    return value;
  endfunction

  function automatic string flop_place(int channel, int k);
    if (channel < 6) begin
      return $sformatf("u_eu%0d chain %0d flop %0d", k / PARTITION_CHAIN_LENGTH[channel], channel,
                       k % PARTITION_CHAIN_LENGTH[channel]);
    end
    return $sformatf("top chain %0d flop %0d", channel, k);
  endfunction

  int channel_errors [10] = '{default: 0};
  int known_bits = 0;
  int unknown_bits = 0;
  int bit_errors = 0;

  task automatic report_bit(int channel, string what);
    channel_errors[channel]++;
    bit_errors++;
    if (bit_errors <= 20) $display("shift: ERROR %s", what);
  endtask

  // Shift one stream into every channel
  // start holds the flop values before the first shift, so the bit seen on
  // scan_out at each step is known from it and from the stream.
  task automatic shift_channels(string name, logic [LONGEST-1:0] stream [10],
                                logic [LONGEST-1:0] start [10]);
    logic expected;
    int   length;
    int   errors_before = bit_errors;

    $display("shift: %s, %0d shift cycles of 5 test_clk edges", name, LONGEST);
    for (int step = 0; step < LONGEST; step++) begin
      for (int channel = 0; channel < 10; channel++) begin
        length = CHANNEL_LENGTH[channel];
        if (step < length) begin
          expected = start[channel][length - 1 - step] ^ (step % 2);
        end else begin
          expected = stream[channel][step - length] ^ (length % 2);
        end
        if (expected === 1'bx) unknown_bits++;
        else known_bits++;
        if (scan_out[channel] !== expected) begin
          report_bit(channel, $sformatf("%s: scan_out[%0d] is %b at step %0d, expected %b", name, channel,
                                        scan_out[channel], step, expected));
        end
        scan_in[channel] = stream[channel][step];
      end
      repeat (5) tick();
      if ((step + 1) % 1000 == 0) begin
        $display("shift: %s, %0d of %0d shift cycles, %0d errors", name, step + 1, LONGEST,
                 bit_errors - errors_before);
      end
    end
  endtask

  // Compare every flop with its expected value
  task automatic check_flops(string name, logic [LONGEST-1:0] expected [10]);
    logic [LONGEST-1:0] actual [10];
    int mismatches = 0;

    read_flops(actual);
    for (int channel = 0; channel < 10; channel++) begin
      for (int k = 0; k < CHANNEL_LENGTH[channel]; k++) begin
        if (actual[channel][k] !== expected[channel][k]) begin
          mismatches++;
          report_bit(channel, $sformatf("%s: %s holds %b, expected %b", name, flop_place(channel, k),
                                        actual[channel][k], expected[channel][k]));
        end
      end
    end
    $display("shift: %s, %0d flops differ from the loaded pattern", name, mismatches);
  endtask

  logic [LONGEST-1:0] pattern [3][10];
  logic [LONGEST-1:0] flops [10];
  logic [LONGEST-1:0] expected_flops [10];
  int unsigned        seed = 1;

  initial begin
    int captured_unknown;
    int captured_changed;
    int total_flops;
    bit pass;

    captured_unknown = 0;
    captured_changed = 0;
    total_flops = 0;

    void'($value$plusargs("seed=%d", seed));
    for (int load = 0; load < 3; load++) begin
      for (int channel = 0; channel < 10; channel++) begin
        pattern[load][channel] = random_stream(seed * 7919 + load * 104729 + channel * 1299709 + 1);
      end
    end
    for (int channel = 0; channel < 10; channel++) begin
      total_flops += CHANNEL_LENGTH[channel];
      $display("shift: channel %0d has %0d flops", channel, CHANNEL_LENGTH[channel]);
    end
    $display("shift: seed %0d, %0d scan flops, loads of %0d shift cycles", seed, total_flops, LONGEST);

    // Start in functional mode
    repeat (3) tick();

    // Load the first pattern
    test_mode = 1'b1;
    scan_en = 1'b1;
    read_flops(flops);
    shift_channels("first load", pattern[0], flops);
    for (int channel = 0; channel < 10; channel++) expected_flops[channel] = loaded(channel, pattern[0][channel]);
    check_flops("first load", expected_flops);

    // Capture for one test_clk cycle
    scan_en = 1'b0;
    tick();
    scan_en = 1'b1;
    read_flops(flops);
    for (int channel = 0; channel < 10; channel++) begin
      for (int k = 0; k < CHANNEL_LENGTH[channel]; k++) begin
        if (flops[channel][k] === 1'bx) captured_unknown++;
        if (flops[channel][k] !== expected_flops[channel][k]) captured_changed++;
      end
    end
    $display("shift: capture done, %0d of %0d flops changed, %0d hold an unknown value", captured_changed,
             total_flops, captured_unknown);

    // Unload the capture while loading the second pattern
    shift_channels("unload of the capture", pattern[1], flops);
    for (int channel = 0; channel < 10; channel++) expected_flops[channel] = loaded(channel, pattern[1][channel]);
    check_flops("second load", expected_flops);

    // Unload the second pattern
    shift_channels("unload of the second load", pattern[2], expected_flops);

    // Summary
    for (int channel = 0; channel < 10; channel++) begin
      $display("shift: channel %0d, %0d flops, %0d errors", channel, CHANNEL_LENGTH[channel],
               channel_errors[channel]);
    end
    $display("shift: %0d scan_out bits compared, %0d of them unknown on both sides", known_bits + unknown_bits,
             unknown_bits);
    $display("shift: %0d shift edges and %0d capture edges, %0d with two groups, %0d out of order, %0d glitches",
             shift_edges, capture_edges, overlap_errors, order_errors, glitch_errors);
    pass = bit_errors == 0 && overlap_errors == 0 && order_errors == 0 && glitch_errors == 0 &&
           shift_edges == 3 * 5 * LONGEST && capture_edges == 1;
    if (pass) begin
      $display("SHIFT PASS");
    end else begin
      $display("SHIFT FAIL");
      $error("shift: %0d bit errors, %0d group clock errors", bit_errors,
             overlap_errors + order_errors + glitch_errors);
    end
    $finish;
  end

endmodule
