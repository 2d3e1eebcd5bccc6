Map SRAM channels and the zero-tree ECO
=======================================

The tree coder's three 256x32 map SRAMs stand in one row against the south
edge, each mirrored (MY) so that its pins face east, 4 um apart. The pin
edges of maps 0 and 1 therefore face the back of the next map, and the 3 um
pin keep-out at 50% covers each channel's rows. Revision 1 (zero-tree
signaling) adds about 100 gates and four flip-flops on the map-read path
after the macros are frozen, as an ECO on the routed database in which only
the new cells are legalized into free sites. This run measures whether the
change fits beside the maps, on the placed, clock-tree and global-route
databases of run 021, which were only read.

``checks/map_channel.tcl`` takes the database from ``CHANNEL_ODB`` and runs
in the flow's environment on one thread::

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/route.mk WORK_HOME=build/map_channel NUM_CORES=1 \
     run RUN_SCRIPT=checks/map_channel.tcl CHANNEL_ODB=build/orfs/results/asap7/harbinger_enc/base/5_1_grt.odb

It finds the maps by their ``u_map`` instances, follows each map's
``rd_out`` nets forward through logic to the first registers, and counts
cells and free sites by row. On a global-routed database it also reads the
router's grid and guides, and times the read paths at the slow corner on
global-route parasitics, with the functional SDC read after
``set ::clock_tree_built 1``. It took 5.3 minutes and 3.7 GB on the global
route, and about 1.5 minutes and 1.0 GB on each placed database. On the
synthesized database, whose macros have no place yet, it stops::

   Error: map_channel.tcl, 44 map_channel: u_tree_coder.u_map.component\[0\].u_component.u_map.u_macro is not placed

Placement
---------

The rows stop 1 um short of every macro, so a 4 um channel holds rows
1.94 um wide (36 sites), and an end cap takes two sites at each end. The
keep-out steered global placement only. ``flow/place.tcl`` removes it before
repair and detailed placement, so the clock-tree and global-route databases
have no blockage, and the ECO's legalizer will see none. Both channels are
about a quarter full, half the die's density, and the clock tree's hold
repair added little to them. Density is the cell area over the site area,
over the maps' height, with end caps and taps counted as cells:

.. list-table::
   :header-rows: 1

   * - Strip, from the pin edge
     - Placement
     - Clock tree
     - Global route
     - Free sites at global route
   * - Channel 0-1, 0 to 4 um (map 0 pins, map 1 back)
     - 24.2%
     - 26.4%
     - 26.4%
     - 4,122
   * - Channel 1-2, 0 to 4 um (map 1 pins, map 2 back)
     - 23.0%
     - 25.4%
     - 25.4%
     - 4,183
   * - East of map 2, 0 to 2 um
     - 18.6%
     - 19.6%
     - 19.6%
     - 2,259
   * - East of map 2, 2 to 4 um
     - 41.2%
     - 45.2%
     - 45.1%
     - 3,169
   * - East of map 2, 4 to 6 um
     - 52.4%
     - 58.8%
     - 59.2%
     - 2,357
   * - East of map 2, 6 to 8 um
     - 49.8%
     - 56.4%
     - 56.5%
     - 2,509
   * - East of map 2, 8 to 10 um
     - 51.6%
     - 57.9%
     - 58.0%
     - 2,420
   * - East of map 2, 10 to 20 um
     - 53.0%
     - 59.9%
     - 59.9%
     - 11,568
   * - East of map 2, 20 to 30 um
     - 54.3%
     - 61.5%
     - 61.6%
     - 11,144
   * - Die
     - 45.6%
     - 52.5%
     - 52.6%
     -

Channel 0-1 holds 96 cells besides its 312 end caps, 10 of them flip-flops,
and channel 1-2 holds 90, 7 of them flip-flops. The two 2 um halves of each
channel differ by less than 3 points. At global route the script reads::

   strip channel 0-1, whole           x  44.296 to  48.296: sites   81.6 um2, cells   21.6 um2 ( 408), density 26.4%,  4122 free sites
   strip channel 1-2, whole           x  56.656 to  60.656: sites   81.6 um2, cells   20.7 um2 ( 402), density 25.4%,  4183 free sites
   eco: 100 gates of 7 sites (mean of the read cones) and 4 flops of 25 sites, 800 sites

The change needs about 800 sites, taking the read cones' mean cell width of
7 sites for its gates and the widest first register (SDFHx1, 25 sites) for
its flip-flops. A flip-flop slot below is a run of 25 free sites in one row.
The zones of neighbouring maps overlap, so their counts do not add.

Map-read registers
------------------

