Closing run at 83b7e61
======================

``make signoff SIGNOFF_FLAGS=--record`` ran on commit 83b7e61 of main from a
clean clone, with the build folder empty, from 19:07. The commit holds the
RTL repairs since the closing run at 4f7b430: the ALU result ready cleared
at the first edge in reset instead of gated by the partition's ``rst_n`` pin
(bae22d8), the merge-buffer occupancy that holds results and issue only for
the entries that writes need (0b920a3), the ``STATUS`` synchronizers
without reset and ``SEND_DEPTH`` 8 (738e6d6). ``--record`` was given because
these move the figures. Nothing here is signed off, and nothing is a
release.

The partition's sign-off failed one check, design, because the bench list
had grown to 17 runs and the check takes at most 12. Since neither level
could then give SIGNOFF PASS, the recipe was stopped at 20:00 while it
waited for the partition's verdict, and the top's sign-off was started by
hand at once, beside the partition's, to learn the repaired layout's
figures sooner. The top's sign-off reads each partition's power from the
partition's run, whose power check had already passed.

Run
---

===================================  ====================  ======================================
Step                                 Time                  Result
===================================  ====================  ======================================
partition, synthesis to timing       19:07 to 19:19:41     setup +46.8 ps, hold +14.5 ps in the
views (``gds-eu views-eu``)                                flow's final timing; 46,968 cells at
                                                           synthesis
top grid and feed points             19:20                 the partition's feed points moved with
                                                           its die (35,310 um2, 35,216 before):
                                                           the committed list was stale
partition sign-off, beside the       19:20 to 20:58:38     SIGNOFF FAIL: 27 passed, design
top's flow (``-j 6 --record``)                             failed (17 bench runs, at most 12)
top, synthesis to timing views       19:20 to 19:39:56     func SS setup 0.00 ps, capture FF hold
(``gds-top views-top``)                                    -4.67 ps in the flow's final timing
own checks (recipe)                  19:40 to 19:52        all pass but flat timing at capture FF
                                                           (below)
top sign-off, by hand                from 20:00:08         see Top
(``-j 12 --record``)
===================================  ====================  ======================================

Partition: SIGNOFF FAIL at design
---------------------------------

::

    fail bench/runs: 17 runs (at most 12)
    SIGNOFF FAIL eu_partition (not signed off): 27 passed; failed: design; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed: slack (54 of 54, func SS setup +59.6 ps, hold
+13.9 ps), electrical, routing, drc, lvs, power (52.51 mW), ir (VDD 0.201%,
VSS 0.184% against 0.4%), bench (20 of 20), gatesim, coverage, equiv and
mutants. The mutant check caught 26 of 30 (86.7%, at least 85%) and 18 of
20 in control logic. Mutant 6 of the closing run at 4f7b430, the pick
stage's phase term to the interlock, is caught now (bench run
``split_credits``). The survivors are in Runs, Mutant tests, and in
``signoff/pending``. Check lines:
``runs/excerpts/eu_partition_signoff_closing_83b7e61.txt``.

Fix: a bench run may name several tests, separated by commas, and the 17
runs became 12 (5f8c792). The design check then passed at the top
(``signoff run --only lock,design``, 14 of 14 items). The regenerated feed
points were committed (95190ba). The partition's figures went to
``runs/signoff.csv``.

Own checks
----------

=====================================  ==========================================  ======
Check                                  Result                                      Verdict
=====================================  ==========================================  ======
shift simulation, final netlists       10 channels, 185,040 bits compared, 0 with  pass
                                       two groups on one edge
SLVT share                             partition 2.12%, top 14.43% (limit 25%)     pass
hold-buffer share, every hold cell     partition 4.97%, top 8.81% (under 10%)      pass
counted (9bcdc94)
shift IR at 1.25 times shift power     partition VDD 0.029%, VSS 0.025%; top VDD   pass
                                       0.118%, VSS 0.108%
flat timing, func, shift, capture SS   every figure met                            pass
and func, shift FF
flat timing, capture FF                hold -4.73 ps at                            fail
                                       ``u_eu0/u_operand_fifo.head_valid``
=====================================  ==========================================  ======

The hold-buffer share of the top is 8.81% with every cell of the hold steps
counted. The cell-mix check counted only cells named ``hold<N>`` before, and
gave 7.58% on the closing run at 4f7b430, a layout that no longer exists
here, so the two figures are not a before and after.

