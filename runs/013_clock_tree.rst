Designed clock tree
===================

The placed database of commit ``3e5807a`` (125,014 instances, 16,480 um2 of
cells, setup +28.1 ps at placement) was taken through ``make cts`` twice, on
8 threads. ``make report-clock`` (``flow/clock_report.tcl``) gives the
register latency of each clock as sign-off takes it, the mean of early and
late arrival at each corner, broken down by clock gate, with each SRAM's
latency against the mean and the hold, delay and clock cells by type.

Note that the working copy's RTL changed after this netlist was synthesized,
so the stamps would have started the flow again from synthesis. Both runs
were made with ``make -o build/orfs/results/asap7/harbinger_enc/base/3_place.odb cts``,
which keeps the placed database.

Causes
------

Run 012's tree was read again with the new report. The tree builder puts
every sink that is not a register on a macro tree of its own: the eleven SRAMs
and the ten clock gates. To balance that tree against the register tree it
put nine ``delaybuf`` BUFx24 (142 ps at FF) ahead of the register tree, so
the ``lift_l25`` registers behind their clock gates came 51 to 101 ps before
the free registers. Register latency at SS spread from 462 to 631 ps, the
``lift_l25`` SRAMs 23 to 76 ps before the mean and the other SRAMs 26 to 59 ps
after it.

Hold repair stopped after one cell on each failing endpoint. ``repair_timing``
counts every endpoint it visits as a pass, so one sweep over 16,346 endpoints
used up its passes, and it also ends a call early once it backs out a cell.
Its count of inserted cells (RSZ-0032) starts again from zero after such a
back-out, so the cells are counted in the database here.

Fixes
-----

``flow/clock_tree.tcl`` takes the SRAM clock pins off their nets before the
tree is built. The macro tree then holds the ten clock gates only, and the
tree builder balanced it against the registers with nine delay buffers ahead
of the gates instead of behind them. ``flow/clock.tcl`` gives
each SRAM a BUFx24 leaf of its own, fed from the net above the leaf nearest to
its clock pin, since the pin takes 25 fF. It then calls hold repair until
neither the worst nor the total hold slack improves (two calls sufficed).

With the tree balanced, 16,271 endpoints still had less than the 20 ps hold
margin, almost all scan links between neighbouring flops with 10 to 20 ps of
slack. Counted on the first tree:

.. list-table::
   :header-rows: 1

   * - Hold slack at FF
     - Endpoints
   * - below -20 ps
     - 623
   * - -20 to 0 ps
     - 907
   * - 0 to 10 ps
     - 2,170
   * - 10 to 20 ps
     - 12,618

A margin of 20 ps would put a delay cell on every one of them, so
``HOLD_SLACK_MARGIN`` is now 10 ps. The global-route stage repairs hold again
on its own parasitics with the same margin.

The first run (013a) met hold, but the report then showed setup at -40.3 ps
on the ring-to-core crossings, which have a 1 ns max delay::

   u_ring_node.packet[17]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)    67.2
   hold17937/Y (HB4xp67_ASAP7_75t_R)                          180.5
   ...                                                          (7 cells)
   hold13255/Y (HB4xp67_ASAP7_75t_R)                          888.7
   u_regs.response[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)       1013.6
                                                              -40.3   slack (VIOLATED)

Hold repair puts its cells right after the launching flop, ahead of the
inverter that the ring's byte shift shares with the held word read by the
core. In the second run (013b) ``flow/clock.tcl`` first places the ring's
hold cells itself, at the latest pin of each failing ring path with the setup
slack for them: 1,124 HB4xp67 before 150 pins. The crossings then kept their
slack (+31.1 ps the worst).

Results
-------

``make report-cts`` and ``make report-clock`` on placement parasitics, clock
wires estimated on M5. Both runs built the same tree, and differ in the hold
cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 012 (previous netlist)
     - 013a
     - 013b
   * - ``core_clk`` register latency at SS, mean and spread
     - 549.5 ps, 168.3 ps
     - as 013b
     - 439.1 ps, 74.2 ps
   * - ``core_clk`` register latency at FF, mean and spread
     - 347.0 ps, 130.8 ps
     - as 013b
     - 282.2 ps, 68.0 ps
   * - ``ring_clk`` register latency at SS, spread
     - 113.9 ps, 0.9 ps
     - as 013b
     - 127.0 ps, 1.6 ps
   * - Endpoints below the hold margin before repair
     - 16,346 (20 ps)
     - 4,119 (10 ps)
     - 4,017 (10 ps)
   * - Hold and delay cells (HB4xp67, BUFx2)
     - 16,366
     - 4,813
     - 4,324 and 1,124 in the ring
   * - Worst setup, TNS (SS)
     - +5.8 ps, 0
     - -40.3 ps, -89.6 ps
     - -0.9 ps, -2.9 ps
   * - Worst hold (FF), TNS
     - -230.5 ps, -23,225 ps
     - +8.9 ps, 0
     - +8.9 ps, 0
   * - Instances, cell area
     - 137,003
     - 132,018
     - 132,653, 17,698 um2
   * - Global route overflow, resources used
     - 0, 17.8%
     - 0, 18.0%
     - 0, 18.2%
   * - Time of ``make cts``
     - 21.6 min
     - 8.6 min
     - 7.2 min

The gated branches now lie within 20 ps of the free registers' mean at SS
(420.5 ps for lane 3 to 449.9 ps for ``lift_l25_y``). What remains of the
spread is local: the latest registers, ``u_lift_l1_cr.pack_word`` at 491 ps,
hang on one leaf behind a long wire between the Cr SRAMs, and
``u_lift_l1_cr.u_state.u_macro`` is fed from the net above that leaf and comes
56 ps after the mean. The tool's own skew report (``report_clock_skew``)
includes the clock gates' pins and reads 282 ps of setup skew, to
``u_gate_l25_y.u_icg/CLK``, and -143 ps of hold skew. Whether the registers
on port paths lie within sign-off's 30 ps of the mean was not checked before
routing.
