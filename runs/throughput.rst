Throughput of the sustained workload
====================================

The bench run ``test=workload`` runs conflict-free SIMD32 dword code on all
four EUs, four threads on each, with SENDs and returns and an always-ready
ALU. Fetch and the queues interleave the threads two instructions at a time.
The run is made twice and prints two figures, each the lowest partition's
passes per cycle over a window of 1,500 cycles inside the run:

=========================  ===================================================  ====
Figure                     Returns                                              Goal
=========================  ===================================================  ====
``pass_rate_pct``          offered only in a cycle whose write leaves its bank  100
                           free of reads and of the ALU write
``pass_rate_returns_pct``  at the data port model's own timing (4 to 8 cycles   none
                           after the SEND)
=========================  ===================================================  ====

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Run
     - ``pass_rate_pct``
     - ``pass_rate_returns_pct``
   * - first RTL, bench with sixteen windows, best window
     - 76.0
     - not run
   * - write stage fixed
     - 98.8
     - not run
   * - top and partition timing fixes, sign-off bench check
     - 99.6
     - not run
   * - bench measuring one window that is conflict-free by construction
       (sign-off bench check, ``bench_pass_rate_pct``)
     - 100
     - not run
   * - four threads on each EU, and a second pass with returns at the data
       port's timing (``test=workload`` at commit afb6f8c)
     - 100.0
     - 98.1
   * - ``MERGE_DEPTH`` 2 and the claim fix (sign-off bench check at commit
       14503f2)
     - 100.0
     - 96.3

The sign-off's bench check on the partition, with the eleven runs at commit
b65ab00, passed 14 of 14 items and read these figures:

::

    figures: bench_pass_rate_pct=100 ... bench_pass_rate_returns_pct=98.1 ...
    bench_partial_write_rate_pct=48.2 ... rtl_simulation_s=4.134

Cause and fix
-------------

With the ALU always ready, ALU passes issued in two of every three cycles.
Issue was not the limit: the write stage has two places for results, the
landing register and W1, and its registered ready fell whenever both would
be full, which they are in steady flow. Results backed up in the ALU, the
in-flight table filled at its 16 entries, and the table-full rule stalled
issue every third cycle. The ready now also stays high when two ALU merge
entries are certain to be free after the edge, because W2 then retires what
it holds. A partition harness of its own went from 66.6% to 100%.

The last 1.2% came from the workload, not the RTL. Return writes and
patient merge entries take their bank ahead of the issuing pass's reads, and
the first bench chose return registers whose banks the passes were reading
in the cycle of the write, so its code was not conflict-free by the
specification's definition. The bench now builds the code so that
the read banks turn by one every cycle, writes land in banks that the pass
of that cycle does not read, and the data port offers a return beat only
when the cycle of its write leaves its bank free of reads and of the ALU
write. It measures one window inside the run.

Several threads on each EU
--------------------------

With one thread on each EU the workload could never meet a change of
thread. It now starts four threads on every EU, thread t at instruction 2t
of the program, so that each EU meets one SEND in every eight instructions.
The issue log shows a change of thread after every second instruction, and
none of them costs a cycle:

::

    passes per cycle: 1.000 1.000 1.000 1.000 over 1500 cycles
    FIGURE pass_rate_pct 100.0

A SIMD32 dword instruction gives four passes, which leaves stage D three
cycles to take the next instruction, so this run alone would not show a
cost at a change of thread. The thread-change check, which runs at the end
of ``test=threads`` (a run of its own, ``test=thread_switch``, when the
figures below were taken), checks that on its own. One EU at a time runs 32 conflict-free SIMD32 dword instructions as
one thread and then as four, with 15 changes of thread, and fails if the
four-thread run loses a cycle more than the one-thread run. Each fetch gives
an EU eight passes, twice what issue takes before the next, so fetch does
not limit it. Both runs lose no cycle on any EU, and the run prints
``FIGURE thread_switch_rate_pct 100.0``. In a copy of the RTL that stalls A
for one cycle when the next pass belongs to another thread than the pass
leaving, it fails on every EU:

::

    EU1: 0 issue cycles lost with one thread, 18 with four threads and 15 changes of thread
    ERROR at 1854.0 ns, cycle 1577: EU1: 15 changes of thread cost 18 issue cycles
    FIGURE thread_switch_rate_pct 87.7

The payload passes of a SEND do not reach a port. They are counted in the
cycles after their thread's previous ALU pass, because a SEND is always the
second instruction of its fetch pair. Counting them before the thread's next
ALU pass, as the one-thread run did, put them in another thread's cycles and
gave 99.7 for the same run.

Returns at the data port's timing
---------------------------------

