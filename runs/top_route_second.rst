Top to GDS, second pass
=======================

This run took the top to a merged GDS and its timing views with
``make gds-top views-top`` at commit 1813684: the send pair registers and the
reset synchronizer leaves of Top timing, the kit's delay cells for hold
repair, and a hold-repair cap of 20% of the cells. It was built on the
partition's routed views from the same commit (M5 straps every 2.7 um). The
project's own checks then ran with ``make signoff-checks``.

Worst slack (ps, setup / hold):

==========================  ===============  ==============  ===============  ===============
After                       func SS          func FF          shift FF         capture FF
==========================  ===============  ==============  ===============  ===============
clock tree                  -1.8 / -110.5    119.0 / -80.2   716.7 / -128.4   716.7 / -104.4
repair                      -15.3 / 1.8      134.1 / -10.9   732.6 / -62.3    732.6 / -34.1
global route, repaired      -1.0 / 30.8      123.4 / 0.5     709.7 / -23.6    709.7 / -24.6
detailed route (extracted)  -26.3 / 30.0     131.4 / 9.3     747.7 / -4.3     747.7 / -9.6
after the ECO stage         -26.3 / 30.0     131.4 / 10.9    747.6 / 7.0      747.6 / 1.7
==========================  ===============  ==============  ===============  ===============

Global routing left 2,043 tracks over capacity on 1,903 gcell edges, and the
detailed router finished with no violation. The ECO stage added 1,223 hold
cells and left setup as it was (TNS -969.6 ps at func SS). The send path that
missed by 310 ps in the first pass now meets; the worst setup paths end in the
partitions' input pins.

Hold repair spent more than the first pass did: 21,260 hold buffers, 19.1% of
the top's cell area against a target under 10%, where the same flow with a
cap of 10% had stood at 10.7% after global routing with 0.2 ps of hold still
missing (Top timing). The cap went back to 10% after this run (commit
6705306); the cost of input hold, which the 5% derates make on about 600 ps of
clock latency, is what remains to be cut.

Own checks on the final netlists (``make signoff-checks``):

==========================  ========================================================
Check                       Result
==========================  ========================================================
shift simulation            passes: ten channels (6,580 to 6,584 flops through
                            the partitions, 2,360 to 2,361 at the top), 197,520
                            scan_out bits compared with no error and none
                            unknown, 98,760 shift edges and one capture edge,
                            none with two groups and none out of order
cell mix                    partition 5.5% SLVT, hold buffers 4.0% of area;
                            top 11.8% SLVT, hold buffers 19.1% (fails)
shift IR                    partition 0.027% of VDD at 1.25 times shift power
                            (limit 0.75%); top 1.214% (limit 2.25%)
flat timing                 passes in every mode and corner: func SS setup
                            +15.6 ps, hold +11.4 ps at func FF, shift FF and
                            capture FF
==========================  ========================================================

Flat timing reads 42 ps more setup slack than the top's own timing on the
partition's views. The difference between the two has not been traced yet,
so the top's own figure stands as its miss.

Sign-off on this layout ran in part (``--only``), because the whole run's
clock check traces each of the top's 4,143 ports in a session of its own.
Of the groups asked for, these had finished when this was written:

==============  ===============================================================
Check           Result
==============  ===============================================================
structure       passes (18 lockup latches and 26 unread inputs, all listed)
placement       passes
grid            passes
macros          passes
equivalence     5 of 6 items; the partitions' ``scan_in`` pins of ``u_eu1`` to
                ``u_eu3`` (18 inputs) are driven by lockup latches in the final
                netlist and by the previous partition's ``scan_out`` in the
                synthesized one. The configuration can list rewired ports of
                the top only, so this stays open as a fault of the command, and
                the shift simulation covers the chains.
crossings       10 of 11 items; a top chain ends on an APB register
                (``u_apb_registers.rdata_q[31]``, on ``pclk``) whose
                ``scan_out[9]`` the functional constraints time on ``clk``. It
                is now listed as a static crossing in functional mode, which no
                run has confirmed yet.
==============  ===============================================================

Slack, electrical, corners, parasitics, routing and the constraint checks were
still running, and power, IR, DRC, LVS, gate-level simulation and the clock
check were not asked for.
