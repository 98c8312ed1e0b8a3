Closing run at 9d0d808
======================

Both levels were laid out and judged again on the files of commit 9d0d808 of
main, in a build folder that was empty when the run began, so that every
stage was built from committed files (the stage runner's content hashes make
a stage run again only when its inputs change). It was not a clean clone,
and ``make signoff`` did not run as one recipe from start to end: the
recipe was started on 3b800d7 and stopped while it waited for the
partition's verdict, the top's timing ECO was then changed, and the sign-off
runs that decided were started by hand (below). Nothing here is a release.

The commits since the closing run at 83b7e61 that change the layout: the
partition's flow constraints take ``alu_issue_ready`` to arrive 30 ps before
its mean clock (3b800d7), and the top's timing ECO opens narrow setup-hold
windows with SL delay cells (8142e2f, 9d0d808, ``flow/hold_window.tcl``).
The RTL is that of 83b7e61; the bench list was regrouped into 12 runs
(5f8c792) and has two more tests (b1233b4).

Run
---

===================================  ====================  ======================================
Step                                 Time                  Result
===================================  ====================  ======================================
partition, synthesis to timing       02:16 to 02:25        flow's final timing: func SS setup
views (``make gds-eu views-eu``,                           +67.2 ps, hold +14.4 ps (func FF),
3b800d7)                                                   46,968 cells at synthesis
``make signoff`` (3b800d7): top      02:26                 the committed feed points of both
grid and feed points                                       levels are unchanged
partition sign-off, beside the       02:26 to 03:53        SIGNOFF FAIL at record alone: two new
top's flow (``-j 6``, comparing)                           bench figures were not in
                                                           ``runs/signoff.csv``
top, synthesis to timing views       02:26 to 02:54        flow's final timing: func SS setup
                                                           -10.77 ps, capture FF hold -3.18 ps,
                                                           both at the return port's registers
own checks (recipe)                  02:54 to 03:05        all pass but flat timing at func SS
                                                           (-20.13 ps at the return port)
top's timing ECO (8142e2f,           03:45 to 03:52        func SS setup 0.00 ps (+0.32 ps at the
9d0d808): make's eco-top and                               worst register), capture FF hold
final-top, then gds-top and                                +4.02 ps; the partition's ECO stage
views-top                                                  ran again and wrote a byte-identical
                                                           database, so its final files stand
top sign-off, by hand                from 03:54            see Top
(``-j 10 --record``)
partition, bench-only record         03:54 to 03:56        the two figures written (f644f79)
(``--only bench --record``)
partition sign-off again, comparing  from 03:56            see Partition
(``-j 5``)
own checks on the final layouts      03:56 to 04:18        see Own checks
(``make signoff-checks``)
===================================  ====================  ======================================

The recipe was stopped at 03:10 while it waited for the partition's
verdict, and the partition's sign-off went on. A top sign-off started by
hand at 03:10 on the layout before the ECO was stopped at 03:42, after its
first checks had passed, once the ECO had mended the top's timing in the
flow; nothing of it is counted here.

The top's timing window
-----------------------

The top's flow at 3b800d7 met hold at the partition's ALU issue ready, which
the partition's new input budget mends inside the partition (its timing view
asks 95 to 105 ps of hold at the pin at FF, against 122 ps in the closing
run at 83b7e61). The misses moved to the return port's pin registers, which
take ``dp_ret_*`` through one port buffer and a chain of delay cells:

========================================  ==================  ==================
Register                                  func SS setup (ps)  capture FF hold (ps)
========================================  ==================  ==================
``group_loop[3].bits_q[57]``              -10.77              +13.5 (bit 40)
``group_loop[2].bits_q[38]``              +18.4               -3.18
========================================  ==================  ==================

Their inputs are timed from a reference register near the top's mean clock
arrival, late-derated at SS (649.0 ps) and early-derated at FF (459.5 ps in
capture), while the registers themselves are clocked early-derated at SS
(about 565 ps) and late-derated at FF (about 549 ps). The chains that hold
repair had built of regular-Vt delay cells cost about 2.5 ps at SS for each
ps of hold at FF, so no chain fitted both ends. The kit draws each HB cell
alike in R, L and SL, and SL costs about 2.1 ps for each ps. The ECO now
swaps the delay cells on every path that still misses setup for their SL
twins, mends hold with SL delay cells, and swaps and mends once more on the
paths that it left (``flow/hold_window.tcl``): 153 cells swapped on 57
setup misses, 101 delay cells added, 500 more swapped on 160 hold misses and
352 added. A first form of it, which mended with regular cells after the
swap, added several cells to some branches and left func SS setup at
-17.50 ps; it was not kept.

