Partition to GDS, first trial
=============================

This run took the partition from a detailed placement through the clock
tree, repair, global and detailed routing, an ECO round, fill and the GDS
merge, and wrote its timing views, with the back-end stages of ``flow/``
driven by hand. It started from an earlier placement of the partition
(before the registered local reset) and used the flow constraints of that
time, with a 800 ps scan budget and one extra line that cut setup from
``scan_en``, because repair otherwise fought a -203 ps path from ``scan_en``
to the clock gates' test enables, which sign-off holds constant in func and
capture. Its figures are therefore those of a trial, not of the committed
flow.

Worst slack (ps, setup / hold, slow and fast corner):

================================  ==============  =============  ===============  ===============
After                             func SS         func FF        shift SS         capture SS
================================  ==============  =============  ===============  ===============
clock tree (placement wires)      -74.9 / -85.1   98.3 / -56.9   1627.6 / -85.1   2749.1 / -85.1
repair and legalization           16.3 / 29.4     107.5 / 7.5    1660.3 / 29.4    2840.3 / 29.4
global route, after repair        -28.0 / 35.7    116.6 / 10.3   1647.7 / 35.7    2796.1 / 35.7
detailed route (extracted)        25.8 / 17.8     137.8 / 3.8    1651.7 / 17.8    2849.8 / 17.8
ECO (final)                       25.8 / 32.2     137.8 / 10.4   1651.7 / 32.2    2849.8 / 32.2
================================  ==============  =============  ===============  ===============

The tree has 310 to 344 ps of insertion delay and 34 ps of skew; the SRAM
clock pins, hung on buffers beside the nearest ungated leaves, are reached at
325 to 370 ps. Hold buffers grew from 4,534 after repair to 8,766 at the end,
7.3% of cell area; SLVT cells are 4.4% of cells. Global routing ended with
overflow on 3,145 gcell edges (45% of the routing resource used), which the
detailed router then resolved: it finished with no violation, and the ECO's
reroute with none. The overflow must be brought to zero before the committed
flow is judged on its routing. The kit's technology LEF has no
antenna rules, so the antenna count of zero says nothing.

Sign-off (``--only placement,routing,electrical,slack``, on the DEF after the
ECO; excerpt in ``runs/excerpts/eu_partition_route_signoff.txt``):

::

    PASS  placement    4 of 4 items passed
    PASS  routing      6 of 6 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        54 of 54 items passed
    figures: die_area_um2=36129 core_area_um2=34489 cell_area_um2=9674.2
             setup_slack_ns=0.018854 hold_slack_ns=0.010902

Sign-off's ``clocks`` check ran out of time in the run before the ECO: it
traces each of the partition's 1,637 ports in a session of its own, about
3.7 s a port, and stopped at its 60-minute limit. It stands open.

Not run: the rest of the sign-off groups (gate simulation, equivalence, power,
IR, DRC, LVS). A second run of the same stages on the committed constraints
(400 ps scan budget, no cut) read -1,159 ps of setup in func at the slow
corner after the repair on the global routes, against -28 ps here, and was
stopped before detailed routing finished. Its cause is not yet found, and it
must be understood before the back-end stages are run from make.
