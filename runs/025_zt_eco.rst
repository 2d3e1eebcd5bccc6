Revision 1 as an ECO on revision 0's database
=============================================

Revision 1 (zero-tree signaling) changes the next state of 28 registers of
revision 0 and adds no flip-flop. It is made as an ECO on revision 0's
database in three make targets:

* ``make zt-synth`` synthesizes the patched RTL of ``build/zt`` with the
  flow's own settings into ``build/zt/orfs``. Its ``1_2_yosys.v`` (125,993
  cells, 8 min, 0.7 GB) is the netlist that sign-off's ``equiv`` compares
  with, as ``files.synth`` of ``signoff/harbinger_enc_zt.toml``.
* ``make zt-eco`` edits the base revision's ``5_route.odb`` with
  ``eco/zt_eco.tcl`` and writes the revision's own ``5_route.odb``.
* ``make zt-final`` runs the ORFS final stage (``do-final do-gds``) on it in
  ``build/zt/orfs`` for ``6_final.odb`` and the GDS. ``make zt-slack`` then
  reports the changed registers' slack on both final databases.

The ECO reads ``5_route.odb`` and not ``6_final.odb``, because the final
stage adds nothing to the database on this platform (no density fill, only
global connections), and the revision then passes through the same final
stage as the base instead of going through it twice. Each stage has a
content stamp, as in the main flow.

Edit
----

``eco/zt_patch.py`` plans the edit on the database's own netlist, written by
``write_verilog``, against the synthesized revision 1. It simulates the next
state of every register of both netlists on 16,384 random states, with
unnamed registers paired by their next state and ``scan_en`` and
``test_mode`` held at 0. The 28 registers of the specification differ, and
no other. ``u_packer.hold_word[36]`` does not differ, because the frame
trailer never loads it (its enable holds ``~grant_f``), so it is left alone.
The plan stops when a listed register is missing from either netlist, or
when a register outside the list differs.

The member-code registers are then simulated for all 65,536 values of the
record fields that the member codes read (``word_data[56:53]``, ``[51:48]``
and ``[39:32]``), with the other leaves random:

* The revision 0 outputs of ``u_unary_2`` and ``u_unary_3`` are taken from
  nets that only those fields decide. Ten of the fourteen exist as nets.
  ``model_count0[0]`` and ``values0[0]`` of each unit are made from two such
  nets and one gate.
* The load condition is where a register's next state does not follow its
  state. Sixteen registers have a data pin, a gate input that the register
  loads as it is or inverted and that nothing else reads. That pin moves to
  the corrected value. The other nine get a multiplexer from the load
  condition and their own state.
* The correction of ``eco/member_correction.v`` and a new adder for
  ``item2_length_unary23`` are mapped as one module with the flow's speed
  script, its SS libraries and its excluded cells.
* For ``u_regs.response[4]``, ``u_packer.out_data[36]`` and
  ``out_data[100]`` the next state only gains ones in revision 1. The term
  gained is a product of two or three existing nets, found over every value
  of the 12 to 19 leaves of both cones, and an OR gate is placed before
  ``D``.
* Cells that the edit leaves without loads are removed.

On the placed database the first plan also took, where a unit output had no
net of its own, nets equal to it only where the registers load. Those nets
carry the late load condition into the correction and the adder, and
``item2_length_unary23[1]`` went from +171.9 to -49.6 ps at placement (ideal
clocks). The two-net gates above replaced them, and the same endpoint then
read +84.8 ps.

Each new cell starts at the mean of the cells that drive it and that it
drives, and ``detailed_placement`` legalizes it with every existing cell
locked. The maximum displacement was 1.8 um on ``3_place.odb`` and 8.0 um on
``4_cts.odb``. On a routed database the stage then follows
``flow/eco.tcl``: the changed nets lose their wires, ``global_route
-end_incremental`` runs, and ``flow/eco_route.tcl`` routes ``eco_nets`` with
the new cells in ``eco_cells``. It stops on any router marker, on more than
150 added cells and on a missing register. Fillers take their names from row
and site, so that a full ``filler_placement`` keeps every filler of an
untouched gap. On the placed trial, removing one cell and filling again kept
165,142 of 165,144 fillers by name, master and place. The stage reads no
Liberty and times nothing, which held the global-route trial with the
router's own session to 4.6 GB. The global-route step's own script narrows
``DONT_USE_CELLS`` through the Liberty cells, which without Liberty left the
list empty, and the first trials without Liberty mapped the patch with
``xp`` cells. The stage now puts the list back,
and the plan stops when the list is empty or when the mapped patch holds an
excluded cell.

Checks of the edit
------------------

Inside the stage the netlist written from the edited database is checked
twice against revision 1. Every register's next state is compared on random
states, and the member-code registers for every value of the record fields.
Yosys then proves the next state of the 29 listed registers equal in both
netlists, with the cones' library cells read from Liberty and the leaves as
free inputs::

   zt_patch: 19833 registers match revision 1 on 16384 random states (209 of revision 1 have no loads and are not in the database), the 25 member-code registers for every record field value
   zt_patch: Yosys proves the next state of the 29 registers equal to revision 1 over 108 leaves

