ECO, final stage and whole sign-off of run 026
==============================================

Run 026's routed and filled database (rule D, no router marker) went through
the ECO stage, the final stage and the whole sign-off with::

   make signoff NUM_CORES=12 SIGNOFF_ARGS=--record

The ECO stage ran four times, on commits ``675f61d``, ``65ee912``,
``81d5a3c`` and ``0486761``, because its route left one marker that the
stage's rules could not clear. Each attempt is given below. Nothing before
the ECO stage was run again.

The ECO repair
--------------

The extraction reads, before and after the repair::

   eco before, slow: setup -18.2 ps, tns -53.0 ps, hold 30.4 ps, tns 0.0 ps, 7 slew and 0 capacitance violators
   eco before, fast: setup 265.2 ps, tns 0.0 ps, hold 10.3 ps, tns 0.0 ps, 0 slew and 0 capacitance violators
   eco: 1 cells added (1 slew buffers, 0 delay cells), 17 resized, 1 removed, 46 nets rerouted
   eco after, slow: setup 2.9 ps, tns 0.0 ps, hold 30.4 ps, tns 0.0 ps, 0 slew and 0 capacitance violators
   eco after, fast: setup 265.1 ps, tns 0.0 ps, hold 10.3 ps, tns 0.0 ps, 0 slew and 0 capacitance violators

The repair is the same in all four attempts. The stage's extraction has
equalled sign-off's figures before: run 021's ECO stage read -5.4 ps of
setup at SS and +0.7 ps of hold at FF before its repair, and run 024's
sign-off of that database read -5.413 ps and +0.734 ps. On that basis the
two pending rows (setup and drop) were removed before this sign-off
(commit ``973911f``).

The route of the changed nets
-----------------------------

