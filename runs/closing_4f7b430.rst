Closing run at 4f7b430
======================

``make signoff`` ran on commit 4f7b430 of main from a clean clone, with the
build folder empty and nothing else running on the 15-core machine of this
project, from 22:04:53 to 03:59:37 (the recipe's own figure: 341 minutes).
It ended ``FAILED: splitseq``. The partition is signed off again: SIGNOFF
PASS. The top is not: SIGNOFF FAIL, with 28 checks passed and one failed,
clocks, whose port-skew item misses at func SS by 2.7 ps at one partition's
reset synchronizer (below). Nothing here is a release.

The commits between release 1.0 and 4f7b430 that change the design or the
flow: the return port's payload register behind a clock gate (f13afd6), the
hold recovery that keeps a port's only buffer (80dd5a1), and ``make
signoff``'s order, which starts the top's sign-off once the partition's has
ended (ec96d7f). The others change records and pending rows.

Run
---

===================================  ====================  ======================================
Step                                 Time                  Result
===================================  ====================  ======================================
partition, synthesis to timing       22:04:53 to 22:17:39  the same netlist and final netlist as
views (``gds-eu views-eu``)                                release 1.0 and the closing run at
                                                           52ec3ac, byte for byte
top grid and feed points             22:17                 both grids give the committed feed
                                                           points
partition sign-off, beside the       22:17 to 23:45:09     SIGNOFF PASS, 28 checks
top's flow (``-j 6 --record``)
top, synthesis to timing views       22:17:39 to 22:42:54  the same final netlist as the fix's
(``gds-top views-top``)                                    trial build (Runs, Closing run at
                                                           52ec3ac, The fix's checks)
own checks (recipe)                  22:42:54 to 22:55:47  every own check passes (see below)
top sign-off, alone                  23:45:09 to 03:58:06  SIGNOFF FAIL: 28 passed, clocks
(``-j 12 --record``)                                       failed
IR maps (``make ir-maps``)           03:58 to 03:59:37     all eight drawn (``runs/ir_maps/``)
===================================  ====================  ======================================

Partition: SIGNOFF PASS
-----------------------

::

    SIGNOFF PASS eu_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure equals release 1.0's, so ``--record`` left its rows of
``runs/signoff.csv`` unchanged: func SS setup +25.2 ps, hold +13.1 ps,
53.23 mW, 46,572 cells at synthesis, die 35,216 um2, 61,554 timed endpoints.
The mutant check passed with 27 of 30 mutants caught (90%, at least 85%) and
19 of 20 in control logic; its four survivors are in Runs, Mutant tests,
Closing runs' draw, and in ``signoff/pending``. Check lines:
``runs/excerpts/eu_partition_signoff_closing_4f7b430.txt``.

Top: SIGNOFF FAIL at clocks
---------------------------

::

    SIGNOFF FAIL splitseq (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record


Check lines: ``runs/excerpts/splitseq_signoff_closing_4f7b430.txt``.

Passed, in the order reported: lock, size, structure, bench, design, equiv,
coverage, rtl, gatesim, mutants, placement, crossings, lvs, drc, power,
grid, parasitics, electrical (19 of 19), slack (72 of 72), corners, ir,
macros, exceptions, constrained, sdc, routing (6 of 6, 1,345,620 um of
wire), levels and goals; frozen, rebuilt, antenna, faults and record are not
applicable (``--record`` wrote the top's 18 figures into
``runs/signoff.csv``, committed with this record: func SS setup 0 ns, hold
+0.000226 ns, 239.0 mW, 21,588 cells at synthesis, die 238,482 um2, 74,455
timed endpoints). Failed: clocks, 29 of 30 items::

    FAIL  clocks       29 of 30 items passed, 14181 s
            fail port_skew/func/SS/clk: 0.061457 ns (at most 0.0588), u_queue3.u_partition_reset_sync.second_stage$_DFF_PN0_/CLK at 0.6012, mean 0.5398; 1 of 773 port registers over

This is the first clocks check that has ended on the present design: the
closing run at 52ec3ac was killed for memory in it. Its port audits at SS
took 40 minutes in shift (01:46 to 02:26), 40 in capture and 37 in func.

The port skew at the partitions' reset synchronizers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fourth pass missed the same item by 20.5 ps at ``u_queue1``'s
synchronizer (79.3 ps against 58.8 ps). Design review R-6 took the
synchronizers' clear from the ``rst_n`` port to the core reset synchronizer,
so that they would no longer be port registers, and the miss fell to 2.7 ps
(61.5 ps). The check's port audit (``timing/func/SS/audit.tsv`` under the
run's folder) still lists all four partitions' synchronizers among the port
registers. Read from the final netlist and the partition's timing view, the
cause is on the partition's side: its ``alu_result_ready`` output is
``ready_flop & port_rst_n`` (the partition's write stage), so the slow view
has a combinational arc from the partition's ``rst_n`` pin to
``alu_result_ready``, which is an output port of the top
(``aluN_result_ready``). The synchronizer that drives the pin is therefore a
register on an output port path, whatever clears it, and it is clocked with
the partition's registers, 61.5 ps after the mean of the port registers. The
clear of the second stage does come from the core reset synchronizer's
output in the netlist (through buffers and one inverter), as R-6 intended.
A fix at the cause takes ``port_rst_n`` out of the ready, or registers it,
so that the pin reaches no output; that is an RTL change of the partition
and a pass of both levels, and was not started in this run's session.

Worst slack of each scene from the slack check's sessions
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt`` under the run's folder),
in ps; every one of the 72 items passes:

=========  ===============  ===============  ===============
Mode       SS setup / hold  TT setup / hold  FF setup / hold
=========  ===============  ===============  ===============
func       0.0 / +30.0      +107.5 / +17.0   +180.9 / +5.8
shift      +463.9 / +30.0   +681.5 / +16.9   +804.4 / +4.8
capture    +463.9 / +17.6   +681.5 / +11.9   +804.4 / +0.2
=========  ===============  ===============  ===============

The ir check counted each partition with the 53.23 mW of its own run, and
read a worst drop of 10.7 mV (1.52%) on VDD and 11.1 mV (1.58%) on VSS,
against the top's 2.0%, from 810 feed points on each net. The top's
electrical check passed all 19 items, port buffers among them.

The project's own checks
------------------------

Run by ``make signoff`` while the partition's sign-off ended:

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
                                  +10.08 ps, capture FF hold +4.79 ps; every
                                  mode and corner passes
================================  ==========================================  ======

Hand-off
--------

``make handoff`` was not run on this clone: the top is not signed off.
