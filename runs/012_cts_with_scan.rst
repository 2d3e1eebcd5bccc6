Clock tree with scan chains (run 012)
=====================================

The placed database with its scan chains was taken
through ``make cts``. To give the shift paths hold repair, ``flow/clock.tcl``
frees ``scan_en`` and ``test_mode`` from their case analysis after reading
the SDC again.

The first attempt freed them and nothing more. Setup repair then timed
``scan_en`` to every scan enable at the functional period::

   Iter | ... |    WNS    |   StTNS  |    EnTNS    | Viol  | Worst
    310*| ... | -1437.677 | -1718.6  | -15456517.0 | 17750 | u_lift_l25_cr.child_output_row[42]

That path is timed in no sign-off mode, since both pins are constant in
each. It was stopped, and ``flow/clock.tcl`` now also cuts the paths from
the two ports, in the flow only. The second attempt took 21.6 minutes on 8
threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 008 (no scan)
     - Run 012 (scan)
   * - Instances after the tree
     - 124,061
     - 137,003
   * - Hold cells (HB4xp67)
     - 5,052
     - 16,366
   * - Endpoints failing hold before repair
     - 3,293
     - 16,346
   * - Worst setup slack, TNS
     - -7.7 ps, -12.1 ps
     - +5.8 ps, 0
   * - Worst hold slack, ``core_clk``
     - +19.0 ps
     - -94.6 ps
   * - Worst hold slack, ``ring_clk``
     - -76.2 ps
     - -230.5 ps
   * - Hold TNS
     - -1,883 ps
     - -23,225 ps
   * - ``core_clk`` register latency
     - 272.7 to 635.3 ps
     - 267.8 to 673.8 ps
   * - Global route overflow, resources used
     - 0, 14.9%
     - 0, 17.8%

Hold repair stopped again with RSZ-0064. The ``core_clk`` misses are scan
links from a gated ``lift_l25`` branch, clocked early, to ``lift_l1``
registers clocked late (``u_lift_l25_cr.levels[2].window.slot[57]`` to
``u_lift_l1_cr.pack_word[73]``, -94.6 ps), across the 406 ps spread of the
tree. The ``ring_clk`` misses are the ring node's byte shift and its scan
links (``u_ring_node.packet[42]`` to ``packet[40]``, -230.5 ps).

Both come back to the tree: with branches balanced, the scan links need no
more than the plan's margin. Chains that keep to one clock-gate branch would
also avoid the worst links. The hold cells are 12% of the instances, and
the run shows the instance count that the tree and hold repair add at this
size (18,500 over placement).

``flow/check_floorplan.tcl`` lost the ring chain on this database: it looked
through at most eight buffers in a chain link, and hold repair had put more
delay cells than that into links of the ring chain. With 64 it traces all
17 chains and their 18,336 scan flops again.
