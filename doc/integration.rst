Integration notes
=================

The SoC has two Harbinger-ENC blocks, one per camera. Each is a hard block
with its own power grid, delivered as GDS, LEF, Liberty timing views at SS and
FF, netlists, SPEF, the SDC of both modes, the pin order and the scan chain
order (see Hand-off views).

Placement at the SoC top
------------------------

The pixel port is on the west edge and is meant to abut the sensor interface,
which leaves 400 ps of the core period outside the block in each direction.
The coded stream is on the east edge, and the DMA across the die has 500 ps
outside the block. The register ring, the clocks, the resets and the test
ports are on the south edge, with 4.5 ns outside the block for the ring and
4.0 ns for the test ports in scan shift. Signals use M1 to M7. The block's
supply pins are on M9, and M8 and M9 above the block carry only power.

Clocks and resets
-----------------

``core_clk`` must be 1.0 GHz or slower and ``ring_clk`` 100 MHz or slower. The
two clocks may have any phase and frequency relation. The resets may be
asserted and released at any time in either domain, and each reset acts
alone as described in :doc:`interface`.

Each reset port is sampled by two flip-flops of its own clock, so that clock
must run while the reset is low, and the internal reset follows the port by
two cycles when it is asserted and when it is released. A core reset clears
the pipeline and the registers, holds ``pix_ready`` and ``cod_tvalid`` low and
loses the coded stream of the frame it interrupts, while the ring keeps
forwarding and answers a command for this block with status 1. A ring reset
drops the packet in flight and holds ``ring_out_valid`` low, while the core
keeps running.

Outside its reset, either clock may be stopped at any time. The core keeps
coding while ``ring_clk`` is stopped, and the ring node keeps passing packets
while ``core_clk`` is stopped. A command for this block then waits in the
node until ``core_clk`` runs again, and the node drops every packet that
arrives while it waits, so the master should send this block no command while
its ``core_clk`` is stopped. At power-up both resets must be low together,
with both clocks running, for at least four cycles of the slower clock, so
that the ring node clears its command toggle and the core takes it.

The block's port budgets count from the mean arrival of each clock at its
registers, not from its clock port. The latency from the clock port to the
registers was, on run 027's final database of the base revision, without a
driving cell at the port:

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - SS mean (range)
     - FF mean (range)
   * - ``core_clk``
     - 19,759
     - 337.9 ps (300.7 to 375.5)
     - 227.5 ps (198.6 to 265.2)
   * - ``ring_clk``
     - 74
     - 64.9 ps (63.4 to 66.4)
     - 44.7 ps (43.1 to 46.3)

The sign-off of the same database (run 027), with the specified BUFx2 driver
at the clock ports, reads a mean of 367.3 ps and 239.1 ps for ``core_clk``
at its port registers. The Liberty
views carry the range of the latency as the minimum and maximum clock tree
path of each clock port, and the SoC's clock tree must balance the block's
clock ports against its own registers with it.

Constraints at the SoC
----------------------

The SoC must give the block:

* the clocks above, with the uncertainty of the block's SDC (30 ps setup and
  10 ps hold on ``core_clk``, 300 ps on ``ring_clk``) or more,
* inputs driven no weaker than a BUFx2_ASAP7_75t_L and outputs loaded with
  no more than 4 fF, or 10 fF on the coded stream,
* the port budgets of Placement at the SoC top, counted from the mean register
  clock, with minimum delays of zero or more, and 4.0 ns on every core port in
  scan shift,
* ``scan_en`` and ``test_mode`` low in functional operation and high in scan
  shift, as static signals,
* in flat timing, the block's bound of 1 ns between its two clocks, with no
  hold check, since the crossings are inside the block. The Liberty views
  hold no path between the two clocks.

With the specified BUFx2 driver, sign-off meets hold at every input at FF
(run 027). Without a driving cell, as in the views, hold from ``pix_eof``
into ``u_pix_if.frame_ending`` reads -1.5 ps at FF with a minimum input delay
of zero, so a SoC that drives the pixel port harder than a BUFx2 must give
it a minimum delay of at least 1.5 ps.

Register ring
-------------

The two blocks sit on the SoC's register ring one after the other and are
addressed by their hop count from the ring master, so they need no strap.
The master sends one packet at a time and waits for its response, which comes
back around the ring with bit 7 of byte 0 set. A response with status 1 means
that the command was not executed, because the core of that block was in
reset or still busy with a command cut off by a ring reset, and the command
can be sent again later.

Coded stream
------------

The DMA writes each frame's words as they come. A frame can only be decoded
once all its words are in memory, because its segments are decoded from the
last to the first. ``cod_tlast`` marks the end of a frame, and the frame
trailer gives the row count, the revision, the lane count and the error
flags that the decoder needs. Back pressure on ``cod_tready`` is allowed at
any time and for any length. It stops the whole pipeline and, once the
internal buffers are full, the pixel port.

Both revisions
--------------

