Top to GDS, fourth pass
=======================

This run took the top to a merged GDS and its timing views with
``make gds-top views-top`` at commit 56e6201, and the partition through its
final stage again. Three findings of the third pass's whole sign-off run and
its clock-pin slews decided the changes.

The drc check's 26 markers of M4.S.2 inside ``u_eu3`` lie in the partition's
own layout, at the pin edge of bank 2's low SRAM (``g_bank[2].u_low``, mirrored,
so that its pins face east). An M5 strap crosses the ends of the SRAM's M4
supply bars there, and each via's M4 ends 34 nm short of the signal wire that
leaves the pin on the same track, where the rule asks for 40 nm. The
partition's sampled drc runs had not drawn that window. The final stage now
removes every M4-M5 supply via within 150 nm of an SRAM's pin edge: 109 in
the partition and none at the top. Each bar keeps its vias under the other
straps. The partition's netlist and timing views came out bit-identical, and
its parasitics changed only in the sixth digit.

The top's VDD drop of 4.09% came from its M8 mesh. Each net had an M8 strap
every 100 um, and a bump under every other bump row had no M8 strap of its
net, so the spine's cells drew their current through up to 70 um of M7. M8
now carries a VDD and VSS pair every 12.5 um, with VDD on each bump row and VSS
4 um above it. The bump points are unchanged, and placement and the clock tree
came out identical to the third pass's.

Each clock trunk now ends with a repeater by its loads. At the typical
corner the test clock's five group gates in the hub had 110 ps of slew at
their clock pins and the partitions' clock pins 60 to 146 ps, against the
60 ps that sign-off allows at a clock pin. The last repeater of a trunk had
stood up to 200 um from its loads.

Clock-pin slew at the typical corner (ps, read with OpenSTA in the router on
each final database and its parasitics, in func):

==================================  ===========  ===========
Pin                                 third pass   fourth pass
==================================  ===========  ===========
``u_test_control.u_*_gate`` CLK     110.2-111.1  16.3-16.6
``u_eu0/clk``                       113.0        9.5
``u_eu1/clk``                       60.4         8.6
``u_eu2/clk``                       145.9        11.5
``u_eu3/clk``                       117.1        10.5
worst register or gate clock pin    111.1        60.7
==================================  ===========  ===========

At the slow corner the partitions' clock pins now see 11.9 to 15.9 ps, where
the third pass gave them 66 to 154 ps and their views are read at 40 ps.

The worst pin of the fourth pass is the clock gate
``u_queue1.entry_loop[0].u_entry.group_loop[0].u_gate`` in capture, which the
tree builder put on a leaf 56 um away with 19 gates of ``u_send_buffer0``.

