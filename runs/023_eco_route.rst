ECO route of the changed nets alone
===================================

An ECO round on the routed and filled database (136,754 instances, 128,316
signal nets) cost about two hours at 42 GB with ``detailed_route`` run on
the whole database (runs 017 and 019). Pin access covers every instance
(16 to 17 minutes on 8 threads), and once the database holds routing the
router's first passes cover every region of the die (34 to 41 minutes
each). Any marker left after the first pass costs two more such passes, and
the router then also moves the wires of untouched nets beside its markers.

``flow/eco_route.tcl`` routes only the changed nets, and no other wire is
written. ``flow/eco.tcl`` sources it after its edits and ``global_route
-end_incremental``, with the changed nets in ``eco_nets`` and the new and
resized cells in ``eco_cells``. It writes a copy of the database and starts
``flow/eco_route_scratch.tcl`` in a session of its own, which works on that
copy and is then discarded:

* every signal net outside ``eco_nets`` becomes a special net, with the
  shapes of its wire near the changed nets as special wires, so that the
  router neither routes nor moves it and pin access skips its pins;
* cells, frozen shapes and supply shapes farther than the margin
  (``ECO_ROUTE_MARGIN``, 3 um) from the changed nets' guides and pins are
  left out, which leaves 8 to 11% of the die;
* ``detailed_route`` runs with the flow's settings, 8 access points a pin
  (``ECO_ROUTE_MIN_ACCESS_POINTS``) and at most 10 iterations
  (``ECO_ROUTE_END_ITERATION``);
* the changed nets' wires are written out opcode by opcode, with the
  router's own vias.

The main session encodes those wires into its own database, decodes them
again and compares them with the routed ones. A routed wire must keep 1 um
inside the kept region, so that every shape within 1 um of it was in the
copy, or the stage stops with an error. Where a marker remains within 1 um
of a cell of ``eco_cells`` on one of its nets, that cell moves out from
under a placement blockage 1 um wider than itself on either side, with every
other cell locked, and its nets are routed in a further round
(``ECO_ROUTE_ROUNDS``, at most 3). ``flow/eco_wires.tcl`` holds the decoding
and encoding that both sessions use.

Test edits
----------

The test input is run 017's ``5_3_fillcell.odb``, worked on in
``build/eco_proto``. ``build/eco_proto/edit.tcl`` makes each edit in the
manner of ``flow/eco.tcl``: fillers removed, ``global_route
-start_incremental``, ``insert_buffer`` before input pins (BUFx2_ASAP7_75t_R,
and HB1xp67_ASAP7_75t_R for every fourth), unchanged cells locked around
``detailed_placement``, the changed nets' wires destroyed and
``global_route -end_incremental``. The third edit is the ECO stage itself,
run from a copy of ``flow/eco.tcl`` changed as below, with run 017's SPEF.

.. list-table::
   :header-rows: 1

   * - Edit
     - Cells added
     - Nets rerouted
     - Placement
   * - spread
     - 40
     - 80
     - the input pin nearest the centre of each of 6 x 6 tiles of the core,
       and 4 SRAM inputs
   * - cluster
     - 158
     - 316
     - 14 x 14 tiles of a 40 x 40 um window (x 120 to 160 um, y 70 to
       110 um), and 6 SRAM inputs
   * - ECO stage
     - 32
     - 55
     - 13 slew buffers and 19 hold buffers from the stage's own repair

Results
-------

