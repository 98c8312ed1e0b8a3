Ibar-SplitSeq interface
=======================

Ibar-SplitSeq takes 128-bit instructions into a shared instruction buffer,
starts threads on four execution units (EUs), splits each instruction into
SIMD8 dword or SIMD16 word passes, reads the operands of each pass from the
EU's register file, and sends them to the EU's ALU pipe. Results come back
with byte enables and are written into the destination region. SEND
instructions move whole registers to the shared data port, whose responses
are written back into the register file.

This document gives what you see at the ports and in the APB registers. It
is the reference for the testbench and the reference model. The internal
pipeline is in the specification (Partition microarchitecture).

Conventions
-----------

Every interface is valid/ready. A transfer takes place on a rising edge of
its clock at which valid and ready are both high. A sender that raises valid
keeps valid and the payload steady until the transfer. Every ready and valid
output of the block comes from a flip-flop. ``fill_ready``,
``dispatch_ready`` and ``dp_ret_ready`` are also forced low, without a clock
edge, while ``rst_n`` is low, and ``apb_ready`` while ``presetn`` is low.
``alu<n>_result_ready`` falls at the first rising edge of ``clk`` in reset
(see Resets).

Registers are 256 bits (32 bytes). A thread has 128 of them (``r0`` to
``r127``), so its register space is 4096 bytes, and byte address ``a`` is
byte ``a % 32`` of register ``a / 32``. An EU has eight thread slots, each with
its own registers. The register file keeps its contents through a reset and
across threads: a new thread in a slot sees what the last one left.

Parameters
----------

=====================  =======  ================================================
Parameter              Value    Meaning
=====================  =======  ================================================
``MERGE_DEPTH``        2        merge-buffer entries for ALU writes, per EU
``RETURN_ENTRIES``     2        merge-buffer entries for partial returns, per EU
``ALU_INFLIGHT``       16       passes between decode and write-back, per EU
``OPERAND_DEPTH``      6        operand FIFO entries, per EU
``MERGE_PATIENCE``     8        cycles after which a waiting merge entry takes
                                its bank ahead of issue reads
``QUEUE_DEPTH``        4        instruction queue entries, per EU
``SEND_DEPTH``         8        send buffer entries (beats), per EU
=====================  =======  ================================================

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

=============  =====  ==========================================================
Port           Dir    Description
=============  =====  ==========================================================
clk            in     core clock, 850 MHz
rst_n          in     core reset, active low, asynchronous assertion
pclk           in     APB clock, 100 MHz, asynchronous to ``clk``
presetn        in     APB reset, active low, asynchronous assertion
test_clk       in     test clock, 250 MHz, asynchronous to both
test_mode      in     1 selects ``test_clk`` for every register; 0 in normal use
scan_en        in     1 shifts the scan chains; 0 in normal use
scan_in[9:0]   in     scan channel inputs
scan_out[9:0]  out    scan channel outputs
=============  =====  ==========================================================

