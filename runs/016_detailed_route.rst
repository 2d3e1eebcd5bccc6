Detailed route of the side-stream netlist
=========================================

The global route of run 014 (commit ``383c544``) was taken through detailed
routing with ``make route WORK=build/orfs2 NUM_CORES=8``, keeping the global
route with ``-o`` because the clock scripts had changed since (run 013b). The
stage took 2 hours 56 minutes, 16 of them in pin access, and peaked at
41.2 GB, almost all of the machine. The router's markers fell to none by the
eighth iteration::

   [INFO DRT-0199]   Number of violations = 37624.
   [INFO DRT-0199]   Number of violations = 4246.
   [INFO DRT-0199]   Number of violations = 2964.
   [INFO DRT-0199]   Number of violations = 46.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.

No antenna rule is broken (the technology LEF has none). The signal wires
are 670,425 um long, on M2 to M7 only (M7 2,868 um), with 1,327,247 vias.

``make report-route`` extracts the routed database and reads it at each
corner with the functional SDC::

   slow: setup 14.9 ps, tns 0.0 ps, hold 11.4 ps, tns 0.0 ps
   fast: setup 238.6 ps, tns 0.0 ps, hold -1.7 ps, tns -2.3 ps

The worst setup path is the core-to-ring crossing into
``u_ring_node.packet[1]``, which carries the ring's hold cells (runs 013 and
014), with 59.6 ps under its 1 ns maximum delay. Against global route, setup
gained 5.1 ps and hold at FF lost 11.7 ps. The hold misses at FF are left to
the ECO stage on the routed database, which is not written yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route (run 014)
     - Detailed route
   * - Worst setup, TNS (SS)
     - +9.8 ps, 0
     - +14.9 ps, 0
   * - Worst hold (FF), TNS
     - +10.0 ps, 0
     - -1.7 ps, -2.3 ps
   * - Router markers
     - n/a
     - 0
   * - Instances
     - 136,721
     - 136,721 and filler cells

The picture is ``016_routed.png``.

``make final`` wrote the final database and the GDS in 13 minutes. Its own
drop analysis, with M8 and M9 given the extraction rules' resistance, reads
3.54% on VDD and 3.65% on VSS at SS, against the specification's 2%::

   Worstcase IR drop: 2.23e-02 V
   Percentage drop  : 3.54 %

Sign-off was then run on ``6_final.odb`` and the GDS, a few groups at a time
(``signoff run ... --only timing``, ``--only placement,macros,grid,routing,
antenna,crossings,equiv,structure`` and ``--only power,ir,drc,lvs``, each with
its own ``--out``)::

   FAIL  electrical   7 of 13 items passed, 817 s
           fail slew/func/FF: 71 pins over; worst _204234_/A 0.3635 ns (at most 0.32)
   FAIL  slack        34 of 36 items passed, 822 s
           fail hold/func/FF: -0.00211 ns (at least 0), core_rst_n to u_core_reset_sync.stage1$_DFF_P_/D
   PASS  corners, parasitics, clocks, sdc, constrained, exceptions
   PASS  placement, structure, grid, equiv, macros, crossings
   PASS  routing      6 of 6 items passed, 1740 s
   N/A   antenna (no antenna rule in the technology LEF)
   PASS  lvs          7 of 7 items passed, 485 s
   PASS  power        4 of 4 items passed, 969 s
   PASS  ir           2 of 2 items passed, 1547 s
   figures: setup_slack_ns=0.014881 hold_slack_ns=-0.00211 timed_endpoints=80690

Setup is met in both modes at SS, TT and FF. Hold at FF misses on the two
paths from ``core_rst_n`` into the first stage of its synchronizer, and the
slew limit of 0.32 ns is exceeded on 46 to 71 pins. Both are left to an ECO
stage on the routed database. Sign-off's drop analysis, at the workload's
99.0 mW at TT with the macro powers and fed at the M9 block pins, reads
1.83% on VDD and 1.68% on VSS, within the 2% limit. The flow's own figure
above is taken at SS with its own power estimate, so the two differ. The DRC
deck (111 windows) had not finished when this record was written, and gate-level simulation of the final netlist was stopped to free
memory for them. The open items stand in ``signoff/pending``.
