Closing run at bbc37c7
======================

Both levels were laid out from the files of commit bbc37c7 in an empty
build folder, and judged with the record compared at both levels, as a plain
``make signoff`` does (``SIGNOFF_FLAGS`` empty). The layout inputs of
bbc37c7 are those of a8b4453: the commits between them change the bench,
the stagger check, run records and documents. The flow, the sign-off runs
and the own checks were started by hand, in the recipe's order, with the
top's sign-off started once the partition's power check had passed rather
than after its verdict. The checkout was not a clean clone, and its tree
held no change to a tracked file. Nothing here is a release.

Run
---

===================================  ====================  ======================================
Step                                 Time                  Result
===================================  ====================  ======================================
partition, synthesis to views, GDS   15:26 to 15:35        every stage ran (empty build folder)
top, synthesis to views and GDS      15:35 to 16:06        every stage ran
feed points of both grids            15:35                 the committed feed points of both
\                                                          levels are unchanged
partition sign-off (``-j 5``)        15:35 to 17:01        SIGNOFF PASS, record compared
own checks (``signoff-checks``)      16:06 to 16:17        every check passes (see Own checks)
top sign-off (``-j 10``)             16:18 to 21:11        SIGNOFF PASS, record compared
===================================  ====================  ======================================

Partition: SIGNOFF PASS
-----------------------

::

    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS eu_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The layout rebuilt in the empty folder gives every figure of the closing
runs at a8b4453 and 1c750a2: func SS setup +75.1 ps, hold +13.7 ps (func
FF), 52.46 mW, 46,968 cells at synthesis, cell area 8,931.9 um2, 61,584
timed endpoints. The mutant check caught 28 of 30, with the survivors 4, 5,
102 and 104. Check lines:
``runs/excerpts/eu_partition_signoff_closing_bbc37c7.txt``.

Top
---

Started by hand with ``-j 10`` at 16:18, once the partition's power check
had passed, comparing the record. It reached its verdict at 21:11, after
17,533 s::

    PASS  slack        72 of 72 items passed, 6150 s
    PASS  corners      14 of 14 items passed, 6150 s
    PASS  exceptions   3 of 3 items passed, 15120 s
    PASS  clocks       18 of 18 items passed, 15121 s
    PASS  ir           2 of 2 items passed, 16763 s
    PASS  routing      6 of 6 items passed, 17533 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS splitseq: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every one of the 25 figures lies within the record written at a8b4453:
func SS setup 0.0 ps (the lockup latches' borrowing), hold +5.0 ps (capture
FF), 234.68 mW with each partition counted at the 52.46 mW of its own run,
29,857 cells at synthesis, cell area 10,053.8 um2, 103,567 timed endpoints, 15
exceptions over 276 endpoints. The ir check read 1.50% on VDD and 1.54% on
VSS (limit 2.0%). The bench, with the three cases added after 1c750a2, passes
17 of 17 items; the mutant check's survivors are 14 and 92, both equivalent
by reasoning (Mutant tests, Top level). Check lines:
``runs/excerpts/splitseq_signoff_closing_bbc37c7.txt``.

The sign-off command lets only one of its steps on the top's routed database
run at a time on this machine (47 GB): each is estimated at 22 bytes a byte
of the 718 MB database. The exceptions audit ran its three modes one after
another from 18:02 to 20:34, and power, ir, drc's verdict and the routing
check's tiles waited for it, so the run took 4 h 52 min.

Own checks
----------

On the final layouts (``make signoff-checks``, 16:06 to 16:17), with the
same results as in the closing runs at a8b4453 and 1c750a2:

=====================================  ==========================================  ======
Check                                  Result                                      Verdict
=====================================  ==========================================  ======
shift simulation, final netlists       ten channels of 3,570 to 6,168 flip-flops   pass
                                       (51,269 scan flip-flops), load, capture
                                       and unload with no bit in error and none
                                       unknown
SLVT share                             partition 1.36%, top 10.37% (limit 25%)     pass
hold-buffer share, every hold cell     partition 5.04%, top 8.85% (under 10%)      pass
shift IR at 1.25 times shift power     partition VDD 0.029%, VSS 0.025% (limit     pass
                                       0.5%); top VDD 0.091%, VSS 0.091% (limit
                                       2.5%)
flat timing across the hierarchy       func SS setup 0.00 ps, func FF hold         pass
                                       +10.26 ps, capture FF hold +8.49 ps;
                                       every mode and corner met
=====================================  ==========================================  ======
