Placement at both levels
========================

These runs took both levels through detailed placement (``make place-eu``,
``make place-top``) with scan flip-flops swapped in after the floorplan and
stitched by placement, clock gates, 5% derates and 35 ps of setup
uncertainty, at the slow corner with ideal clocks. The target was a worst
setup slack no worse than -59 ps (5% of the period) at both levels.

First placement
---------------

The partition reached -34.2 ps (TNS -5.4 ns) and the top -103.1 ps (TNS
-0.8 ns). The worst paths:

=========  ==============================================  ====================================  ======
Level      Start                                           End                                   Slack
=========  ==============================================  ====================================  ======
partition  decoder common register                         interlock ``stall_issue``             -34
partition  ``scan_en``                                     scan-enable pins of send and return   -27
partition  ``rst_n``                                       ``alu_result_ready``                  -23
top        ``u_core_reset_sync``, through ``u_eu3/rst_n``  ``u_fetch_sequencer``                 -103
           and ``u_eu3/inst_ready``                        ``queue_reserved_q``
top        ``dispatch_valid``                              ``u_fetch_sequencer.hold_ip_q``       -85
top        ``u_ready_reset_sync``                          ``dp_ret_ready``                      -80
top        ``scan_en``                                     ``u_eu3/scan_en``                     -69
=========  ==============================================  ====================================  ======

Diagnosis
---------

Most of the misses were reset and test nets that run the length of a level.
One synchronizer at the west end of the top released the core reset, and
the partitions used their reset port both as the synchronous reset of every
flip-flop and in the ready gates, so the reset tree lay on a path from the
top's synchronizer through a partition's ``inst_ready`` and back across the
spine to the fetch sequencer's queue reservation, all in one cycle. The
dispatch inputs passed through the busy-slot logic before reaching a
flip-flop. ``scan_en`` was held to the 1.176 ns functional clock in the flow's
constraints, although sign-off holds it constant in func and capture and
times it against the 20 ns shift clock. In the partition, the stall compare
started at the decoder's thread field and went through a select of the
thread's response record and an adder before the compare.

Fixes
-----

- Each port block and each partition releases from a synchronizer of its own,
  placed by its pins. Inside the partition, the reset port drives only the
  ready gates, the operand FIFO's head valid and a local reset flip-flop.
- The queue pop reaches the fetch sequencer through a flip-flop. The
  reservation can then over-count an entry for one cycle, never under-count.
- Dispatch fields land in flip-flops on every cycle that the holding register
  is free.
- The flow's constraints time ``scan_en`` against ``test_clk`` at the top and
  give it 400 ps of the functional cycle in the partition (Constraints,
  Synthesis and placement).
- The send tracker gives its next state, and the interlock picks each side's
  response record a cycle early, so the stall compare starts from flip-flops.

After
-----

============  =============  ===========  ===========  ====  ====================
Level         WNS before     WNS after    TNS after    SLVT  Cells after placement
============  =============  ===========  ===========  ====  ====================
eu_partition  -34.2 ps       +72.8 ps     0            3.1%  59,315
splitseq      -103.1 ps      +29.3 ps     0            9.2%  not recorded
============  =============  ===========  ===========  ====  ====================

The worst partition path is now ``rst_n`` to ``alu_result_ready``, which
crosses the partition from its south edge to its north edge through the
ready gate. The worst top paths end at the partitions' ``alu_issue_ready``
pins (+29.3 ps) and the send pin register (+35.9 ps).

Not checked at this stage: hold (repaired after the clock tree), routing,
and the other modes. At placement, hold misses of about -540 ps show at the
clock multiplexers' select pins, because the flow's constraints leave
``test_mode`` free; sign-off holds it constant in every mode.
