Revision 1 on run 027's routed database, its views and its sign-off
==================================================================

Revision 1 (zero-tree signaling) was made as an ECO on the base revision's
routed database of run 027 (``5_route.odb``), then taken to its final
database and GDS, its views and its whole sign-off::

   make zt-final ZT_JOBS=4
   make zt-own-checks ZT_FINAL=
   make views REVISION=zt VIEWS_RESULTS=build/zt/orfs/results/asap7/harbinger_enc/base
   signoff run signoff/harbinger_enc_zt.toml -j 11 --record

The ECO ran at commit ``0486761`` beside the base revision's sign-off.

The ECO
-------

::

   zt_patch: 19833 registers match revision 1 on 16384 random states (209 of revision 1 have no loads and are not in the database), the 25 member-code registers for every record field value
   zt_patch: Yosys proves the next state of the 29 registers equal to revision 1 over 108 leaves
   zt_patch: 107 cells added, 45 removed, 25 member-code and 3 revision registers rewired
   eco route: round 1, 179 nets, 2 router markers, 783 s
   eco route: zt_eco_66 moved to 172152 19170 from a blocked pin
   eco route: zt_eco_59 moved to 173826 18630 from a blocked pin
   eco route: round 2, 10 nets, 0 router markers, 1025 s
   zt eco: 107 cells added, 45 removed, 0 moved, 179 nets rerouted, 0 router markers, 1293 s, peak 2.3 GB

The ECO stage took 22 minutes at 4 threads and ``make zt-final`` 37 minutes
in all, beside the base revision's sign-off. The two cells moved in round 2
are new cells. The own checks passed on its final database: the scan shift
through all 17 chains, the four-state reset check on its RTL, and an SLVT
share of 5.1%.

Views
-----

``make views`` for revision 1 stopped first on a missing chain order: its
results had no ``scan_chains.tsv``. The ECO adds no flip-flop, so its rule
now copies the base revision's (commit ``2980e6b``; the file was copied by
hand for this run). Every view check then passed: 247 LEF pins on labelled
GDS pin shapes, both Liberty views within 0.5 ps of the block, and the pin
order. The pin order file is byte for byte the base revision's, and the LEF
abstract equals the base's but for its header. The base revision's views
took 25 minutes beside the sign-off, revision 1's 23.

The sign-off
------------

