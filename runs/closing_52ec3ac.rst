Closing run at 52ec3ac
======================

``make signoff SIGNOFF_JOBS=10`` ran on commit 52ec3ac of main (release 1.0
with the return port's payload register behind a clock gate, and the top's
pending rows for slack, clocks, ir and record dropped) from a clean clone,
with the build folder empty, from 16:32:18 to 21:26:40 (the recipe's own
figure: 280 minutes). It ended ``FAILED: splitseq``. The partition is signed
off again; the top is not: its sign-off failed one item and was killed for
memory before its last checks, and its power and ir checks ran without the
partitions' own power. Nothing here is a release.

Run
---

===================================  ====================  ======================================
Step                                 Time                  Result
===================================  ====================  ======================================
partition, synthesis to timing       16:32:18 to 16:46:29  as release 1.0: the same netlist and
views (``gds-eu views-eu``)                                final netlist, byte for byte
top grid and feed points             16:46                 both grids give the committed feed
                                                           points
partition sign-off, beside the       16:46:50 to 18:55:27  SIGNOFF PASS, 28 checks
top's flow (``-j 4 --record``)
top, synthesis to timing views       16:46:43 to 17:10:13  flow's final timing: func SS setup
(``gds-top views-top``)                                    0.00 ps, capture FF hold +2.29 ps
top sign-off (``-j 10 --record``)    17:10:15 to about     killed by the kernel's out-of-memory
                                     21:11                 killer (15.1 GB resident) in its
                                                           clocks check; no verdict
own checks and IR maps (recipe)      21:11 to 21:26:40     every own check passes (see below)
===================================  ====================  ======================================

The top's final netlist is byte for byte the one that the trial branch built
(Runs, Top trial: the return port's payload register behind a clock gate),
and so is its routed DEF.

Partition: SIGNOFF PASS
-----------------------

::

    SIGNOFF PASS eu_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure equals release 1.0's (``runs/signoff.csv`` is unchanged by the
run's ``--record``): func SS setup +25.2 ps, hold +13.1 ps, 53.23 mW, 46,572
cells at synthesis, 61,554 timed endpoints. The check lines are those of
``runs/excerpts/eu_partition_signoff_release.txt``, in another order.

Top: no verdict
---------------

Check lines: ``runs/excerpts/splitseq_signoff_closing_52ec3ac.txt``. Passed:
lock, size, structure, design, coverage, bench, equiv, rtl, gatesim, mutants,
crossings, power, drc, lvs, placement, grid, ir, parasitics, slack (72 of 72),
corners and macros. Failed: electrical, 18 of 19 items::

    FAIL  electrical   18 of 19 items passed, 9415 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: fill_valid

Not reported: clocks (its port audit had finished shift and was in func),
routing, exceptions, constrained, sdc, goals, levels and record. At about
21:11 the kernel's out-of-memory killer stopped the sign-off command, with a
second sign-off run (``--only electrical,slack,routing`` on the fix below,
``-j 6``) and the project's own checks and hand-off started by hand beside
it. ``make signoff`` then went on to its own checks and reported no verdict
for the top.

Worst slack of each scene from the slack check's sessions (ps); every item
passes, and the figures equal the trial's:

=========  ===============  ===============  ===============
Mode       SS setup / hold  TT setup / hold  FF setup / hold
=========  ===============  ===============  ===============
func       0.0 / +30.0      +107.5 / +17.0   +181.1 / +5.7
shift      +463.9 / +30.0   +681.5 / +16.9   +804.4 / +4.8
capture    +463.9 / +17.6   +681.5 / +11.8   +804.4 / +0.4
=========  ===============  ===============  ===============

The port buffer at ``fill_valid``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Read from the top's stage databases: after timing repair (``9_repair``)
``fill_valid`` drives one hold buffer, ``hold32101`` (HB2xp67), and no port
buffer, since setup repair had taken the port buffer out before hold repair
put the hold buffer there. The hold recovery after routing (``11_recover``)
then removed ``hold32101``, which had room, and joined the port to the AND
gate behind it. Release 1.0's layout kept its port buffer there. The
recovery now keeps a hold buffer that is a port's only buffer (commit
80dd5a1). On the same layout it then kept that one buffer (2,908 of 7,812
hold buffers go, against 2,909) and the flow's final timing moved by under
0.05 ps. Sign-off's electrical, slack and routing checks on that layout are
under The fix's checks, below.

