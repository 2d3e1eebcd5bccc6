Balanced clock stage in the build folder, and revision 1's planner on the gated base
=================================================================================

The project's build folder was rebuilt from the clock stage with the
balance step (commit ``6069ef3``'s flow, run 032's netlist and placement),
while run 034's repaired copy went through the final stage and sign-off
beside it. The machine was replaced before either ended, and their logs
are lost with it. The figures below are those read from the logs while the
runs were going.

Clock stage and global route
----------------------------

Both repeat run 035 to the figure: hold repaired in the clock stage from
-242.4 ps through -164.3 ps to +20.0 ps in three rounds (796 and then 600
hold buffers), 74 large clock buffers left at macro row ends, and at global
route 871,369 um of wire with 380 hold buffers, setup +0.5 ps and hold
+16.5 ps.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - Step (12 threads)
     - Release 1.0 (run 031's rebuild, alone)
     - Run 036 (with run 034's sign-off and a placement trial beside it)
   * - First pass
     - 28.6 min
     - 45 min
   * - First optimization iteration
     - 30 min
     - 68 min

The router was stopped in its second optimization iteration. Run 034's
route of the same netlist took 3 h 52 min in all, against release 1.0's
1 h 29 min. Both gated routes ran with other jobs beside them, so part of
the difference is load, but run 034 also left more violations after each
optimization iteration than release 1.0 (run 034's record), most of them
on M4 to M7, where the clock is routed. With the router at about 3 hours, a
whole ``make signoff`` of both revisions would take about 7 hours.

Run 034's sign-off
------------------

The ECO stage's two rounds on the copy of run 034 (run 034's record) were
followed by the final stage and ``signoff run``. Before the run stopped, it
had reported these checks as passed: lock, size, placement, structure,
design, bench, coverage, crossings, equivalence, grid, parasitics,
electrical, slack (all 36 mode and corner checks), corners and LVS. Power,
IR drop, DRC and the remaining checks had not reported. No power figure of
a routed gated design exists yet.

Revision 1's planner
--------------------

The ECO's planner (``eco/zt_patch.py plan``) was run on run 034's base
netlist and revision 1's synthesized netlist. It stopped with "the
member-code registers never or always load": synthesis had put the
binarizer's 41 member-code flip-flops behind an inferred gate
(``_093643_``), so their load condition was the gate's enable and not a
multiplexer in the data path. The gate comparison (``eco/zt_gates.py``),
which pairs flip-flops by name, also reported 36 differences, all 18
flip-flops that synthesis leaves unnamed (``_123_``) in one netlist and
their named twins in the other.

Two changes followed:

- ``eco/zt_gates.py`` pairs the unnamed flip-flops by their next state, as
  the planner does (commit ``9b97118``). On the same two netlists it passes;
  on the netlist with a moved clock pin it still fails.
- Synthesis keeps the 41 member-code flip-flops out of the register gates
  and stops unless it finds exactly 41 (commit ``30436b7``, specification,
  Register gates). The base netlist has 99,781 cells (run 034's: 100,316)
  and 331 inferred gates, revision 1's 99,940.

On the two new netlists the gate comparison passes, and the planner adds
136 cells and removes 53 (the limit is 150 added), with an edited netlist
that matches revision 1's synthesis. Revision 1's ECO on a placed or routed
database of the new base was not run.
