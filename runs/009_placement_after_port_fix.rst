Placement after the pixel-port fix
==================================

Runs 002 and 007 missed setup by 86.5 and 41.7 ps from ``pix_valid`` through the row count's
20-bit increment in ``pix_if``. The row and row-count increments now come from
flip-flops that are valid long before they are used (commit ``06bb366``),
and the tree coder's walk gained its level-1 event queue (572
flip-flops) for the sustained rate. The run is the CI run of commit
``9f333b0`` on a fresh clone (``make place NUM_CORES=12``, 31 minutes),
read with ``make report-place``.

::

   worst slack max 39.7
   tns max 0.0
   worst slack min -288.7
   tns min -26189.5

The paths with the least setup slack are in the ``lift_l25`` engines, from
the level-5 window's ``done`` flags and the flush counter to the first
pipeline stage (``u_lift_l25_cb.levels[2].window.done[2]`` to
``u_lift_l25_cb.s1_item``). The crossing paths from the ring node to the
registers have 394 ps or more under their 1 ns bound. Hold before the clock
tree is dominated by the ring domain's 300 ps uncertainty.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 003
     - Run 009
   * - Worst setup slack, slow corner
     - -86.0 ps
     - +39.7 ps
   * - Setup TNS
     - -351.3 ps
     - 0
   * - Placed instances
     - 113,064
     - 116,671 (108,453 cells, 8,207 taps and end caps, 11 macros)
   * - Flavors (``checks/cell_mix.tcl``)
     - not counted
     - LVT 20.4%, RVT 73.7%, SLVT 5.9%
   * - Global route overflow
     - 0
     - 0 (M2 31.7%, M3 23.7%, M6 12.7% used)
   * - Core
     - 265.9 x 166.1 um
     - 268.6 x 167.7 um, 56.1% at the floorplan

CI passed the placed-database checks (placement, macros, grid), the early
sign-off (lock, placement, sdc, constrained, exceptions) and the floorplan
check, which also rejected its bad input.

Not yet in this run: scan flip-flops. The placed timing above has clock
gates, 5% derates and the 30 ps setup uncertainty, but the flops are still
plain DFFHQN cells, so the scan multiplexer's delay (about 18 ps on ASAP7) is
not in it. Run 011 has the picture of the placed design with scan.