Revision 0 and revision 1 have the same ports, pins, macros, clocks and
timing views. Only the bitstream differs, and the revision field of every
frame trailer tells the decoder which one it reads. ``INFO`` bits [7:4]
give the revision to software.

Test
----

``test_mode`` high enables every clock gate. In scan shift, ``scan_en`` and
``test_mode`` are high and both clocks run at 100 MHz. In capture cycles
``test_mode`` may stay high, which opens every gate, or go low with
``scan_en``, so that the gates follow their enables and the faults of the
enable logic are seen. There are 16 chains on
``core_clk`` (``scan_in`` and ``scan_out``) and one on ``ring_clk``
(``ring_scan_in`` and ``ring_scan_out``). The scan flip-flop of the kit has
only an inverted output, and each scan input takes the previous flip-flop's
inverted output, so data inverts at every flip-flop and a chain of odd length
returns its data inverted. The chain order (chain, position, instance) is
delivered with the netlist. The chains of run 027 are:

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Flip-flops
     - Data at the output
   * - 0, 1, 3
     - ``scan_in[N]``, ``scan_out[N]``
     - 1,236 each
     - as shifted in
   * - 2
     - ``scan_in[2]``, ``scan_out[2]``
     - 1,231
     - inverted
   * - 4 to 15
     - ``scan_in[N]``, ``scan_out[N]``
     - 1,235 each
     - inverted
   * - ring
     - ``ring_scan_in``, ``ring_scan_out``
     - 74
     - as shifted in

Revision 1 adds no flip-flop, so both revisions have the same chains.

Power and IR drop
-----------------

