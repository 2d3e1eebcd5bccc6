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

Detailed route
--------------

The detailed route ran at 12 threads with jemalloc in place of the C
library's allocator, to see where the 40 GB of run 017 go. It ended with no
marker after 2 h 32 min (2 h 40 min at 8 threads in run 017), though jobs of
three to five threads ran beside it for most of the time::

   [INFO DRT-0267] cpu time = 01:41:41, elapsed time = 00:09:50, memory = 1847.54 (MB), peak = 1969.18 (MB)
   [INFO DRT-0199]   Number of violations = 39605.
   [INFO DRT-0267] cpu time = 06:23:20, elapsed time = 00:46:29, memory = 4335.11 (MB), peak = 39001.56 (MB)
   [INFO DRT-0199]   Number of violations = 4750.
   [INFO DRT-0267] cpu time = 07:08:40, elapsed time = 00:47:26, memory = 4524.87 (MB), peak = 39115.62 (MB)
   Elapsed time: 2:32:12[h:]min:sec. CPU time: user 77167.55 sys 2365.72 (870%). Peak memory: 40054400KB.

.. list-table::
   :header-rows: 1

   * - Step
     - Run 017, 8 threads
     - Run 021, 12 threads
   * - Pin access
     - 17.0 min
     - 9.8 min
   * - Pass 0 (markers after it)
     - 43.0 min (37,624)
     - 46.5 min (39,605)
   * - Pass 1
     - 51.6 min (4,246)
     - 47.4 min (4,750)
   * - Pass 2
     - 26.8 min (2,964)
     - 28.7 min (3,518)
   * - Pass 3
     - 15.5 min (46)
     - 12.2 min (70)
   * - Later passes
     - 1.9 min (0)
     - 3.9 min (0)
   * - Resident memory after a pass
     - 36.4 to 37.9 GB
     - 4.2 to 5.6 GB
   * - Peak
     - 40.3 GB
     - 40.1 GB
   * - Wire length
     - 675,098 um after pass 0
     - 706,763 um

The resident size now falls back to 4 or 5 GB after every pass, where the
C library's allocator kept it at 36 GB, but the peak within the first two
passes is the same 40 GB. The router holds that memory while a pass runs and
frees it at the pass's end, so it is live data of the pass and not waste of
the allocator. More threads did not shorten the passes beside other jobs.
Most markers of pass 0 are M2 end-of-line keep-outs (13,452) and rechecks on
M2 and M3 (8,873 and 5,667). The global route's stage had already found the
access points of every pin (497,064 pins, none without), so the flow now
passes ``-no_pin_access`` to the router.

ECO stage
---------

On the extraction, slew, capacitance and hold are met and setup is not::

   eco before, slow: setup -5.4 ps, tns -9.9 ps, hold 34.4 ps, tns 0.0 ps, 0 slew and 0 capacitance violators
   eco before, fast: setup 261.3 ps, tns 0.0 ps, hold 0.7 ps, tns 0.0 ps, 0 slew and 0 capacitance violators

The fanout limit of 32 removed every slew miss (46, 38 and 71 pins in run
020), and the 20 ps hold margin left +0.7 ps at FF, where run 017 had
-1.7 ps. Setup lost 5.6 ps from global route to extraction, where run 017
gained 5.1 ps. Two endpoints miss. The stage mended both and hold::

   [INFO RSZ-0034] Found 4 slew violations.
   [INFO RSZ-0038] Inserted 7 buffers in 4 nets.
   [INFO RSZ-0059] Removed 1 buffers.
   [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
   eco: hold round 1, worst slack 0.7 to 13.9 ps
   eco: 8 cells added (0 slew buffers, 0 delay cells), 1 resized, 1 removed, 17 nets rerouted

``repair_design`` found four slew violations on estimates where the
extraction had none, and its seven buffers were not needed. The stage now
runs it only where the extraction finds a violator. The router's pin access
took 20 minutes beside CI's placement, and 3.5 minutes into its first pass
the process held 23 GB. It was then stopped by the kernel's out-of-memory
killer at 38.5 GB, with a sign-off routing check of 11 GB and CI's placement
beside it::

   Out of memory: Killed process 7690 (openroad.bin) total-vm:40417648kB, anon-rss:38512368kB

A route of 17 nets takes the same memory as the whole design's, because
every pass covers the die. The ECO was not run again in this session.

Final database without the ECO
------------------------------

The final stage was run on the routed and filled database as it stands, the
stock path in which ``5_route.odb`` is ``5_3_fillcell.odb``, in a work folder
of its own (``build/orfs_021n``). It took 15 minutes. The whole sign-off of
that database is run 024. The flow's own drop analysis reads 3.87% on VDD
and 3.51% on VSS at SS with 215 mW of vectorless activity (3.54% and 3.65%
with 210 mW in run 017). Only sign-off's analysis is judged (run 024).
