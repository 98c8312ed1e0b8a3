Design review
=============

The plan was reviewed before design work, against the requirements alone, by
working concrete cases through it: operation at full rate, limits, errors and
mode changes, and the budgets of area, pins, tracks, timing and power. A
second review of the plan followed with the same aim. Each row gives the
failing case, its severity, the change that was made, and the test or run
that covers it. Bench runs are named by their plusargs (``test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - ``add (32) r20 r10 r14`` with bank = r[1:0] puts both sources in bank 2
       on every pass; the pass waits on itself and the EU hangs.
     - serious
     - Bank = (r[1:0] + r[3:2]) mod 4. A same-bank pair is read over two cycles
       through a holding register, and the pass stalls exactly one cycle.
     - Bench ``test=banks``: same-bank sources 16 apart and sources 4, 8 and 12 apart, checking the data and the pass spacing (two cycles against one).
   * - DR-2
     - The stall froze M and G, but SRAM read data lasts one cycle, so a pass
       read during a stall got X or another register's data.
     - serious
     - The stall holds only Q, D and A. R, M and G drain into the operand FIFO,
       and A issues only while the FIFO has room.
     - Bench ``test=merge`` and ``test=random``: random ALU back-pressure with merge-buffer hits; the scoreboard checks every operand.
   * - DR-3
     - I1 writes r20 and I2 reads r20 in the next cycle; I1 is not yet in the
       in-flight table when I2's registered compare is made.
     - serious
     - A pass enters the in-flight table when it leaves D, and D's compare
       includes the pass in A.
     - Bench ``test=banks``: dependent instructions of one thread at distances 1 to 8.
   * - DR-4
     - Fetch ran past EOT, so words after it ran as the thread, and a new thread
       in the freed slot could run them.
     - serious
     - The fetch sequencer predecodes EOT and stops fetching the thread once
       its EOT is queued.
     - Bench ``test=threads``: code after an EOT in the buffer, and a dispatch held for a busy slot until it frees.
   * - DR-5
     - One fetch a cycle gave at most one instruction a cycle, half of what
       SIMD32 word code on four EUs needs.
     - serious
     - Each fetch reads both macros (IP and IP + 1). The sustained figure is
       measured on SIMD32 dword code, and the specification states the fetch
       budget for other code.
     - Bench ``test=workload``, ``FIGURE pass_rate_pct`` (Runs, throughput).
   * - DR-6
     - Return credits did not fit inside ``MERGE_DEPTH``; at depth 2 ALU partial
       writes deadlocked, and pending partial writes in a busy bank blocked
       returns for all four EUs.
     - serious
     - ``RETURN_ENTRIES`` (2) apart from ``MERGE_DEPTH``; full returns take no
       credit; credits counted at the pin register; ``MERGE_PATIENCE``
       escalation. A return beat's entry is not written back before the beat
       has merged into it, and a return entry keeps its credit while it is
       valid (Specification, Merge unit).
     - Bench ``test=merge`` (one bank read every cycle while a partial write and a partial return wait) and ``test=return_restart`` (a whole return beat that meets the write-back of the entry that a partial beat of its register started, then two partial beats, swept over their spacing); the bench at the default ``MERGE_DEPTH`` of 2, and ``tests/merge_depth.sh`` at 4 and 6.
   * - DR-7
     - Returns were not checked against an outstanding SEND, so after ``rst_n``
       alone old responses landed in a new thread's registers.
     - serious
     - Per-thread outstanding flag, response range and beats due; unmatched
       beats dropped with an APB error bit; the data port discards responses
       while ``rst_n`` is low.
     - Bench ``test=errors`` (returns with no SEND outstanding, beyond ``rlen``, wrong thread) and ``test=reset_core`` (``rst_n`` with a SEND outstanding, then new threads).
   * - DR-8
     - APB registers had no clock in shift and capture, and the ring and lockup
       latches none in func, so every mode had unclocked registers.
     - serious
     - Every top constraint file creates ``clk``, ``pclk`` and ``test_clk``;
       case analysis selects each mode; a ``clock_mux`` at the ``pclk`` root
       puts the APB registers in the top's shift group.
     - ``signoff run --early`` at both levels in every mode and corner, in CI: the constrained check is clean. The partition's whole sign-off runs time func, shift and capture at both corners with every register clocked (runs, Partition to GDS from make). The top's whole run (runs, Top to GDS, fourth pass) times all three modes at SS, TT and FF with every register clocked; its slack check meets setup everywhere and misses hold on the return port's valid and credit registers and, by under 1.4 ps, on ALU result feedthroughs.
   * - DR-9
     - The stagger ring kept turning through capture, so the first shift after
       a capture started with the wrong group and lost one bit per channel.
     - serious
     - The ring returns to its first phase at each rising edge of
       ``test_clk`` with ``scan_en`` or ``test_mode`` low, and has no other
       reset, so the scan procedure gives one such pulse before the first
       load; shifts come in multiples of five.
     - ``tests/shift/run.sh``: a load, a capture pulse and an unload, checking every bit and exactly one group on each test-clock edge, starting at ``eu3`` after functional mode and after the capture. Run on the stitched netlists and on the routed netlists of both levels (``make signoff-checks``). ``tests/stagger/run.sh`` in CI, on RTL: the edge at which each ready output rises after ``rst_n`` in shift, after a capture pulse, after a partial shift and after ``test_mode`` low.
   * - DR-10
     - A ready flop with a synchronous reset stayed high for the cycle after
       ``rst_n`` fell, so a transfer was accepted and lost.
     - serious
     - Each ready output of the top's own blocks is its flop ANDed with the
       asynchronously asserted synchronized reset. ``alu<n>_result_ready`` is
       cleared at the first ``clk`` edge in reset, and a result taken at that
       edge is dropped with the passes in flight (interface, Resets), which
       keeps the partition's reset pin off every path to a top port.
     - Bench ``test=reset_core`` and ``test=reset_apb``: each reset asserted between clock edges in mid-traffic; no ready of the top's own blocks high from the reset edge on, and no ``alu<n>_result_ready`` high after the first edge in reset; a transfer in the first cycle that each ready allows after release.
   * - DR-11
     - The instruction-buffer SRAM at the centre of a 31 um spine blocked M1 to
       M4, leaving about 950 tracks for 1,100 nets.
     - serious
     - The SRAMs sit at the west end of the spine, away from the buses, and the
       spine height follows from its track count. (The rotation that the first
       fix used was withdrawn by R2-3.)
     - Top floorplan and the floorplan check (``make check-floorplan``). The top's global route (runs, Top timing) left 0.3% of the die above capacity, at the channel mouth by the partition pins and none along the spine, and detailed routing finished with no violation.
   * - DR-12
     - SRAM power was counted twice, 4 mW on top of the Liberty view's 2.4 mW.
     - moderate
     - 1.6 mW is added per SRAM, so each totals about 4 mW.
     - The limits add 1.6 mW to each SRAM (``macro_mw``). The partition's sign-off power report gives each SRAM 2.6 to 2.7 mW from its Liberty view (2.29 mW internal, 0.13 mW leakage, the rest its outputs' switching), so with the 1.6 mW each totals 4.2 to 4.3 mW (runs, Partition to GDS from make).
   * - DR-13
     - Byte-granular crossbars would put the partition near 40,000 cells.
     - moderate
     - Gather and scatter work on 16-bit words. If the count is still far off,
       the planned size is corrected, not padded or cut.
     - First synthesis, cells by unit (Runs, first synthesis). The count stayed far above 27,000 and the planned size was corrected.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - With ``dp_send_ready`` held low, one EU running SENDs without responses
       fills the send buffer while payload passes are still in R, M and G,
       which cannot stall, so beats are lost.
     - serious
     - A payload pass leaves A only with a send credit, so every beat in R, M
       and G has an entry reserved.
     - Bench ``test=send_pressure``: ``dp_send_ready`` low for 400 cycles while eight threads run SENDs; every beat checked in order.
   * - R2-2
     - Three ALU results are pending when ``rst_n`` falls; after the reset the
       first new pass is paired with an old result, and every later one is
       three passes out of step.
     - serious
     - The ALU pipes discard accepted passes and pending results while
       ``rst_n`` is low, which must last at least four cycles.
     - Bench ``test=reset_core``: ``rst_n`` alone with ALU results pending; the ALU model discards them and every later pass is checked.
   * - R2-3
     - The instruction-buffer SRAMs were rotated by 90 degrees, which a FinFET
       process cannot build; upright, they do not fit a 36 um spine.
     - serious
     - Only R0, MX, MY and R180 are used. The spine is sized for the upright
       SRAMs and the partitions are made wider than tall to keep the top near
       3.5:1.
     - Floorplan check in CI: refuses an SRAM at R90 (``tests/cases/floorplan_bad.def``); top outline 3.45:1 with upright SRAMs (Runs, placement).
   * - R2-4
     - A SIMD32 move from r0-r3 into r1-r4 had two possible results, and the
       plan chose neither.
     - moderate
     - Passes execute in order and a later pass sees earlier writes; the
       interface specification states it and the reference model follows it.
     - Bench ``test=banks``: overlapping source and destination in both directions, against the pass-by-pass reference model.
   * - R2-5
     - A four-entry operand FIFO with a registered stall gave at most four
       passes in six cycles.
     - serious
     - The FIFO has six entries.
     - Bench ``test=workload``, ``FIGURE pass_rate_pct`` (Runs, throughput).
   * - R2-6
     - src0 r0-r1 and src1 r16-r17 need two reads in each of two banks, but one
       256-bit holding register keeps only one of the first cycle's reads.
     - serious
     - Two 256-bit holding registers at M.
     - Bench ``test=banks``: src0 r0-r1 and src1 r16-r17 with stride 2, checking the data and a stall of one cycle.

