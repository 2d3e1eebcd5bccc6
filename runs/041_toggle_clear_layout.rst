Run 041: both revisions with the toggle clearing, through sign-off
==================================================================

Run 041 is the layout of release 1.1's RTL: commit ``24fccec`` (the command
toggles cleared through a request that the core acknowledges, review R61),
with the clock stage's scan-input hold cells and the 30 ps setup margin of
commit ``7100824`` (review R60). It was made with ``make grt NUM_CORES=8``
from an empty set of stage stamps, since the RTL changed, and then ``make
route NUM_CORES=12``, whose detailed route was stopped after its first pass,
so that the session could land with the machine free for CI. The next
session restarted it from the global-route database with ``make signoff
NUM_CORES=12 ZT_JOBS=8 SIGNOFF_ARGS=--record`` at commit ``88afc69``, whose
ECO stage adds the port-register step (``flow/eco_port_skew.tcl``) and ends
each round of its route at the 30th iteration.

Cause of R60, read on run 040
-----------------------------

Run 040's setup of -146.7 ps at SS after routing was on the tree map's
``finish_size`` registers, behind HB4xp67 cells that the clock stage's hold
repair had set on the ``select_member1`` registers' output nets. Read on run
040's databases:

* The "required" figures over 320 ps of the FF hold report are arrival
  times that include the clock network's 300 ps. Without the cells, hold
  slack at FF on the routed parasitics would have been +13 to +30 ps on the
  functional inputs and -4 to +25 ps on the scan inputs, so the cells were
  there for the scan inputs and took the functional loads with them.
* Global route's repair reported +0.19 ps, but it reports before its own
  hold repair (231 cells), the legalization after it and the incremental
  route. The written database, estimated again at global-route parasitics,
  held -71.7 ps on the same path (p041 script on run 040's
  ``5_1_grt.odb``).
* From global route to extraction the path's data delay grew by 67 ps and
  the capture clock came 51 ps earlier.

The clock stage now gives each failing scan input its own delay cells at
the pin, on a net of its own, before the general hold repair; both repair
stages aim setup at 30 ps and keep that much when they add hold cells; and
``flow/global_route_check.tcl`` measures timing once more after global
route and repairs setup where it fails.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 041
     - Run 040
   * - Synthesized cells
     - 99,686
     - 99,890
   * - Clock stage
     - 20 min 45 s; 1,755 ring hold cells before 229 pins; 19,308 scan
       hold cells before 17,663 scan inputs; then hold repair on 4,211
       endpoints in two rounds (-234.4 to -83.9 to +20.0 ps, 186 and 38
       cells); setup +30.0 ps, hold -14.3 ps after the last setup repair
     - 34 min 10 s; hold repair on 22,291 endpoints (1,371 and 347 cells)
   * - Global route, before its repair
     - setup -106.4 ps, TNS -854.3 ps, 433 endpoints; 0 overflow after one
       extra iteration, 889,439 um
     - setup -257.6 ps, TNS -8,447.9 ps, 293 endpoints
   * - Global route, written database
     - setup +18.5 ps (``u_tree_coder.u_walk.record_member0_q[29]``), hold
       +19.6 ps, TNS 0; 173 hold cells at this stage; 38 min 34 s
     - -71.7 ps on the tree map's ``finish_size[0]`` (reported +0.19)

``global_route_check.tcl``'s lines::

   global_route_check: before, setup 18.5 ps, hold 19.6 ps
   global_route_check: setup 18.5 ps, TNS 0.0 ps, hold 19.6 ps

The stage's own repair ended at +30.0 ps, and its hold cells and the
legalization after them took 11.5 ps of that. ``make report-grt``, which
reads the functional SDC with the port budgets counted from the clocks' mean
arrival, gives the same setup, +18.5 ps, and hold +14.1 ps at FF from
``pix_data[10]`` to ``u_pix_if.skid_sample[47]``. On that path the skid
register's clock arrives at 376.8 ps against the mean's 297.0 ps at FF, so
the port skew of run 037 (``signoff/pending``) is likely still open; it was
not measured at SS on this run.

