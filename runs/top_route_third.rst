Top to GDS, third pass
======================

This run took the top to a merged GDS and its timing views with
``make gds-top views-top`` at commit 4dd72da, on the partition's routed views.
Under that commit's flow the partition rebuilt bit-identical to the layout of
the second pass: the same repair, global-route and ECO databases and the same
GDS and views.

Two changes came from reading the second pass's routed layout.

Hold buffers were 19.1% of the top's cell area, and its setup misses ran
through them. Timed with extracted parasitics, 16,510 of its 18,486 hold
buffers each kept at least 10 ps of hold slack at every scene once their own
delay was taken off (``u_eu2/alu_result_valid`` had 48.7 ps of hold slack at
capture FF behind 53 ps of hold cells, and missed setup by 15.8 ps). Hold is
repaired on placement and global-route estimates, which read less hold slack
than the extracted layout. A new stage after detailed routing
(``flow/hold_recovery.tcl``) now removes each hold buffer whose removal keeps
10 ps of hold slack at every scene, charging each removal to the other hold
buffers in its logic cones. It then gives each endpoint still under 7 ps one
delay cell, at the input pin on its earliest path nearest the endpoint that
has setup room at every scene, and routes the changed nets. The ECO stage
that follows skips hold repair at the top: on extracted parasitics it put in
its whole cap of 6,024 buffers for 4 endpoints and left them as they were.

At commit 44d92dc this left the top at -13.3 ps of setup at func SS, on the
return port's input registers. Their paths kept three hold cells each with
25 ps of hold slack at capture FF between them, so none could go alone, but a
smaller delay cell gives about three times its fast-corner step back to
setup at SS. The stage now also swaps each kept hold buffer to the smallest
delay cell that keeps the margin at every scene (commit 4dd72da).

A partition branch's pads stood behind the branch's first repeater, so a 4x
pad drove up to 150 um of trunk and ``u_eu2/clk`` saw a 257 ps slew at SS,
where the view's insertion delay is read at 40 ps. The pads now stand in the
hub ahead of the first repeater.

Worst slack (ps, setup / hold):

===========================  ===============  ==============  ===============  ===============
After                        func SS          func FF          shift FF         capture FF
===========================  ===============  ==============  ===============  ===============
clock tree                   -1.0 / -113.8    120.6 / -80.6    716.7 / -126.0   716.7 / -103.5
repair, legalized            -144.6 / -81.3   119.2 / -61.9    491.1 / -115.0   491.1 / -85.1
global route, repaired       -12.5 / 20.2     129.1 / 4.2      653.8 / -16.1    653.8 / -12.6
detailed route (extracted)   -14.4 / 20.0     147.5 / 5.0      699.7 / 3.9      699.7 / -9.8
recovery stage, routed       -5.1 / 23.4      147.5 / 7.1      699.4 / 7.1      699.4 / -5.8
final (extracted)            -5.0 / 23.4      147.5 / 7.1      699.4 / 7.1      699.4 / -5.8
===========================  ===============  ==============  ===============  ===============

The repair stage's -144.6 ps is the reset input's recovery path to
``u_queue3``'s partition reset synchronizer, which its slew repair lengthened
and global-route repair mended. Global routing left 2,691 tracks over capacity on
2,495 gcell edges, and the detailed router ended with no violation after
routing, after the recovery stage and after the ECO.

Cells:

===========================  ==================  ==============
After                        Hold buffers        SLVT cells
===========================  ==================  ==============
repair                       4,586 (4.9%)        8.0%
global route                 10,386 (10.0%)      16.1%
recovery stage               7,762 (7.3%)        17.1%
final                        7,764 (7.3%)        17.2%
===========================  ==================  ==============

Hold buffer shares are of standard-cell area. The recovery stage removed
3,512 of 8,809 hold buffers, sized 1,970 down and added 72 delay cells; the
hold fix left 4 endpoints without setup room for one. The ECO stage's setup
repair added 43 buffers and 2 hold cells. The partition clock pins still see
66 to 154 ps of slew at SS on the routed top (read on the layout of commit
44d92dc, whose clock tree this pass keeps) (``u_eu2/clk`` the worst), so
moving the pads did not give them the 40 ps that the views are read at; the
trunk's one repeater for ``u_eu2`` stands in the hub, 127 um from the pin.

Own checks
----------

``make signoff-checks`` on the final layouts of both levels (commit 4dd72da):

==========================  ========================================================
Check                       Result
==========================  ========================================================
shift simulation            passes: ten channels (6,580 to 6,584 flops through
                            the partitions, 2,360 to 2,361 at the top), 197,520
                            scan_out bits compared with no error and none
                            unknown, 98,760 shift edges and one capture edge,
                            none with two groups and none out of order
