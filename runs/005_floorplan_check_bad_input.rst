Floorplan check on a bad input
==============================

``flow/check_floorplan.tcl`` holds the floorplan database to the core shape
and utilization target, and the placed database to the pin sides, macro
bands, orientation and pin-edge clearance, the halos and pin-edge density,
the routing layers and, once they exist, the scan chains. It must fail on a
design that breaks one of them.

``tests/cases/floorplan_wrong_pin_side.tcl`` copies the placed database of
run 003 with ``pix_valid`` moved to the east edge, and
``make check-floorplan-bad`` runs the check on the copy and fails unless the
check rejects it. CI runs that target. On run 003::

   pass core 265.9 x 166.1 um, aspect 1.602
   pass signal routing layers M2 to M7
   FAIL 1 pins off their side: {pix_valid (expected west, at 269.99 63.36)}
   pass macros: 256x128 pairs Y, Cb, Cr on the north edge facing their channels, ...
   pass keep-outs: no cell in the 1 um halos, pin-edge strips 15% full
   placement checks: 1 failed
   check-floorplan rejected the misplaced pin, as it must

The same check on the unchanged database passed every item. The
utilization item was also run against a target of 60% on the floorplan of
run 002 and failed as it should (``FAIL utilization at the floorplan 56.1%,
target 60%``).

Not yet seen to fail: the macro, keep-out and layer items, and the scan
chain item, which has no chains to trace until the flow inserts scan.
