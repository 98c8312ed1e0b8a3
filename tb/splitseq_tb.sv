// Splitter top-level testbench

`timescale 1ns/1ps

module splitseq_tb;
  import splitseq_ref_pkg::*;

  // Clocks and resets
  real  period_ns = 1.176;
  logic clk = 0;
  logic pclk = 0;
  logic test_clk = 0;
  logic rst_n = 1;
  logic presetn = 1;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [9:0] scan_in = '0;
  wire  [9:0] scan_out;

  // Fill and dispatch
  logic         fill_valid = 0;
  wire          fill_ready;
  logic [8:0]   fill_addr = '0;
  logic [127:0] fill_data = '0;
  logic         dispatch_valid = 0;
  wire          dispatch_ready;
  logic [1:0]   dispatch_eu = '0;
  logic [2:0]   dispatch_thread = '0;
  logic [8:0]   dispatch_ip = '0;

  // ALU pipes
  wire          alu_issue_valid [EUS];
  wire          alu_issue_ready [EUS];
  wire  [255:0] alu_src0 [EUS];
  wire  [255:0] alu_src1 [EUS];
  wire  [13:0]  alu_ctrl [EUS];
  wire          alu_result_valid [EUS];
  wire          alu_result_ready [EUS];
  wire  [255:0] alu_result_data [EUS];
  wire  [31:0]  alu_result_be [EUS];

  // Data port
  wire          dp_send_valid;
  wire          dp_send_ready;
  wire  [255:0] dp_send_data;
  wire  [1:0]   dp_send_eu;
  wire  [2:0]   dp_send_thread;
  wire  [31:0]  dp_send_desc;
  wire  [6:0]   dp_send_rreg;
  wire  [2:0]   dp_send_rlen;
  wire          dp_send_last;
  wire          dp_ret_valid;
  wire          dp_ret_ready;
  wire  [1:0]   dp_ret_eu;
  wire  [2:0]   dp_ret_thread;
  wire  [6:0]   dp_ret_reg;
  wire  [31:0]  dp_ret_be;
  wire  [255:0] dp_ret_data;

  // APB
  logic         apb_sel = 0;
  logic         apb_enable = 0;
  logic         apb_write = 0;
  logic [11:0]  apb_addr = '0;
  logic [31:0]  apb_wdata = '0;
  wire  [31:0]  apb_rdata;
  wire          apb_ready;
  wire          apb_slverr;

  splitseq dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .pclk                (pclk),
    .presetn             (presetn),
    .test_clk            (test_clk),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .fill_valid          (fill_valid),
    .fill_ready          (fill_ready),
    .fill_addr           (fill_addr),
    .fill_data           (fill_data),
    .dispatch_valid      (dispatch_valid),
    .dispatch_ready      (dispatch_ready),
    .dispatch_eu         (dispatch_eu),
    .dispatch_thread     (dispatch_thread),
    .dispatch_ip         (dispatch_ip),
    .alu0_issue_valid    (alu_issue_valid[0]),
    .alu0_issue_ready    (alu_issue_ready[0]),
    .alu0_src0           (alu_src0[0]),
    .alu0_src1           (alu_src1[0]),
    .alu0_ctrl           (alu_ctrl[0]),
    .alu0_result_valid   (alu_result_valid[0]),
    .alu0_result_ready   (alu_result_ready[0]),
    .alu0_result_data    (alu_result_data[0]),
    .alu0_result_be      (alu_result_be[0]),
    .alu1_issue_valid    (alu_issue_valid[1]),
    .alu1_issue_ready    (alu_issue_ready[1]),
    .alu1_src0           (alu_src0[1]),
    .alu1_src1           (alu_src1[1]),
    .alu1_ctrl           (alu_ctrl[1]),
    .alu1_result_valid   (alu_result_valid[1]),
    .alu1_result_ready   (alu_result_ready[1]),
    .alu1_result_data    (alu_result_data[1]),
    .alu1_result_be      (alu_result_be[1]),
    .alu2_issue_valid    (alu_issue_valid[2]),
    .alu2_issue_ready    (alu_issue_ready[2]),
    .alu2_src0           (alu_src0[2]),
    .alu2_src1           (alu_src1[2]),
    .alu2_ctrl           (alu_ctrl[2]),
    .alu2_result_valid   (alu_result_valid[2]),
    .alu2_result_ready   (alu_result_ready[2]),
    .alu2_result_data    (alu_result_data[2]),
    .alu2_result_be      (alu_result_be[2]),
    .alu3_issue_valid    (alu_issue_valid[3]),
    .alu3_issue_ready    (alu_issue_ready[3]),
    .alu3_src0           (alu_src0[3]),
    .alu3_src1           (alu_src1[3]),
    .alu3_ctrl           (alu_ctrl[3]),
    .alu3_result_valid   (alu_result_valid[3]),
    .alu3_result_ready   (alu_result_ready[3]),
    .alu3_result_data    (alu_result_data[3]),
    .alu3_result_be      (alu_result_be[3]),
    .dp_send_valid       (dp_send_valid),
    .dp_send_ready       (dp_send_ready),
    .dp_send_data        (dp_send_data),
    .dp_send_eu          (dp_send_eu),
    .dp_send_thread      (dp_send_thread),
    .dp_send_desc        (dp_send_desc),
    .dp_send_rreg        (dp_send_rreg),
    .dp_send_rlen        (dp_send_rlen),
    .dp_send_last        (dp_send_last),
    .dp_ret_valid        (dp_ret_valid),
    .dp_ret_ready        (dp_ret_ready),
    .dp_ret_eu           (dp_ret_eu),
    .dp_ret_thread       (dp_ret_thread),
    .dp_ret_reg          (dp_ret_reg),
    .dp_ret_be           (dp_ret_be),
    .dp_ret_data         (dp_ret_data),
    .apb_sel             (apb_sel),
    .apb_enable          (apb_enable),
    .apb_write           (apb_write),
    .apb_addr            (apb_addr),
    .apb_wdata           (apb_wdata),
    .apb_rdata           (apb_rdata),
    .apb_ready           (apb_ready),
    .apb_slverr          (apb_slverr)
  );

  // Model settings
  int   seed = 1;
  int   alu_latency_min = 2;
  int   alu_latency_max = 2;
  int   alu_ready_pct [EUS] = '{100, 100, 100, 100};
  int   alu_result_pct = 100;
  int   alu_partial_pct = 0;
  logic be_by_opcode = 0;
  logic alu_hold [EUS] = '{0, 0, 0, 0};
  int   alu_in_flight [EUS];
  int   send_ready_pct = 100;
  logic send_hold = 0;
  int   ret_delay_min = 4;
  int   ret_delay_max = 12;
  int   ret_pct = 100;
  logic ret_shuffle = 0;
  logic ret_align = 0;
  int   ret_align_phase = 0;
  logic [7:0] read_bank = '0;
  logic hold_returns = 0;
  int   burst_beats = 0;
  int   burst_period = 0;
  int   merge_depth = 2;
  int   next_bank [EUS];
  int   dp_outstanding;

  for (genvar n = 0; n < EUS; n++) begin : alu_pipe
    alu_model #(.EU(n)) u_alu (
      .clk          (clk),
      .rst_n        (rst_n),
      .issue_valid  (alu_issue_valid[n]),
      .issue_ready  (alu_issue_ready[n]),
      .src0         (alu_src0[n]),
      .src1         (alu_src1[n]),
      .ctrl         (alu_ctrl[n]),
      .result_valid (alu_result_valid[n]),
      .result_ready (alu_result_ready[n]),
      .result_data  (alu_result_data[n]),
      .result_be    (alu_result_be[n]),
      .latency_min  (alu_latency_min),
      .latency_max  (alu_latency_max),
      .ready_pct    (alu_ready_pct[n]),
      .result_pct   (alu_result_pct),
      .partial_pct  (alu_partial_pct),
      .be_by_opcode (be_by_opcode),
      .seed         (seed),
      .hold         (alu_hold[n]),
      .in_flight    (alu_in_flight[n])
    );
  end

  data_port_model u_data_port (
    .clk            (clk),
    .rst_n          (rst_n),
    .send_valid     (dp_send_valid),
    .send_ready     (dp_send_ready),
    .send_data      (dp_send_data),
    .send_eu        (dp_send_eu),
    .send_thread    (dp_send_thread),
    .send_desc      (dp_send_desc),
    .send_rreg      (dp_send_rreg),
    .send_rlen      (dp_send_rlen),
    .send_last      (dp_send_last),
    .ret_valid      (dp_ret_valid),
    .ret_ready      (dp_ret_ready),
    .ret_eu         (dp_ret_eu),
    .ret_thread     (dp_ret_thread),
    .ret_reg        (dp_ret_reg),
    .ret_be         (dp_ret_be),
    .ret_data       (dp_ret_data),
    .send_ready_pct (send_ready_pct),
    .send_hold      (send_hold),
    .delay_min      (ret_delay_min),
    .delay_max      (ret_delay_max),
    .ret_pct        (ret_pct),
    .shuffle        (ret_shuffle),
    .align          (ret_align),
    .align_phase    (ret_align_phase),
    .read_bank      (read_bank),
    .hold_returns   (hold_returns),
    .burst_beats    (burst_beats),
    .burst_period   (burst_period),
    .outstanding    (dp_outstanding)
  );

  // Scoreboard state
  reference_model model = new();
  int     errors = 0;
  longint cycle = 0;
  string  test_name = "workload";
  string  run_names[$];

  // A fill can start a thread at its address once it is taken (start 1), and may require that
  // dispatch in the very next cycle (start 2)
  typedef struct {
    bit [8:0]   address;
    bit [127:0] data;
    int         start;
    int         eu;
    int         slot;
  } fill_t;

  typedef struct {
    int eu;
    int slot;
    int ip;
  } dispatch_t;

  typedef struct {
    longint cycle;
    int     address;
    int     pass;
    int     thread;
    int     sends_before;
  } issue_t;

  fill_t     fill_queue [$];
  dispatch_t dispatch_queue [$];
  int        fill_pct = 100;
  int        dispatch_pct = 100;
  issue_t    issue_log [EUS][$];
  issue_t    send_log [EUS][$];
  bit        log_issues = 0;
  int        dispatch_count = 0;
  int        passes_checked = 0;
  int        beats_checked = 0;
  int        returns_taken = 0;
  longint    thread_end_cycle [EUS][SLOTS];
  longint    fill_start_cycle = -1;
  int        watch_eu = -1;
  int        watch_address = -1;
  fill_t     watch_fills [$];
  int        free_eu = -1;
  int        free_slot = 0;
  longint    free_gap = 0;
  int        partial_results [EUS] = '{0, 0, 0, 0};

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("ERROR at %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors == 200) begin
      $display("BENCH FAIL after 200 errors");
      $error("run stopped after 200 errors");
      $finish;
    end
  endfunction

  // Clocks
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("clk period %0.3f ns", period_ns);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial forever #5.0 pclk = ~pclk;

  initial forever #2.0 test_clk = ~test_clk;

  // Power-on reset
  // Both resets fall just after time 0, so that the synchronizers' asynchronous resets see an edge
  // before the first clock edge, as at power-up, from any start state.
  initial begin
    #0.1;
    rst_n = 0;
    presetn = 0;
  end

  // Core port monitors and drivers
  bit     alu_waiting [EUS];
  logic [255:0] alu_held_src0 [EUS];
  logic [255:0] alu_held_src1 [EUS];
  logic [13:0]  alu_held_ctrl [EUS];
  bit     send_waiting = 0;
  logic [304:0] send_held;
  bit     send_open = 0;
  int     send_open_eu;
  int     send_open_thread;
  int     reset_edges = 0;
  int     release_edges = 100;
  bit [6:0] ready_seen;
  bit     checks_on = 0;
  bit     unknown_reported = 0;

  function automatic logic [304:0] send_payload();
    return {dp_send_data, dp_send_eu, dp_send_thread, dp_send_desc, dp_send_rreg, dp_send_rlen, dp_send_last};
  endfunction

  function automatic int register_bank(int register);
    return (register % 4 + (register / 4) % 4) % 4;
  endfunction

  // Check one pass taken by an ALU
  function automatic void check_issue(int eu);
    alu_expect_t item;
    int thread;
    thread = alu_ctrl[eu][13:11];
    if (model.alu_queue[eu][thread].size() == 0) begin
      fail($sformatf("EU%0d: unexpected pass, ctrl %h", eu, alu_ctrl[eu]));
      return;
    end
    item = model.alu_queue[eu][thread].pop_front();
    passes_checked++;
    if (alu_ctrl[eu] !== item.ctrl)
      fail($sformatf("EU%0d thread %0d @%0d: ctrl %h, expected %h", eu, thread, item.address,
                     alu_ctrl[eu], item.ctrl));
    for (int k = 0; k < 32; k++) begin
      if (item.known0[k] && alu_src0[eu][k*8 +: 8] !== item.src0[k*8 +: 8]) begin
        fail($sformatf("EU%0d thread %0d @%0d pass %0d: src0 byte %0d is %h, expected %h", eu, thread,
                       item.address, item.ctrl[10:9], k, alu_src0[eu][k*8 +: 8], item.src0[k*8 +: 8]));
        break;
      end
    end
    for (int k = 0; k < 32; k++) begin
      if (item.known1[k] && alu_src1[eu][k*8 +: 8] !== item.src1[k*8 +: 8]) begin
        fail($sformatf("EU%0d thread %0d @%0d pass %0d: src1 byte %0d is %h, expected %h", eu, thread,
                       item.address, item.ctrl[10:9], k, alu_src1[eu][k*8 +: 8], item.src1[k*8 +: 8]));
        break;
      end
    end
    if (item.thread_end) begin
      model.threads_running[eu][thread]--;
      thread_end_cycle[eu][thread] = cycle;
    end

    // Fills that wait for this pass
    if (eu == watch_eu && item.address == watch_address) begin
      foreach (watch_fills[i])
        fill_queue.push_back(watch_fills[i]);
      watch_fills.delete();
      watch_eu = -1;
    end

    // Bank that the next pass of this EU reads, for aligned returns
    next_bank[eu] = (register_bank(item.src0_register) + 1) % 4;
    if (log_issues)
      issue_log[eu].push_back('{cycle, item.address, item.ctrl[10:9], thread, item.sends_before});
  endfunction

  // Check one data-port beat
  function automatic void check_send();
    send_expect_t item;
    int eu;
    int thread;
    eu = dp_send_eu;
    thread = dp_send_thread;
    if (send_open && (eu != send_open_eu || thread != send_open_thread))
      fail($sformatf("beat of EU%0d thread %0d inside a SEND of EU%0d thread %0d", eu, thread,
                     send_open_eu, send_open_thread));
    send_open = !dp_send_last;
    send_open_eu = eu;
    send_open_thread = thread;
    if (model.send_queue[eu][thread].size() == 0) begin
      fail($sformatf("EU%0d thread %0d: unexpected send beat", eu, thread));
      return;
    end
    item = model.send_queue[eu][thread].pop_front();
    beats_checked++;
    if (log_issues)
      send_log[eu].push_back('{cycle, item.address, 0, thread, 0});
    if (dp_send_desc !== item.desc || dp_send_rreg !== item.rreg || dp_send_rlen !== item.rlen
        || dp_send_last !== item.last)
      fail($sformatf("EU%0d thread %0d @%0d: beat desc %h rreg %0d rlen %0d last %b, expected %h %0d %0d %b",
                     eu, thread, item.address, dp_send_desc, dp_send_rreg, dp_send_rlen, dp_send_last,
                     item.desc, item.rreg, item.rlen, item.last));
    for (int k = 0; k < 32; k++) begin
      if (item.known[k] && dp_send_data[k*8 +: 8] !== item.data[k*8 +: 8]) begin
        fail($sformatf("EU%0d thread %0d @%0d: beat byte %0d is %h, expected %h", eu, thread,
                       item.address, k, dp_send_data[k*8 +: 8], item.data[k*8 +: 8]));
        break;
      end
    end
    if (item.thread_end) begin
      model.threads_running[eu][thread]--;
      thread_end_cycle[eu][thread] = cycle;
    end
  endfunction

  function automatic bit [6:0] readies();
    return {fill_ready === 1'b1, dispatch_ready === 1'b1, dp_ret_ready === 1'b1,
            alu_result_ready[0] === 1'b1, alu_result_ready[1] === 1'b1,
            alu_result_ready[2] === 1'b1, alu_result_ready[3] === 1'b1};
  endfunction

  function automatic bit any_valid();
    return dp_send_valid !== 1'b0 || alu_issue_valid[0] !== 1'b0 || alu_issue_valid[1] !== 1'b0
        || alu_issue_valid[2] !== 1'b0 || alu_issue_valid[3] !== 1'b0;
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin

      // Take nothing in reset but a result at the first edge
      // A partition clears alu_result_ready at the first edge in reset, so a result offered there is taken
      // and dropped with the passes in flight.
      if (checks_on && (readies() & (reset_edges == 0 ? 7'h70 : 7'h7f)) != 0)
        fail($sformatf("ready high in reset (fill, dispatch, ret, result3..0 = %b)", readies()));
      if (checks_on && reset_edges > 0 && any_valid())
        fail("valid output high after the first edge in reset");
      reset_edges++;
      release_edges = 0;
      ready_seen = 0;
      send_waiting = 0;
      send_open = 0;
      foreach (alu_waiting[n])
        alu_waiting[n] = 0;
    end else begin
      reset_edges = 0;

      // Readies rise within 6 cycles of the release
      ready_seen |= readies();
      release_edges++;
      if (release_edges == 7 && checks_on && ready_seen != 7'h7f)
        fail($sformatf("readies not up 6 cycles after rst_n (seen %b)", ready_seen));

      // No unknown control output
      if (release_edges > 4 && !unknown_reported && $isunknown({fill_ready, dispatch_ready, dp_ret_ready, dp_send_valid,
          dp_send_last, scan_out, alu_issue_valid[0], alu_issue_valid[1], alu_issue_valid[2],
          alu_issue_valid[3], alu_result_ready[0], alu_result_ready[1], alu_result_ready[2],
          alu_result_ready[3]}))
        fail($sformatf({"control output unknown after reset: fill_ready %b dispatch_ready %b dp_ret_ready %b",
                        " dp_send_valid %b dp_send_last %b scan_out %b issue_valid %b%b%b%b result_ready %b%b%b%b"},
                       fill_ready, dispatch_ready, dp_ret_ready, dp_send_valid, dp_send_last, scan_out,
                       alu_issue_valid[3], alu_issue_valid[2], alu_issue_valid[1], alu_issue_valid[0],
                       alu_result_ready[3], alu_result_ready[2], alu_result_ready[1], alu_result_ready[0]));
      unknown_reported = unknown_reported || errors > 0;

      // Fill
      if (release_edges > 4 && checks_on && fill_ready !== 1'b1)
        fail("fill_ready low outside reset");
      if (fill_valid && fill_ready === 1'b1) begin
        model.imem[fill_addr] = fill_data;
        if (fill_queue[0].start == 2)
          fill_start_cycle = cycle;
        if (fill_queue[0].start > 0)
          dispatch_queue.push_back('{fill_queue[0].eu, fill_queue[0].slot, fill_addr});
        void'(fill_queue.pop_front());
      end

      // Dispatch
      if (dispatch_valid && dispatch_ready === 1'b1) begin
        if (fill_start_cycle >= 0 && cycle != fill_start_cycle + 1)
          fail($sformatf("dispatch taken %0d cycles after the fill of its first word", cycle - fill_start_cycle));
        fill_start_cycle = -1;
        void'(model.run_thread(dispatch_eu, dispatch_thread, dispatch_ip));
        void'(dispatch_queue.pop_front());
        dispatch_count++;
      end

      // ALU issue
      for (int n = 0; n < EUS; n++) begin
        next_bank[n] = (next_bank[n] + 1) % 4;
        if (alu_waiting[n] && (alu_issue_valid[n] !== 1'b1 || alu_src0[n] !== alu_held_src0[n]
            || alu_src1[n] !== alu_held_src1[n] || alu_ctrl[n] !== alu_held_ctrl[n]))
          fail($sformatf("EU%0d: issue valid or payload changed before the transfer", n));
        if (alu_issue_valid[n] === 1'b1 && alu_issue_ready[n])
          check_issue(n);
        if (alu_result_valid[n] && alu_result_ready[n] === 1'b1 && alu_result_be[n] !== '1)
          partial_results[n]++;
        alu_waiting[n] = alu_issue_valid[n] === 1'b1 && !alu_issue_ready[n];
        alu_held_src0[n] = alu_src0[n];
        alu_held_src1[n] = alu_src1[n];
        alu_held_ctrl[n] = alu_ctrl[n];
        read_bank[2*n +: 2] <= 2'(next_bank[n]);
      end

      // Readiness for a dispatch into a slot that has just freed
      if (free_eu >= 0 && thread_end_cycle[free_eu][free_slot] >= 0 && dispatch_ready === 1'b1) begin
        free_gap = cycle - thread_end_cycle[free_eu][free_slot];
        free_eu = -1;
      end

      // Data-port send
      if (send_waiting && (dp_send_valid !== 1'b1 || send_payload() !== send_held))
        fail("send valid or payload changed before the transfer");
      if (dp_send_valid === 1'b1 && dp_send_ready)
        check_send();
      if (dp_ret_valid && dp_ret_ready === 1'b1)
        returns_taken++;
      send_waiting = dp_send_valid === 1'b1 && !dp_send_ready;
      send_held = send_payload();
    end

    // Offer the next fill and dispatch
    if (!fill_valid || fill_ready === 1'b1 && rst_n) begin
      if (fill_queue.size() > 0 && ($urandom % 100) < fill_pct) begin
        fill_valid <= 1;
        fill_addr <= fill_queue[0].address;
        fill_data <= fill_queue[0].data;
      end else begin
        fill_valid <= 0;
      end
    end
    if (!dispatch_valid || dispatch_ready === 1'b1 && rst_n) begin
      if (dispatch_queue.size() > 0 && ($urandom % 100) < dispatch_pct) begin
        dispatch_valid <= 1;
        dispatch_eu <= dispatch_queue[0].eu;
        dispatch_thread <= dispatch_queue[0].slot;
        dispatch_ip <= dispatch_queue[0].ip;
      end else begin
        dispatch_valid <= 0;
      end
    end
  end

  // Check the top's own readies fall with rst_n, before any edge
  always @(negedge rst_n) begin
    model.forget_all();
    #(period_ns * 0.1);
    if (checks_on && readies()[6:4] != 0)
      fail($sformatf("ready still high just after rst_n fell (%b)", readies()));
  end

  // APB master
  // An access that meets a presetn pulse is not abandoned: it keeps sel and enable up and
  // waits for apb_ready. If its setup phase was sampled in reset, at the first or second edge
  // after the release, or presetn fell during it, apb_ready must come at the fourth edge after
  // the release and not before. An access whose setup phase is sampled at the third edge or later
  // ends at the next edge.
  typedef struct {
    bit        write;
    bit [11:0] address;
    bit [31:0] data;
    bit        check;
    bit        slverr;
    longint    drive_edge;
    string     what;
  } apb_request_t;

  apb_request_t apb_requests [$];
  int           apb_state = 0;
  int           apb_wait = 0;
  int           apb_release_edges = 0;
  longint       pclk_edges = 0;
  longint       apb_setup_edge;
  bit           apb_disturbed;
  int           apb_issued = 0;
  int           apb_done = 0;

  always @(posedge pclk) begin
    pclk_edges++;
    if (!presetn) begin
      apb_release_edges = 0;
      if (apb_ready !== 1'b0 && checks_on)
        fail("apb_ready high in APB reset");
    end else begin
      apb_release_edges++;
      if (checks_on && apb_release_edges > 3 && $isunknown({apb_ready, apb_slverr}))
        fail($sformatf("APB control output unknown: apb_ready %b apb_slverr %b", apb_ready, apb_slverr));
    end
    case (apb_state)
      0: if (apb_requests.size() > 0 && pclk_edges >= apb_requests[0].drive_edge) begin
        apb_sel <= 1;
        apb_enable <= 0;
        apb_write <= apb_requests[0].write;
        apb_addr <= apb_requests[0].address;
        apb_wdata <= apb_requests[0].data;
        apb_state = 1;
      end
      1: begin
        apb_setup_edge = pclk_edges;
        apb_disturbed = !presetn || apb_release_edges < 3;
        apb_enable <= 1;
        apb_state = 2;
        apb_wait = 0;
      end
      default: begin
        bit due;
        apb_disturbed |= !presetn;
        due = apb_disturbed ? presetn && apb_release_edges == 4 : pclk_edges == apb_setup_edge + 1;
        if (apb_ready === 1'b1) begin
          if (!due)
            fail($sformatf("%s: apb_ready after %0d wait cycles, %0d edges after the APB release",
                           apb_requests[0].what, apb_wait, apb_release_edges));
          apb_end_access();
        end else begin
          apb_wait++;
          if (due)
            fail($sformatf("%s: apb_ready low %0d edges after the APB release (%0d wait cycles)",
                           apb_requests[0].what, apb_release_edges, apb_wait));
          if (apb_wait > 20) begin
            fail("APB access never ended");
            apb_end_access();
          end
        end
      end
    endcase
  end

  // Close the access and check what it returned
  task automatic apb_end_access();
    apb_request_t request;
    request = apb_requests.pop_front();
    if (request.check && (apb_rdata !== request.data || apb_slverr !== request.slverr))
      fail($sformatf("%s: read %h at %h with slverr %b, expected %h with slverr %b", request.what, apb_rdata,
                     request.address, apb_slverr, request.data, request.slverr));
    if (request.write && apb_slverr !== request.slverr)
      fail($sformatf("%s: slverr %b on write to %h", request.what, apb_slverr, request.address));
    apb_sel <= 0;
    apb_enable <= 0;
    apb_state = 0;
    apb_done++;
  endtask

  always @(negedge presetn) begin
    #0.5;
    if (checks_on && apb_ready !== 1'b0)
      fail("apb_ready still high just after presetn fell");
  end

  // Queue an access without waiting for it
  function automatic void apb_post(bit write, bit [11:0] address, bit [31:0] data, bit check, bit slverr,
                                   string what, longint drive_edge = 0);
    apb_requests.push_back('{write, address, data, check, slverr, drive_edge, what});
    apb_issued++;
  endfunction

  task automatic apb_wait_all();
    wait (apb_done == apb_issued);
  endtask

  task automatic apb_check(input bit [11:0] address, input bit [31:0] expected, input string what);
    apb_post(0, address, expected, 1, 0, what);
    apb_wait_all();
  endtask

  task automatic apb_write_word(input bit [11:0] address, input bit [31:0] data);
    apb_post(1, address, data, 0, 0, $sformatf("write %h", address));
    apb_wait_all();
  endtask

  // Queue a program for fill at an address
  task automatic load(int address, bit [127:0] words [$]);
    foreach (words[i])
      fill_queue.push_back('{(address + i) % IMEM_WORDS, words[i], 0, 0, 0});
    while (fill_queue.size() > 0)
      @(posedge clk);
  endtask

  task automatic dispatch(int eu, int slot, int ip);
    dispatch_queue.push_back('{eu, slot, ip});
  endtask

  // Wait until every expected item has been seen and the ports are quiet
  // The idle monitor below does the counting, so each caller is only a few lines long.
  int idle_limit = 0;
  bit idle_wanted = 0;

  task automatic wait_idle(int limit = 20000);
    idle_limit = limit;
    idle_wanted = 1;
    wait (!idle_wanted);
  endtask

  int idle_quiet = 0;
  int idle_waited = 0;

  always @(posedge clk) begin
    if (!idle_wanted) begin
      idle_quiet = 0;
      idle_waited = 0;
    end else begin
      idle_waited++;
      if (model.idle() && fill_queue.size() == 0 && dispatch_queue.size() == 0 && dp_outstanding == 0
          && alu_in_flight[0] + alu_in_flight[1] + alu_in_flight[2] + alu_in_flight[3] == 0)
        idle_quiet++;
      else
        idle_quiet = 0;
      if (idle_quiet >= 40)
        idle_wanted = 0;
      if (idle_waited > idle_limit)
        report_not_idle();
    end
  end

  task automatic report_not_idle();
    fail($sformatf("not idle after %0d cycles: passes due %0d %0d %0d %0d, dispatches %0d, returns %0d",
                   idle_limit, model.pending(0), model.pending(1), model.pending(2), model.pending(3),
                   dispatch_queue.size(), dp_outstanding));
    $display("  ports: dp_ret valid %b ready %b, dp_send valid %b ready %b, issue valid %b%b%b%b, fill_ready %b, dispatch_ready %b",
             dp_ret_valid, dp_ret_ready, dp_send_valid, dp_send_ready, alu_issue_valid[3], alu_issue_valid[2],
             alu_issue_valid[1], alu_issue_valid[0], fill_ready, dispatch_ready);
    for (int eu = 0; eu < EUS; eu++)
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (model.alu_queue[eu][slot].size() > 0)
          $display("  EU%0d thread %0d: %0d passes due, next from @%0d", eu, slot,
                   model.alu_queue[eu][slot].size(), model.alu_queue[eu][slot][0].address);
        if (model.send_queue[eu][slot].size() > 0)
          $display("  EU%0d thread %0d: %0d beats due, next from @%0d", eu, slot,
                   model.send_queue[eu][slot].size(), model.send_queue[eu][slot][0].address);
      end
    finish();
  endtask

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Core reset between clock edges
  task automatic core_reset(int length);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 0;
    repeat (length) @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1;
  endtask

  task automatic finish();
    $display("%0d passes, %0d send beats and %0d returns checked over %0d cycles, %0d threads",
             passes_checked, beats_checked, returns_taken, cycle, dispatch_count);
    $display("errors: %0d", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  endtask

  // Register loads and dumps
  localparam int LOAD_IP = 448;
  localparam int DUMP_IP = 464;

  task automatic load_and_dump_programs(bit partial);
    bit [127:0] words [$];
    isa::add_load_program(words, partial);
    load(LOAD_IP, words);
    words.delete();
    isa::add_dump_program(words, 0, 8);
    load(DUMP_IP, words);
  endtask

  task automatic run_on_slots(int ip, int slots, int eus = 4);
    for (int slot = 0; slot < slots; slot++)
      for (int eu = 0; eu < eus; eu++)
        dispatch(eu, slot, ip);
    wait_idle();
  endtask

  // Random threads on free slots, then dumps
  task automatic random_traffic(int programs, int threads, int span, int send_pct, int illegal_pct,
                                int slots = 4);
    bit [127:0] words [$];
    int starts [$];
    int address;
    address = 0;
    for (int p = 0; p < programs; p++) begin
      words.delete();
      isa::add_random_program(words, 8 + $urandom % 20, span, send_pct, illegal_pct);
      starts.push_back(address);
      load(address, words);
      address += words.size();
    end
    for (int t = 0; t < threads; t++) begin
      int eu;
      int slot;
      bit found;
      found = 0;
      while (!found) begin
        eu = $urandom % EUS;
        slot = $urandom % slots;
        found = model.slot_idle(eu, slot) && !queued_for(eu, slot);
        if (!found)
          @(posedge clk);
      end
      dispatch(eu, slot, starts[$urandom % programs]);
      cycles($urandom % 8);
    end
    wait_idle();
  endtask

  function automatic bit queued_for(int eu, int slot);
    foreach (dispatch_queue[i])
      if (dispatch_queue[i].eu == eu && dispatch_queue[i].slot == slot)
        return 1;
    return 0;
  endfunction

  // Expect ERROR, then clear it
  task automatic check_error(bit [7:0] expected);
    repeat (6) @(posedge pclk);
    apb_check(12'h00c, {24'd0, expected}, "ERROR");
    apb_write_word(12'h00c, 32'hff);
    repeat (6) @(posedge pclk);
    apb_check(12'h00c, 0, "ERROR after clear");
  endtask

  task automatic check_status(bit [31:0] expected);
    repeat (6) @(posedge pclk);
    apb_check(12'h008, expected, "STATUS");
  endtask

  // Runs
  task automatic test_random(bit heavy);
    load_and_dump_programs(1);
    alu_latency_min = 1;
    alu_latency_max = 8;
    alu_ready_pct = '{70, 50, 90, 100};
    alu_result_pct = 70;
    alu_partial_pct = 25;
    model.partial_pct = 25;
    send_ready_pct = 60;
    ret_pct = 70;
    ret_shuffle = 1;
    ret_delay_min = 2;
    ret_delay_max = 30;
    fill_pct = 70;
    dispatch_pct = 60;
    $display("load registers");
    run_on_slots(LOAD_IP, 4);
    $display("random threads");
    random_traffic(8, heavy ? 16 : 40, heavy ? 12 : 32, 15, 0);
    $display("dump registers");
    run_on_slots(DUMP_IP, 4);
    check_error(0);
    check_status(0);
  endtask

  // Sustained conflict-free SIMD32 dword code with SENDs and returns
  //
  // Each EU runs four threads of one program, which fetch and the queue interleave two instructions
  // at a time. Pass p of a work instruction reads src0 in bank p and src1 in bank p + 2 and writes
  // bank p + 2, and the four payload passes of a SEND read banks 0 to 3, so the read banks turn by
  // one every cycle whichever thread issues. By the stage timing of the specification a pass reads
  // three cycles before the ALU takes it and is written two cycles after the ALU returns it, so with
  // a two-cycle ALU a write lands seven passes after its own read, in a cycle that reads banks p + 3
  // and p + 1. A register is read seven instructions of its thread after its write at the soonest,
  // and every response is back before the thread's next SEND, so there is no hazard. Thread t starts
  // 2t instructions into the program, so the EU meets one SEND in every eight instructions, and the
  // EUs start eight cycles apart, so their SENDs take turns at the send port. The figure is the
  // lowest partition's passes per cycle over one window inside the run.
  //
  // The run is made twice. In the first the data port offers a return beat only when the cycle of
  // its write leaves its bank free of reads and of the ALU write (pass_rate_pct). In the second it
  // returns beats at its own timing (pass_rate_returns_pct), so a due return write can take a bank
  // from the issuing pass, which then waits a cycle.
  localparam int WORK_IP = 16;
  localparam int WORK_LENGTH = 160;
  localparam int WORK_THREADS = 4;
  localparam int WORK_DUMP_IP = 496;
  localparam int WORK_LATENCY = 2;
  localparam int WORK_RETURN_PHASE = 0;
  localparam int WORK_WINDOW = 1500;

  task automatic test_workload();
    bit [127:0] words [$];
    int source0 [4];
    int source1 [8];
    source0 = '{0, 16, 32, 48};
    source1 = '{8, 24, 40, 56, 72, 88, 104, 120};

    // Load, work and dump programs
    foreach (source0[g])
      words.push_back(isa::send(127, 1, source0[g], 4, {2'b00, 30'($urandom)}));
    foreach (source1[g])
      words.push_back(isa::send(127, 1, source1[g], 4, {2'b00, 30'($urandom)}));
    words.push_back(isa::send(127, 1, 0, 0, 32'h1, 1));
    load(0, words);
    words.delete();
    for (int i = 0; i < WORK_LENGTH; i++) begin
      if (i == WORK_LENGTH - 1)
        words.push_back(isa::send(source0[(i / 8) % 4], 4, 0, 0, 32'h00e0_0000 + i, 1));
      else if (i % 8 == 7)
        words.push_back(isa::send(source0[(i / 8) % 4], 4, 64 + 4 * ((i / 8) % 2), 2, {2'b00, 30'($urandom)}));
      else
        words.push_back(isa::alu(1 + i % 4, 2, 1, source1[i % 8], isa::rows(source0[i % 4], 1),
                                 isa::rows(source1[(i + 1) % 8], 1)));
    end
    load(WORK_IP, words);
    words.delete();
    foreach (source0[g])
      words.push_back(isa::send(source0[g], 4, 0, 0, 32'h00d0_0000 + g, 0));
    foreach (source1[g])
      words.push_back(isa::send(source1[g], 4, 0, 0, 32'h00d1_0000 + g, g == 7));
    load(WORK_DUMP_IP, words);
    $display("load registers");
    run_on_slots(0, WORK_THREADS);

    alu_latency_min = WORK_LATENCY;
    alu_latency_max = WORK_LATENCY;
    ret_delay_min = 4;
    ret_delay_max = 8;
    ret_align_phase = WORK_RETURN_PHASE;
    $display("sustained run, returns in free banks");
    sustained_run("pass_rate_pct", 1);
    $display("sustained run, returns at the data port's timing");
    sustained_run("pass_rate_returns_pct", 0);

    $display("dump registers");
    run_on_slots(WORK_DUMP_IP, WORK_THREADS);
    check_error(0);
    check_status(0);
  endtask

  // Run the work threads on every EU and print the lowest EU's passes per cycle
  task automatic sustained_run(string figure, bit aligned);
    longint window_start;
    longint window_end;
    real lowest;
    string line;
    foreach (issue_log[eu])
      issue_log[eu].delete();
    ret_align = aligned;
    log_issues = 1;
    for (int eu = 0; eu < EUS; eu++) begin
      for (int slot = 0; slot < WORK_THREADS; slot++)
        dispatch(eu, slot, WORK_IP + 2 * slot);
      cycles(8);
    end

    // Measure inside the run
    cycles(120);
    window_start = cycle;
    cycles(WORK_WINDOW);
    window_end = cycle;
    wait_idle();
    log_issues = 0;
    ret_align = 0;

    // Count payload passes in the cycles after their thread's previous ALU pass
    // A SEND is the second instruction of its fetch pair, so it issues right behind that pass.
    lowest = 10;
    line = "passes per cycle:";
    for (int eu = 0; eu < EUS; eu++) begin
      int passes;
      real rate;
      longint previous [SLOTS];
      passes = 0;
      foreach (previous[t])
        previous[t] = -1;
      for (int i = 0; i < issue_log[eu].size(); i++) begin
        longint at;
        int thread;
        at = issue_log[eu][i].cycle;
        thread = issue_log[eu][i].thread;
        if (at >= window_start && at < window_end)
          passes++;
        for (int j = 1; j <= issue_log[eu][i].sends_before; j++) begin
          longint payload;
          payload = previous[thread] >= 0 ? previous[thread] + j : at - j;
          if (payload >= window_start && payload < window_end)
            passes++;
        end
        previous[thread] = at;
      end
      rate = real'(passes) / real'(window_end - window_start);
      line = {line, $sformatf(" %0.3f", rate)};
      if (rate < lowest)
        lowest = rate;
    end
    $display("%s over %0d cycles", line, window_end - window_start);
    $display("FIGURE %s %0.1f", figure, 100.0 * lowest);
    if (lowest < 0.5)
      fail($sformatf("%s: sustained pass rate below half a pass per cycle", figure));
  endtask

  // Random threads on some slots, without waiting for them
  task automatic start_random_threads(int count, int span);
    bit [127:0] words [$];
    int starts [$];
    int address;
    address = 0;
    for (int p = 0; p < 6; p++) begin
      words.delete();
      isa::add_random_program(words, 8 + $urandom % 20, span, 20, 0);
      starts.push_back(address);
      load(address, words);
      address += words.size();
    end
    for (int t = 0; t < count; t++)
      dispatch(t % EUS, (t / EUS) % 4, starts[$urandom % 6]);
  endtask

  // rst_n alone in mid-traffic
  task automatic test_reset_core();
    bit [127:0] words [$];
    load_and_dump_programs(0);
    run_on_slots(LOAD_IP, 4);
    alu_latency_min = 8;
    alu_latency_max = 8;
    ret_delay_min = 40;
    ret_delay_max = 60;
    send_ready_pct = 80;
    start_random_threads(16, 32);
    cycles(120);
    $display("core reset with passes, results and responses in flight (%0d %0d %0d %0d due, %0d returns)",
             model.pending(0), model.pending(1), model.pending(2), model.pending(3), dp_outstanding);
    if (dp_outstanding == 0 || alu_in_flight[0] + alu_in_flight[1] + alu_in_flight[2] + alu_in_flight[3] == 0)
      fail("reset run: nothing in flight at the reset");

    // Hold a fill and a dispatch across the reset, and start a thread at the filled word
    words.push_back(isa::alu(1, 2, 1, 40, isa::rows(0, 1), isa::rows(8, 1), 1));
    fill_queue.push_back('{300, words[0], 1, 0, 0});
    dispatch(2, 1, LOAD_IP);
    fork
      core_reset(80);
      begin
        #40;
        apb_check(12'h008, 0, "STATUS in core reset");
      end
    join

    // Unmatched beat offered as the reset ends
    u_data_port.inject(3, 6, 9, '1, '1);
    cycles(1);
    alu_latency_min = 1;
    alu_latency_max = 8;
    ret_delay_min = 2;
    ret_delay_max = 20;
    wait_idle();
    $display("threads after the reset");
    run_on_slots(LOAD_IP, 4);
    random_traffic(4, 16, 32, 15, 0);
    run_on_slots(DUMP_IP, 4);
    check_error(8'h80);
    check_status(0);
  endtask

  // Pull presetn low 3 ns after edge fall_edge of pclk, over low_edges edges
  task automatic apb_reset(longint fall_edge, int low_edges);
    wait (pclk_edges == fall_edge);
    #3.0;
    presetn = 0;
    repeat (low_edges) @(posedge pclk);
    #3.0;
    presetn = 1;
  endtask

  // presetn alone in mid-traffic
  task automatic test_reset_apb();
    bit [127:0] words [$];
    longint base;
    load_and_dump_programs(0);
    run_on_slots(LOAD_IP, 4);

    // Disable EU3 and set an error bit
    apb_write_word(12'h004, 32'h7);
    apb_check(12'h004, 32'h7, "CTRL");
    words.push_back(isa::alu(1, 0, 1, 40, isa::rows(0, 1), isa::rows(1, 1)));
    words.push_back(isa::alu(0, 0, 1, 41, isa::rows(0, 1), isa::rows(1, 1), 1));
    load(400, words);
    dispatch(0, 4, 400);
    dispatch(3, 5, 400);
    cycles(60);
    check_status(32'h2000_0000);
    start_random_threads(12, 32);
    cycles(40);

    apb_check(12'h00c, 32'h1, "ERROR before the APB reset");

    // Write in its access phase as presetn falls
    $display("APB reset during a write");
    @(posedge pclk);
    #1.0;
    base = pclk_edges;
    apb_post(1, 12'h004, 32'h5, 0, 0, "CTRL write across the APB reset", base + 1);
    apb_reset(base + 2, 5);
    apb_wait_all();
    apb_check(12'h004, 32'h5, "CTRL after a write across the APB reset");

    // Setup phase at the first edge after the release
    $display("APB access at the first edge after the release");
    @(posedge pclk);
    #1.0;
    base = pclk_edges;
    apb_post(0, 12'h00c, 0, 1, 0, "ERROR read at the first edge after the APB release", base + 5);
    apb_reset(base + 1, 4);
    apb_wait_all();

    // Setup phase at the second edge
    $display("APB access at the second edge after the release");
    apb_write_word(12'h004, 32'h3);
    @(posedge pclk);
    #1.0;
    base = pclk_edges;
    apb_post(0, 12'h004, 32'hf, 1, 0, "CTRL read at the second edge after the APB release", base + 6);
    apb_reset(base + 1, 4);
    apb_wait_all();

    // Setup phase at the third edge takes two cycles, and so does the next access
    $display("APB access at the third edge after the release");
    @(posedge pclk);
    #1.0;
    base = pclk_edges;
    apb_post(1, 12'h004, 32'h6, 0, 0, "CTRL write at the third edge after the APB release", base + 7);
    apb_post(0, 12'h004, 32'h6, 1, 0, "CTRL read after a write at the third edge");
    apb_post(0, 12'h000, 32'h5351_0001, 1, 0, "ID after the APB reset");
    apb_post(1, 12'h004, 32'hf, 0, 0, "CTRL write after the APB reset");
    apb_reset(base + 1, 4);
    apb_wait_all();
    apb_check(12'h00c, 0, "ERROR after APB reset");
    wait_idle();
    run_on_slots(DUMP_IP, 4);
    check_error(0);
    check_status(0);
  endtask

  // Raise one ERROR event, an illegal EOT for bits 3 to 0 and an unmatched beat for bits 7 to 4
  localparam int ILLEGAL_IP = 170;

  task automatic error_event(int bit_index, int register);
    if (bit_index < 4)
      dispatch(bit_index, 6, ILLEGAL_IP);
    else
      u_data_port.inject(bit_index - 4, 5, register, '1, '1);
  endtask

  // Illegal instructions, unmatched returns and the APB map
  task automatic test_errors();
    bit [127:0] words [$];
    load_and_dump_programs(0);
    run_on_slots(LOAD_IP, 4);

    // Register map
    apb_check(12'h000, 32'h5351_0001, "ID");
    apb_check(12'h003, 32'h5351_0001, "ID at a byte address");
    apb_check(12'h004, 32'hf, "CTRL");
    apb_write_word(12'h004, 32'hffff_fff5);
    apb_check(12'h004, 32'h5, "CTRL written");
    apb_write_word(12'h004, 32'hf);
    apb_post(0, 12'h010, 0, 1, 1, "unmapped read");
    apb_post(1, 12'hffc, 32'hffff_ffff, 0, 1, "unmapped write");
    apb_wait_all();
    apb_write_word(12'h000, 32'h0);
    apb_check(12'h000, 32'h5351_0001, "ID after write");

    // EU0: codes, ending on an illegal EOT
    words.push_back(isa::alu(1, 0, 1, 20, isa::rows(0, 1), isa::rows(1, 1)));
    words.push_back(isa::alu(0, 0, 1, 21, isa::rows(0, 1), isa::rows(1, 1)));
    words.push_back(isa::alu(8'h81, 0, 1, 21, isa::rows(0, 1), isa::rows(1, 1)));
    words.push_back(isa::alu(1, 3, 1, 21, isa::rows(0, 1), isa::rows(1, 1)));
    words.push_back(isa::alu(1, 0, 1, 21, isa::rows(0, 1), isa::rows(1, 1), 0, 0, 0));
    words.push_back(isa::alu(2, 0, 1, 22, isa::rows(2, 1), isa::rows(3, 1)));
    words.push_back(isa::alu(8'hff, 0, 1, 23, isa::rows(0, 1), isa::rows(1, 1), 1));
    words.push_back(isa::alu(1, 0, 1, 24, isa::rows(0, 1), isa::rows(1, 1), 1));
    load(100, words);

    // EU1: width, stride and alignment, and a SEND with eot and rlen
    words.delete();
    words.push_back(isa::alu(1, 0, 1, 20, isa::region(0, 0, 1, 5, 4), isa::rows(1, 1)));
    words.push_back(isa::alu(1, 0, 1, 20, isa::region(0, 0, 1, 3, 7), isa::rows(1, 1)));
    words.push_back(isa::alu(1, 0, 1, 20, isa::region(0, 2, 1, 3, 4), isa::rows(1, 1)));
    words.push_back(isa::alu(1, 0, 1, 20, isa::rows(0, 1), isa::rows(1, 1), 0, 6));
    words.push_back(isa::alu(1, 0, 0, 20, isa::region(0, 1, 1, 3, 4), isa::rows(1, 0)));
    words.push_back(isa::alu(3, 1, 1, 22, isa::rows(4, 1), isa::rows(4, 1)));
    words.push_back(isa::send(0, 1, 24, 2, 32'h5, 1));
    words.push_back(isa::alu(1, 0, 1, 25, isa::rows(0, 1), isa::rows(1, 1), 1));
    load(110, words);

    // EU2: three registers, registers apart, past the end
    words.delete();
    words.push_back(isa::alu(1, 0, 1, 20, isa::region(0, 16, 2, 3, 0), isa::rows(1, 1)));
    words.push_back(isa::alu(1, 0, 1, 20, isa::region(0, 0, 1, 2, 5), isa::rows(1, 1)));
    words.push_back(isa::alu(1, 1, 1, 20, isa::rows(127, 1), isa::rows(1, 1)));
    words.push_back(isa::alu(1, 1, 1, 127, isa::rows(0, 1), isa::rows(1, 1)));
    words.push_back(isa::alu(1, 0, 1, 20, isa::rows(0, 1), isa::rows(1, 1), 0, 0, 3));
    words.push_back(isa::alu(1, 1, 0, 20, isa::region(0, 0, 1, 4, 5), isa::rows(1, 0), 0, 0, 3));
    words.push_back(isa::alu(2, 2, 0, 24, isa::rows(6, 0), isa::rows(8, 0), 1));
    load(120, words);

    // EU3: SEND lengths and ranges
    words.delete();
    words.push_back(isa::send(0, 0, 20, 1, 32'h7));
    words.push_back(isa::send(0, 5, 20, 1, 32'h7));
    words.push_back(isa::send(0, 1, 20, 5, 32'h7));
    words.push_back(isa::send(126, 4, 20, 1, 32'h7));
    words.push_back(isa::send(0, 1, 126, 3, 32'h7));
    words.push_back(isa::send(0, 2, 20, 1, 32'h0000_0042));
    words.push_back(isa::alu(1, 2, 1, 24, isa::rows(20, 1), isa::rows(0, 1), 1));
    load(130, words);
    $display("illegal instructions");
    dispatch(0, 0, 100);
    dispatch(1, 0, 110);
    dispatch(2, 0, 120);
    dispatch(3, 0, 130);
    wait_idle();
    repeat (6) @(posedge pclk);
    apb_check(12'h00c, 32'h0f, "ERROR after illegal instructions");

    // Ones written to clear bits and zeros to set bits change nothing, a one clears its bit
    apb_write_word(12'h00c, 32'hffff_fff0);
    apb_check(12'h00c, 32'h0f, "ERROR after ones to its clear bits");
    apb_write_word(12'h00c, 32'h1);
    repeat (6) @(posedge pclk);
    apb_check(12'h00c, 32'h0e, "ERROR after clearing bit 0");

    // The slots that ended on illegal EOTs start again
    dispatch(0, 0, 107);
    dispatch(1, 0, 117);
    wait_idle();
    check_error(8'h0e);

    // Unmatched returns
    $display("unmatched returns");
    words.delete();
    words.push_back(isa::send(0, 1, 20, 2, 32'h4000_0011));
    for (int i = 0; i < 6; i++)
      words.push_back(isa::alu(1, 2, 1, 40 + 4 * (i % 2), isa::rows(0, 1), isa::rows(4, 1)));
    words.push_back(isa::alu(1, 0, 1, 30, isa::rows(8, 1), isa::rows(9, 1), 1));
    load(140, words);
    words.delete();
    words.push_back(isa::send(1, 1, 21, 1, 32'h0000_0022));
    words.push_back(isa::alu(2, 2, 1, 40, isa::rows(0, 1), isa::rows(8, 1)));
    words.push_back(isa::alu(2, 2, 1, 44, isa::rows(22, 1), isa::rows(8, 1), 1));
    load(150, words);
    u_data_port.inject(2, 5, 3, '1, '0);
    u_data_port.inject(1, 3, 21, 32'h0000_00ff, '1);
    dispatch(3, 1, 140);
    ret_delay_min = 60;
    ret_delay_max = 60;
    dispatch(0, 2, 150);
    cycles(30);
    u_data_port.inject(0, 2, 22, '1, '1);
    wait_idle();
    ret_delay_min = 4;
    ret_delay_max = 12;
    repeat (6) @(posedge pclk);
    apb_check(12'h00c, 32'hf0, "ERROR after unmatched returns");

    // Unmatched partial beats among partial returns that are being merged
    $display("unmatched partial beats");
    words.delete();
    isa::add_load_program(words, 1);
    load(160, words);
    for (int eu = 0; eu < EUS; eu++)
      dispatch(eu, 3, 160);
    for (int k = 0; k < 60; k++)
      u_data_port.inject(k % EUS, 5, 40 + k % 8, 32'h0000_0ff0 << (k % 4), '1, 2 * k + k % 3);
    wait_idle();

    // Two events of one bit with a clear between them
    // The second event comes after the clear, so the bit must end set however late the first
    // event arrives. Some clears meet the first event in the same pclk cycle.
    $display("error events in quick succession");
    words.delete();
    words.push_back(isa::alu(0, 0, 1, 24, isa::rows(0, 1), isa::rows(1, 1), 1));
    load(ILLEGAL_IP, words);
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      bit [7:0] expected;
      expected = 8'hf0 | (8'h1 << bit_index);
      for (int trial = 0; trial < 3; trial++) begin
        error_event(bit_index, 40);
        cycles(1 + 9 * trial);
        apb_write_word(12'h00c, 32'h1 << bit_index);
        error_event(bit_index, 41);
        repeat (10) @(posedge pclk);
        apb_check(12'h00c, expected, $sformatf("ERROR after a bit %0d event that followed its clear", bit_index));
      end
      apb_write_word(12'h00c, expected & 8'h0f);
    end
    for (int eu = 0; eu < EUS; eu++)
      for (int slot = 0; slot < 4; slot++)
        dispatch(eu, slot, DUMP_IP);
    wait_idle();
    check_error(8'hf0);

    // Clear the first of two close unmatched beats
    $display("clear between two close unmatched beats");
    for (int eu = 0; eu < EUS; eu++)
      clear_between_events(eu);
    check_status(0);
  endtask

  // Clear an UNMATCHED bit between the first of two events and the second, which waits for the handshake
  // Beats to r40 and r41 are taken in consecutive cycles. The first event enters the crossing at the third
  // clk edge after its beat and is in ERROR by the third pclk edge after that. The waiting event's request
  // cannot pass its synchronizer before the first has crossed there and back twice, so it cannot be in
  // ERROR before the seventh. The clear lands at the fifth edge, so the bit must show again.
  task automatic clear_between_events(int eu);
    int bit_index;
    bit_index = 4 + eu;
    u_data_port.inject(eu, 5, 40, '1, '1);
    u_data_port.inject(eu, 5, 41, '1, '1);
    do
      @(posedge clk);
    while (!(dp_ret_valid && dp_ret_ready === 1'b1 && dp_ret_eu == eu && dp_ret_reg == 40));
    cycles(3);
    apb_post(1, 12'h00c, 32'h1 << bit_index, 0, 0, $sformatf("ERROR clear after the first EU%0d event", eu),
             pclk_edges + 3);
    apb_wait_all();
    repeat (20) @(posedge pclk);
    apb_check(12'h00c, 32'h1 << bit_index, $sformatf("ERROR after a clear between two unmatched beats of EU%0d", eu));
    apb_write_word(12'h00c, 32'hff);
    repeat (6) @(posedge pclk);
    apb_check(12'h00c, 0, "ERROR after clear");
  endtask

  // Check the cycles between the passes of one instruction
  task automatic check_gaps(int eu, int address, int gap, string what);
    longint last;
    int seen;
    last = -1;
    seen = 0;
    for (int i = 0; i < issue_log[eu].size(); i++) begin
      if (issue_log[eu][i].address != address)
        continue;
      if (last >= 0 && issue_log[eu][i].cycle - last != gap)
        fail($sformatf("EU%0d %s @%0d: pass %0d issued %0d cycles after the one before, expected %0d", eu, what,
                       address, issue_log[eu][i].pass, issue_log[eu][i].cycle - last, gap));
      last = issue_log[eu][i].cycle;
      seen++;
    end
    if (seen != 4)
      fail($sformatf("EU%0d %s: %0d passes seen", eu, what, seen));
  endtask

  // Bank conflicts, dependences and overlapping regions
  localparam int BOUNDARY_ROUNDS = 8;

  task automatic test_banks();
    bit [127:0] words [$];
    int address;
    load_and_dump_programs(0);
    run_on_slots(LOAD_IP, 1);

    // Same-bank sources and offsets 4, 8, 12, then crossing pairs
    words.push_back(isa::alu(1, 2, 1, 32, isa::rows(0, 1), isa::rows(16, 1)));
    words.push_back(isa::alu(2, 2, 1, 36, isa::rows(0, 1), isa::rows(4, 1)));
    words.push_back(isa::alu(1, 2, 1, 40, isa::rows(0, 1), isa::rows(8, 1)));
    words.push_back(isa::alu(4, 2, 1, 44, isa::rows(0, 1), isa::rows(12, 1)));
    words.push_back(isa::alu(1, 2, 1, 48, isa::region(0, 0, 2, 3, 5), isa::region(16, 0, 2, 3, 5)));

    // Source 1 across a register boundary, with all three registers of each pass in different banks
    words.push_back(isa::alu(2, 2, 1, 24, isa::rows(0, 1), isa::region(4, 16, 1, 3, 4)));

    // Destinations across a register boundary, each drained by a read of its five registers
    // Each pass leaves a two-register write in the in-flight table as the next pass of its instruction
    // issues. A round is six passes, so over eight rounds such writes pass through every entry.
    for (int round = 0; round < BOUNDARY_ROUNDS; round++) begin
      words.push_back(isa::alu(1 + round % 3, 2, 1, 40, isa::rows(0, 1), isa::rows(8, 1), 0, 16));
      words.push_back(isa::alu(2, 1, 1, 56, isa::region(40, 16, 1, 3, 4), isa::region(42, 16, 1, 3, 4)));
    end

    // Overlapping source and destination, both directions
    words.push_back(isa::alu(3, 2, 1, 21, isa::rows(20, 1), isa::rows(20, 1)));
    words.push_back(isa::alu(3, 2, 1, 26, isa::rows(27, 1), isa::rows(27, 1)));

    // Dependences at distances 1 to 8
    for (int distance = 1; distance <= 8; distance++) begin
      words.push_back(isa::alu(1 + distance % 3, distance % 2 ? 0 : 2, 1, 56, isa::rows(distance, 1), isa::rows(2, 1)));
      for (int filler = 1; filler < distance; filler++)
        words.push_back(isa::alu(2, 0, 1, 60 + filler % 4, isa::rows(filler, 1), isa::rows(3, 1)));
      words.push_back(isa::alu(1, 0, 1, 52 + distance % 4, isa::rows(56 + distance % 2, 1), isa::rows(5, 1)));
    end

    // Regions across a register boundary that meet a write in flight, from below and from above
    // Each round is three passes, so over 17 rounds the write takes every entry of the in-flight
    // table, and each write to a register differs from the one before it.
    for (int round = 0; round < 17; round++) begin
      words.push_back(isa::alu(1 + round % 3, 0, 1, 65 + 3 * (round % 8), isa::rows(8 + round, 1),
                               isa::rows(2, 1)));
      words.push_back(isa::alu(3, 0, 1, 52 + round % 4, isa::region(64 + 3 * (round % 8), 16, 1, 3, 4),
                               isa::rows(5, 1)));
      words.push_back(isa::alu(2, 0, 1, 60 + round % 4, isa::rows(round % 8, 1), isa::rows(3, 1)));
    end
    for (int round = 0; round < 17; round++) begin
      words.push_back(isa::alu(1 + round % 3, 0, 1, 96 + 3 * (round % 8), isa::rows(12 + round % 16, 1),
                               isa::rows(2, 1), 0, 16));
      words.push_back(isa::alu(2, 0, 1, 52 + round % 4, isa::rows(97 + 3 * (round % 8), 1), isa::rows(5, 1)));
      words.push_back(isa::alu(2, 0, 1, 60 + round % 4, isa::rows(round % 8, 1), isa::rows(3, 1)));
    end
    words.push_back(isa::alu(2, 1, 0, 47, isa::rows(56, 0), isa::rows(52, 0), 1));
    load(0, words);
    address = words.size();
    words.delete();
    isa::add_dump_program(words, 20, 11);
    load(address, words);
    log_issues = 1;
    for (int eu = 0; eu < EUS; eu++)
      dispatch(eu, 0, 0);
    wait_idle();
    log_issues = 0;
    for (int eu = 0; eu < EUS; eu++) begin
      check_gaps(eu, 0, 2, "same-bank sources");
      check_gaps(eu, 1, 1, "sources 4 apart");
      check_gaps(eu, 2, 1, "sources 8 apart");
      check_gaps(eu, 3, 1, "sources 12 apart");
      check_gaps(eu, 4, 2, "two same-bank pairs");
      check_gaps(eu, 5, 1, "source 1 across a register boundary");
      for (int round = 0; round < BOUNDARY_ROUNDS; round++)
        check_gaps(eu, 6 + 2 * round, 1, "destination across a register boundary");
    end

    // A SEND behind a write to its response range that a slow ALU holds back
    // The SEND waits for the write, so its response lands last and the next pass reads it. Each
    // round is three ALU passes, so the write takes every entry of the in-flight table.
    $display("slow ALU results");
    words.delete();
    for (int round = 0; round < 16; round++) begin
      words.push_back(isa::alu(1, 0, 1, 80, isa::rows(round % 8, 1), isa::rows(1, 1)));
      words.push_back(isa::send(2, 2, 80, 1, 32'h0000_0031 + round));
      words.push_back(isa::alu(3, 0, 1, 84, isa::rows(80, 1), isa::rows(1, 1)));
      words.push_back(isa::alu(2, 0, 1, 88, isa::rows(3, 1), isa::rows(4, 1), round == 15));
    end
    load(address + 11, words);
    alu_latency_min = 30;
    alu_latency_max = 30;
    for (int eu = 0; eu < EUS; eu++)
      dispatch(eu, 0, address + 11);
    wait_idle();

    // A SEND held for an earlier response next to a write elsewhere that a slow ALU holds back
    // Its response range is free, so it goes once the earlier response is in, long before the
    // write, and the pass after it issues before the ALU returns the write.
    words.delete();
    for (int round = 0; round < 16; round++) begin
      words.push_back(isa::send(8, 1, 110, 1, 32'h0000_0051 + round));
      words.push_back(isa::alu(2, 0, 1, 90, isa::rows(4, 1), isa::rows(5, 1), 0, 16));
      words.push_back(isa::send(6, 1, 100, 1, 32'h0000_0071 + round));
      words.push_back(isa::alu(1, 0, 1, 104, isa::rows(6, 1), isa::rows(7, 1)));
      words.push_back(isa::alu(1, 0, 1, 108, isa::rows(110, 1), isa::rows(100, 1), round == 15));
    end
    load(address + 75, words);
    alu_latency_min = 120;
    alu_latency_max = 120;
    ret_delay_min = 30;
    ret_delay_max = 30;
    log_issues = 1;
    for (int eu = 0; eu < EUS; eu++)
      dispatch(eu, 0, address + 75);
    wait_idle();
    log_issues = 0;
    alu_latency_min = 2;
    alu_latency_max = 2;
    ret_delay_min = 4;
    ret_delay_max = 12;
    for (int eu = 0; eu < EUS; eu++)
      check_not_held(eu, address + 75, 120);

    // A SEND held for an earlier response while other slots' slow writes to its register numbers are in flight
    // Registers belong to their slot, so the second SEND leaves as soon as the first response is in. Slots 1
    // to 4 write r100 to r103 in sixteen passes, which fill the in-flight table, before slot 0 starts.
    $display("slow writes of other slots in a response range");
    words.delete();
    words.push_back(isa::alu(1, 2, 1, 100, isa::rows(0, 1), isa::rows(8, 1), 1));
    words.push_back(isa::send(8, 1, 110, 1, 32'h0000_0091));
    words.push_back(isa::send(6, 1, 100, 4, 32'h0000_0092));
    words.push_back(isa::send(4, 1, 0, 0, 32'h0000_0093, 1));
    load(address + 155, words);
    alu_latency_min = 160;
    alu_latency_max = 160;
    ret_delay_min = 30;
    ret_delay_max = 30;
    for (int eu = 0; eu < EUS; eu++) begin
      issue_log[eu].delete();
      send_log[eu].delete();
    end
    log_issues = 1;
    for (int eu = 0; eu < EUS; eu++)
      for (int slot = 1; slot <= 4; slot++)
        dispatch(eu, slot, address + 155);

    // Start slot 0 once every write has issued
    while (dispatch_queue.size() > 0 || model.pending(0) + model.pending(1) + model.pending(2) + model.pending(3) > 0)
      @(posedge clk);
    for (int eu = 0; eu < EUS; eu++)
      dispatch(eu, 0, address + 156);
    wait_idle();
    log_issues = 0;
    alu_latency_min = 2;
    alu_latency_max = 2;
    ret_delay_min = 4;
    ret_delay_max = 12;
    for (int eu = 0; eu < EUS; eu++)
      check_other_slots(eu, address + 157, 160);

    for (int eu = 0; eu < EUS; eu++)
      dispatch(eu, 0, address);
    wait_idle();
    check_error(0);
    check_status(0);
  endtask

  // Check that the pass after each round's second SEND comes before the round's slow write returns
  function automatic void check_not_held(int eu, int first, int latency);
    longint write_cycle;
    write_cycle = -1;
    foreach (issue_log[eu][i]) begin
      int offset;
      offset = (issue_log[eu][i].address - first) % 5;
      if (issue_log[eu][i].address < first)
        continue;
      if (offset == 1)
        write_cycle = issue_log[eu][i].cycle;
      if (offset == 3 && write_cycle >= 0 && issue_log[eu][i].cycle - write_cycle >= latency)
        fail($sformatf("EU%0d @%0d: SEND with a free response range waited %0d cycles for a write elsewhere", eu,
                       issue_log[eu][i].address - 1, issue_log[eu][i].cycle - write_cycle));
    end
  endfunction

  // Check that a SEND of slot 0 reached the data port before the first write of another slot returned
  function automatic void check_other_slots(int eu, int send_address, int latency);
    longint write_cycle;
    longint send_cycle;
    write_cycle = -1;
    send_cycle = -1;
    for (int i = 0; i < issue_log[eu].size(); i++)
      if (write_cycle < 0 && issue_log[eu][i].thread != 0)
        write_cycle = issue_log[eu][i].cycle;
    for (int i = 0; i < send_log[eu].size(); i++)
      if (send_cycle < 0 && send_log[eu][i].address == send_address)
        send_cycle = send_log[eu][i].cycle;
    if (write_cycle < 0 || send_cycle < 0) begin
      fail($sformatf("EU%0d: slow write or SEND @%0d not seen", eu, send_address));
      return;
    end
    $display("EU%0d: SEND @%0d reached the data port %0d cycles after another slot's first slow write", eu,
             send_address, send_cycle - write_cycle);
    if (send_cycle - write_cycle >= latency)
      fail($sformatf("EU%0d @%0d: SEND waited %0d cycles for other slots' writes to its response range", eu,
                     send_address, send_cycle - write_cycle));
  endfunction

  // Threads: code after EOT, busy slots, issue enable, wrap-around
  task automatic test_threads();
    bit [127:0] words [$];
    int held;
    load_and_dump_programs(0);
    run_on_slots(LOAD_IP, 8);

    // Program with code after its EOT
    words.push_back(isa::alu(1, 2, 1, 32, isa::rows(0, 1), isa::rows(4, 1)));
    words.push_back(isa::send(0, 2, 0, 0, 32'h100));
    words.push_back(isa::alu(2, 1, 1, 36, isa::rows(32, 1), isa::rows(8, 1), 1));
    words.push_back(isa::alu(1, 2, 1, 0, isa::rows(4, 1), isa::rows(8, 1)));
    words.push_back(isa::send(4, 4, 8, 4, 32'h200));
    words.push_back(isa::alu(1, 2, 1, 12, isa::rows(4, 1), isa::rows(8, 1), 1));
    load(200, words);

    // Program across the end of the buffer
    words.delete();
    words.push_back(isa::alu(1, 0, 1, 40, isa::rows(1, 1), isa::rows(2, 1)));
    words.push_back(isa::alu(2, 0, 0, 41, isa::rows(3, 0), isa::rows(40, 0)));
    words.push_back(isa::send(40, 2, 0, 0, 32'h300));
    words.push_back(isa::alu(3, 1, 1, 42, isa::rows(40, 1), isa::rows(40, 1), 1));
    load(510, words);

    // Hold EU1 and queue a dispatch behind its busy slot
    $display("busy slot");
    apb_write_word(12'h004, 32'hd);
    repeat (4) @(posedge pclk);
    dispatch(1, 2, 200);
    cycles(40);
    if (model.alu_queue[1][2].size() != 4 + 2)
      fail("EU1 issued while disabled");
    check_status(32'h0000_0400);
    dispatch(1, 2, 510);
    dispatch(0, 0, 510);
    cycles(20);
    held = dispatch_count;
    for (int i = 0; i < 60; i++) begin
      @(posedge clk);
      if (dispatch_ready !== 1'b0)
        fail("dispatch_ready high while a dispatch waits for a busy slot");
    end
    if (dispatch_count != held || dispatch_queue.size() != 1)
      fail("dispatch taken while an earlier one waits");

    // The held dispatch starts when the slot frees
    // The EOT pass has left issue some cycles before the ALU takes it, and the slot is free from
    // then on, so dispatch_ready must be up by the edge that takes the pass.
    thread_end_cycle[1][2] = -1;
    free_eu = 1;
    free_slot = 2;
    apb_write_word(12'h004, 32'hf);
    wait (free_eu < 0);
    $display("dispatch_ready up %0d cycles after the EOT pass reached the ALU port", free_gap);
    if (free_gap > 0)
      fail($sformatf("held dispatch not started when its slot freed (dispatch_ready %0d cycles after the EOT pass)",
                     free_gap));
    wait_idle();
    check_status(0);

    // Every slot busy while issue is disabled
    $display("all slots");
    apb_write_word(12'h004, 32'h0);
    repeat (4) @(posedge pclk);
    for (int slot = 0; slot < SLOTS; slot++)
      for (int eu = 0; eu < EUS; eu++)
        dispatch(eu, slot, slot % 2 ? 200 : 510);
    while (dispatch_queue.size() > 0)
      @(posedge clk);
    check_status(32'hffff_ffff);
    apb_write_word(12'h004, 32'h5);
    cycles(200);
    for (int slot = 0; slot < SLOTS; slot++)
      if (model.alu_queue[1][slot].size() == 0 || model.alu_queue[3][slot].size() == 0)
        fail("disabled EU issued");
    check_status(32'hff00_ff00);
    apb_write_word(12'h004, 32'hf);
    wait_idle();
    fill_and_fetch();
    run_on_slots(DUMP_IP, 8);
    check_error(0);
    check_status(0);
  endtask

  // Fills that meet the fetch of their address
  task automatic fill_and_fetch();
    bit [127:0] words [$];
    bit [127:0] late [2];
    $display("fill and fetch of one address");

    // A long thread whose second word and a word far ahead are filled as its first pass is taken.
    // The second word was fetched with the first and runs old; the far word is fetched later and runs new.
    words.push_back(isa::alu(1, 2, 1, 32, isa::rows(0, 1), isa::rows(4, 1)));
    words.push_back(isa::alu(1, 1, 1, 36, isa::rows(8, 1), isa::rows(12, 1)));
    for (int k = 0; k < 14; k++)
      words.push_back(isa::alu(1 + k % 3, 2, 1, 40 + 4 * (k % 2), isa::rows(4 * (k % 4), 1), isa::rows(16, 1)));
    words.push_back(isa::alu(1, 2, 1, 48, isa::rows(20, 1), isa::rows(24, 1)));
    words.push_back(isa::alu(2, 0, 1, 52, isa::rows(48, 1), isa::rows(36, 1), 1));
    load(220, words);
    late[0] = isa::alu(2, 1, 1, 36, isa::rows(8, 1), isa::rows(28, 1));
    late[1] = isa::alu(3, 2, 1, 48, isa::rows(28, 1), isa::rows(24, 1));
    model.imem[236] = late[1];
    watch_fills.push_back('{221, late[0], 0, 0, 0});
    watch_fills.push_back('{236, late[1], 0, 0, 0});
    watch_address = 220;
    watch_eu = 2;
    dispatch(2, 6, 220);
    wait_idle();
    if (watch_eu >= 0)
      fail("fill and fetch: the watched pass never came");

    // The filled second word runs new in a later thread
    dispatch(0, 7, 221);
    wait_idle();

    // A thread dispatched in the cycle after the fill of its first word, at an even and an odd address
    words.delete();
    words.push_back(isa::alu(1, 2, 1, 56, isa::rows(0, 1), isa::rows(8, 1), 1));
    words.push_back(isa::alu(1, 0, 1, 60, isa::rows(1, 1), isa::rows(2, 1), 1));
    load(240, words);
    load(251, words);
    fill_queue.push_back('{241, isa::alu(1, 0, 1, 60, isa::rows(56, 1), isa::rows(1, 1), 1), 0, 0, 0});
    fill_queue.push_back('{240, isa::alu(2, 2, 1, 56, isa::rows(4, 1), isa::rows(8, 1)), 2, 1, 6});
    wait_idle();
    fill_queue.push_back('{252, isa::alu(3, 0, 1, 61, isa::rows(57, 1), isa::rows(3, 1), 1), 0, 0, 0});
    fill_queue.push_back('{251, isa::alu(1, 2, 1, 57, isa::rows(12, 1), isa::rows(8, 1)), 2, 3, 6});
    wait_idle();
  endtask

  localparam int PATIENCE_READER_IP = 80;
  localparam int PATIENCE_SLOW_READER_IP = 350;
  int patience_readers [2] = '{PATIENCE_READER_IP, PATIENCE_SLOW_READER_IP};
  int patience_writers [2] = '{430, 433};

  // Merge entries that wait for a bank that issue reads every cycle, then random merge traffic
  task automatic test_merge();
    bit [127:0] words [$];
    longint reader_last;
    longint writer_last;
    load_and_dump_programs(1);
    run_on_slots(LOAD_IP, 4);
    for (int i = 0; i < 40; i++)
      words.push_back(isa::alu(1 + i % 3, 2, 1, 40 + 4 * (i % 4), isa::region(0, 4 * (i % 8), 0, 0, 0),
                          isa::region(5, 0, 0, 0, 0), i == 39));
    load(0, words);
    words.delete();
    words.push_back(isa::alu(1, 0, 0, 7, isa::rows(1, 0), isa::rows(2, 0)));
    words.push_back(isa::send(3, 1, 13, 1, 32'h8000_0071));
    words.push_back(isa::alu(2, 0, 1, 9, isa::rows(7, 1), isa::rows(13, 1), 1));
    load(60, words);
    $display("merge entries behind a busy bank");
    log_issues = 1;
    dispatch(0, 0, 0);
    cycles(20);
    dispatch(0, 1, 60);
    wait_idle();
    log_issues = 0;
    reader_last = 0;
    writer_last = 0;
    for (int i = 0; i < issue_log[0].size(); i++) begin
      if (issue_log[0][i].thread == 0)
        reader_last = issue_log[0][i].cycle;
      else if (issue_log[0][i].thread == 1)
        writer_last = issue_log[0][i].cycle;
    end
    if (writer_last == 0 || writer_last > reader_last)
      fail($sformatf("merge entry waited for the whole reader (writer done at %0d, reader at %0d)",
                     writer_last, reader_last));
    issue_log[0].delete();

    // Merge entries whose bank the EU reads in every cycle take it after MERGE_PATIENCE cycles
    // Every pass of a long reader reads bank 0, in one cycle (r0 and r5) or in two (r0 and r16). Short
    // threads in another slot leave partial writes to bank 0 in merge entries and end, so the entries can
    // only take the bank from issue. A last thread in that slot reads those registers once they should be
    // written back. One EU runs at a time. The same threads are run again with their partial writes in
    // bank 3, which the reader never reads, to find the cycles that fetch and the short threads cost alone.
    $display("patient merge entries");
    words.delete();
    for (int i = 0; i < 80; i++)
      words.push_back(isa::alu(1 + i % 3, 1, 1, i % 2 ? 35 : 51, isa::region(0, 4 * (i % 8), 0, 0, 0),
                               isa::region(5, 4 * (i % 8), 0, 0, 0), i == 79));
    load(PATIENCE_READER_IP, words);
    words.delete();
    for (int i = 0; i < 80; i++)
      words.push_back(isa::alu(1 + i % 3, 1, 1, i % 2 ? 35 : 51, isa::region(0, 4 * (i % 8), 0, 0, 0),
                               isa::region(16, 4 * (i % 8), 0, 0, 0), i == 79));
    load(PATIENCE_SLOW_READER_IP, words);
    words.delete();
    words.push_back(isa::alu(1, 0, 0, 7, isa::rows(0, 0), isa::rows(5, 0)));
    words.push_back(isa::alu(2, 0, 0, 10, isa::rows(0, 0), isa::rows(5, 0)));
    words.push_back(isa::alu(3, 0, 0, 13, isa::rows(0, 0), isa::rows(5, 0), 1));
    words.push_back(isa::alu(2, 0, 1, 36, isa::rows(7, 1), isa::rows(10, 1)));
    words.push_back(isa::alu(1, 0, 1, 52, isa::rows(13, 1), isa::rows(0, 1), 1));
    load(160, words);
    for (int bank = 0; bank < 2; bank++) begin
      words.delete();
      words.push_back(isa::alu(1, 0, 0, bank == 0 ? 7 : 3, isa::rows(0, 0), isa::rows(5, 0), 1));
      words.push_back(isa::alu(2, 0, 0, bank == 0 ? 10 : 6, isa::rows(0, 0), isa::rows(5, 0), 1));
      words.push_back(isa::alu(2, 0, 1, 36, isa::rows(bank == 0 ? 7 : 3, 1), isa::rows(bank == 0 ? 10 : 6, 1), 1));
      load(patience_writers[bank], words);
    end
    for (int eu = 0; eu < EUS; eu++)
      foreach (patience_readers[r]) begin
        for (int entries = 1; entries <= 2; entries++) begin
          int lost [2];
          foreach (patience_writers[bank])
            patience_run(lost[bank], eu, patience_readers[r], patience_writers[bank], entries);
          check_patience(eu, r, entries, lost[0], lost[1]);
        end

        // Three writes in a row
        issue_log[eu].delete();
        log_issues = 1;
        dispatch(eu, 2, patience_readers[r]);
        cycles(20);
        dispatch(eu, 3, 160);
        cycles(40);
        dispatch(eu, 3, 163);
        wait_idle();
        log_issues = 0;
        check_late_reads(eu, r, 163, 2);
      end

    // Second entry left waiting alone
    // The second partial write to bank 0 is dispatched 12 to 16 cycles after the first, so it reaches the
    // merge buffer while the first entry waits for its write-back and takes the other ALU entry. Once the
    // first has written back, the second waits alone behind the reader and must claim bank 0 itself, or the
    // late read still finds it there.
    $display("second merge entry left behind a busy bank");
    for (int eu = 0; eu < EUS; eu++)
      for (int spacing = 12; spacing <= 16; spacing += 2) begin
        int lost;
        patience_run(lost, eu, PATIENCE_READER_IP, patience_writers[0], 2, spacing);
        $display("  EU%0d, second write %0d cycles after the first: %0d issue cycles lost", eu, spacing, lost);
      end
    shared_register_numbers();
    test_random(1);
  endtask

  // Partial returns of one slot among other slots' writes to the same register number
  // Slot 0 asks for a partial response to r20 and reads r20 once it is in, while slots 1 to 5 write the
  // high half of r19 and the low half of r20. Returns then start merge entries in cycles in which another
  // slot's write to r20 enters the write stage, and every byte must stay in its own slot's registers.
  localparam int SHARED_ROUNDS = 40;
  localparam int SHARED_SLOTS = 6;

  task automatic shared_register_numbers();
    bit [127:0] words [$];
    $display("partial returns among other slots' writes to the same register");
    isa::add_load_program(words, 0);
    load(170, words);
    run_on_slots(170, SHARED_SLOTS);
    words.delete();
    for (int round = 0; round < SHARED_ROUNDS; round++) begin
      words.push_back(isa::send(2 + round % 4, 1, 20, 1, {2'b10, 30'($urandom)}));
      words.push_back(isa::alu(1 + round % 3, 1, 1, 24, isa::rows(4, 1), isa::rows(8 + round % 4, 1)));
      words.push_back(isa::alu(2, 0, 1, 28, isa::rows(20, 1), isa::rows(5, 1)));
    end
    words.push_back(isa::alu(2, 0, 1, 30, isa::rows(20, 1), isa::rows(5, 1), 1));
    load(180, words);
    words.delete();
    for (int round = 0; round < SHARED_ROUNDS; round++)
      words.push_back(isa::alu(1 + round % 3, 0, 1, 19, isa::rows(round % 8, 1), isa::rows(9, 1),
                               round == SHARED_ROUNDS - 1, 16));
    load(310, words);
    alu_latency_min = 1;
    alu_latency_max = 12;
    ret_delay_min = 2;
    ret_delay_max = 20;
    for (int eu = 0; eu < EUS; eu++) begin
      dispatch(eu, 0, 180);
      for (int slot = 1; slot < SHARED_SLOTS; slot++)
        dispatch(eu, slot, 310);
    end
    wait_idle();
    alu_latency_min = 2;
    alu_latency_max = 2;
    ret_delay_min = 4;
    ret_delay_max = 12;
    run_on_slots(DUMP_IP, SHARED_SLOTS);
  endtask

  // Run a reader with one or two short writers and a late read, and count the issue cycles lost
  // A pass leaves issue one cycle after the pass before it, or two when both its sources are in one bank.
  function automatic int cycles_lost(int eu);
    longint ideal;
    ideal = 0;
    for (int i = 1; i < issue_log[eu].size(); i++)
      ideal += 1 + two_cycle_read(decode(model.imem[issue_log[eu][i].address]), issue_log[eu][i].pass);
    return int'(issue_log[eu][$].cycle - issue_log[eu][0].cycle - ideal);
  endfunction

  task automatic patience_run(output int lost, input int eu, int reader, int writers, int entries,
                              int spacing = 40);
    issue_log[eu].delete();
    log_issues = 1;
    dispatch(eu, 2, reader);
    cycles(20);
    dispatch(eu, 3, writers);
    cycles(spacing);
    if (entries == 2)
      dispatch(eu, 3, writers + 1);
    cycles(40);
    dispatch(eu, 3, writers + 2);
    wait_idle();
    log_issues = 0;
    check_late_reads(eu, reader == PATIENCE_READER_IP ? 0 : 1, writers + 2, 1);
    lost = cycles_lost(eu);
  endtask

  // Check that claims on bank 0 cost the reader no more than one cycle each
  // Each entry claims its bank at most twice, so the cycles lost with the writes in bank 0 may exceed
  // those with the writes in bank 3 by at most two for each entry.
  function automatic void check_patience(int eu, int reader, int entries, int lost, int lost_free);
    string name;
    name = reader == 0 ? "one-cycle reads" : "two-cycle reads";
    $display("  EU%0d %s, %0d partial writes to bank 0: %0d issue cycles lost, %0d with the writes in bank 3",
             eu, name, entries, lost, lost_free);
    if (lost - lost_free > 2 * entries)
      fail($sformatf("EU%0d %s: %0d partial writes to a bank that every pass reads cost %0d issue cycles, above their %0d claims",
                     eu, name, entries, lost - lost_free, 2 * entries));
  endfunction

  // Check that the late reads lose no cycle to an entry that has had its bank
  function automatic void check_late_reads(int eu, int reader, int first, int count);
    longint last;
    int seen;
    last = -1;
    seen = 0;
    foreach (issue_log[eu][i]) begin
      int address;
      int gap;
      address = issue_log[eu][i].address;
      gap = 1 + two_cycle_read(decode(model.imem[address]), issue_log[eu][i].pass);
      if (address >= first && address < first + count) begin
        seen++;
        if (issue_log[eu][i].cycle - last > gap)
          fail($sformatf("EU%0d %s: @%0d waited %0d cycles for a merge entry that had had its bank", eu,
                         reader == 0 ? "one-cycle reads" : "two-cycle reads", address,
                         issue_log[eu][i].cycle - last - gap));
      end
      last = issue_log[eu][i].cycle;
    end
    if (seen != count)
      fail($sformatf("EU%0d patient merge entries: %0d of %0d late reads seen", eu, seen, count));
  endfunction

  // Both sources of one pass in one bank
  function automatic int two_cycle_read(decoded_t d, int pass);
    int register [2];
    if (d.is_send)
      return 0;
    foreach (register[s])
      register[s] = source_address(d, s, pass * d.pass_channels) / 32;
    return register_bank(register[0]) == register_bank(register[1]) ? 1 : 0;
  endfunction

  // SEND back-pressure with many SENDs and no responses
  task automatic test_send_pressure();
    bit [127:0] words [$];
    load_and_dump_programs(1);
    run_on_slots(LOAD_IP, 2);
    for (int i = 0; i < 12; i++) begin
      words.push_back(isa::send(4 * (i % 8), 4, 0, 0, 32'h0500_0000 + i));
      words.push_back(isa::alu(1 + i % 3, 2, 1, 40 + 4 * (i % 4), isa::rows(4 * (i % 8), 1), isa::rows(16, 1)));
    end
    words.push_back(isa::send(40, 4, 0, 0, 32'h0600_0000, 1));
    load(0, words);
    $display("send port held");
    send_hold = 1;
    for (int eu = 0; eu < EUS; eu++)
      for (int slot = 0; slot < 2; slot++)
        dispatch(eu, slot, 0);
    cycles(400);
    for (int eu = 0; eu < EUS; eu++)
      if (model.send_queue[eu][0].size() == 0)
        fail("beats left while the data port held dp_send_ready low");
    send_hold = 0;
    send_ready_pct = 40;
    alu_ready_pct = '{50, 50, 50, 50};
    wait_idle();
    run_on_slots(DUMP_IP, 2);
    check_error(0);
    check_status(0);
  endtask

  // Sustained partial ALU writes
  //
  // Every result has a partial byte mask, so each one takes a merge entry that must read its register
  // and write it back. In the first stream pass p reads src0 in bank p and src1 in bank p + 2, which
  // leaves two banks free in every cycle for that traffic. The destinations turn through r64 to r127, so
  // each bank takes a quarter of the writes and a register is written again only after 64 passes, long
  // after its entry has drained. The entries' banks are often read, so no rate is stated for it.
  //
  // In the second stream every pass reads r0 and r4 (banks 0 and 1) and writes a pair of registers in
  // banks 2 and 3, so the entries' banks are free of reads, return writes and whole-register writes.
  // The merge unit then sustains one partial register write every two cycles, so each EU must take at
  // least half a partial result a cycle over the window, less one for the window's edges.
  localparam int PARTIAL_LOAD_IP = 0;
  localparam int PARTIAL_IP = 32;
  localparam int PARTIAL_LENGTH = 240;
  localparam int PARTIAL_FREE_IP = 272;
  localparam int PARTIAL_FREE_LENGTH = 120;
  localparam int PARTIAL_DUMP_IP = 400;

  task automatic test_partial_writes();
    bit [127:0] words [$];

    // Every ALU result partial
    alu_partial_pct = 100;
    model.partial_pct = 100;

    // Load r0 to r31 and r64 to r127, the two streams and the dump
    load_and_dump_programs(0);
    for (int g = 0; g < 16; g++)
      words.push_back(isa::send(127, 1, 64 + 4 * g, 4, {2'b00, 30'($urandom)}));
    words.push_back(isa::send(127, 1, 0, 0, 32'h1, 1));
    load(PARTIAL_LOAD_IP, words);
    words.delete();
    for (int i = 0; i < PARTIAL_LENGTH; i++)
      words.push_back(isa::alu(1 + i % 3, 2, 1, 64 + 4 * (i % 16), isa::rows(4 * (i % 8), 1),
                               isa::rows(4 * ((i + 2) % 8), 1), i == PARTIAL_LENGTH - 1));
    load(PARTIAL_IP, words);
    words.delete();
    for (int i = 0; i < PARTIAL_FREE_LENGTH; i++)
      words.push_back(isa::alu(1 + i % 3, 1, 1, 66 + 16 * (i % 4), isa::region(0, 4 * (i % 8), 0, 0, 0),
                               isa::region(4, 4 * (i % 8), 0, 0, 0), i == PARTIAL_FREE_LENGTH - 1));
    load(PARTIAL_FREE_IP, words);
    words.delete();
    isa::add_dump_program(words, 64, 16);
    load(PARTIAL_DUMP_IP, words);
    $display("load registers");
    run_on_slots(LOAD_IP, 1);
    run_on_slots(PARTIAL_LOAD_IP, 1);

    alu_latency_min = 2;
    alu_latency_max = 2;
    $display("partial writes");
    partial_stream(PARTIAL_IP, 600, "partial_write_rate_pct", 0);
    $display("partial writes to banks free of reads");
    partial_stream(PARTIAL_FREE_IP, 300, "partial_write_rate_free_pct", 1);

    $display("dump registers");
    run_on_slots(PARTIAL_DUMP_IP, 1);
    check_error(0);
    check_status(0);
  endtask

  // Run one stream on every EU and print the lowest EU's partial results taken per cycle
  task automatic partial_stream(int ip, int window, string figure, bit bounded);
    int taken [EUS];
    real lowest;
    string line;
    for (int eu = 0; eu < EUS; eu++)
      dispatch(eu, 0, ip);
    cycles(60);
    foreach (taken[n])
      taken[n] = partial_results[n];
    cycles(window);
    foreach (taken[n])
      taken[n] = partial_results[n] - taken[n];
    wait_idle();

    lowest = 10;
    line = "partial writes per cycle:";
    foreach (taken[n]) begin
      real rate;
      rate = real'(taken[n]) / real'(window);
      line = {line, $sformatf(" %0.3f", rate)};
      if (rate < lowest)
        lowest = rate;
      if (bounded && taken[n] < window / 2 - 1)
        fail($sformatf("EU%0d took %0d partial results in %0d cycles, below one every two cycles", n,
                       taken[n], window));
    end
    $display("%s over %0d cycles", line, window);
    $display("FIGURE %s %0.1f", figure, 100.0 * lowest);
  endtask

  // Merge rules at the register level
  //
  // Three cases, each checked by the data that later passes read. Partial writes of one thread to one
  // register in consecutive passes merge in pass order. A partial ALU write lands on a register whose
  // partial return waits in the second return entry, while the first holds the other beat of the same
  // response. Whole-register writes reach the write stage while a patient entry takes the same bank.
  localparam int RULES_READER_IP = 0;
  localparam int RULES_READER_LENGTH = 36;
  localparam int RULES_PAIRS_IP = 40;
  localparam int RULES_RETURN_IP = 120;
  localparam int RULES_CLAIM_IP = 140;
  localparam int RULES_CLAIM_DELAYS = 4;
  localparam int RULES_CLAIM_DELAY = 4;

  task automatic test_merge_rules();
    bit [127:0] words [$];
    int subs [8][3];

    load_and_dump_programs(0);
    $display("load registers");
    run_on_slots(LOAD_IP, 4);

    // Reader that reads bank 0 in both cycles of every pass and writes banks 1 and 3
    for (int i = 0; i < RULES_READER_LENGTH; i++)
      words.push_back(isa::alu(1 + i % 3, 1, 1, i % 2 ? 35 : 51, isa::region(0, 4 * (i % 8), 0, 0, 0),
                               isa::region(16, 4 * (i % 8), 0, 0, 0), i == RULES_READER_LENGTH - 1));
    load(RULES_READER_IP, words);

    // Partial writes to one register in consecutive passes
    // Each round writes two or three half registers of r20 to r27 from one fetch pair and then reads the
    // register. Byte offsets overlap in some rounds, so the newest bytes must win.
    subs = '{'{0, 16, -1}, '{16, 0, -1}, '{0, 8, -1}, '{8, 0, 16}, '{16, 8, 0}, '{4, 12, -1},
             '{0, 16, 8}, '{12, 2, -1}};
    $display("partial writes to one register in consecutive passes");
    words.delete();
    foreach (subs[round]) begin
      int register;
      register = 20 + round;
      for (int k = 0; k < 3; k++)
        if (subs[round][k] >= 0)
          words.push_back(isa::alu(1 + (round + k) % 3, 0, 0, register, isa::rows(1 + k, 0),
                                   isa::rows(9 + round % 4, 0), 0, subs[round][k]));
        else
          words.push_back(isa::alu(2, 0, 1, 60, isa::rows(2, 1), isa::rows(3, 1)));
      words.push_back(isa::alu(1, 0, 1, 40 + round % 4, isa::rows(register, 1), isa::rows(5, 1),
                               round == 7));
    end
    load(RULES_PAIRS_IP, words);
    for (int eu = 0; eu < EUS; eu++)
      dispatch(eu, 0, RULES_PAIRS_IP);
    wait_idle();

    // A partial ALU write to a register held in the second return entry
    // The response covers r6 and r7, both partial, so r6 takes the first return entry and r7 the
    // second. Every pass of the reader reads bank 0, so r7's entry waits there while the thread writes
    // half of r7 and then reads r6 and r7.
    $display("partial write into a return entry");
    for (int eu = 0; eu < EUS; eu++)
      for (int half = 0; half < 2; half++) begin
        bit [31:0] desc;
        desc = partial_return_desc(eu, 3, 6, 2, half);
        words.delete();
        words.push_back(isa::send(1, 1, 6, 2, desc));
        words.push_back(isa::alu(1 + half, 0, 0, 7, isa::region(0, 0, 0, 0, 0), isa::region(16, 0, 0, 0, 0),
                                 0, 16 * half));
        words.push_back(isa::alu(2, 0, 1, 44, isa::rows(7, 1), isa::rows(6, 1), 1));
        load(RULES_RETURN_IP, words);
        dispatch(eu, 2, RULES_READER_IP);
        cycles(20);
        dispatch(eu, 3, RULES_RETURN_IP);
        wait_idle();
      end

    // Whole-register writes in the cycle in which a patient entry takes their bank
    // The entry for r7 waits behind the reader's bank 0 reads until it claims the bank, once to read r7
    // and once to write it back. The thread then writes the whole of r10, also in bank 0, timed to reach
    // the write stage in a claimed cycle. The write must go to the merge buffer, not to the bank. The
    // entry is an ALU entry after three short passes, and a return entry after five, with the return
    // delay stepped over four cycles around the claim. Later passes keep issue busy until the write-back.
    $display("whole-register writes against a bank claim");
    for (int eu = 0; eu < EUS; eu++)
      for (int run = 0; run <= RULES_CLAIM_DELAYS; run++) begin
        int fillers;
        words.delete();
        if (run == 0) begin
          fillers = 3;
          words.push_back(isa::alu(1 + eu % 3, 0, 0, 7, isa::region(0, 0, 0, 0, 0), isa::region(5, 0, 0, 0, 0),
                                   0, 16 * (eu % 2)));
        end else begin
          fillers = 5;
          ret_delay_min = RULES_CLAIM_DELAY + run;
          ret_delay_max = RULES_CLAIM_DELAY + run;
          words.push_back(isa::send(1, 1, 7, 1, partial_return_desc(eu, 3, 7, 1, run)));
        end
        for (int k = 0; k < fillers; k++)
          words.push_back(isa::alu(2, 0, 1, 35, isa::region(0, 4 * k, 0, 0, 0), isa::region(5, 0, 0, 0, 0)));
        words.push_back(isa::alu(1 + (eu + run) % 3, 0, 1, 10, isa::region(0, 0, 0, 0, 0),
                                 isa::region(5, 4 * run, 0, 0, 0)));
        for (int k = 0; k < 4; k++)
          words.push_back(isa::alu(3, 0, 1, 36, isa::region(0, 4 * k, 0, 0, 0), isa::region(5, 0, 0, 0, 0)));
        words.push_back(isa::alu(2, 0, 1, 44, isa::rows(7, 1), isa::rows(10, 1), 1));
        load(RULES_CLAIM_IP, words);
        dispatch(eu, 2, RULES_READER_IP);
        cycles(20);
        dispatch(eu, 3, RULES_CLAIM_IP);
        wait_idle();
      end
    ret_delay_min = 4;
    ret_delay_max = 12;

    $display("dump registers");
    run_on_slots(DUMP_IP, 4);
    check_error(0);
    check_status(0);
  endtask

  // Find a descriptor whose response is partial in every register, with bytes outside half h of the last
  function automatic bit [31:0] partial_return_desc(int eu, int thread, int first, int count, int half);
    for (int attempt = 0; attempt < 1000; attempt++) begin
      bit [31:0] desc;
      bit [31:0] mask;
      bit found;
      desc = {2'b10, 30'(32'h0000_6100 + 64 * eu + 16 * half + attempt)};
      found = 1;
      for (int r = first; r < first + count; r++) begin
        mask = return_be(eu, thread, desc, r);
        found &= mask != '1;
      end
      if (found && (half % 2 ? mask[15:0] : mask[31:16]) != 0)
        return desc;
    end
    fail("no descriptor gives a partial response");
    return 32'h8000_0000;
  endfunction

  // Changes of thread at full issue rate
  //
  // One EU at a time runs conflict-free SIMD32 dword code, first as one thread and then as four threads
  // that each run a quarter of it. Pass p reads src0 in bank p and src1 in bank p + 2 and writes bank
  // p + 2, and no instruction reads a register that the code writes. Each fetch gives eight passes, twice
  // what issue takes in the four cycles between the EU's fetches, so neither fetch nor the banks limit
  // issue, and fetch interleaves the four threads two instructions at a time. The figure is the lowest
  // EU's passes per cycle with four threads, from its first pass to its last.
  localparam int SWITCH_IP = 16;
  localparam int SWITCH_LENGTH = 32;
  localparam int SWITCH_THREADS = 4;

  task automatic test_thread_switch();
    bit [127:0] words [$];
    int source0 [2];
    int source1 [2];
    int destination [4];
    real lowest;
    string line;
    source0 = '{0, 16};
    source1 = '{8, 24};
    destination = '{40, 56, 72, 88};

    // One program with a single EOT, then the same code in four pieces
    for (int copy = 0; copy < 2; copy++)
      for (int i = 0; i < SWITCH_LENGTH; i++) begin
        bit last;
        last = copy == 0 ? i == SWITCH_LENGTH - 1 : i % (SWITCH_LENGTH / SWITCH_THREADS) == SWITCH_LENGTH / SWITCH_THREADS - 1;
        words.push_back(isa::alu(1 + i % 3, 2, 1, destination[i % 4], isa::rows(source0[i % 2], 1),
                                 isa::rows(source1[(i / 2) % 2], 1), last));
      end
    load(SWITCH_IP, words);
    load_and_dump_programs(0);
    $display("load registers");
    run_on_slots(LOAD_IP, SWITCH_THREADS);

    lowest = 10;
    line = "passes per cycle with four threads:";
    for (int eu = 0; eu < EUS; eu++) begin
      int lost [2];
      int changes [2];
      int passes;
      real rate;
      for (int threads = 1; threads <= SWITCH_THREADS; threads += SWITCH_THREADS - 1) begin
        int run;
        run = threads == 1 ? 0 : 1;
        issue_log[eu].delete();
        log_issues = 1;
        if (threads == 1)
          dispatch(eu, 0, SWITCH_IP);
        else
          for (int slot = 0; slot < threads; slot++)
            dispatch(eu, slot, SWITCH_IP + SWITCH_LENGTH + slot * (SWITCH_LENGTH / threads));
        wait_idle();
        log_issues = 0;
        lost[run] = cycles_lost(eu);
        changes[run] = 0;
        for (int i = 1; i < issue_log[eu].size(); i++)
          changes[run] += issue_log[eu][i].thread != issue_log[eu][i - 1].thread;
        passes = issue_log[eu].size();
        if (passes != 4 * SWITCH_LENGTH)
          fail($sformatf("EU%0d: %0d passes seen with %0d threads, expected %0d", eu, passes, threads,
                         4 * SWITCH_LENGTH));
      end
      rate = real'(passes) / real'(passes + lost[1]);
      line = {line, $sformatf(" %0.3f", rate)};
      if (rate < lowest)
        lowest = rate;
      $display("  EU%0d: %0d issue cycles lost with one thread, %0d with four threads and %0d changes of thread",
               eu, lost[0], lost[1], changes[1]);
      if (changes[1] < SWITCH_LENGTH / 2 - 1)
        fail($sformatf("EU%0d: only %0d changes of thread in the four-thread run", eu, changes[1]));
      if (lost[1] > lost[0])
        fail($sformatf("EU%0d: %0d changes of thread cost %0d issue cycles", eu, changes[1], lost[1] - lost[0]));
    end
    $display("%s", line);
    $display("FIGURE thread_switch_rate_pct %0.1f", 100.0 * lowest);

    $display("dump registers");
    run_on_slots(DUMP_IP, SWITCH_THREADS);
    check_error(0);
    check_status(0);
  endtask

  // Issue cycles lost
  // A cycle is lost for an EU when its ALU shows alu<n>_issue_ready, the EU has ALU passes still due by
  // the reference model, and no pass is taken. Beats that write a bank in pass_banks are counted too.
  bit       count_lost = 0;
  int       lost_cycles [EUS];
  int       claim_beats [EUS];
  bit [3:0] pass_banks = 4'b0011;

  function automatic int passes_due(int eu);
    int total;
    total = 0;
    for (int slot = 0; slot < SLOTS; slot++)
      total += model.alu_queue[eu][slot].size();
    return total;
  endfunction

  always @(posedge clk) begin
    if (rst_n && count_lost) begin
      for (int n = 0; n < EUS; n++)
        if (alu_issue_ready[n] && alu_issue_valid[n] !== 1'b1 && passes_due(n) > 0)
          lost_cycles[n]++;
      if (dp_ret_valid && dp_ret_ready === 1'b1 && pass_banks[register_bank(dp_ret_reg)])
        claim_beats[dp_ret_eu]++;
    end
  end

  task automatic clear_lost();
    foreach (lost_cycles[n]) begin
      lost_cycles[n] = 0;
      claim_beats[n] = 0;
    end
  endtask

  // Partial rewrites of one register pair
  //
  // Every EU runs one thread of SIMD32 word instructions that read r0 and r1 as scalars (banks 0 and 1)
  // and write r2 and r3 (banks 2 and 3) with half-register byte enables. Every pass is a partial register
  // write whose banks are free of pass reads, return writes and whole-register writes, so the merge unit
  // must take one every two cycles at least. At MERGE_DEPTH 6 the stream must issue in every cycle of the
  // window. The window leaves out 64 cycles after the first pass and before the last.
  localparam int REWRITE_IP = 0;
  localparam int REWRITE_LENGTH = 400;
  localparam int REWRITE_EDGE = 64;

  task automatic test_partial_rewrite();
    bit [127:0] words [$];
    real lowest;
    string line;

    // Load, stream and dump
    for (int i = 0; i < REWRITE_LENGTH; i++)
      words.push_back(isa::alu((1 + i % 3) | ((1 + i % 2) << 5), 2, 0, 2, isa::region(0, 0, 0, 0, 0),
                               isa::region(1, 0, 0, 0, 0), i == REWRITE_LENGTH - 1));
    load(REWRITE_IP, words);
    load_and_dump_programs(0);
    $display("load registers");
    run_on_slots(LOAD_IP, 1);

    // Run one thread on every EU
    $display("partial rewrites of r2 and r3, MERGE_DEPTH %0d", merge_depth);
    be_by_opcode = 1;
    model.be_by_opcode = 1;
    alu_latency_min = 8;
    alu_latency_max = 8;
    foreach (issue_log[eu])
      issue_log[eu].delete();
    log_issues = 1;
    for (int eu = 0; eu < EUS; eu++)
      dispatch(eu, 0, REWRITE_IP);
    wait_idle();
    log_issues = 0;

    // Count passes inside the window
    lowest = 10;
    line = "passes per cycle:";
    for (int eu = 0; eu < EUS; eu++) begin
      longint first;
      longint last;
      int passes;
      int length;
      real rate;
      if (issue_log[eu].size() != 2 * REWRITE_LENGTH) begin
        fail($sformatf("EU%0d: %0d passes seen, expected %0d", eu, issue_log[eu].size(), 2 * REWRITE_LENGTH));
        continue;
      end
      first = issue_log[eu][0].cycle + REWRITE_EDGE;
      last = issue_log[eu][$].cycle - REWRITE_EDGE;
      length = int'(last - first);
      passes = 0;
      foreach (issue_log[eu][i])
        if (issue_log[eu][i].cycle >= first && issue_log[eu][i].cycle < last)
          passes++;
      rate = real'(passes) / real'(length);
      line = {line, $sformatf(" %0.3f", rate)};
      if (rate < lowest)
        lowest = rate;
      if (merge_depth >= 6 && passes != length)
        fail($sformatf("EU%0d issued %0d passes in %0d cycles at MERGE_DEPTH %0d, expected one a cycle", eu,
                       passes, length, merge_depth));
      else if (passes < length / 2 - 1)
        fail($sformatf("EU%0d issued %0d partial writes in %0d cycles, below one every two cycles", eu,
                       passes, length));
    end
    $display("%s", line);
    $display("FIGURE partial_rewrite_rate_pct %0.1f", 100.0 * lowest);

    be_by_opcode = 0;
    model.be_by_opcode = 0;
    alu_latency_min = 2;
    alu_latency_max = 2;
    $display("dump registers");
    run_on_slots(DUMP_IP, 1);
    check_error(0);
    check_status(0);
  endtask

  // Bank claims of return writes and partial writes against a steady stream
  //
  // Eight threads on every EU run SIMD32 word instructions that read r0 and r1 (banks 0 and 1) and write
  // r2 and r3 whole, one pass a cycle. Threads 0 to 3 first send a SEND with a response to r16 to r19,
  // one register in each bank. The data port holds the responses over a first window, then returns them
  // as full beats, four every 25 cycles, over a second window of the same length. Each beat into r16 or
  // r17 claims a bank that the next pass reads and costs one cycle, and one into r18 or r19 costs none,
  // so the second window must lose exactly as many cycles more than the first as there were beats into
  // banks 0 and 1.
  //
  // The stream is then run on one EU at a time, so that fetch keeps its queue full, without SENDs and with
  // thread 0 writing half of r4 (bank 1) from a SIMD8 dword instruction every eighth instruction. Each
  // such entry claims bank 1 at most twice, so it may cost at most two cycles over the same stream with
  // those instructions writing r2 whole.
  localparam int CLAIM_SEND_IP = 0;
  localparam int CLAIM_IP = 100;
  localparam int CLAIM_PARTIAL_IP = 200;
  localparam int CLAIM_WHOLE_IP = 300;
  localparam int CLAIM_LENGTH = 96;
  localparam int CLAIM_SETTLE = 200;
  localparam int CLAIM_WINDOW = 480;

  task automatic test_bank_claims();
    bit [127:0] words [$];
    int held [EUS];
    int partial_lost [EUS];

    // Stream programs, with and without a first SEND
    for (int code = 0; code < 4; code++) begin
      words.delete();
      if (code == 0)
        words.push_back(isa::send(0, 1, 16, 4, {2'b00, 30'($urandom)}));
      for (int i = words.size(); i < CLAIM_LENGTH; i++) begin
        bit last;
        last = i == CLAIM_LENGTH - 1;
        if (code >= 2 && i % 8 == 7)
          words.push_back(isa::alu(code == 2 ? 8'h21 : 8'h01, 0, 1, code == 2 ? 4 : 2,
                                   isa::region(0, 0, 0, 0, 0), isa::region(1, 0, 0, 0, 0), last));
        else
          words.push_back(isa::alu(1 + i % 3, 2, 0, 2, isa::region(0, 0, 0, 0, 0), isa::region(1, 0, 0, 0, 0),
                                   last));
      end
      load(CLAIM_SEND_IP + 100 * code, words);
    end
    load_and_dump_programs(0);
    $display("load registers");
    run_on_slots(LOAD_IP, SLOTS);

    be_by_opcode = 1;
    model.be_by_opcode = 1;
    alu_latency_min = 8;
    alu_latency_max = 8;

    // Responses held, then returned
    $display("return writes against a steady stream, MERGE_DEPTH %0d", merge_depth);
    hold_returns = 1;
    burst_beats = 4;
    burst_period = 25;
    for (int slot = 0; slot < SLOTS; slot++)
      for (int eu = 0; eu < EUS; eu++)
        dispatch(eu, slot, slot < 4 ? CLAIM_SEND_IP : CLAIM_IP);
    cycles(CLAIM_SETTLE);
    clear_lost();
    count_lost = 1;
    cycles(CLAIM_WINDOW);
    foreach (held[n])
      held[n] = lost_cycles[n];
    clear_lost();
    hold_returns = 0;
    cycles(CLAIM_WINDOW);
    count_lost = 0;
    for (int eu = 0; eu < EUS; eu++) begin
      int lost;
      lost = lost_cycles[eu] - held[eu];
      $display("  EU%0d: %0d issue cycles lost with responses held, %0d with returns, %0d beats into banks 0 and 1",
               eu, held[eu], lost_cycles[eu], claim_beats[eu]);
      if (passes_due(eu) == 0)
        fail($sformatf("EU%0d: the stream ended inside the return window", eu));
      if (claim_beats[eu] != 8)
        fail($sformatf("EU%0d: %0d beats into banks 0 and 1 inside the window, expected 8", eu, claim_beats[eu]));
      if (lost != claim_beats[eu])
        fail($sformatf("EU%0d: returns cost %0d issue cycles, expected one for each of the %0d beats into banks that passes read",
                       eu, lost, claim_beats[eu]));
    end
    wait_idle();
    burst_beats = 0;
    burst_period = 0;

    // Partial writes to a bank that every pass reads, one EU at a time
    for (int eu = 0; eu < EUS; eu++) begin
      int writes;
      int lost [2];
      writes = CLAIM_LENGTH / 8;
      for (int run = 0; run < 2; run++) begin
        clear_lost();
        count_lost = 1;
        for (int slot = 0; slot < SLOTS; slot++)
          dispatch(eu, slot, slot == 0 ? (run == 0 ? CLAIM_PARTIAL_IP : CLAIM_WHOLE_IP) : CLAIM_IP);
        wait_idle();
        count_lost = 0;
        lost[run] = lost_cycles[eu];
      end
      $display("  EU%0d: %0d issue cycles lost with %0d partial writes of r4, %0d with whole writes of r2",
               eu, lost[0], writes, lost[1]);
      if (lost[0] - lost[1] > 2 * writes)
        fail($sformatf("EU%0d: %0d partial writes to a bank that every pass reads cost %0d issue cycles, above two each",
                       eu, writes, lost[0] - lost[1]));
    end

    be_by_opcode = 0;
    model.be_by_opcode = 0;
    alu_latency_min = 2;
    alu_latency_max = 2;
    $display("dump registers");
    run_on_slots(DUMP_IP, SLOTS);
    check_error(0);
    check_status(0);
  endtask

  // Lone bytes among partial writes
  //
  // Four threads on each EU in turn run SIMD8 dword instructions that read r0 and r1 as scalars (banks 0
  // and 1) and write registers of banks 2 and 3. Most write the low half of their register and take a
  // merge entry each, faster than the merge unit frees them, so results back up in the ALU and one is
  // offered in every cycle. Between them come writes whose only enabled byte is byte 20 of the low
  // register (result byte 20, region at the register start) or byte 26 of the high register (result byte
  // 30, channel 7 of a region of stride 2 at the register start). Such a write still needs a merge entry,
  // so the write stage must not take the next result until it has one. Each lone byte lands in its own
  // register once, so a lost or misplaced result shows in the dump.
  localparam int LONE_IP = 0;
  localparam int LONE_LOW_OPCODE = 8'h74;
  localparam int LONE_HIGH_OPCODE = 8'h7e;
  localparam int HIGH_ONLY_IP = 200;
  localparam int HIGH_ONLY_LENGTH = 40;

  int lone_targets [15] = '{3, 5, 6, 8, 9, 12, 15, 18, 19, 21, 22, 24, 25, 28, 31};
  int lone_partners [5] = '{4, 9, 13, 6, 11};
  bit count_held = 0;
  int held_results [EUS];

  // Count cycles in which the ALU offers a result that the EU does not take
  always @(posedge clk) begin
    if (rst_n && count_held)
      for (int n = 0; n < EUS; n++)
        if (alu_result_valid[n] && alu_result_ready[n] === 1'b0)
          held_results[n]++;
  end

  task automatic test_lone_bytes();
    bit [127:0] words [$];
    int count;

    // Write groups of five half-register writes, one low byte and one high byte
    // A group is seven words, so a lone byte is the first of its fetch pair in one group and the second
    // in the next.
    count = $size(lone_targets);
    for (int k = 0; k < count; k++)
      foreach (lone_partners[j]) begin
        words.push_back(isa::alu(8'h21 + j % 3, 0, 1, lone_targets[(k + lone_partners[j]) % count],
                                 isa::region(0, 0, 0, 0, 0), isa::region(1, 0, 0, 0, 0), k == count - 1 && j == 4));
        if (j == 1)
          words.push_back(isa::alu(LONE_LOW_OPCODE, 0, 1, lone_targets[k], isa::region(0, 0, 0, 0, 0),
                                   isa::region(1, 0, 0, 0, 0)));
        if (j == 3)
          words.push_back(isa::alu(LONE_HIGH_OPCODE, 0, 1, lone_targets[(k + 7) % count] - 1,
                                   isa::region(0, 0, 0, 0, 0), isa::region(1, 0, 0, 0, 0), 0, 0, 2));
      end
    load(LONE_IP, words);
    load_and_dump_programs(0);
    $display("load registers");
    run_on_slots(LOAD_IP, 4);

    // Run four threads on one EU at a time
    // Fetch serves the four EUs in turn, and these one-pass instructions would leave each EU short of
    // passes if they all ran together.
    $display("lone byte writes among partial writes");
    be_by_opcode = 1;
    model.be_by_opcode = 1;
    alu_latency_min = 8;
    alu_latency_max = 8;
    foreach (held_results[n])
      held_results[n] = 0;
    count_held = 1;
    for (int eu = 0; eu < EUS; eu++) begin
      for (int slot = 0; slot < 4; slot++)
        dispatch(eu, slot, LONE_IP);
      wait_idle();
    end
    count_held = 0;

    // Check that the write stage held results back
    for (int eu = 0; eu < EUS; eu++) begin
      $display("  EU%0d: result held back in %0d cycles", eu, held_results[eu]);
      if (held_results[eu] == 0)
        fail($sformatf("EU%0d: the write stage never held back a result, so its entries were never all taken", eu));
    end

    // Writes that reach only their high register
    // Every EU runs one thread of SIMD32 word instructions whose destination starts at byte 16 of r2 and
    // whose results enable only their upper 16 bytes, so each pass writes the low half of r3 or r4 (banks 3
    // and 1) through its high register and nothing through its low one. With two registers written, a write
    // either merges into a live entry or finds a free one, so the write stage must take every result.
    $display("partial writes through the high register alone");
    words.delete();
    for (int i = 0; i < HIGH_ONLY_LENGTH; i++)
      words.push_back(isa::alu(8'h41 + i % 3, 2, 0, 2, isa::region(0, 0, 0, 0, 0), isa::region(5, 0, 0, 0, 0),
                               i == HIGH_ONLY_LENGTH - 1, 16));
    load(HIGH_ONLY_IP, words);
    foreach (held_results[n])
      held_results[n] = 0;
    foreach (issue_log[eu])
      issue_log[eu].delete();
    log_issues = 1;
    count_held = 1;
    for (int eu = 0; eu < EUS; eu++)
      dispatch(eu, 0, HIGH_ONLY_IP);
    wait_idle();
    count_held = 0;
    log_issues = 0;
    for (int eu = 0; eu < EUS; eu++) begin
      $display("  EU%0d: %0d passes, result held back in %0d cycles", eu, issue_log[eu].size(), held_results[eu]);
      if (issue_log[eu].size() != 2 * HIGH_ONLY_LENGTH)
        fail($sformatf("EU%0d: %0d passes seen, expected %0d", eu, issue_log[eu].size(), 2 * HIGH_ONLY_LENGTH));
      if (held_results[eu] != 0)
        fail($sformatf("EU%0d: the write stage held back a result in %0d cycles, though every write merged into a live entry or had a free one",
                       eu, held_results[eu]));
    end

    be_by_opcode = 0;
    model.be_by_opcode = 0;
    alu_latency_min = 2;
    alu_latency_max = 2;
    $display("dump registers");
    run_on_slots(DUMP_IP, 4);
    check_error(0);
    check_status(0);
  endtask

  // Whole-register writes that bypass the merge buffer
  //
  // Every EU runs one thread of conflict-free code, each instruction writing other registers than the few
  // before it, so no write can merge into the entry of an earlier one. In the first stream SIMD32 word
  // instructions read r0 and r1 as scalars (banks 0 and 1) and write a pair of registers whole in banks 2
  // and 3. In the second, SIMD32 dword instructions read and write as in the sustained workload: pass p
  // reads src0 in bank p and src1 in bank p + 2 and writes bank p + 2, so the banks read turn in every
  // cycle and each write lands in a cycle that reads the other two banks. Every write must go straight to
  // its bank, and each stream must issue in every cycle of the window, which leaves out 64 cycles after
  // the first pass and before the last.
  localparam int DIRECT_LOAD_IP = 0;
  localparam int DIRECT_IP = 16;
  localparam int DIRECT_TURN_IP = 208;
  localparam int DIRECT_DUMP_IP = 400;
  localparam int DIRECT_LENGTH = 192;
  localparam int DIRECT_TURN_LENGTH = 96;
  localparam int DIRECT_EDGE = 64;

  int direct_pairs [12] = '{2, 5, 8, 18, 21, 24, 34, 37, 40, 50, 53, 56};
  int turn_sources [4] = '{0, 16, 32, 48};
  int turn_targets [8] = '{8, 24, 40, 56, 72, 88, 104, 120};

  task automatic test_direct_writes();
    bit [127:0] words [$];

    // Load, both streams and dump
    foreach (turn_sources[g])
      words.push_back(isa::send(127, 1, turn_sources[g], 4, {2'b00, 30'($urandom)}));
    foreach (turn_targets[g])
      words.push_back(isa::send(127, 1, turn_targets[g], 4, {2'b00, 30'($urandom)}));
    words.push_back(isa::send(127, 1, 0, 0, 32'h1, 1));
    load(DIRECT_LOAD_IP, words);
    words.delete();
    for (int i = 0; i < DIRECT_LENGTH; i++)
      words.push_back(isa::alu(1 + i % 3, 2, 0, direct_pairs[i % $size(direct_pairs)], isa::region(0, 0, 0, 0, 0),
                               isa::region(1, 0, 0, 0, 0), i == DIRECT_LENGTH - 1));
    load(DIRECT_IP, words);
    words.delete();
    for (int i = 0; i < DIRECT_TURN_LENGTH; i++)
      words.push_back(isa::alu(1 + i % 3, 2, 1, turn_targets[i % 8], isa::rows(turn_sources[i % 4], 1),
                               isa::rows(turn_targets[(i + 1) % 8], 1), i == DIRECT_TURN_LENGTH - 1));
    load(DIRECT_TURN_IP, words);
    words.delete();
    foreach (turn_targets[g])
      words.push_back(isa::send(turn_targets[g], 4, 0, 0, 32'h00d1_0000 + g, g == 7));
    load(DIRECT_DUMP_IP, words);
    load_and_dump_programs(0);
    $display("load registers");
    run_on_slots(LOAD_IP, 1);
    run_on_slots(DIRECT_LOAD_IP, 1);

    // Run each stream with every result whole
    be_by_opcode = 0;
    model.be_by_opcode = 0;
    alu_partial_pct = 0;
    model.partial_pct = 0;
    alu_latency_min = 2;
    alu_latency_max = 2;
    $display("whole-register writes in banks that no pass reads");
    direct_stream(DIRECT_IP, 2 * DIRECT_LENGTH, "direct_write_rate_pct");
    $display("whole-register writes in the banks that each cycle leaves free");
    direct_stream(DIRECT_TURN_IP, 4 * DIRECT_TURN_LENGTH, "direct_turn_rate_pct");

    $display("dump registers");
    run_on_slots(DUMP_IP, 1);
    run_on_slots(DIRECT_DUMP_IP, 1);
    check_error(0);
    check_status(0);
  endtask

  // Run one stream on every EU and check one pass a cycle inside the window
  task automatic direct_stream(int ip, int expected, string figure);
    real lowest;
    string line;
    foreach (issue_log[eu])
      issue_log[eu].delete();
    log_issues = 1;
    for (int eu = 0; eu < EUS; eu++)
      dispatch(eu, 0, ip);
    wait_idle();
    log_issues = 0;

    // Count passes inside the window
    lowest = 10;
    line = "passes per cycle:";
    for (int eu = 0; eu < EUS; eu++) begin
      longint first;
      longint last;
      int passes;
      int length;
      real rate;
      if (issue_log[eu].size() != expected) begin
        fail($sformatf("EU%0d: %0d passes seen, expected %0d", eu, issue_log[eu].size(), expected));
        continue;
      end
      first = issue_log[eu][0].cycle + DIRECT_EDGE;
      last = issue_log[eu][$].cycle - DIRECT_EDGE;
      length = int'(last - first);
      passes = 0;
      for (int i = 0; i < issue_log[eu].size(); i++)
        if (issue_log[eu][i].cycle >= first && issue_log[eu][i].cycle < last)
          passes++;
      rate = real'(passes) / real'(length);
      line = {line, $sformatf(" %0.3f", rate)};
      if (rate < lowest)
        lowest = rate;
      if (passes != length)
        fail($sformatf("EU%0d issued %0d passes in %0d cycles of conflict-free code, expected one a cycle",
                       eu, passes, length));
    end
    $display("%s", line);
    $display("FIGURE %s %0.1f", figure, 100.0 * lowest);
  endtask

  // STATUS across presetn while slots are busy
  //
  // Slot 3 of every EU waits at its EOT for a response that the data port holds, so STATUS must read
  // 0x08080808 throughout. presetn is held low over four pclk edges before each read. The reads are under
  // way at the release, or have their setup phase at the first to fifth edge after it.
  localparam int STATUS_IP = 0;
  localparam bit [31:0] STATUS_BUSY = 32'h0808_0808;

  task automatic test_status_reset();
    bit [127:0] words [$];
    longint base;
    words.push_back(isa::send(0, 1, 8, 1, 32'h0000_0081));
    words.push_back(isa::alu(1, 0, 1, 9, isa::rows(0, 1), isa::rows(1, 1), 1));
    load(STATUS_IP, words);
    load_and_dump_programs(0);
    $display("load registers");
    run_on_slots(LOAD_IP, 4);

    // Busy slots
    hold_returns = 1;
    for (int eu = 0; eu < EUS; eu++)
      dispatch(eu, 3, STATUS_IP);
    cycles(40);
    check_status(STATUS_BUSY);

    // Reads around the release, edge 0 for the read under way
    for (int edge_number = 0; edge_number <= 5; edge_number++) begin
      string what;
      if (edge_number == 0)
        what = "STATUS read under way at the APB release";
      else
        what = $sformatf("STATUS read with its setup phase at edge %0d after the APB release", edge_number);
      $display("%s", what);
      @(posedge pclk);
      #1.0;
      base = pclk_edges;
      apb_post(0, 12'h008, STATUS_BUSY, 1, 0, what, edge_number == 0 ? base + 3 : base + 4 + edge_number);
      apb_reset(base + 1, 4);
      apb_wait_all();
      apb_check(12'h008, STATUS_BUSY, {what, ", next read"});
    end

    // Let the threads end
    $display("responses released");
    hold_returns = 0;
    wait_idle();
    run_on_slots(DUMP_IP, 4);
    check_error(0);
    check_status(0);
  endtask

  // SEND beats from one EU
  //
  // Four threads on one EU run 200 SENDs without response, mlen 1 to 4 in turn, and dp_send_ready stays
  // high. The window runs from the cycle of the 100th beat to that of the 100th beat before the last, so
  // only the start and end of the stream fall outside it, and every cycle inside must carry a beat.
  localparam int SEND_RATE_IP = 0;
  localparam int SEND_RATE_LENGTH = 200;
  localparam int SEND_RATE_EDGE = 100;

  task automatic test_send_rate();
    bit [127:0] words [$];
    int eus [2];
    real lowest;
    eus = '{0, 2};

    // Keep dp_send_ready high, whatever an earlier test in the run left
    send_hold = 0;
    send_ready_pct = 100;
    for (int i = 0; i < SEND_RATE_LENGTH; i++)
      words.push_back(isa::send(i % 12, 1 + i % 4, 0, 0, 32'h0700_0000 + i, i == SEND_RATE_LENGTH - 1));
    load(SEND_RATE_IP, words);
    load_and_dump_programs(0);
    $display("load registers");
    run_on_slots(LOAD_IP, 4);

    lowest = 10;
    foreach (eus[k]) begin
      int eu;
      int count;
      int beats;
      longint first;
      longint last;
      real rate;
      eu = eus[k];
      $display("SEND stream of four threads on EU%0d alone", eu);
      send_log[eu].delete();
      log_issues = 1;
      for (int slot = 0; slot < 4; slot++)
        dispatch(eu, slot, SEND_RATE_IP);
      wait_idle();
      log_issues = 0;
      count = send_log[eu].size();
      if (count < 4 * SEND_RATE_EDGE) begin
        fail($sformatf("EU%0d: only %0d beats seen", eu, count));
        continue;
      end
      first = send_log[eu][SEND_RATE_EDGE].cycle;
      last = send_log[eu][count - 1 - SEND_RATE_EDGE].cycle;
      beats = count - 1 - 2 * SEND_RATE_EDGE;
      rate = real'(beats) / real'(last - first);
      $display("  EU%0d: %0d beats in %0d cycles, %0d beats in all", eu, beats, last - first, count);
      $display("FIGURE send_rate_eu%0d_pct %0.1f", eu, 100.0 * rate);
      if (rate < lowest)
        lowest = rate;
      if (last - first != beats)
        fail($sformatf("EU%0d: %0d beats in %0d cycles, below one beat a cycle", eu, beats, last - first));
    end

    $display("dump registers");
    run_on_slots(DUMP_IP, 4);
    check_error(0);
    check_status(0);
  endtask

  // Two-cycle reads against a full operand FIFO
  //
  // Every pass reads both sources in one bank (r0 and r16, then r1 and r17), so it leaves issue over two
  // cycles, and the ALUs take passes rarely and with long latency, so issue waits for operand credits and
  // in-flight entries in most cycles. The second cycle of such a pass must wait for them like the first.
  localparam int SPLIT_IP = 0;
  localparam int SPLIT_LENGTH = 48;

  task automatic test_split_credits();
    bit [127:0] words [$];
    for (int i = 0; i < SPLIT_LENGTH; i++)
      words.push_back(isa::alu(1 + i % 3, 1, 1, 40 + 4 * (i % 4), isa::rows(0, 1), isa::rows(16, 1),
                               i == SPLIT_LENGTH - 1));
    load(SPLIT_IP, words);
    load_and_dump_programs(0);
    $display("load registers");
    run_on_slots(LOAD_IP, 4);

    foreach (alu_ready_pct[n])
      alu_ready_pct[n] = 15 + 20 * n;
    for (int latency = 1; latency <= 8; latency += 7) begin
      $display("two-cycle reads, ALU latency %0d", latency);
      alu_latency_min = latency;
      alu_latency_max = 8;
      run_on_slots(SPLIT_IP, 4);
    end
    alu_ready_pct = '{100, 100, 100, 100};
    alu_latency_min = 2;
    alu_latency_max = 2;
    $display("dump registers");
    run_on_slots(DUMP_IP, 4);
    check_error(0);
    check_status(0);
  endtask

  // Response beats that rewrite a register while ALU writes hold the merge entries
  //
  // Thread 0 of EU0 sends r30 with a response to r2 to r5, then runs twenty SIMD8 dword instructions that
  // write r20 to r27 in turn from r28 and r29, and ends on one that reads r2 and r4 and writes r31. The ALU
  // takes a pass in every cycle and returns it one cycle later with its low 16 bytes enabled, so each pass
  // is a partial write that holds a merge entry. Counting from the cycle in which the data port takes the
  // SEND's beat as cycle 0, the data port offers the low half of r2 in cycle 1 and the whole of r2 in cycle
  // 1 + d. After g idle cycles it offers r4 (bytes 0-7 and 16-23) and r5 (bytes 8-15 and 24-31) one after
  // the other, in one order and then the other, and r3 gets no beat. A beat that the block does not take at
  // once delays the later ones. Each case starts from a core reset with the registers loaded again. The EOT
  // pass must read the second r2 beat and the r4 beat over the old r4, and the dump must show r5 as its beat
  // over the old r5, r3 unchanged and r20 to r31 changed by their ALU writes alone.
  localparam int RESTART_IP = 0;
  localparam int RESTART_WORK = 20;
  localparam int RESTART_DELAYS = 7;
  localparam int RESTART_GAPS = 7;
  localparam bit [31:0] RESTART_FIRST_BE = 32'h0000_ffff;
  localparam bit [31:0] RESTART_R4_BE = 32'h00ff_00ff;
  localparam bit [31:0] RESTART_R5_BE = 32'hff00_ff00;

  bit           restart_watch = 0;
  int           restart_clock = -1;
  bit           restart_fresh = 1;
  string        restart_offers [$];
  int           restart_passes = 0;
  logic [255:0] restart_read [2];
  logic [255:0] restart_dump [32];
  int           restart_beat = 0;

  // Watch the SEND, the return beats, the EOT pass and the dump of EU0 thread 0
  always @(posedge clk) begin
    if (!rst_n || !restart_watch) begin
      restart_fresh = 1;
      restart_beat = 0;
    end else begin
      if (restart_clock >= 0)
        restart_clock++;
      if (dp_send_valid === 1'b1 && dp_send_ready && dp_send_eu == 0 && dp_send_thread == 0 && dp_send_rlen != 0)
        restart_clock = 0;
      if (dp_ret_valid && restart_fresh && restart_clock > 0)
        restart_offers.push_back($sformatf("r%0d in %0d", dp_ret_reg, restart_clock));
      restart_fresh = !dp_ret_valid || dp_ret_ready === 1'b1;
      if (alu_issue_valid[0] === 1'b1 && alu_issue_ready[0] && alu_ctrl[0][13:11] == 0) begin
        restart_passes++;
        restart_read[0] = alu_src0[0];
        restart_read[1] = alu_src1[0];
      end
      if (dp_send_valid === 1'b1 && dp_send_ready && dp_send_eu == 0 && dp_send_thread == 0
          && dp_send_desc[31:16] == 16'h00d0) begin
        restart_dump[4 * dp_send_desc[2:0] + restart_beat] = dp_send_data;
        restart_beat = dp_send_last ? 0 : restart_beat + 1;
      end
    end
  end

  // Byte numbers of a mask, such as 0-7,16-23
  function automatic string byte_ranges(bit [31:0] mask);
    string text;
    text = "";
    for (int k = 0; k < 32; k++) begin
      int last;
      if (!mask[k] || (k > 0 && mask[k - 1]))
        continue;
      last = k;
      while (last < 31 && mask[last + 1])
        last++;
      text = {text, text == "" ? "" : ",", last == k ? $sformatf("%0d", k) : $sformatf("%0d-%0d", k, last)};
    end
    return text;
  endfunction

  function automatic bit [255:0] byte_mask(bit [31:0] enables);
    bit [255:0] mask;
    for (int k = 0; k < 32; k++)
      mask[k*8 +: 8] = {8{enables[k]}};
    return mask;
  endfunction

  function automatic bit [31:0] wrong_bytes(logic [255:0] seen, bit [255:0] expected);
    bit [31:0] mask;
    for (int k = 0; k < 32; k++)
      mask[k] = seen[k*8 +: 8] !== expected[k*8 +: 8];
    return mask;
  endfunction

  // Put the scripted response in the model
  // The model answers the SEND with whole beats of its own, so r2 to r5 are set to what the scripted beats
  // leave, and the EOT pass, the thread's last, is given those sources and its write of r31 again.
  function automatic void restart_expect(bit [255:0] response [6]);
    alu_expect_t item;
    bit [255:0] result;
    bit [31:0] enables;
    int last;
    for (int r = 2; r <= 5; r++)
      for (int k = 0; k < 32; k++)
        model.write_byte(0, 0, 32 * r + k, response[r][k*8 +: 8], 1);
    last = model.alu_queue[0][0].size() - 1;
    if (last != RESTART_WORK || !model.alu_queue[0][0][last].thread_end) begin
      fail($sformatf("return_restart: %0d passes due at the dispatch, expected %0d", last + 1, RESTART_WORK + 1));
      return;
    end
    item = model.alu_queue[0][0][last];
    item.src0 = response[2];
    item.src1 = response[4];
    model.alu_queue[0][0][last] = item;
    result = alu_result(item.ctrl[7:0], 1, item.src0, item.src1);
    enables = opcode_be(item.ctrl[7:0]);
    for (int k = 0; k < 32; k++)
      if (enables[k])
        model.write_byte(0, 0, 32 * 31 + k, result[k*8 +: 8], 1);
  endfunction

  // Run one case and print its outcome
  task automatic restart_case(input int delay, input int gap, input bit r5_first, output bit failed);
    bit [31:0] key;
    bit [255:0] old [6];
    bit [255:0] beat [6];
    bit [255:0] first;
    bit [255:0] response [6];
    bit [31:0] known;
    int threads;
    string line;
    string wrong;

    // Fresh state
    core_reset(4);
    run_on_slots(LOAD_IP, 1, 1);
    for (int r = 2; r <= 5; r++)
      model.read_register(0, 0, r, old[r], known);

    // Script the beats
    key = 32'h0052_0000 + 16 * delay + gap;
    first = return_data(0, 0, ~key, 2);
    for (int r = 2; r <= 5; r++)
      beat[r] = return_data(0, 0, key, r);
    u_data_port.script(2, RESTART_FIRST_BE, first, 0);
    u_data_port.script(2, '1, beat[2], delay);
    if (r5_first)
      u_data_port.script(5, RESTART_R5_BE, beat[5], delay + 1 + gap);
    u_data_port.script(4, RESTART_R4_BE, beat[4], delay + 1 + gap);
    if (!r5_first)
      u_data_port.script(5, RESTART_R5_BE, beat[5], delay + 1 + gap);
    response[2] = beat[2];
    response[3] = old[3];
    response[4] = (beat[4] & byte_mask(RESTART_R4_BE)) | (old[4] & ~byte_mask(RESTART_R4_BE));
    response[5] = (beat[5] & byte_mask(RESTART_R5_BE)) | (old[5] & ~byte_mask(RESTART_R5_BE));

    // Run the thread and dump
    restart_offers.delete();
    restart_clock = -1;
    restart_passes = 0;
    restart_read = '{default: 'x};
    restart_dump = '{default: 'x};
    restart_watch = 1;
    threads = dispatch_count;
    dispatch(0, 0, RESTART_IP);
    wait (dispatch_count == threads + 1);
    restart_expect(response);
    wait_idle();
    run_on_slots(DUMP_IP, 1, 1);
    restart_watch = 0;

    // Compare the EOT reads and the registers
    wrong = "";
    if (restart_passes != RESTART_WORK + 1)
      wrong = $sformatf(", %0d passes", restart_passes);
    else begin
      if (wrong_bytes(restart_read[0], response[2]) != 0)
        wrong = {wrong, ", EOT read r2 wrong in bytes ", byte_ranges(wrong_bytes(restart_read[0], response[2]))};
      if (wrong_bytes(restart_read[1], response[4]) != 0)
        wrong = {wrong, ", EOT read r4 wrong in bytes ", byte_ranges(wrong_bytes(restart_read[1], response[4]))};
    end
    for (int r = 2; r < 32; r++) begin
      bit [255:0] expected;
      bit [31:0] mask;
      if (r > 5 && r < 20)
        continue;
      model.read_register(0, 0, r, expected, known);
      mask = wrong_bytes(restart_dump[r], expected) & known;
      if (known != '1)
        wrong = {wrong, $sformatf(", r%0d not known to the model", r)};
      if (mask != 0)
        wrong = {wrong, $sformatf(", r%0d wrong in bytes %s", r, byte_ranges(mask))};
    end
    line = $sformatf("  d %0d g %0d, beats offered:", delay, gap);
    foreach (restart_offers[i])
      line = {line, i == 0 ? " " : ", ", restart_offers[i]};
    failed = wrong != "";
    $display("%s%s", line, failed ? {", FAIL", wrong} : ", pass");
  endtask

  task automatic test_return_restart();
    bit [127:0] words [$];
    int failures;
    string first_failure;

    // Load, restart and dump programs
    words.push_back(isa::send(30, 1, 2, 4, 32'h0052_0000));
    for (int k = 0; k < RESTART_WORK; k++)
      words.push_back(isa::alu(8'h21 + k % 3, 0, 1, 20 + k % 8, isa::rows(28, 1), isa::rows(29, 1)));
    words.push_back(isa::alu(8'h22, 0, 1, 31, isa::rows(2, 1), isa::rows(4, 1), 1));
    load(RESTART_IP, words);
    load_and_dump_programs(0);

    // Every pass taken at once and back a cycle later with its low half
    alu_ready_pct = '{100, 100, 100, 100};
    alu_hold = '{0, 0, 0, 0};
    alu_result_pct = 100;
    alu_latency_min = 1;
    alu_latency_max = 1;
    be_by_opcode = 1;
    model.be_by_opcode = 1;
    send_hold = 0;
    send_ready_pct = 100;
    ret_pct = 100;
    ret_shuffle = 0;
    ret_align = 0;
    hold_returns = 0;
    burst_period = 0;
    fill_pct = 100;
    dispatch_pct = 100;

    // Sweep the second r2 beat and the gap before r4 and r5
    $display("restarted returns under partial ALU writes, MERGE_DEPTH %0d", merge_depth);
    failures = 0;
    first_failure = "";
    for (int order = 0; order < 2; order++) begin
      $display("%s first", order == 0 ? "r4" : "r5");
      for (int delay = 1; delay <= RESTART_DELAYS; delay++)
        for (int gap = 0; gap <= RESTART_GAPS; gap++) begin
          bit failed;
          restart_case(delay, gap, order == 1, failed);
          if (failed && failures == 0)
            first_failure = $sformatf("d %0d g %0d with %s first", delay, gap, order == 0 ? "r4" : "r5");
          failures += failed;
        end
    end
    $display("return_restart: %0d of %0d cases failed%s", failures, 2 * RESTART_DELAYS * (RESTART_GAPS + 1),
             failures > 0 ? {", the first at ", first_failure} : "");
    if (failures > 0)
      fail($sformatf("return_restart: %0d cases failed", failures));

    be_by_opcode = 0;
    model.be_by_opcode = 0;
    alu_latency_min = 2;
    alu_latency_max = 2;
    check_error(0);
    check_status(0);
  endtask

  initial begin
    if ($value$plusargs("seed=%d", seed))
      $display("seed %0d", seed);
    if ($value$plusargs("merge_depth=%d", merge_depth))
      $display("MERGE_DEPTH %0d in the RTL under test", merge_depth);
    void'($urandom(seed));
    model.seed = seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("run %s", test_name);
    begin
      int first;
      first = 0;
      for (int position = 0; position <= test_name.len(); position++) begin
        if (position == test_name.len() || test_name[position] == ",") begin
          run_names.push_back(test_name.substr(first, position - 1));
          first = position + 1;
        end
      end
    end

    // Both resets at start, over several edges of every clock
    #20.0;
    checks_on = 1;
    #20.3;
    presetn = 1;
    rst_n = 1;
    repeat (8) @(posedge pclk);

    // Run each named test in turn
    // Sign-off takes at most 12 bench runs, so one run may name several tests, separated by commas.
    foreach (run_names[index]) begin
      string run_name;
      run_name = run_names[index];
      $display("test %s", run_name);
      case (run_name)
        "workload": test_workload();
        "random": test_random(0);
        "merge": test_merge();
        "merge_rules": test_merge_rules();
        "reset_core": test_reset_core();
        "reset_apb": test_reset_apb();
        "errors": test_errors();
        "banks": test_banks();
        "threads": begin
          test_threads();
          test_thread_switch();
        end
        "send_pressure": test_send_pressure();
        "partial_writes": test_partial_writes();
        "partial_rewrite": test_partial_rewrite();
        "bank_claims": test_bank_claims();
        "status_reset": test_status_reset();
        "send_rate": test_send_rate();
        "split_credits": test_split_credits();
        "lone_bytes": test_lone_bytes();
        "direct_writes": test_direct_writes();
        "return_restart": test_return_restart();
        default: fail($sformatf("unknown run %s", run_name));
      endcase
    end
    finish();
  end

  // Watchdog
  initial begin
    #400us;
    fail("watchdog: the run did not finish");
    finish();
  end

endmodule
