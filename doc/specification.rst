Ibar-SplitSeq specification
===========================

Ibar-SplitSeq is the instruction splitter and register-file sequencer of a
four-EU GPU cluster. It is built in ASAP7 for 850 MHz at the slow corner (SS,
0.63 V, 100 C) as a top level, ``splitseq``, that holds four hardened copies
of one partition, ``eu_partition``. Each partition is the front end and
register file of one execution unit. The top holds the shared instruction
buffer, the per-EU queues, the data-port path, the APB registers and test
control.

What you see at the ports is specified in *Ibar-SplitSeq interface*. This
document gives the design behind it: levels, clocks, the pipelines, the
floorplan and the power plan, with the sizes and margins derived.

Levels
------

=========  ================  ==========================  ==============  ======
Level      Module            Instances                   Cells           SRAMs
=========  ================  ==========================  ==============  ======
top        ``splitseq``      1                           21,000          2
partition  ``eu_partition``  ``u_eu0`` to ``u_eu3``,     45,800 each     8
                             west to east
=========  ================  ==========================  ==============  ======

The cell counts are those of the first synthesis (Runs, first synthesis),
which had send buffers of four entries.
The requirements estimated 27,000 cells for a partition and 16,000 for the
top. Both were low, and the estimate is corrected here rather than the
function padded or cut. Most of the difference is storage that the function
needs: each partition holds about 9,200 flip-flops (the six-entry operand
FIFO alone is 3,200), the top about 8,900 (send buffers, queues and pin
registers), and an ASAP7 flip-flop has only an inverted output, so a
same-polarity netlist adds an inverter to many of them. Send buffers of eight
entries (``SEND_DEPTH``, Sizes) add 16 entries of 302 bits to the top, which
is 4,832 flip-flops more.

``MERGE_DEPTH`` is the parameter that sets the partition's size. It moves
the partition by about 1,500 cells an entry (45,800 at 2, 49,400 at 4 and
52,400 at 6). No depth in the accepted range of 2 to 6 comes near 27,000,
so the depth is set to the nearest, 2, and the planned size of a partition
is 45,800 cells.

Every SRAM is the kit's ``fakeram_256x128`` (256 words of 128 bits, one
read/write port, no write mask, 16.72 x 84 um, pins on the west edge on M4),
used only through the wrapper ``sram_256x128``. The kit's behavioural model
ORs a write into the old word and drives X on its output after any cycle
without a read, so the design captures read data in the cycle it appears, and
the project's simulations use a corrected model (``tb/models``). Clock gates,
clock multiplexers and synchronizers are used only through the wrappers
``clock_gate``, ``clock_mux`` and ``sync_2ff``.

Clocks and modes
----------------

=================================  =========================  ========  ===================================
Clock                              Source                     Period    Registers
=================================  =========================  ========  ===================================
``clk``                            port ``clk``               1.176 ns  core logic, partitions and SRAMs (func)
``pclk``                           port ``pclk``              10 ns     APB registers (func)
``test_clk``                       port ``test_clk``          4 ns      shift ring and lockup latches; every scan
                                                                        flip-flop in capture
``shift_clk_eu0`` to ``_eu3``,     the top's group clock      20 ns     the five shift groups
``shift_clk_top``                  gates
=================================  =========================  ========  ===================================

The three port clocks are asynchronous to each other. The uncertainty is
35 ps for setup and 10 ps for hold on every clock. The modes are ``func``
(``test_mode`` 0, ``scan_en`` 0), ``shift`` (1, 1) and ``capture`` (1, 0).
Every top-level constraint file creates all three port clocks, and case
analysis on ``test_mode`` and ``scan_en`` selects the paths of its mode, so
that no register is unclocked in any mode. The partition has one clock port,
``clk``, which carries ``clk`` in func, ``test_clk`` in capture and its shift
group clock (20 ns, 2 ns high) in shift.

