Top clock tree, second trial
============================

This run took the top from a new placement through the clock tree
(``flow/cts_top.tcl``), timing repair (``flow/repair_timing.tcl``) and global
routing (``flow/global_route.tcl``), with the back-end stages run by hand. The
partition was represented by timing views written from its own clock-tree
database (``make cts-eu`` on the same placement as its abstract, placement
wires, one session a corner). The placed abstract could not be used for the
clock: its tree is ideal, so its ``clk`` pin carries 1,921 fF, and it gives no
insertion delay. The views from the clock-tree database give a 3.2 fF clock pin
and an insertion delay of 329.1 ps (slow) and 217.1 ps (fast) at a 40 ps
slew. All figures below rest on those views and on placement or global-route
wires, so they are estimates.

Clock structure
---------------

The clock multiplexers of the top and of the four partitions, the five group
clock gates and the ring that enables them are fixed in a cluster of 35 cells
just north of the ``clk`` pin. ``test_clk`` moved to the south end of the west
edge and reaches the cluster in one trunk of three repeaters. The APB
registers sit at the west with ``pclk``, so the APB multiplexer is fixed by
the ``pclk`` pin and only the top's group clock is carried west, in a trunk of
its own.

Each partition's branch runs from its multiplexer through ``BUFx12f``
repeaters every 150 um on M6 and M7 to its clock pin. The tree builder builds
only the register trees, under the core and APB multiplexers and under a leaf
off each branch that clocks the partition's reset synchronizer and lockup
latches. The 136 trees behind the top's clock gates are built first, so that
the trees above them are balanced with their delay. The top's registers and
the partitions' registers (pin arrival plus insertion delay) are then padded
at their heads to the later of the two. In test mode the APB trunk is padded
to the core registers, and the ring is delayed to the registers' phase,
because in shift it holds the only registers on ``test_clk`` itself and the
tester's ports are timed against them.

Two faults outside the clock step were found on the way. The scan swap
recreated every flip-flop without its placement region, so the queue and
send-buffer registers were placed up to 380 um from their clock gates; with
the regions kept, the top's register tree came to 511 ps before padding
instead of 780 ps. In the flow constraints ``test_mode`` had a delay against
a register clocked through its own select (STA-7710); it is now a static
input there, and STA-7710 no longer appears in any stage.

Results
-------

Latency at the slow corner, in ps from the port (``clk`` for func, ``test_clk``
for test mode):

======================  ======================  ======================
Sinks                   func                    test mode
======================  ======================  ======================
top registers (core)    589 to 636, mean 613    832 to 878, mean 856
APB registers           318 to 341 (pclk)       838 to 862, mean 846
partition clock pins    275 to 289              482 to 497
partition registers     604 to 618              811 to 826
======================  ======================  ======================

At the fast corner the top's registers average 382 ps and the partitions'
registers 381 to 403 ps. The path from ``clk`` to a register is 7 to 18 cells
(root buffer, multiplexer, pads, repeaters, clock gates and tree buffers), and
to a partition pin 5 to 8. The clock step added 554 tree buffers, 16 trunk
repeaters, 5 leaf buffers, 57 pads and 2 SRAM buffers; the SRAMs hang 5 and
11 um from a core leaf.

Worst slack (ps, setup / hold):

===============================  ===============  =============  ==============  ===============
After                            func SS          func FF        shift SS        capture SS
===============================  ===============  =============  ==============  ===============
first trial, clock tree          -445.1 / -169.5  16.1 / -238.6  643.0 / -365.9  643.0 / -164.4
first trial, setup repair        -260.5 / -165.7  16.1 / -239.3  643.0 / -356.9  643.0 / -164.4
clock tree                       -116.1 / -184.5  73.4 / -135.3  14.6 / -184.5   14.6 / -184.5
setup repair                     -61.8 / -160.2   89.6 / -127.4  80.2 / -160.2   80.2 / -160.2
global routing                   -255.6 / -163.5  78.7 / -130.5  22.7 / -163.5   22.7 / -163.5
repair on global routes          -456.5 / -164.0  36.1 / -130.8  280.7 / -164.0  280.7 / -164.0
===============================  ===============  =============  ==============  ===============

The fast corner of shift and capture matches func's hold and has setup of
539 ps or more. The first trial had a 34-level tree with 1,203 buffers and
614 to 1,019 ps of latency. An earlier pass of the same stages, on the tree
before ``test_mode`` got its port buffer, read -97.0 ps after setup repair and
-252.0 ps after the repair on global routes, so the repair's outcome swings
by that much between nearly equal inputs.

What failed
-----------

Hold repair stopped at its buffer limit (RSZ-0060) in the repair stage, with
5,192 endpoints failing, so the stage failed. At that point the design held
5,177 hold buffers (6.9% of cell area) and 11.5% SLVT cells.
The misses are almost all at the inputs::

    partition pin alu_result_data     1,024 endpoints, all below -60 ps
    partition pin alu_result_be         128
    top u_return_port (dp_ret_*)        304
    top u_instruction_buffer (fill_*)   143
    top u_queue, u_send_buffer          about 2,000 at the fast corner, mostly above -60 ps

An input is timed from the mean register arrival with a minimum delay of 0,
so its data arrives with the reference register's early clock (519 ps) and is
captured on a late clock: 631 ps at a top register beside the pin
(-54.6 ps at ``u_return_port.ret_data[21]``) and 285 ps at the partition pin
plus the view's 352 ps hold arc (-118.0 ps at ``u_eu3/alu_result_be[8]``).
With 5% derates the gap is about a tenth of the unshared latency, so it
shrinks only as the tree gets shorter. A trial with the buffer limit at 40%
(on the earlier pass) placed 17,498 hold buffers and still stopped at
-10.0 ps. To reach global routing the hold repair was allowed to fail in
copies of the two scripts. They then ended with 12,360 hold buffers (12.4% of
cell area, over the 10% target) among 70,943 cells (8,822 um2), and with
19.9% SLVT cells, of which port buffering alone gave 4,038 (``BUFx3`` SLVT at
every port).

``u_eu3/rst_n`` keeps -160 ps of hold. The partition's view asks about 613 ps
of setup at its reset pin, so the synchronizer is clocked early on its leaf for
setup, and the hold left over cannot be padded without losing setup.

After the repair stage, setup is limited by the send path from the pair
arbiters to the pin registers (``u_send_port.pin_beat_q``,
``dp_send_data``). On the global routes, and more so after the 6,660 hold
buffers that the repair there added, the fetch path from the instruction
buffer into ``u_queue0`` (-456.5 ps), whose region starts 120 um east of the
partition's west end, and the same send path are the worst. Global routing
left 4,499 tracks of overflow on 4,138 gcell edges, and 4,203 edges after the
repair, most at the partition pins beside the channels (111% at 234.8,
83.2 um).

Not checked: the clock tree on the partition's routed views, detailed
routing, extraction and every sign-off check. The kit's LEF has no antenna
rules, so the antenna count of zero says nothing.

Next
----

- Give hold repair a delay cell (the kit's ``HB*xp67`` cells are barred with
  every ``*xp*`` cell) or another way to pad the 1,600 inputs, and build the
  port buffers from a cell that is not SLVT.
- Shorten the partition's reset input, whose view asks about 613 ps of setup,
  so that its synchronizer can be clocked with the partition.
- Let the ``u_eu0`` queue region reach the partition's west-end pins.
- Build the top on a partition view that has a clock tree until the routed
  views exist.
