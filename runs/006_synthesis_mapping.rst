Synthesis mapping at 1.0 ns
===========================

The flow synthesizes with an empty adder map and ``SYNTH_ARGS = -noabc``,
so that ABC maps the whole design with the Liberty cells instead of the
platform's full and half adders. Both settings were run on one copy of the
RTL (LANES = 6), and the synthesized netlists were timed at the slow corner
with the functional SDC and no wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - Empty adder map, ``-noabc``
     - Platform adder map, no arguments
   * - Worst setup slack
     - +103.5 ps
     - -201.0 ps
   * - Setup TNS
     - 0
     - -19,431 ps
   * - Cells
     - 115,161
     - 113,846
   * - Area with macros
     - 25,041 um2
     - 24,870 um2
   * - SLVT cells
     - 10.3%
     - 13.8%
   * - Synthesis time
     - 6.6 min
     - 7.0 min

With the platform's adders, the worst paths end in the ``lift_l25``
datapath registers (``u_lift_l25_cb.s3_detail[15]`` -201 ps,
``u_lift_l25_cr.s2_sample[15]`` -180 ps), which chain FAx1 cells. The
empty map costs 0.7% of area and meets the clock before placement, so it
stays. ``ABC_AREA = 1`` was not tried: its reported gain comes with over a
third of the cells in SLVT, above the 35% that the specification allows.

Hierarchical synthesis was not tried either. It renames every register
(module boundaries become ``/``), which the crossing list and the floorplan
queries would have to follow, and flat synthesis misses by one RTL path
only (run 002).