.. image:: 041_grt.png
   :width: 480

The global-route database of run 041 (``make report-grt``). The worst ring-domain hold
path at global route is +37.5 ps (``ring_scan_out``). The clock stage ran
in 61% of run 040's time because its general hold repair met 4,211
endpoints instead of 22,291.

Detailed route
--------------

The route ran alone at 12 threads, from the global-route database
(``5_2_route.log``)::

   pass 0   37,179 violations   57 min 55 s
   pass 1    5,228              1 h 9 min 51 s
   pass 2    3,889              52 min 35 s
   pass 3      182              30 min 17 s
   pass 4       10              6 min 32 s
   pass 5        0              49 s
   [INFO DRT-0267] cpu time = 38:31:11, elapsed time = 03:38:08, memory = 37776.59 (MB), peak = 43268.22 (MB)
   Total wire length = 667233 um.

Run 040's route took 3 h 41 min and peaked at 43.9 GB. The cause of the
slower passes since the clock gates (run 034 on) was not read.

ECO stage
---------

On the routed extraction, before any change: setup +7.8 ps at SS, hold
+7.4 ps at FF, no slew or capacitance violator. The stage then:

* moved 21 register clock pins over 55 ps of slew at SS to a nearer leaf
  (the worst 93.7 ps, ``u_lane[2].u_coder_lane.u_bits.chunk[16]``), and 3
  more to a new copy of their leaf buffer;
* found 338 registers on port paths from -36.1 to +40.0 ps of their clock's
  mean at SS and FF, 7 of them over 35 ps; it gave five of the pixel port's
  ``rows_done`` registers two delay cells each and fed the gate
  ``_173557_`` of two late chain-head registers of the tree map from
  ``delaynet_124_core_clk`` through a new cell, which left them from -34.9
  to +32.6 ps;
* repaired hold with 3 cells (-2.6 to +5.4 ps on estimates).

It added 15 cells, removed 1 buffer left without a load and rerouted 33 nets
in one round: the scoped route went from 168 markers to 0 at its 24th
iteration (915 s, 9.1 GB). After the round, on its extraction: setup
+7.8 ps at SS, hold +7.4 ps at FF, no violator. ECO with its extraction:
31 min; final stage and GDS: 16 min.

.. image:: 041_final.png
   :width: 480

The final database of run 041 (``flow/layout_image.py`` on ``6_final.def``).

Sign-off of the base revision
-----------------------------

``signoff run signoff/harbinger_enc.toml -j 12 --record`` on the final
database::

   SIGNOFF FAIL harbinger_enc (not signed off): 26 passed; failed: crossings, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... synth_cells=99905 ... cell_area_um2=18355 wire_length_um=6.6722e+05 power_mw=64.171 period_ns=1 setup_slack_ns=0.007821 hold_slack_ns=0.007365 timed_endpoints=82686 ...

The two failures and what was done:

* ``crossings``: the entry for the ring node's command word named the
  response register's clock gate ``_173814_.ENA``, but on the routed layout
  sign-off names that gate by its buffered output, ``clknet_0__093302_.ENA``,
  and listed the eight command bits to it as unlisted. Both configurations
  now name it so (commit ``ce49125``); ``signoff run --only crossings`` on
  the same database then passed 7 of 7.
* ``clocks``: only the two pending rows failed, because nothing fails under
  them any more, and they are removed from ``signoff/pending``:

  - port skew, worst at SS: 46.5 ps (limit 50) at
    ``u_tree_coder.u_map.component[0].u_component.child_words[6]``, 0 of 305
    port registers over; 41.6 ps at TT and 38.3 ps at FF; the pixel port's
    skid registers are no longer the worst;
  - clock-pin slew at TT: 53.4 ps (limit 60), 0 of 19,882 pins over.