``test_mode`` selects the test clock at each partition's ``clock_mux`` and at
the top's own root multiplexers for ``clk`` and ``pclk``, so the APB registers
join the top's shift group. A five-bit one-hot ring on ``test_clk`` enables one
group clock gate in each test-clock cycle, in the order ``eu3``, ``eu2``,
``eu1``, ``eu0``, ``top``. Each group therefore gets a 2 ns pulse every 20 ns
on its own test-clock edge, and a downstream group always captures before its
upstream group launches. In capture all five gates are enabled together. The
ring returns to its first phase at every rising edge of ``test_clk`` with
``scan_en`` or ``test_mode`` low, and it has no other reset. A load therefore
starts with ``eu3`` after a capture pulse, and the first load after power-up
needs one ``test_clk`` pulse with ``scan_en`` low before it, because until
then the ring can hold any state and pulse two groups on one edge or none.

Resets
~~~~~~

``rst_n`` (core) and ``presetn`` (APB) are active low, asserted
asynchronously and released through a ``sync_2ff`` in their own domain. Core
flip-flops use the synchronized reset as a synchronous reset, because no ASAP7
scan flip-flop has an asynchronous reset. Every ready output of the top's
own blocks (``fill_ready``, ``dispatch_ready``, ``dp_ret_ready`` and
``apb_ready``) is its flip-flop ANDed with the synchronized reset, whose
assertion is asynchronous, so no transfer is accepted on those ports from the
reset edge on. ``alu_result_ready`` comes from a flip-flop alone, which is
cleared at the first edge of ``clk`` at which the partition's ``rst_n`` pin is
low. A result taken at that edge is dropped with the partition's state,
which is reset a cycle later.

The top releases each port block from a synchronizer of its own, placed by
the block's pins, so that no reset net runs the length of the spine. Each
partition is released by a synchronizer placed under it, in its instruction
queue, whose asynchronous clear is the output of the core synchronizer rather
than ``rst_n``. It is therefore not a port register and can be clocked late,
with the partition's registers, and it releases the partition two cycles
after the ports. Assertion still reaches the partition's pin without a
clock edge, through the clears of both synchronizers. Inside a partition the
reset port drives only the ready gate of the instruction input, the clears
of the operand FIFO's head valid and of ``alu_result_ready``, and one
local reset flip-flop, which resets everything else a cycle later. No path
runs from the partition's synchronizer to an output of the block without a
partition flip-flop on it.

After ``rst_n`` rises, ``fill_ready`` and ``dispatch_ready`` rise at the
third edge of ``clk`` and the partitions' readies at the sixth. Returns enter
the partitions without a handshake, so the return port holds ``dp_ret_ready``
low until all four partition synchronizers have released. It rises at the
fifth edge, and the first beat taken reaches a partition that is out of
reset. The outcome of each reset alone is given in *Ibar-SplitSeq interface*
(Resets).

In capture these edges are those of ``test_clk``. In shift each synchronizer
counts only the pulses of its own group, the core and port synchronizers
those of the top and each partition's those of its partition. With ``rst_n``
released before the first shift edge (edge 0, which clocks ``eu3``),
``fill_ready`` and ``dispatch_ready`` therefore rise at edge 14,
``dp_ret_ready`` at edge 19, and ``alu<n>_result_ready`` at edge 28 - n.

Crossings
~~~~~~~~~

Each bit of ``CTRL`` enters the core through a ``sync_2ff``, and the partition
registers the enable once more before its decoder uses it. STATUS leaves the
core through a ``sync_2ff`` for each slot. These 32 synchronizers have no
reset, so that they follow the slots through a reset of the APB side and the
first access after ``presetn`` shows the busy slots. Each ERROR bit crosses
by a request and acknowledge handshake, and an event that comes while the
handshake runs waits in a pending flip-flop, because a toggle would lose two
events within one period of ``pclk``.

