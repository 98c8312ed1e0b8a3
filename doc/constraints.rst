Ibar-SplitSeq constraints
=========================

Each level has one constraint file for each sign-off mode, and one for
synthesis and placement. The files are in ``sdc/``, in picoseconds and
femtofarads. The mode files share one file of margins and port budgets at
each level, and set only their clocks, their case analysis and the clock
that times the ports.

=============================  ==========  ==================================================
File                           Level       Use
=============================  ==========  ==================================================
``splitseq_func.sdc``          top         sign-off, functional mode
``splitseq_shift.sdc``         top         sign-off, scan shift
``splitseq_capture.sdc``       top         sign-off, scan capture
``splitseq_flow.sdc``          top         synthesis and placement
``splitseq_clocks.sdc``        top         the three port clocks, read by all of the above
``splitseq_common.sdc``        top         relations, margins, budgets and crossings
``eu_partition_func.sdc``      partition   sign-off, functional mode
``eu_partition_shift.sdc``     partition   sign-off, scan shift
``eu_partition_capture.sdc``   partition   sign-off, scan capture
``eu_partition_flow.sdc``      partition   synthesis and placement
``eu_partition_views.sdc``     partition   the partition's timing views, without input drivers
``eu_partition_drivers.sdc``   partition   input drivers and output loads
``eu_partition_common.sdc``    partition   margins and budgets
=============================  ==========  ==================================================

Clocks and modes
----------------

Every top-level file creates ``clk`` (1176 ps), ``pclk`` (10000 ps) and
``test_clk`` (4000 ps) on their ports. Case analysis on ``test_mode`` and
``scan_en`` then selects the mode, so every register has a clock in every
mode.

=========  ===========  =========  =====================================================
Mode       test_mode    scan_en    Clocks at the registers
=========  ===========  =========  =====================================================
func       0            0          ``clk`` (core, partitions, SRAMs, lockup latches),
                                   ``pclk`` (APB), ``test_clk`` (shift ring)
shift      1            1          the five group clocks below, ``test_clk`` (ring)
capture    1            0          ``test_clk`` everywhere, through the open group gates
=========  ===========  =========  =====================================================

In shift mode the five group clocks are generated clocks on the ``GCLK`` pins
of the group clock gates in ``u_test_control``. Each is 20 ns long and 2 ns
high, and rises on its own ``test_clk`` edge.

=================  ======================================  ============  =========
Clock              Gate                                    Master edges  Rises at
=================  ======================================  ============  =========
``shift_clk_eu3``  ``u_test_control.u_eu3_gate.u_cell``    1, 2, 11      0 ns
``shift_clk_eu2``  ``u_test_control.u_eu2_gate.u_cell``    3, 4, 13      4 ns
``shift_clk_eu1``  ``u_test_control.u_eu1_gate.u_cell``    5, 6, 15      8 ns
``shift_clk_eu0``  ``u_test_control.u_eu0_gate.u_cell``    7, 8, 17      12 ns
``shift_clk_top``  ``u_test_control.u_top_gate.u_cell``    9, 10, 19     16 ns
=================  ======================================  ============  =========

The partition has one clock port, ``clk``. Its files give it ``clk``
(1176 ps) in func, ``test_clk`` (4000 ps) in capture and ``shift_clk``
(20000 ps, high for the first 2000 ps) in shift. Every copy sees its own
group edge first, so one shift waveform serves all four.

Every clock has 35 ps of setup and 10 ps of hold uncertainty. Cells and nets
are derated by 5% early and late. The SRAM has a single timing view for all
corners, so its cells are derated by 10%.

Port budgets at the top
-----------------------

Each budget is an input or output delay counted from the mean clock arrival at
the registers (``at_mean_arrival`` of the sign-off helper), with a minimum of
0. These are the top's own registers, because the partitions are macros at the
top, and flat timing across the hierarchy counts from the same registers.
Every input, the clocks included, is driven by ``BUFx2_ASAP7_75t_R``, and
every output drives 10 fF.

==================  ==============================  ===========  ===========
Interface           Ports                           func         capture, shift
==================  ==============================  ===========  ===========
instruction fill    ``fill_*``                      530, clk     530, test_clk
thread dispatch     ``dispatch_*``                  590, clk     590, test_clk
ALU pipes           ``alu<n>_*``                    470, clk     470, test_clk
data port           ``dp_send_*``, ``dp_ret_*``     765, clk     765, test_clk
APB                 ``apb_*``                       4000, pclk   1600, test_clk
test                ``test_mode``, ``scan_*``       200, clk     1600, test_clk
==================  ==============================  ===========  ===========

