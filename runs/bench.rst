Bench, coverage and mutants
===========================

Sign-off's function checks on the top (``signoff run signoff/splitseq.toml
--only design,bench,coverage,mutants``) pass on the bench's ten runs, which
take 2.9 s of simulation together:

::

    PASS  design       14 of 14 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        15 of 15 items passed
    PASS  mutants      2 of 2 items passed
    figures: bench_pass_rate_pct=100

Coverage is 903 of 907 lines and 388 of 390 branches. The two branches not
reached are a dropped or merged partial return beat in the same cycle as a
return entry's write-back (the return input), and the shift ring's turning,
which the functional bench never runs (test control); the shift simulation
runs the ring on the netlists.

The mutants were first caught 26 of 30 over all modules and 17 of 20 in
control logic. New cases (crossing-region reads that meet a write in flight
over every in-flight table entry, a SEND behind a slow write to its response
range, patient merge entries on every EU, unmatched partial beats among
partial returns) raised that to 27 of 30 and 19 of 20. Four survive:

=========================================  ===================================================
Mutant                                     Why no port shows it
=========================================  ===================================================
patience claim off for one merge entry     the entry drains in cycles that the other entries'
(EU3)                                      claims free; the same mutant on entries 0 and 2 is
                                           caught
bit 2 of the return input's pending        with two return entries the count never exceeds 2
release count stuck at 0
ERROR crossing drops a second event        shows only if software clears the bit within about
while the first crosses                    a cycle of the first event, which no port can time
merge entry's age counts during its fill   moves a write-back one cycle earlier, which the
                                           specification does not fix
=========================================  ===================================================

Timing differences that the runs pass but the specification does not state:
a held dispatch starts two cycles after the EOT pass leaves issue, by the
edge at which the ALU takes that pass; in an idle EU a pass reaches the ALU
port three cycles after issue (four under load); the issue stream loses one
cycle when it changes thread (seen in ``test=merge``); and with two-cycle
reads a patient merge entry's claim can cost the reading pass more than one
cycle. The last two cost throughput on code that the sustained workload does
not run, and are listed as open.
