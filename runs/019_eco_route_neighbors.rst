ECO route with the neighbours' nets
===================================

Run 017's ECO stage reached its detailed route, which took over an hour and
was stopped. This run repeated the stage on run 017's routed and filled
database, with two changes to ``flow/eco.tcl``.

Slew buffers ahead of ``repair_design``
---------------------------------------

The first attempt inserted no slew buffer. ``repair_design`` had already
put one buffer on each of the five nets that it saw over the limit, and it
times the nets that it changes on placement estimates, so the extraction's
violators were gone from the report that the slew step reads. The slew step
now comes first, on the extracted parasitics::

   eco: _014685_, 4 loads over the slew limit, split into 1
   eco: net12243, 110 loads over the slew limit, split into 4
   eco: net11295, 98 loads over the slew limit, split into 4
   eco: net11293, 118 loads over the slew limit, split into 4
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   [INFO RSZ-0032] Inserted 19 hold buffers.
   eco: hold round 1, worst slack -1.7 to 5.1 ps

Rerouting the cells' neighbours
-------------------------------

In run 017 the router's first pass left 319 markers with 48 nets rerouted.
The router runs its first three passes in an incremental mode, in which a
net that keeps its wires is not moved, and each pass covers the whole die
(34 minutes). Every marker left after the first pass therefore costs two
more such passes. The trial rerouted, with the new cells' nets, the signal
nets of every cell within 1 um of a new cell, so that the router could move
the wires beside the new cells.

.. list-table::
   :header-rows: 1

   * - ECO
     - Cells added
     - Nets rerouted
     - Pin access
     - First pass
     - Markers after it
     - Peak memory
   * - run 017
     - 24
     - 48
     - 15.8 min
     - 33.8 min
     - 319
     - 42.9 GB
   * - this run
     - 33
     - 1,697 (1,640 beside new cells)
     - 17.2 min
     - 41.5 min
     - 2,366
     - 42.4 GB

The markers rose sevenfold, mostly shorts and end-of-line spacing on M2 and
M3::

   Viol/Layer          M1     M2     V2     M3     V3     M4
   Metal Spacing       36    105      0     82      0      6
   Short                0    293     16    267      7     69
   eolKeepOut           0    420      0    150      0     50

The rerouted nets had to find new paths between fixed wires on the most
crowded layers, which gave more conflicts and not fewer. The run was stopped
after the first pass, and the neighbour rerouting was taken out again. The
slew order stays.

Decision
--------

An ECO route on this database costs about two hours at 42 GB whenever the
first pass leaves a marker, and nothing else can run beside it. The causes
of the hold and slew misses go into the flow ahead of routing instead (run
021): a fanout limit of 32 in placement's repair, and a hold margin of
20 ps. The ECO stage stays for what is left after that.