APB ports get 40% of the period of the clock that times them. In capture and
shift the tester drives and strobes every port in the ``test_clk`` cycle, and
the delays of the core ports stay as they are, since they are set by the
chip around the block. Nothing reads the scan ports in functional mode, so
there they are timed against ``clk`` with a nominal 200 ps, which keeps the
chain ends within one cycle.

Partition budgets
-----------------

The partition's budgets are the top's less the top's own share of each path.
The figures below are taken from the slow corner's Liberty with the 5% late
derate. They are the basis of every partition budget.

========================================================  ========
Element                                                   Delay
========================================================  ========
top flip-flop, clock to output into 8.5 fF                133 ps
``BUFx2`` input buffer, driven by ``BUFx2``, into 4 fF    40 ps
``BUFx2`` output buffer into the 10 fF port load          68 ps
M5 wire with a ``BUFx12f`` every 100 um                   60 ps per 100 um
flip-flop setup                                           30 ps
========================================================  ========

The placed top is 912 x 265 um, with the partitions along the north, the
return pin register at the centre of the south edge and the fetch sequencer
and the scan pins at the west end (Ibar-SplitSeq specification, Floorplan).

=================================================  ======  ======  ============================================
Ports                                              Input   Output  Derivation
=================================================  ======  ======  ============================================
``alu_*``                                          510     540     The top passes them straight to its north
                                                                   pins. Input: 470 + 40 for the top's input
                                                                   buffer and its short wire. Output: 470 + 68
                                                                   for the top's output buffer + 2 for the wire.
``inst_*``, ``send_*``, ``cfg_enable``, ``rst_n``  300     300     The queue, send buffer and synchronizers sit
                                                                   under the partition. Input: 133 + 100 um of
                                                                   wire (60) = 193, with 107 left for the
                                                                   difference between the two levels' clock
                                                                   arrivals. Output: 60 of wire + about 40 of
                                                                   logic + 30 of setup, with 170 left.
``ret_*`` (input)                                  700             The return bus runs from the pin register at
                                                                   the south centre along the spine to all four
                                                                   partitions, about 450 um to the farthest
                                                                   pins: 133 + 270 + 20 for the branch into the
                                                                   partition = 423, with 277 left for detours
                                                                   and the clock arrivals. The partition keeps
                                                                   1176 - 700 - 35 = 441 ps to its input
                                                                   register.
``ret_release``, ``eot_*``, ``err_*``                      700     These run along the spine to the credit
                                                                   counters, the fetch sequencer at the west end
                                                                   and the error crossings. The longest, the EOT
                                                                   of ``u_eu3``, is about 730 um: 440 of wire +
                                                                   30 of setup = 470, with 230 left. The
                                                                   partition keeps 441 ps from its flip-flop.
``scan_*`` (func, capture)                         800     800     ``scan_in`` of ``u_eu0`` comes from the west
                                                                   pins: 200 + 40 + 150 um of wire (90) = 330.
                                                                   ``scan_out`` of ``u_eu3`` goes back there
                                                                   over about 790 um: 200 + 68 + 474 = 742.
                                                                   The partition keeps 341 ps from the chain's
                                                                   last flip-flop.
``scan_*`` (shift)                                 18000   18000   See below.
=================================================  ======  ======  ============================================

``rst_n`` must reach the partition within 300 ps because the partition ANDs
it into ``alu_result_ready``, whose output budget is 540 ps. You must
therefore take it from a register under each partition, not from one
synchronizer for the whole top. That synchronizer is cleared by the core
synchronizer's output, not by the ``rst_n`` pin, so the bound on ``rst_n``
below does not reach it. Its recovery and removal are timed within ``clk``
like any other path, and it is not a port register, so it may be clocked
with the partition's registers.

In shift mode the scan ports count against ``shift_clk``. ``u_eu0`` captures
``scan_in`` on ``test_clk`` edge 3 of each shift cycle (12 ns). The tester may
change ``scan_in`` up to 1600 ps after any ``test_clk`` edge, so after edge 2
the data reaches ``u_eu0`` at 8000 + 1600 + about 400 of wire = 10000 ps. That
is 2000 ps before the capture edge, or 18000 ps after the group's previous
edge. ``u_eu3`` drives ``scan_out`` to the tester, which strobes it 4000 ps
after the group's edge and needs 1600 ps of its own, so the data must leave the
partition within 2000 ps, an output delay of 18000 ps. The other links pass
lockup latches, which open 2000 ps after the launching group's edge and leave
the downstream group 14000 ps, well inside both figures.

