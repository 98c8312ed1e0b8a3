Closing run at 97b96ee
======================

Both levels were laid out again for the return-entry repair (c539a21) and
judged with the record compared, as a plain ``make signoff`` does
(``SIGNOFF_FLAGS`` empty). The runs were started by hand in the recipe's
order, in an empty build folder on a new machine, with the top's sign-off
started once the partition's power check had passed. Nothing here is a
release.

Cause and repair
----------------

A whole return beat that reached the return entry which a partial beat of
the same register had started, at the edge at which that entry was written
back or one edge later, started the entry again with its own data and owed
no credit, while the write-back gave the partial beat's credit back. The
return port then counted two credits for the EU while one return entry was
taken, and of the next two partial beats the second found no free return
entry and was written into ALU entry 0, into whatever register that entry
held.

The merge unit now keeps an entry that a return beat has reserved (the
entry that its lookup hits in cycle 3, or that the beat ahead of it to the
same register writes) from being written back until the beat has been
merged into it, so a beat never starts an entry but a free return entry. A
return entry gives its credit back only when a write-back leaves it empty,
and a beat that finds no entry is dropped rather than written elsewhere.
The specification's Merge unit and the partition ports' Return credits
state the rule.

Bench test ``return_restart`` drives the case of the report: a SEND with a
four-register response while the thread's half-register ALU writes keep
both ALU entries busy, a partial beat of r2, a whole beat of r2 d cycles
later and partial beats of r4 and r5 g cycles after that, in both orders,
for d from 1 to 7 and g from 0 to 7 (112 cases). The first beat is offered
in the cycle after the data port takes the SEND's beat.

===============================  ==================================  ==================
RTL                              ``MERGE_DEPTH`` 2, 4 and 6           Verdict
===============================  ==================================  ==================
ebb0a7e, before the repair       18 of 112 cases fail at each depth  BENCH FAIL
                                 (d 6 with g 0 to 4, d 7 with g 0
                                 to 3); the later partial beat's
                                 bytes land in r25 (depth 2) or r26
                                 (4 and 6)
c539a21 and later                112 of 112 pass                     BENCH PASS
===============================  ==================================  ==================

The report's instance (d 5, g 0, counted from a first beat two cycles
after the SEND) is this test's d 6, g 0, because the test offers the first
beat one cycle earlier. Every other bench run passes at depth 2 with the
figures unchanged (pass rate 100%, 97.6% with returns, partial rewrite
100%).

Three assertions added with the repair (a return write merges into a live
entry or starts a free return entry and meets no ALU write; a partial beat
comes within its credits) were taken out at 97b96ee. The top's gate-level
simulation starts its registers at all ones, where the partition's
synchronized reset is still high at the first edge, and all 24 of its runs
stopped there on the first of them. Synthesis ignores them: the partition's
netlist from 97b96ee is byte for byte the one laid out.

Run
---

===================================  ====================  ======================================
Step                                 Time                  Result
===================================  ====================  ======================================
partition, synthesis to views, GDS   00:01 to 00:43        five passes, see The partition's
                                                           timing ECO; the last from b5744af
equivalence of the stitched          00:44                 EQUIVALENT (scan_en held at 0)
partition netlist with the RTL
top, synthesis to views and GDS      00:44 to 01:37        every stage ran, on a machine shared
                                                           with the partition's sign-off and CI
partition sign-off (``-j 6``)        00:43 to 02:27        SIGNOFF PASS, record compared
feed points of both grids            01:45                 the partition's moved by 54 nm and
                                                           were committed (3e0e250)
own checks (``signoff-checks``)      01:46 to 01:58        two misses at the top, see Own checks
first top sign-off (``-j 10``)       01:46 to 02:28        stopped: gatesim failed on the
                                                           assertions above
top sign-off (``-j 10``)             02:29 to 05:33        no verdict when recorded at 05:33;
                                                           slack and electrical fail
===================================  ====================  ======================================

The partition's timing ECO
--------------------------

The first pass from c539a21 came out of routing 30.6 ps short of setup at
func SS on the return data inputs (``ret_data`` to ``beat_data``). Each of
those paths held four to six delay cells from the hold repairs before
routing, and had 88 ps of hold to spare at func FF once routed. The timing
ECO locks the standing cells, so the resizer could not take them out. The
ECO now swaps the delay cells on every path within 50 ps of a setup miss
for their SL twins, before and after its hold repair (fa25188), as the
top's ECO already did for its misses.