Each map's read data reaches 304 first registers (160 ``own_words``, 128
``child_words``, and the 16 bits of ``finish_top``, ``finish_mqd0``,
``finish_mqd1`` and ``finish_mqd_max``) through 719 to 727 cells of logic and
buffers, and reaches the map's own write data (the write-back). The timer
finds the same 304 endpoints, the write port and no other. The registers do
not sit beside the maps. The channels hold 3 of map 0's and 9 of map 1's,
and the rest lie west of map 0 or east of map 2, a median 33 to 39 um from
the nearest read pin. Distances are Manhattan, from pin to cell middle, and
the slack is at the slow corner on global-route parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Map 0
     - Map 1
     - Map 2
   * - Free sites within 10 um of the read pins (flip-flop slots)
     - 3,033 (68)
     - 3,123 (77)
     - 8,379 (215)
   * - Free sites within 20 um
     - 17,889 (501)
     - 12,089 (319)
     - 20,711 (516)
   * - Free sites within 30 um
     - 36,762 (1,073)
     - 32,184 (855)
     - 35,340 (802)
   * - First registers west of the maps, between, east
     - 132, 3, 169
     - 95, 9, 200
     - 0, 0, 304
   * - Distance to the nearest read pin, min / median / max (um)
     - 4.0 / 32.6 / 68.9
     - 16.0 / 38.6 / 59.8
     - 6.9 / 35.4 / 51.2
   * - Registers within 20 um of a read pin
     - 40
     - 2
     - 15
   * - Free sites within 20 um of a register, min / median
     - 7,578 / 20,275
     - 6,340 / 16,724
     - 11,707 / 15,723
   * - Worst read path slack (ps)
     - +270.6
     - +315.3
     - +255.0
   * - Its endpoint, distance from its read pin
     - ``finish_mqd_max[1]``, 79.4 um
     - ``finish_mqd_max[0]``, 66.5 um
     - ``finish_mqd_max[1]``, 57.2 um
   * - Median read path slack (ps)
     - +639.1
     - +642.1
     - +638.9
   * - Write-back slack (ps)
     - +515.7
     - +539.1
     - +524.9

No read path has less than 100 ps. The worst starts 45.4 ps behind its
capture clock, because the map's clock pin sits deeper in the tree::

   map 2 slow: 304 register endpoints, worst 255.0 ps (u_tree_coder.u_map.component[2].u_component.u_map.u_macro/rd_out[12] to u_tree_coder.u_map.component[2].u_component.finish_mqd_max[1]$_DFFE_PP_/D, 57.2 um), median 638.9 ps, 0 under 100 ps; write-back 524.9 ps; 0 other endpoints
                         300.1  300.1   clock network delay (propagated)
        7    3.7    8.4  239.8  539.9 ^ u_tree_coder.u_map.component[2].u_component.u_map.u_macro/rd_out[12] (fakeram7_256x32)
                                966.6   data arrival time
                         254.7 1254.7   clock network delay (propagated)
                          26.7 1251.4   clock reconvergence pessimism
                                255.0   slack (MET)

Routing
-------

The router's grid counts the raw tracks of each 0.57 um gcell as capacity,
and as usage the wires plus the tracks that the layer adjustments (M2 50%,
M3 40%, M4 25%, M5 to M7 15%), obstructions and pins take. The guides give
the nets in each gcell, each net counted once per gcell and layer. The
reference is the die without the gcells under macros:

.. list-table::
   :header-rows: 1

   * - Layer
     - Usage, die
     - Usage, channel 0-1
     - Usage, channel 1-2
     - Usage, east of map 2, 0 to 4 um
     - Nets per gcell, die
     - Channel 0-1
     - Channel 1-2
     - East of map 2, 0 to 4 um
   * - M2
     - 79.2%
     - 64.2%
     - 57.2%
     - 69.7%
     - 5.29
     - 0.82
     - 0.78
     - 2.86
   * - M3
     - 65.3%
     - 62.1%
     - 62.6%
     - 64.5%
     - 4.64
     - 1.62
     - 2.27
     - 3.73
   * - M4
     - 44.6%
     - 39.7%
     - 31.1%
     - 40.0%
     - 2.39
     - 0.40
     - 0.65
     - 1.79
   * - M5
     - 29.8%
     - 41.4%
     - 44.5%
     - 39.2%
     - 1.03
     - 1.51
     - 2.05
     - 2.19
   * - M6
     - 38.4%
     - 61.4%
     - 61.8%
     - 59.3%
     - 0.62
     - 2.67
     - 2.74
     - 2.56
   * - M7
     - 26.8%
     - 43.4%
     - 23.1%
     - 39.5%
     - 0.02
     - 0.00
     - 0.05
     - 0.08

On M2 to M4 the channels carry a third or less of the die's nets per gcell
and use fewer of their tracks than the die does. M5 and M6 are busier than
the die's average, which fits nets that cross the row of maps above their
M1 to M4 obstructions, and still leave 38 to 61% of their tracks. The global
route of run 021 has no overflow on any layer.

Decision
--------

The change fits, and the channels are not at their limit. About 800 sites
are needed, and each map has at least 3,033 free sites (68 flip-flop slots)
within 10 um of its read pins and at least 12,089 within 20 um. Every first
register has at least 6,340 free sites within 20 um, so there is room for
the gates and the four flip-flops within about 20 um of whichever map-read
registers they join. The channels are 25 to 27% full against 52.6% for the
die, and their global route carries fewer nets on M2 to M4 than the die's
average. No floorplan change is needed for revision 1.

What the floorplan does cost is path length. The read registers sit a median
33 to 39 um from the read pins, outside the row of maps, and the worst read
path of each map ends 57 to 79 um from its pin with 255.0 to 315.3 ps of
slack, which is what new logic on the map-read path can spend. Facing two
maps across a wider channel would let their registers sit between them and
shorten these paths. It is not needed for this change, and it was not tried.

Not checked
-----------

The routed database was not measured. Run 021's detailed route was still in
its first iterations at the end of this run, and neither ``5_route.odb`` nor
``5_3_fillcell.odb`` existed. On that database fill takes every free site.
The script counts fill as free, because the ECO stage removes it first, but
it was not run on a filled database. The flow's own ECO round for slew and
hold comes before revision 1 and will take some sites (24 cells over the
whole die in run 017). No ECO was placed or routed, so pin access for new
cells under the routed M1 and M2 wires and the cost of the ECO route (about
two hours at 42 GB in run 019 whenever the first pass leaves a marker) remain open.
The distances ignore the detour round a macro below M5. Hold at the fast
corner and the delay of the new logic were not examined.