Every other check passed: bench 16 of 16, coverage, mutants (the three
known survivors: ``coder_lane.v:142``, ``lift_l25_state.v:194``,
``binarizer.v:464``), gatesim 24 of 24, equivalence, RTL equivalence (63
compare points on random cycles, as in release 1.0), slack 36 of 36, power
64.17 mW (goal 90), IR drop 1.24% on VDD and 1.16% on VSS, DRC, LVS and
routing. The figures above are in ``runs/signoff.csv``, written by this
failing run. The base revision's own checks passed on the same database
(scan shift through every chain, four-state on the RTL and on the
synthesized and final netlists, gate reset, floorplan, SLVT share 6.3%).

Checks on this RTL
------------------

* ``checks/fourstate_netlist.sh`` passes on the synthesized netlist of
  ``24fccec`` and failed on the placed netlist of ``7100824``: there the
  core's toggle stayed unknown, because its next-state logic reconverges the
  command word, which nothing had loaded. The ring node now clears the
  command word with the toggle.
* CI (``.ci/run`` with an empty HOME on a clean clone of ``24fccec``): 14
  steps passed, 0 failed; placement took 32 minutes beside this run's
  clock stage.

Revision 1
----------

Revision 1's ECO on this layout's ECO database added 109 cells and removed
54, moved none, and left 0 router markers (1,490 s at 8 threads, beside the
base revision's sign-off). Sizing its new cells took setup on placement
estimates from -199.7 to -59.8 ps. Its final stage and own checks passed.
Its sign-off (``signoff run signoff/harbinger_enc_zt.toml -j 12 --record``)
was stopped after 17 minutes so that the session could land; by then it had
passed lock, size, placement, structure, bench 16 of 16, design, crossings 7
of 7 (with the entry's new gate name), grid, coverage, macros, mutants,
frozen 5 of 5, parasitics, electrical and corners, and reported setup at SS::

   setup/func/SS: -0.055619 ns (at least 0), u_binarizer.word_data[50]$_DFFE_PP_/QN to u_binarizer.item2_length_unary23[3]$_DFFE_PP_/D; 4 of 41178 endpoints miss, by 0.1523 ns in all

which stays a pending row. The remaining checks were not run.

Second sign-off of the base revision
------------------------------------

``signoff run signoff/harbinger_enc.toml -j 10 --record`` on the same final
database, at commit ``020143a`` (the crossing entry with the gate's routed
name, no pending row), took 67 minutes::

   SIGNOFF PASS harbinger_enc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_ring_response_cycles=6 bench_cycles_per_pixel=2 synth_cells=99905 die_area_um2=51703 core_area_um2=49784 cell_area_um2=18355 wire_length_um=6.6722e+05 power_mw=64.171 period_ns=1 setup_slack_ns=0.007821 hold_slack_ns=0.007365 timed_endpoints=82686 exceptions=8 excepted_endpoints=364 max_delays_ns=1

Its figures equal the first run's, so ``runs/signoff.csv`` is unchanged.
Items as sign-off gave them:

* setup at SS +7.8 ps (func), ``u_lane[1].u_coder_lane.u_bits.emit_run[0]``
  to ``piece_length_reg[3]``; hold at FF +7.4 ps, a scan input of
  ``u_packer.out_data[104]``; slew 0.3069 ns at SS (limit 0.32);
* port skew at SS 46.5 ps (limit 50), 41.6 ps at TT, 38.3 ps at FF; clock-pin
  slew at TT 53.4 ps (limit 60);
* power 64.17 mW on the workload run at TT (goal 90): macros 35.40 mW,
  clock 13.82 mW, sequential 9.57 mW, combinational 5.39 mW;
* IR drop 1.24% (8.69 mV) on VDD at ``clkbuf_leaf_24_core_clk``, 1.16% on
  VSS;
* bench 16 of 16 (the twelve runs took 50 s, over the 40 s above which
  sign-off notes that gate-level runs and mutants slow), coverage 99.06% of
  lines and 98.86% of branches, mutants 96.7% and 90% with the three known
  survivors, gatesim 24 of 24, equivalence with synthesis (19,896
  registers), equivalence with the RTL (63 of 61,235 compare points on
  random cycles), crossings 7 of 7;
* DRC on 111 of 551 windows (59,129 markers in the 16 rules that stock
  blocks break, not judged), LVS, routing.

Revision 1: sizing ahead of its endpoints
-----------------------------------------

Read on revision 1's first final database: the path at -55.6 ps launches at
``u_binarizer.word_data[50]`` 83 ps later than it captures at
``item2_length_unary23[3]``, whose clock the frozen tree fixes, and spends
218 ps in three of the base's fanout cells (``fanout9135``, a BUFx2 with 22
loads and 128 ps of slew; ``_095566_``, an INVx2 with 16; ``place7486``, a
BUFx2 with 19) and R-flavor gates before the ECO's seven new cells. Sizing
the new cells alone cannot take that back. Since commit ``68611be`` the ECO
also sizes the combinational cells ahead of the endpoints that the new
cells slow under the 40 ps margin, on placement estimates, except cells on a
clock net and cells whose output has under 25 ps of hold slack.

``make zt-final ZT_JOBS=4`` on the base revision's ECO database (1,910 s for
the ECO, beside the base revision's sign-off)::

   zt eco: before sizing, setup -199.7 ps, hold -22.9 ps
   zt eco: 8 endpoints through the new cells under the margin; 149 cells ahead of them under the margin may be sized with the new ones, 1 kept for their hold slack or clock
   zt eco: 24 new cells and 46 existing cells resized, setup -12.0 ps, hold -22.9 ps
   zt eco: 109 cells added, 54 removed, 3 moved, 245 nets rerouted, 0 router markers, 1910 s, peak 3.8 GB

The figures before the route are on placement estimates for every net, so
they read below the routed ones; the worst path through the new cells was
+49.9 ps there. On the final database's extraction at SS, setup is +8.0 ps,
and the four member-code endpoints are off the worst list (the worst is the
base's own lane-1 path). The revision's own checks passed on it (scan
shift, four-state on its final netlist, gate reset, SLVT share 6.3%).

Sign-off of revision 1
----------------------

``signoff run signoff/harbinger_enc_zt.toml -j 12 --record`` on that final
database, at commit ``68611be`` with the pending row removed, took 52
minutes::

   SIGNOFF PASS harbinger_enc_zt: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: bench_ring_response_cycles=6 bench_cycles_per_pixel=2 synth_cells=1.0046e+05 die_area_um2=51703 core_area_um2=49784 cell_area_um2=18360 wire_length_um=6.6772e+05 power_mw=64.534 period_ns=1 setup_slack_ns=0.007976 hold_slack_ns=0.007339 timed_endpoints=82686 exceptions=8 excepted_endpoints=364 max_delays_ns=1

Items as sign-off gave them: setup at SS +8.0 ps on the base's lane-1 path;
hold at FF +7.3 ps on the same scan input as the base; frozen 5 of 5 (ports,
pins, pin order, outline, clock tree); goals 109 cells added and 3 moved;
port skew 46.4 ps at SS; clock-pin slew 53.4 ps at TT; power 64.53 mW; IR
drop 1.25% on VDD and 1.16% on VSS; bench 16 of 16 (53 s), coverage 99.07%
and 98.86%, mutants 96.7% and 90% with the same three survivors, gatesim 24
of 24, equivalence with revision 1's synthesis (19,896 registers) and with
its RTL (63 compare points on random cycles), crossings 7 of 7, DRC, LVS and
routing. ``runs/signoff.csv`` now holds these figures for revision 1.

Views
-----

``make views`` for each revision, with ``VIEWS_RESULTS`` naming the results
folder by its absolute path so that make takes the final databases as they
are: every view check passed for both (the LEF's pins against the GDS's
labels, both Liberty views against the block at SS and FF, pin order, 245
signal pins). They were made again after the comment change in
``constraints/boundary.sdc``, whose comments the hand-off SDC views carry.
