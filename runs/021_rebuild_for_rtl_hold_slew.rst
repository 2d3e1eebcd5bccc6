Rebuild for the RTL check, hold and slew
========================================

Run 020 left three checks open on run 017's database: the RTL check, hold at
FF and slew. Each has its cause before routing, so this run rebuilds from
synthesis with commit ``5f309e9``, in ``make grt WORK=build/orfs_rebuild
NUM_CORES=6``, beside run 020's sign-off.

Synthesis
---------

The RTL check compares the final netlist with the RTL from matching start
states. Flat synthesis had merged the registers that the three lockstep
lifting units hold in common. They have no reset, so a merged register
equals its copies only once all are loaded, and 3,301 registers of the
synthesized netlist differed. ``flow/synth_keep.tcl`` now keeps each lifting
unit's registers and gives every state register the ``none`` encoding. A
first trial of it left 14 registers, all fed by ``u_packer.raw_tail_total``::

   note: 1 registers of the RTL have no partner: u_packer.raw_tail_total[0]

The packer's raw total starts at 1 and grows by 60, so the two low bits of
every loaded tail total are 01. That register has no reset, and synthesis
took the bits as constants from the start. The RTL now states them
(``raw_tail_total_high`` holds bits 13 to 2). That trial had also processed
every module early in synthesis, which dropped internal wire names, so that
a synchronizer's last stage took its output's name and scan stitching
stopped::

   Error: ... scan_stitch: synchronizer stage u_command_sync.stage1$_DFF_P_ has no second stage u_command_sync.stage2$_DFF_P_ in core_clk

Only the lifting modules are processed early now. On the resulting
synthesized netlist the RTL check passes::

   note: not a full proof: 63 of 61671 compare points rest on 20000 random cycles

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 017
     - This run
   * - Synthesized cells
     - 125,620
     - 126,109
   * - Flip-flops
     - 19,739
     - 20,042
   * - Scan flops after placement
     - 19,545
     - 19,833
   * - RTL check, registers that differ
     - 3,301
     - 0

The testbench, coverage and mutant figures are unchanged with the packer
edit: 12 of 12 runs, 99.2% of lines, 98.9% of branches, 29 of 30 and 18 of
20 mutants, with the same three survivors.

Placement and clock tree
------------------------

Placement's repair now holds nets to 32 loads. It found 851 nets over that
and inserted 1,982 buffers in 852 nets, against 1,522 buffers in three nets
(the scan enables) in run 017. The floorplan, early, placed and scan-shift
checks pass on the placed database, as CI runs them.

The clock stage's hold margin rose from 10 to 20 ps, because run 017's worst
hold path (``core_rst_n`` into its synchronizer) lost 11.7 ps between global
route and extraction. The stage took 22.5 minutes, against 4.8 in run 017::

   clock: hold round 1, worst slack -255.7 to -182.0 ps, total -38808 to -4367 ps
   clock: hold round 2, worst slack -182.0 to 11.0 ps, total -4367 to 0 ps
   clock: setup worst slack 0.0 ps, hold 11.0 ps

Two endpoints stayed at +11.0 ps under the 20 ps aim (RSZ-0064), the worst
a scan-in pin in coder lane 5. Setup after the tree is 0.0 ps, against
+4.0 ps in run 017.

Global route
------------

Global routing left no overflow, with 19.8% of the resources used (M2 43.6%,
M3 36.5%). Its repair inserted 286 hold buffers (604 in run 017) and left
setup at +0.2 ps and hold at +20.0 ps, against +9.8 and +10.0 ps in run
017::

   final |      27 |      95 |       20 |      0 |     0 |    +0.0% |    0.177 | ...
   final |       1 |     286 |            0 |    +0.1% |  20.000 |   0.000 | u_lift_l25_cb.levels[0].window.slot_data[115]$_DFFE_PP_/SI

The stage took 44 minutes at six threads beside other jobs. Setup has
little margin, but detailed routing gained 5.1 ps over global route in run
017, so the run goes on to detailed routing.

Not run yet: detailed routing, the ECO stage, the final database and the
sign-off. The slew limit is judged only on extracted parasitics, so whether
the fanout limit removed the slew misses is open until then.
