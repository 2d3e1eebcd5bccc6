Gated netlist through detailed route
====================================

The gated netlist of run 032 (commit ``fdc029a``'s RTL and flow, the tree
builder's own balance) was built in the project's build folder from an
empty start with ``make place NUM_CORES=8`` and then ``make signoff-base
NUM_CORES=12``, which takes it through every stage to the base revision's
sign-off with its own checks beside it. Run 035's clock tree and global
route trials ran beside it at 3 and 4 threads, and slowed its detailed
route.

Up to global route
------------------

Synthesis, placement, the clock stage and global route repeat run 032: the
same clock stage log lines (2,529 clock buffers of drive 12 or more, 75 left
at macro row ends; hold repaired from -242.4 ps to +20.0 ps in three rounds,
setup +0.1 ps), and the same global route (875,298 um, 729 hold buffers,
setup +0.233 ps at ``u_gate_l25_cb.u_icg/ENA``, hold +20.002 ps).

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 031's rebuild)
     - Run 034
   * - Violations after the first pass and each optimization iteration
     - 40,525; 5,200; 3,706; 103; 1; 1; 0
     - 35,998; 5,318; 4,024; 222; 8; 8; 0
   * - Wire, vias
     - 707,139 um
     - 654,621 um, 1,244,954 vias
   * - Peak memory
     - 44.6 GB
     - 45.5 GB
   * - Elapsed (12 threads)
     - 1 h 29 min, alone
     - 3 h 52 min, with run 035's jobs beside it

The memory peak stays at release 1.0's (review R23): the router's memory
follows the die area, not the cell count.
