Closing run at 1c750a2
======================

Both levels were judged again on the layout of the closing run at a8b4453,
this time with the record compared at both levels, as a plain ``make
signoff`` does (``SIGNOFF_FLAGS`` empty). Commit 1c750a2 differs from
a8b4453 only in run records, the README, the integration guide and
``signoff/pending``, where the two rows that covered nothing were removed.
The build folder held a8b4453's stages, and the stage runner found every
input unchanged, so no stage ran. The sign-off runs and the own checks were
started by hand, in the recipe's order, with the top's sign-off started once
the partition's power check had passed rather than after its verdict. It
was not a clean clone. Nothing here is a release.

Run
---

===================================  ====================  ======================================
Step                                 Time                  Result
===================================  ====================  ======================================
every layout stage of both levels    15:20                 inputs unchanged, nothing ran
feed points of both grids            15:25                 the committed feed points of both
\                                                          levels are unchanged
partition sign-off (``-j 5``)        15:25 to 16:48        SIGNOFF PASS, record compared
own checks (``signoff-checks``)      15:26 to 15:46        every check passes (see Own checks)
top sign-off (``-j 10``)             from 16:26            no verdict when this was
\                                                          recorded (see Top)
===================================  ====================  ======================================

Partition: SIGNOFF PASS
-----------------------

::

    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS eu_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals that of the closing run at a8b4453: func SS setup
+75.1 ps, hold +13.7 ps (func FF), 52.46 mW, 46,968 cells at synthesis,
cell area 8,931.9 um2, 61,584 timed endpoints, IR drop 0.200%. The mutant
check caught 28 of 30, with the survivors 4, 5, 102 and 104. Check lines:
``runs/excerpts/eu_partition_signoff_closing_1c750a2.txt``.

Top
---

Started by hand with ``-j 10`` at 16:26, comparing the record. When this
record was written (20:55) it had no verdict: the exceptions check's audit
runs one mode after another in one thread (34 to 41 minutes a mode in the
closing run at a8b4453), and was at its first mode, so exceptions, clocks,
constrained, sdc, routing, levels, goals and record were not yet judged.
Every check judged by then passed::

    PASS  slack        72 of 72 items passed, 7900 s
    PASS  corners      14 of 14 items passed, 7900 s
    PASS  ir           2 of 2 items passed, 14766 s

with lock, size, structure, design, bench, coverage, equiv, rtl, gatesim,
mutants (survivors 2, 9, 14, 29 and 92), crossings, placement, grid, drc,
lvs, macros, power, electrical and parasitics. The slack check now passes
all 72 of its items, with no pending row left under it. The run did not
finish within the session, so the top is still not signed off and its
recorded figures are still not compared. Check lines as they stood:
``runs/excerpts/splitseq_signoff_closing_1c750a2_partial.txt``.

Not done
~~~~~~~~

- The top's whole comparing run to its verdict. Its slow part is the
  exceptions check, about two hours at the end; start the top's sign-off
  as soon as the partition's power check has passed.

Own checks
----------

On the final layouts (``make signoff-checks``, 15:26 to 15:46), with the
same results as in the closing run at a8b4453:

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

Bench cases added after the run
-------------------------------

The bench that these runs judged is that of 1c750a2. Three cases were
added to it afterwards for the top's mutant survivors 2, 9 and 29 (Mutant
tests, Top level), without a change to the RTL or the layout. The bench and
mutant checks of both levels were run again on the new bench with ``--only
bench,mutants``: both pass at both levels, and the top's survivors are now
14 and 92, both equivalent by reasoning
(``runs/excerpts/bench_cases_mutants.txt``). The other checks were not run
again on that bench.
