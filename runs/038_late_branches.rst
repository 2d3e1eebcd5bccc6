Late clock branches: the balance step's feed, and clock-pin slew in the ECO stage
================================================================================

Run 037's three failures come from the clock tree's late branches. This run
tried a fix for each of the first two on run 037's own databases, in a build
folder of its own, and started the project's build folder again from the
clock stage with the first.

Feed of late branches
---------------------

The balance step moves a late branch's pin to a net up the buffers above it
only if that net's driver lies within 60 um of the pin. The pixel port's skid
registers hang on register gate ``_173459_``, which the tree builder fed
from below its chain of eight delay buffers, whose first driver lies 61 um
away. Commit ``36f4bdb`` gives such a branch one BUFx4f cell beside its pin,
whose input is then moved to the net up the tree whose arrival, with the
cell's 14 ps, comes nearest to what the branch needs, however far away. The
long wire is then driven by the tree's BUFx24 and not by the new cell.

On run 037's placed database, the clock stage at 8 threads and
``flow/clock_report.tcl`` at SS on placement parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 037
     - With the feed
   * - Skid registers' gate ``_173459_``, mean at SS
     - 588.0 ps (+68.7 from the mean)
     - 529.1 ps (+11.4)
   * - Gate ``_173559_`` (revision 1's launching register)
     - 508.2 ps
     - 515.0 ps
   * - Register latency at SS: range, mean, spread
     - 493.1 to 591.6 ps, 519.3, 98.5
     - 480.7 to 583.4 ps, 517.7, 102.7
   * - Earliest registers
     - ``u_tree_coder.u_map``, 493.1 ps
     - ``u_pix_if.row_ended`` and the core reset synchronizer, 480.7 ps
       (-37.0 from the mean)
   * - Latest registers
     - the skid registers, 591.5 ps
     - ``u_tree_coder.u_walk.event_coefs[1]``, 583.2 ps
   * - Setup and hold after the clock stage's repair
     - +0.4 ps, +20.0 ps
     - +1.1 ps, +20.0 ps

The step logged ``79 moves up the tree, 112 fed from further up, 360 delay
cells (BUFx4f_ASAP7_75t_L), 114 tree buffers removed``. Some branches are
fed again in every pass, and 74 stay late without a nearer net after the
fifth, so the spread does not shrink. The earliest registers, which sit on
port paths, are now 37.0 ps before the mean at SS on placement parasitics,
inside the 50 ps of the port-skew rule by less than run 037's skid registers
were outside it.

In the project's build folder the clock stage with the feed repeated those
figures, and global route gave 851,175 um of wire, setup +2.2 ps, hold
+20.0 ps with 325 hold buffers and no overflow. Its detailed route was
killed by the kernel after 27 minutes (signal 9, 42.5 GB resident), when
the ECO trial below ran beside it, so no routed figure of the feed exists
yet. The router needs the machine to itself (review R23).

Clock-pin slew in the ECO stage
-------------------------------

Sign-off's clock rule holds every register clock pin to 60 ps at TT, and
the flow's repairs judge only the Liberty and SDC limits. A probe with the
TT and SS libraries on run 037's final database and sign-off's
extraction read 64.09 ps at TT on ``u_lift_l25_cb.levels[3].window.extra_data[29]``,
as sign-off did, and 66.63 ps at SS; SS reads about 4% above TT on these
pins. The ECO stage now moves every register clock pin over 55 ps at SS
(``ECO_CLOCK_SLEW``) to the leaf net of the same parent whose buffer is
nearest, if that is at least 5 um nearer, with at most four pins a net.
Pins with no nearer sibling get a copy of their own leaf buffer, fed from
the same parent net and placed at their centre, so that they keep the
leaf's depth.

On a copy of run 037's routed database, the ECO stage's first round with
the sibling move alone moved 11 pins and left 12 without a nearer leaf, the
six worst among them (``extra_data[29]`` to ``[34]``, 64.5 to 66.6 ps at
SS); it rerouted 18 nets with 0 router markers and left setup +3.9 ps and
hold +5.1 ps, as before. With the leaf copies (commit ``5ca22bd``), at 8
threads with CI beside it:

.. code-block:: text

   eco: 2 clock pins of clknet_2_1__leaf__092978_ get leaf buffer eco_clock_leaf_0 on clknet_0__092978_
   eco: 3 clock pins of clknet_2_1__leaf__093086_ get leaf buffer eco_clock_leaf_1 on clknet_0__093086_
   eco: 7 clock pins of clknet_3_0_0__093082_ get leaf buffer eco_clock_leaf_2 on clknet_0__093082_
   eco: 11 register clock pins moved to a nearer leaf, 12 to 3 new leaf buffers
   eco route: round 1, 25 nets, 6 router markers, 401 s
   eco route: eco_clock_leaf_0 moved to 149472 138240 from a blocked pin
   eco route: eco_clock_leaf_2 moved to 144828 142290 from a blocked pin
   eco route: 0 router markers after round 2, 586 s
   eco after, fast: setup 258.0 ps, tns 0.0 ps, hold 1.1 ps, tns 0.0 ps, 0 slew and 0 capacitance violators

Setup stayed at +3.9 ps at SS; hold at FF fell from +5.1 to +1.1 ps. The
clock pins' slew after the change was not measured: neither the TT probe
nor sign-off was run on this database.

Revision 1's setup
------------------

Not tried. On run 037 the launching register ``u_binarizer.word_data[48]``
is clocked at 506 ps, 13 ps after the mean, so the feed changes little on
this path; its logic takes 979 ps, 244 ps of it in ten of revision 1's new
cells and 237 ps in four fanout buffers of the base revision. The ECO may
add 14 more cells and move 300.