Worst slack (ps, setup / hold, the flow's own timing):

===========================  ===============  ==============  ===============  ===============
After                        func SS          func FF          shift FF         capture FF
===========================  ===============  ==============  ===============  ===============
clock tree                   -23.0 / -115.3   112.7 / -82.6    716.8 / -126.5   716.8 / -103.0
setup repair                 -0.5 / -79.6     127.6 / -63.9    640.2 / -110.4   640.2 / -83.1
global route, repaired       0.0 / 29.4       121.0 / 4.8      609.4 / -11.7    609.4 / -12.0
detailed route (extracted)   0.0 / 28.7       137.2 / 5.6      643.9 / 5.0      643.9 / -9.1
final (extracted)            0.0 / 23.1       137.2 / 7.1      643.8 / 5.7      643.8 / -8.3
===========================  ===============  ==============  ===============  ===============

The 0.0 ps of func SS setup is the lockup latches' time borrowing. The
return port's valid registers now meet setup at func SS by 16.4 to 25.6 ps,
and ``valid_q[0]``, ``valid_q[1]``, ``valid_q[3]`` and ``charge_q[0]`` miss
hold at capture FF by 8.3, 5.4, 1.6 and 0.5 ps. The recovery stage's hold fix
found no setup room for a delay cell on them.

Cells:

===========================  ==================  ==============
After                        Hold buffers        SLVT cells
===========================  ==================  ==============
repair                       4,869 (5.6%)        14.4%
global route                 10,704 (10.4%)      18.1%
final                        8,718 (8.4%)        18.8%
===========================  ==================  ==============

Hold buffer shares are of standard-cell area. Global routing left 1,832
tracks over capacity on 1,709 gcell edges, and the detailed router ended with
no violation after the recovery stage and after the ECO.

The partition
-------------

The partition's seventh whole run (``runs/excerpts/eu_partition_signoff_pass.txt``)
ended in ``SIGNOFF PASS`` on the layout with the cleared vias: 29 checks
passed, with IR 0.321% of VDD (0.325% before), setup +44.6 ps and hold
+3.4 ps. Its drc check drew the same 75 of 374 windows as before, so the
fix was shown at the top, whose run draws the window with the markers.

Whole sign-off run of the top
-----------------------------

``signoff run signoff/splitseq.toml -j 8`` ran on this layout from 00:08 to
04:59 and completed (excerpt in ``runs/excerpts/splitseq_signoff_fourth.txt``).
Its verdict is ``SIGNOFF FAIL``: 22 checks passed, routing, drc, levels and
goals failed, and ir, slack, clocks and record were open. An earlier whole run
on the third pass's layout, started at the same time as the partition's run
and this pass's layout, was killed for memory after its first 12 minutes, so
it gave nothing.

==============  ===============================================================
Check           Result
==============  ===============================================================
lock, size,     pass
design,
structure,
bench,
coverage,
gatesim,
placement,
mutants,
crossings,
grid, lvs,
macros, power,
parasitics,
electrical,
corners,
exceptions,
constrained,
sdc
equiv, rtl      pass, with the partitions' scan inputs held low (6 of 6 items
                each)
drc, routing,   every rule item passes; each verdict reads FAIL only because
levels          its pending row was still in the run's copy of the list (drc
                on the same 497 of 2,484 windows that showed the 26 markers;
                routing after the strip checks with the router's checker;
                levels on the partition's seventh run)
goals           fails by 0.22 um2: the outline goal was written as 244,591 um2
                where the frozen die is 918.756 x 266.22 um, 244,591.22 um2;
                the goal now reads 244,591.23
clocks          29 of 30 items: clock-pin slew at TT passes in every mode;
                port skew at func SS misses, with each partition's reset
                synchronizer (``u_queue1.u_partition_reset_sync``) clocked at
                639.6 ps against a mean of 560.3 ps (79.3 ps, at most 58.8;
                2 of 779 port registers), since it is delayed to the
                partition's registers
slack           69 of 72 items: every setup item passes (the return port's
                valid registers by 10.0 to 30.1 ps at func SS); hold misses
                by 5.8 ps at shift FF (2 endpoints), 4.5 ps at capture TT (2)
                and 16.9 ps at capture FF (124 endpoints, 255.6 ps in all)
ir              VDD 4.53%, VSS 4.41% (limit 1.8%), below
record          open: the run was not made with ``--record``
==============  ===============================================================

The clock check's port audits at SS took 41 minutes in func, 53 in shift and
46 in capture, one after the other. Its figures: 227.6 mW, 74,449 timed
endpoints, 7,750.3 um2 of standard cells.

At capture FF the eight worst endpoints are the return port's valid and
credit registers (``valid_q[0]`` -16.9 ps, ``valid_q[1]`` -14.4 ps,
``valid_q[3]`` -10.4 ps, ``charge_q[0]`` -9.1 ps and four more), and the
other 116 are ALU result inputs that pass straight through the top to a
partition, each by under 1.4 ps. The input's reference register is clocked
at 450.8 ps with the early derate, and ``valid_q[0]`` at 525.0 ps with the
late one: 5% each way on about 500 ps of test-mode latency is about 50 ps of
that gap, and no clock reconvergence credit comes back for a port's
reference path. The same registers meet setup at func SS by only 10 to
30 ps, and a delay cell costs two to three times its fast-corner gain at SS,
so the window stays closed for delay cells. It needs the decode moved behind
the pin register (an RTL change with this report as its reason) or a shorter
test-mode clock path.

IR drop
-------