The bounds in *Ibar-SplitSeq interface* (APB registers) count three edges of
the receiving clock for each synchronizer, one for each stage and one more
for a first stage that resolves late. After a write that clears a ``CTRL`` bit, the decoder can
therefore take an instruction at the fourth edge of ``clk`` at the latest
(three for the synchronizer and one for the partition's register), and a
slot's change reaches STATUS within three cycles of ``pclk``. For ERROR the
cycles are:

=============================================  ==========  ==========
Step                                           ``clk``     ``pclk``
=============================================  ==========  ==========
unmatched beat taken to its event pulse        2
illegal instruction issued to its event pulse  0
pulse to request                               1
request seen in ``pclk``                                   3
bit set in ERROR                                           1
request seen back in ``clk`` (acknowledge)     3
request falls                                  1
fall seen in ``pclk``                                      3
acknowledge falls                              3
next request, for a waiting event              1
=============================================  ==========  ==========

An event that finds the crossing idle is in ERROR 4 cycles of ``pclk`` after
its request, which is 3 cycles of ``clk`` after an unmatched beat and 1 after
an illegal instruction. The whole handshake takes 6 cycles of ``pclk`` plus
8 of ``clk`` from one request to the next. A waiting event's pulse starts
at the earliest at the edge that raised the earlier request, so the waiting
event is in ERROR within 10 cycles of ``pclk`` plus 10 of ``clk`` after its
beat, or plus 8 after its illegal instruction.

Scan
~~~~

Each partition has six chains and the top four of its own. Top channels 0
to 5 run ``scan_in[c]`` through chain c of ``u_eu0``, ``u_eu1``, ``u_eu2`` and
``u_eu3`` in turn to ``scan_out[c]``. A lockup latch (``DLLx1``, transparent
low, clocked by the launching group's clock) sits in the spine at each of the
18 crossings between partitions. Chains are ordered by placement after the
first global placement, and chain lengths at each level are within 10% of
each other. Clock gates in the partitions have their test enable tied to
``scan_en``. Channels 0 to 5 are about four times as long as channels 6 to 9,
which costs test time but is not a target.

Partition microarchitecture
---------------------------

Register file
~~~~~~~~~~~~~

The register file holds eight threads of 128 registers of 256 bits in four
banks. The bank of register r is (r[1:0] + r[3:2]) mod 4, so the two
registers of a region that crosses a register boundary are always in
different banks, and so are operands 4, 8 or 12 registers apart. A bank row is
``{thread, r[6:2]}``, 256 rows of 256 bits, stored as two ``sram_256x128``
side by side (low and high 128 bits). A bank does one read or one write in a
cycle.

Pipeline
~~~~~~~~

=====  ========================  =======================================================
Stage  Unit                      Work
=====  ========================  =======================================================
Q      instruction input         registers the next instruction from the EU's queue
D      decoder and splitter      splits the instruction into passes, rewrites each pass's
                                 register and subregister for src0, src1 and dst, flags illegal
                                 encodings, makes the hazard compare
A      region address            per-channel byte addresses of src0, src1 and dst, the one or
       generators                two registers that each region touches, crossbar selects;
                                 issue decision
R      bank arbiter              SRAM address and enables for the pass's reads, return writes
                                 and merge-buffer traffic
M      read data                 SRAM read data into two 256-bit holding registers and the
                                 first crossbar level
G      gather crossbar           16-bit words of one or two registers into each 256-bit
                                 operand, into the operand FIFO
W1     byte-enable scatter       the ALU result and its byte enables into the destination
                                 region, as one or two register writes with byte masks
W2     write stage               a whole-register write whose bank is free goes to the bank;
                                 any other goes to the merge buffer
=====  ========================  =======================================================

Every element is word or dword aligned, so the crossbars select 16-bit words,
not bytes. Each output word of an operand picks one of the 32 words of the one
or two registers that its region touches.

Issue rules
~~~~~~~~~~~

A pass leaves stage A when none of these holds:

- a source register of the pass matches a valid merge entry or a write that
  can allocate one in the next cycle;
- a source register matches an entry of the in-flight table (``ALU_INFLIGHT``
  entries, entered in order when a pass leaves D and cleared when its result
  has been written);
- a source or destination register lies in its thread's outstanding SEND
  response range;
- every ALU entry of the merge buffer is taken and the pass reads the bank of
  one of them;
- the operand FIFO has no room for the pass and every pass ahead of it;
- the pass is a SEND payload pass and holds no send credit;
- the pass is the first of a SEND with a response and its thread still has a
  response outstanding, or an earlier pass of the thread has a write to the
  response range in flight;
- the instruction carries ``eot`` and its thread has a response outstanding;
- a return write that is due, or a merge entry past ``MERGE_PATIENCE``,
  claims a bank that the pass reads.

A destination alone never stalls a pass. Results are written in pass order,
and a write to a register that has a merge entry is merged into it, newer
bytes over older, so two writes to one register land in pass order without a
stall.

The compare is made in D, against that superset and against the pass in A,
and registered, so the stall that leaves A is a flip-flop. The stall holds
only Q, D and A. Their wide registers are clock gated in groups of at most 64
bits, so the stall drives a few dozen gate enables, and the stall flip-flop is
duplicated for fanout. Stages R, M and G never stall: a pass that has left A
runs into the operand FIFO.

Two sources in one bank are read in two cycles and the pass stalls exactly one
cycle. The first cycle's reads are kept in two 256-bit holding registers at M,
so that a pass whose two sources both cross a register boundary in the same
pair of banks (src0 r0 and r1, src1 r16 and r17) keeps all four registers.

Bank priority
~~~~~~~~~~~~~

In each cycle a bank serves, in this order: a return write that is due, a
merge entry that has waited ``MERGE_PATIENCE`` cycles, the issuing pass's
reads, and other merge-buffer reads and write-backs. The first two are known
from flip-flops one cycle ahead, so a pass whose banks they claim waits one
cycle in A. While every ALU entry is taken, a pass that reads the bank of one
of them waits in A, so that the entries get their banks for the read and the
write-back. The merge buffer gives that flag and the entries' banks from
flip-flops. Passes that read other banks still issue.

A claim takes its bank for one cycle, and costs a pass at most that cycle:
the pass loses one cycle in A for each claim on a bank that it would read in
the claimed cycle, and none for a claim on another bank. This holds for a
one-cycle read and for either cycle of a two-cycle read, whose first
cycle's data waits in the holding registers at M. Claims in consecutive
cycles on the banks that a pass reads cost one cycle each. A patient entry
claims its bank at most twice, once to read the old register if its mask is
not full, and once for the write-back, at least ``MERGE_PATIENCE`` cycles
after the read.

Merge unit
~~~~~~~~~~

The merge buffer holds ``MERGE_DEPTH`` entries for ALU writes and
``RETURN_ENTRIES`` for partial returns, each ``{thread, register,
data[255:0], mask[31:0], state}``. A write to a register that already has an
entry is merged into it, newer bytes over older. An entry whose mask is not
full reads the old register when its bank is free, fills the unmasked bytes,
and writes the register back when its bank is free. A whole-register write,
from the ALU or a return, to a register that has an entry is merged into the
entry and never written past it.

A return beat reserves the entry that its lookup hits in cycle 3, or the
entry that the beat ahead of it writes when both carry one register, and that
entry is not written back until the beat has been merged into it at the end
of cycle 4, so the entry still holds the beat's register when the beat
arrives. A partial beat that hits no entry starts a free return entry, which
its credit covers, and a whole beat that hits none goes to the bank. No beat
starts an ALU entry or restarts an entry at its write-back. A return entry
keeps the credit of the partial beat that started it for as long as the
entry is valid: an ALU write that meets the entry's write-back starts the
entry again and keeps the credit until the next write-back. A beat that
finds neither a reserved entry nor a free return entry has come past its
credits and is dropped.

``alu_result_ready`` is a flip-flop. While both write stages hold a result,
it stays high only if the write that reaches W2 next can retire in that
cycle, so a result is never lost. That write needs a free ALU entry for each
register write that matches no entry, except a whole-register write whose
bank no return write, patient entry or pass in A or D can take. A write that
merges into a live entry needs none.

SEND and returns
~~~~~~~~~~~~~~~~

A SEND reads its payload registers, one pass each, and gives one beat each to
the EU's send buffer at the top. A payload pass leaves A only with a send
credit, so every beat in R, M and G has a reserved entry and the send path can
back up for any time without loss. The partition keeps, for each thread, the
outstanding flag, the response range and the beats still due, and checks
every return beat against them. A beat that matches nothing is dropped, its
credit is released, and ``err_unmatched`` pulses.

Sizes
~~~~~

================  =====  ==============================================================
Parameter         Value  Derivation
================  =====  ==============================================================
OPERAND_DEPTH     6      A pass that leaves A at cycle t is in R, M and G at t+1 to t+3 and
                         in the FIFO from t+4. Issue must reserve room for the three passes
                         in R, M and G and the one being written. The pop of an always-ready
                         ALU is seen by A through a registered count one cycle late, and the
                         stall itself is a flip-flop, which adds one more. Four entries give
                         four passes in five cycles (80%), or in six with the registered stall;
                         six give one pass per cycle.
ALU_INFLIGHT      16     A (1) + R, M, G (3) + FIFO (1 in steady state) + ALU latency (at most
                         8) + W1, W2 (2) = 15 passes in flight at one pass per cycle.
RETURN_ENTRIES    2      ``dp_ret_ready`` is a flip-flop, so when it is high one beat can sit
                         in the pin register and one more can be accepted at the next edge
                         before a release is seen. Both may be partial beats of one EU.
MERGE_DEPTH       2      The accepted depth nearest the 27,000 cells first estimated (Levels).
                         A partial write to a register takes two merge operations, the read of
                         the old register and the write-back, and the merge unit starts one
                         operation a cycle, so a partition sustains one partial register write
                         every two cycles (0.5 a cycle). An entry is busy for three cycles
                         of each write (read, fill, write-back) and takes its next write in
                         the write-back cycle, so two entries could carry 2 / 3 = 0.67 writes
                         a cycle and do not set the limit. One entry would give 1 / 3. The
                         0.5 holds while no partial return uses the merge unit and the
                         entries' banks are free of pass reads, return writes and
                         whole-register writes.
SEND_DEPTH        8      A payload pass takes its credit in the cycle t in which it leaves A.
                         Its register is read in t+1 and gathered in t+2, its beat stands in
                         the partition's output register in t+3 and is written into the send
                         buffer at the end of t+3. The pair arbiter pops it at the end of
                         t+4 at the earliest, the send buffer registers the freed credit
                         (``send_credit_q``, t+5), and the partition's interlock registers
                         it again (t+6) before its registered stall lets the next pass leave
                         A with it in t+7. The loop is seven cycles, so one beat a cycle
                         from one EU needs at least seven credits, rounded up to 8.
================  =====  ==============================================================

Top microarchitecture
---------------------

The instruction buffer is two ``sram_256x128``, 512 instructions of 128 bits,
interleaved on address bit 0. The fetch sequencer keeps the thread table (32
slots) and serves the EUs round robin, each time picking one of that EU's
runnable threads round robin. Each fetch reads both macros, giving the
thread's next two instructions (IP and IP + 1), and pushes both into that
EU's queue. It predecodes the ``eot`` bit and stops fetching a thread once it
has pushed that thread's EOT.

Fetch supplies two instructions a cycle. A SIMD32 dword instruction is four
passes, so four partitions need one instruction a cycle between them, and one
pass per cycle is sustained with half the fetch bandwidth to spare for fills.
SIMD32 word code (two passes) needs all of it. Code of one-pass instructions
(SIMD8, SIMD16 word) is limited by fetch to half a pass per cycle for each EU.
Fill writes take priority over fetch.

A partition sustains one pass per cycle on conflict-free code, with an ALU
pipe that is always ready and returns each result within 8 cycles.
Conflict-free code has at least two passes an instruction, reads the
registers of the two sources of each pass from different banks, writes whole
registers (ALU results and SEND responses alike) in banks that no pass reads,
and reads no register that an earlier pass still has in flight.

The send path takes whole SENDs from the four EUs' send buffers round robin
onto ``dp_send_*``, in two levels (one for each pair of partitions, then one
at the pins), so one send bus runs along each half of the spine. Each pair
arbiter registers the beat that it picks, and the pin arbiter's take loads
only that register. No path then runs from one send buffer through both
arbiters and back to another buffer, and a beat takes one cycle more from
the send buffer to the pins. Both registers load on the cycle they are
emptied, so the path still moves one beat a cycle. The pin register is clock
gated like the other wide registers, so that ``dp_send_ready`` drives the
enables of five clock gates and three flip-flops rather than the enables of
304 flip-flops.

The return path registers ``dp_ret_*`` at the pins (cycle 1), drives the
300-bit bus along the spine to all four partitions' input registers
(cycle 2), decides between bank write and merge in the partition (cycle 3),
and writes the bank or the merge entry at the end of cycle 4. It never stalls
after the pins. The data port uses 765 ps of the first cycle, so 376 ps
(35% of the cycle, less the 35 ps uncertainty) are left to land in the pin
register. The pin register takes each pin with no logic in front of it, so
that hold buffers can be added there, and the accept, the per-EU
``ret_valid`` and the charge are decoded behind it in cycle 2. The beat's
payload (thread, register, byte enables and data, 298 bits) is clock gated by
``dp_ret_valid``, like the other wide registers, so that its clock passes a
gate as most registers' clocks do and its skew to them holds at every corner;
it keeps its last beat while no beat is offered, and only a valid beat is
decoded. ``dp_ret_valid``, ``dp_ret_ready`` and ``dp_ret_eu`` load at every
edge. The top counts
return credits beside the pin register, charging each partial beat as it
enters, and the partitions send releases back.

Floorplan
---------

Utilization is standard-cell plus macro area over core area, taken from the
synthesized netlist at the floorplan.

Partition
~~~~~~~~~

The partition's eight SRAMs take 8 x 16.72 x 84 = 11,236 um2. With the
standard cells of the first synthesis (Runs) they set the core area at 54%.
The SRAMs form one row along the south edge as four bank pairs. In each pair
the low-half macro is mirrored so that its pins face the high half's pins
across a shared channel of about 7.5 um, where the bank's address, write data
and read capture flip-flops sit. The row is 8 x 16.72 + 4 x 7.5 = 164 um plus
the gaps between pairs, so the partition is about 200 um wide. The logic sits
north of the row, with the gather crossbars and operand registers toward the
north edge and the return and send logic toward the south. ALU pins are on the
north edge, every other pin on the south edge facing the spine. The bank row
stands on an 8.1 um strip of rows along the south edge, which holds the
buffers and registers of the south pins, so that their nets go straight north
over the SRAMs on M5 instead of running along the edge to a channel. The
partition routes signals on M2 to M6 and carries its supply to M6, with M5
straps every 2.7 um, so that the cells in the pair channels are never more than
1.35 um from a strap.

ASAP7 is a FinFET process, so no SRAM is rotated by 90 degrees: only R0, MX,
MY and R180 are used.

Top
~~~

The instruction-buffer SRAMs stand upright at 84 um, so the spine must be at
least 84 um high plus rows above and below them. With a partition of area
``a`` and width ``w``, four partitions and three channels of 12 um, a spine
of 90 um and a 4 um strip for the ALU port buffers, the top is
``(4w + 36) x (a/w + 94)``. Setting that ratio to 3.5 with ``a`` of about
30,000 um2 gives ``w`` of about 200 um and a partition height of about
150 um, so the partitions are made slightly wider than tall, and the top is
about 840 x 245 um.

The four partitions sit in a row on the north, with plain channels of 12 um at
most. The spine below them holds the instruction buffer's two SRAMs (upright)
at its west end with the fetch sequencer and the fill pins, so that no bus
crosses them. The data-port pins, the return pin registers and the credit
counters sit at the centre of the south edge. Each EU's queue and send buffer
sits under its partition, the APB registers sit toward the west, and the
lockup latches sit in the spine below the channels. The top routes signals on
M2 to M7.

The clock muxes and gates form a hub just north of the ``clk`` pin at the
south centre: the core mux, the four partition muxes, the five group clock
gates and the stagger ring that enables them. ``test_clk`` enters at the
south end of the west edge and reaches the hub along one trunk. The APB clock
mux sits by ``pclk`` at the west, beside the registers that it clocks. From
the hub, a hand-laid trunk of repeaters runs to each partition's clock pin,
and the tree builder builds only the register trees below the muxes, so that
every partition and the top's own registers are clocked through trunks of
the same kind in every mode. A first layout with the muxes at the west end,
beside the rest of test control, gave a tree 34 cells deep with 614 to
1,019 ps of latency.

The busiest vertical cut of the spine, west of the centre, carries the
300-bit return bus, the fetch bus to the queues beyond it (2 x 131 bits) and
the west send bus (304 bits), about 870 wires. M4 and M6 run east to west at
pitches of 0.048 and 0.064 um, so a 90 um spine offers about 1,875 + 1,400
tracks on those layers alone, well above the bus count even where the SRAMs
block M4 at the west end. The spine height is therefore set by the SRAMs, not
by the buses.

Power and IR
------------

Power comes from bumps on a 50 um grid over the whole outline, VDD and VSS
alternating by row and by column, each a 16 um pad on an M9 and M8 mesh. Every
bump column has two M9 straps of each net under it, so that no current runs
more than 25 um along M8 to an M9 strap of its net. The top's grid steps down
through M7 to the partitions' M6 supply pins and to its own rails. Over each
partition the M7 straps are laid from the partition's own origin, so that all
four copies are fed at the same points. The IR sign-off feeds the top only at
the bumps, over each pad's length on every strap of its net under it, never
over all straps.

The target is 3% of the supply per rail at 1.25 times the sustained
workload's power and at 1.25 times shift power. Static drop scales with
current, so at the workload's own power the levels share 3% / 1.25 = 2.4%:
0.4% inside a partition, whose routed drop read 0.32% (partition, seventh
whole run), and 2.0% from the bumps to the partition pins and the top's cells.
Shift takes the same split. Its check scales the solved drop by 1.25 and holds
it to 0.5% inside a partition and 2.5% at the top. Each SRAM is taken to draw
4 mW, as if accessed every cycle. Its Liberty view already gives about 2.4 mW
when clocked every cycle (1.345 pJ on each clock edge at 850 MHz, and
leakage), so the sign-off adds 1.6 mW to each instance. The partition's own
IR run feeds its M6 supply pins where the top's M7 straps land on them, so the
drop along those pins is counted. Shift power
has half the scan flip-flops toggling at 50 MHz with the SRAMs idle.

RTL freeze
----------

The RTL is frozen at commit 331aea3, the last change that the layout runs
called for (a register in each send pair arbiter, from the top's clock-tree
timing). From that commit on, the bench runs with coverage in CI, and a change
to ``rtl/`` needs a reason from a report, a review or a failing test, given in
its commit message. The outlines join the sign-off goals at the same time:
36,364 um2 for the partition (219.348 x 165.780 um) and 244,591 um2 for the
top (918.756 x 266.220 um).

Changes since the freeze:

=========  ===========================================================
Commit     Change and reason
=========  ===========================================================
a6b81e8    The partition's bank arbiter takes ``reset_n && rst_n`` as its
           reset. The top's gate-level simulation, which models the
           partitions by their RTL, failed every run from one random start:
           the arbiter's assertion was live on the first clock edge, since
           ``reset_n`` has no reset of its own. The arbiter has no register,
           and the synthesized partition is unchanged.
d58921c    A patient merge entry claims its bank for one cycle only. It
           still looked patient in the cycle in which it took its bank, so
           it claimed the bank again for a cycle that it did not use, and a
           pass reading that bank waited two cycles for each claim (design
           review of the first full pass, item R-4).
ead04c8    ``MERGE_DEPTH`` is 2, the accepted depth nearest the estimated
           27,000 cells, where it had stayed at 4 after the first synthesis
           (design review of the first full pass, item R-1).
9f329b2    The return port registers ``dp_ret_valid`` and ``dp_ret_eu`` with
           no logic in front, beside the ready that the port showed, and
           decodes the accept, ``ret_valid`` and the charge behind them. The
           top's fourth-pass sign-off run missed hold at the FF corner by up
           to 16.9 ps at ``valid_q`` and ``charge_q``, which met func SS
           setup by only 10 to 30 ps. Nothing changes at the ports.
b00492c    Each partition's reset synchronizer is cleared by the core reset
           synchronizer's output instead of ``rst_n``, and ``dp_ret_ready``
           waits for all four partitions. The fourth-pass run failed port
           skew at func SS by 20.5 ps on ``u_queue1.u_partition_reset_sync``,
           which is clocked with the partition's registers. The partitions'
           readies now rise at the sixth edge after ``rst_n``, and
           ``dp_ret_ready`` at the fifth (Resets).
738e6d6    The ``STATUS`` synchronizers have no reset, so a read right
           after ``presetn`` shows the busy slots, where it read 0 for two
           ``pclk`` edges. ``SEND_DEPTH`` is 8, because the credit loop as
           built is seven cycles and one EU sent four beats in seven.
bae22d8    A partition clears ``alu_result_ready`` at the first edge in
           reset instead of gating it with its ``rst_n`` pin. The closing
           run at 4f7b430 failed port skew at func SS by 2.7 ps on
           ``u_queue3.u_partition_reset_sync``, which the pin's gate made a
           port register.
0b920a3    The write stage holds ``alu_result_ready`` only for the merge
           entries that the next write needs, and issue stalls on a full
           merge buffer only for a pass that reads a live entry's bank. At
           ``MERGE_DEPTH`` 2 a partition rewriting one register pair issued
           in 44% of cycles, below one partial write every two cycles.
=========  ===========================================================