Ibar-SplitSeq integration notes
===============================

Ibar-SplitSeq is delivered as one hard block, ``splitseq``, which holds four
copies of the hardened partition ``eu_partition`` (``u_eu0`` to ``u_eu3``,
west to east). You place ``splitseq`` as a macro, feed it from the bumps over
its outline and connect its pins by abutment or short routes. This guide gives
what you need for that: the outline and pins, the supply, the clocks and
their budgets, the resets, the scan test and the limits of the current
layout. The behaviour at the ports is specified in *Ibar-SplitSeq interface*,
and the design behind it in *Ibar-SplitSeq specification*.

This guide describes release 1.0 (Runs, Release 1.0) and the closing run at
4f7b430 after it (Runs, Closing run at 4f7b430), which adds a clock gate to
the return port's payload register and changes nothing at the ports. The
partition is signed off at both; the top at neither: at 4f7b430 its sign-off
fails one item of its clocks check and passes every other check.

The RTL repairs after 4f7b430 (merge-buffer occupancy, ``STATUS`` through
``presetn``, ``SEND_DEPTH`` 8, the ALU result ready cleared at the first
edge in reset, and return beats held to the merge entries that they reserve)
change the behaviour that *Ibar-SplitSeq interface* specifies, and the
layout. In the closing run at 97b96ee (Runs, Closing run at 97b96ee) the
partition's die is 216.054 x 163.350 um (35,292 um2), the top's 906.390 x
263.790 um, and each top chain holds 3,570 or 3,571 flip-flops. The
partition is signed off on that layout (SIGNOFF PASS, the record compared);
the top is not: its sign-off misses func SS setup by 0.42 ps at a return-port pin register and finds no port buffer on ``dp_send_ready``. No hand-off has been made from that layout. Its open items
are listed under Open items. Every measured figure below stands in a table
that names the run it came from.

Hand-off files
--------------

``make handoff`` builds every level to GDS and writes the views into
``build/handoff/<level>/``. ``make handoff-views`` writes them from the
databases that are already built, without running any stage.
``build/handoff/MANIFEST.txt`` lists every file with its checksum, the
database and stage that it came from, and the commit of the scripts, and says
whether the tree was clean. Name the run with ``HANDOFF_RUN="..."`` so that
the manifest carries it.

=================================  ==========================================================
File                               Contents
=================================  ==========================================================
``<level>.gds``                    layout; the top's GDS contains the partitions' layout
``<level>.lef``                    abstract with pins, supply pins and obstructions
``<level>.v``                      routed netlist, without supply pins
``<level>_<corner>.lib``           timing view at ``slow``, ``typ`` and ``fast``
``<level>_<corner>.spef``          parasitics of the routed layout, one file a corner
``<level>_<mode>_<corner>.sdc``    constraints of ``func``, ``shift`` and ``capture`` at each
                                   corner
``<level>_pins.csv``               pin order
``<level>_ir_<mode>_<net>.png``    static IR drop maps of ``func`` and ``shift``, ``VDD`` and
                                   ``VSS``
=================================  ==========================================================

Each timing view was written in a session with only its own corner loaded,
from constraints without input drivers, so the arcs hold the block alone. The
kit has one set of extraction rules, so the three SPEF files hold the same
extraction. They give the same total capacitance and differ only in how
internal nodes are numbered. Apply your own corner scaling if your flow needs
one.

Each SDC file stands alone and sources nothing. The project's constraints
count the port budgets from the clock arrival at a reference register, the
register nearest the mean clock arrival at that corner. The hand-off files
name that register with ``-reference_pin``, and a header table gives its early
and late arrival and the clock's mean arrival in ps, with the database they
came from. A plain number in place of the reference pin would lose the
reconvergence credit of the output paths and the
``-ignore_clock_latency`` of the crossing bounds, so the pin is kept. Every
file is read back alone in a fresh session and must give the same slack at
every port, the same worst slack and the same number of unconstrained
endpoints as the project's own files.

Outline and pins
----------------

=================  =====================  ===========  ==================================
Level              Outline (um)           Area (um2)   Run
=================  =====================  ===========  ==================================
``splitseq``       904.986 x 263.520      238,482      Release 1.0
``eu_partition``   215.946 x 163.080      35,216       Release 1.0
=================  =====================  ===========  ==================================

