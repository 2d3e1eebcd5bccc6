Flow bring-up: pin-edge keep-outs and supplies of added cells
=============================================================

Before the RTL was complete, the floorplan, power grid and placement scripts
were brought up on a development netlist with the real ports and the eleven
macros under their real instance names (about 21,800 cells, not committed).
Two faults of the flow showed there, and both fixes stand in the scripts.

Partial blockages and the detailed placer
-----------------------------------------

The floorplan reserves a 3 um strip at 50% density along every SRAM pin edge
for the hold buffers. Global placement honoured it, but detailed placement
stopped::

   [WARNING DPL-0004] Placed in rows check failed (2964).
   [ERROR DPL-0033] detailed placement checks failed.

All 2,964 cells named were fixed end caps of the row segments in the south
band. With the partial blockages destroyed, ``check_placement`` on the same
database was clean, so the legalizer takes a partial blockage for a hard one.
``flow/place.tcl`` now removes the partial blockages after global placement,
before repair and legalization. Their effect on density stays: the strips
were 14% full after legalization on that netlist (16% on the full design).

Unconnected supplies
--------------------

``signoff run --only placement,macros,grid`` on the placed database failed::

   FAIL  grid  6 of 7 items passed
     fail pins: 1328 supply pins are on no net of their kind (global_connect
     ties cells that were added late): place1826/VDD, place1826/VSS, ...

The buffers that timing-driven placement and ``repair_design`` insert carry
no supply connection. ``flow/supplies.tcl`` runs ``global_connect`` after
repair. With it the same check passed (placement 4 of 4, grid 7 of 7,
macros 15 of 15). CI keeps this check on every placed database.
