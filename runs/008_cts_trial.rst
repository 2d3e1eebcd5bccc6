First clock tree
================

The placed database of run 007 was taken through ``make cts``: the stock
tree builder with clock wires estimated on M5 (``flow/clock_tree.tcl``),
then ``flow/clock.tcl``, which reads the SDC again with the tree built (so
that port budgets count from the mean clock arrival), frees the HB delay
cells and repairs setup and hold with a 20 ps hold margin. The step took
6.2 minutes on 8 threads. ``make report-cts`` then timed it with propagated
clocks and placement parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed (run 007)
     - Clock tree
   * - Instances
     - 116,876
     - 124,061
   * - Hold cells (HB4xp67)
     - 0
     - 5,052
   * - Worst setup slack
     - -41.7 ps
     - -7.7 ps
   * - Setup TNS
     - -251.4 ps
     - -12.1 ps
   * - Worst hold slack, ``core_clk``
     - -19.1 ps
     - +19.0 ps
   * - Worst hold slack, ``ring_clk``
     - -286.0 ps
     - -76.2 ps
   * - Hold TNS
     - -26,067 ps
     - -1,883 ps
   * - ``core_clk`` register latency
     - ideal
     - 272.7 to 635.3 ps
   * - Cell area, utilization with taps
     - 13,967 um2, 55.7%
     - 15,139 um2, 58.3%
   * - Pin-edge strips at the SRAMs
     - 17% full
     - 23% full
   * - Global route overflow, resources used
     - 0, 14.0%
     - 0, 14.9%

Hold repair found 3,293 failing endpoints and stopped with
``[WARNING RSZ-0064] Unable to repair all hold checks within margin``. What
is left is the ring node's byte shift (``u_ring_node.packet[45]`` to
``packet[37]`` at -76.2 ps and its neighbours), flop to flop, where the
300 ps of hold uncertainty must be made up in delay cells. The 5,052 hold
cells match the plan's 5,500 for the SRAM inputs.

Setup fails by a few picoseconds at three port paths: ``cod_tready`` to
``u_packer.grant[0]`` (-7.7 ps), ``pix_eof`` to ``u_pix_if.flush_seen``
(-3.0 ps) and ``pix_valid`` to ``u_pix_if.rows_done[15]`` (-1.4 ps).

The tree is not balanced. Register latencies on ``core_clk`` spread over
363 ps, and the setup skew between ``u_core_reset_sync.stage2`` and the
clock gate ``u_gate_l25_cr.u_icg`` is 404 ps. Sign-off allows registers on
port paths 30 ps from the mean arrival, so the tree needs its own work
(SRAM clock pins on the register tree, gated branches balanced) before
routing. This run decided that the clock stage can be run with ``make cts``
and what it must fix. It is not in CI.
