Clock balance after the tree builder: clock tree and global route
=================================================================

Run 032's tree came out of the tree builder with its gate branches spread
over 150.8 ps at SS. The clock stage's new balance step
(``flow/clock_balance.tcl``, the specification's Clock gating: Clock tree)
was tried on run 032's placed database (the netlist and placement that run
034 repeats), in a build folder of its own, with the flow's ``do-cts`` and
``do-5_1_grt`` at 4 threads.

The step
--------

Its own log lines, at SS on placement parasitics with clock wires as M5::

   clock balance: after the tree builder: 19759 registers at slow, mean 491.4 ps, 436.1 to 586.7 (spread 150.6), deviation 30.1 ps; SRAMs 11.5 to 94.1 ps from the mean
   clock balance: target 481.7 ps, 351 branches: 340 behind clock gates, 11 register trees
   clock balance: pass 1, 87 branches moved up, 117 delayed, 48 late without a nearer net: ... mean 485.6 ps, 438.9 to 563.0 (spread 124.1), deviation 14.5 ps; SRAMs -60.1 to 60.1 ps from the mean
   clock balance: pass 3, 5 branches moved up, 4 delayed, 112 late without a nearer net: ... mean 486.5 ps, 461.8 to 560.7 (spread 98.9), deviation 12.2 ps; SRAMs 4.3 to 58.4 ps from the mean
   clock balance: 100 moves up the tree, 182 delay cells (BUFx4f_ASAP7_75t_L), 40 tree buffers removed

Two earlier tries on the same database, with a script outside the flow that
ran the tree builder and the step without repair, set the figures:

- The first took every net named ``*_regs`` as a register tree's root, which
  also matched the nets inside those trees (``clknet_*_core_clk_regs``): 661
  branches, each leaf buffer of the free tree a branch of its own, and a
  deviation of 22.6 ps. The step now takes only the root net.
- A limit of four moved pins a net, in place of eight, left 125 branches late
  and a deviation of 22.0 ps.

The branches left late are of two kinds: six gates on one delay buffer's net
(``delaynet_109_core_clk``), 555 to 561 ps, which slowed by 30 ps as pins
moved onto it while the net above had taken its eight; and branches whose
nets above lie beyond the 60 um reach, the SRAM gates of ``lift_l1`` and the
tree map among them (77 to 160 um).

Clock tree
----------

``flow/clock_report.tcl`` on each clock stage's database (``4_cts.odb``,
after hold repair), and the registers on port paths against the clock's mean
(a probe outside the flow, with the port-skew rule of ``signoff help
timing``: within 5% of the period, 50 ps):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 032 (the tree builder alone)
     - Run 035 (with the balance step)
   * - Register latency at SS: range, mean, spread
     - 440.6 to 591.4 ps, 494.0, 150.8
     - 461.5 to 560.6 ps, 489.1, 99.0
   * - At FF: range, mean, spread
     - 276.8 to 375.0 ps, 313.2, 98.1
     - 289.3 to 359.3 ps, 309.8, 70.0
   * - SRAMs against the mean at SS
     - +16.1 to +91.0 ps
     - +2.8 to +55.3 ps
   * - Registers on port paths, furthest from the mean
     - +39.2 ps at SS, +26.5 at FF (``u_core_reset_sync.stage1``)
     - +21.3 ps at SS, +23.2 at FF
   * - Hold, total before the clock stage's repair
     - -165,892 ps
     - -115,616 ps
   * - Hold cells after the clock stage
     - 21,830
     - 20,954
   * - BUFx24 in the clock tree
     - 2,529
     - 2,499
   * - Instances
     - 132,121
     - 131,385

Setup after the clock stage's repair is +0.1 ps (run 032) and 0.0 ps (run
035), hold +20.0 ps in both.

Global route
------------

The flow's ``do-5_1_grt`` on this tree, its repair lines (run 032's in
brackets): 871,369 um of wire (875,298); setup repaired to +0.533 ps at a
lane register (+0.233 ps at an engine gate's enable); hold repaired to
+16.452 ps, with 380 hold buffers (729), at a map register's scan input::

   final |      59 |      56 |        3 |      0 |     0 |    -0.0% |    0.533 |        0.0 |        0.0 |      0 | u_lane\[1\].u_coder_lane.loop_next_lps\[2\]$_DFFE_PP_/D
   final |       0 |     380 |            0 |    +0.2% |  16.452 |   0.000 | u_tree_coder.u_map.component[1].u_component.own_words[82]$_DFFE_PP_/SI

Hold ends 3.5 ps short of the flow's 20 ps margin, still above zero. The
stage's last incremental route and its overflow figure were still running
at landing.

What was not run
----------------

A first global route beside run 034's detailed route was stopped by the
machine's memory guard during its pin access (run 034's router held 43 GB);
the figures above are from the second. No detailed route, extraction or
power report was run on this tree.
