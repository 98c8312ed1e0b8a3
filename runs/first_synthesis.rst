First synthesis
===============

The first synthesis of the full RTL, at the slow corner with the flow's
constraints (``make synth-eu``, ``make synth-top``), set the cell counts that
the floorplan starts from and decided ``MERGE_DEPTH``.

Cells
-----

=============  ======  =========  ================================================
Level          Cells   Registers  Note
=============  ======  =========  ================================================
eu_partition   49,738  9,790      each of four; SRAMs not counted
splitseq       21,080  8,944      the top's own logic, partitions as blocks
=============  ======  =========  ================================================

The requirements estimated 27,000 and 16,000. The partition's standard cells
cover 7,143 um2 and its eight SRAMs 11,236 um2.

Cells of the partition by unit, each unit synthesized on its own with the
same libraries (so no optimization across unit borders, and the sum exceeds
the whole), after the timing and scatter changes below:

=====================================  ======  =========
Unit                                   Cells   Registers
=====================================  ======  =========
merge buffer (depth 4)                 13,350  1,891
operand FIFO                           5,921   3,167
gather crossbar, each of two           5,255   0
interlock                              5,010   10
write stage and scatter                4,713   907
decoder and splitter                   1,684   270
in-flight table                        1,662   465
return input                           1,310   620
bank arbiter                           1,157   0
instruction queue (stage Q)            914     359
send tracker                           784     168
gather select, each of two             354     0
=====================================  ======  =========

The operand FIFO holds six entries of two 256-bit operands, 3,167
flip-flops, and ASAP7's flip-flops have only an inverted output, so a
same-polarity netlist adds inverters to many of them.

Merge depth
-----------

The partition was synthesized with ``MERGE_DEPTH`` changed in a scratch copy
of the RTL:

===========  ======  =========
MERGE_DEPTH  Cells   Registers
===========  ======  =========
2            45,841  9,159
4            49,368  9,790
6            52,417  10,420
===========  ======  =========

Run to run, the count moves by about 400 cells. No depth in the accepted
range brings the partition near 27,000, so the planned depth of four is kept
and the planned size is corrected in the specification (Levels).

Scatter
-------

The first scatter was written as a compare and multiplexer for every
destination byte, 5,406 cells on its own. It was rewritten to spread the
result by the destination stride and then rotate it by the start, 2,813
cells, and proved equal to the first for all inputs.
