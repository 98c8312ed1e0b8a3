Shift IR drop at both levels
============================

These runs solved static IR drop in scan shift on the placed layouts of both
levels (``make shift-ir-top``, which runs ``scripts/shift_ir.tcl`` on
``7_place.def`` of the partition and then of the top). Shift power has half
the scan flip-flops toggling at 50 MHz and the SRAMs idle, at the typical
corner (0.7 V). The partition is fed where the top's M7 straps land on its M6
pins, and the top only at the bump locations, where each partition copy draws
the shift power that the partition's own run measured. The limits are 0.6%
of the supply in a partition and 1.8% at the top at shift power itself, so
0.75% and 2.25% at 1.25 times.

Cause
-----

The top's figure of 1.74 W for its own cells came from OpenROAD's timer, the
only one in which the script could run to its end, since it drew a heat map.
On this placement OpenROAD read 1.79 W, in the data path rather than the
clock network:

==============  ========
Group           Power
==============  ========
Sequential      0.759 W
Combinational   1.026 W
Clock           2.5 mW
==============  ========

By cell name, the buffers added by timing repair drew 0.47 W, the slew
buffers 0.22 W and the send port 0.21 W.

The script gave each scan output 0.1 transitions per period of ``test_clk``
(half a transition per 20 ns shift cycle), but the timer read the scan
outputs back at 4.3e10 to 6.4e10 transitions a second. Given as 0.5 per
period of ``shift_clk_top``, the same pin read 4.25e8, which is 0.5 per
period of ``clk``, the fastest clock. Given as a density, it read exactly
2.5e7. The partition's shift constraints hold one clock, so there the two
forms agree, and its figure was sound.

Under the flow's place-and-route tool, which make runs, the script read
2.35 mW for the top's own cells but stopped at the heat-map command, which
only OpenROAD has, so the check never finished under make. That figure was
high as well, because the timer takes signals that case analysis holds as
having a duty of 0.5:

- Each clock multiplexer (an AO22 and an inverter) let ``clk`` through into
  its output. The core multiplexer's output read 3.4e8 transitions a second
  and each partition's clock 1.67e8, where the group clock gives 1e8.
- Each group clock gate passed half the ``test_clk`` edges (2.5e8 a second)
  instead of one pulse in five.
- In the partition, where the shift clock is created on the clock port, the
  clock reached the SRAM clock pins and overrode the script's zero, so each
  idle macro paid 1.345 pJ on every clock edge (1.08 mW a partition), while
  at the top it paid nothing.

With these, the top's VDD drop read 2.81% at 1.25 times, over its 2.25%.

Fix
---

The script now sets the scan outputs and scan clock pins as densities per
time unit of the constraints, reads one of each back and fails when the
timer has not kept it. Every cell output that carries a group clock (the
multiplexers, the gates and any clock buffer) is held to one pulse per shift
cycle with a duty of 0.1. Idle SRAMs are charged their leakage alone at both
levels, and their clock-edge power is taken off the level's total. Each
cell's power is written to ``instances.rpt`` beside the voltage files. The
heat map is gone, and ``make ir-maps`` draws the maps from the voltage files
with ``scripts/ir_map.py``.

Results
-------

The figures after are from ``make THREADS=4 shift-ir-top`` on the placed
layouts of both levels, made by make from the inputs of commit 8fd4387. The
figures before are the old script's on the same layouts, run by the flow's
place-and-route tool as far as the heat map. Drops are the worst node of each
rail, at 1.25 times shift power.

==========================  ======================  ==========  =======
Figure                      Before                  After       Limit
==========================  ======================  ==========  =======
partition, own cells        4.500 mW                3.484 mW
partition VDD               0.032%                  0.045%      0.75%
partition VSS               0.031%                  0.044%      0.75%
top, own cells              2.350 mW (1.79 W in     2.211 mW
                            OpenROAD)
top with four partitions    20.35 mW                16.15 mW
top VDD                     2.814%                  1.726%      2.25%
top VSS                     2.537%                  1.528%      2.25%
==========================  ======================  ==========  =======

Run in OpenROAD, the fixed script reads the same rates back, 2.201 mW for the
top's own cells, and 1.571% (VDD) and 1.184% (VSS) at 1.25 times from its own
grid analysis, which solves lower than the flow's tool here. The old script's
OpenROAD run ended without a message inside the grid analysis. The partition's drop rose although its power fell,
because its clock gates' outputs now run at the shift rate. Lines from the
top's run::

  scan output error_loop[0].u_error_crossing.pending_q$_DFF_P_/QN: 2.5e+07 transitions/s, set 2.5e+07
  scan clock error_loop[0].u_error_crossing.pending_q$_DFF_P_/CLK: 1e+08 transitions/s, set 1e+08
  idle SRAMs: 2, leakage only, 0.269 mW of clock-edge power taken off
  partitions: 4 copies at 3.484 mW each, from build/eu_partition/shift_ir/shift_power.txt
  VDD: 44899 pins, worst drop 9.66 mV = 1.381% at shift power; at 1.25 times, 1.726% against 2.250% (ok)
  VSS: 44899 pins, worst drop 8.56 mV = 1.223% at shift power; at 1.25 times, 1.528% against 2.250% (ok)

The top's own 2.21 mW is 0.91 mW in its 8,833 scan flip-flops (the
partition's 9,873 draw 1.10 mW), 0.72 mW of logic, 0.32 mW of clock network
and 0.26 mW of SRAM leakage. Nearly all of the clock network's power is in
the five multiplexers. Each partition's drives that partition's clock pin,
2.03 pF in the placed abstract, which has no clock tree yet, so it draws
50 uW at 1e8 transitions a second. The multiplexers stand together by the
``clk`` pin on the south edge, at (125 to 131, 4.6 to 6.2) um, and both
rails' worst drop is there. Outside 15 um of them the worst VDD drop is
6.4 mV (0.91% at shift power), and the partitions' pins see 4.8 to 6.3 mV.

.. image:: splitseq_shift_ir_placed.png
   :alt: VDD drop of the placed top in shift, worst at the clock multiplexers
         by the clk pin, partitions grey with their supply pin node

Not checked
-----------

- The final layouts, which make does not build yet. After the partitions'
  clock trees are built, their clock pins present a buffer instead of
  2.03 pF, that power moves into the partitions' own runs, and the hot spot
  at the top will move.
- The functional maps. ``make ir-maps`` fails until sign-off's ir check has
  written ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` for each level.
  The map script finds the x, y and voltage columns by their headers, and was
  tried only on the shift script's files.
- Idle SRAMs with their clock-edge energy counted, which would add about
  1.1 mW a partition and 0.27 mW at the top. That case was not solved.
- ``clk`` and ``pclk`` are left running in the shift constraints. They reach
  only the multiplexers' inputs, under 0.1 uW each.
- Other corners than the typical one.
