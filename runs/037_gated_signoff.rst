Gated design through sign-off, both revisions
=============================================

Both revisions of the gated design were built from an empty build folder in
a clean clone of commit ``922cf45`` (the stage inputs of ``30436b7``) and
signed off. The run was started as ``make signoff NUM_CORES=12 ZT_JOBS=8
SIGNOFF_ARGS=--release``. Its record check could only have failed, since
``runs/signoff.csv`` still holds release 1.0's figures, so the make was
stopped as its sign-off began, 24 s in, and started again in the same clone
with ``SIGNOFF_ARGS=--record``. Every stage was then up to date, and the
second make went straight to the sign-off of both revisions, with revision
1's ECO and final stage beside the base revision's. ``make views`` followed
for the base revision. The clone lies outside the project's parent folder,
so the lock check had nothing to compare (not applicable); CI compares it.

Before it, the same netlist had been placed in the project's build folder,
and revision 1's ECO was tried on that placed database (``make zt-eco
ZT_BASE_STAGE=3_place``): the gate comparison passed (``20042 flip-flops,
331 inferred gates in the base revision, 0 differences``), and the planner
added 136 cells and removed 53, with the Yosys proof of the 29 changed
registers passing.

Stage times
-----------

From the logs, by ``python3 flow/stage_times.py`` (12 threads, nothing else
running beside the detailed route):

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Peak GiB
   * - synthesis, floorplan, placement
     - 2.5, 0.9, 7.0
     - 0.9, 1.2, 2.1
   * - clock tree
     - 11.3
     - 2.7
   * - global route
     - 12.4
     - 3.7
   * - detailed route and fill
     - 94.6
     - 42.4
   * - ECO, final
     - 7.2, 4.6
     - 4.1
   * - base revision's sign-off
     - 26.5
     -
   * - revision 1's ECO and final beside it; its sign-off after it
     - 8.7, 4.8; 27.3
     - 4.1

The base revision took 167.0 minutes of stage time and both 194.3. The
detailed route's passes took 21.1 min (first pass, 35,512 violations) and
30.3 min (first optimization iteration, 4,672). The machine is not the one
of runs 029 to 036: synthesis, placement and global route ran 2.3 to 3.7
times faster than in run 029, so these times do not compare with the
earlier runs', and the cause of the slower routes of runs 034 and 036 stays
unsettled.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 029)
     - Base revision
     - Revision 1
   * - Verdict
     - ``SIGNOFF PASS``, both
     - ``SIGNOFF FAIL``: 26 passed, clocks failed
     - ``SIGNOFF FAIL``: 26 passed, slack and clocks failed
   * - Power on the workload run (273,444 ns, TT)
     - 100.23 mW, 100.56 mW
     - 63.99 mW
     - 64.35 mW
   * - of which clock network, flip-flops, logic, macros, leakage
     -
     - 13.72, 9.51, 5.36, 35.39, 1.61 mW
     - 13.86, 9.63, 5.47, 35.39, 1.61 mW
   * - Setup at SS, func
     - +2.9 ps
     - +3.9 ps (``u_lift_l1_cb.partial[15]``)
     - -81.2 ps, 6 endpoints
   * - Hold, worst mode and corner
     - +10.3 ps
     - +5.1 ps (FF)
     - +5.1 ps (FF)
   * - Static IR drop, VDD and VSS
     - 1.80%, 1.68%
     - 1.23%, 1.05%
     - 1.24%, 1.05%
   * - Synthesized and placed cells
     - 126,098; 141,547
     - 99,770; 123,238
     - 99,929; 123,321
   * - Cell area, wire
     - 19,351 um2; 707,191 um
     - 18,013 um2; 638,797 um
     - 18,020 um2; 639,529 um
   * - SLVT share
     - 5.1%
     - 7.4%
     - 7.4%
   * - ECO cells added, moved
     -
     -
     - 136 (of 150), 0
   * - Router markers, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
     - 0, pass, pass

The ECO stage's round 1 added six cells (a slew buffer and hold cells) and
left no violation on its extraction (setup +3.9 ps at SS, hold +5.1 ps at
FF). Both own-check sets passed, with the scan shift through every chain of
both final netlists. ``make views REVISION=base`` passed every view check.
The power check annotated 100% of the pins on both revisions.

What failed
-----------

Three items, all in the clock tree's late branches:

- Port skew (both revisions): ``port_skew/func/SS/core_clk: 0.069529 ns
  (at most 0.05), u_pix_if.skid_sample[67]$_DFFE_PP_/CLK at 0.5626, mean
  0.4931; 72 of 329 port registers over``, and 65.0 and 63.5 ps at TT and
  FF. The 72 are the pixel port's two skid words. Their register gate
  (``_173459_``) is fed from ``clknet_leaf_10_core_clk``, which hangs below
  a chain of eight BUFx24 delay buffers (``delaybuf_52`` to ``delaybuf_59``)
  that the tree builder added to balance its gate sinks. The balance step
  found no net up the chain within its 60 um reach (the chain's first
  driver lies 61 um from the gate), so the branch stayed late.
- Clock-pin slew at TT (both revisions): ``slew/func/TT: 64.094 ps (at
  most 60), u_lift_l25_cb.levels[3].window.extra_data[29]$_DFFE_PP_/CLK;
  9 of 19833 pins over``. The flip-flop lies 33 um from the BUFx24 leaf
  buffer below register gate ``_173505_``. The flow's repairs do not judge
  clock pins against the 60 ps of sign-off's clock rule, and the ECO stage
  leaves clock nets to the clock stage.
- Revision 1's setup: ``setup/func/SS: -0.081154 ns,
  u_binarizer.word_data[48]$_DFFE_PP_/QN to
  u_binarizer.item2_length_unary23[1]$_DFFE_PP_/D; 6 of 41080 endpoints
  miss, by 0.3097 ns in all``. The launching register sits behind a gate
  below the same delay chain (clock at 506 ps), the capturing member-code
  register on the free clock, which synthesis now gives it (run 036); ten
  of revision 1's new cells add 244 ps to a path of 979 ps. The base
  revision's figure for the same endpoint was not read.

The three stand in ``signoff/pending``, and ``runs/signoff.csv`` keeps
release 1.0's figures until a passing run records its own.