Partition
---------

The first comparing run passed every check but record: 28 passed, and
record failed at one item, because ``bench_direct_write_rate_pct`` and
``bench_direct_turn_rate_pct``, the figures of the bench test
``direct_writes`` (b1233b4), had never been recorded. The other 20 figures
lay within 2% of ``runs/signoff.csv``. A bench-only run with ``--record``
wrote the two (f644f79), and the partition's sign-off ran again, whole and
comparing.

The second run gave SIGNOFF PASS::

    SIGNOFF PASS eu_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed, record among them (24 of 24 items, every figure within
2% of ``runs/signoff.csv``): slack (func SS setup +77.4 ps, hold +13.7 ps
at func FF and capture FF), power 52.44 mW, IR drop VDD 0.200% and VSS
0.178% (limit 0.4%), clocks (port skew 23.7 ps at func SS against 58.8 ps),
drc, lvs, routing, gatesim, coverage (99.7% of lines, 99.7% of branches),
bench (15 of 15 items) and mutants, which caught 28 of 30 (93.3%) and 18 of
20 in control logic (Runs, Mutant tests). The die is 216.162 x 163.350 um
(35,310 um2) with 8,931 um2 of cells. The run wrote its report to
``build/signoff/eu_partition_rerun``, so as not to empty the folder that the
top's sign-off, already running, reads each partition's power from; once it
had passed, the folder was moved to ``build/signoff/eu_partition``, where
the top's levels check looks for it. Check lines:
``runs/excerpts/eu_partition_signoff_closing_9d0d808.txt``.

Top
---

The top's sign-off (``-j 10 --record``, from 03:54) had not ended when
this was written. By 08:02 it had passed lock, size, structure, design,
bench, coverage, equiv, rtl, gatesim, crossings, mutants, placement, drc,
parasitics, electrical, corners, grid and lvs, and failed slack; power, ir,
routing, macros, exceptions, clocks, constrained, sdc, levels, goals and
record had not ended, and its exceptions check was timing the capture mode
one scene at a time. Check lines so far:
``runs/excerpts/splitseq_signoff_closing_9d0d808.txt``. The slack check::

    FAIL  slack        71 of 74 items passed, 6050 s
            fail setup/func/SS: -0.011343 ns (at least 0), dp_ret_data[29] to u_return_port.u_payload.group_loop[0].bits_q[29]$_DFF_P_/D; 48 of 32013 endpoints miss, by 0.2576 ns in all
            fail pending/hold/capture/FF: nothing fails under the pending row splitseq:slack:hold/capture/FF: remove the row
            fail pending/hold/func/FF: nothing fails under the pending row splitseq:slack:hold/func/FF: remove the row

