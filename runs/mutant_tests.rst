Mutant tests at the partition level
===================================

The sign-off's mutant check on the partition injects faults into the RTL of
``dut.u_eu0`` and runs the top testbench with the plusargs of
``designs/eu_partition.json``. It passed, but seven mutants survived every
run. Each was traced to the behaviour it changes at the ports, using
*Ibar-SplitSeq interface* and the specification. Four are now caught by new
cases in ``test=banks`` and ``test=merge``. Two are equivalent to the design,
and one moves merge-buffer traffic by a cycle in a way that the
specification does not fix. No run was added, so the plusargs lists are
unchanged, and the RTL is unchanged.

Mutants inside a loop hit one unrolled copy. The copy was read from the
sign-off's mutated netlist (``mutated.v`` of the earlier mutant run, which
selects mutant N with ``+signoff_mutant=N``): the pass-2 term of
``region_bad`` (mutant 4), in-flight table entry 5 in the A-side
``send_wait`` (103), entry 9 in the D-side source compare (110), and the set
of ``fill_pending`` for merge entry 1 (109). That netlist replaces the
``eu_partition`` module, so a run carries the mutant in all four partitions,
and the copies made by hand do the same.

How the results were taken
--------------------------

For each mutant, rtl/ was copied to ``/tmp/mutwork/mutant_NN/rtl`` and only
that line was changed (the edit is in the table). The bench was built and run
on the copy and on the unmodified rtl/ with Verilator, as the sign-off runs
it:

