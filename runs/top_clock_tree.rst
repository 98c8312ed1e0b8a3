Top clock tree, first trial
===========================

This run took the top from its placement (with the partition's timing views
from the routed trial of the partition) through the clock tree into timing
repair, using ``flow/cts_top.tcl``. It did not reach routing.

The trunk runs from ``clk`` at the south centre, with repeaters every 90 um,
to the four partitions' clock pins and to the top's clock multiplexers. The
top's registers were balanced against each partition pin plus the
partition's own insertion delay from its view (343.6 ps at the slow corner),
and the balance held within 6 ps: the top's registers at 1,095.9 ps and the
partitions' registers at 1,089.7 to 1,096.9 ps. But the tree came out 34
levels deep with 1,203 buffers and 614 to 1,019 ps of latency, and the
registers are 247 ps apart.

Worst slack (ps, setup / hold):

==================  ===============  ==============  ==============  ==============
After               func SS          func FF         shift SS        capture SS
==================  ===============  ==============  ==============  ==============
clock tree          -445.1 / -169.5  16.1 / -238.6   643.0 / -365.9  643.0 / -164.4
setup repair        -260.5 / -165.7  16.1 / -239.3   643.0 / -356.9  643.0 / -164.4
==================  ===============  ==============  ==============  ==============

Hold repair then inserted 4,953 buffers for 5,949 endpoints and stopped at
its buffer limit with the worst hold at -272.9 ps, so the stage failed.

Diagnosis
---------

The clock multiplexers that select the test clock for the top's own logic
(``u_core_clock_mux``, ``u_apb_clock_mux``) sit at the west end, near the test
control, while ``clk`` enters at the south centre. Every top register is
therefore reached through a 600 um branch west and back, and the tree builder
balanced all of it against the partitions' insertion delay. The hold misses
are input-port registers (inputs timed from a reference at 952 ps against
registers clocked at 1,103 to 1,116 ps) and, in shift, inputs timed from
the test-clock ring against the top's group clock. The worst setup path is
``test_mode`` into the select of ``u_apb_clock_mux``; the timer warns that
``test_mode`` leads to the reference pin of its own input delay (STA-7710).
Port buffering alone added 3,762 SLVT buffers.

Next
----

Place the core and partition clock multiplexers by the ``clk`` pin, or under
each partition, and lay the branches by hand so that the tree builder only
builds the leaves (``clock_tree_synthesis -clk_nets``). Time ``test_mode`` as
a static input in the flow's constraints. Build the port buffers from a
non-SLVT cell. Sign-off on the tree stage passed placement, grid and macros;
clocks could not run without routing.
