Lane count against the instance budget
======================================

LANES is the top's parameter (4 to 8) meant to bring the block near 50,000
placed instances. One copy of the RTL was synthesized at LANES = 4 and 8
with the settings of run 002 (``make synth VERILOG_TOP_PARAMS="LANES n"``).
LANES = 6 is run 002, on RTL about 15 minutes older.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells after synthesis
     - Flops
     - Area (um2, with 10,885 of macros)
     - Placed instances
   * - 4
     - 101,907
     - 16,376
     - 23,437
     - about 103,800 (estimate)
   * - 6
     - 111,156
     - 17,744
     - 24,554
     - 113,064 (run 003)
   * - 8
     - 120,222
     - 19,120
     - 25,688
     - about 122,400 (estimate)

One lane costs 4,579 cells and 563 um2 after synthesis, its share of the
binarizer and the packer included ((120,222 - 101,907) / 4), and 686 flops.
Placement keeps about 94% of the synthesized cells (it removes the
synthesis buffers) and adds taps at 7.7% of the cells, so a lane is about
4,650 placed instances. The estimates for 4 and 8 lanes scale run 003 by
that figure.

No lane count reaches 50,000 instances: LANES = 4 comes nearest at about
103,800, and the other units alone exceed the budget (about 84,000 cells
without any lane). The lane count is for the sustained rate to decide, and
the instance budget needs smaller ``lift_l25``, ``tree_coder`` and
``lift_l1`` units.

Sustained rate against the lane count
-------------------------------------

The rate decides the lane count. The RTL of commit ``97a1c76`` was run with
the testbench's ``workload`` run (two 64-row textured stripes, pixels always
offered, ``cod_tready`` always high) at LANES = 4 and 5, in a scratch copy
whose top parameter, model cases and testbench lane count were set to match
(the bitstream depends on LANES):

.. list-table::
   :header-rows: 1

   * - LANES
     - Cycles per pixel
     - Smoke run
   * - 4
     - 2.0746 (fails the limit of 2.0)
     - pass
   * - 5
     - 2.0000
     - pass
   * - 6
     - 2.0000 (committed bench)
     - pass

Four lanes cannot carry the modeled bins of textured data at one pixel every
two cycles, because records are dealt in turn and a heavy record holds its
lane. Five lanes meet the limit on the workload with no measured margin. Six
lanes are kept: the limit is stated for six, and one lane is about 4% of
the instances, which does not change the distance to the budget.