::

    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
      --top-module splitseq_tb -Mdir /tmp/mutwork/mutant_NN/obj \
      /tmp/mutwork/mutant_NN/rtl/lib/*.sv /tmp/mutwork/mutant_NN/rtl/eu/*.sv \
      /tmp/mutwork/mutant_NN/rtl/top/*.sv tb/models/*.sv tb/reference_model.sv \
      tb/alu_model.sv tb/data_port_model.sv tb/splitseq_tb.sv
    /tmp/mutwork/mutant_NN/obj/Vsplitseq_tb +test=banks +period_ns=1.176

and in the four-state simulator, with a file list made as
``tests/x_check.sh`` makes it:

::

    tools/simulate.sh /tmp/mutwork/mutant_NN/files.f splitseq_tb +test=banks +period_ns=1.176

On the unmodified RTL all ten runs pass in both simulators, and
``signoff run signoff/eu_partition.toml --only bench`` passes 13 of 13 items
with 3.0 s of simulation for the ten runs. Every mutant was also run through
all ten runs of the bench built on the sign-off's mutated netlist, with the
same verdicts as the copies. For mutants 103 and 110 the copy took the entry
number from a plusarg, and the new case fails with the fault on each of the
16 entries.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 18 30 20 32

   * - Mutant and edit on the copy
     - Behaviour it breaks
     - Test that catches it
     - Message on the mutated copy
   * - 3, ``eu_region_shape.sv:23``, ``wide`` of ``g_shape[2]`` taken as
       ``!dword``
     - None: equivalent. It differs only for SIMD8 word, where it changes the
       destination row shift. The shift multiplies the pass number, so pass 0
       is unchanged, and a SIMD8 word instruction has only pass 0:
       ``region_bad`` reads passes up to the last one, and the current-pass
       register never loads pass 1 of a one-pass instruction.
     - not caught (equivalent)
     - all ten runs pass
   * - 4, ``eu_decoder.sv:356``, pass-2 term of ``region_bad`` stuck at 0
     - None: equivalent. Only SIMD32 dword has a pass 2, and
       ``tests/region_range_check.sv`` shows that for every legal source
       (143,360) and destination (3,072) region, pass 2 is never out of range
       unless pass 0, 1 or 3 is too, so legality never changes.
     - not caught (equivalent)
     - all ten runs pass; the check prints ``alone in 0`` for both
   * - 19, ``eu_merge_buffer.sv:313``, thread compare of
       ``return_high_match`` inverted
     - A partial return that starts a merge entry in the cycle in which
       another slot's write to the same register number enters W2 lets that
       write into the return's entry, so it lands in the wrong slot's
       register, where every slot has its own registers (Conventions).
     - ``test=merge``: slot 0 reads r20 after each of 40 partial responses
       while slots 1 to 5 write r19 and r20 across the boundary
     - ``EU2 thread 0 @182 pass 0: src0 byte 1 is b7, expected a1``
       (four-state: ``EU0 thread 0 @182 pass 0: src0 byte 0 is eb,
       expected a4``)
   * - 103, ``eu_interlock.sv:256``, entry 5's thread compare in side 1's
       ``send_wait`` stuck at 1
     - A SEND waits for another slot's in-flight write to its response
       register numbers, where only earlier passes of its own thread may
       hold it (Issue rules, SEND).
     - ``test=banks``: slots 1 to 4 fill the in-flight table with writes to
       r100 to r103 (ALU latency 160), then slot 0's SEND for r100 to r103
       waits for an earlier response and must leave before they return
     - ``EU0 @328: SEND waited 176 cycles for other slots' writes to its
       response range`` (81 to 98 cycles on the unmodified RTL)
   * - 107, ``eu_decoder.sv:386``, bank compare of src0 and src1's upper
       register stuck at 1
     - A pass whose src1 crosses a register boundary is split and stalls a
       cycle although all its registers are in different banks. Only two
       sources in one bank cost a cycle, and conflict-free code issues one
       pass per cycle.
     - ``test=banks``: SIMD32 dword, src0 r0 to r3 and src1 from r4 sub 16,
       every register of a pass in its own bank, one pass per cycle
     - ``EU0 source 1 across a register boundary @5: pass 1 issued 2 cycles
       after the one before, expected 1``
   * - 109, ``eu_merge_buffer.sv:398``, ``rst_n`` stuck at 0 in the set of
       ``fill_pending`` for entry 1
     - Timing only. Entry 1 never marks its fill in flight, so its age also
       counts that cycle and a write-back behind a busy bank takes it a cycle
       sooner, and in the cycle after its fill read it may read the register
       again. Fill bytes go only where the mask is clear, so the data is
       unchanged. The specification gives no merge-buffer latency, and does
       not say whether the fill cycle counts toward ``MERGE_PATIENCE``.
     - not caught (no port rule fixes the cycle)
     - all ten runs pass; cycle counts move, for example ``test=random
       +seed=2`` 4,911 to 4,698 and ``test=merge`` 11,654 to 11,671
   * - 110, ``eu_interlock.sv:87``, ``low == write_high`` of entry 9's src0
       compare in side 0 stuck at 1
     - A pass in D meets any two-register write of its thread in entry 9 as a
       source hazard and loses a cycle on code with no hazard, below one
       pass per cycle.
     - ``test=banks``: eight rounds of SIMD32 dword writes whose destination
       crosses a boundary (r40 sub 16), each followed by a read of the five
       registers, one pass per cycle inside each instruction
     - ``EU0 destination across a register boundary @6: pass 3 issued 2
       cycles after the one before, expected 1``

The bench changes
-----------------

``test=banks`` adds the src1 and destination boundary instructions to its
pass-spacing checks and the SEND case with other slots' writes, for which it
logs the cycle of each send beat; it grows from 4,443 to 4,868 cycles.
``test=merge`` adds the shared-register case and grows from 8,134 to 11,654
cycles. Each case runs on all four EUs. A failing run now also raises
``$error`` after ``BENCH FAIL``, so it exits 1 in both simulators, which the
four-state simulator did not do before.

The merge case relies on timing, not on a constructed cycle: the ALU latency
is drawn from 1 to 12 and the return delay from 2 to 20. A scratch monitor
bound into the merge buffer on the unmodified RTL counted 13, 23 and 19
meetings of a starting return entry with another slot's write to r20 over
the four EUs, with seeds 1, 2 and 3, and the mutated copy fails with each
seed. The monitor is not part of the bench, which may not reach inside the
design.

Not checked: the sign-off's mutant check itself was not rerun, so its count
of caught mutants with these tests is left to the next sign-off run.

Merge rules run
---------------

The mutant draw of the run at 14503f2 left four survivors besides the two
equivalent ones (3 and 4, below): 22, 29, 30 and 101. The run
``test=merge_rules`` was added for the first three. It checks three rules of
the merge unit by the data that later passes read, on all four EUs, and takes
8,142 cycles. The sign-off's mutated netlist shows which unrolled copy each
mutant hits, and the cases aim at that copy.

.. list-table::
   :header-rows: 1
   :widths: 18 30 22 30

   * - Mutant and edit
     - Behaviour it breaks
     - Case in ``test=merge_rules``
     - Message on the mutated netlist
   * - 22, ``eu_merge_buffer.sv:343``, ``allocate`` of merge entry 3 stuck
       at 1
     - Entry 3 is the second return entry. A write merged into it restarts
       the entry with the write's own mask, so the returned bytes are filled
       over from the old register and the entry's return credit is lost.
       Writes to a register with an entry must merge, newer bytes over older
       (Merge unit).
     - A SEND asks for r6 and r7, both partial, so r6 takes the first return
       entry and r7 the second. A reader keeps bank 0 (r7's bank) busy, and
       the thread writes half of r7 once the response is in, then reads r6
       and r7.
     - ``EU0 thread 3 @122 pass 0: src0 byte 17 is 8a, expected 95``
   * - 29, ``eu_merge_buffer.sv:311``, ``low_reg == next_low_reg`` of
       ``alloc_low_match`` stuck at 0
     - A partial write that follows another one of its thread to the same
       register, one cycle behind it, takes a second entry. The two entries
       fill from the old register, so the later write-back undoes the
       earlier one, where the writes must merge in pass order into one entry
       (Requests that meet).
     - Eight rounds of two or three SIMD8 word writes to one register, from
       one fetch pair, with overlapping byte offsets in some rounds, each
       followed by a read of the register.
     - ``EU0 thread 0 @43 pass 0: src0 byte 0 is 6b, expected 1e``
   * - 30, ``eu_merge_buffer.sv:243``, ``claim && wants`` of merge entry 2
       stuck at 0 in ``patience_busy``
     - When return entry 2 claims its bank after ``MERGE_PATIENCE`` cycles,
       a whole-register write in W2 to the same bank is no longer kept off
       it. Both drive the bank in one cycle, the entry's address wins, and
       the whole-register write is lost.
     - A reader keeps bank 0 busy while a partial return to r7 waits in
       entry 2. Five short passes later the thread writes the whole of r10
       (bank 0), with the return delay stepped from 5 to 8 cycles, so that
       one run puts the write in the write stage in the claimed cycle. The
       thread then reads r7 and r10. The same case runs once with an ALU
       entry in place of the return entry.
     - ``EU0 thread 3 @151 pass 0: src1 byte 0 is 1b, expected 1a``
   * - 101, ``eu_merge_buffer.sv:400``, ``fill_pending`` of merge entry 1
       never set
     - Timing only, as for mutant 109 of the earlier draw (below).
     - not caught
     - all runs pass

Each mutant fails on every EU. The bench was built with the sign-off's
mutated netlist (``mutated.v`` of the mutant run, selected with
``+signoff_mutant=N``) and the unmodified RTL. On that build the unmutated
selection and the RTL give the same 8,142 cycles of ``test=merge_rules``.
Copies of rtl/ outside the repository with each edit made by hand (mutant 30 in
entry 2 alone) fail with the same messages. With its assertion in place, the
bank arbiter stops the mutant 30 copy first, because requesters meet on a
bank. The netlist has no assertion, so the copy was also run with the
assertion commented out, and the data check fails as above.

The sign-off's check (``signoff run signoff/eu_partition.toml --only
bench,mutants -j 4``) on commit 8c6a336 then passes:

::

    PASS  bench        16 of 16 items passed, 93 s
    PASS  mutants      2 of 2 items passed, 341 s
            note: survivor 3 (all): rtl/eu/eu_region_shape.sv:23: 'size != 2'd0' stuck at 1, in the logic of g_shape[2].u_shape.wide
            note: survivor 4 (all): rtl/eu/eu_decoder.sv:356: 'alu_held && 2'(pass) <= alu_last_held' stuck at 0, in the logic of u_decoder.region_bad
            note: survivor 101 (control): rtl/eu/eu_merge_buffer.sv:400: u_decoder.rst_n stuck at 0 in 'if (!rst_n) begin', in the logic of u_merge.fill_pending

That is 28 of 30 mutants over all modules (93.3%, at least 85% needed) and 19
of 20 in control logic (95%). Mutants 22, 29 and 30 are caught by
``test=merge_rules``.

The claim case depends on timing. A scratch monitor on the unmodified RTL
showed the write to r10 in the write stage exactly in a claimed cycle of
entry 2 with a return delay of 7 cycles, and two and one cycles after it with
delays of 5 and 6. The delay of 8 was not traced. For the ALU entry, three short passes put the write in
the cycle of the write-back claim. A change in pipeline timing can move the
write off the claimed cycle, and the case then passes without checking the
rule.

Note that the RTL compares only a pass's sources with the in-flight table and
the merge entries, where the issue rules of the specification list its
destination as well. The consecutive writes of the mutant 29 case therefore
issue one cycle apart. Under the rule as written the second write would wait
for the first, the data would be the same, and mutant 29 could not be
reached.

Closing runs' draw
------------------

The partition's sign-off in the closing runs at 52ec3ac and 4f7b430 (Runs,
Closing run at 4f7b430) drew its mutants from the present design and passed the check
with 27 of 30 caught (90%, at least 85% needed) and 19 of 20 in control logic
(95%). Mutants 2 and 92 were proved equivalent by the check itself. The
survivors::

    note: survivor 3 (all): rtl/eu/eu_region_shape.sv:23: 'size != 2'd0' stuck at 1, in the logic of g_shape[2].u_shape.wide
    note: survivor 4 (all): rtl/eu/eu_decoder.sv:356: 'alu_held && 2'(pass) <= alu_last_held' stuck at 0, in the logic of u_decoder.region_bad
    note: survivor 6 (all): rtl/eu/eu_partition.sv:445: 'pick_valid & !stall_pick' stuck at 0, in the logic of u_interlock.side_phase
    note: survivor 101 (control): rtl/eu/eu_merge_buffer.sv:400: u_decoder.rst_n stuck at 0 in 'if (!rst_n) begin', in the logic of u_merge.fill_pending

Mutant 6 is new to this record and no test catches it. The interlock judges
the pass that the pick stage presents next, and for an instruction split into
two passes it is told the next pass's phase: the pick stage's phase, or phase
two when the pick stage holds a valid first pass that leaves this cycle. The
mutant leaves out the second term. By reasoning, not by a run, the second
pass of a split ALU instruction is then judged as a first pass: the interlock
skips its operand-credit and in-flight-count checks, which it makes only for a
final pass, and compares the merge unit's bank claims with the first source's
banks in place of the second's. A case that catches it would fill the operand
queue or the in-flight table exactly as a split instruction's first pass
leaves, or have a merge entry claim the bank of a split instruction's second
source in that cycle. No such case was written before the closing run at 4f7b430, so
the survivor stands in ``signoff/pending`` with the others.

Draw of the closing run at 83b7e61
----------------------------------

The merge-buffer repair (0b920a3) changed the write stage, so the check drew
from new logic. It passed with 26 of 30 caught (86.7%, at least 85%) and 18
of 20 in control logic (90%), one mutant proved equivalent. Mutant 6 above
is caught now, by bench test ``split_credits``, in which every pass reads
both sources from one bank while the ALU pipes are rarely ready. The
survivors::

    note: survivor 0 (all): rtl/eu/eu_write_stage.sv:167: u_write.u_scatter.window_mask[58] stuck at 0 in 'window_mask[63:32] != '0', in the logic of u_write.next_high_valid
    note: survivor 4 (all): rtl/eu/eu_region_shape.sv:23: 'size != 2'd0' stuck at 1, in the logic of g_shape[2].u_shape.wide
    note: survivor 5 (all): rtl/eu/eu_decoder.sv:356: 'alu_held && 2'(pass) <= alu_last_held' stuck at 0, in the logic of u_decoder.region_bad
    note: survivor 19 (all): rtl/eu/eu_write_stage.sv:166: u_write.u_scatter.window_mask[20] stuck at 0 in 'window_mask[31:0] != '0', in the logic of u_write.next_low_valid
    note: survivor 102 (control): rtl/eu/eu_write_stage.sv:136: u_write.low_full stuck at 0 in 'if (w1_load) begin', in the logic of u_write.low_full
    note: survivor 104 (control): rtl/eu/eu_merge_buffer.sv:434: u_decoder.rst_n stuck at 0 in 'if (!rst_n) begin', in the logic of u_merge.fill_pending

Survivors 4, 5 and 104 are the earlier 3, 4 and 101 under new numbers. 0
and 19 make the write stage take a write whose only enabled byte is window
byte 58 or 20 as needing no merge entry, so ``alu_result_ready`` can stay
high while the next write cannot retire. Bench test ``lone_bytes`` keeps
both ALU entries taken while single-byte writes of those bytes come back
every cycle, in both places of a fetch pair; on hand-made copies of either
mutant a result is lost, and the run fails at the idle check because the
lost pass never leaves the in-flight table. 102 sends every whole-register
write through the merge buffer, which is slower but correct. Bench test
``direct_writes`` runs conflict-free code, as the specification defines
it, and must issue one pass a cycle; on a hand-made copy its second stream
issued 0.665 passes a cycle. That copy also fails ``bank_claims``, which
the check's own mutant 102 passed, so the check may build that mutant
another way. No mutant run has judged the two new tests.

Closing run at 9d0d808
----------------------

The RTL is that of 83b7e61, and the draw is the same. The check passed with
28 of 30 caught (93.3%, at least 85%) and 18 of 20 in control logic (90%),
one mutant proved equivalent. Bench tests ``lone_bytes`` and
``direct_writes`` catch survivors 0 and 19 of the run above. The
survivors::

    note: survivor 4 (all): rtl/eu/eu_region_shape.sv:23: 'size != 2'd0' stuck at 1, in the logic of g_shape[2].u_shape.wide
    note: survivor 5 (all): rtl/eu/eu_decoder.sv:356: 'alu_held && 2'(pass) <= alu_last_held' stuck at 0, in the logic of u_decoder.region_bad
    note: survivor 102 (control): rtl/eu/eu_write_stage.sv:136: u_write.low_full stuck at 0 in 'if (w1_load) begin', in the logic of u_write.low_full
    note: survivor 104 (control): rtl/eu/eu_merge_buffer.sv:434: u_decoder.rst_n stuck at 0 in 'if (!rst_n) begin', in the logic of u_merge.fill_pending

102 survives ``direct_writes``, which fails on the hand-made copy described
above, so the check's mutant is not that copy; which form it takes was not
read in this run, and no test has yet been seen to fail on it. 4, 5 and 104
stand as before.

Top level, closing run at a8b4453
---------------------------------

The top's mutant check mutates the synthesized netlist of the whole design,
so each mutant sits in one instance: one partition, one merge entry or one
error crossing. It left five survivors. Three are caught now by cases added
to existing runs, and two are equivalent to the design. The plusargs lists of
``design.json`` and ``designs/eu_partition.json`` are unchanged, and so is
the RTL.

.. list-table::
   :header-rows: 1
   :widths: 18 30 22 30

   * - Mutant and instance
     - Behaviour it breaks
     - Case that catches it
     - Message on the mutated copy
   * - 2, ``eu_merge_buffer.sv:235``, the return-claim test of ALU entry 1
       of EU3 stuck at 0
     - Entry 1 never claims its bank. Left alone behind a bank that every
       pass reads, it is written back only when issue stops, where a merge
       entry that has waited ``MERGE_PATIENCE`` cycles takes its bank ahead
       of pass reads (Bank priority).
     - ``test=merge``: the second partial write to bank 0 is dispatched 12
       to 16 cycles after the first, so it takes entry 1 while entry 0 waits
       for its write-back, and the late read of its register must not wait.
     - ``EU3 one-cycle reads: @432 waited 2 cycles for a merge entry that
       had had its bank``
   * - 9, ``eu_write_stage.sv:172``, ``high_hit_next`` of EU2 stuck at 0
     - A write whose high register merges into a live entry is counted as
       needing a free one, so ``alu_result_ready`` falls while both ALU
       entries are live, where such a write needs none (Merge unit).
     - ``test=lone_bytes``: SIMD32 word writes from byte 16 of r2 whose
       results enable only their upper 16 bytes, so each pass writes r3 or
       r4 through its high register alone, and no result may be held back.
     - ``EU2: the write stage held back a result in 19 cycles, though every
       write merged into a live entry or had a free one``
   * - 29, ``event_crossing.sv:26``, reset of ``pending_q`` inverted in
       ``error_loop[6]``
     - EU2's UNMATCHED crossing drops an event that comes while an earlier
       one crosses, where it must wait and show after the handshake
       (APB registers).
     - ``test=errors``: two unmatched beats of each EU in consecutive
       cycles, and the bit cleared at the fifth ``pclk`` edge after the
       first event enters the crossing. The first shows by the third edge
       and the waiting one cannot before the seventh.
     - ``ERROR after a clear between two unmatched beats of EU2: read
       00000000 at 00c with slverr 0, expected 00000040 with slverr 0``
   * - 14, ``eu_return_input.sv:151``, bit 2 of ``releases_pending`` of EU1
       stuck at 0 in ``ret_release``
     - None: equivalent. The bit is set only with four releases owed. Each
       release belongs to one partial beat that the top has charged, and the
       return port takes a partial beat for an EU only while it holds a
       credit, of which there are ``RETURN_ENTRIES`` (2). At most two
       releases can be owed, so the bit is 0 in every reachable state.
     - not caught (equivalent)
     - all twelve runs pass
   * - 92, ``eu_merge_buffer.sv:456``, ``fill_pending`` of return entry 2
       of EU1 stuck at 0 in the age count
     - Timing only, as for 109 and 104 above. The entry's age also counts
       its fill cycle, so by reasoning a write-back behind a busy bank takes
       the bank ten cycles after the read instead of eleven. Both are at least
       ``MERGE_PATIENCE`` cycles, each claim still costs a pass one cycle,
       and the specification does not say whether the fill cycle counts.
     - not caught (no rule fixes the cycle)
     - all twelve runs pass

The netlist mutates one instance, so each copy of rtl/ made by hand (outside
the repository) carried a ``MUTANT`` parameter down to that instance alone.
On every copy, all twelve runs of the bench before these cases pass in the
four-state simulator, as in the check. With the cases, the copies of 2, 9 and
29 fail the named run and pass the other eleven, in the four-state simulator
and in Verilator built as the sign-off builds it. The copies of 14 and 92
pass all twelve in the four-state simulator. On the unmodified RTL all twelve
runs pass in both simulators, also with ``+verilator+rand+reset+1``, and in
the four-state simulator at ``MERGE_DEPTH`` 6. ``test=merge`` grows from
22,181 to 24,851 cycles, ``test=errors`` from 6,637 to 7,929 and the
partial-write run from 31,509 to 31,696.

The case for 2 depends on timing. With the second write dispatched 18 to 28
cycles after the first, the copy of 2 passed, so the window is narrow, and a
change in pipeline timing can move the write out of it. The case then passes
without checking the rule.

The case uses the one-cycle reader only. With the two-cycle reader and the
same spacing, the unchanged design fails the run's existing checks in every
EU: the reader loses 5 issue cycles where ``check_patience`` allows 4, and
``check_late_reads`` finds the late read waiting 2 cycles. A cycle trace of
EU0 at a spacing of 12 showed a limit of the bench, not of the design:
``patience_run`` dispatches the late read 40 cycles after it dispatches the
second write, not after that write issues, and behind the two-cycle reader
the late read reaches A while the second entry (r10) is still live, two
cycles before its write-back. The first issue rule then stalls it for two
cycles (the registered compare of D), which neither check allows for, since
they count claims only. The three claims each cost the reader one cycle, as
Bank priority allows, and the two ALU entries were never live together, so
the case of mutant 2 does not arise with that reader. The same trace showed
a claim made for an entry that the ordinary pick writes back in the same
cycle, and so never used; it takes the place of that entry's own claim, and
no case was found where it costs a pass a cycle.

The sign-off's mutant check ran again on the bench with these cases, as
``signoff run ... --only bench,mutants`` on the unchanged layout and RTL
(``runs/excerpts/bench_cases_mutants.txt``). At the top, bench 17 of 17 and
mutants 2 of 2 passed, with 14 and 92 the only survivors. At the partition,
bench 15 of 15 and mutants 2 of 2 passed, with the survivors 4, 5, 102 and
104 as before.

Shift ring wrap at 2bf8456
--------------------------

A fault in the shift ring of ``test_control`` passed every check in CI at
2bf8456. It makes the ring wrap from bit 5 of the five-bit ring instead of
bit 4, so after the first five edges of a shift no group is clocked again (a
known 0 in two states, unknown in four). The sign-off's bench never leaves
func, and the shift simulation, which reads the group clock gates, runs on
the routed top, which CI does not build.

The bench cannot take a shift case. The sign-off also runs it on the final
netlist, where ``scan_en`` high makes each scan flip-flop take its scan input,
so the ready flip-flops do not follow the reset release in shift there. The
check is a bench of its own, ``tests/stagger/run.sh``, run on the RTL in the
four-state simulator in CI. It releases ``rst_n`` in func, in capture, and in
shift after a capture pulse, after a partial shift and a capture pulse, and
after one edge with ``test_mode`` low, then back in func. After every edge it
compares ``fill_ready``, ``dispatch_ready``, ``dp_ret_ready`` and the four
``alu<n>_result_ready`` with the edges that the specification (Resets) gives:
2, 4 and 5 in func and capture, and 14, 19 and 28 - n in shift. Each partition
has an edge of its own in shift, so the order of the groups shows at the
ports.

On the unmodified RTL it passes. On a copy with the fault
(``tests/cases/stagger_ring_no_wrap.sed``, run in CI as
``stagger-bad-input``) it fails with 291 errors: the unknown wrap term clocks
the top on unknown edges, and ``fill_ready`` is high at edge 6 of the first
shift. Five more edits of ``test_control`` made by hand each fail it too: no
restart with ``scan_en`` low, no restart with ``test_mode`` low, the ring
turned the other way, no capture enables, and a restart at the second phase.
The fault was not run in a two-state simulator.

The check sees the ring only through the synchronizers' release, which ends
at edge 28 of a shift. A ring that goes wrong later in a long shift, or a
group clocked on two edges after its readies are up, passes it. The shift
simulation of the routed netlists checks each group clock gate on every edge
of a full load and unload.
