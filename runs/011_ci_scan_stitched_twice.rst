CI of the committed scan flow
=============================

Run 010 stitched the chains once, after the rough global placement. The
committed flow stitches them again after the final global placement, keeping
the scan ports, which shortened the chains from 51.5 mm to 29.3 mm of wire
(13 hops over 20 um, the longest 68 um). This is the CI run of commit
``5b98e3f`` on a fresh clone, read with ``make report-place``::

   worst slack max 37.1
   tns max 0.0
   worst slack min -276.6
   tns min -42907.8

Every step of ``.ci/run`` passed (``9 passed, 0 failed`` in 59 minutes,
34 of them in synthesis and placement on 12 threads), including the shift
through all 17 chains (``make scan-shift``, 6 minutes).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 011
   * - Placed instances
     - 118,477 (110,082 cells, 8,384 taps and end caps, 11 macros)
   * - Scan flops, chains
     - 18,336 SDFHx1, 16 chains of 1,137 to 1,142 and a ring chain of 76
   * - Flavors (``checks/cell_mix.tcl``)
     - LVT 20.4%, RVT 73.8%, SLVT 5.8%
   * - Global route overflow, resources used
     - 0, 15.9%
   * - Core, utilization at the floorplan
     - 275.7 x 172.0 um, 56.1%

The worst setup paths run from ``pix_valid`` to ``u_pix_if.flush_seen``
(+37.1 ps) and ``busy_q`` (+42.0 ps). Hold with ideal clocks misses by
276.6 ps in the ring domain and on the 76 links of its chain, which the
300 ps hold uncertainty of ``ring_clk`` must be padded for at the clock
tree. The picture is ``011_placed.png``.