The first try ran beside the base revision's sign-off and both views builds,
and the out-of-memory killer stopped its main process at 7.4 GB, nine
minutes in (the base revision's held 17 GB). ``make signoff`` now runs the
two sign-off runs one after the other. Run alone, it ended::

   SIGNOFF FAIL harbinger_enc_zt (not signed off): 27 passed; failed: routing, lvs; not applicable: antenna, rebuilt, levels, faults, record
   fail rules/Short/M2: 1 in .../routing/violations.txt: net14105 and zt_eco_net_29 at 171.153 19.089 um
   fail shorts: 1 shorts: net14105 to zt_eco_net_29 on V2 at 171.081 19.089 um
   fail shorts (lvs): 1 shorts: net14105 to zt_eco_net_29

It took 3,886 s. Everything else passed, among them::

   pass cells_added : 107 (at most 150)
   pass cells_moved : 0 (at most 300)
   frozen: ports, pins, pin_order, outline, clock_tree: 0 changes each
   pass setup/func/SS : 0.002912 ns (at least 0), u_lane[3].u_coder_lane.range[6]$_SDFFE_PP1P_/QN to u_lane[3].u_coder_lane.range[3]$_SDFFE_PP1P_/D
   pass hold/func/FF : 0.010335 ns (at least 0), u_lift_l25_y.odd_samples[41]$_DFFE_PP_/QN to u_lift_l25_y.levels[0].window.extra_data[9]$_DFFE_PP_/SI
   pass drop/VDD : 1.7977 % (at most 2), 12.6 mV at u_tree_coder.u_map.component[0].u_component.u_map.u_macro (40.116, 23.328)
   pass total : 100.6 mW on the run test=workload,cases=cases, mode func, corner TT
   equiv: all 6 items; rtl: all 7 items; drc: 3 of 3; mutants, coverage, bench, gatesim: all items

The short
---------

``net14105`` is a placement fanout net of the scan enable, routed in the base
revision and frozen in the ECO's route. At the short it runs down on M3 at
x = 171.081 um, jogs east on M2 at y = 19.089 um to x = 171.225 um through two
VIA23, and goes up again. ``zt_eco_net_29`` is a new net; one of its loads is
pin A of ``zt_eco_62``, a new XNOR2x1 placed at (170.748, 18.900) um, whose
pin spans x = 170.855 to 171.329 um and y = 19.021 to 19.107 um, under that
jog. The new net's own wires, read from the database, touch none of
``net14105``'s wires or pins; the contact is between the frozen net's M2 jog
and VIA23 and the new cell's pin. The ECO's route, in which ``net14105`` was
special wiring, reported no marker there.

The new cell's pin A has an M2 bar (0.121 to 0.581 um by 0.180 to 0.198 um
in the kit's XNOR2x1 view), which at the cell's place lies at y = 19.080 to
19.098 um, right on the frozen jog. In the ECO's route session every net
but the changed ones is special wiring, and the router reported no marker
between that special wire and the pin. The base revision's ECO of run 027
found no such case, and its sign-off no short.

The fix (commit ``9a37307``): before it routes, the route session lays the pin
shapes of every cell on a changed net on a grid of 1 um by layer, and tests
each frozen wire and via kept in the region against them. A frozen net that
crosses a pin of another net goes back to the main session, which starts
the round again with that net among the routed ones. On revision 1's ECO
run again with it::

   eco route: 141473 nets frozen, 148977 of their shapes kept, 144 s
   eco route: 1 frozen nets cross a pin of a cell on a changed net (net14105)
   eco route: 180 nets, 1806 of 51947 um2 kept, 4 s

It names the one net of the short, on the input that gave the short, so the
check was seen to fail on a bad input. The round then routed 180 nets to
2 markers, moved the same two new cells, and routed 10 nets to 0 markers in
round 2; the stage took 957 s at 8 threads (its log still counts 179 nets
in round 1, since the crossing net joins inside the round). On the new final
database, sign-off's LVS alone passes with no short::

   signoff run signoff/harbinger_enc_zt.toml --only routing,lvs -j 12 --out build/signoff/zt-routing
   PASS  lvs          7 of 7 items passed, 305 s
   PASS  routing      6 of 6 items passed, 1201 s
   SIGNOFF PARTIAL harbinger_enc_zt (not signed off): 2 passed

The whole sign-off on the new final database then ran alone of the other
sign-off runs, beside the first stages (placement to global route) of the
release run 029::

   signoff run signoff/harbinger_enc_zt.toml -j 8 --record
   SIGNOFF PASS harbinger_enc_zt: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

It took 1 h 05 min 42 s, and its main process held 23.6 GB at its peak
(``/usr/bin/time``). Its figures are those of the failed run but for the
wire length (707,571 um, 4 um more), which it wrote to
``runs/signoff.csv``::

   pass cells_added : 107 (at most 150); cells_moved : 0 (at most 300); cells_removed : 45
   setup at SS +2.912 ps, hold at FF +10.335 ps; drop 1.7977% (12.6 mV), 100.6 mW
   lvs 7 of 7, routing 6 of 6 (router_violations 0), drc 3 of 3 (53,067 markers not judged)
   frozen 5 of 5; equiv 6 of 6; rtl 7 of 7; mutants 96.7% and 90%

The routing check took 3,872 s of the run. ``make zt-own-checks ZT_FINAL=``
passed on the same database in 7 minutes: the scan shift through all 17
chains (16 of 1,231 to 1,236 flops on ``core_clk``, 74 on ``ring_clk``),
the four-state reset check on the patched RTL, and the cell mix (SLVT 5.1%).

``make views REVISION=zt
VIEWS_RESULTS=build/zt/orfs/results/asap7/harbinger_enc/base`` rebuilt
revision 1's views on the new final database in 20 minutes; every view
check passes. The pin order file and the LEF abstract are now byte for byte
the base revision's (run 027's views). At SS the ``core_clk`` port-to-register
slacks are +90.0 ps in setup and +20.6 ps in hold from the mean register
clock, and the views read +488.6 ps and -272.5 ps; at FF, +268.5 ps and
0.0 ps, and +530.4 ps and -196.5 ps in the view.

Not done
--------

* ``make signoff`` for both revisions as one run from a clean checkout, and
  the release run (run 029).
