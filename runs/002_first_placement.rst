First placement of the full RTL
===============================

The first complete RTL (LANES = 6) was synthesized flat at 1.0 ns with an
empty adder map, ``-noabc`` and LVT, RVT and SLVT cells, then floorplanned
and placed with ``make place NUM_CORES=8``. Timing was read by
``make report-place`` at the slow corner for setup and the fast corner for
hold, with the functional SDC (5% derates, 30 ps setup uncertainty on
``core_clk``, ideal clocks) and placement parasitics.

Size
----

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells
     - 111,156 (83,924 logic, 17,744 flops, 9,465 buffers, 10 clock gates, 11 macros)
   * - Flavors after synthesis
     - LVT 17.0%, RVT 73.0%, SLVT 10.0%
   * - Area after synthesis
     - 24,554 um2, of which 10,885 um2 macros
   * - Core
     - 265.9 x 166.1 um (1.60:1)
   * - Utilization at the floorplan
     - 56.1%
   * - Placed instances
     - 113,060 (104,931 cells, 8,118 taps and end caps, 11 macros)
   * - Utilization after placement
     - 55.2%, 55.7% with taps

The design is more than twice the planned 50,000 instances, and its logic is
1.3 times the macro area instead of half of it. The flops alone number
17,744: 6,018 in the three ``lift_l25`` (2,832 of them in the level
windows), 4,056 in the six lanes (676 each), 3,466 in ``tree_coder`` (2,350
in ``u_map``) and 2,469 in the three ``lift_l1``. The floorplan scripts take
the core size from the netlist, so the bands and channels scaled with it.

Timing and congestion
---------------------

::

   worst slack max -86.5
   tns max -350.8
   worst slack min -289.4
   tns min -25436.2

Five endpoints fail setup, all in ``pix_if``, from the input port
``pix_valid`` (400 ps outside budget) through the 20-bit row counter::

   400.0  400.0 ^ input external delay
    61.9  461.9 ^ pix_valid (in)
    ...   ten OR2 and OR3 stages of the increment
    19.8 1048.8 v u_pix_if.rows_done[18]$_SDFFE_PP0P_/D
   -86.5   slack (VIOLATED)

The next paths are ``pix_valid`` to ``u_pix_if.row[11]`` (+8 ps) and
``u_lift_l25_cr.flush_index[0]`` to ``u_lift_l25_cr.levels[0].window.issued``
(+14 ps). Hold fails by up to 289 ps in the ring domain (300 ps uncertainty)
and by 19 ps at the ``lift_l25`` SRAM inputs, as expected before the clock
tree and hold repair.

A global route of the placed cells on M2 to M7 reported no overflow, with
13.8% of the resources used (M2 31%, M3 24%, M6 12%, M4 7%).
``report_check_types`` found nine maximum-slew violations, up to 673 ps
against 320 ps, on the test enable pins of the clock gates (run 003).

Checks on the placed database
-----------------------------

``make check-floorplan`` passed every item (pins 16% full at the SRAM pin
strips). ``signoff run --only placement,macros,grid`` passed, and
``signoff run --early`` passed lock, taps, sdc, constrained and exceptions
(37,964 timed endpoints, 344 under the crossing bounds).

Global placement took 13.6 minutes of the 28 for placement on 8 threads;
the metrics reports of repair and detailed placement took another 8, and
are now skipped (``SKIP_REPORT_METRICS``).
