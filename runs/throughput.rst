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
cycles to take the next instruction. The lost cycle at a change of thread
that ``test=merge`` shows (Bench, coverage and mutants) is therefore not
reached by this code, and this run alone does not cover it.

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

Partial writes
--------------

The bench run ``test=partial_writes`` gives every ALU result a partial byte
mask. Each EU runs one stream of SIMD32 dword instructions whose passes read
two banks and write r64 to r127 in turn, so two banks are free in every
cycle and a register is written again only after 64 passes. It prints
``FIGURE partial_write_rate_pct``, the lowest EU's partial results taken per
cycle over 600 cycles, and the scoreboard checks every operand and a dump of
r64 to r127 at the end.

========================================================  =======================
Run                                                       ``partial_write_rate_pct``
========================================================  =======================
``MERGE_DEPTH`` 2 (``tests/merge_depth.sh`` at d6c16c9)   40.0
``MERGE_DEPTH`` 4 (``test=partial_writes`` at afb6f8c)    48.2
``MERGE_DEPTH`` 6 (``tests/merge_depth.sh`` at d6c16c9)   48.3
mutant 109 by hand at depth 4, see below                  47.0
========================================================  =======================

Every partial write costs its merge entry two bank operations, the read of
the old register and the write-back. The bank arbiter takes one merge-buffer
operation a cycle, so the stream cannot retire more than one partial write
every two cycles, whatever the depth. Issue then stalls on the full merge
buffer. At depth 4 and above the figure stays just under that bound. At
depth 2 the two entries spend part of their time waiting for a bank that the
passes read, so the merge port idles and the figure falls to 40.0. The
specification states no rate for partial writes. With both sources in one
register, which leaves three banks free, depths 2 and 4 gave 50.0 and 49.3
in a trial run of the same stream.

Mutant 109 of the sign-off's draw (``fill_pending`` of merge entry 1 never
set) survives with this run in the lists, because the run checks data and
not the rate:

::

    PASS  mutants      2 of 2 items passed, 451 s
            pass all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
            pass control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
            note: survivor 109 (control): rtl/eu/eu_merge_buffer.sv:398: u_decoder.rst_n stuck at 0 in 'if (!rst_n) begin', in the logic of u_merge.fill_pending

The mutant lets entry 1 read its register again in the cycle after its
fill read, which wastes a merge-buffer operation. Applied by hand to a copy
of the RTL (line 412 set to 0 for entry 1), it lowers the figure from 48.2
to 47.0 on every EU, with all data correct. A bound on the figure would
catch it, but the specification gives none.

Not checked: the figure on other code (SIMD32 word, one-pass code), whose
fetch budget the specification states but no run measures. No run checks
the partial-write figure against a bound.
