Integration notes
=================

The SoC has two Harbinger-ENC blocks, one per camera. Each is a hard block
with its own power grid, delivered as GDS, LEF, Liberty timing views, a
netlist, SPEF and the SDC of both modes.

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

Register ring
-------------

The two blocks sit on the SoC's register ring one after the other and are
addressed by their hop count from the ring master, so they need no strap.
The master sends one packet at a time and waits for its response, which comes
back around the ring with bit 7 of byte 0 set. A response with status 1 means
the core of that block was in reset, and the command can be sent again later.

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
``test_mode`` are high and both clocks run at 100 MHz. There are 16 chains on
``core_clk`` (``scan_in`` and ``scan_out``) and one on ``ring_clk``
(``ring_scan_in`` and ``ring_scan_out``). The scan flip-flop of the kit has
only an inverted output, and each scan input takes the previous flip-flop's
inverted output, so data inverts at every flip-flop and a chain of odd length
returns its data inverted. The chain order (chain, position, instance) is
delivered with the netlist.