Every attempt ran on 3 threads beside other jobs. The peak memory is that of
the largest process, the scratch session; the main session held 0.7 to
6.2 GB beside it. ``build/eco_proto/dump_wires.tcl`` dumps each signal
net's wire as its raw opcodes and data, the supply nets' boxes, and every
instance's master, location, orientation and status, and
``build/eco_proto/compare.py`` compares the dump of a result with that of
run 017's database. Fillers are left out of the instance comparison.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Edit
     - Wall time
     - Peak memory
     - Markers
     - Untouched nets changed
   * - frozen nets, the router's own access points, 64 iterations
     - spread
     - 43 min 28 s
     - 5.8 GB
     - 5
     - 0 of 128,276
   * - frozen nets, 8 access points, 64 iterations
     - spread
     - 23 min 17 s
     - 5.9 GB
     - 0
     - 0 of 128,276
   * - final scripts, one round
     - spread
     - 21 min 34 s
     - 5.9 GB
     - 0
     - 0 of 128,276
   * - frozen nets, 8 access points, one round of 64 iterations
     - cluster
     - 56 min 9 s
     - 5.1 GB
     - 1
     - not compared
   * - final scripts, two rounds, one cell moved
     - cluster
     - 28 min 43 s
     - 5.2 GB
     - 0
     - 0 of 128,158
   * - final scripts, two rounds, two cells moved; whole stage
     - ECO stage
     - 46 min 18 s (31 min 27 s in routing)
     - 6.2 GB
     - 0
     - 0 of 128,293
   * - ``detailed_route -no_pin_access`` on the whole database
     - spread
     - 27 s, stopped
     - 1.7 GB
     - n/a
     - n/a

Wall times include reading the database, filling and writing it, and
reading Liberty for the final scripts' attempts. The final scripts' spread result equals the
second attempt's in every wire and placement. A first run of the second
attempt was killed by the kernel's out-of-memory killer in its second pass,
while a whole-die route beside it stood at 36 GB.

In the successful attempts every untouched wire, the clock nets' included,
kept its opcodes and data, the supply wiring was unchanged, and no cell
other than the new ones moved::

   untouched nets compared 128158, wires differing 0 (clock 0), missing 0
   special nets: same
   instances moved or changed 0, lost 0

The sign-off's routing check (``signoff run signoff/harbinger_enc.toml
--only routing``) passed on the spread, cluster and ECO-stage results, in
26 to 29 minutes at 12.5 GB each, for example on the cluster::

   inside pass 0 signal nets have a wire or pin wholly outside the die
   opens pass 0 of 128474 signal nets open
   rules pass 0 violations
   shorts pass 0 shorts

Blocked pins
------------

With the router's own access points, two of the 40 buffers stood under
frozen M2 wires of their neighbours, and their markers stayed to the 64th
iteration::

   violation type: Short
   	srcs: net:_088022_ net:eco_test_net_2819669
   	bbox = (77.6110, 134.4060) - (77.6390, 134.4240) on Layer M2

The buffer's output pin reached M2 only on its top track, where the frozen
net ``_088022_`` has its via. Pin access gives every cell of a class
(master, orientation and track offset) the access points found on one
representative, and the router enters a pin only at those. Eight access
points a pin gave it other tracks: on the four nets of those two buffers
the markers went from 2 at the 64th iteration (27 min 13 s) to none at the
third (4 min 40 s).

In the cluster one buffer's input pin stayed blocked even with 16 access
points, under the M2 wire of a 19-pin net, and in the ECO stage two slew
buffers' output pins did. A marker that stands after the first stubborn
iteration stayed to the last in every case seen, so a round ends at the
10th iteration. The second round moved the cells by about 1 um and routed
their nets in 3 to 4 minutes::

   eco route: round 1, 316 nets, 1 router markers, 1452 s
   eco route: eco_test_13319799 moved to 124092 80460 from a blocked pin
   eco route: round 2, 2 nets, 0 router markers, 1669 s

Time of a round
---------------

For the spread edit with the final scripts, on 3 threads, the copy was
prepared in 175 s, most of it in decoding every signal net's wire to find
its shapes near the changed nets. Pin access over the 17,352 cells kept took
2 min 41 s, the first pass 6 min 47 s and the second 8 min 6 s; the router
took 1,073 s in all. Both passes cover the whole die, but regions without
cells or wires cost little, and the later iterations work only where
markers are. Pin access, the passes and the stubborn iterations run on the
stage's threads; the preparation does not.

