Top to GDS, first pass
======================

This run took the top from synthesis on the partition's routed views to a
merged GDS with ``make gds-top`` (commit a7d2323, the clock hub and hand-laid
trunks of the second clock-tree trial), and then ran the project's own checks
on the final netlists with ``make signoff-checks``. It was the first time the
top was routed. It closed neither setup nor hold, and it was used to see every
class of miss before the fixes recorded in Top timing.

Worst slack (ps, setup / hold):

==========================  ===============  ==============  ==============  ===============
After                       func SS          func FF          shift FF        capture FF
==========================  ===============  ==============  ==============  ===============
clock tree                  -309.9 / -112.0  49.7 / -125.8   718.2 / -120.1  718.2 / -125.6
repair (hold at its cap)    -315.5 / -83.6   27.9 / -70.8    594.0 / -107.8  594.0 / -85.7
global route, repaired      -180.0 / 11.1    70.0 / -9.5     604.3 / -48.7   604.3 / -33.6
detailed route (extracted)  -126.4 / -7.7    92.2 / -19.7    639.9 / -10.9   639.9 / -41.9
after the ECO stage         -118.2 / 13.8    94.3 / -11.6    639.9 / -2.9    639.9 / -33.9
==========================  ===============  ==============  ==============  ===============

Global routing left 2,351 tracks over capacity on 2,228 gcell edges, 0.3% of
the die above 100%, at the channel mouth between ``u_eu0`` and ``u_eu1`` by
their pins; the spine itself carried its buses. Detailed routing, and the
ECO's reroute, ended with no violation.

The misses had three causes. The worst setup path ran from one send buffer
through the west pair arbiter and the pin arbiter back into another send
buffer, 1,427 ps of logic and wire with 100 ps of clock skew against it. Hold
at the input ports cost 40 to 120 ps each, since the inputs are timed from the
mean clock arrival with a minimum delay of 0 and the 5% derates act on about
600 ps of clock latency; hold repair stopped at its cap of 10% of the cells
with those inputs still short. Each partition's reset synchronizer was
clocked at the partition pin, 340 ps before the partition's registers, which
the partition's reset pin could not take in hold.

The ECO stage then added 8,140 hold cells. The final layout has 20,310 hold
buffers, 16.6% of the cell area against a target under 10%, and 23.0% SLVT
cells.

Own checks on the final netlists (``make signoff-checks``):

==========================  ========================================================
Check                       Result
==========================  ========================================================
flat timing                 func SS setup -160.3 ps (the top's send path), hold
                            +38.8; func FF hold +13.5; shift and capture met
cell mix                    partition 5.1% SLVT, 3.4% hold buffers; top 23.0%
                            SLVT, 16.6% hold buffers (fails)
shift IR                    partition 0.050% of VDD at 1.25 times shift power
                            (limit 0.75%); top 1.202% (limit 2.25%)
shift simulation            not valid: it read the chain lists of another build
                            and reported the top's own channels wrong
==========================  ========================================================

The send path was given a register in each pair arbiter, the reset
synchronizers their own leaf at the partitions' register arrival, and hold
repair a cap of 20% of the cells with the kit's delay cells; see Top timing.
No sign-off group was run on this layout.