Review of the first full pass
-----------------------------

The first full pass, from RTL to routed GDS at both levels, was reviewed in
the same way. Its items changed the RTL after the freeze, and each change is
listed in the specification (RTL freeze).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-1
     - ``MERGE_DEPTH`` stayed at 4 after the first synthesis, although the
       depth that comes nearest the estimated 27,000 cells within the
       accepted range is 2.
     - moderate
     - ``MERGE_DEPTH`` is 2. The specification gives the planned size at that
       depth and the partial-write rate that follows (0.5 a cycle).
     - Bench ``test=partial_writes`` (``FIGURE partial_write_rate_pct``, Runs,
       throughput); ``tests/merge_depth.sh`` at depths 4 and 6; the partition's
       floorplan at 54% (Runs, fifth pass).
   * - R-2
     - With another thread's instruction after each one, the issue stream was
       taken to lose a cycle at every change of thread, which the one-thread
       workload could not show.
     - serious
     - No RTL change. Directed runs issued one pass a cycle with a change of
       thread after every instruction. The cycle lost in ``test=merge`` is
       the one-cycle stall of a two-cycle read. The workload now runs four
       threads on every EU.
     - Bench ``test=workload`` with four threads per EU (``FIGURE
       pass_rate_pct`` 100); the thread-change check at the end of bench
       ``test=threads`` (``FIGURE thread_switch_rate_pct`` 100; Runs, bench).
   * - R-3
     - The workload offered a return only in a cycle whose write left its
       bank free, so its figure never counted returns against reads.
     - moderate
     - The workload also runs with returns at the data-port model's own
       timing and gives that figure as well.
     - ``FIGURE pass_rate_returns_pct`` 98.1, with its cause (Runs,
       throughput).
   * - R-4
     - With a two-cycle read, a patient merge entry's claim cost the reading
       pass more than the one cycle that the specification gives.
     - moderate
     - A patient entry claimed its bank again in the cycle it took it. The
       entry that holds the claim is now left out of the next claim, and the
       specification states the cost of a claim for one-cycle and two-cycle
       reads.
     - Bench ``test=merge`` (``check_patience``, the stated rule).
   * - R-5
     - The return port decoded ``dp_ret_valid`` and ``dp_ret_eu`` ahead of its
       pin registers. Hold missed by 16.9 ps at capture FF, and setup left only
       10 to 30 ps for delay cells.
     - serious
     - ``dp_ret_valid`` and ``dp_ret_eu`` are registered with no logic in
       front, and the decode follows the pin registers.
     - Top sign-off, slack (Runs, fifth pass); equivalence of the top; all
       bench runs.
   * - R-6
     - Each partition's reset synchronizer took ``rst_n`` on its clear, so it
       was a port register, and the clock that it shares with the partition
       missed port skew at func SS (79.3 ps against 58.8 ps).
     - moderate
     - The partitions' synchronizers are cleared by the core reset
       synchronizer, and the return port's ready waits for all four
       partitions. They are still port registers: the partition's
       ``alu_result_ready`` is gated by its ``rst_n`` pin, so the
       synchronizer that drives the pin is on an output port path. The miss
       fell to 61.5 ps and stays open (``signoff/pending``); a ready without
       the pin's reset is the fix at the cause, not yet made.
     - Top sign-off, clocks (Runs, Closing run at 4f7b430: fails port skew
       at func SS at ``u_queue3``'s synchronizer, 61.5 ps against 58.8 ps);
       bench ``test=reset_core`` (readies within six cycles of the release).
   * - R-7
     - At ``MERGE_DEPTH`` 2 a partition rewriting one register pair with
       half-register ALU writes issued in 44% of cycles, below one partial
       write every two cycles, and a partial write behind full returns cost
       three issue cycles. The write stage dropped ``alu_result_ready``
       unless two merge entries were spare, and issue stalled every pass on
       a full merge buffer.
     - serious
     - The write stage holds results only for the entries that the next
       write needs, and issue stalls on a full merge buffer only for a pass
       that reads a live entry's bank.
     - Bench ``test=partial_rewrite`` (at least 50% at depth 2, 100% at
       depth 6) and ``test=bank_claims`` (lost cycles against the claim
       rules); ``tests/merge_depth.sh`` at depths 4 and 6.
   * - R-8
     - ``STATUS`` read 0 for accesses in the first cycles after ``presetn``
       while slots stayed busy, because its synchronizers took the APB reset.
     - moderate
     - The ``STATUS`` synchronizers have no reset.
     - Bench ``test=status_reset``: reads under way at the release and with
       setup at the first to fifth edge after it.
   * - R-9
     - One EU's SENDs left at four beats in seven cycles: the credit loop as
       built is seven cycles, against ``SEND_DEPTH`` 4.
     - moderate
     - ``SEND_DEPTH`` is 8 in the partition and the send buffers.
     - Bench ``test=send_rate``: every cycle carries a beat from EU0 alone
       and from EU2 alone.