Pin access for the new cells alone
----------------------------------

OpenROAD 26Q2 has no way to run pin access for a few instances. The Tcl
command ``pin_access`` covers every instance, and the Python binding of
``TritonRoute.pinAccess`` takes a vector of instances that it cannot build
from a list::

   TypeError: Wrong number or type of arguments for overloaded function 'TritonRoute_pinAccess'.

``detailed_route -no_pin_access`` on the edited database, whose new cells
have no access points, stopped in guide processing before routing::

   Assertion '__n < this->size()' failed.
    8# drt::io::GuideProcessor::coverPins(drt::frNet*, std::vector<drt::frRect, std::allocator<drt::frRect> >&)

Even with the new cells' access points, that route would pass over the whole
die with every net in it, as in runs 017 and 019, and it rewrites every
net's wire from its own model when it ends.

The scratch copy is read from the database, not from a DEF. The router
writes back the access points of every pin of a cell that it gave new ones,
and those it had read for the frozen pins were stale by then, which crashed
it in ``odb::dbITerm::setAccessPoint``. The copy clears every pin's
preferred access point before routing.

Use in the ECO stage
--------------------

``flow/eco.tcl`` collects ``eco_nets`` where it counts the rerouted nets,
sets ``eco_cells`` to the keys of ``changed``, and sources
``flow/eco_route.tcl`` in place of its own ``detailed_route``, the
DRT-1231 retries and the antenna repair loop. The script sets ``markers``,
which the stage's last check reads. The stamp of the ECO stage in
``Makefile`` lists the three scripts, and ``flow/eco.mk`` sets the kept
margin, the access points, the iterations and the rounds.

The changed copy ran the whole stage on run 017's database. The repair
added the slew and hold buffers of run 019, two slew buffers moved in the
second round, and the stage's own extraction read::

   eco: 32 cells added (13 slew buffers, 0 delay cells), 0 resized, 0 removed, 55 nets rerouted
   eco route: round 1, 55 nets, 2 router markers, 1601 s
   eco route: eco_slew_219668 moved to 73062 73980 from a blocked pin
   eco route: eco_slew_319669 moved to 76410 72090 from a blocked pin
   eco route: round 2, 4 nets, 0 router markers, 1887 s
   eco before, fast: setup 238.6 ps, tns 0.0 ps, hold -1.7 ps, tns -2.3 ps, 71 slew and 0 capacitance violators
   eco after, slow: setup 14.9 ps, tns 0.0 ps, hold 11.4 ps, tns 0.0 ps, 0 slew and 0 capacitance violators
   eco after, fast: setup 238.6 ps, tns 0.0 ps, hold 5.1 ps, tns 0.0 ps, 0 slew and 0 capacitance violators

A first run of it stopped on the check of the kept region, which had
counted the grid steps beyond the die as outside: the hold buffer of the
input ``core_rst_n`` is routed to its pin on the die's edge. Those steps now
count as kept.

Not checked
-----------

* Every figure is for 3 threads. The stage's threads were not raised, so
  the time of a round on 8 threads is not measured.
* Timing was read only in the ECO-stage attempt; the test edits were made
  without it.
* The margin of 3 um was not tuned. No wire left the kept region once the
  die's edge was counted, and no smaller margin was tried.
* Clock nets with a non-default rule are frozen as shapes only, and the
  routing check holds them to the LEF's spacing, not to their rule's.
  Whether a new wire keeps the rule's spacing from a clock wire was not
  checked.
* A marker away from every movable cell (at the pin of an unchanged cell,
  say) would end the stage with its markers; none occurred.
* The technology LEF has no antenna rules, so ``check_antennas`` finds
  nothing, and no antenna repair round was tried.
* DRC with the rule deck, LVS and the GDS were not run on the results.
