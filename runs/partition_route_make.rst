Partition to GDS from make
==========================

This run took the partition from synthesis to a filled GDS and its routed
timing views with ``make gds-eu views-eu``, on the committed constraints and
scripts (commit f12a2a9), eight threads. The whole chain took about ten
minutes. A second build in another folder from the same commit gave a
byte-identical final DEF.

Global routing first failed
---------------------------

The first attempt stopped in global routing with GRT-0116 (7,274 overflowed
gcell edges, 149% of capacity near (124.3, 3.4) um). The router named the
cause::

    [WARNING GRT-1285] 1077 nets must cross the edge of the area from (126.0, 0.0)
    to (135.1, 22.8) um, but at these settings the router counts 832 tracks across it

The bank row sat 2.16 um from the south edge, and every south pin lies under
it. The port buffers and registers of those pins could only be placed in the
pair channels, so each pin's net ran sideways along the strip under the
SRAMs, in the one horizontal layer left there, to reach a channel. The bank
row now sits on an 8.1 um strip of rows (``port_strip``), which holds those
cells right above their pins. The core's size and utilization are unchanged.

With the strip, global routing completed with no gcell edge short of tracks;
9,070 tracks stayed over the derated capacity (0.25 on M2 to M6), 4,931 of
them on M6, which is the only horizontal layer over the SRAMs, and most of
them over bank pairs 1 and 2 and their channels. The detailed router cleared
them: it finished with no violation in 86 s. The -1,159 ps that the earlier
trial read after global routing did not appear on this layout.

Results
-------

Worst slack (ps, setup / hold):

================================  ==============  =============  ===============  ===============
After                             func SS         func FF         shift SS         capture SS
================================  ==============  =============  ===============  ===============
clock tree (placement wires)      26.7 / -85.7    119.4 / -60.1  1571.1 / -85.7   2771.1 / -85.7
repair and legalization           20.2 / 25.3     118.2 / 9.3    1596.7 / 25.3    2796.7 / 25.3
global route, before repair       -125.1 / 21.3   135.3 / -3.8   1591.8 / 21.3    2698.9 / 21.3
global route, after repair        -25.7 / 34.0    137.9 / 11.0   1443.9 / 34.0    2643.9 / 34.0
detailed route (extracted)        65.1 / 35.5     156.2 / 8.2    1523.0 / 35.5    2723.0 / 35.5
================================  ==============  =============  ===============  ===============

The ECO stage found every scene within its margins (0 ps setup, 5 ps hold)
and changed nothing. The clock tree has 298 to 333 ps of latency and 35 ps
of skew. Of the 67,768 logic cells, 3.8% are SLVT and 91.3% RVT; the 5,321
hold buffers are 4.6% of cell area. The port buffers are now BUFx4 in LVT,
where the repair step had taken the fastest flavour for each.

Sign-off runs
-------------

Three whole ``signoff run`` passes on partition layouts from this flow were
stopped before their end, the first two once their results had called for a
change and the third when the power grid changed. Every check that they
finished passed, apart from the items below; the others failed only because
``signoff/pending`` still listed them, and their rows were taken out.

.. list-table::
   :header-rows: 1

   * - Run (layout)
     - Missed
     - Fix
   * - first (commit f12a2a9)
     - output setup, func SS, ``scan_out[2]``, -45.9 ps (1 of 845 endpoints)
     - the flow timed ``scan_out`` with the 400 ps ``scan_en`` budget; it now
       has the functional 800 ps (commit 3390608)
   * - second (commit 3390608)
     - setup, func SS, ``scan_in[3]`` to the first flop of its chain,
       -23.7 ps (1 of 20,935 endpoints)
     - the same for ``scan_in`` (commit 058444e)
   * - second (commit 3390608)
     - static IR, VDD: 5.98 mV, 0.854% against 0.6%, at
       ``clkbuf_leaf_6_clk`` in bank 2's channel
     - see below

Checks that passed in the second run: size, design, structure, placement,
crossings, coverage, grid, LVS (metal traced to the cell pins; the kit has no
LVS deck), equivalence and RTL (with ``scan_en`` at 0), macros, bench, power
(50.7 mW at the typical corner, each SRAM 2.6 to 2.7 mW from Liberty plus the
1.6 mW that the limits add), electrical, parasitics and corners. The kit has
no antenna rules, so that check is not applicable. The DRC, clock, gate-level
simulation and mutant checks had not finished when it was stopped.

The second run's IR drop on VDD is a local peak: the mean drop is 0.55 mV, and
the worst nodes are clock leaf buffers and flops in the pair channels, beside
the SRAMs' pin edges, where the M1 and M2 rails reach an M5 strap only every
5.4 um. The M5 straps now stand 2.7 um apart (commit 2de7111), which brought VDD to
0.325%.

Fourth run
----------

The fourth whole run, with ``--record``, is on the layout of commit 1813684
(M5 straps every 2.7 um, scan ports at their sign-off budgets): +30.8 ps of
setup and +12.3 ps of hold in the flow's extracted timing, 68,481 cells, 5.5%
SLVT, hold buffers 4.0% of the cell area. Every check that it had finished
when this was written passed: size, design, structure, placement, grid,
crossings, coverage, equivalence, LVS, RTL, macros, bench, parasitics,
electrical, slack in all 54 items of three modes and two corners, corners,
routing, power, gate-level simulation, DRC (the deck on 75 of 374 windows,
58,664 markers in the 12 rules that stock blocks also break, which the
command does not judge) and IR:

::

    VDD  worst 2.27 mV  0.325%   (limit 0.6%)
    VSS  worst 1.90 mV  0.27%

The project's map script reads the same VSS file differently: its worst node
is 4.31 mV, at the supply pin of ``u_register_file.g_bank[1].u_low.u_macro``,
with 3.8 mV at cells in the port strip below it, where the solver's own
summary gives 1.90 mV. The two agree on VDD. The difference is not explained
yet, so the VSS map is shown as it reads, and sign-off's figure is the one
that counts. The clock check and the record had not finished when this
landed.

.. image:: ir_maps/eu_partition_func_VSS.png
   :alt: IR map of the partition's VSS in functional mode
