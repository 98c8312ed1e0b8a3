Partition ports
===============

Every copy of ``eu_partition`` (``u_eu0`` to ``u_eu3``) has the ports below.
They are instantiated with no parameter override. Every output comes from a
flip-flop (``inst_ready`` also passes an AND with ``rst_n``), and every input
lands in a flip-flop, so no path crosses the partition combinationally.

=========================  =====  ============================================================
Port                       Dir    Description
=========================  =====  ============================================================
clk                        in     the partition's clock from its ``clock_mux`` at the top
rst_n                      in     core reset after the top's ``sync_2ff`` (asynchronous
                                  assertion, release on ``clk``)
cfg_enable                 in     issue enable from ``CTRL`` [n], synchronized at the top
scan_en                    in     shift enable; also the test enable of every ``clock_gate``
scan_in[5:0]               in     chain inputs
scan_out[5:0]              out    chain outputs (tied low in RTL; stitched after placement)
inst_valid                 in     next queued instruction
inst_ready                 out    registered; the queue pops on ``inst_valid && inst_ready``
inst_thread[2:0]           in     thread slot of the instruction
inst_data[127:0]           in     the instruction
eot_valid                  out    one-cycle pulse: the thread's EOT instruction has issued
eot_thread[2:0]            out    its thread slot
alu_issue_valid            out    as ``alu<n>_issue_valid`` at the top
alu_issue_ready            in
alu_src0[255:0]            out
alu_src1[255:0]            out
alu_ctrl[13:0]             out
alu_result_valid           in
alu_result_ready           out    from a flip-flop alone, cleared at the first ``clk`` edge at which
                                  ``rst_n`` is low
alu_result_data[255:0]     in
alu_result_be[31:0]        in
send_valid                 out    one payload beat into the EU's send buffer at the top
send_data[255:0]           out
send_thread[2:0]           out
send_desc[31:0]            out
send_rreg[6:0]             out
send_rlen[2:0]             out
send_last                  out
send_credit                in     one-cycle pulse: one send-buffer entry has been freed
ret_valid                  in     a return beat for this EU (decoded from ``dp_ret_eu`` at the
                                  top, one cycle after the pin register)
ret_thread[2:0]            in
ret_reg[6:0]               in
ret_be[31:0]               in
ret_data[255:0]            in
ret_release                out    one-cycle pulse: one return credit is given back
err_illegal                out    one-cycle pulse: an illegal instruction was dropped
err_unmatched              out    one-cycle pulse: an unmatched return beat was dropped
=========================  =====  ============================================================

Send credits
  The partition holds ``SEND_DEPTH`` credits after reset. A SEND payload pass
  takes one credit when it leaves stage A, so every beat already in stages R,
  M and G has a send-buffer entry reserved. ``send_valid`` has no ready. The
  top raises ``send_credit`` for one cycle each time a beat leaves the EU's
  send buffer.

Return credits
  The top charges one credit of an EU for each partial beat (``ret_be`` not
  all ones) as the beat enters the pin register. For every partial beat that
  it receives, the partition raises ``ret_release`` exactly once: when the
  beat was dropped, when it was merged into an existing entry, or when the
  return entry that it took has been written back and left empty. Only
  partial beats start return entries, so every return entry that holds
  return data is covered by a credit until then. Full beats take no credit
  and give none back, and full beats alone never lower ``dp_ret_ready``.

Timing at the boundary
  Inputs are registered in the partition in the cycle after they leave a
  flip-flop at the top, and outputs leave a partition flip-flop and land in a
  top flip-flop (or at a top pin, for the ALU ports, which the top passes
  straight through). The return bus is the exception in length: it runs from
  the pin register at the south centre along the spine to all four partitions.
