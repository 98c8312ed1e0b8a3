Closing run at a8b4453
======================

Both levels were laid out again and judged on the files of commit a8b4453
of main (the layout was built at 8bc0469, whose files differ from a8b4453
only in ``doc/constraints.rst``). The build folder held the stages of the
closing run at 9d0d808; the change of ``flow/common.tcl``, which every
layout stage reads, made every layout stage of both levels run again, and
only the two synthesis stages were taken as unchanged. It was not a clean
clone, and ``make signoff`` did not run as one recipe: the flow, the
sign-off runs and the own checks were started by hand, in the recipe's
order, as below. Nothing here is a release.

The change since 9d0d808 (8bc0469): the routed stages (the top's hold
recovery, both levels' timing ECO and final stage) read the constraints
once the extracted parasitics are in, and give each mode and corner a mode
of its own, whose file is read while the clock arrival helper sees that one
scene. Before it, these stages read every mode's file when they loaded the
database, on unannotated wires, and with both corners of a mode in one
session the helper picked one reference register for both, where sign-off
picks the register nearest each corner's own mean.

What the change does on the final databases of 9d0d808, read by a script
that loads each database as the final stage does (the stage's figures in
the first column):

=============  ================  ==========================  ==================
Level, scene   flow, before      flow, parasitics first      flat timing /
                                 and one scene a mode        sign-off
=============  ================  ==========================  ==================
top, func SS   setup 0.00        setup -9.04                 -9.05 / -11.3
top, cap. FF   hold +4.02        hold +8.26                  +8.34 / (passes)
top, shift SS  hold +9.03        hold +9.03                  passes
part., func    setup +67.20,     setup +54.22, hold +30.19   sign-off +77.4
               hold +40.84                                   (its own files)
=============  ================  ==========================  ==================

A first form, which read each mode's file after the parasitics but kept
both corners in one mode, read the top's shift SS hold at -703.37 ps: the
helper then measured the clock arrivals of every scene in the session,
other modes' included, and picked a reference register that no single
corner would.

Run
---

===================================  ====================  ======================================
Step                                 Time                  Result
===================================  ====================  ======================================
partition, floorplan to views, GDS   09:09 to 09:18        flow's final timing: func SS setup
\                                                          +57.62 ps, hold +14.39 ps (func FF);
\                                                          the ECO stage repaired 3 scene checks
\                                                          under their margins (+5.82 ps hold at
                                                           FF after routing)
top, floorplan to views and GDS      09:18 to 09:47        see The top's flow
partition sign-off (``-j 5``)        09:20 to 10:43        SIGNOFF PASS, record compared
top sign-off (``-j 9 --record``)     from 10:23            see Top
own checks (``signoff-checks``)      10:24 to 10:39        every check passes (see Own checks)
feed points of both grids            11:55                 the committed feed points of both
\                                                          levels are unchanged
===================================  ====================  ======================================

The top's flow
--------------

The stages' own timing, in ps, with the constraints read as above. The hold
recovery removed 1,365 of 7,990 hold buffers, sized 1,628 down and put in
1,248 delay cells in three rounds; the timing ECO found nothing under its
margins.

=============================  ===============  ===============  ===============
Stage                          func SS setup    func FF hold     capture FF hold
=============================  ===============  ===============  ===============
detailed routing               0.00             -25.30           -25.30
hold recovery                  0.00             +10.26           +8.20
timing ECO                     no change        no change        no change
final, extracted               0.00             +10.26           +8.20
=============================  ===============  ===============  ===============

With the reference register now the one sign-off picks, the hold recovery
found 1,244 endpoints under its 7 ps margin after its removals and mended
them, and the timing ECO then had nothing to do: the return port's
registers, which missed func SS setup by 11.3 ps at sign-off on 9d0d808's
layout, meet it in the flow's timing of this one. The 0.00 ps of func SS
setup in every row is the lockup latches' time borrowing, as in earlier
runs; one endpoint in each hold round had no setup room for a delay cell. Final cells: SLVT 10.4%
of the top's cells, hold buffers 8.0% of its cell area by the stage's own
count.

Partition: SIGNOFF PASS
-----------------------

::

    SIGNOFF PASS eu_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run's 24 figures with ``runs/signoff.csv``
and all lie within 2%: func SS setup +75.1 ps, hold +13.7 ps, 52.46 mW,
46,968 cells at synthesis, die 35,310 um2, cell area 8,931.9 um2, 61,584
timed endpoints. The mutant check caught 28 of 30 (the same four survivors
as the closing run at 9d0d808: 4, 5, 102, 104; ``signoff/pending``). Check
lines: ``runs/excerpts/eu_partition_signoff_closing_a8b4453.txt``.

Top
---

Run by hand with ``-j 9 --record`` from 10:23, so that the top's figures of
this layout are written into ``runs/signoff.csv``; its rows there are still
those of the closing run at 4f7b430, and the RTL repairs since changed the
design, so a comparing run could not pass before a deliberate record. It
ended at 14:29:25 (4 h 6 min)::

    SIGNOFF FAIL splitseq (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record

Each of the two failures is only a stale pending row::

    FAIL  slack        72 of 73 items passed, 7280 s
            fail pending/setup/func/SS: nothing fails under the pending row splitseq:slack:setup/func/SS: remove the row
    FAIL  clocks       18 of 19 items passed, 14269 s
            fail pending/port_skew/func/SS/clk: nothing fails under the pending row splitseq:clocks:port_skew/func/SS/clk: remove the row

So every setup and hold item of the slack check is met, the return port's
registers and ``u_eu0/alu_issue_ready`` included, and the port skew at func
SS, missed by 2.7 ps in the closing run at 4f7b430, now passes. Both rows
are removed from ``signoff/pending``, and the flat-timing row with them,
since that check passes. The record check wrote the top's 23 figures into
``runs/signoff.csv`` (committed with this record): hold +5.0 ps, 234.68 mW,
29,857 cells at synthesis, die 239,125 um2, cell area 10,053.8 um2, 103,567
timed endpoints, 276 excepted endpoints, 1,272,790 um of wire.

Passed: lock, size, structure, design, bench, coverage, equiv, rtl,
gatesim, grid, mutants (survivors 2, 9, 14, 29 and 92, as in the closing
run at 9d0d808), placement, macros, crossings, power (each partition at the
52.46 mW of its own run), lvs, drc, ir, parasitics, electrical (19 of 19),
corners, exceptions, constrained, sdc, routing (6 of 6), levels and goals.

Worst slack of each scene from the slack check's reports
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt`` under the run's
folder), in ps; the 0.0 of func SS setup is the lockup latches' time
borrowing, and the reports list only a few paths of each path group, so
the worst register path of ``clk`` is not read from them (the item passes):

=========  ===============  ===============  ===============
Mode       SS setup / hold  TT setup / hold  FF setup / hold
=========  ===============  ===============  ===============
func       0.0 / +25.3      +78.9 / +16.8    +174.7 / +6.6
shift      +428.9 / +25.3   +637.4 / +16.8   +751.4 / +6.6
capture    +428.9 / +25.3   +637.4 / +15.8   +751.4 / +5.0
=========  ===============  ===============  ===============

The ir check read a worst drop of 10.5 mV (1.50%) on VDD and 10.8 mV
(1.54%) on VSS, against the top's 2.0%, from 810 feed points on each net.
Check lines: ``runs/excerpts/splitseq_signoff_closing_a8b4453.txt``.

Not done
~~~~~~~~

- A whole comparing run of the top (``make signoff``), with these pending
  rows gone and the top's figures recorded; until it passes, the top is not
  signed off.
- The comparison of the top's recorded figures: this run wrote them, and
  no run has compared them yet.

Own checks
----------

On the final layouts of this run (``make signoff-checks``, 10:24 to 10:39):

=====================================  ==========================================  ======
Check                                  Result                                      Verdict
=====================================  ==========================================  ======
shift simulation, final netlists       ten channels of 3,570 to 6,168 flip-flops   pass
                                       (51,269 scan flip-flops), load, capture
                                       and unload with no bit in error and none
                                       unknown
SLVT share                             partition 1.36%, top 10.37% (limit 25%)     pass
hold-buffer share, every hold cell     partition 5.04%, top 8.85% (under 10%)      pass
shift IR at 1.25 times shift power     partition VDD 0.029%, VSS 0.025% (limit     pass
                                       0.5%); top VDD 0.091%, VSS 0.091% (limit
                                       2.5%)
flat timing across the hierarchy       func SS setup 0.00 ps, func FF hold         pass
                                       +10.26 ps, capture FF hold +8.49 ps;
                                       every mode and corner met
=====================================  ==========================================  ======
