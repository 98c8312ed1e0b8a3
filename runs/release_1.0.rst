Release 1.0
===========

Release 1.0 is commit c8d9fb1 of main. ``make signoff`` ran on it from a clean
clone, with the build folder empty, on the 15-core machine of this project,
starting at 11:23:34. What is signed off: the partition, ``eu_partition``,
with SIGNOFF PASS. What is not: the top, ``splitseq``
(its slack check misses func SS setup by 3.6 ps at the return port's pin
registers, and its whole run had not ended when this record was written).

Run
---

===================================  ====================  ====================================
Step                                 Time                  Result
===================================  ====================  ====================================
partition, synthesis to timing       11:23:34 to 11:38:20  final func SS setup +21.7 ps, FF
views (``gds-eu views-eu``)                                hold +13.5 ps (flow's own timing)
top grid and feed points             11:38                 both grids give the committed
                                                           feed points
partition sign-off, beside the       11:38 to 14:08        SIGNOFF PASS
top's flow (``-j 4 --record``)
top, synthesis to timing views       11:38 to 12:07:09     final func SS setup 0.00 ps, capture
(``gds-top views-top``)                                    FF hold -7.79 ps (flow's own timing)
top sign-off (``-j 8 --record``),    12:07 to 13:38        killed for memory (see below)
first start
top sign-off, second start, by hand  from 13:48            still running at 16:05
own checks (``make signoff-checks``  13:48 to 14:04        shift simulation, cell shares and
by hand)                                                   shift IR pass; flat timing misses
                                                           func SS setup by 8.1 ps
IR maps (``make ir-maps``)           not run               they need the top's ir check
===================================  ====================  ====================================

At 13:38 the kernel's out-of-memory killer stopped the top's sign-off
command (13.3 GB resident), while a sign-off slack check of a trial layout,
a CI run and the partition's sign-off ran beside it, all started by hand
beside ``make signoff``. ``make signoff`` itself then waited for the
partition's sign-off. Its recipe was stopped at 13:48, leaving the
partition's sign-off to finish, and its remaining steps were run by hand in
the same clone with the same commands: the top's sign-off,
``signoff run signoff/splitseq.toml -j 8 --record --out
build/signoff/splitseq``, again from the start; ``make signoff-checks``; and
``make ir-maps``. So this is not one uninterrupted ``make signoff``: every
check of it ran once on the release commit's layouts, the top's sign-off
from its start in one run. Nothing else ran beside the second start but the
partition's last checks, the project's own checks and CI.

Wall time: not known, since the top's sign-off had not ended. From the start
to the partition's verdict took 2 h 45 min, and the top's sign-off had run
over 2 h 15 min of its second start at 16:05. The fourth pass's top
sign-off alone had taken 4 h 51 min on the earlier machine.

Partition: SIGNOFF PASS
-----------------------

::

    SIGNOFF PASS eu_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures (``runs/signoff.csv``): func SS setup +25.2 ps, hold +13.1 ps, 53.23 mW,
46,572 cells at synthesis, die 215.946 x 163.080 um (35,216 um2), 61,554
timed endpoints. IR drop at the workload: VDD 1.35 mV (0.19%) and VSS
1.17 mV (0.17%) against 0.4%. Every check's line is in
``runs/excerpts/eu_partition_signoff_release.txt``.

Top
---

When this record was written (16:05), the top's second sign-off run had
passed lock, size, structure, design, bench, equiv, coverage, rtl, gatesim,
placement, mutants (2 of 2), lvs, crossings (12 of 12), grid, power,
parasitics, electrical (19 of 19), corners and macros (11 of 11), with
antenna, rebuilt and frozen not applicable. Its slack check ended OPEN, 71
of 72 items passed::

    OPEN  slack        71 of 72 items passed, 7806 s
            fail setup/func/SS: -0.003563 ns (at least 0), dp_ret_be[25] to u_return_port.ret_be[25]$_DFF_P_/D; 23 of 22240 endpoints miss, by 0.04451 ns in all

drc passed too (3 of 3, 7920 s). The ir check had solved VDD and not yet
VSS: its VDD log reads a worst drop of 10.7 mV, 1.52% of 0.7 V, against the
top's 2.0%, the first reading on the fifth-pass grid. clocks and the rest
were still running, and no verdict had been given.

Worst slack of each scene, read from the check's session reports
(``timing/MODE/CORNER/sta.tsv`` under the run's folder) before the check
ended; the capture TT and FF sessions ran later and passed with the rest:

=========  ===================  ===================  ===================
Mode       SS setup / hold      TT setup / hold      FF setup / hold
=========  ===================  ===================  ===================
func       -3.6 / +18.4 ps      +87.9 / +16.7 ps     +177.4 / +6.9 ps
shift      +320.7 / +18.4 ps    +581.1 / +16.7 ps    +726.8 / +5.2 ps
capture    +320.7 / +18.4 ps    not run yet          not run yet
=========  ===================  ===================  ===================

The func SS setup miss is at 23 endpoints, all pin registers of the return
port (``u_return_port.ret_be[25]`` worst, then ``ret_data[215]``,
``ret_data[197]`` and others), by at most 3.6 ps. Its cause, found beside
this run, is in Runs, Top trial: the return port's payload register behind a
clock gate. That trial meets every timing item of the slack check.

The project's own checks
------------------------

================================  ==========================================  ======
Check                             Figure                                      Result
================================  ==========================================  ======
shift simulation, routed          92,460 shift edges, one capture edge,       pass
netlists of both levels           184,920 scan-out bits, no error
SLVT share                        partition 4.45%, top 16.20% (limit 25%)     pass
hold buffers, share of cell area  partition 4.95%, top 7.54% (limit 10%)      pass
shift IR, 1.25 times shift power  partition 0.028% (limit 0.5%), top 0.137%   pass
                                  (limit 2.5%)
flat timing across the levels     func SS setup -8.12 ps at                   fail
                                  ``u_return_port.ret_data[219]``; func FF
                                  hold +9.85, capture FF hold +2.99 ps
================================  ==========================================  ======

Flat timing takes each corner's reference register alone, as sign-off does.
At func SS it counts the port budgets from
``u_send_buffer0...group_loop[2].bits_q[0]`` at 542.0 ps, the mean of the
top's 9,441 registers; the flow's own timing took one register for both
corners and read 0.00 ps there. The return port's pin registers sit on plain
leaves of the tree, while most registers, the reference among them, sit
behind clock gates, whose delay grows more from FF to SS: the same registers
then miss setup at SS and come close to missing hold at FF (Runs, Top trial:
the return port's payload register behind a clock gate).

Commits after the release
-------------------------

The commits after c8d9fb1 change records and documents, with one exception:
217ba1d changes the picture script (``flow/picture.py``) and the top's
picture goal in the Makefile, so that the top's picture shows its
partitions, SRAMs and cells under the M9 straps. ``make signoff`` runs
neither, and the pictures in ``runs/`` were drawn with it from layouts
identical to the release's (the same flow at the same commit, built in the
working folder).

Hand-off
--------

``make handoff-views`` ran once on the release clone's databases before the
top's IR maps could exist, and wrote every view but the eight IR maps; the
integration notes take their pins, outlines and insertion delays from that
run. The hand-off of the release, with its IR maps and manifest, needs the
top's ir check and has not been written.