On the testbench's workload run at 1.0 GHz and TT, the block takes 100.2 mW
(runs 024 and 027; the split that follows is run 024's): 59.7 mW internal, 12.5 mW switching and 1.6 mW leakage in the
cells and the SRAMs' Liberty views, and the 26.5 mW that the specification
adds for the SRAMs (3.0 mW per 256x128, 2.0 mW per 256x64, 1.5 mW per
256x32). The clock network takes 20.5 mW of the total and the SRAMs 53.7 mW.
The activity comes from a gate-level run without cell delays, so glitch power
is left out.

With that power at TT (0.7 V), the static drop inside the block is 1.80% on
VDD (12.6 mV) and 1.68% on VSS (11.8 mV), both at map SRAM 0, with the 13 M9
straps of each rail held at an ideal supply (run 027, sign-off's analysis).
This is the block's share of the SoC's drop. The SoC's grid and bumps add
their own drop up to the block's M9 pins. Run 024 read 2.47% on VDD at two clock buffers at a row
end beside that SRAM, which the clock stage now moves out. The flow's own
analysis reads about 3.3% on VDD at SS (0.63 V) with the tool's default
activity (about 220 mW) and the SRAMs' Liberty power (run 026, at global
route). It is a quick check of the grid, not the judged figure.

Hand-off views
--------------

The views of a routed revision are written from its final results and
checked by one command::

   make views REVISION=base VIEWS_RESULTS=build/orfs/results/asap7/harbinger_enc/base

It writes ``build/views/REVISION``. Each OpenROAD session loads the whole
database and runs alone with two threads. On run 027's final database of the
base revision the command took 25 minutes beside the sign-off run: 2.5 for
the layout session, of which the extraction took 118 seconds, about 7.5 for
each Liberty corner with its block figures, the SDC of func and shift, and
the checks.

``make views-check-bad`` runs each check on broken copies of its view, which
``tests/cases/views_bad_inputs.py`` writes: a LEF with one pin left out, one
on another layer and one moved 5 um along its edge, an SS view without the
setup arcs of one input and with one output 20 ps slower, the FF view read as
the SS one, and a pin order with one pin left out, one listed twice and one
on another layer. On run 017's views each check rejected its copy and named
every fault. Two more copies of the LEF, one without the M8 obstruction and
one with it cut to the lower half of the block, came later. On the views of
release 1.0's rebuilt final database (run 031) the check passed the LEF, whose
M8 obstruction covers all 432 M8 shapes of the GDS (6,792 um2), and rejected
both copies (6,792 and 3,396 um2 of M8 outside the obstruction).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made by
     - Checked by
   * - GDS
     - ``harbinger_enc.gds``
     - copy of the flow's final GDS
     - the LEF check
   * - LEF abstract
     - ``harbinger_enc.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, with the obstructions
       kept on M1 to M8 only
     - ``checks/views_pins.py``: every pin on a labelled pin shape of its
       layer in the GDS, and every label in the LEF, size, obstruction and
       supply layers, and every M8 shape of the GDS under the M8
       obstruction or an M8 pin
   * - Liberty abstracts
     - ``harbinger_enc_ss.lib``, ``harbinger_enc_ff.lib``
     - ``write_timing_model``, one OpenROAD session a corner, with the SPEF
     - ``checks/views_liberty.tcl``: slack at every port in OpenSTA against
       the block's own at that corner
   * - Netlists
     - ``harbinger_enc.v``, ``harbinger_enc_physical.v``
     - ``write_verilog``, without the fill, tap and decap cells, and with
       them and the supply pins
     - equal to the flow's final netlist (the first)
   * - SPEF
     - ``harbinger_enc.spef``
     - ``extract_parasitics`` with the platform's RCX rules
     - equal to the flow's final SPEF but for its date
   * - SDC
     - ``harbinger_enc_func.sdc``, ``harbinger_enc_shift.sdc``
     - the mode's constraints with the boundary file, the mean arrival of
       each clock fixed to the register that stands for it at SS and FF
     - each reference register found once in the database
   * - Pin order
     - ``harbinger_enc_pins.tsv``
     - the block's pins by edge, from the lower left end of each edge, with
       layer and centre
     - ``checks/views_pin_order.py``: every signal pin of the LEF once, on
       its layer, shape and edge, in order
   * - Scan chain order
     - ``harbinger_enc_scan_chains.tsv``
     - copy of the flow's chain order
     -

The platform's extraction rules hold one corner, so one SPEF serves SS and
FF, as in the flow. The abstract obstructs M1 to M8, each layer with one
rectangle over the whole block. M8 is obstructed because the block's power
mesh has straps there, and the SoC may route only power on M8 over the block
(see Placement at the SoC top). M9 stays open, so the SoC's supply can reach
the block's pins from above. The abstracts of release 1.0 obstruct only M1 to
M7 (see :doc:`release`, Known weaknesses). The supply pins are not in the pin
order, since they are the 13 straps of each rail across the block on M9.

``write_timing_model`` counts the driving cell of every input, the clock
ports' too, and the load of every output into its arcs. The Liberty views are
therefore written from the func SDC without ``set_driving_cell`` and
``set_load``, and they leave out the derates, so the SoC's own drivers, loads
and derates apply at its top. The check reads each view in OpenSTA, first
with the SDC that wrote it and then with the loads, as the SoC would, and
compares every port with the block's own flat timing at that corner from the
same SDC.

On run 027's final databases of both revisions both views pass, and the
release run 029 rebuilt the base revision's views byte for byte. Without
derates, every input equals the block within 0.5 ps, and so does every
output in setup without loads. A view keeps one clock-to-output table, from
the slowest path and the first arc of the port's driver, so with the loads
an output of the base revision reads up to 38.2 ps worse in setup and up to
72.5 ps better in hold than in the block at SS, and 16.5 ps and 33.9 ps at
FF. The SoC must keep that hold margin on
paths from the block's outputs or time them flat. The check propagates the
clock, as at the SoC once its tree is built. With an ideal clock, OpenSTA
takes a view's clock tree path off its checks and its clock-to-output times,
so the figures below hold only after the SoC's clock tree is built. The worst
port-to-register slacks of the base revision (run 027) are below. Beside
them, on each corner's ``core_clk`` rows, stands sign-off's worst slack of
any path of the func mode at that corner, with the specified drivers, loads
and derates:

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Check
     - Block, budgets from the mean register clock
     - Block, budgets from the clock port
     - Liberty view
     - Sign-off, func mode
   * - SS
     - ``core_clk``
     - setup
     - +89.2 ps
     - +451.7 ps
     - +488.6 ps
     - +2.9 ps, any path
   * - SS
     - ``core_clk``
     - hold
     - +19.9 ps
     - -293.4 ps
     - -272.5 ps
     - +30.4 ps, any path
   * - SS
     - ``ring_clk``
     - setup
     - +2916.4 ps
     - +2986.6 ps
     - +3096.6 ps
     - 
   * - SS
     - ``ring_clk``
     - hold
     - +432.7 ps
     - +373.1 ps
     - +414.8 ps
     - 
   * - FF
     - ``core_clk``
     - setup
     - +267.3 ps
     - +512.4 ps
     - +530.7 ps
     - +263.3 ps, any path
   * - FF
     - ``core_clk``
     - hold
     - -1.5 ps
     - -211.3 ps
     - -196.5 ps
     - +10.3 ps, any path
   * - FF
     - ``ring_clk``
     - setup
     - +4118.6 ps
     - +4167.0 ps
     - +4219.6 ps
     - 
   * - FF
     - ``ring_clk``
     - hold
     - +53.9 ps
     - +12.6 ps
     - +33.6 ps
     - 

Revision 1's views, rebuilt on its final database of run 028 after the fix
of review R40, differ from these by under 2 ps at every row: at SS its
``core_clk`` port-to-register slacks are +90.0 ps in setup and +20.6 ps in
hold from the mean register clock, and its views read +488.6 ps and
-272.5 ps, as the base's do; at FF they are +268.5 ps and 0.0 ps, and
+530.4 ps and -196.5 ps in the view. Its pin order file and its LEF abstract
are byte for byte the base's, as its frozen table requires.

The view has no registers, so the same SDC counts its budgets from the clock
port, and the first two columns differ by the latency. The view's checks carry
no derate, so it reads better than the second column by the derate share. The
block's own figures come from the SDC without a driving cell, so they differ
from the sign-off's by a few picoseconds (run 020: hold -2.1 ps at FF).
