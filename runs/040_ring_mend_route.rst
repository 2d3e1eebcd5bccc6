Run 040: the mended base revision through detailed route and into the ECO stage
================================================================================

Run 040 went on from run 039's database in the project's build folder: the
RTL of commit ``7a91c3e``, run 039's placement, and the clock stage and
global route of commit ``ee84747`` (ring hold chains along rays), whose
trial passed global route with no overflow, setup +0.19 ps and hold
+13.6 ps (``runs/039_ring_mend_rebuild.rst``). It was started with ``make
signoff NUM_CORES=12 ZT_JOBS=8 SIGNOFF_ARGS=--record`` at commit
``034a12e``, which resumed at detailed route, and stopped in the ECO stage
before this record's commit, so that the session could land. The databases
up to the ECO stage's input stay in the build cache, and ``make signoff``
resumes from the ECO stage.

Detailed route
--------------

The detailed route ran alone on the machine at 12 threads.

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Time
   * - 0 (first)
     - 37,271
     - 49 min
   * - 1
     - 5,469
     - 1 h 13 min
   * - 2
     - 4,162
     - 49 min
   * - 3
     - 291
     - 27 min
   * - 4 to 9
     - 57, 17, 12, 12, then 0
     - 23 min

The stage took 3 h 44 min (``5_2_route.log``: elapsed 3:44:11, 1,002% CPU),
at a peak of 42.8 GiB (44,913,632 kB), and left 0 violations and
676,280 um of wire with 1,251,759 vias. The fill stage took 34 s. Release
1.0's detailed route took 1 h 44 min at 42.3 GiB (run 029), and run 038's
first pass on the gated design ended with 34,877 violations after about 27
minutes. The first pass took as long alone (49 min) as in run 039's
stopped try beside CI (48 min), with the same 37,271 violations, so the
slower route is the design's and not the machine's load. Why the passes
take longer than in runs 029 and 038 was not read: the congestion map and
the router's worker times by region were not looked at. The candidates are
the 1,770 ring hold cells and the 20,493 HB4xp67 hold cells before scan
inputs (run 039), which this design has and run 029 did not.

ECO stage, round 1
------------------

The extraction of the routed database took about a minute. Timing on it
before the repair (``5_4_eco.log``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup
     - Setup TNS
     - Hold
     - Slew violators
   * - SS
     - -146.7 ps
     - -772.5 ps, 23 endpoints
     - +37.3 ps
     - 8
   * - FF
     - +237.4 ps
     - 0
     - +7.1 ps
     - 0

At global route the same database had setup +0.19 ps. The worst endpoint
before repair is ``u_tree_coder.u_map.component[2].u_component.finish_size[0]``;
after the first resizing the worst were the write data of that component's
map SRAM (``wd_in[21]``, -29.1 ps) and the tree walk's record registers.
What the worst paths hold is given under Paths below.

The round's repair:

- two nets split for slew (``net12262``, 6 loads; ``net17290``, 1 load);
- 12 register clock pins over 55 ps at SS moved to a nearer leaf, all in
  ``u_lift_l25_cb.levels[3].window`` (56.2 to 67.3 ps), the engine window
  of run 037's clock slew failure, and 4
  pins to 4 new leaf buffers;
- setup repair from -146.7 ps to +1.4 ps on the repair's estimates
  (13 cells resized, 2 buffers inserted, 1 pin swap, 40 s);
- hold repair from -10.8 ps (a coder lane's scan input) to +7.1 ps with 2
  hold buffers.

The round added 10 cells and resized 13, and its route of the 64 changed
nets took 23 minutes (1,395 s, 11.6 GB) and left 10 router markers. The
second route round took the 1,109 nets around those markers; its router
ended with 104 router markers, and a third route round was starting on
the 1,391 nets around those when the run was stopped at 14:27 UTC. The
scoped route did not converge here: its markers grew from 10 to 104 between
the rounds, so the ECO stage's route of this database needs its markers
read before it runs again.

Paths
-----

An OpenROAD session on the routed and filled database with its extraction
and the functional SDC at SS (script outside the repository) gave the six
worst setup paths of ``core_clk``, all in the tree map's size logic:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack
   * - ``component[2].finish_size[0]``
     - -146.7 ps
   * - ``component[2].finish_size[2]``
     - -140.6 ps
   * - ``component[2].finish_size[1]``
     - -136.7 ps
   * - ``component[1].finish_size[2]``
     - -54.4 ps
   * - ``component[1].finish_size[0]``
     - -42.9 ps
   * - ``component[1].finish_size[1]``
     - -38.5 ps

The worst starts at ``component[2].select_member1[2]`` and passes through
``hold16101``, an HB4xp67 hold cell of 146 ps, directly behind the
launching flip-flop and ahead of the whole size logic (fourteen cells); the
launching flip-flop's clock arrives at 536.6 ps and the capturing one's at
467.7 ps, so 69 ps of clock skew count against the path as well. The path
of ``component[1]`` starts at ``select_member1[0]`` and passes through two
hold cells in series (``hold15277``, 112 ps, and ``hold14189``, 133 ps).
So the miss comes from hold cells that the clock stage's hold repair put on
a flip-flop's output net ahead of functional logic, not only ahead of the
hold endpoint, together with a late launching branch. A second session on the same database at FF read the hold paths through
those cells. ``hold16101`` drives the scan input of
``component[2].select_member1[3]`` and the functional logic; the hold paths
through it end at that scan input (hold requirement 327.2 ps, slack
+91.9 ps) and at ``component[2].finish_member1[2]`` (345.8 ps, +97.3 ps).
``hold14189`` drives ``component[1].finish_member1[4]``'s scan input
(335.5 ps, +78.0 ps) and the logic toward ``finish_member1[0]`` (340.8 ps,
+95.1 ps). So the cells serve functional hold endpoints as well as scan
inputs, whose hold requirements at FF are over 320 ps, and they hold 78 to
97 ps more than those need on the routed parasitics. Why the requirements
are that large (clock arrivals or uncertainty), and why the same cells gave
setup +0.19 ps at global route, were not read. The ECO's resizing brought the
path to -29 ps within seven moves on its estimates; that is not a fix of
the cause.

Sign-off's bench build
----------------------

Before the run, ``signoff run --only lock,design,bench`` with signoff 1.6d
stopped on the locked testbench as before (the same g++ error on the
declaration of ``register_access``), so the ``tool:`` rows stay.

What was not run
----------------

The ECO stage's later rounds, the final stage, both sign-off runs, the
stand-in checks on the final databases, revision 1's ECO and the views.
So run 037's three failures (port skew of the pixel skid registers,
clock-pin slew at TT, revision 1's setup) are not yet measured on the
mended RTL; the ECO stage's clock-pin moves above are the ones aimed at the
second of them.