In the second pass the data port returns each beat as soon as it is due.
By the bank priority of the specification a due return write takes its bank
ahead of the issuing pass's reads, and since the claim is known a cycle
ahead, a pass that reads that bank waits one cycle in stage A. Each EU gets
a two-beat response for every eight instructions (32 passes), and a pass
reads two of the four banks, so about one cycle in 32 is lost. The run
shows single-cycle gaps between passes of one instruction, where the
aligned pass has none:

::

    passes per cycle: 0.985 0.981 0.981 0.986 over 1500 cycles
    FIGURE pass_rate_returns_pct 98.1

The specification defines conflict-free code as code whose reads and writes
in each cycle fall in different banks, and returns at their own timing break
that, so 98.1 is within the specification. It is the figure to expect from
code whose responses are not placed.

At ``MERGE_DEPTH`` 2 the same pass gives 96.3 (sign-off bench check at
commit 14503f2), while the aligned pass stays at 100.0:

::

    passes per cycle: 0.965 0.966 0.963 0.965 over 1500 cycles
    FIGURE pass_rate_returns_pct 96.3

Where the further 1.8 points go was not traced.

Partial writes
--------------

The bench run ``test=partial_writes`` gives every ALU result a partial byte
mask and runs two streams of instructions on every EU, one after the other.
Each prints the lowest EU's partial results taken per cycle over a window
inside the stream, and the scoreboard checks every operand and a dump of r64
to r127 at the end.

In the first stream, SIMD32 dword passes read two banks and write r64 to
r127 in turn, so two banks are free in every cycle and a register is written
again only after 64 passes. The entries' banks are often read by passes, so
the specification states no rate for it, and its figure
(``partial_write_rate_pct``) is recorded but not bounded.

In the second stream every SIMD16 dword pass reads r0 and r4 (banks 0 and 1)
and writes a register pair in banks 2 and 3. The entries' banks are then free
of pass reads, return writes and whole-register writes, which are the
conditions of the specification's rate of one partial register write every
two cycles (Sizes). The run fails if an EU takes fewer than 149 partial
results in the 300-cycle window, which is half a result a cycle less one for
the window's edges. It prints ``partial_write_rate_free_pct``.

=====================================================  ==========================  ===============================
Run                                                    ``partial_write_rate_pct``  ``partial_write_rate_free_pct``
=====================================================  ==========================  ===============================
``MERGE_DEPTH`` 2, before the claim fix (d6c16c9)      40.0                        not run
``MERGE_DEPTH`` 4, before the claim fix (afb6f8c)      48.2                        not run
``MERGE_DEPTH`` 6, before the claim fix (d6c16c9)      48.3                        not run
``MERGE_DEPTH`` 2, main RTL (14503f2)                  40.0                        50.0
``MERGE_DEPTH`` 4, copy of the main RTL (14503f2)      47.8                        56.7
``MERGE_DEPTH`` 2, one-entry copy, see below           30.8                        31.3 (fails)
mutant 109 by hand, ``MERGE_DEPTH`` 2 (14503f2)        40.0                        50.0
mutant 109 by hand, ``MERGE_DEPTH`` 4 (14503f2)        47.7                        58.0
=====================================================  ==========================  ===============================

At depth 2 the second stream meets the bound exactly, with every EU at
0.500. In the first stream the two entries spend part of their time waiting
for a bank that the passes read, so the merge unit idles and the figure
falls to 40.0. The one-entry copy raises ``alu_full`` while one ALU entry is
still free, so the buffer acts as a single entry, and the bound fails on
every EU:

::

    ERROR at 6068.7 ns, cycle 5161: EU0 took 96 partial results in 300 cycles, below one every two cycles
    partial writes per cycle: 0.320 0.317 0.317 0.313 over 300 cycles
    FIGURE partial_write_rate_free_pct 31.3

At depth 4 the second stream gives 0.567 to 0.573 partial results a cycle,
above the 0.5 that the specification derives for any depth from one merge
operation a cycle. Each pass writes one register and no two live entries
hold one register, so the figure counts register writes. The cause was not
traced. The derivation in the Sizes table should be checked against the
merge unit before the rate is used as a limit at depths above 2.

Mutant 109
~~~~~~~~~~

Mutant 109 of the earlier draw (101 at 14503f2) never sets ``fill_pending`` of merge
entry 1, so the entry can read its register again in the cycle after its
fill read and waste a merge operation. It was applied by hand to copies of
the RTL (the set of ``fill_pending`` made ``entry != 1``). All data stay
correct. At depth 2 both figures are the same as the correct RTL's, so the
wasted read falls in cycles that the other entry cannot use. At depth 4 the
first stream loses 0.1 and the second gains 1.3. No bound that the
specification supports catches it, and it is listed as a survivor
(Bench, coverage and mutants).

Not checked: the partial-write figure on SIMD32 word and one-pass code, and
with partial returns in the merge unit.