The top's power check now counts each partition at the 51.03 mW of the
partition's own whole run, because that run lies beside the top's on the
same GDS. The third pass's run took the partitions at their Liberty power
(its note: "the power of eu_partition ... is only what Liberty and
power.macro_mw state"), so its 4.09% left out about 204 mW and cannot be
compared with this figure. The solver saw 228 mW in all.

=====  ==========  ==============================================  ==============
Net    Drop        Worst node                                      Spine worst
=====  ==========  ==============================================  ==============
VDD    4.53%       31.7 mV at ``u_eu0``'s supply node, its centre  12.8 mV (1.83%)
                   (114.0, 172.1 um)
VSS    4.41%       30.9 mV at ``u_eu2``'s, (574.5, 171.7 um)       9.4 mV (1.34%)
=====  ==========  ==============================================  ==============

The spine's worst figures are the worst cell nodes below the partitions
(y under 92 um), read from the check's node files. The spine's VDD drop fell
from 28.6 mV without the partitions' current to 12.8 mV with it. The
partitions now set the figure: each draws 73 mA through its M6 pins from the
top's M7 straps, and M8, the only horizontal layer above them, carries it
sideways from the VDD M9 straps 100 um apart. With one M8 strap of a net
every 12.5 um, the 35 um from the M9 strap at x = 79.3 um to ``u_eu0``'s
centre is 0.6 to 0.7 ohm over the partition's 13 rows, at 0.35 to 0.4 ohm a
square. This rough estimate, which was not checked by a run, puts most of the
31.7 mV in that span of M8. The next grid doubles the M8 straps of each net (a pair every
6.25 um), within M8's spacing rule, and widens them toward the 2 um
maximum.

Own checks
----------

``make signoff-checks`` on the final layouts of both levels (commit 56e6201):

==========================  ========================================================
Check                       Result
==========================  ========================================================
shift simulation            passes: ten channels (6,580 to 6,584 flops through
                            the partitions, 2,360 to 2,361 at the top), 197,520
                            scan_out bits compared with no error and none
                            unknown, 98,760 shift edges and one capture edge,
                            none with two groups and none out of order
cell mix                    partition 5.54% SLVT, hold buffers 3.96% of area;
                            top 18.75% SLVT (10,232 cells), hold buffers 8.43%
                            of area (653.7 um2)
shift IR                    partition 0.027% of VDD at 1.25 times shift power
                            (limit 0.75%); top 0.192% (1.224% on the third pass;
                            limit 2.25%)
flat timing                 fails: func SS setup -20.3 ps at the output
                            ``dp_send_data[39]``, capture FF hold -3.4 ps at
                            ``u_return_port.valid_q[0]``
==========================  ========================================================

The flat timing script had read the constraints with the clocks left ideal,
so its passing figures on earlier passes were ideal-clock figures. It now
propagates the clocks (commit c7d6844). Its budgets count from the mean
arrival over every register of the flat netlist, the partitions' included,
which moves the output budgets by about 20 ps against the top's own timing.

What still fails
----------------

The return port's valid and credit registers (``valid_q``, ``charge_q``)
decode ``dp_ret_valid``, ``dp_ret_eu`` and the AND of ``dp_ret_be`` ahead of
their pin register, so their input paths hold logic that sets setup at func
SS, while the 5% derates on the test-mode clock path set their hold at
capture FF. Registering the three inputs as they arrive and decoding behind
the register should keep the credit count's timing at the ports, since the
count already takes ``charge_q`` a cycle later, and leaves those paths a
buffer long, with room at SS for the hold cells that capture FF needs. This
is an RTL change, not yet made, and this run is its reason.

The 116 ALU result feedthroughs miss hold at capture FF by under 1.4 ps.
The flow's constraints take one reference register for both corners, the one
nearest the mean at each, which at FF stands about 30 ps ahead of the mean
that sign-off measures with one corner loaded, so the flow's hold repair
reads these paths differently. A hold margin on feedthroughs, or a reference
register chosen at each corner, would close them.

The IR drop at the partitions needs more M8 conductance: a pair of straps
every 6.25 um instead of 12.5, within M8's spacing rule, and a bump map that
alternates by row as well as by column would halve the distance that the
partitions' current crosses on M8. Neither has been run through sign-off.