Round 1 routed the 46 changed nets in a session where every other net was
frozen (run 023's method, the first time inside the flow). The router's
markers went from 297 to 1 in ten iterations::

   eco route: 1 router markers, 0 nets outside the region, 904 s, peak 7.6 GB
   eco route: round 1, 46 nets, 1 router markers, 909 s

The marker is an M3 spacing fault between ``net12587``, one of the 46 (a
placement fanout net with some twenty loads), and the M3 landing of a VSS
via stack from the M2 rail to the M5 strap at (159.0, 51.84) um::

   violation type: Metal Spacing
     srcs: net:VSS net:net12587
     bbox = (158.9970, 51.8230) - (159.0120, 51.8570) on Layer M3

No changed cell lies within 1 um of it, so the stage's only rule for a
further round (move the changed cell beside a marker) did not apply.

.. list-table::
   :header-rows: 1

   * - Commit
     - Rule for a marker with no changed cell beside it
     - Result
   * - ``675f61d``
     - none: the stage stops with the marker
     - stopped by its own check: ``eco: 1 router markers in 5_4_eco_drc.rpt``
   * - ``65ee912``
     - the marker's net alone is routed again, everything else frozen
     - the same marker in round 2 (41 to 1 in ten iterations), and again in
       round 3, which was stopped
   * - ``81d5a3c``
     - the unchanged cells on the marker's net within 1 um move
     - nine cells moved up to 2.7 um, under frozen wires; round 2 (25 nets)
       went from 253 to 20 markers, and round 3 was stopped with 14 shorts
       left
   * - ``0486761``
     - the marker's net and the nets of every cell within 2 um of it are
       routed again, and no cell moves
     - round 2: 299 nets, 510 markers to 0 in seven iterations

The last rule is the help's advice for a pin without access: destroy the
wires of the neighbors too. With it the route took 1,332 s over two rounds,
and the whole ECO stage, with its two extractions and reports, 1,935 s
(32 min) at 12 threads. The route's sessions peaked at 7.6 GB. Review
finding R24 asks for under 30 minutes a round: round 1 took 15 minutes and
round 2 about 7.

Sign-off's drop analysis on run 026
-----------------------------------

The flow's own analysis had put the packer's clock leaves at about 16 mV in
sign-off's terms (run 026). Sign-off's drop analysis was run alone on run
026's routed and filled database, before the ECO::

   signoff run signoff/harbinger_enc.toml -D results=PROBE --only ir -j 2 --out build/signoff/ir026

The first try read the database as the route leaves it, and failed: the
route stage's repair cells have no supply connection until the final stage
runs ``global_connect`` (``the current of rebuffer33081, hold33108, hold33106
and 372 more cannot be counted, since their supply pins are on no supply
net``). A copy with ``global_connect`` and nothing else changed read::

   pass drop/VDD: 1.7977 % (at most 2), 12.6 mV at u_tree_coder.u_map.component[0].u_component.u_map.u_macro (40.116, 23.328)
   pass drop/VSS: 1.6787 % (at most 2), 11.8 mV at u_tree_coder.u_map.component[0].u_component.u_map.u_macro (40.116, 22.944)
   note: static, with ideal supplies: VSS over its 13 pin shapes on M9; VDD over its 13 pin shapes on M9

Run 024 read 2.47% on VDD at the two BUFx24 at map SRAM 0's row end. With
rule D those buffers stand 5.4 um out, and the worst VDD point is now the
map SRAM itself. The packer's clock leaves, which the flow's vectorless
analysis put next, are not the worst point with the workload's activity:
the ratio of 0.83 taken from one point of run 024 does not carry to other
cells.

Denser M5 straps (not taken)
----------------------------

The denser M5 straps that run 026 named as the next step were tried in a
work folder of their own (the floorplan stage with ``-pitch 2.7`` in place of
``5.4`` on M5, then placement and the clock tree at 6 threads). Global
route's first pass read, against run 026 D::

   M3 resources 1,074,843 to 1,033,740 (-3.8%), usage 36.47% to 37.20%
   M4 resources 1,083,437 to 1,056,802 (-2.5%), usage 23.53% to 23.69%
   M5 resources 1,303,036 to 1,212,870 (-6.9%), usage  9.18% to 10.41%
   overflow 0, wire length 954,780 to 956,885 um

The run was stopped in global route's repair once sign-off's analysis above
passed, and the change was not committed. Its cost in detailed routing was
not measured.

The final stage and the whole sign-off
--------------------------------------

The final stage took 13 minutes. The whole sign-off ran with ``-j 12`` and
the own checks beside it, and ended::

   SIGNOFF PASS harbinger_enc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks passed (build/orfs/own_checks.log)

It took 3,337 s (56 minutes; routing, drop, DRC and the RTL check last). Its
main process held about 17 GB, and one routing tile's OpenROAD 9.8 GB. The
figures went to ``runs/signoff.csv``. Sign-off's own lines for the classes
that were open after run 024::

   pass setup/func/SS : 0.002912 ns (at least 0), u_lane[3].u_coder_lane.range[6]$_SDFFE_PP1P_/QN to u_lane[3].u_coder_lane.range[3]$_SDFFE_PP1P_/D
   pass hold/func/FF : 0.010335 ns (at least 0), u_lift_l25_y.odd_samples[41]$_DFFE_PP_/QN to u_lift_l25_y.levels[0].window.extra_data[9]$_DFFE_PP_/SI
   pass slew/func/SS : 0 pins over; worst place11684/A 0.3193 ns (at most 0.32)
   pass drop/VDD : 1.7977 % (at most 2), 12.6 mV at u_tree_coder.u_map.component[0].u_component.u_map.u_macro (40.116, 23.328)
   pass drop/VSS : 1.6787 % (at most 2), 11.8 mV at u_tree_coder.u_map.component[0].u_component.u_map.u_macro (40.116, 22.944)
   pass total : 100.2 mW on the run test=workload, mode func, corner TT
   pass deck : ran 258 rules
   note: the deck ran on 111 of the die's 551 windows; --seed draws others
   note: 53057 markers lie in 17 rules that stock blocks break too, and are not judged
   pass registers : 20037 of 20100 registers' next states proved equal to the RTL
   note: not a full proof: 63 of 61077 compare points rest on 20000 random cycles

The worst setup path is again one coder lane's range update, now +2.9 ps
after the ECO's 17 resized cells. The shift mode's worst setup path is the
core-to-ring crossing into ``u_ring_node.packet[1]`` at +39.9 ps under its
1 ns bound (review R28). The slowest slew is 0.3193 ns, 0.7 ps under the
limit, at a placement buffer's input.

The own checks on the same database: the scan shift through all 17 chains
of the final netlist, the four-state reset check, the floorplan check at
the floorplan and after placement, and an SLVT share of 5.1%.

The picture ``runs/027_final.png`` is the final database, drawn by
``make report-route ROUTE_STAGE=6_final``.

Stage times
-----------

Runs 026 and 027 timed each stage of the base revision once, on commits that
changed only the stages after it ran:

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Time
     - Run
   * - Synthesis
     - 1
     - 8 min
     - 026
   * - Floorplan
     - 12
     - 3 min
     - 026
   * - Placement
     - 12
     - 25 min
     - 026
   * - Clock tree
     - 7
     - 20 min
     - 026
   * - Global route
     - 7
     - 34 min
     - 026
   * - Detailed route and fill
     - 12
     - 1 h 46 min
     - 026
   * - ECO
     - 12
     - 32 min
     - 027, fourth attempt
   * - Final
     - 12
     - 13 min
     - 027
   * - Sign-off, own checks beside it
     - 12 jobs
     - 56 min
     - 027

They add up to 4 h 57 min. No single ``make signoff`` from a clean checkout
has run through all of them, so review R22 stays open.