The top's power and ir checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off counts each partition with the power of the partition's own run.
``make signoff`` started the top's sign-off beside the partition's, and the
top's power check ended at 18:42, before the partition's run had (18:55). Its
note reads "the power of eu_partition, fakeram_256x128 is only what Liberty
and power.macro_mw state", where release 1.0's read "each eu_partition counts
with the 53.23 mW of its own run". The ir check's drop, VDD 5.44 mV (0.78%)
and VSS 5.30 mV (0.76%), therefore leaves the partitions' current out, and is
no reading of the design; release 1.0's VDD 1.52% with the partitions' power
stays the best reading. ``make signoff`` now starts the top's sign-off once
the partition's has ended (commit ec96d7f).

The project's own checks
------------------------

Run by ``make signoff`` after the top's sign-off had stopped, and before that
by hand with ``make signoff-checks`` in the same clone (the same figures):

================================  ==========================================  ======
Check                             Figure                                      Result
================================  ==========================================  ======
shift simulation, routed          ten channels of 6,160 to 6,164 and 2,359    pass
netlists of both levels           to 2,360 flops, loads, capture and unloads
                                  with no error
SLVT share                        partition 4.45%, top 20.16% (limit 25%)     pass
hold buffers, share of cell area  partition 4.95%, top 7.58% (limit 10%)      pass
shift IR, 1.25 times shift power  partition VDD 0.024%, VSS 0.028% (limit     pass
                                  0.5%); top VDD 0.132%, VSS 0.113% (limit
                                  2.5%)
flat timing across the levels     func SS setup 0.00 ps, func FF hold         pass
                                  +10.08 ps, capture FF hold +4.81 ps; every
                                  mode and corner passes
IR maps (``make ir-maps``)        all eight drawn; the top's functional ones  drawn
                                  from the ir check above, without the
                                  partitions' power
================================  ==========================================  ======

Hand-off
--------

``make handoff`` ran once in the clone after the own checks and wrote every
view of both levels with its manifest (``build/handoff/MANIFEST.txt``, commit
52ec3ac, tree clean): GDS, LEF, netlist, Liberty and SPEF at three corners,
SDC for three modes at three corners (each read back alone with the same port
slacks), pin tables and the eight IR maps. It is not a release hand-off: the
top is not signed off, and its functional IR maps leave the partitions'
current out.

The fix's checks
----------------

The top was rebuilt from its hold recovery onwards with the flow of commit
80dd5a1, in a build whose earlier stages equal this run's byte for byte (the
trial branch's, whose final netlist and routed DEF equal this run's). The
recovery kept one hold buffer as a port's only buffer, ``fill_valid``'s, and
removed the same others. Sign-off's ``--only electrical,slack,routing -j 6``
on that layout (``runs/excerpts/splitseq_signoff_port_buffer_fix.txt``),
from 20:22 to 21:52, beside this run's last checks:

===========  ================  ================================================
Check        Result            Figures
===========  ================  ================================================
electrical   19 of 19 passed   port_buffers passes
slack        72 of 72 passed   func SS setup 0.0 ps; capture FF hold +0.2 ps
                               (this run: +0.4 ps); the other scenes within
                               0.2 ps of this run's
routing      6 of 6 passed     1,345,600 um of wire
===========  ================  ================================================

The verdict is PARTIAL, as for any run with ``--only``: the top's other
checks have not run on this layout, and clocks has not finished on any layout
of the present design. CI passed on commit 459dac3 (11 checks, 0 failed, 13
min 34 s, with SIGNOFF_CORES=4 beside this sign-off run).
