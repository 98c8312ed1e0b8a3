Runs
====

Each row is one run that decided something, with its record beside this
file. Slack figures are in ps at the slow corner with 5% derates and 35 ps of
setup uncertainty; before the clock tree they are taken with ideal clocks.
Hold is at the fast corner. Overflow is the global router's and DRC the
router's own checker's. Area is standard-cell area in um2, SRAMs aside.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cells
     - Area
   * - first_synthesis
     - eu_partition
     - synthesis
     - not taken
     - not taken
     - not run
     - not run
     - not run
     - 49,738
     - 7,143
   * - first_synthesis
     - splitseq
     - synthesis
     - not taken
     - not taken
     - not run
     - not run
     - not run
     - 21,080
     - not taken
   * - placement (first)
     - eu_partition
     - detailed placement
     - -34.2
     - -5,400
     - not run
     - not run
     - not run
     - 57,007
     - 7,363 (at synthesis)
   * - placement (first)
     - splitseq
     - detailed placement
     - -103.1
     - -816
     - not run
     - not run
     - not run
     - not taken
     - not taken
   * - placement (after fixes)
     - eu_partition
     - detailed placement
     - +72.8
     - 0
     - not run
     - not run
     - not run
     - 59,315
     - not taken
   * - placement (after fixes)
     - splitseq
     - detailed placement
     - +29.3
     - 0
     - not run
     - not run
     - not run
     - not taken
     - 5,857
   * - partition_route
     - eu_partition
     - GDS (trial)
     - +18.9 (sign-off)
     - 0
     - +10.9 (sign-off)
     - 3,145 gcell edges
     - 0
     - 68,587
     - 9,674
   * - top_clock_tree
     - splitseq
     - timing repair (failed)
     - -260.5
     - not taken
     - -272.9
     - not run
     - not run
     - not taken
     - not taken
   * - shift_ir
     - both
     - detailed placement (shift IR drop)
     - not taken
     - not taken
     - not taken
     - not run
     - not run
     - not taken
     - not taken
   * - top_clock_tree_second
     - splitseq
     - global route (hold repair failed)
     - -456.5
     - -187,681
     - -130.8
     - 4,138 gcell edges
     - not run
     - 70,943
     - 8,822
   * - top_timing
     - splitseq
     - global route
     - 0.0
     - 0
     - -0.2
     - 1,947 gcell edges
     - not run
     - 55,823
     - 7,623
   * - partition_route_make
     - eu_partition
     - GDS and views (commit 1813684)
     - +30.8
     - 0
     - +12.3
     - 7,379 tracks, 6,547 gcell edges
     - 0
     - 68,481
     - 9,575
   * - top_route_first
     - splitseq
     - GDS (commit a7d2323)
     - -118.2
     - not taken
     - -33.9
     - 2,351 tracks, 2,228 gcell edges
     - 0
     - 78,892
     - 9,555
   * - top_route_second
     - splitseq
     - GDS and views (commit 1813684)
     - -26.3
     - -969.6
     - +1.7
     - 2,043 tracks, 1,903 gcell edges
     - 0
     - 67,626
     - 8,513
   * - top_route_third
     - splitseq
     - GDS and views (commit 4dd72da)
     - -5.0
     - -5.0
     - -5.8
     - 2,691 tracks, 2,495 gcell edges
     - 0
     - 52,738
     - 7,616
   * - top_route_fourth
     - splitseq
     - GDS and views (commit 56e6201)
     - 0.0
     - 0.0
     - -8.3
     - 1,832 tracks, 1,709 gcell edges
     - 0
     - 54,561
     - 7,750
   * - top_route_fifth
     - splitseq
     - GDS (first partition layout of the pass)
     - -47.9 (sign-off)
     - not taken
     - -4.3 (sign-off)
     - 2,863 gcell edges
     - not read
     - not taken
     - not taken
   * - partition_route_sixth
     - eu_partition
     - GDS and views (commits 2660c88, 0d03f2e)
     - -146.7, then +21.7
     - not taken
     - +16.4, then +13.5
     - 20,191, then 2,566 tracks
     - 0
     - not taken
     - not taken
   * - release_1.0
     - both
     - sign-off (commit c8d9fb1); the top's run unfinished when recorded
     - partition +25.2; top -3.6 (sign-off sessions)
     - not taken
     - partition +13.1; top +5.2 (finished sessions)
     - not taken
     - 0
     - partition 46,572 (synthesis)
     - partition 8,914; top 7,712
   * - top_return_gating
     - splitseq
     - sign-off slack check (branch next-return-gating)
     - 0.0
     - 0
     - +0.4
     - not taken
     - not taken
     - not taken
     - not taken
   * - closing_52ec3ac
     - both
     - sign-off (commit 52ec3ac); the top's run killed for memory in its
       clocks check
     - partition +25.2; top 0.0 (sign-off)
     - 0
     - partition +13.1; top +0.4 (sign-off)
     - not taken
     - 0
     - partition 46,572 (synthesis)
     - not taken
   * - closing_52ec3ac (the fix's checks)
     - splitseq
     - sign-off's electrical, slack and routing checks (commit 80dd5a1)
     - 0.0
     - 0
     - +0.2
     - not taken
     - 0
     - not taken
     - not taken
   * - closing_4f7b430
     - both
     - sign-off (commit 4f7b430): partition SIGNOFF PASS; top SIGNOFF FAIL
       at clocks alone (port skew 61.5 ps against 58.8 ps at func SS)
     - partition +25.2; top 0.0 (sign-off)
     - 0
     - partition +13.1; top +0.2 (sign-off)
     - not taken
     - 0
     - partition 46,572, top 21,588 (synthesis)
     - partition 8,914, top 8,112 (sign-off)
   * - closing_83b7e61
     - both
     - sign-off (commit 83b7e61, ``--record``): partition SIGNOFF FAIL at
       design alone (17 bench runs, at most 12); top's run, started by hand,
       fails design and slack (hold at ``u_eu0/alu_issue_ready``) by its
       corners check, clocks not yet run
     - partition +59.6; top setup items met (sign-off)
     - 0
     - partition +13.9; top -13.9 at capture FF (sign-off)
     - not taken
     - 0
     - partition 46,968, top 29,570 (synthesis)
     - partition 8,943 (sign-off); top 10,255 (final netlist)
   * - closing_83b7e61 (hold trials)
     - splitseq
     - flow from the top's recovery (hold fix with LVT and SLVT delay cells,
       7238c16); whole rebuilds with the partition's ALU inputs at -20 ps,
       and with only its two handshake inputs at -20 ps, neither kept
     - 0.0; -8.3; 0.0 (flow)
     - not taken
     - +0.18; not run; -9.64 (flat timing at capture FF)
     - not taken
     - not taken
     - not taken
     - not taken
   * - closing_9d0d808
     - both
     - sign-off (files of commit 9d0d808, stages built in one empty build
       folder; runs started by hand): partition SIGNOFF PASS with the
       record compared; top's run (``--record``) fails slack at func SS
       setup, and had not ended when recorded
     - partition +77.4; top -11.3 (sign-off)
     - top -257.6 (sign-off, 48 endpoints)
     - partition +13.7; top +4.3 at capture FF (sign-off)
     - not taken
     - 0
     - partition 46,968 (synthesis)
     - partition 8,931 (sign-off); top 10,274 (final netlist)
   * - closing_9d0d808 (trials)
     - splitseq
     - the top's ECO with more setup room kept, and a whole rebuild from the
       tree with the register trees in LVT; none kept
     - 0.0 (flow, each); LVT trees -32.4 (flat timing)
     - not taken
     - -8.39; +4.02; +9.01 (flow, capture FF)
     - not taken
     - not taken
     - not taken
     - not taken
   * - closing_a8b4453
     - both
     - sign-off (routed stages read the constraints after the parasitics,
       one corner at a time; layout built at 8bc0469 in a build folder that
       held 9d0d808's stages; runs started by hand): partition SIGNOFF PASS
       with the record compared; top's run (``--record``) meets every slack
       and port-skew item, passes 27 checks, and ends SIGNOFF FAIL at slack
       and clocks only for two pending rows that covered nothing
     - partition +75.1; top 0.0 (sign-off, the lockup latches' borrowing)
     - not taken
     - partition +13.7; top +5.0 at capture FF (sign-off)
     - not taken
     - 0
     - partition 46,968 (synthesis)
     - partition 8,931.9 (sign-off); top 10,053.8 (final netlist)
   * - closing_1c750a2
     - both
     - sign-off of a8b4453's layout with the record compared (runs started
       by hand): partition SIGNOFF PASS, 24 of 24 figures within the record;
       the top's run passed 22 checks and had no verdict when recorded
     - partition +75.1; top: slack check 72 of 72 items
     - not taken
     - partition +13.7
     - not taken
     - 0
     - partition 46,968 (synthesis)
     - partition 8,931.9 (sign-off)
   * - closing_bbc37c7
     - both
     - sign-off with the record compared, on the layout rebuilt from
       bbc37c7 in an empty build folder (runs started by hand): SIGNOFF PASS
       at both levels, partition 24 of 24 and top 25 of 25 figures within
       the record
     - partition +75.1; top 0.0 (sign-off, the lockup latches' borrowing)
     - not taken
     - partition +13.7; top +5.0 at capture FF (sign-off)
     - not taken
     - 0
     - partition 46,968; top 29,857 (synthesis)
     - partition 8,931.9; top 10,053.8 (sign-off)
   * - closing_97b96ee
     - both
     - both levels laid out again for the return-entry repair, from
       b5744af (the netlist of 97b96ee), and judged with the record
       compared (runs started by hand): partition SIGNOFF PASS, 24 of 24
       figures within the record; top sign-off fails slack (func SS setup -0.42 ps) and electrical (no buffer on ``dp_send_ready``); own checks miss the top's
       hold-buffer share (11.52%) and flat func SS setup (-1.21 ps)
     - partition +46.4; top -0.4 (sign-off)
     - not taken
     - partition +14.7; top not taken
     - not taken
     - 0
     - partition 46,426; top not taken (synthesis)
     - partition 9,062.8; top not taken (sign-off)
