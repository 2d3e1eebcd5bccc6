Runs
====

Each run of the flow is made with ``make place NUM_CORES=8`` from the
repository root, and read with ``make report-place`` (timing at the slow and
fast corners with the functional SDC, a global route for congestion, and a
picture), ``make check-floorplan`` and the early and placed sign-off checks.
Timing at placement uses ideal clocks, so hold figures before the clock tree
show the margin that hold repair must add, not a result. ``make cts`` and
``make report-cts`` do the same after the clock tree, with propagated
clocks, and ``make report-clock`` gives the tree's latencies by clock gate
and its hold and delay cells. ``make grt`` and ``make report-grt`` stop at
global routing, where a change is judged before detailed routing.
``make route`` ends at the routed and filled database. ``make eco`` then
extracts it, moves register clock pins over 55 ps of slew at SS to a nearer
leaf, brings registers on port paths within 35 ps of their clock's mean
arrival, repairs slew, capacitance and hold (and setup where negative) on
the extracted parasitics, legalizes only the new and resized cells and
reroutes their nets. ``make report-route`` (timing on extracted parasitics read
at each corner, overflow, the router's markers and a picture) reads the
result, and ``make final`` writes the final database and the GDS from it. The records beside
this file give the cause and fix of each run that decided something.

Synthesis is flat at 1.0 ns with an empty adder map, ``-noabc`` and LVT, RVT
and SLVT cells (LVT first), for LANES = 6 unless stated. Slack is in ps.
Area is the cell area in um2 without the macros (10,885 um2), after
the last stage reached, or after synthesis for a run that stopped there.
Cells are the placed instances with taps and macros, or the synthesized
cells where so marked.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
     - Cells
   * - 001 flow bring-up
     - placement (development netlist)
     - n/a
     - n/a
     - n/a
     - 0
     - not run
     - 2,726
     - 21,800
   * - 002 first placement
     - placement
     - -86.5
     - -350.8
     - -289.4
     - 0
     - not run
     - 13,489
     - 113,060
   * - 003 test enable repair
     - placement
     - -86.0
     - -351.3
     - -289.4
     - 0
     - not run
     - 13,490
     - 113,064
   * - 004 lanes
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - n/a
     - 101,907 / 120,222 synthesized (LANES 4 / 8)
   * - 005 floorplan check, bad input
     - check on run 003
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 006 mapping, empty adder map
     - synthesis
     - +103.5
     - 0
     - n/a
     - n/a
     - not run
     - 14,156
     - 115,161 synthesized
   * - 006 mapping, platform adders
     - synthesis
     - -201.0
     - -19,431
     - n/a
     - n/a
     - not run
     - 13,985
     - 113,846 synthesized
   * - 007 CI from a clean build
     - placement
     - -41.7
     - -251.4
     - -286.0
     - 0
     - not run
     - 13,967
     - 116,876
   * - 008 first clock tree
     - clock tree
     - -7.7
     - -12.1
     - -76.2
     - 0
     - not run
     - 15,139
     - 124,061
   * - 009 after the pixel-port fix
     - placement (CI run of ``9f333b0``)
     - +39.7
     - 0
     - -288.7
     - 0
     - not run
     - 13,968
     - 116,671
   * - 010 CI with scan in the flow
     - placement
     - +33.4
     - 0
     - -276.6
     - 0
     - not run
     - 15,734
     - 118,477
   * - 011 CI of ``5b98e3f``, chains stitched twice
     - placement
     - +37.1
     - 0
     - -276.6
     - 0
     - not run
     - n/a
     - 118,477
   * - 012 clock tree with scan
     - clock tree
     - +5.8
     - 0
     - -230.5
     - 0
     - not run
     - n/a
     - 137,003
   * - 013a designed clock tree
     - clock tree
     - -40.3
     - -89.6
     - +8.9
     - 0
     - not run
     - n/a
     - 132,018
   * - 013b ring hold cells at the path ends
     - clock tree
     - -0.9
     - -2.9
     - +8.9
     - 0
     - not run
     - 17,698
     - 132,653
   * - 014 side-stream netlist, ``383c544``
     - global route
     - +9.8
     - 0
     - +10.0
     - 0
     - not run
     - 18,468
     - 136,721
   * - 015 global route of 013b
     - global route (detailed route stopped at 20%)
     - -0.7
     - -0.9
     - +9.5
     - 0
     - not run
     - 17,775
     - 133,408
   * - 016 detailed route of 014
     - detailed route
     - +14.9
     - 0
     - -1.7
     - 0
     - 0 router markers; deck not finished
     - n/a
     - 136,721 and fillers
   * - 017 rebuild of 016, first ECO
     - detailed route; ECO route stopped
     - +14.9
     - 0
     - -1.7 routed; +5.1 in the ECO before its route
     - 0
     - 0 router markers; ECO route 319 after one iteration
     - n/a
     - 136,721 and fillers
   * - 019 ECO with neighbours' nets
     - ECO route stopped after one iteration
     - +14.9
     - 0
     - -1.7 routed; +5.1 in the ECO before its route
     - 0
     - 2,366 router markers after one iteration
     - n/a
     - 136,754 and fillers
   * - 020 full sign-off of 017
     - final database and GDS of 017, no ECO
     - +14.9
     - 0
     - -2.1 (sign-off, FF)
     - 0
     - 0 (111 of 551 windows)
     - 18,221
     - 128,244 cells, 294,008 with taps and fillers
   * - 021 rebuild at ``5f309e9``
     - final database without the ECO; the ECO's route was stopped by the out-of-memory killer
     - -5.4 (extracted)
     - -9.9
     - +0.7 (extracted, FF)
     - 0
     - 0 router markers
     - n/a
     - 126,109 synthesized
   * - 022 map SRAM channels
     - measurement on 021's placed, clock-tree and global-route databases
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - n/a
   * - 023 ECO route of the changed nets
     - test edits of 40 and 150 cells on 017's routed database, routed in a session of their own
     - n/a
     - n/a
     - n/a
     - 0
     - 0 router markers
     - n/a
     - n/a
   * - 024 full sign-off of 021
     - final database and GDS of 021, no ECO
     - -5.4
     - -9.9
     - +0.7 (sign-off, FF)
     - 0
     - 0 (111 of 551 windows)
     - 19,340
     - 141,438 placed cells with taps
   * - 026 A clean-checkout rebuild, 461 clock buffers moved after the clock stage's repair
     - global route, stopped in its hold repair
     - +0.6 (global route)
     - 0.0
     - n/a
     - 0
     - n/a
     - n/a
     - n/a
   * - 026 B 245 clock buffers moved before repair, kept off shared rails
     - global route, stopped in its setup repair
     - -59.2 when stopped
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - n/a
   * - 026 C no clock buffer moved (run 021's flow)
     - global route
     - +0.2
     - 0.0
     - +20.0 (flow, fast)
     - 0
     - n/a
     - n/a
     - n/a
   * - 026 D 239 clock buffers moved out of macro row ends before repair
     - detailed route and fill (ECO started); slack at global route
     - +0.8
     - 0.0
     - +20.0 (flow, fast)
     - 0
     - 0 router markers
     - n/a
     - 141,547
   * - 027 run 026 D through the ECO stage, the final stage and the whole sign-off
     - sign-off, ``SIGNOFF PASS``
     - +2.9 (SS, sign-off)
     - 0.0
     - +10.3 (FF, sign-off)
     - 0
     - pass, 0 router markers
     - 19,351
     - 141,547
   * - 028 revision 1: the zero-tree ECO on run 027's routed database, then its whole sign-off
     - sign-off, ``SIGNOFF PASS`` after the fix of one short (review R40)
     - +2.9 (SS, sign-off)
     - 0.0
     - +10.3 (FF, sign-off)
     - 0
     - pass, 0 router markers
     - 19,357
     - 141,609
   * - 029 release run: ``make signoff`` of both revisions and their views from a clean checkout of ``3b9ddd2``
     - sign-off of both revisions under the release bars, ``SIGNOFF PASS``; every database byte for byte that of runs 027 and 028
     - +2.9 (SS, sign-off)
     - 0.0
     - +10.3 (FF, sign-off)
     - 0
     - pass, 0 router markers
     - 19,351 (revision 1: 19,357)
     - 141,547 (revision 1: 141,609)
   * - 030 detailed route at 8 threads, for its memory (review R23)
     - detailed route, stopped at 20% of its first pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 031 release 1.0 rebuilt to its final database from ``a2551ff``, and its power record
     - final database; power 73.55 mW of Liberty power on the workload (``make power-report``)
     - +2.9 (SS, ECO stage)
     - 0.0
     - +10.3 (FF, ECO stage)
     - 0
     - 0 router markers
     - 19,351
     - 141,547
   * - 032 gated trial of release 1.1 (register and SRAM clock gates)
     - global route; 38.11 mW of Liberty power, estimated
     - +0.2
     - 0.0
     - +20.0
     - 0
     - not run
     - 18,402 with taps
     - 132,897
   * - 033 run 032's clock stage with ``-balance_levels``
     - clock tree, the same tree as run 032
     - +0.1
     - 0.0
     - +20.0
     - n/a
     - not run
     - n/a
     - n/a
   * - 034 gated netlist of run 032 to detailed route, in the project's build folder
     - ECO stage on a copy, in two rounds (commit ``6069ef3``); final stage and sign-off not run
     - +10.1 (SS, ECO stage)
     - 0.0
     - +5.4 (FF, ECO stage)
     - 0
     - 0 router violations
     - n/a
     - n/a
   * - 035 clock stage with the balance step, on run 032's placed database
     - global route's repair (the trial's last incremental route was stopped; run 036 repeats the stage to the figure)
     - +0.5
     - 0.0
     - +16.5
     - n/a
     - not run
     - n/a
     - 131,385
   * - 036 run 034's netlist from the clock stage with the balance step; run 034's repaired copy through sign-off beside it
     - detailed route, stopped in its second optimization iteration; run 034's sign-off stopped after LVS; both lost with the machine
     - +0.5 (global route)
     - 0.0
     - +16.5 (global route)
     - 0
     - not finished
     - n/a
     - n/a
   * - 037 gated design, both revisions from an empty build folder in a clean clone of ``922cf45``, with their sign-off (``--record``)
     - sign-off, ``SIGNOFF FAIL``: base 26 passed, clocks failed (port skew, clock slew at TT); revision 1 also setup; power 63.99 and 64.35 mW
     - +3.9 (SS, sign-off; revision 1: -81.2)
     - 0.0 (revision 1: -309.7)
     - +5.1 (FF, sign-off)
     - 0
     - pass, 0 router markers
     - 18,013 (revision 1: 18,020)
     - 123,238 (revision 1: 123,321)

   * - 039 mended register ring and pixel port, base revision from placement, stopped at global route; a trial of the clock stage's ring hold chains along rays on its placement
     - global route: stopped with two gcells over capacity; the trial passed it with no overflow
     - +0.2 (clock stage); trial +0.19 (global route)
     - 0.0
     - +20.0 (clock stage); trial +13.6 (global route)
     - 2 gcells; trial 0
     - not run
     - n/a
     - 99,890 synthesized
   * - 040 mended base from run 039's trial database: detailed route, stopped in the ECO stage's second route round
     - detailed route: 0 violations after 3 h 44 min, 676,280 um; ECO round 1 stopped with 104 router markers
     - -146.7 (SS, extracted routed database, before the ECO); +1.4 on the ECO's estimates after its repair
     - -772.5 before the ECO
     - +7.1 (FF, before the ECO)
     - 0 (global route)
     - not run
     - n/a
     - 99,890 synthesized
   * - 041 release 1.1 RTL (toggle clearing) with scan-input hold cells and 30 ps setup margin, from an empty stage set; the ECO stage's port-register step; revision 1's ECO sizing ahead of its endpoints
     - sign-off of both revisions: ``SIGNOFF PASS`` (base 28 passed, revision 1 29 passed, setup +8.0 and hold +7.3 there), after a first base run that failed on a crossing entry's gate name and two stale pending rows
     - +7.8 (SS, sign-off)
     - 0
     - +7.4 (sign-off)
     - 0 (global route)
     - pass
     - 18,355
     - 99,905 synthesized

DRC is not run before routing. The hold figures are dominated by the
ring domain, whose 300 ps uncertainty every hold path must cover; before
the clock tree the worst ``core_clk`` hold path misses by 15 to 19 ps at an
SRAM input. From run 013 on, the clock stage repairs hold to the flow's 10 ps
margin, and the figures are the fast corner's after that repair.
