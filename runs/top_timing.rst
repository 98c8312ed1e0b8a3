Top timing after the clock tree
===============================

These runs took the top from synthesis through the clock tree
(``make cts-top``), timing repair (``make repair-top``) and global routing
(``make grt-top``) on the partition's routed views (insertion delay 337 ps
at SS and 212 ps at FF at a 40 ps clock slew). The reference is the same
stages on the commit before, in a build of its own. Wires are placement and
global-route estimates, so every figure here is an estimate.

Send path
---------

After the clock tree the reference missed setup by 309.9 ps at func SS::

    u_send_pair_west.last_second_q$_DFFE_PP_/D   1726.19  2036.03  -309.85
    u_send_buffer1.count_q[2]$_DFF_P_/D          1759.52  2041.12  -281.60
    u_send_port.pin_last_q$_DFFE_PP_/D           1750.98  1978.52  -227.54

The path ran from ``u_send_buffer0.count_q`` through the west pair arbiter to
the pin arbiter at the centre and back to ``u_send_buffer1``: 1,347 ps of
data path, with five wire stages of 94 to 120 ps. The pair arbiter's
anonymous gates had been legalized into the ALU strip above the partitions
(y = 258 um, 170 um north of both buffers), so every leg crossed the spine
twice. The pin arbiter's take was combinational back into both buffers, so
no placement could have made the loop short.

Each pair arbiter now holds the beat that it picks in a register
(``u_beat``, clock gated). The pin arbiter's take loads only that register,
and the buffers pop on the pair's own state. A beat takes one cycle more to
the pins, and the path still moves one beat a cycle. The bench passes
(``bench_pass_rate_pct`` 100). Setup after the clock tree went from
-309.9 to -44.0 ps.

Partition reset synchronizers
-----------------------------

Each partition's reset synchronizer hung on a leaf off the partition's
branch, clocked at the partition's pin, about 340 ps before the partition's
registers at SS. The routed view asks for 300 ps of setup and 140 ps of hold
at ``rst_n`` (SS), so clocking it that early only cost hold. It missed at
``u_eu3/rst_n`` (-72 ps func FF) and, through the partition's reset into
``inst_ready``, at the queue entries (-73 ps func FF, -100 ps capture SS).
The synchronizer now has a leaf of its own, padded to the partition's
register arrival with 16 or 17 pads. After that neither endpoint is among
the twenty worst hold misses of any scene.

Clock tree
----------

At SS in func the top's registers arrive at 582 to 628 ps (mean 605 ps, late
arrivals) and the partitions' registers at 601 to 614 ps. At FF the top's
registers average 382 ps and the partitions' registers 369 to 397 ps. In
test mode the top's registers arrive at 825 to 870 ps and the partitions'
at 809 to 824 ps. The eu0 branch (272 ps to the pin) sets the target, and
the core tree needed one pad to reach it.

Results
-------

Worst slack in ps (setup / hold):

========================  =================  ================  ================  ================
Build, stage              func SS            func FF           shift SS          capture SS
========================  =================  ================  ================  ================
reference, clock tree     -309.9 / -112.0    49.7 / -125.8     345.1 / -163.1    345.1 / -145.1
reference, repair         -376.3 / -81.2     44.0 / -72.2      122.3 / -99.8     122.3 / -117.8
send register, tree       -44.0 / -113.7     146.9 / -111.6    317.3 / -150.8    317.3 / -144.7
send register, repair     0.7 / -70.7        144.7 / -69.6     285.7 / -75.8     285.7 / -123.6
both, clock tree          -46.5 / -102.8     135.9 / -78.9     317.3 / -114.2    317.3 / -137.4
both, repair              -48.4 / -72.9      136.2 / -62.2     90.7 / -88.1      90.7 / -116.2
both, global route        0.0 / 20.6         137.3 / 3.7       260.8 / 20.6      260.8 / 20.6
========================  =================  ================  ================  ================

The fast corners of shift and capture end at 623.2 / 2.9 and 623.2 / -0.2 ps
after global routing. Cells and routing at each stage:

========================  ==============  ==============  ================================
Build, stage              Hold buffers    SLVT cells      Global-route overflow
========================  ==============  ==============  ================================
reference, repair         5,245 (6.6%)    12.6%
reference, global route                                   3,833 tracks on 3,564 edges
send register, repair     4,625 (5.2%)    6.7%
both, repair              4,763 (5.8%)    8.3%
both, global route        10,546 (10.7%)  13.2%           2,086 tracks on 1,947 edges
========================  ==============  ==============  ================================

Hold buffer shares are of standard-cell area. The reference's global-route
stage stopped in its repair, so only its first routes are listed.

What still fails
----------------

Hold buffers end at 10.7% of cell area, over the 10% target, and the worst
hold is -0.2 ps (capture FF). Hold repair is capped at 10% of the cells
(``-max_buffer_percent 10``) in each stage, and in the repair stage it
stopped there with the input-port registers untouched, although they had
455 ps of setup slack::

    u_instruction_buffer.u_fill_word.group_loop[1].bits_q[40]$_DFF_P_/D  hold -116.2 (capture SS)

A trial without the cap on the same database reached -16.1 ps worst hold
with 9,003 hold buffers (9.9% of cell area), so the demand itself lies at
the target. Most of it is at inputs: an input delay has a minimum of 0
against the register nearest the mean, so with 5% derates on about 600 ps
of unshared latency (850 ps in test mode) each input register needs 40 to
90 ps of delay. The latency is set by the partitions' own insertion and the
eu0 branch, so a shorter top tree alone does not remove it.

The setup repair's outcome swings by about 50 ps between nearly equal
inputs: with the reset change it ended at -48.4 ps on
``u_eu0/inst_data[80]``, whose pin lies 24 um from the partition's west edge,
above the instruction buffer and 100 um west of the ``u_queue0`` region.
Global routing then met setup.

Not checked: detailed routing, extraction, and every sign-off check.
