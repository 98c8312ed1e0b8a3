// Staggered shift at the ports

`timescale 1ns/1ps

module stagger_tb;

  // Clocks and resets
  logic clk = 0;
  logic pclk = 0;
  logic test_clk = 0;
  logic rst_n = 1;
  logic presetn = 1;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [9:0] scan_in = '0;
  wire  [9:0] scan_out;

  // Idle traffic ports
  logic         fill_valid = 0;
  wire          fill_ready;
  logic [8:0]   fill_addr = '0;
  logic [127:0] fill_data = '0;
  logic         dispatch_valid = 0;
  wire          dispatch_ready;
  logic [1:0]   dispatch_eu = '0;
  logic [2:0]   dispatch_thread = '0;
  logic [8:0]   dispatch_ip = '0;

  wire          alu0_issue_valid, alu1_issue_valid, alu2_issue_valid, alu3_issue_valid;
  logic         alu0_issue_ready = 1, alu1_issue_ready = 1, alu2_issue_ready = 1, alu3_issue_ready = 1;
  wire  [255:0] alu0_src0, alu1_src0, alu2_src0, alu3_src0;
  wire  [255:0] alu0_src1, alu1_src1, alu2_src1, alu3_src1;
  wire  [13:0]  alu0_ctrl, alu1_ctrl, alu2_ctrl, alu3_ctrl;
  logic         alu0_result_valid = 0, alu1_result_valid = 0, alu2_result_valid = 0, alu3_result_valid = 0;
  wire          alu0_result_ready, alu1_result_ready, alu2_result_ready, alu3_result_ready;
  logic [255:0] alu0_result_data = '0, alu1_result_data = '0, alu2_result_data = '0, alu3_result_data = '0;
  logic [31:0]  alu0_result_be = '0, alu1_result_be = '0, alu2_result_be = '0, alu3_result_be = '0;

  wire          dp_send_valid;
  logic         dp_send_ready = 1;
  wire  [255:0] dp_send_data;
  wire  [1:0]   dp_send_eu;
  wire  [2:0]   dp_send_thread;
  wire  [31:0]  dp_send_desc;
  wire  [6:0]   dp_send_rreg;
  wire  [2:0]   dp_send_rlen;
  wire          dp_send_last;
  logic         dp_ret_valid = 0;
  wire          dp_ret_ready;
  logic [1:0]   dp_ret_eu = '0;
  logic [2:0]   dp_ret_thread = '0;
  logic [6:0]   dp_ret_reg = '0;
  logic [31:0]  dp_ret_be = '0;
  logic [255:0] dp_ret_data = '0;

  logic [11:0]  apb_addr = '0;
  logic         apb_sel = 0;
  logic         apb_enable = 0;
  logic         apb_write = 0;
  logic [31:0]  apb_wdata = '0;
  wire  [31:0]  apb_rdata;
  wire          apb_ready;
  wire          apb_slverr;

  splitseq dut (.*);

  initial forever #0.588 clk = ~clk;
  initial forever #5.0 pclk = ~pclk;
  initial forever #2.0 test_clk = ~test_clk;

  // Ready outputs and the groups that release them
  // Index 0 to 3 are alu0..3_result_ready, 4 is dp_ret_ready, 5 and 6 are fill_ready and dispatch_ready.
  localparam int READIES = 7;
  localparam int TOP = 4;
  localparam string READY_NAMES [READIES] = '{"alu0_result_ready", "alu1_result_ready", "alu2_result_ready",
                                              "alu3_result_ready", "dp_ret_ready", "fill_ready",
                                              "dispatch_ready"};

  int errors = 0;

  function automatic logic [READIES-1:0] readies();
    return {dispatch_ready, fill_ready, dp_ret_ready, alu3_result_ready, alu2_result_ready, alu1_result_ready,
            alu0_result_ready};
  endfunction

  // Find the edge after a given one at which a group is clocked
  // Edges count from 0 after the release. The ring gives edge k to ring position k mod 5, in the order eu3, eu2,
  // eu1, eu0, top; in func and capture every edge clocks every group.
  function automatic int next_pulse(bit shift, int position, int after, int count = 1);
    int edge_index;
    edge_index = after;
    repeat (count) begin
      edge_index++;
      while (shift && edge_index % 5 != position)
        edge_index++;
    end
    return edge_index;
  endfunction

  // Work out the edge at which each ready rises after rst_n
  // The top's port synchronizers and the core synchronizer release at the top group's second pulse, and the
  // port readies follow a pulse later. Each partition's synchronizer, cleared by the core one, releases at its
  // group's second pulse after that, and its result ready two pulses later. The return port waits for all
  // four partitions, then takes one more top pulse.
  function automatic void expected_edges(bit shift, output int rise [READIES]);
    int core_release;
    int partition_release [4];
    int last_partition;
    core_release = next_pulse(shift, TOP, -1, 2);
    last_partition = 0;
    for (int eu = 0; eu < 4; eu++) begin
      partition_release[eu] = next_pulse(shift, 3 - eu, core_release, 2);
      rise[eu] = next_pulse(shift, 3 - eu, partition_release[eu], 2);
      if (partition_release[eu] > last_partition)
        last_partition = partition_release[eu];
    end
    rise[5] = next_pulse(shift, TOP, -1, 3);
    rise[6] = rise[5];
    rise[4] = next_pulse(shift, TOP, last_partition);
    if (rise[4] < rise[5])
      rise[4] = rise[5];
  endfunction

  // Compare the readies with the expected rises after one edge
  function automatic void check_readies(string round, int edge_index, int rise [READIES]);
    logic [READIES-1:0] seen;
    seen = readies();
    for (int index = 0; index < READIES; index++) begin
      if (seen[index] !== (edge_index >= rise[index])) begin
        errors++;
        if (errors <= 30)
          $display("stagger: ERROR %s, edge %0d: %s is %b, expected to rise at edge %0d", round, edge_index,
                   READY_NAMES[index], seen[index], rise[index]);
      end
    end
  endfunction

  // Release rst_n and follow the readies edge by edge
  // In test mode the edges are those of test_clk, else those of clk.
  task automatic release_and_check(string round, bit shift, int edges);
    int rise [READIES];
    expected_edges(shift, rise);
    $display("stagger: %s: fill and dispatch at edge %0d, return at %0d, results 0..3 at %0d %0d %0d %0d", round,
             rise[5], rise[4], rise[0], rise[1], rise[2], rise[3]);
    rst_n = 1;
    #0.1;
    check_readies(round, -1, rise);
    for (int edge_index = 0; edge_index < edges; edge_index++) begin
      if (test_mode) begin
        @(posedge test_clk);
        #1.0;
      end else begin
        @(posedge clk);
        #0.3;
      end
      check_readies(round, edge_index, rise);
    end
  endtask

  // Change test inputs in the middle of the low phase of test_clk
  task automatic between_test_edges();
    @(negedge test_clk);
    #0.5;
  endtask

  task automatic test_edges(int count);
    repeat (count) @(posedge test_clk);
  endtask

  initial begin
    // Power-on reset in func
    #0.1;
    rst_n = 0;
    presetn = 0;
    #40.0;
    presetn = 1;
    @(negedge clk);
    release_and_check("func after power-on", 0, 12);

    // Capture: every group on every edge
    between_test_edges();
    rst_n = 0;
    test_mode = 1;
    test_edges(2);
    between_test_edges();
    release_and_check("capture", 0, 12);

    // Shift after a capture pulse
    between_test_edges();
    rst_n = 0;
    test_edges(1);
    between_test_edges();
    scan_en = 1;
    release_and_check("shift after a capture pulse", 1, 35);

    // Shift stopped two phases into the ring, then one capture pulse
    between_test_edges();
    rst_n = 0;
    test_edges(7);
    between_test_edges();
    scan_en = 0;
    between_test_edges();
    scan_en = 1;
    release_and_check("shift after a partial shift and a capture pulse", 1, 35);

    // Shift stopped three phases into the ring, then one edge with test_mode low
    between_test_edges();
    rst_n = 0;
    test_edges(3);
    between_test_edges();
    test_mode = 0;
    between_test_edges();
    test_mode = 1;
    release_and_check("shift after test_mode low", 1, 35);

    // Back to func
    between_test_edges();
    rst_n = 0;
    scan_en = 0;
    test_mode = 0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    release_and_check("func after test mode", 0, 12);

    $display("stagger: %0d errors", errors);
    if (errors == 0) begin
      $display("STAGGER PASS");
    end else begin
      $display("STAGGER FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2us;
    $display("stagger: ERROR watchdog: the run did not finish");
    $display("STAGGER FAIL");
    $error("watchdog");
    $finish;
  end

endmodule