The 209 registers that the database lacks are unloaded registers of the
synthesized netlist, which the flow has removed by the floorplan stage.
``make zt-check-bad`` plans the edit again with a correction that leaves the
raw ones unmasked. Both checks reject it::

   zt_patch: the edited netlist differs from revision 1 in ['u_binarizer.item2_raw_ones[10]', 'u_binarizer.item2_raw_ones[11]', ...
   zt_patch: the cones of 29 registers differ from revision 1 (.../plan_bad/cones/cones.log): ['next_u_binarizer_item2_raw_ones_12_']
   both checks rejected the broken correction, as they must

Sign-off's ``equiv`` passed on the edited clock-tree database (3 min 10 s,
1.8 GB) and on the final database of the global-route trial. It failed on
the unedited clock-tree database, with the 28 changed registers and 46 of
``u_tree_coder.u_walk``, whose correspondence passes through an unnamed
register::

   pass registers: 19836 of 19836 registers' next states proved equal to the synthesised netlist
   fail registers: 74 of 19879 registers' next states differ from the synthesised netlist: u_binarizer.item2_bins[4], ...

Trials
------

The routed database of this rebuild was not ready within the session, so the
stage ran only on the base revision's earlier databases, each in its own
folder (``ZT_BASE_STAGE``, ``ZT_ECO_WORK``). ``5_1_grt.odb`` has global
routes but no wires. It went through the routed path from a copy of
``eco/zt_eco.tcl`` that routes only the changed nets, and then through the
final stage. That trial ran before the excluded cells were put back, so its
patch of 103 cells holds ``xp`` cells, and its figures show how the path
works, not the cells of the ECO. It was not run again, because the base's
detailed route then held 43 of the 47 GB. Sign-off's ``frozen`` check and
the goals compared each result with its own start, using a copy of the
sign-off configuration in the trial's folder. The goals that other checks
measure (bench cycles, die area) had no figure in these partial runs.

.. list-table::
   :header-rows: 1

   * - Start
     - Cells added
     - Cells removed
     - Cells moved
     - Nets rerouted
     - Router markers
     - Time
     - Peak memory
   * - ``3_place.odb``
     - 107
     - 45
     - not run
     - n/a
     - n/a
     - 1 min 53 s
     - 1.0 GB
   * - ``4_cts.odb``
     - 107
     - 45
     - 0
     - n/a
     - n/a
     - 1 min 56 s
     - 1.0 GB
   * - ``5_1_grt.odb``, with ``xp`` cells
     - 103
     - 45
     - 0
     - 175
     - 0
     - 8 min 50 s (6 min 33 s routing)
     - 2.0 GB, router session 2.7 GB
   * - allowed
     - 150
     - no limit
     - 300
     - no limit
     - 0
     -
     -

In both sign-off comparisons ports, pins, pin order, outline and clock tree
were unchanged, and the 153,958 fillers that the global-route trial's stage
placed were not counted. The final stage and GDS of that trial took
9 min 10 s at 3.4 GB.

Setup and hold slack of the changed registers on ``4_cts.odb`` with
placement parasitics and propagated clocks, before and after the edit:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - worst of the 28
     - +8.7 (``item2_raw_ones[11]``)
     - +17.8 (``item2_model_count[5]``)
     - +25.1 (``out_data[36]``)
     - +28.6 (``item2_bins[5]``)
   * - ``item2_model_count[5]``
     - +20.8
     - +17.8
     - +52.2
     - +52.2
   * - worst of ``item2_length_unary23``
     - +45.0 (bit 3)
     - +54.6 (bit 3)
     - +40.4 (bit 2)
     - +40.4 (bit 2)
   * - whole design
     - -54.7
     - -54.7
     - -40.5
     - -40.5

The design's worst paths lie elsewhere (``u_ring_node.packet[0]`` and an
SRAM input) and are those of the database before its global-route repair.
The new adder takes 52 to 97 ps from bits 0, 1, 2 and 4 of
``item2_length_unary23``, while the multiplexers lift the nine registers
without a data pin by 73 to 234 ps.

Not run
-------

* The stage on the routed ``5_route.odb``, its final stage and GDS, and so
  the router markers, time and memory of a real ECO round, the slack on
  extracted parasitics (``make zt-slack``) and sign-off's ``frozen`` and
  ``equiv`` against the base's ``6_final.odb``. The commands are
  ``make zt-final ZT_JOBS=4``, ``make zt-slack`` and ``signoff run
  signoff/harbinger_enc_zt.toml --only equiv,frozen,goals --out
  build/signoff/zt-equiv``.
* Slack on extracted parasitics of any trial. The global-route trial's
  extraction covers only the changed nets.
* The routed path with the patch as now mapped. Its only trial is the
  global-route one with ``xp`` cells above.
