Top trial: the return port's payload register behind a clock gate
=================================================================

This trial is not part of release 1.0. It ran beside the release run, on
branch ``next-return-gating`` (commit 96f46ed, on the release commit c8d9fb1), to find
the cause of the top's capture FF hold misses at the return port's pin
registers, and to try one fix for it.

Cause
-----

The release layout's own final timing (``make gds-top`` at commit c8d9fb1)
met func SS setup (0.00 ps, the repair's margin) and missed capture FF hold
by 7.8 ps at the return port's ``ret_data`` and ``ret_be`` registers. The
timing ECO found 23 such endpoints with no setup room for a delay cell. The
paths, read with the flow's scenes on the final database and parasitics:

==========================  ==================  =================  ==========
``ret_be[12]``              reference register  pin register       slack
==========================  ==================  =================  ==========
func SS setup               574.8 ps (late)     500.2 ps (early)   +28.1 ps
func FF hold                296.3 ps (early)    360.2 ps (late)    +17.3 ps
capture FF hold             416.1 ps (early)    498.0 ps (late)    -0.6 ps
==========================  ==================  =================  ==========

The path already held three delay cells (HB3, HB3, HB2): 215 ps at SS for
72 ps at FF. The port budgets count from the register nearest the mean clock
arrival. Most of the top's registers are wide registers behind clock gates,
and at FF the reference register was one of them
(``u_send_buffer2...group_loop[0].bits_q[0]``, behind an ``ICGx1``). The
return port's pin registers hung on plain leaves of the same tree. Their
arrival was about 21 ps before the reference's at SS and about 31 ps after
it at FF (nominal, without derates): the gate's delay grows more from FF to
SS than a leaf buffer's, so no place on the tree keeps a plain register with
the mean at both corners. In capture the common path from ``test_clk``
through the hub is about 150 ps longer than ``clk``'s, and without
reconvergence credit for a port's reference its derates take another 18 ps
or so of hold.

Trial
-----

The payload part of the return pin register (``dp_ret_thread``,
``dp_ret_reg``, ``dp_ret_be``, ``dp_ret_data``, 298 bits) becomes a clock-
gated register enabled by ``dp_ret_valid``; ``pin_valid_q``, ``pin_ready_q``
and ``pin_eu_q`` stay plain. Only a valid beat is decoded, so the ports
behave as before; the bench's design and bench checks passed (17 of 17).

The change, as ``git diff c8d9fb1 next-return-gating -- rtl/`` gives it, in
case the branch is not kept::

    diff --git a/rtl/top/return_port.sv b/rtl/top/return_port.sv
    index fafb1fe..672a2de 100644
    --- a/rtl/top/return_port.sv
    +++ b/rtl/top/return_port.sv
    @@ -3,6 +3,7 @@
     module return_port (
       input  logic         clk,
       input  logic         rst_n,
    +  input  logic         scan_en,
       input  logic [3:0]   partition_rst_n,
     
       input  logic         dp_ret_valid,
    @@ -50,16 +51,23 @@ module return_port (
       // No logic stands between a pin and its register, so that hold buffers can
       // go there. The ready that the port showed is sampled at the same edge, and
       // the beat is accepted and decoded behind these registers.
    +  // The beat's payload register is clock gated by dp_ret_valid, like the other wide registers, so
    +  // that its clock passes a gate as the clocks of most registers do and its skew to them holds at
    +  // every corner. It holds its last beat while no beat is offered; only a valid beat is decoded.
       always_ff @(posedge clk) begin
         pin_valid_q <= dp_ret_valid;
         pin_ready_q <= dp_ret_ready;
         pin_eu_q    <= dp_ret_eu;
    -    ret_thread  <= dp_ret_thread;
    -    ret_reg     <= dp_ret_reg;
    -    ret_be      <= dp_ret_be;
    -    ret_data    <= dp_ret_data;
       end
     
    +  gated_register #(.WIDTH(298)) u_payload (
    +    .clk      (clk),
    +    .scan_en  (scan_en),
    +    .enable   (dp_ret_valid),
    +    .data_in  ({dp_ret_thread, dp_ret_reg, dp_ret_be, dp_ret_data}),
    +    .data_out ({ret_thread, ret_reg, ret_be, ret_data})
    +  );
    +
       // Decode the accepted beat for its EU
       assign taken = pin_valid_q & pin_ready_q;
       assign full  = &ret_be;
    diff --git a/rtl/top/splitseq.sv b/rtl/top/splitseq.sv
    index 331c81a..b7c8815 100644
    --- a/rtl/top/splitseq.sv
    +++ b/rtl/top/splitseq.sv
    @@ -450,6 +450,7 @@ module splitseq (
       return_port u_return_port (
         .clk             (core_clock),
         .rst_n           (rst_n),
    +    .scan_en         (scan_en),
         .partition_rst_n (eu_reset_n),
         .dp_ret_valid    (dp_ret_valid),
         .dp_ret_ready    (dp_ret_ready),

The top's flow on the release's partition views:

========================  =================  =================
Figure (flow, final)      release layout     trial
========================  =================  =================
func SS setup             0.00 ps            0.00 ps
capture FF hold           -7.79 ps           +2.29 ps
func FF hold              +9.85 ps           +10.08 ps
shift FF hold             +9.85 ps           +10.08 ps
hold buffers, area        7.5%               7.6%
SLVT cells                16.2%              20.2%
ECO endpoints left under  23                 71
5 ps (no setup room)
========================  =================  =================

Sign-off's slack check on the trial (``signoff run signoff/splitseq.toml
--only slack -j 2``, beside the release run) met every timing item: 72 of 73
items passed, and the one left is the pending row ``splitseq:slack`` itself,
which fails because nothing under it fails. Worst slack of each scene (ps):

=========  ===============  ===============  ===============
Mode       SS setup / hold  TT setup / hold  FF setup / hold
=========  ===============  ===============  ===============
func       0.0 / +30.0      +107.5 / +17.0   +181.1 / +5.7
shift      +463.9 / +30.0   +681.5 / +16.9   +804.4 / +4.8
capture    +463.9 / +17.6   +681.5 / +11.8   +804.4 / +0.4
=========  ===============  ===============  ===============

The release layout's sign-off, for comparison, missed func SS setup by 3.6 ps
at 23 of the return port's pin registers (Runs, Release 1.0). The func SS
setup of 0.0 ps is ``lockup_u_eu0_0/D``, a lockup latch that borrows up to
its slack, and the capture FF hold of +0.4 ps is
``u_return_port.u_payload.group_loop[3].bits_q[8]``: the trial leaves little
margin there.

Flat timing across the hierarchy on the trial's final netlists and
parasitics (``scripts/flat_timing.tcl``, one mode and corner a session, the
release's partition), run before the trial was merged. Worst slack (ps):

==============  =======  ======  ===============  ==============
Scene           setup    hold    boundary setup   boundary hold
==============  =======  ======  ===============  ==============
func SS         0.00     +30.52  0.00             +65.28
func FF         +181.26  +10.08  +190.98          +16.90
capture SS      +451.38  +25.49  +1,360.65        +25.49
capture FF      +800.11  +4.81   +1,607.28        +12.20
shift SS        +451.38  +9.83   +1,360.65        +9.83
shift FF        +800.11  +10.07  +1,607.28        +12.69
==============  =======  ======  ===============  ==============

Every scene passes; the release layout missed func SS setup by 8.1 ps
there. The trial's clocks and ir checks were started beside the closing
run; its other checks were not run on the trial itself.
