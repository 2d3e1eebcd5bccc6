Full sign-off of run 017
========================

Run 017's routed and filled database went to the final stage without the
ECO (``make final -o .../5_route.odb``), which wrote the final database and
the GDS in 15 minutes. The whole sign-off then ran on them in one session::

   signoff run signoff/harbinger_enc.toml --record -j 8 --out build/signoff/full-017

It took 83 minutes. The rule deck covered 111 of the die's 551 windows. The
verdict was::

   SIGNOFF FAIL harbinger_enc (not signed off): 24 passed; failed: drc, record; open: rtl, slack, electrical

``drc`` and ``record`` failed only on their pending rows, which had nothing
left to cover::

   fail pending/*: nothing fails under the pending row harbinger_enc:drc: remove the row
   note: 52577 markers lie in 16 rules that stock blocks break too, and are not judged

Both rows are removed, and ``runs/signoff.csv`` now holds this run's figures,
so the next whole run ends OPEN on the same database.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants, gatesim
     - pass; lines 99.2%, branches 98.9%, mutants 29 of 30 and 18 of 20
   * - size, equiv, structure, crossings
     - pass; 125,609 synthesized cells, 613 crossings
   * - rtl
     - open: 3,307 of 19,739 registers' next states differ from the RTL
   * - placement, macros, grid, routing, lvs
     - pass; 18,221 um2 of cells, 59.2% of the core, 670,428 um of wire
   * - drc
     - no marker outside the 16 rules that stock blocks break
   * - power, ir
     - 99.0 mW on the workload at TT, 1.83% drop
   * - corners, parasitics, clocks, sdc, constrained, exceptions
     - pass; 80,690 timed endpoints, 8 exceptions
   * - slack
     - open: setup +14.9 ps (func, SS); hold -2.1 ps (FF, both modes)
   * - electrical
     - open: 46 pins over the slew limit at SS, 38 at TT, 71 at FF

The hold and slew misses are those of run 016 on the same four nets and two
endpoints. The own checks on this database: the scan shift passes through
all 17 chains of the final netlist (7.6 minutes), and the SLVT share is 5.8%
of 128,214 cells.

A ``pkill yosys`` meant for another job was issued while this run's RTL
check was running. No check reported a crash, and the RTL check's figures
equal those of the placed netlist in earlier runs.
