Rebuild on a new machine, and the ECO stage
===========================================

The build folder of runs 014 to 016 did not survive a change of machine, so
commit ``2d08b00`` (the RTL of ``383c544``) was rebuilt from the committed
files with ``make final NUM_CORES=8``, from synthesis on. Every stage
repeated its run exactly: synthesis gave the same 125,620 cells, and the
figures below equal those of runs 014 and 016.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
     - Worst setup (SS)
     - Worst hold (FF)
   * - Synthesis
     - 5.4 min
     - 0.7 GB
     - n/a
     - n/a
   * - Floorplan and grid
     - 2.6 min
     - 1.4 GB
     - n/a
     - n/a
   * - Placement
     - 24.1 min (17.9 in global placement)
     - 2.5 GB
     - +26.3 ps
     - -286.7 ps (ideal clocks)
   * - Clock tree
     - 6.7 min
     - 2.6 GB
     - -82.2 ps
     - +9.4 ps
   * - Global route with repair
     - 28.4 min
     - 4.0 GB
     - +9.8 ps
     - +10.0 ps
   * - Detailed route
     - 2 h 36 min (17 in pin access)
     - 40.3 GB
     - +14.9 ps
     - -1.7 ps

The clock tree's worst path is again the response word of ``u_regs`` into
``u_ring_node.packet[1]`` under its 1 ns crossing bound, and the repair at
global route again takes one buffer out of it (run 014). Detailed routing
used 4.2 GB until its first iteration, which took it to 37 GB, and peaked at
40.3 GB in the second. Its marker counts were those of run 016 (37,624,
4,246, 2,964 and so on to none), 20 minutes sooner than there.

ECO stage, first run
--------------------

``make final -o .../5_3_fillcell.odb`` then ran the new ECO stage on the
routed and filled database. Its own extraction, read at both corners, gave
the figures of run 016::

   eco before, slow: setup 14.9 ps, tns 0.0 ps, hold 11.4 ps, tns 0.0 ps, 46 slew and 0 capacitance violators
   eco before, fast: setup 238.6 ps, tns 0.0 ps, hold -1.7 ps, tns -2.3 ps, 71 slew and 0 capacitance violators

Hold repair inserted 19 buffers, and took the worst hold at FF from -1.7 to
+5.1 ps on the extracted parasitics with estimates for the changed nets
(``u_core_reset_sync.stage1`` first). ``repair_design`` found 5 slew
violations on its placement estimates, against the extraction's 46 and 71,
so the slew misses would have stayed.

The extraction's violators lie on four nets. Three are high-fanout nets that
placement's repair buffered (``net11293``, 118 loads from a BUFx24;
``net12243``, 110, and ``net11295``, 98, each from a BUFx10), and the fourth
is one scan flop (SDFHx1) driving four loads across 30 x 40 um. At the worst
sink of ``net11293`` the slew is 0.364 ns extracted, 0.180 ns on placement
estimates and 0.307 ns on global-route estimates, and repair on global-route
parasitics stops at once on the routed database::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place8671/Y' and net 'net8646' at grid (119985, 64695): found route to 1 pins, expected 19

The stage now takes the violating nets from the extraction and buffers them
itself, one BUFx4 for every 32 loads at their centroid, or one beside a lone
driver. Run on this database up to the insertion, it found the four nets and
placed 13 buffers. That change has not been taken through routing.

The first run's detailed route was stopped, unfinished, to land the work.
It repeats pin access over the whole design (16 minutes) and then routes
every region in each iteration: the first took 34 minutes and left 319
markers around the 48 rerouted nets, and the second had run 15 minutes when
it was stopped. It held 42.9 GB, all of the machine's memory beside the
system, so nothing else of size could run with it. An ECO round at this size
so costs over an hour, and the next step is a route that works only on the
regions of the changed nets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed (runs 016 and 017)
     - ECO, before its detailed route
   * - Worst hold (FF), TNS
     - -1.7 ps, -2.3 ps
     - +5.1 ps, 0 (changed nets estimated)
   * - Slew violators (SS, FF)
     - 46, 71
     - not read; 4 nets found for the new buffering
   * - Cells added
     - n/a
     - 24 (5 slew, 19 hold), 48 nets to reroute
   * - Router markers
     - 0
     - 319 after the first iteration; stopped

The sign-off's gate-level simulation then ran on the routed netlist before
the ECO (``signoff run ... --only gatesim -D stage=5_route``, 12 minutes).
Every run of the testbench passed on the synthesized and the routed netlist,
each from three random starts and from all ones (24 items). The other
checks were not run on this database, since it repeats run 016's, and DRC
was not run.
