Bench, coverage and mutants
===========================

The testbench has twelve runs, listed as plusargs in ``design.json`` and
``designs/eu_partition.json``: ``workload``, ``random`` with seeds 1 and 2,
``merge``, ``merge_rules``, ``banks``, ``threads``, ``send_pressure``,
``errors``, ``reset_core``, ``reset_apb`` and ``partial_writes``. The
thread-change check was a thirteenth run, ``thread_switch``, until the
sign-off's design check refused more than twelve; it now runs at the end of
``test=threads``, which prints its figure. The runs below were made while it
stood alone. Sign-off's bench and mutant checks on the partition
(``signoff run signoff/eu_partition.toml --only bench,mutants -j 4``) were
run on commit 8c6a336, with ``MERGE_DEPTH`` 2:

::

    PASS  bench        16 of 16 items passed, 93 s
            note: tested through a level above, as splitseq_tb.dut.u_eu0, splitseq_tb.dut.u_eu1, splitseq_tb.dut.u_eu2, splitseq_tb.dut.u_eu3
    PASS  mutants      2 of 2 items passed, 341 s
    figures: bench_pass_rate_pct=100 bench_pass_rate_returns_pct=96.3 bench_partial_write_rate_pct=40 bench_partial_write_rate_free_pct=50 bench_thread_switch_rate_pct=100

The run at 14503f2, before ``merge_rules``, failed the mutant check with 25
of 30 caught (83.3%). The bench's simulation time on the RTL rose from 3.9 s
to 5.7 s with the new run.

Coverage was last taken on the top with the earlier ten runs (``signoff run
signoff/splitseq.toml --only design,bench,coverage,mutants``): 903 of 907
lines and 388 of 390 branches. The two branches not reached are a dropped or
merged partial return beat in the same cycle as a return entry's write-back
(the return input), and the shift ring's turning, which the functional bench
never runs (test control). The shift simulation runs the ring on the
netlists. Coverage was not rerun with the two new runs.

Mutants
-------

The mutants were first caught 26 of 30 over all modules and 17 of 20 in
control logic. New cases (crossing-region reads that meet a write in flight
over every in-flight table entry, a SEND behind a slow write to its response
range, patient merge entries on every EU, unmatched partial beats among
partial returns) raised that to 27 of 30 and 19 of 20.

The draw depends on the RTL, so the mutants of the run at 14503f2 are not
those of the earlier runs, and mutant 109 of the earlier draw is now 101.
The RTL of the partition has not changed since, so the run at 8c6a336 drew
the same 30. It catches 28 of 30 over all modules (93.3%, at least 85%
needed) and 19 of 20 in control logic (95%). Three survive:

=====  ===============================================  ==================================================
Draw   Mutant                                           State
=====  ===============================================  ==================================================
3      ``size != 2'd0`` stuck at 1 in ``wide`` of       equivalent, see Mutant tests at the partition level
       region shape 2                                   (mutant 3 of the earlier draw)
4      pass-2 term of ``region_bad`` stuck at 0         equivalent, see Mutant tests at the partition level
                                                        (mutant 4 of the earlier draw)
101    ``fill_pending`` of merge entry 1 never set      moves merge operations only, see Throughput of
                                                        the sustained workload (Mutant 109)
=====  ===============================================  ==================================================

Mutants 22 (allocation of return entry 3), 29 (register compare of
``alloc_low_match``) and 30 (``claim && wants`` of return entry 2 in
``patience_busy``) are caught by ``test=merge_rules``, which Mutant tests at
the partition level (Merge rules run) describes.

Issue timing
------------

Two rules of issue timing are checked by cycle counts at the ALU ports.

The patience part of ``test=merge`` checks the cost of a bank claim. A long
reader reads bank 0 in every pass, with one-cycle reads (r0 and r5) or with
two-cycle reads (r0 and r16). Short threads in another slot leave one or two
partial writes to bank 0, one at a time, so the merge entries can take the
bank only by a claim, and a late thread reads the written registers. The
same threads are then run with their writes in bank 3, which the reader
never reads. Each entry claims at most twice, so the writes to bank 0 may
cost at most two issue cycles per entry more than the writes to bank 3. A
further case leaves three writes in a row, which fill the two entries and
stall issue, and there only the late reads are checked. The figures on the
main RTL are the same on every EU:

==================  =======  ================  ================  =======
Reads               Entries  Lost, bank 0      Lost, bank 3      Allowed
==================  =======  ================  ================  =======
one-cycle           1        4                 3                 2
one-cycle           2        8                 5                 4
two-cycle           1        2                 0                 2
two-cycle           2        4                 0                 4
==================  =======  ================  ================  =======

With one-cycle reads the reader's two-pass instructions need every fetch
that the EU gets, so each short thread costs about one cycle of fetch, which
the run in bank 3 measures. With two-cycle reads fetch has slack, and each
claim costs exactly one cycle. The cycle that a late read loses is the
one-cycle stall of its own two-cycle read (r7 and r10 are both in bank 0),
not a change of thread.

In a copy of the RTL in which the entry that holds a claim is not left out
of the next claim, as before the claim fix, the check fails on every EU:

::

    EU0 two-cycle reads, 1 partial writes to bank 0: 4 issue cycles lost, 0 with the writes in bank 3
    ERROR at 5164.4 ns, cycle 4392: EU0 two-cycle reads: 1 partial writes to a bank that every pass reads cost 4 issue cycles, above their 2 claims

The thread-change check at the end of ``test=threads`` checks that a change
of thread costs no issue cycle (Throughput of the sustained workload, Several threads on each
EU). Consecutive claims on one bank are not reached at depth 2, because two
patient ALU entries fill the buffer.

Timing differences that the runs pass but the specification does not state:
a held dispatch starts two cycles after the EOT pass leaves issue, by the
edge at which the ALU takes that pass, and in an idle EU a pass reaches the
ALU port three cycles after issue (four under load).
