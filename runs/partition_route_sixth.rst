Partition to GDS, sixth pass: detours over the SRAMs
====================================================

The first build of this pass, ``make signoff`` from a clean clone at commit
2660c88 (the send port's clock-gated pin register, and the partition's
floorplan of the fifth pass, whose bank pairs stand 16 M5 straps apart), took
the partition to GDS in about 12 minutes with eight threads. Its final timing
(the flow's own, on extracted parasitics) missed setup at func SS by
146.7 ps at six endpoints; every other endpoint met by at least 4 ps:

::

    g_window[0].u_window.group_loop[2].bits_q[14]$_DFF_P_/D  -146.69 (VIOLATED)
    g_window[0].u_window.group_loop[2].bits_q[58]$_DFF_P_/D  -122.26 (VIOLATED)
    u_merge.entry_data[2][142]$_DFFE_PP_/D                    -38.60 (VIOLATED)
    ...
    u_register_file.g_bank[1].u_high.u_macro/rd_out[14]      239.80  561.74
    g_window[0].u_window._0822_/Y (AO32x1)                   882.62 1444.36

The SRAM's read pin drove 128.9 fF. Its net, with five loads whose pins lie
within a box of 139 um half perimeter, was routed through a box of 354 um,
from the die's west edge to its east edge and from its south edge to its
north edge. Two more read nets were routed the same way (343 and 279 um for
145 and 107 um of pins).

Cause
-----

Global routing kept back 0.25 of every layer. It left 20,191 tracks over
that cut capacity on 15,687 gcell edges, up to 139% near (123.1, 42.2) um,
although every gcell edge still had free tracks. The congestion report drawn
over the floorplan put the overfull edges over bank 1's high SRAM and both
SRAMs of bank 2, where M4 and below are the SRAMs' own, so that M6 is the
only horizontal layer. After the repairs on the global routes, the router
rerouted the nets round that congestion in up to 50 passes, and the
estimated setup fell from +49 ps to -787.9 ps. The detailed router brought
most nets back, but not these three.

The floorplan change of the fifth pass was not the cause: the same flow on
the earlier floorplan (commit 31ae16f), built on this machine, left 19,046
tracks over the cut capacity, reached -205.5 ps on the global routes and
came out at +7.1 ps after routing, by chance of which nets were sent round.

Tried and dropped
-----------------

The timing ECO first buffered every net whose routed box had a half
perimeter over twice its pins' plus 40 um, at its driver, so that the
buffer's net would be routed again with fresh guides. The layout came out at
-248.8 ps, with six other nets sent round the die. The ECO now only lists
such nets.

Fix
---

The partition keeps back 0.10 of M5 and M6, where only those layers cross
the SRAMs, and 0.25 of M2 to M4 (commit 0d03f2e). Built from the clean
floorplan with ``make gds-eu views-eu`` at that commit:

===============================  ======================  =====================
Figure                           0.25 on every layer     0.10 on M5 and M6
===============================  ======================  =====================
tracks over the cut capacity     20,191                  2,566
setup after repair, global       -787.9 ps               +14.9 ps
detailed router violations       0                       0
detailed routing time            96 s                    378 to 464 s
func SS setup, final             -146.7 ps               +21.7 ps
FF hold, final                   +16.4 ps                +13.5 ps
detoured nets, final             3                       1 (18 um of pins in
                                                         an 82 um box)
hold buffers, share of area      5.0%                    5.0%
===============================  ======================  =====================

A build in a second folder gave the same figures.