Every hold item passes: the ALU issue ready, which missed hold by 13.9 ps
at capture FF in the closing run at 83b7e61, is met, and the two pending
rows for it are removed. 47 of the 48 setup misses are the return port's
payload registers, by 11.3 ps at worst; the 48th is
``u_eu0/alu_issue_ready`` (-4.3 ps), whose setup arc in the partition's view
grew with the partition's hold budget at that pin. The flow's timing of the
same layout met all 48. Sign-off times the port budgets from its own
reference register, the one nearest its mean clock arrival on its own
parasitics: ``u_send_buffer1.entry_loop[3].u_entry.group_loop[2].bits_q[48]``,
whose late arrival at func SS (663.9 ps at the input's launch) is 14.9 ps
after that of the flow's reference (649.0 ps). The return port's worst
path, ``dp_ret_data[29]``, runs through three regular-Vt delay cells that
the ECO left, since the flow read that path met.

Trials after the top's slack check
----------------------------------

Sign-off's slack check read func SS setup short at 48 endpoints, where the
flow's timing of the same layout met every one (Top, below). Three changes
were tried on copies of the top's build, each from the databases of this
layout, and none was kept:

=============================================  ============  ============  ============  ============
Change                                         flow func SS  flow capture  flat func SS  flat capture
                                               setup (ps)    FF hold (ps)  setup (ps)    FF hold (ps)
=============================================  ============  ============  ============  ============
this layout                                    0.00 (+0.32   +4.02         -9.05         +8.34
                                               at return
                                               port)
ECO keeps 20 ps of setup room where it mends   0.00 (+9.95)  -8.39         not run       not run
hold in a window, and swaps cells on paths
within 15 ps
ECO swaps delay cells on port paths within     0.00 (+0.37)  +4.02         not run       not run
15 ps of setup while hold allows
register trees in LVT (the tree builder's SL   0.00          +9.01         -32.41        +10.18
buffers swapped for their LVT twins before
balancing), whole rebuild from the tree
=============================================  ============  ============  ============  ============

The first traded the return port's setup for hold at
``u_send_port.pin_last_q`` and at ``u_eu0/alu_result_valid``. The second
moved the return port's worst registers by at most 0.3 ps: their hold at FF
stands at its 9 ps margin for port paths, so no swap was allowed. The third
answers the cause: the tree builder had put SL twins in for 907 of the
BUFx12f buffers that it was given, while the trunks, pads and leaves are
LVT, and SL's delay falls less from SS to FF. With the trees in LVT the
return port's registers lay 39 to 62 ps before the flow's reference
register at func SS and 71 to 84 ps after it at capture FF (derated), against
84 and 85 ps before; the ECO then needed 20 cells instead of 453, the top's
SLVT share fell to 14.19% and its hold-buffer share to 8.72%, and every
scene met with +9.01 ps of hold in the flow. Flat timing, however, read func SS
setup 32.41 ps short at the return port and 27.98 ps short inside
partition 0, against -9.05 and -6.93 ps on this layout; the partitions'
trees are LVT already (332 BUFx12f and 115 BUFx16f), and the cause of that
difference was not found for this record. Sign-off's slack check alone on that layout
(``--only slack,electrical``, from 05:48, in a clone whose build folder
held that layout) read func SS setup 31.8 ps short at the return port
(``group_loop[2].bits_q[63]``), as flat timing did, and every hold item met
(+2.4 ps at shift FF at worst).

Flat timing and sign-off agree on both layouts (-9.05 and -11.3 ps on this
one, -32.41 and -31.8 ps with LVT trees), while the flow's final timing met
the same registers. The cause is in the flow: its stages read the
constraints when they load the database, before the extracted parasitics,
so ``at_mean_arrival`` picks the port budgets' reference register on
unannotated wires. On this layout's final database it picks
``u_send_buffer0.entry_loop[5].u_entry.group_loop[2].bits_q[0]`` before
the parasitics are read and
``u_queue3.entry_loop[0].u_entry.group_loop[1].bits_q[9]`` after, whose
arrival is 13.0 ps later, near the 14.9 ps by which sign-off's reference
lies after the flow's. Reading the constraints again once the parasitics
are in, at every routed stage of both levels, is the next change; it moves
both layouts, so it needs a whole run. A first try, which read every mode's
file once more after the parasitics in a copy of the top's recovery, moved
func SS setup after detailed routing from -10.79 to -20.89 ps, as
expected, but read shift SS hold at -705 ps, so reading a mode's file a
second time on top of the first does not give that mode's constraints; it
was stopped, and the constraints need to be cleared and read once, after
the parasitics.

Own checks
----------

On the final layouts of 9d0d808 (``make signoff-checks``, 03:56 to 04:18):

=====================================  ==========================================  ======
Check                                  Result                                      Verdict
=====================================  ==========================================  ======
shift simulation, final netlists       10 channels, 185,040 bits compared, 0 in    pass
                                       error, none unknown
SLVT share                             partition 1.36%, top 17.78% (limit 25%)     pass
hold-buffer share, every hold cell     partition 5.04%, top 9.02% (under 10%)      pass
shift IR at 1.25 times shift power     partition VDD 0.029%, VSS 0.025%; top VDD   pass
                                       0.104%, VSS 0.104%
flat timing, func FF, shift SS and     every figure met; capture FF hold +8.34 ps  pass
FF, capture SS and FF
flat timing, func SS                   setup -9.05 ps at the return port's         fail
                                       ``group_loop[0].bits_q[1]``; -6.93 ps at
                                       ``u_eu0/u_operand_fifo.stored[3]``
=====================================  ==========================================  ======

Flat timing reads the return port's setup 9.4 ps worse than the flow's
timing on the same layout (+0.32 ps), since it times the partitions through
their netlists and takes the top's mean arrival from its own session. Its
miss inside partition 0, on the branch from ``alu0_issue_ready`` to the
operand FIFO, is new with the partition's -30 ps budget: the flow's timing
of the top, which reads the partition's timing view, meets that pin.

The SLVT share of the top grew from 14.43% to 17.78% with the ECO's SL delay
cells; the top's hold-buffer share is 9.02%, under the 10% target by less
than one point.

Not done
--------

The top's sign-off had not ended when this record was written, so the top's
figures in ``runs/signoff.csv`` are still those of the closing run at
4f7b430, and its IR drop, port skew (the pending row
``splitseq:clocks:port_skew/func/SS/clk``), exceptions and record are not
read on this layout. ``make ir-maps`` and ``make handoff`` were not run on
it. The flow's reference-register fault (above) is not mended.
