// Ibar-SplitSeq top

module splitseq (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         test_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out,

  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [8:0]   fill_addr,
  input  logic [127:0] fill_data,

  input  logic         dispatch_valid,
  output logic         dispatch_ready,
  input  logic [1:0]   dispatch_eu,
  input  logic [2:0]   dispatch_thread,
  input  logic [8:0]   dispatch_ip,

  output logic         alu0_issue_valid,
  input  logic         alu0_issue_ready,
  output logic [255:0] alu0_src0,
  output logic [255:0] alu0_src1,
  output logic [13:0]  alu0_ctrl,
  input  logic         alu0_result_valid,
  output logic         alu0_result_ready,
  input  logic [255:0] alu0_result_data,
  input  logic [31:0]  alu0_result_be,

  output logic         alu1_issue_valid,
  input  logic         alu1_issue_ready,
  output logic [255:0] alu1_src0,
  output logic [255:0] alu1_src1,
  output logic [13:0]  alu1_ctrl,
  input  logic         alu1_result_valid,
  output logic         alu1_result_ready,
  input  logic [255:0] alu1_result_data,
  input  logic [31:0]  alu1_result_be,

  output logic         alu2_issue_valid,
  input  logic         alu2_issue_ready,
  output logic [255:0] alu2_src0,
  output logic [255:0] alu2_src1,
  output logic [13:0]  alu2_ctrl,
  input  logic         alu2_result_valid,
  output logic         alu2_result_ready,
  input  logic [255:0] alu2_result_data,
  input  logic [31:0]  alu2_result_be,

  output logic         alu3_issue_valid,
  input  logic         alu3_issue_ready,
  output logic [255:0] alu3_src0,
  output logic [255:0] alu3_src1,
  output logic [13:0]  alu3_ctrl,
  input  logic         alu3_result_valid,
  output logic         alu3_result_ready,
  input  logic [255:0] alu3_result_data,
  input  logic [31:0]  alu3_result_be,

  output logic         dp_send_valid,
  input  logic         dp_send_ready,
  output logic [255:0] dp_send_data,
  output logic [1:0]   dp_send_eu,
  output logic [2:0]   dp_send_thread,
  output logic [31:0]  dp_send_desc,
  output logic [6:0]   dp_send_rreg,
  output logic [2:0]   dp_send_rlen,
  output logic         dp_send_last,

  input  logic         dp_ret_valid,
  output logic         dp_ret_ready,
  input  logic [1:0]   dp_ret_eu,
  input  logic [2:0]   dp_ret_thread,
  input  logic [6:0]   dp_ret_reg,
  input  logic [31:0]  dp_ret_be,
  input  logic [255:0] dp_ret_data,

  input  logic [11:0]  apb_addr,
  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [31:0]  apb_wdata,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr
);

  logic         core_clock;
  logic         apb_clock;
  logic [3:0]   eu_clock;
  logic [3:0]   eu_reset_n;
  logic [3:0]   eu_test_clock;
  logic         top_test_clock;
  logic         core_reset_n;
  logic         apb_reset_n;

  logic [3:0]   issue_enable_apb;
  logic [3:0]   issue_enable;
  logic [31:0]  busy;
  logic [31:0]  busy_apb;
  logic [7:0]   error_pulse;
  logic [7:0]   error_event;

  logic         fill_busy;
  logic         read_enable;
  logic [8:0]   read_ip;
  logic [127:0] first_word;
  logic [127:0] second_word;
  logic [3:0]   push_valid;
  logic [2:0]   push_thread;
  logic [127:0] push_first;
  logic [127:0] push_second;
  logic         push_second_valid;
  logic [3:0]   queue_popped;

  logic [3:0]   inst_valid;
  logic [3:0]   inst_ready;
  logic [2:0]   inst_thread [4];
  logic [127:0] inst_data [4];
  logic [3:0]   eot_valid;
  logic [11:0]  eot_thread;

  logic [3:0]   send_valid;
  logic [301:0] send_beat [4];
  logic [255:0] send_data [4];
  logic [2:0]   send_thread [4];
  logic [31:0]  send_desc [4];
  logic [6:0]   send_rreg [4];
  logic [2:0]   send_rlen [4];
  logic [3:0]   send_last;
  logic [3:0]   send_credit;
  logic [3:0]   head_valid;
  logic [301:0] head_beat [4];
  logic [3:0]   head_pop;
  logic         west_valid;
  logic [302:0] west_beat;
  logic         west_take;
  logic         east_valid;
  logic [302:0] east_beat;
  logic         east_take;

  logic [3:0]   ret_valid;
  logic [2:0]   ret_thread;
  logic [6:0]   ret_reg;
  logic [31:0]  ret_be;
  logic [255:0] ret_data;
  logic [3:0]   ret_release;
  logic [3:0]   err_illegal;
  logic [3:0]   err_unmatched;

  logic [5:0]   scan_chain [5];

  // Scan group clocks
  test_control u_test_control (
    .test_clk       (test_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .eu3_test_clock (eu_test_clock[3]),
    .eu2_test_clock (eu_test_clock[2]),
    .eu1_test_clock (eu_test_clock[1]),
    .eu0_test_clock (eu_test_clock[0]),
    .top_test_clock (top_test_clock)
  );

  // Root clock selection
  clock_mux u_core_clock_mux (
    .clk0    (clk),
    .clk1    (top_test_clock),
    .select  (test_mode),
    .clk_out (core_clock)
  );

  clock_mux u_apb_clock_mux (
    .clk0    (pclk),
    .clk1    (top_test_clock),
    .select  (test_mode),
    .clk_out (apb_clock)
  );

  clock_mux u_eu0_clock_mux (
    .clk0    (clk),
    .clk1    (eu_test_clock[0]),
    .select  (test_mode),
    .clk_out (eu_clock[0])
  );

  clock_mux u_eu1_clock_mux (
    .clk0    (clk),
    .clk1    (eu_test_clock[1]),
    .select  (test_mode),
    .clk_out (eu_clock[1])
  );

  clock_mux u_eu2_clock_mux (
    .clk0    (clk),
    .clk1    (eu_test_clock[2]),
    .select  (test_mode),
    .clk_out (eu_clock[2])
  );

  clock_mux u_eu3_clock_mux (
    .clk0    (clk),
    .clk1    (eu_test_clock[3]),
    .select  (test_mode),
    .clk_out (eu_clock[3])
  );

  // Reset synchronizers
  sync_2ff u_core_reset_sync (
    .clk   (core_clock),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (core_reset_n)
  );

  // The fill, dispatch and return ports are released by synchronizers of
  // their own, placed by their pins. Each partition's synchronizer sits in its
  // queue and is cleared by core_reset_n.

  sync_2ff u_apb_reset_sync (
    .clk   (apb_clock),
    .rst_n (presetn),
    .d     (1'b1),
    .q     (apb_reset_n)
  );

  // Instruction fill and fetch
  instruction_buffer u_instruction_buffer (
    .clk           (core_clock),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .fill_addr     (fill_addr),
    .fill_data     (fill_data),
    .fill_busy     (fill_busy),
    .read_enable   (read_enable),
    .read_ip       (read_ip),
    .first_word    (first_word),
    .second_word   (second_word)
  );

  fetch_sequencer u_fetch_sequencer (
    .clk               (core_clock),
    .rst_n             (rst_n),
    .dispatch_valid    (dispatch_valid),
    .dispatch_ready    (dispatch_ready),
    .dispatch_eu       (dispatch_eu),
    .dispatch_thread   (dispatch_thread),
    .dispatch_ip       (dispatch_ip),
    .fill_busy         (fill_busy),
    .read_enable       (read_enable),
    .read_ip           (read_ip),
    .first_word        (first_word),
    .second_word       (second_word),
    .push_valid        (push_valid),
    .push_thread       (push_thread),
    .push_first        (push_first),
    .push_second       (push_second),
    .push_second_valid (push_second_valid),
    .queue_popped      (queue_popped),
    .eot_valid         (eot_valid),
    .eot_thread        (eot_thread),
    .busy              (busy)
  );

  instruction_queue u_queue0 (
    .clk               (core_clock),
    .rst_n             (core_reset_n),
    .partition_clk     (eu_clock[0]),
    .partition_rst_n   (eu_reset_n[0]),
    .scan_en           (scan_en),
    .push_valid        (push_valid[0]),
    .push_thread       (push_thread),
    .push_first        (push_first),
    .push_second       (push_second),
    .push_second_valid (push_second_valid),
    .popped            (queue_popped[0]),
    .inst_valid        (inst_valid[0]),
    .inst_ready        (inst_ready[0]),
    .inst_thread       (inst_thread[0]),
    .inst_data         (inst_data[0])
  );

  instruction_queue u_queue1 (
    .clk               (core_clock),
    .rst_n             (core_reset_n),
    .partition_clk     (eu_clock[1]),
    .partition_rst_n   (eu_reset_n[1]),
    .scan_en           (scan_en),
    .push_valid        (push_valid[1]),
    .push_thread       (push_thread),
    .push_first        (push_first),
    .push_second       (push_second),
    .push_second_valid (push_second_valid),
    .popped            (queue_popped[1]),
    .inst_valid        (inst_valid[1]),
    .inst_ready        (inst_ready[1]),
    .inst_thread       (inst_thread[1]),
    .inst_data         (inst_data[1])
  );

  instruction_queue u_queue2 (
    .clk               (core_clock),
    .rst_n             (core_reset_n),
    .partition_clk     (eu_clock[2]),
    .partition_rst_n   (eu_reset_n[2]),
    .scan_en           (scan_en),
    .push_valid        (push_valid[2]),
    .push_thread       (push_thread),
    .push_first        (push_first),
    .push_second       (push_second),
    .push_second_valid (push_second_valid),
    .popped            (queue_popped[2]),
    .inst_valid        (inst_valid[2]),
    .inst_ready        (inst_ready[2]),
    .inst_thread       (inst_thread[2]),
    .inst_data         (inst_data[2])
  );

  instruction_queue u_queue3 (
    .clk               (core_clock),
    .rst_n             (core_reset_n),
    .partition_clk     (eu_clock[3]),
    .partition_rst_n   (eu_reset_n[3]),
    .scan_en           (scan_en),
    .push_valid        (push_valid[3]),
    .push_thread       (push_thread),
    .push_first        (push_first),
    .push_second       (push_second),
    .push_second_valid (push_second_valid),
    .popped            (queue_popped[3]),
    .inst_valid        (inst_valid[3]),
    .inst_ready        (inst_ready[3]),
    .inst_thread       (inst_thread[3]),
    .inst_data         (inst_data[3])
  );

  // Send buffers and arbiters
  assign send_beat[0] = {send_last[0], send_rlen[0], send_rreg[0], send_desc[0], send_thread[0], send_data[0]};
  assign send_beat[1] = {send_last[1], send_rlen[1], send_rreg[1], send_desc[1], send_thread[1], send_data[1]};
  assign send_beat[2] = {send_last[2], send_rlen[2], send_rreg[2], send_desc[2], send_thread[2], send_data[2]};
  assign send_beat[3] = {send_last[3], send_rlen[3], send_rreg[3], send_desc[3], send_thread[3], send_data[3]};

  send_buffer u_send_buffer0 (
    .clk         (core_clock),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .send_valid  (send_valid[0]),
    .send_beat   (send_beat[0]),
    .send_credit (send_credit[0]),
    .head_valid  (head_valid[0]),
    .head_beat   (head_beat[0]),
    .pop         (head_pop[0])
  );

  send_buffer u_send_buffer1 (
    .clk         (core_clock),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .send_valid  (send_valid[1]),
    .send_beat   (send_beat[1]),
    .send_credit (send_credit[1]),
    .head_valid  (head_valid[1]),
    .head_beat   (head_beat[1]),
    .pop         (head_pop[1])
  );

  send_buffer u_send_buffer2 (
    .clk         (core_clock),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .send_valid  (send_valid[2]),
    .send_beat   (send_beat[2]),
    .send_credit (send_credit[2]),
    .head_valid  (head_valid[2]),
    .head_beat   (head_beat[2]),
    .pop         (head_pop[2])
  );

  send_buffer u_send_buffer3 (
    .clk         (core_clock),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .send_valid  (send_valid[3]),
    .send_beat   (send_beat[3]),
    .send_credit (send_credit[3]),
    .head_valid  (head_valid[3]),
    .head_beat   (head_beat[3]),
    .pop         (head_pop[3])
  );

  send_pair_arbiter u_send_pair_west (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .first_valid  (head_valid[0]),
    .first_beat   (head_beat[0]),
    .first_pop    (head_pop[0]),
    .second_valid (head_valid[1]),
    .second_beat  (head_beat[1]),
    .second_pop   (head_pop[1]),
    .out_valid    (west_valid),
    .out_beat     (west_beat),
    .out_take     (west_take)
  );

  send_pair_arbiter u_send_pair_east (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .first_valid  (head_valid[2]),
    .first_beat   (head_beat[2]),
    .first_pop    (head_pop[2]),
    .second_valid (head_valid[3]),
    .second_beat  (head_beat[3]),
    .second_pop   (head_pop[3]),
    .out_valid    (east_valid),
    .out_beat     (east_beat),
    .out_take     (east_take)
  );

  send_port u_send_port (
    .clk            (core_clock),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .west_valid     (west_valid),
    .west_beat      (west_beat),
    .west_take      (west_take),
    .east_valid     (east_valid),
    .east_beat      (east_beat),
    .east_take      (east_take),
    .dp_send_valid  (dp_send_valid),
    .dp_send_ready  (dp_send_ready),
    .dp_send_data   (dp_send_data),
    .dp_send_eu     (dp_send_eu),
    .dp_send_thread (dp_send_thread),
    .dp_send_desc   (dp_send_desc),
    .dp_send_rreg   (dp_send_rreg),
    .dp_send_rlen   (dp_send_rlen),
    .dp_send_last   (dp_send_last)
  );

  // Return pins and credits
  return_port u_return_port (
    .clk             (core_clock),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .partition_rst_n (eu_reset_n),
    .dp_ret_valid    (dp_ret_valid),
    .dp_ret_ready    (dp_ret_ready),
    .dp_ret_eu       (dp_ret_eu),
    .dp_ret_thread   (dp_ret_thread),
    .dp_ret_reg      (dp_ret_reg),
    .dp_ret_be       (dp_ret_be),
    .dp_ret_data     (dp_ret_data),
    .ret_valid       (ret_valid),
    .ret_thread      (ret_thread),
    .ret_reg         (ret_reg),
    .ret_be          (ret_be),
    .ret_data        (ret_data),
    .ret_release     (ret_release)
  );

  // APB registers and crossings
  apb_registers u_apb_registers (
    .clk          (apb_clock),
    .rst_n        (apb_reset_n),
    .apb_sel      (apb_sel),
    .apb_enable   (apb_enable),
    .apb_write    (apb_write),
    .apb_addr     (apb_addr),
    .apb_wdata    (apb_wdata),
    .apb_rdata    (apb_rdata),
    .apb_ready    (apb_ready),
    .apb_slverr   (apb_slverr),
    .issue_enable (issue_enable_apb),
    .status_busy  (busy_apb),
    .error_event  (error_event)
  );

  for (genvar eu = 0; eu < 4; eu++) begin : enable_loop
    sync_2ff u_enable_sync (
      .clk   (core_clock),
      .rst_n (core_reset_n),
      .d     (issue_enable_apb[eu]),
      .q     (issue_enable[eu])
    );
  end

  // Synchronize STATUS without reset
  // The APB reset leaves the slots as they are, so the busy bits keep following them through it and a read
  // right after presetn shows the busy slots.
  for (genvar slot = 0; slot < 32; slot++) begin : status_loop
    sync_2ff_no_reset u_status_sync (
      .clk   (apb_clock),
      .d     (busy[slot]),
      .q     (busy_apb[slot])
    );
  end

  assign error_pulse = {err_unmatched, err_illegal};

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : error_loop
    event_crossing u_error_crossing (
      .core_clk   (core_clock),
      .core_rst_n (core_reset_n),
      .core_pulse (error_pulse[bit_index]),
      .apb_clk    (apb_clock),
      .apb_pulse  (error_event[bit_index])
    );
  end

  // Execution units, west to east
  // Channels 0 to 5 run through the partitions in turn. The flow puts a
  // lockup latch on each link between two partitions.
  assign scan_chain[0] = scan_in[5:0];

  eu_partition u_eu0 (
    .clk              (eu_clock[0]),
    .rst_n            (eu_reset_n[0]),
    .cfg_enable       (issue_enable[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_chain[0]),
    .scan_out         (scan_chain[1]),
    .inst_valid       (inst_valid[0]),
    .inst_ready       (inst_ready[0]),
    .inst_thread      (inst_thread[0]),
    .inst_data        (inst_data[0]),
    .eot_valid        (eot_valid[0]),
    .eot_thread       (eot_thread[2:0]),
    .alu_issue_valid  (alu0_issue_valid),
    .alu_issue_ready  (alu0_issue_ready),
    .alu_src0         (alu0_src0),
    .alu_src1         (alu0_src1),
    .alu_ctrl         (alu0_ctrl),
    .alu_result_valid (alu0_result_valid),
    .alu_result_ready (alu0_result_ready),
    .alu_result_data  (alu0_result_data),
    .alu_result_be    (alu0_result_be),
    .send_valid       (send_valid[0]),
    .send_data        (send_data[0]),
    .send_thread      (send_thread[0]),
    .send_desc        (send_desc[0]),
    .send_rreg        (send_rreg[0]),
    .send_rlen        (send_rlen[0]),
    .send_last        (send_last[0]),
    .send_credit      (send_credit[0]),
    .ret_valid        (ret_valid[0]),
    .ret_thread       (ret_thread),
    .ret_reg          (ret_reg),
    .ret_be           (ret_be),
    .ret_data         (ret_data),
    .ret_release      (ret_release[0]),
    .err_illegal      (err_illegal[0]),
    .err_unmatched    (err_unmatched[0])
  );

  eu_partition u_eu1 (
    .clk              (eu_clock[1]),
    .rst_n            (eu_reset_n[1]),
    .cfg_enable       (issue_enable[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_chain[1]),
    .scan_out         (scan_chain[2]),
    .inst_valid       (inst_valid[1]),
    .inst_ready       (inst_ready[1]),
    .inst_thread      (inst_thread[1]),
    .inst_data        (inst_data[1]),
    .eot_valid        (eot_valid[1]),
    .eot_thread       (eot_thread[5:3]),
    .alu_issue_valid  (alu1_issue_valid),
    .alu_issue_ready  (alu1_issue_ready),
    .alu_src0         (alu1_src0),
    .alu_src1         (alu1_src1),
    .alu_ctrl         (alu1_ctrl),
    .alu_result_valid (alu1_result_valid),
    .alu_result_ready (alu1_result_ready),
    .alu_result_data  (alu1_result_data),
    .alu_result_be    (alu1_result_be),
    .send_valid       (send_valid[1]),
    .send_data        (send_data[1]),
    .send_thread      (send_thread[1]),
    .send_desc        (send_desc[1]),
    .send_rreg        (send_rreg[1]),
    .send_rlen        (send_rlen[1]),
    .send_last        (send_last[1]),
    .send_credit      (send_credit[1]),
    .ret_valid        (ret_valid[1]),
    .ret_thread       (ret_thread),
    .ret_reg          (ret_reg),
    .ret_be           (ret_be),
    .ret_data         (ret_data),
    .ret_release      (ret_release[1]),
    .err_illegal      (err_illegal[1]),
    .err_unmatched    (err_unmatched[1])
  );

  eu_partition u_eu2 (
    .clk              (eu_clock[2]),
    .rst_n            (eu_reset_n[2]),
    .cfg_enable       (issue_enable[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_chain[2]),
    .scan_out         (scan_chain[3]),
    .inst_valid       (inst_valid[2]),
    .inst_ready       (inst_ready[2]),
    .inst_thread      (inst_thread[2]),
    .inst_data        (inst_data[2]),
    .eot_valid        (eot_valid[2]),
    .eot_thread       (eot_thread[8:6]),
    .alu_issue_valid  (alu2_issue_valid),
    .alu_issue_ready  (alu2_issue_ready),
    .alu_src0         (alu2_src0),
    .alu_src1         (alu2_src1),
    .alu_ctrl         (alu2_ctrl),
    .alu_result_valid (alu2_result_valid),
    .alu_result_ready (alu2_result_ready),
    .alu_result_data  (alu2_result_data),
    .alu_result_be    (alu2_result_be),
    .send_valid       (send_valid[2]),
    .send_data        (send_data[2]),
    .send_thread      (send_thread[2]),
    .send_desc        (send_desc[2]),
    .send_rreg        (send_rreg[2]),
    .send_rlen        (send_rlen[2]),
    .send_last        (send_last[2]),
    .send_credit      (send_credit[2]),
    .ret_valid        (ret_valid[2]),
    .ret_thread       (ret_thread),
    .ret_reg          (ret_reg),
    .ret_be           (ret_be),
    .ret_data         (ret_data),
    .ret_release      (ret_release[2]),
    .err_illegal      (err_illegal[2]),
    .err_unmatched    (err_unmatched[2])
  );

  eu_partition u_eu3 (
    .clk              (eu_clock[3]),
    .rst_n            (eu_reset_n[3]),
    .cfg_enable       (issue_enable[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_chain[3]),
    .scan_out         (scan_chain[4]),
    .inst_valid       (inst_valid[3]),
    .inst_ready       (inst_ready[3]),
    .inst_thread      (inst_thread[3]),
    .inst_data        (inst_data[3]),
    .eot_valid        (eot_valid[3]),
    .eot_thread       (eot_thread[11:9]),
    .alu_issue_valid  (alu3_issue_valid),
    .alu_issue_ready  (alu3_issue_ready),
    .alu_src0         (alu3_src0),
    .alu_src1         (alu3_src1),
    .alu_ctrl         (alu3_ctrl),
    .alu_result_valid (alu3_result_valid),
    .alu_result_ready (alu3_result_ready),
    .alu_result_data  (alu3_result_data),
    .alu_result_be    (alu3_result_be),
    .send_valid       (send_valid[3]),
    .send_data        (send_data[3]),
    .send_thread      (send_thread[3]),
    .send_desc        (send_desc[3]),
    .send_rreg        (send_rreg[3]),
    .send_rlen        (send_rlen[3]),
    .send_last        (send_last[3]),
    .send_credit      (send_credit[3]),
    .ret_valid        (ret_valid[3]),
    .ret_thread       (ret_thread),
    .ret_reg          (ret_reg),
    .ret_be           (ret_be),
    .ret_data         (ret_data),
    .ret_release      (ret_release[3]),
    .err_illegal      (err_illegal[3]),
    .err_unmatched    (err_unmatched[3])
  );

  // Scan outputs
  // The top's own chains on channels 6 to 9 are stitched by the flow.
  assign scan_out = {4'd0, scan_chain[4]};

endmodule
