Test enable nets left unbuffered
================================

Run 002 left the ``test_mode`` net, which reaches the test enable of all ten
clock gates from the south edge, without a buffer::

   Pin                          Limit    Slew   Slack
   u_gate_l25_cr.u_icg/SE      320.00  672.75 -352.75 (VIOLATED)
   u_gate_l25_cb.u_icg/SE      320.00  664.52 -344.52 (VIOLATED)
   u_lane[2].u_gate.u_icg/SE   320.00  633.13 -313.13 (VIOLATED)

The functional SDC holds ``scan_en`` and ``test_mode`` by case analysis, and
both port buffering and ``repair_design`` skip a constant net. The shift SDC
holds them too, so no mode of the flow would have repaired the net, while
sign-off judges slew on it.

``flow/place.tcl`` now removes the case analysis on the two ports before
repair in the placement stage (the saved SDC keeps it). Repair and detailed
placement were run again on the same global placement:

::

   [INFO RSZ-0034] Found 2 slew violations.
   [INFO RSZ-0038] Inserted 6 buffers in 2 nets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 002
     - Run 003
   * - Slew violations
     - 9
     - 0
   * - Worst setup slack
     - -86.5 ps
     - -86.0 ps
   * - Setup TNS
     - -350.8 ps
     - -351.3 ps
   * - Failing setup endpoints
     - 5
     - 5
   * - Placed instances
     - 113,060
     - 113,064
   * - Global route overflow
     - 0
     - 0

The scan ports that the flow will add need the same treatment.
