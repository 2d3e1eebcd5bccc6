ECO route of the changed nets only
==================================

An ECO round on the routed database cost about two hours and 40 GB, because
the router's passes cover the whole die once a database has routing (runs
019 and 021). This run tries the method of routing the changed nets in a
session of their own, on a copy of the database in which every other net is
frozen as special wiring, and copying their wires back
(``flow/eco_route.tcl``, ``flow/eco_route_scratch.tcl``,
``flow/eco_wires.tcl``). The input was run 017's routed and filled database,
with test edits made by script: 40 buffers and delay cells on nets spread
over the die and beside the SRAMs (80 nets), and a second edit of 150 cells
(316 nets). Three threads were used, beside run 021's detailed route.

The scratch session keeps the changed nets' region with a margin of 3 um,
leaves the other cells out, and freezes the other nets' shapes there::

   eco route: 80 nets, 5808 of 51766 um2 kept
   eco route: 128276 nets frozen, 307716 of their shapes kept
   eco route: 0 router markers, 0 nets outside the region, 1367 s, peak 5.6 GB
   eco route: 80 nets copied back, 0 router markers, 1371 s

.. list-table::
   :header-rows: 1

   * - Edit
     - Nets routed
     - Markers
     - Wall time, 3 threads
     - Peak memory
   * - 40 cells, router's default access points
     - 80
     - 5 left after 64 passes
     - 43.5 min
     - 5.8 GB
   * - 40 cells, 8 access points a pin
     - 80
     - 0
     - 23.3 min
     - 5.9 GB
   * - 150 cells, 8 access points, one round
     - 316
     - 1 left
     - 56.2 min
     - 5.1 GB
   * - 150 cells, a blocked cell moved, second round of 2 nets
     - 316 and 2
     - 0
     - 28.7 min
     - 5.2 GB

With the router's default number of access points, new cells under frozen
wires kept their markers to the last pass. Eight access points a pin gave
most pins a way out, and a cell whose pin stays blocked is moved and its
nets routed again in a second round, which ends at ten passes.

On both edits every untouched net kept its wire exactly, the clock nets
among them, and no existing instance moved (a script compares wire dumps of
the database before and after). For the 40-cell and the 150-cell edit::

   untouched nets compared 128276, wires differing 0 (clock 0), missing 0
   special nets: same
   instances moved or changed 0, lost 0

   untouched nets compared 128158, wires differing 0 (clock 0), missing 0
   special nets: same
   instances moved or changed 0, lost 0

and sign-off's routing check passes on the result::

   PASS  routing      6 of 6 items passed, 1711 s

The peak falls from about 40 GB to 5 or 6 GB, and a round of a few dozen
nets takes 23 minutes at three threads beside another route, against about
two hours. The routing check passes on the 150-cell result too (1,634 s). The method is not
yet called by the ECO stage (``flow/eco.tcl``), and it was not timed at
more threads or alone on the machine.