==============================================  =============  ============  ==========
Partition pass (flow's final timing)            func SS setup  func FF hold  SLVT cells
==============================================  =============  ============  ==========
c539a21, ECO as before                          -30.63 ps      +15.13 ps     3.4%
swap of the misses after the hold repair        -1.95 ps       +15.13 ps     4.2%
swap within 10 ps, before and after             +10.49 ps      +15.13 ps     4.6%
swap within 50 ps, before and after (b5744af)   +36.48 ps      +15.13 ps     4.7%
==============================================  =============  ============  ==========

A pass with the ECO's setup repair aimed at 50 ps in hand gave the same
layout and was not kept. The worst path of the last pass is the decoder's
pass-address adder, which the repair does not touch; no return path is
among the worst ten.

Partition: SIGNOFF PASS
-----------------------

::

    PASS  slack        54 of 54 items passed, 1641 s
    PASS  ir           2 of 2 items passed, 3391 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS eu_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The run judged b5744af, whose RTL still held the three assertions, and whose
netlist and layout are those of 97b96ee. Every figure lies within the record
written at a8b4453: func SS setup +46.4 ps (record +59.6 ps, 2% of the
period is 23.5 ps), hold +14.7 ps (func FF), 52.76 mW, 46,426 cells at
synthesis, cell area 9,062.8 um2, 61,560 timed endpoints. The mutant check
caught 28 of 30, with the survivors 4, 5, 102 and 104, as before. Its ir
check read the feed points committed before 3e0e250, which lie 54 nm east
of the ones of this layout on the same 288 nm wide M6 pins. It read VDD 0.157% and VSS 0.179% (limit 0.4%). Its ir check alone, run again with the feed points of 3e0e250 (``--only ir``, 02:16 to 02:55), read VDD 0.160% and VSS 0.179% (``runs/excerpts/eu_partition_ir_closing_97b96ee.txt``). Check
lines: ``runs/excerpts/eu_partition_signoff_closing_97b96ee.txt``.

Top
---

Started by hand with ``-j 10`` at 02:29, after the partition's power check, comparing the record. It had no verdict when recorded at 05:33. Of its checks, lock, size, structure, design, coverage, bench (17 of 17), equiv, rtl, crossings, gatesim (24 of 24), mutants, drc, power, placement, parasitics, corners and lvs had passed, and two had failed::

    FAIL  electrical   18 of 19 items passed, 6350 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: dp_send_ready
    FAIL  slack        71 of 72 items passed, 6356 s
            fail setup/func/SS: -0.00042 ns (at least 0), dp_ret_data[60] to u_return_port.u_payload.group_loop[0].bits_q[60]$_DFF_P_/D; 1 of 32013 endpoints miss, by 0.00042 ns in all

The timing repair after the clock tree buffered every switching port, but the setup repair in the same stage took the buffer of ``dp_send_ready`` out again and the hold repair put a delay cell in its place, which the repair on the global routes removed. From global routing on, the port drives the send port's OR gate directly. The setup miss is the return port's pin register, as in the flat timing's miss at ``dp_ret_data[47]``. The exceptions audit, clocks, grid, ir, routing and the record comparison had not ended; the top's IR drop and its figures against the record are therefore not given here (check lines: ``runs/excerpts/splitseq_signoff_closing_97b96ee_partial.txt``). Both misses need a new layout of the top, and a new top sign-off of about five hours, so neither was mended in this session. The mutant check's one survivor is 93, ``fill_pending`` stuck at 0 in the age count of a merge entry of EU1, the same kind of mutation as survivor 92 of the closing run at bbc37c7, which Mutant tests lists as timing only.

Own checks
----------

On the final layouts (``make signoff-checks``, 01:46 to 01:58):

=====================================  ==========================================  ======
Check                                  Result                                      Verdict
=====================================  ==========================================  ======
shift simulation, final netlists       ten channels of 3,570 to 6,164 flip-flops,  pass
                                       load, capture and unload with no bit in
                                       error and none unknown
SLVT share                             partition 4.68%, top 15.57% (limit 25%)     pass
hold-buffer share, every hold cell     partition 5.87%; top 11.52% (under 10%)     fail
shift IR at 1.25 times shift power     partition VDD 0.027%, VSS 0.029% (limit     pass
                                       0.5%); top VDD 0.107%, VSS 0.101% (limit
                                       2.5%)
flat timing across the hierarchy       func SS setup -1.21 ps; func FF hold        fail
                                       +9.77 ps, capture FF hold +9.77 ps; every
                                       other mode and corner met
=====================================  ==========================================  ======

Both misses are the top's. Its hold recovery found 3,450 endpoints under
its margin after its removals and put in 3,481 delay cells, against 1,244
and 1,248 in the layout of a8b4453. Of the 15,969 cells that the hold steps
named in the final netlist, 7,289 drive the send buffers'
registers (3,063 their data inputs, 4,226 their scan inputs), 3,047 the
output port buffers, 1,028 the instruction buffer's registers, 999 the
partitions' ALU result pins and 767 the return port's pin registers. None
lies on the return bus to the partitions, so the partition's SL delay cells
on its return inputs moved no hold to the top. The partition's fast timing
view does not account for the rise either. Against the view of the bbc37c7
partition, laid out again on the same machine for the comparison (its flow
gave func SS setup +57.62 ps), the least clock-to-output of ``send_data``
rose from 219.4 to 228.0 ps, and the largest hold requirement fell at
``ret_data`` (141.1 to 130.2 ps) and rose at ``alu_result_data`` (130.6 to
143.6 ps). The cause of the rise was not found, and the top's layout was not
run again in this session, since a new top layout needs a new top sign-off
of about five hours. The flat timing's miss is the return port's pin register
(``dp_ret_data[47]``, six hold buffers at the pin), which the top's own
flow timed at 0.00 ps.
