Rebuild from a clean checkout, and clock buffers at macro row ends
===================================================================

The machine was replaced before this run, so no stage result was left. The
base revision was rebuilt in a clean clone with ``make place NUM_CORES=12``
(commit ``fd35bac``) and then ``make signoff NUM_CORES=12
SIGNOFF_ARGS=--record`` on the later commits named below. The synthesized
netlist, the floorplan and the placement depend on none of those commits.
The clock stage reproduced run 021 exactly, down to its hold repair::

   clock: hold round 1, worst slack -255.7 to -182.0 ps, total -38808 to -4367 ps
   clock: hold round 2, worst slack -182.0 to 11.0 ps, total -4367 to 0 ps

Stage times
-----------

Times are wall clock from the stage logs, with the thread count of the run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Time
   * - Synthesis (Yosys and ABC)
     - 1
     - 8 min 12 s
   * - Floorplan, macros, taps and grid
     - 12
     - 2 min 58 s
   * - Placement (global placement 17 min 26 s)
     - 12
     - 25 min 28 s
   * - Clock tree and its repair
     - 12 and 7
     - 16 min 25 s to 20 min 6 s
   * - Global route and its repair
     - 7
     - 33 min 5 s (without the move), 33 min 56 s (with it)
   * - Detailed route and fill
     - 12
     - 1 h 45 min 55 s

``make place`` took 2,325 s in all.

Detailed route
--------------

Rule D's database (below) was routed at 12 threads with nothing large
beside it, and ended with no marker after 1 h 45 min (run 021: 2 h 32 min
beside other jobs, with another allocator)::

   Number of violations = 40525, 5200, 3706, 103, 1, 1, 0
   cpu time = 18:19:25, elapsed time = 01:42:04, memory = 38075.27 (MB), peak = 44064.56 (MB)
   Total wire length = 707139 um, Total number of vias = 1416829

The first two passes took 32 and 36 minutes. The stage's peak was 45.1 GB
of the machine's 48 GiB (run 021: 40.1 GB), in the second pass, so nothing
of more than a few GB can run beside it (review R23). Filling took 32 s.

The ECO stage's extraction of the routed database reads, before its repair::

   eco before, slow: setup -18.2 ps, tns -53.0 ps, hold 30.4 ps, tns 0.0 ps, 7 slew and 0 capacitance violators
   eco before, fast: setup 265.2 ps, tns 0.0 ps, hold 10.3 ps, tns 0.0 ps, 0 slew and 0 capacitance violators
   eco: 1 cells added (1 slew buffers, 0 delay cells), 17 resized, 1 removed, 46 nets rerouted

Setup lost 19 ps from global route to extraction (run 021: 5.6 ps). The
repair's route of the 46 changed nets, the first run of run 023's method
inside the flow, was still running when this record was written.

The worst drop of run 024
-------------------------

Run 024's worst VDD point (17.3 mV, limit 14 mV) lay under
``clkbuf_5_0_0_core_clk_regs`` and ``clkbuf_5_1_0_core_clk_regs``, two BUFx24
at the end of rows that stop against the back of map SRAM 0. Rows stop 1 um
from a macro, and the last M5 strap can lie up to 5.4 um short of the row end,
so the rail under such a cell is fed from one side only. The clock tree puts
many of its largest buffers there, because its branch points fall over the
macros and legalization pushes the buffers to the nearest free site: 245 of the
tree's 1,291 clock buffers of drive 12 or more lay within 5.4 um of a macro at
a row end.

Four rules were tried in the clock stage (``flow/clock.tcl``), all on the same
placement:

A. After timing repair, every such buffer at a macro row end or within 5.4 um
   of another on a shared rail moved to the nearest free place: 461 buffers
   moved, 40 found no room.
B. The same before timing repair, for the row ends alone, with the new place
   kept off the other buffers' rails: 245 moved.