The top's pins sit on three edges. Positions are measured along the edge from
the south-west corner (release 1.0's pin order file).

========  ======  =========================================  ==============  =====
Edge      Layer   Pins                                       Span (um)       Count
========  ======  =========================================  ==============  =====
north     M5      ``alu0_*``                                 4.6 to 220.0    818
north     M5      ``alu1_*``                                 231.4 to 446.8  818
north     M5      ``alu2_*``                                 458.2 to 673.6  818
north     M5      ``alu3_*``                                 685.0 to 900.4  818
south     M5      ``fill_*``                                 4.8 to 66.5     139
south     M5      ``dp_send_*``                              302.3 to 453.0  306
south     M5      ``clk``                                    453.5           1
south     M5      ``dp_ret_*``                               454.0 to 602.7  302
west      M4      ``test_clk``, ``scan_*``, ``test_mode``    5.0 to 20.4     23
west      M4      ``rst_n``, ``presetn``, ``pclk``           21.0 to 22.4    3
west      M4      ``apb_*``                                  23.1 to 78.9    81
west      M4      ``dispatch_*``                             79.5 to 90.0    16
========  ======  =========================================  ==============  =====

The east edge has no pins. Each ALU group sits directly above its partition,
so the ALU pipe of EU n should be placed north of the block at the same x.

The block uses M1 to M7 for signals and M8 and M9 for its supply mesh. The
LEF obstructs M1 to M9 over the whole outline, so you must not route over the
block. Route to the pins from outside the outline on the pin's own layer.

Supply and bumps
----------------

``VDD`` and ``VSS`` are the only supplies. The block's supply pins are its M9
straps, 2 um wide, running north to south over the whole height, two of each
net under every bump column. The bumps are 16 um pads on a 50 um grid over
the outline, the nets alternating by column and by row, so that each net
forms a checkerboard and no bump has a neighbour of its own net on its row
or column.

=====================  ======================================  =====
Grid                   Position of the pad centres (um)        Bumps
=====================  ======================================  =====
columns                18, x = 29.32 to 879.32, every 50
rows                   5, y = 29.32 to 229.32, every 50
nets                   ``VSS`` at (29.32, 29.32); the net      90
                       changes with each step along a row or
                       a column
=====================  ======================================  =====

``signoff/splitseq.sources.toml`` lists every feed point: each bump feeds
the M9 straps of its net under its pad, every 2 um over the pad's length
(810 points a net). The IR sign-off feeds the block only at these points, so
your bump map must place a bump of the right net over each of them. The top
steps the supply down through M8 pairs every 6.25 um and M7 pairs over each
partition to the partition's M6 supply pins and to its own rails.

The static IR target is 3% of the supply per rail at 1.25 times the sustained
workload's power and at 1.25 times shift power. Because the drops of the two
levels add, the target is shared between them.

=============  =======================  ==================================
Level          Functional share         Shift share
               (workload's power)       (1.25 times shift power)
=============  =======================  ==================================
partition      0.4%                     0.5%
top            2.0%                     2.5%
=============  =======================  ==================================

The functional shares are sign-off's limits, and the shift shares are those of
the project's shift IR script. Drop outside the block, from your bumps to the
M9 straps, is not included.

Measured drop (percent of 0.7 V):

=============  ==============  ==============  =================  ===============================
Level          Functional VDD  Functional VSS  Shift, 1.25x       Run
=============  ==============  ==============  =================  ===============================
partition      0.19            0.17            0.028              Closing run at 4f7b430
top            1.52            1.58            0.132              Closing run at 4f7b430
=============  ==============  ==============  =================  ===============================

The top's functional figures are from sign-off's ir check, which counted
each partition with the 53.23 mW of the partition's own run. The
shift figures are the worse net's, from the project's shift IR script. The
IR maps of the hand-off are drawn from the same runs, with the colour scale
and the worst point written on each.

Clocks
------

================  ========  ========================  ================================
Clock             Period    Port                      Reaches
================  ========  ========================  ================================
``clk``           1.176 ns  ``clk``                   core logic, partitions, SRAMs
``pclk``          10 ns     ``pclk``                  APB registers
``test_clk``      4 ns      ``test_clk``              shift ring in func; every
                                                      register in capture and shift
================  ========  ========================  ================================

The three clocks are asynchronous to each other. ``test_mode`` selects
``test_clk`` for every register at the block's own clock multiplexers, so you
need no multiplexer outside. Switch ``test_mode`` only while all three clocks
are stopped.

The insertion delay of a clock is its mean arrival at the block's registers,
midway between the early and the late arrival with 5% derates. The table
gives it from the clock pin at each corner, as written into the hand-off SDC
headers. It was measured on the routed top and partition, each with its own
parasitics, in a session with one corner loaded.

Insertion delay in ps (release 1.0's hand-off SDC headers):

================  ==============================================  ===============  ===============  ===============
Clock             Registers                                       slow             typ              fast
================  ==============================================  ===============  ===============  ===============
``clk``           the top's own                                   542.5            407.4            331.9
``clk``           clock pins of ``u_eu0`` to ``u_eu3``            271.0 to 281.5   209.9 to 218.8   171.2 to 182.8
``clk``           the partition's, from its own clock pin         288.5            217.2            177.5
``pclk``          APB registers                                   257.8            195.6            160.3
``test_clk``      the top's, in capture                           742.3            561.7            460.6
``test_clk``      shift ring, in shift                            802.3            596.9            475.7
================  ==============================================  ===============  ===============  ===============

A partition register sees the arrival at its partition's clock pin plus the
partition's own insertion delay, so at the slow corner about 560 to 570 ps
from the ``clk`` pin. The partition figures are the same in capture and shift,
on the clock that its pin carries.

Port budgets are input and output delays counted from that insertion delay,
with 35 ps of setup and 10 ps of hold uncertainty. Every input is taken as
driven by ``BUFx2_ASAP7_75t_R`` and every output as loaded with 10 fF. The
minimum of every budget is 0.

==================  ==============================  ===========  ================
Interface           Ports                           func         capture, shift
==================  ==============================  ===========  ================
instruction fill    ``fill_*``                      530, clk     530, test_clk
thread dispatch     ``dispatch_*``                  590, clk     590, test_clk
ALU pipes           ``alu<n>_*``                    470, clk     470, test_clk
data port           ``dp_send_*``, ``dp_ret_*``     765, clk     765, test_clk
APB                 ``apb_*``                       4000, pclk   1600, test_clk
test                ``test_mode``, ``scan_*``       200, clk     1600, test_clk
==================  ==============================  ===========  ================

A budget of 765 ps, for example, means that ``dp_ret_data`` must be valid at
the pin no later than 765 ps after ``clk`` rises at the block's registers,
which is 765 ps plus the insertion delay after the edge at the ``clk`` pin. The data port's budget leaves the block 376 ps of the cycle to
reach its pin register. ``rst_n`` and ``presetn`` are bounded to one period
of their clock, and the crossings between ``clk`` and ``pclk`` to one period
of ``clk``.

Resets
------

``rst_n`` resets the core and ``presetn`` the APB registers. Both are active
low, asserted without a clock and released through a two-stage synchronizer
in their own domain. You can assert either alone, in the middle of traffic.

``rst_n`` alone
  Hold it low for at least 4 cycles of ``clk``. ``fill_ready``,
  ``dispatch_ready`` and ``dp_ret_ready`` fall as ``rst_n`` falls, without a
  clock edge. Every valid output and every ``alu<n>_result_ready`` falls at
  the first rising edge of ``clk`` in reset. Every thread, queued
  instruction, pass, merge entry, send beat and outstanding response is
  dropped, so your ALU pipes and data port must discard what they have taken
  while ``rst_n`` is low. The register file and the instruction buffer keep
  their contents. The APB side keeps running.

``presetn`` alone
  Hold it low for at least 4 cycles of ``pclk``. ``apb_ready`` is low from the
  falling edge, and ``CTRL`` and ``ERROR`` return to their reset values.
  ``STATUS`` has no reset and keeps showing the busy slots. The core keeps
  running.

The first access after a reset needs no wait beyond the ready: offer the
transfer when you like, and it is taken at the first edge at which the ready
is high.

=====================  ===============================================  ==================
Reset                  First access                                     Source
=====================  ===============================================  ==================
``rst_n`` rises        the readies rise within 6 cycles of ``clk``      RTL of this commit;
                                                                        bench runs
                                                                        ``reset_core``
``presetn`` rises      an APB access under way, or one whose setup      RTL of this commit
                       phase comes at the first or second rising edge
                       of ``pclk`` after the rise, completes at the
                       fourth rising edge
=====================  ===============================================  ==================

Each partition's reset synchronizer is released by the core reset
synchronizer, so the partitions leave reset two cycles after the top's own
core logic, and ``dp_ret_ready`` stays low until every partition is out of
reset.

Scan test
---------

The block has ten scan channels. Channels 0 to 5 run from ``scan_in[c]``
through chain c of ``u_eu0``, ``u_eu1``, ``u_eu2`` and ``u_eu3`` in turn to
``scan_out[c]``. Channels 6 to 9 are the top's own chains. A lockup latch
(``DLLx1``, transparent low) sits at each of the 18 crossings between
partitions and adds no shift stage.

========  ===============================  ======  ==================================
Channel   Chains                           Flops   Run
========  ===============================  ======  ==================================
0, 1, 3,  four partition chains of 1,540   6,160   Release 1.0
4
2, 5      four partition chains of 1,541   6,164   Release 1.0
6, 7, 8   top chain                        2,359   Release 1.0
9         top chain                        2,360   Release 1.0
========  ===============================  ======  ==================================

In shift the block forms five groups, the four partitions and the top. Each
group shifts on its own rising edge of ``test_clk``, so one shift cycle is
five cycles of ``test_clk`` (20 ns at 250 MHz), and a downstream group always
captures before its upstream group launches. The sequence restarts with
``eu3`` after a rising edge of ``test_clk`` with ``scan_en`` or ``test_mode``
low. The ring that steps it has no other reset, so after power-up it can
hold any state until such an edge.

=======  ===============  ===================  ====================
Group    Edge in the      Takes ``scan_in``    Drives ``scan_out``
         shift cycle      of channels          of channels
=======  ===============  ===================  ====================
eu3      0                                     0 to 5
eu2      1
eu1      2
eu0      3                0 to 5
top      4                6 to 9               6 to 9
=======  ===============  ===================  ====================

The tester drives every test input, ``scan_en`` included, within 1,600 ps
after a ``test_clk`` edge. A channel's ``scan_out`` changes only at the edge
of its last group, and it is valid 1,600 ps before the next ``test_clk`` edge
and stays until that group's next edge. Strobe it once in each shift cycle.

Run each pattern as follows:

1. With every clock stopped, set ``test_mode`` to 1, and keep it there for
   the whole test.
2. Before the first load, give one ``test_clk`` pulse with ``scan_en`` at 0.
3. Set ``scan_en`` to 1 and give 5 x 6,164 cycles of ``test_clk`` to load
   every channel. Channels 6 to 9 are shorter, so pad their patterns at the
   head.
4. Set ``scan_en`` to 0 and give one ``test_clk`` pulse. Every group captures
   on it.
5. Set ``scan_en`` to 1 and give another 5 x 6,164 cycles to unload, while
   the next pattern loads.

Give each load or unload a multiple of five ``test_clk`` cycles, so that it
ends with the ``top`` group and the next one starts with ``eu3``.

Pin order
---------

``<level>_pins.csv`` lists every signal pin of a level, with the columns
``edge``, ``index`` (counted from the west end of the north and south edges
and from the south end of the west and east edges),
``pin``, ``direction``, ``layer``, ``along_um`` and the pin's ``x_um`` and
``y_um``. It is written from the final DEF of the level, so it matches the
LEF. Use the top's file to order your routes to the block, and the
partition's file if you need to follow a path into a partition.

Open items
----------

=======================  ======================================================  =========================
Item                     Figure                                                  Run
=======================  ======================================================  =========================
partition mutants        28 of 30 caught (limit 85%); survivors 102 and 104 in   Closing run at 97b96ee
                         control logic stand as weaknesses of the bench
                         (``signoff/pending``)
top hold-buffer share    11.52% of the top's cell area, against under 10%        Closing run at 97b96ee
                         (``scripts/check_cells.py``)
flat timing, func SS     setup -1.21 ps at the return port's pin register        Closing run at 97b96ee
                         ``dp_ret_data[47]`` (``scripts/flat_timing.tcl``)
top setup, func SS       -0.42 ps from ``dp_ret_data[60]`` to its pin register    Closing run at 97b96ee
                         (sign-off's slack check)
top port buffer          ``dp_send_ready`` drives logic with no buffer           Closing run at 97b96ee
                         (sign-off's electrical check)
=======================  ======================================================  =========================

The top's sign-off in the closing run at 97b96ee meets every setup and hold item but one, at the return port's pin registers.

Release 1.0's setup miss at the return port (func SS -3.6 ps at 23 of its
pin registers, flat timing -8.1 ps) came from the pin registers' clock: they
hung on plain leaves of the tree, while the register that the port budgets
count from sits behind a clock gate, so their skew to it changed sign
between SS and FF. The payload part of the return pin register is now behind
a clock gate enabled by ``dp_ret_valid``; the closing run's slack check meets
every item and flat timing passes in every mode and corner (Runs, Closing
run at 52ec3ac). It changes nothing that you see at the ports: only a valid
beat is decoded, as before.
