Global route and the routing stages
===================================

``make grt`` took the clock tree of run 013b through global routing on 8
threads, with ``flow/route.mk`` and ``flow/global_route.tcl``. The routing
stages read ``flow/route.mk``, which includes ``flow/config.mk``, so that
adding them did not change the stamps of synthesis and placement.

Pin access, which the stage runs before global routing, took 14.3 minutes of
the stage's 29. The layer capacities were cut most on M2 and M3, where pin
access crowds the tracks (0.50 and 0.40, then 0.25 on M4 and 0.15 above), and
clocks were kept on M4 to M7. Demand moved up from M2 and M3 as intended and
nothing overflowed:

.. list-table::
   :header-rows: 1

   * - Layer
     - Usage after the tree, stock 0.25 (``make report-cts``)
     - Usage in the stage, own adjustments
   * - M2
     - 36.3%
     - 42.7%
   * - M3
     - 29.1%
     - 34.8%
   * - M4
     - 16.4%
     - 22.3%
   * - M5
     - 7.0%
     - 8.4%
   * - M6
     - 14.5%
     - 14.2%
   * - M7
     - 0.7%
     - 0.5%
   * - Total, overflow
     - 18.2%, 0
     - 18.8%, 0

The stage sets ``DONT_USE_CELLS`` again before its own repair, which would
bar the HB delay cells. ``flow/global_route.tcl`` narrows the list to the 234
cells that it names apart from those. Repair on global-route parasitics fixed
8 setup endpoints (+0.1 ps) and brought 666 endpoints up to the 10 ps hold
margin in 8.5 minutes. No antenna rule is broken (ASAP7's technology LEF has
none). ``make report-grt`` then read, on the functional SDC::

   slow: setup -0.7 ps, tns -0.9 ps, hold 22.3 ps, tns 0.0 ps
   fast: setup 249.6 ps, tns 0.0 ps, hold 9.5 ps, tns 0.0 ps

The one failing path is a core-to-ring crossing under the 1 ns max delay,
``u_regs.response[32]`` to ``u_ring_node.packet[0]/D`` (967.8 ps against
967.1 ps). Its last stages carry hold cells that ``repair_timing`` added for
the ring's own path into the same pin, which the ring pass of
``flow/clock.tcl`` did not cover: it places cells for the worst path into each
failing pin once, and ``packet[0]`` and ``packet[1]`` have a second ring path
through another input of the same gate.

A second version of that pass, which walked back again from each pin until
its hold was met, was tried on a copy of the placed database (4 threads, not
committed). It placed 1,753 cells before 264 pins and made the crossings
worse, ``packet[1]`` at -111.4 ps and ``packet[0]`` at -31.0 ps, because the
second walk found pins on the shared logic with setup slack left for the
count it wanted. The committed pass stays, and the two pins are left to the
repair at global routing, which met setup in run 014 (+9.8 ps).

Detailed routing
----------------

``make route`` started at 06:57 and was stopped from outside (``Terminated``)
after 23 minutes, at 20% of the first iteration, while the routed database of
commit ``383c544`` took the machine. By then it had used 22.8 GB::

   Completing 10% with 0 violations.
   elapsed time = 00:02:48, memory = 12547.48 (MB).
   Completing 20% with 0 violations.
   elapsed time = 00:06:07, memory = 22768.62 (MB).

The detailed route of ``383c544``, made with the same scripts on 8 threads,
shows what the stage costs at this size. Most of the memory lies in the
threads' own heaps (21.6 GB of 27.7 GB in 508 anonymous mappings, read from
``/proc``). Only one such route fits on the machine at a time:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Violations after it
     - Memory, peak
   * - Pin access
     - 16.0 min
     -
     - 2.1 GB
   * - Iteration 0
     - 49.9 min
     - 37,624
     - 38.5 GB
   * - Iteration 1
     - 57.7 min
     - 4,246
     - 40.2 GB
   * - Iteration 2
     - 31.0 min
     - 2,964
     - 40.2 GB

At 10:08 it was in iteration 3, 2 h 41 min after it started, so this record
has no routed database, extraction or GDS of either netlist.

Final stage
-----------

The final stage and the GDS were run once on a copy of this global route
with ``SKIP_DETAILED_ROUTE = 1``, to check the targets before a routed
database exists. Fill (153,239 filler and decap cells), the final report and
the GDS merge ran clean in 6.2 minutes (the SRAMs are empty cells, allowed by
``GDS_ALLOW_EMPTY``). Without detailed routing the final report skips
extraction and its drop analysis, so the analysis was run in a session of its
own on the final database, after ``flow/final.tcl``. It no longer stops at
PSM-0021, and reads at SS with the flow's default activity and feed::

   Worstcase IR drop: 1.80e-02 V
   Percentage drop  : 2.86 %

That is above the specification's 2% a rail. Sign-off's own ``ir`` check,
with its workload and feed points, was not run.

What was not run: detailed routing to the end, extraction, ``make
report-route``, ``make final`` on a routed database and sign-off.
