Netlist with the side stream, placement to global route
=======================================================

Commit ``383c544`` changed the packer to the side-stream bitstream (review
R19) and carries the single-block ``slot`` of ``lift_l25_state`` (R16), so it
was synthesized and placed anew in a work folder of its own
(``make place WORK=build/orfs2 NUM_CORES=6``, 36 minutes). Its clock tree was
built with the flow of run 013a, before the ring's hold cells were placed at
the path ends, and its global route with ``flow/route.mk``.

Synthesis gave 125,620 cells (19,545 flops), 3,718 more than commit
``3e5807a``, almost all in the packer's side-stream buffer and shifter. The
R16 fix itself restored the ``slot`` registers that synthesis had tied to
constants before.

Placement, read with ``make report-place``::

   worst slack max 26.3
   tns max 0.0
   worst slack min -286.7

The worst ``core_clk`` path is the level-1 horizontal smooth of ``lift_l1_y``
(``group_word[62]`` to ``s1_e[13]``, ten majority cells of a carry chain).

After the clock tree (``make report-cts``) the only setup miss was a
crossing with its 1 ns maximum delay, the response word of ``u_regs`` into
``u_ring_node.packet[1]``, 82.2 ps late::

   u_regs.response[33]$_SDFFCE_PP0P_/QN (SDFHx1_ASAP7_75t_L)    91.2
   _140786_/Y (AO21x1_ASAP7_75t_R)                            266.0
   hold18821/Y (HB4xp67_ASAP7_75t_R)                          389.9
   ...                                                          (six HB4xp67)
   u_ring_node.packet[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)    1060.6
                                                              -82.2   slack (VIOLATED)

The hold cells serve the ring's byte shift, which shares the packet
register's input with the response word. This is the cause that run 013b
fixed in the flow. Here the repair at global route took one buffer out of
that path and met it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Clock tree
     - Global route
   * - Instances
     - 128,609
     - 136,103
     - 136,721
   * - Cell area with taps, um2
     - 17,191
     - 18,405
     - 18,468
   * - Hold and delay cells (HB4xp67)
     - 0
     - 5,250
     - 5,853
   * - Worst setup, TNS (SS)
     - +26.3 ps, 0
     - -82.2 ps, -82.2 ps
     - +9.8 ps, 0
   * - Worst hold (FF)
     - -286.7 ps (ideal clocks)
     - +9.4 ps
     - +10.0 ps
   * - ``core_clk`` latency at SS, mean and spread
     - ideal
     - 410.3 ps, 66.4 ps
     - not read
   * - Global route overflow, resources used
     - 0
     - 0, 18.4%
     - 0, 18.9%

The placed design passed ``make check-floorplan WORK=build/orfs2``: core
281.9 x 176.0 um (1.601:1), 56.1% at the floorplan, 17 chains holding all
19,545 scan flops. Global routing with the repair took 34 minutes on 6
threads, 8.7 of them in hold repair of 602 scan links.