Instruction fill (``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

================  =====  ======================================================
Port              Dir    Description
================  =====  ======================================================
fill_valid        in     a fill word is offered
fill_ready        out    the buffer takes it
fill_addr[8:0]    in     instruction address, 0 to 511
fill_data[127:0]  in     the instruction
================  =====  ======================================================

A fill writes one instruction. Fill writes take priority over fetch, so a
fill may delay fetch by a cycle but is never refused for it. ``fill_ready``
is low only while the core is in reset, from the fall of ``rst_n`` until the
third rising edge of ``clk`` after it rises.

Thread dispatch (``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~

====================  =====  ==================================================
Port                  Dir    Description
====================  =====  ==================================================
dispatch_valid        in     a thread start is offered
dispatch_ready        out    it is taken
dispatch_eu[1:0]      in     EU that runs the thread
dispatch_thread[2:0]  in     thread slot on that EU
dispatch_ip[8:0]      in     address of the thread's first instruction
====================  =====  ==================================================

Every dispatch is taken into a holding register, and it starts its thread
at the next rising edge of ``clk`` if the slot is free. A slot is busy from
that edge until its EOT instruction has issued (see Threads). A dispatch into
a busy slot waits in the holding register until the slot is free. While it
waits, ``dispatch_ready`` is low, so later dispatches wait behind it, also
those for free slots. ``dispatch_ready`` is low for the cycle after each
dispatch that it takes, so it takes at most one dispatch every two cycles.

ALU pipe of EU n (``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

=========================  =====  ==============================================
Port                       Dir    Description
=========================  =====  ==============================================
alu<n>_issue_valid         out    a pass is offered
alu<n>_issue_ready         in     the ALU takes it
alu<n>_src0[255:0]         out    operand 0, packed by channel
alu<n>_src1[255:0]         out    operand 1, packed by channel
alu<n>_ctrl[13:0]          out    {thread[2:0], pass[1:0], dword, opcode[7:0]}
alu<n>_result_valid        in     a result is offered
alu<n>_result_ready        out    the block takes it
alu<n>_result_data[255:0]  in     result, packed by channel
alu<n>_result_be[31:0]     in     byte enables of the result
=========================  =====  ==============================================

Operands and results are packed by channel: channel ``i`` of a pass occupies
bytes ``i*esize`` to ``i*esize + esize - 1``, where ``esize`` is 4 for dword
and 2 for word. A SIMD8 word pass fills bytes 0 to 15, and bytes 16 to 31 of
its operands are zero. ``pass`` is the pass's index within its instruction.

Results come back in issue order, one for each pass taken, and carry no tag.
The ALU can take its time and can hold back ``alu<n>_issue_ready``. The EU
sustains one pass per cycle when the ALU returns each result within 8 cycles
of its issue. While ``rst_n`` is low the ALU pipes must discard every pass
that they have taken and every result not yet taken, because a result from
before the reset cannot be told from one after it. ``rst_n`` must stay low for
at least 4 cycles of ``clk``.

Data-port send (``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  =================================================
Port                   Dir    Description
=====================  =====  =================================================
dp_send_valid          out    a payload beat is offered
dp_send_ready          in     the data port takes it
dp_send_data[255:0]    out    one payload register
dp_send_eu[1:0]        out    EU of the SEND
dp_send_thread[2:0]    out    thread of the SEND
dp_send_desc[31:0]     out    message descriptor, as in the instruction
dp_send_rreg[6:0]      out    first response register
dp_send_rlen[2:0]      out    response length in registers, 0 for none
dp_send_last           out    last beat of the SEND
=====================  =====  =================================================

A SEND gives one beat for each payload register, in register order. The beats
of one SEND are consecutive on the port. SENDs from one EU leave in program
order. SENDs from different EUs are taken round robin, so their order is free.

Data-port return (``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  =================================================
Port                   Dir    Description
=====================  =====  =================================================
dp_ret_valid           in     a response beat is offered
dp_ret_ready           out    the block takes it
dp_ret_eu[1:0]         in     EU of the SEND that asked for it
dp_ret_thread[2:0]     in     thread of that SEND
dp_ret_reg[6:0]        in     register that the beat writes
dp_ret_be[31:0]        in     byte enables; all ones writes the whole register
dp_ret_data[255:0]     in     data
=====================  =====  =================================================

A beat matches when its thread has a SEND response outstanding and
``dp_ret_reg`` lies in that SEND's response range (``rreg`` to
``rreg + rlen - 1``). Each matched beat writes its enabled bytes and counts
one beat of the response, in any order. When ``rlen`` beats have been counted,
the response is complete. A beat that does not match is dropped: nothing is
written, and bit ``UNMATCHED`` of the EU is set in ``ERROR``. A beat with all
32 enables set is a full write. A beat with fewer is a partial write, and the
block takes it only while it has room to merge it, which is why
``dp_ret_ready`` can fall under partial traffic.

The data port may answer a SEND once it has taken the SEND's last beat. The
response is outstanding from the SEND's last payload pass, which can issue
after the SEND's first beats have left the block.

The data port must discard every outstanding response while ``rst_n`` is low,
because a return carries no tag that tells an old response from a new one.

APB (``pclk``)
~~~~~~~~~~~~~~

================  =====  ======================================================
Port              Dir    Description
================  =====  ======================================================
apb_sel           in     select
apb_enable        in     access phase
apb_write         in     1 write, 0 read
apb_addr[11:0]    in     byte address
apb_wdata[31:0]   in     write data
apb_rdata[31:0]   out    read data, valid while ``apb_ready`` is high
apb_ready         out    ends the access phase
apb_slverr        out    with ``apb_ready``: the address is not mapped
================  =====  ======================================================

Accesses are APB3. ``apb_ready`` rises in the first cycle of the access phase,
so every access takes two cycles of ``pclk``. Only the word address counts
(``apb_addr[1:0]`` is ignored). The exception is an access at the release of
``presetn``. The registers leave reset at the second rising edge of ``pclk``
after ``presetn`` rises and raise ``apb_ready`` at the third, so an access
that is under way when ``presetn`` rises, or whose setup phase comes at the
first or second rising edge after it, completes at the fourth rising edge.

Instructions
------------

============  ==========  =====================================================
Bits          Field       Meaning
============  ==========  =====================================================
[7:0]         opcode      0x01 to 0x7F: ALU operation, passed on unchanged in
                          ``alu_ctrl``. 0x80: SEND. Any other value is illegal.
[9:8]         size        0: SIMD8, 1: SIMD16, 2: SIMD32, 3: illegal
[10]          dword       1: 32-bit elements, 0: 16-bit elements
[11]          eot         the thread ends with this instruction
[18:12]       dst.reg     destination register
[23:19]       dst.sub     destination subregister, in bytes
[25:24]       dst.h       destination stride code: 1, 2, 3 for 1, 2, 4
                          elements, 0 illegal
[31:26]                   ignored
[63:32]       src0        source 0 region (below)
[95:64]       src1        source 1 region (below)
[127:96]      desc        SEND: message descriptor. ALU operations: ignored.
============  ==========  =====================================================

A source region occupies 32 bits. Its bits, counted from the region's bit 0:

==========  ==========  =======================================================
Bits        Field       Meaning
==========  ==========  =======================================================
[6:0]       reg         register
[11:7]      sub         subregister, in bytes
[13:12]     h           horizontal stride code: 0, 1, 2, 3 for 0, 1, 2, 4
                        elements
[16:14]     w           width code: 0 to 4 for 1, 2, 4, 8, 16 elements; 5 to 7
                        illegal
[20:17]     v           vertical stride code: 0 to 6 for 0, 1, 2, 4, 8, 16, 32
                        elements; 7 to 15 illegal
[31:21]                 ignored
==========  ==========  =======================================================

For a SEND, ``src0.reg`` is the first payload register, and bits [2:0] of the
src1 field give ``mlen``, the number of payload registers (1 to 4; other values
are illegal). ``dst.reg`` is ``rreg`` and ``dst.sub[2:0]`` is ``rlen`` (0 to
4, other values illegal). A SEND uses only ``opcode``, ``size``, ``eot``,
``src0.reg``, ``mlen``, ``dst.reg``, ``rlen`` and ``desc``. Only its size,
``mlen`` and ``rlen`` codes, its payload and response ranges and ``eot`` with
``rlen`` above 0 can make it illegal, and every other bit, ``dword`` and
``dst.h`` included, is ignored.

Channels and regions
~~~~~~~~~~~~~~~~~~~~

An instruction has ``N`` channels (8, 16 or 32). Element size ``esize`` is 4
bytes for dword and 2 for word. With widths ``W``, vertical strides ``V`` and
horizontal strides ``H`` decoded as above, channel ``c`` reads source bytes
starting at

    ``A(c) = 32*reg + sub + ((c / W) * V + (c % W) * H) * esize``

and writes destination bytes starting at

    ``D(c) = 32*dst.reg + dst.sub + c * Hd * esize``

where ``/`` and ``%`` are integer division and remainder.

The instruction is split into passes. A dword pass has 8 channels, and a word
pass has 16, except that a SIMD8 word instruction is one pass of 8 channels.
Pass ``p`` holds channels ``p*P`` to ``p*P + P - 1``, where ``P`` is the pass's
channel count, so

========  ========  ======
Size      dword     word
========  ========  ======
SIMD8     1 pass    1 pass
SIMD16    2 passes  1 pass
SIMD32    4 passes  2 passes
========  ========  ======

Channel ``c`` of the instruction is channel ``c - p*P`` of its pass, which
sets its place in the packed operands and the result.

An instruction is illegal when any of these holds:

- the opcode or the size code is illegal (for every opcode, SEND too);
- an ALU operation has an illegal stride or width code (``dst.h``, ``w`` or
  ``v``);
- an ALU operation has a ``sub`` or ``dst.sub`` that is not a multiple of
  ``esize``;
- a region of any pass of an ALU operation (the bytes of its ``P`` channels,
  for src0, src1 and dst) reaches past byte 4095, touches more than two
  registers, or touches two registers that are not consecutive;
- a SEND has an illegal ``mlen`` or ``rlen``;
- a SEND's payload or response range reaches past ``r127``;
- a SEND has ``eot`` set and ``rlen`` above 0.

An illegal instruction gives no pass, no write and no beat. Bit ``ILLEGAL`` of
its EU is set in ``ERROR``. Its ``eot`` bit still ends the thread.

Passes execute in order. Every pass reads its sources after every earlier
pass of its thread, also one of the same instruction, has written its
destination, and so sees those writes. For example a SIMD32 dword move from
``r0`` to ``r3`` into ``r1`` to ``r4`` leaves the old ``r0`` in all of ``r1`` to
``r4``. The reference model executes pass by pass in the same way.

Writes
~~~~~~

Byte ``k`` of channel ``i``'s element in the result is written to destination
byte ``D(c) + k`` when bit ``i*esize + k`` of ``alu_result_be`` is set. Other
destination bytes keep their value. Writes of one thread take effect in pass
order, and a return's bytes take effect after every write of a pass that
issued before its SEND.

SEND
~~~~

A SEND is ``mlen`` passes. Each reads one whole payload register and gives
one beat. A thread can have one SEND with a response (``rlen`` above 0)
outstanding. A second such SEND of the thread waits until the first's response
is complete. From the SEND's last payload read until its response is complete,
no later pass of the thread reads or writes a register in the response range.
A SEND's payload may lie in its own response range: it is read before the
response can arrive. A SEND with ``rlen`` 0 has no response and never waits
for one.

Threads
-------

A dispatch starts a thread at ``dispatch_ip``. Its instructions are read at
consecutive addresses, wrapping from 511 to 0, up to and including the first
with ``eot`` set. There are no branches. Instructions of a thread issue in
program order. Instructions of different threads on one EU issue in the order
in which the fetch sequencer queued them, which interleaves threads; the
order between threads is free.

An instruction with ``eot`` set waits until its thread has no SEND response
outstanding. The slot frees one cycle of ``clk`` after its last pass leaves
issue (after the instruction itself, for an illegal one). A dispatch held for
the slot starts its thread one cycle later, two cycles after that last pass
leaves issue, and ``dispatch_ready`` rises at the same edge. That edge comes
before the ALU pipe can take the pass, or the data port the last beat of an
EOT SEND. Writes of the old thread that are still in flight land before any
access of the new thread to the same register.

The fetch sequencer reads two consecutive instructions of one thread in each
fetch and stops fetching that thread once it has read its EOT. Words after
the EOT are never executed.

APB registers
-------------

=======  ========  ======  ==========  ========================================
Address  Name      Access  Reset       Description
=======  ========  ======  ==========  ========================================
0x000    ID        RO      0x53510001  identification
0x004    CTRL      RW      0x0000000F  [3:0] EU n issue enable
0x008    STATUS    RO      none        bit ``8*n + t``: slot t of EU n is busy
0x00C    ERROR     W1C     0x00000000  [3:0] ILLEGAL of EU n,
                                       [7:4] UNMATCHED of EU n
=======  ========  ======  ==========  ========================================

Every other address returns 0 with ``apb_slverr`` high and ignores writes.
Bits of a register that the table does not name read 0.

A cleared bit of ``CTRL`` [n] stops EU n from starting a new instruction,
and the passes of one already begun still issue. An instruction has begun
once the EU's decoder has taken it from the queue. The decoder takes none
later than four cycles of ``clk`` after the write completes. At most two of
the instructions that it has taken still have passes to issue then, the one
in issue and the one decoded behind it.

STATUS follows the slots through a two-stage synchronizer for each bit, which
has no reset, and shows a slot's change within three cycles of ``pclk``.

Each ERROR bit crosses from ``clk`` by a request and acknowledge handshake.
An event enters the crossing three cycles of ``clk`` after its unmatched beat
is taken at the return port (UNMATCHED), or one cycle after its illegal
instruction has issued (ILLEGAL), and ERROR shows it within four cycles of
``pclk`` after that. An event that comes while an earlier event of the same
bit is still crossing waits until that handshake has ended, and events that
wait together are shown together. Such an event shows in ERROR within ten
cycles of ``pclk`` plus ten of ``clk`` after its beat is taken, or ten of
``pclk`` plus eight of ``clk`` after its instruction has issued. Note that a
write that clears the bit of the first of two close events can therefore be
followed by the bit once more. An ERROR bit that is written with 1 in the
same cycle as a new event for it stays set.

Requests that meet
------------------

=================================================  ==============================================================
Case                                               Outcome
=================================================  ==============================================================
ALU result and return to one register, one cycle   Cannot occur for a matched return: a SEND waits until no
                                                   earlier pass of its thread has a write to its response range
                                                   in flight, and no pass writes that range until the response is
                                                   complete. An unmatched beat writes nothing.
Read of a register with a write pending in the     The pass waits in issue until the write has reached the bank
ALU, the merge buffer or a SEND response           or the merge buffer entry has been written back, and then reads
                                                   the new value.
Full write to a register with a merge entry        Merged into the entry, newest bytes over older; the register
                                                   is written once, by the entry.
Fill and fetch of one address                      The fill wins the cycle. A fetch after the fill's write sees the
                                                   new word; one before sees the old. Fill before you dispatch the
                                                   thread that runs the word. A fill taken at the same edge as the
                                                   dispatch of the thread that runs its word counts as before it.
Return for a thread with no SEND outstanding       Dropped; ``ERROR`` UNMATCHED of that EU is set.
Return beyond ``rlen`` beats                       Dropped in the same way once the response is complete.
Dispatch into a busy slot                          Held until the slot frees; ``dispatch_ready`` stays low.
Two EUs' SENDs ready together                      Round robin; the order is free.
Two partial writes to one register                 Merged in pass order into one entry.
Illegal instruction or region                      No pass, ``ERROR`` ILLEGAL set, ``eot`` still honoured.
=================================================  ==============================================================

Resets
------

``rst_n`` alone (with ``presetn`` high)
  From the edge at which ``rst_n`` falls, ``fill_ready``, ``dispatch_ready``
  and ``dp_ret_ready`` are low. At the first rising edge of ``clk`` in reset
  every valid output falls, and so does every ``alu<n>_result_ready``. A
  result offered at that edge is taken, and is dropped with the passes in
  flight. Every thread, queued instruction, pass in flight, merge-buffer
  entry, send beat and outstanding response is dropped, and the ALU pipes and
  the data port discard theirs. Register-file and instruction-buffer contents
  are kept, except that writes still in the merge buffer are lost. The APB
  side keeps running, and ``STATUS`` shows every slot free within three
  cycles of ``pclk`` after that first edge. An error event that has not
  reached ``ERROR`` when ``rst_n`` falls may be lost. After ``rst_n`` rises,
  the readies rise within 6 cycles, and the first transfer on each port is
  taken normally.

``presetn`` alone (with ``rst_n`` high)
  ``apb_ready`` is low from the falling edge, and ``CTRL`` and ``ERROR``
  return to their reset values. ``presetn`` must stay low for at least 4
  cycles of ``pclk``. The core keeps running, but an EU that had been disabled
  is enabled again when ``CTRL`` returns to 0xF. ``STATUS`` shows the busy
  slots from the first access that completes after ``presetn`` rises. An
  access at the release waits as described under APB and then completes
  normally. An error event that has not reached ``ERROR`` when ``presetn``
  falls, or that reaches it before the release of ``presetn`` has passed its
  synchronizer, may be lost.

Test
----

``test_mode`` high selects ``test_clk`` in place of ``clk`` and ``pclk`` for
every register. With ``scan_en`` high as well, the five groups (the four EUs
and the top) shift in turn, one group on each rising edge of ``test_clk``, in
the order EU3, EU2, EU1, EU0, top, so each group shifts at one fifth of the
test clock. The sequence restarts with EU3 after a rising edge of
``test_clk`` with ``scan_en`` or ``test_mode`` low, and the ring that steps it
has no other reset. After power-up, give one ``test_clk`` pulse with
``scan_en`` low before the first load, and give each load or unload a
multiple of five ``test_clk`` cycles. With ``scan_en`` low and ``test_mode``
high, each ``test_clk`` edge is a capture pulse for every group.

Scan channels 0 to 5 run from ``scan_in[c]`` through chain c of EU0, EU1, EU2
and EU3 to ``scan_out[c]``. Channels 6 to 9 are the top's own chains.