C. No move (run 021's flow).
D. Before timing repair, each buffer at a macro row end moves straight out to
   5.4 um from the macro, and nothing else: 239 moved, 28 stayed where the
   legalizer put them back, and 6 had no room inside the core.

Runs A and B were stopped during global route's repair, on a misreading of
its progress table: its rows stood at -51 ps and -59 ps, and those were
mistaken for the end of the repair. The log of run A shows that its setup
repair in fact ended at +0.573 ps. Its hold repair was then at about 1,000
buffers, against 286 in run 021, because the buffers moved after the clock
stage's own hold repair. The messages of commits ``77da3cd`` and ``0cad86e``
give the misread figures as results. They are not.

.. list-table::
   :header-rows: 1

   * - Rule
     - Buffers moved
     - Setup at the start of global route's repair
     - Setup after it
     - Hold buffers of global route
   * - A
     - 461
     - -114.9 ps, 628 endpoints
     - +0.573 ps
     - about 1,000 when stopped
   * - B
     - 245
     - -78.3 ps, 591 endpoints
     - stopped at -59.2 ps
     - not reached
   * - C
     - 0
     - -88.1 ps, 583 endpoints
     - +0.177 ps
     - 286
   * - D
     - 239
     - -84.3 ps, 583 endpoints
     - +0.786 ps
     - 344

Run C equals run 021's global route in every figure of its repair. The run
goes on with rule D, with no overflow at global route (M2 43.6%, M3 36.5%).

The flow's drop analysis on both global-route databases
(``analyze_power_grid`` at SS with the tool's default activity, 221 mW, every
top strap a source, wires estimated from global routing) reads:

.. list-table::
   :header-rows: 1

   * - Point
     - Rule C
     - Rule D
   * - Worst VDD drop
     - 22.8 mV (3.26%)
     - 23.1 mV (3.30%)
   * - Mean VDD drop
     - 9.28 mV
     - 9.28 mV
   * - ``clkbuf_5_0_0`` and ``clkbuf_5_1_0``
     - 20.8 mV at x = 32.94 um
     - 12.3 mV at x = 29.70 um
   * - ``clkbuf_sram_6``, beside the reversal buffer's SRAM
     - 21.1 mV at x = 134.51 um
     - 16.3 mV at x = 137.86 um
   * - Packer clock leaves at the core's east edge
     - 19.7 mV
     - 19.7 mV

With the tool's default activity the worst point of both is a placement
fanout buffer (``fanout12618``) at a row end against a macro at x = 133 um,
which the rule leaves alone. Sign-off's analysis uses the workload's
activity, in which the clock buffers lead. Its figure on run 021 (17.3 mV)
was 0.83 times the flow's at the same cells (20.8 mV). At that ratio the
packer clock leaves, at the east end of their rows against the core's edge,
would read about 16 mV, over the limit. Row ends at the core's edge are fed
from one side in the same way, and the rule does not cover them.

Two probes on rule D's global-route database show where the rest of the
drop lies. Both estimate wires from placement, where the figures above use
global routing, so they are compared with a baseline of their own (22.2 mV
worst, 8.99 mV mean):

* Moving the 19 clock buffers of drive 12 or more that lay within 5.4 um of
  the core's east and west edges out to 5.4 um changed the worst drop by
  nothing, and the packer's clock leaves by about 1 mV (19.0 to 18.4 mV at
  the worst of them). Those leaves stand in a column of BUFx24 at x = 279
  to 281 um, y = 21 to 33 um, so their drop is the column's, not the row
  end's.
* The grid rebuilt by ``pdngen`` from ``flow/pdn.tcl`` on that database read
  22.2 mV, as the baseline. With the M5 straps at a pitch of 2.7 um in
  place of 5.4 um it read 16.0 mV worst (2.29%) and 7.41 mV mean, the
  packer's leaves 15.7 mV, ``clkbuf_5_0_0`` 9.1 mV, and the placement
  fanout buffer at x = 133 um left the worst points. At the ratio of 0.83
  between sign-off's figure and the flow's, the worst point would read about
  13 mV (1.9%). The extra M2-to-M5 via stacks take M3 and M4 tracks, which
  were not measured.

Not done
--------

* The ECO, the final stage and the sign-off of rule D. The ECO stage had
  started when this record was written.
* The denser M5 straps in the flow. They change the floorplan stage, so every
  later stage is run again, and their cost in routing was not measured.
* The flow's drop analysis was run on global-route databases only, with
  estimated wires.
