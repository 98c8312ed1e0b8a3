Top to GDS, fifth pass
======================

The fifth pass put the review of the first full pass (design review, R-1 to
R-6) into the RTL of both levels, gave the top a new power grid and the
partition a new floorplan, and ran the sign-off command on the layouts that
came out. The build folders of this pass were lost with the machine that held
them before this record was written, so it gives the figures that were read
from the reports while the runs went on, and keeps no excerpts beyond those
already in ``runs/excerpts/``. None of these layouts is the closing one: the
closing run is recorded in Release 1.0.

Partition, first layout of the pass
-----------------------------------

``MERGE_DEPTH`` 2 (R-1), the thread-switch fix (R-2), the patient-claim fix
(R-4) and the partition's reset synchronizer released from the core reset
synchronizer (R-6). Die 215.946 x 163.080 um (35,216 um2), core at 54.0%.

The whole sign-off run with ``--record`` gave SIGNOFF FAIL: 26 checks passed,
and two failed:

- mutants caught 25 of 30 with the bench of that commit. The bench's
  ``test=merge_rules`` run, added after it, catches 28 of 30 (``--only
  bench,mutants``; Runs, Mutant tests).
- ir read VDD 0.435% against 0.4%, at ``clkbuf_1_0__f_clk`` beside bank 1's
  low SRAM, where the nearest VDD M5 strap lay inside the SRAM's halo.

Its other figures: setup +8.4 ps, hold +13.8 ps, 53.96 mW, 46,572 cells at
synthesis (``runs/signoff.csv``).

Partition, second layout of the pass
------------------------------------

The bank pairs now stand 16 M5 straps apart (43.2 um), and the row is placed
so that a VDD M5 strap runs 0.3 um inside the halo at each pair channel's
west edge. ``signoff run --only power,ir,drc`` on this layout read VDD
0.188% and VSS 0.168% (ir PASS). Its drc result was not read before the
machine was lost.

Top IR drop: where the fourth pass's 31.7 mV built up
-----------------------------------------------------

The fourth pass's ``ir/VDD.voltage.csv`` and ``VDD.current.csv`` were read,
and the sign-off command's own grid netlist was solved again with a
conjugate-gradient solver, which gave 29.5 mV where the check reported
31.7 mV. The check injects each partition's current at one node, which it
links to the centre of the partition's 30 M6 supply pins, on a line at the
partition's centre x. Worst drop over ``u_eu0`` by layer:

==========  ==============  ===============
Layer       drop (mV)       added (mV)
==========  ==============  ===============
M9          7.4             7.4
M8          21.3            13.9
M7          22.6            1.3
M6 pins     29.5            6.9
==========  ==============  ===============

Most of the drop lay in M8, where current crossed up to 50 um from the M9
straps. The same grid model, with each change added in turn (VDD):

====================================================  ==========
Grid                                                  drop
====================================================  ==========
fourth pass's grid                                    3.98%
dense M8 and two M9 straps, bump columns alternating  2.50%
and a checkerboard bump map, one M9 strap a net        1.90%
and an M7 pair on each partition's centre line         1.11%
and two M9 straps a net under every bump column        1.07%
====================================================  ==========

The model read about 12% under the check on the fourth grid. The fifth grid
(the last row) is committed: checkerboard bumps, two 2 um M9 straps of each
net under every bump column, M8 pairs every 6.25 um at 2 um, and over each
partition M7 pairs every 10.8 um laid from its origin with a pair on its
centre line. Each bump feeds every strap of its net under its 16 um pad
(90 bumps, 18 points each).

Top, first layout of the pass
-----------------------------

Built on the partition's first layout. Die 904.986 x 263.520 um
(238,482 um2, 3.43:1), channels 10.854 um. The flow's final timing: setup
-30.6 ps, hold at least +4.35 ps; hold buffers 9.7% of cell area, SLVT
16.8%; 2,863 overflowed gcell edges at global route.

``signoff run --only power,ir,slack,electrical``:

- electrical and power passed.
- slack passed 70 of 72 items. func SS setup missed by 47.9 ps at 271
  endpoints, all on input paths: ALU result inputs that pass through the
  top to a partition (``alu1_result_valid`` into ``u_eu1``) and
  ``dp_send_ready`` into the send port's 305 pin-register enables, whose
  path carried four hold buffers of about 120 ps. The 5% derates on about
  600 ps of clock latency take about 60 ps from such a path, since no
  reconvergence credit returns for a port's reference register. capture FF
  hold missed by 4.3 ps at 48 endpoints, the return port's data pin
  registers, where the recovery stage found no setup room for a delay cell.
- ir did not report before the machine was lost.

The valid-register and ALU-feedthrough hold misses of the fourth pass were
gone. The project's own checks on this layout: the shift simulation passed
(92,460 shift edges); shift IR drop read 0.094% at the top (limit 2.5%) and
0.026% in the partition (limit 0.5%); flat timing missed func SS setup by
43.2 ps at the same input paths.

Top on the partition's second layout
------------------------------------

Rebuilt on the second partition, the top's flow ended at setup -75.5 ps (the
send port's pin beat register) and capture FF hold -22.7 ps (the return
port's data registers), with hold buffers at 8.3% of cell area and 2,214
overflowed gcell edges. It was not signed off.

What followed
-------------

The send port's pin register is now clock gated, so that ``dp_send_ready``
drives five clock-gate enables in place of 304 flop enables and their
hold buffers. The closing run is the first layout with that change.