Capture FF hold at the ALU issue ready
--------------------------------------

The path runs from ``alu0_issue_ready`` through the top's port buffer and
one HB3 delay cell into the partition, and ends at the operand FIFO's
``head_valid``. Partition 0 is clocked 62 ps after the top's mean register
arrival at capture FF, and the partition meets hold against an input that
arrives at its own mean clock, so the top must make up the difference. The
top's recovery and timing ECO left the pin at -4.67 ps: its branch had
24.6 ps of setup room at func SS, and the smallest regular delay cell costs
30 ps there.

Two changes were tried on this layout, each on a copy of its build:

==========================================  ===========  ===========  ===========  =========
Layout                                      func SS      capture FF   flat timing  top hold
                                            setup (ps)   hold (ps)    capture FF   share
                                                                      hold (ps)    (flow)
==========================================  ===========  ===========  ===========  =========
83b7e61                                     0.00         -4.67        -4.73        7.8%
hold fix with LVT and SLVT delay cells,     0.00         +1.53        +0.18        not read
rerun from the top's recovery (7238c16)
that and the partition's ALU inputs         -8.29        +10.39       not run      10.2%
taken to arrive 20 ps early (-min -20),
whole rebuild
that and only ``alu_issue_ready`` and       0.00         +6.83        -9.64        7.7%
``alu_result_valid`` at -20 ps, whole
rebuild
==========================================  ===========  ===========  ===========  =========

The first was kept. The second mended the hold in the partition, where the
hold-critical branch (``head_valid``) is not the setup-critical one, but
the top's rebuilt layout then missed func SS setup on the data-port input
paths (``u_send_port.pin_last_q``, -8.29 ps) that no part of the change
touches, and its flow counted 10.2% of hold cells (the flow's count read
7.8% on 83b7e61, where the cell-mix check reads 8.81%). The third moved the
ALU issue ready's hold at the partition's pin by 16 ps at FF (106.4 ps
against 122.4 ps in its timing view) and met every scene in the flow, but
flat timing then missed capture FF hold by 9.64 ps at the return port's
payload registers (``dp_ret_be[6]`` and others), which the rebuilt top's
clock tree put 68 ps after the mean that the port budgets count from, so it
was not kept either. In all three layouts the misses sit at port registers
or partition pins whose clock lies far from the top's mean arrival: that
balance, not the delay cells, is the open cause. It was not kept, and
the budget stays at 0. The closing run at 4f7b430 met capture FF hold at
sign-off by only 0.2 ps where flat timing read +4.79 ps, so +0.18 ps in
flat timing is not expected to pass sign-off. The window at this pin is the
open timing item of the top.

Top
---

The top's sign-off had passed 21 checks and failed two when this record
was written (22:40, 2 h 40 min into it): design, for the same 17 bench
runs, and slack, at the pin of the flat-timing miss above::

    FAIL  slack        70 of 72 items passed, 8773 s
            fail hold/func/FF: -0.006759 ns (at least 0), alu0_issue_ready to u_eu0/alu_issue_ready; 1 of 31950 endpoints miss, by 0.006759 ns in all
            fail hold/capture/FF: -0.013899 ns (at least 0), alu0_issue_ready to u_eu0/alu_issue_ready; 3 of 32013 endpoints miss, by 0.01912 ns in all

Passed by then: lock, size, structure, bench, coverage, equiv, rtl,
gatesim, mutants, grid, lvs, drc, power, crossings, placement, macros,
parasitics, electrical (19 of 19) and corners. Every setup item of the
slack check passed. Sign-off reads this hold 9.2 ps worse at capture FF
than flat timing does (-13.9 against -4.73 ps), twice the gap of the
closing run at 4f7b430, so the hold fix of 7238c16 (+0.18 ps in flat
timing) is not enough on its own, while the partition's input budget of
-20 ps (+19 ps of hold at the pin in its own view) is of the right size but
moved the top's layout into a setup miss elsewhere. The clocks check, whose
port-skew item the reset change was made for, had not run. Check lines so
far: ``runs/excerpts/splitseq_signoff_closing_83b7e61.txt``.

Not done
--------

The top's sign-off of this run had not ended when this record was written.
No ``make signoff`` has run on the commits after 83b7e61, and the IR maps
(``make ir-maps``) and ``make handoff`` were not run on this layout.
