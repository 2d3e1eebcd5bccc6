Run 041: the base revision with the toggle clearing, through global route
=========================================================================

Run 041 is the layout of release 1.1's RTL: commit ``24fccec`` (the command
toggles cleared through a request that the core acknowledges, review R61),
with the clock stage's scan-input hold cells and the 30 ps setup margin of
commit ``7100824`` (review R60). It was made with ``make grt NUM_CORES=8``
from an empty set of stage stamps, since the RTL changed, and then ``make
route NUM_CORES=12``, whose detailed route was stopped after its first pass, so
that the session could land with the machine free for CI. The database
through global route stays in the build cache.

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

Detailed route, first pass
--------------------------

The detailed route ran at 12 threads, beside ``make report-grt`` for its
first ten minutes, and was stopped after its first pass::

   [INFO DRT-0199]   Number of violations = 37179.
   [INFO DRT-0267] cpu time = 10:46:09, elapsed time = 00:59:04, memory = 36907.92 (MB), peak = 39430.38 (MB)

Run 040's first pass, alone, left 37,271 violations after 49 minutes. The
scan inputs' delay cells at their pins therefore leave the router's work
about as it was, and the slow passes of run 040 (3 h 44 min in all) are
still to be expected; their cause was not read.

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

Not done
--------

The detailed route, the ECO stage, the final database and both sign-off
runs were not run to the end, so the routed timing of the R60 fix, port
skew, clock slew at TT and revision 1's setup (``signoff/pending``) are not
measured on this RTL.