The minimum of every partition budget is 0, so hold at the ports is repaired
inside the partition.

Exceptions
----------

=======================================================  ===========  =====================================================
Exception                                                Modes        Reason
=======================================================  ===========  =====================================================
case analysis on ``test_mode`` and ``scan_en``           all          selects the mode
case analysis on ``scan_en`` (partition)                 all          selects the mode
group clocks on the group gates                          shift        each group's own 2 ns pulse
``-asynchronous -allow_paths`` groups of ``clk``,        all          the port clocks are unrelated. The groups keep the
``pclk`` and ``test_clk``                                             paths, so the bounds below stay in force.
``set_max_delay 1176 -ignore_clock_latency`` from        all          asserted without a clock, released through a
``rst_n``, with hold cut                                              synchronizer; one ``clk`` period
``set_max_delay 10000 -ignore_clock_latency`` from       all          as ``rst_n``, one ``pclk`` period
``presetn``, with hold cut
``set_max_delay 1176`` between ``clk`` and ``pclk``,     all          CTRL, STATUS and ERROR cross through two-stage
both ways, with hold cut                                              synchronizers. One ``clk`` period keeps the bits of
                                                                      one register within a cycle of each other.
``-logically_exclusive`` groups of ``test_clk`` against  flow only    ``test_mode`` is free, so both clocks pass the clock
``clk`` and ``pclk``                                                  muxes, and only one of them ever runs there
=======================================================  ===========  =====================================================

The bounds between ``clk`` and ``pclk`` also cover the scan links where a top
chain passes from an APB register to a core register, which carry nothing in
functional mode. The lockup latches take the launching partition's clock
behind its clock mux, so they are on ``clk`` in functional mode and on the
group clock in shift, and no path crosses between ``test_clk`` and the other
two clocks. No path inside one clock is false or multicycle.

Synthesis and placement
-----------------------

The flow files are the functional files with ``scan_en`` left free, so
placement also repairs hold on the shift paths. At the top ``test_mode`` is
timed as a static input (a false path from it, since it is set before a test
with the clocks stopped and every sign-off mode holds it), and the muxed
registers see both ``test_clk`` and ``clk`` or ``pclk``, which the logically
exclusive group keeps apart. ``scan_en`` is timed at the top against
``test_clk`` with 1600 ps, as the tester drives it, and at the partition with
a 400 ps budget on ``clk``, because its buffer tree reaches every scan
flip-flop and no sign-off mode times it against the functional clock (it is
constant in func and capture). The partition's ``scan_in`` and ``scan_out``
keep their functional 800 ps in the flow, since the first and last flop of
each chain are timed against them in func and capture. The partition's flow
also takes ``alu_issue_ready`` to arrive 30 ps before its mean clock (a
minimum input delay of -30 ps), which only the flow file states: the top
passes the pin straight from its port through one buffer and clocks the
partition's registers later than its own at the fast corner, and that one
branch has almost no setup room for delay cells, while the partition's
branches from the pin to the operand FIFO do. The sign-off files keep the
budget at 0, which is the easier of the two. The files source the sign-off
helper from ``/opt/signoff``, so synthesis must be allowed to read that folder.
After the clock tree is built, read the file again with ``clock_tree_built``
set to 1, so that the budgets count from the measured mean arrival. On a
routed layout, read the extracted parasitics first and each mode's file for
one corner at a time, since the helper picks the register nearest the mean
arrival at every corner that the session holds: sign-off times one corner a
session, and the flow's routed stages give each mode and corner a mode of
their own and read its file with that one scene in view.

Write the partition's timing views from ``eu_partition_views.sdc``. It leaves
out the input drivers, which would otherwise be counted into every arc of the
views.

Supply feed points
------------------

The IR runs of both levels take their supply at fixed points, which the
configuration includes from ``signoff/splitseq.sources.toml`` and
``signoff/eu_partition.sources.toml``. ``signoff/power_sources.tcl`` writes
both from the power-grid DEFs of the two levels. Run it again after you change
either grid.

At the top, the bumps form a 50 um grid whose rows and columns lie 25 um
inside the core, with VDD where the column and row numbers add up to an odd
number and VSS elsewhere. Each bump is taken as a 16 um pad that feeds every
M9 strap of its net under it over the pad's length, nine points 2 um apart on
each strap. The thin M9 would otherwise show a drop that no real pad has. The
script stops if a bump has no M9 or no M8 strap of its net under its pad.

The partition is fed on its M6 supply pins wherever an M7 strap of the same
net crosses them in ``u_eu0``. The M7 straps over every partition are laid
from its own origin, so the points are the same in all four copies.
