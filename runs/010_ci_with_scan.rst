CI with scan in the flow
========================

The CI script was run again as CI runs it, on newer RTL and with scan
insertion in the flow (flops swapped for scan flops before the core is
sized, chains stitched after the first global placement). All eight steps
passed in 46 minutes, 31.6 of them in synthesis and placement on 12 threads.
``make check-floorplan`` now traces the chains::

   pass utilization at the floorplan 56.1% (target 56%)
   pass pins: pix_* west, cod_* east, below the north band; the rest south; supply pins on M9 (2)
   pass keep-outs: no cell in the 1 um halos, pin-edge strips 15% full
   pass scan: 17 chains hold all 18336 scan flops

``make report-place`` on that database:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 007
     - Run 010
   * - Synthesized cells
     - 115,161
     - 115,095
   * - Placed instances
     - 116,876
     - 118,477
   * - Cell area after placement
     - 13,967 um2
     - 15,734 um2
   * - Core
     - 268.6 x 167.7 um
     - 275.7 x 172.0 um
   * - Utilization after placement, with taps
     - 55.7%
     - 56.7%
   * - Worst setup slack
     - -41.7 ps
     - +33.4 ps
   * - Setup TNS
     - -251.4 ps
     - 0
   * - Worst hold slack (ideal clocks), ``core_clk`` and ``ring_clk``
     - -19.1 ps, -286.0 ps
     - -14.6 ps, -276.6 ps
   * - Global route overflow, resources used
     - 0, 14.0%
     - 0, 16.2%

The row counter paths of ``pix_if`` now meet timing. The worst paths are
``pix_valid`` to ``u_pix_if.flush_seen`` (+33.4 ps) and ``busy_q``
(+43.1 ps), ``u_lift_l25_y.flush_index[1]`` to
``u_lift_l25_y.levels[1].window.issued_all`` (+66.3 ps) and the lane's state
update, ``u_lane[5].u_coder_lane.current_context[2]`` to ``loop_row[18]``
(+82.3 ps). The cell area grew by 1,770 um2 (13%) over run 007, most of it in
the scan flops, and the core grew with it because the flops are swapped
before the core is sized.
