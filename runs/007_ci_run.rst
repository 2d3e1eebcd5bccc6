CI from a clean build
=====================

``.ci/run`` was run as CI runs it (a copy of the working tree with
``CI=true``, an empty ``HOME`` and no input) on RTL about an hour newer than
run 003, with an empty build folder. Every step passed::

   == bench: signoff run signoff/harbinger_enc.toml --only lock,design,bench   passed in 40 s
   == place: make place NUM_CORES=8                                             passed in 1745 s
   == placed: make placed-checks                                                passed in 137 s
   == early: make early                                                         passed in 166 s
   == floorplan: make check-floorplan                                           passed in 21 s
   == floorplan-bad-input: make check-floorplan-bad                             passed in 26 s
   6 passed, 0 failed

The whole run took 35.5 minutes, 29 of them in synthesis and placement,
over the 20 minutes aimed at. A second ``make place`` with the same inputs
returned at once, also after every RTL and script file had been touched,
since stages restart on content. CI starts from an empty build folder, so
it pays the full flow at every landing.

``make report-place`` on this database:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 003
     - Run 007
   * - Synthesized cells
     - 111,156
     - 115,161
   * - Flops
     - 17,744
     - 18,323
   * - Placed instances
     - 113,064
     - 116,876
   * - Utilization at the floorplan, after placement with taps
     - 56.1%, 55.7%
     - 56.1%, 55.7%
   * - Worst setup slack
     - -86.0 ps
     - -41.7 ps
   * - Setup TNS
     - -351.3 ps
     - -251.4 ps
   * - Failing setup endpoints
     - 5
     - 9
   * - Worst hold slack (ideal clocks)
     - -289.4 ps
     - -286.0 ps
   * - Global route overflow, resources used
     - 0, 13.8%
     - 0, 14.0%

All nine failing endpoints are still in ``pix_if``, from ``pix_valid``:
``rows_done[19:15]`` (-41.7 to -7.0 ps) and ``row[11:8]`` (-40.6 to
-4.6 ps). The next paths are ``u_lift_l25_y.flush_index[0]`` to
``u_lift_l25_y.s1_column[8]`` (+40.8 ps) and
``u_lane[2].u_coder_lane.current_context[0]`` to
``u_lane[2].u_coder_lane.loop_row[16]`` (+43.2 ps), the lane's one-cycle
state update.