cell mix                    partition 5.54% SLVT, hold buffers 3.96% of area;
                            top 17.19% SLVT (9,066 of 52,738 cells), hold
                            buffers 7.26% of area (552.8 of 7,615.7 um2)
shift IR                    partition 0.027% of VDD at 1.25 times shift power
                            (limit 0.75%); top 1.224% (limit 2.25%)
flat timing                 passes in every mode and corner: func SS setup
                            +47.8 ps, hold +9.7 ps at func FF, shift FF and
                            capture FF
==========================  ========================================================

Flat timing reads the return port's misses as met. The difference has not
been traced. A likely cause is the input budgets' reference: flat timing
takes the mean arrival over every register of the flat netlist, the
partitions' included, where the top's own timing and sign-off take it over
the top's own registers. The top's own figure stands as its miss.

Whole sign-off run
------------------

``signoff run signoff/splitseq.toml -j 4`` ran on this layout from 18:41
(excerpt in ``runs/excerpts/splitseq_signoff_whole.txt``). These checks had
reported when this was written:

==============  ===============================================================
Check           Result
==============  ===============================================================
lock, size,     pass
design,
structure,
bench,
coverage,
mutants,
macros, grid,
placement,
parasitics,
electrical,
corners
gatesim         pass, 20 of 20 runs of the bench on both netlists (after the
                bank arbiter's reset change; every run from one random start
                failed before it)
crossings       pass, with the APB register at the end of a chain listed as a
                static crossing in func
lvs             pass (metal and vias traced to the cells' and the partitions'
                pins)
power           pass
equiv, rtl      open as tool rows: 18 partition scan inputs reach their
                lockup latches, which [[inserted]] cannot list
slack           69 of 72 items: setup -0.7 ps at func SS, hold -2.3 ps at
                shift FF and -11.0 ps at capture FF, all on
                ``u_return_port.valid_q``
ir              VDD 4.09%, VSS 1.99% (limit 1.8%), below
drc             26 markers of M4.S.2 at x 822.0, y 104.5 to 106.8 um, inside
                ``u_eu3``'s outline, on 497 of 2,484 windows
==============  ===============================================================

The clock check's port audits at SS took 37 minutes in func and 50 in shift,
and capture's was running when this landed, so the routing, clock,
constraint, levels and record checks had not reported.

IR drop
-------

Sign-off's ir check, in the third pass's whole run, fed the top at the
bumps of ``signoff/splitseq.sources.toml`` (405 points a net on M9):

=====  ==========  =========================================================
Net    Drop        Worst node
=====  ==========  =========================================================
VDD    4.09%       28.6 mV at a clock buffer of the instruction buffer's
                   fill word (24.0, 7.3 um)
VSS    1.99%       13.9 mV beside an instruction-buffer SRAM (44.3, 88.0 um)
=====  ==========  =========================================================

The limit is 1.8%. The maps (``runs/ir_maps/splitseq_func_*.png`` as drawn
then by ``make ir-maps`` from the check's node files, which they read the
same worst nodes from; the files there now show the fourth pass) showed the drop rising from the east end of the spine to the west,
and the worst of it west of the two instruction-buffer SRAMs, where the
nearest VDD strap on M9 stands east of them (x = 79 um) and the nearest VSS
strap at x = 29 um. The grid needs more straps and bumps at the west end, or
a finer bump pitch; this pass did not change it. This run took the
partitions at their Liberty power, which leaves out their current (runs, Top
to GDS, fourth pass).

What still fails
----------------

All three misses are the return port's valid registers, which decode
``dp_ret_valid`` and ``dp_ret_eu`` (input budget 765 ps):

================================  ==============  ===========  ==========
Endpoint                          Check           Scene        Slack (ps)
================================  ==============  ===========  ==========
``u_return_port.valid_q[2]``      setup           func SS      -5.0
``u_return_port.valid_q[1]``      hold            capture FF   -5.8
``u_return_port.valid_q[0]``      hold            capture FF   -4.1
================================  ==============  ===========  ==========

Their window has no room (figures from the layout of commit 44d92dc): at
capture FF the path must take at least 87 ps
(the reference register is clocked at 411.9 ps, early, and the valid
registers at 492 ps, late, over about 450 ps of test-mode latency), and at
func SS at most 259 ps, while delay cells are about three times slower at
SS than at FF. Closing them needs less test-mode latency, the valid
registers clocked earlier, or the decode moved behind a register.
