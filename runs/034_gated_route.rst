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

Repair on the routed database
-----------------------------

The ECO stage of commit ``c3a35c4`` stopped on this routed database. Before
any repair its extraction gave setup -28.8 ps at SS (total -40.1 ps, four
write-data pins of the ``lift_l25_cb`` SRAM) and hold -2.1 ps at FF, with
two nets over the slew limit. The setup repair swapped one cell's threshold (to
-7.0 ps) and then, on the next endpoint, tried to take out the hold cell that
drives the SRAM's ``wd_in[13]``; global route's incremental update stopped
the session with ``GRT-0703`` (no segment connects to the pin position).
The log is ``5_4_eco.log`` of the build folder, and a copy of the folder
was kept beside it for the trials below, at 3 threads while run 036's clock
stage, global route and the start of its detailed route ran.

Commit ``6069ef3`` changes the stage in two ways, both tried on the kept
copy:

- The setup repair runs without buffer removal. A hold cell taken out for
  setup would be a hold miss after it anyway.
- A further round starts from the database and extraction of the round
  before while that extraction leaves a violation and the round changed
  something, up to three rounds; a round after the first repairs setup to
  a 10 ps margin. A net that the ECO reroutes comes out slower than its
  estimate, so one round can end short, as round 1 did here.

.. list-table::
   :header-rows: 1

   * - Round
     - Changes
     - Estimate after repair (SS setup)
     - Extraction after reroute
     - Changed nets' route
   * - 1
     - 2 slew buffers, 2 threshold swaps, 1 hold buffer (hold +5.4 ps)
     - +9.9 ps
     - setup -4.8 ps (total -8.8 ps) at SS, hold +5.4 ps at FF, no slew or
       capacitance violator
     - 10 nets, 0 markers, 12 min, 5.1 GB
   * - 2
     - 1 threshold swap
     - +10.1 ps
     - setup +10.1 ps at SS, hold +5.4 ps at FF, no violator
     - 2 nets, 0 markers, 6 min, 4.7 GB

The worst setup path of round 1's extraction runs from
``u_lift_l25_cb.sram_index[0]`` through four buffers, two gates and two
hold cells of 107 and 144 ps to the SRAM's ``wd_in[75]``: the hold repair
of the clock stage put hold cells on the SRAM write-data paths, and they
take most of the setup margin.

Run 034's final stage and sign-off were not run: the build folder was
rebuilt from the clock stage with the balance step (run 036).
