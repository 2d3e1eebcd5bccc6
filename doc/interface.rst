Harbinger-ENC interface
=======================

``harbinger_enc`` has two clock domains. The pixel port, the coded stream and
the registers work on ``core_clk``. The register ring works on ``ring_clk``,
which is asynchronous to ``core_clk``. The only parameter is ``LANES``, the
number of coder lanes (4 to 8, default 6).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pix_data``
     - in
     - 36
     - core
     - R in [35:24], G in [23:12], B in [11:0], 12-bit unsigned
   * - ``pix_eol``
     - in
     - 1
     - core
     - last pixel of a row
   * - ``pix_eof``
     - in
     - 1
     - core
     - last pixel of a frame
   * - ``pix_valid``
     - in
     - 1
     - core
     - pixel valid
   * - ``pix_ready``
     - out
     - 1
     - core
     - pixel accepted when high with ``pix_valid``
   * - ``cod_tdata``
     - out
     - 128
     - core
     - two coded words, first word in [63:0]
   * - ``cod_tkeep``
     - out
     - 16
     - core
     - ``16'hFFFF``, or ``16'h00FF`` on a beat with one word
   * - ``cod_tlast``
     - out
     - 1
     - core
     - beat holding the frame trailer
   * - ``cod_tvalid``
     - out
     - 1
     - core
     - beat valid
   * - ``cod_tready``
     - in
     - 1
     - core
     - beat accepted when high with ``cod_tvalid``
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 100 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``ring_in_data``
     - in
     - 8
     - ring
     - ring byte from the previous node
   * - ``ring_in_valid``
     - in
     - 1
     - ring
     - ring byte valid
   * - ``ring_out_data``
     - out
     - 8
     - ring
     - ring byte to the next node
   * - ``ring_out_valid``
     - out
     - 1
     - ring
     - ring byte valid
   * - ``ring_scan_in``
     - in
     - 1
     - ring
     - scan chain input of the ring domain
   * - ``ring_scan_out``
     - out
     - 1
     - ring
     - scan chain output of the ring domain
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - static
     - test mode, enables every clock gate
   * - ``scan_in``
     - in
     - 16
     - core
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - core
     - scan chain outputs

Scan chains are inserted by the flow. In the RTL, ``scan_out`` and
``ring_scan_out`` are tied low and the scan inputs are not read.
``scan_en`` and ``test_mode`` must be low in functional operation.

Pixel port
----------

The pixel port is a valid/ready stream. A pixel is transferred on a rising
edge of ``core_clk`` where ``pix_valid`` and ``pix_ready`` are both high.
``pix_data``, ``pix_eol`` and ``pix_eof`` must be held while ``pix_valid`` is
high and ``pix_ready`` is low. The block accepts one pixel every two cycles in
steady state, so ``pix_ready`` is high at most every other cycle.

Rows are 1,024 pixels, column 0 first. A frame consists of whole stripes of
``STRIPE_ROWS`` rows. ``pix_eol`` marks the last pixel of every row, and
``pix_eof`` marks the last pixel of the frame (with ``pix_eol``).

``pix_ready`` is low:

* while the core is in reset, and in the cycles after ``core_rst_n`` rises
  until the internal reset has been released,
* while the block pads a short row or a short frame (below),
* during the frame-end flush, until the wavelet has emitted the frame's last
  rows,
* whenever the coded stream is held back far enough by ``cod_tready`` low.

Framing errors
~~~~~~~~~~~~~~

The block never waits for a marker that does not come, and never hangs on a
wrong one.

.. list-table::
   :header-rows: 1

   * - Case
     - Result
   * - ``pix_eol`` on a pixel whose column is not 1023
     - line error; the row is completed with zero pixels (R = G = B = 0)
   * - column 1023 without ``pix_eol``
     - line error; the row ends there
   * - ``pix_eof`` not on column 1023
     - line error; the row is completed with zero pixels, then the frame ends
   * - ``pix_eof`` after a row count that is not a multiple of ``STRIPE_ROWS``
     - frame error; zero rows are added up to the end of the stripe

Padding pixels are coded like received ones and are counted in the frame's
rows. Line and frame errors set sticky bits in ``STATUS`` and are reported in
the frame trailer.

Coded stream
------------

The coded stream is an AXI4-Stream master. Each beat carries two 64-bit
words, the first in ``cod_tdata[63:0]``. ``cod_tkeep`` is ``16'hFFFF``, or
``16'h00FF`` when the beat holds only one word, which happens only on the
last beat of a frame. ``cod_tlast`` is high on the beat that holds the frame
trailer, and every frame starts in a new beat. ``cod_tdata``, ``cod_tkeep``
and ``cod_tlast`` are held while ``cod_tvalid`` is high and ``cod_tready`` is
low. ``cod_tvalid`` is low while the core is in reset. The word format is
given in :doc:`bitstream`.

Within a frame the order of the words of different tags (lanes, raw stream
and side stream) is free, because it depends on the lanes' progress and on
back pressure. The words of one tag come in their stream order. Every word of
a frame comes before its frame trailer, and no word of the next frame does,
but a lane's chunk of one segment can come before the side chunk that holds
the previous segment's tails.

Register ring
-------------

The SoC's register ring passes one byte per ``ring_clk`` cycle from node to
node, qualified by the valid signal. A packet is six bytes, least significant
data byte first:

.. list-table::
   :header-rows: 1

   * - Byte
     - Command
     - Response
   * - 0
     - ``0``, hop count [6:0]
     - ``1``, ``00000``, status [1:0]
   * - 1
     - write [7], address [6:0]
     - unchanged
   * - 2 to 5
     - write data, or don't care for a read
     - register value after the access

Each node stores a packet whole before sending it on as six consecutive
bytes. A response (byte 0 bit 7 set) passes unchanged. A command with a hop
count other than zero passes with the count decremented. A command with hop
count zero is executed by this node and replaced by its response. The two
encoders of the SoC are therefore addressed by hop count and need no strap.
One packet may be in flight on a ring at a time. A packet that arrives while
the node still holds one is dropped, so the master must wait for each response
before sending the next packet. Waiting also leaves at least one idle cycle
between packets at every node, which the framing needs: a packet is six
consecutive valid bytes, and bytes that end before the sixth are dropped as a
partial packet.

Bytes that arrive while the ring domain is in reset are dropped and not
forwarded. When the reset ends in the middle of a packet, the rest of that
packet is shorter than six bytes and is dropped as well, so a data byte is
never taken for a header. A packet lost this way, or one that passes a node in
reset, gets no response, so the master must time out a command and may then
send it again. A node that passes a packet on sends its first byte two cycles
after the packet's last byte arrived, and the addressed node starts its
response at most six cycles after the command's last byte (testbench figure
``ring_response_cycles``), so twelve cycles for each node on the ring bound
the wait.

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
   * - 0
     - done
   * - 1
     - not ready: the core is in reset, nothing was executed
   * - 2
     - no register at this address, nothing was changed

Registers
---------

All registers are 32 bits and sit in the core domain.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - ``0x48454E43``
     - block identifier
   * - 0x01
     - ``CONFIG``
     - RW
     - 64
     - [11:0] ``STRIPE_ROWS``
   * - 0x02
     - ``STATUS``
     - RO, W1C on [2:0]
     - 0
     - [0] line error, [1] frame error, [2] config error, [8] busy
   * - 0x03
     - ``FRAMES``
     - RO
     - 0
     - [15:0] frames completed
   * - 0x04
     - ``INFO``
     - RO
     -
     - [3:0] ``LANES``, [7:4] bitstream revision

A write to ``CONFIG`` with ``STRIPE_ROWS`` zero or not a multiple of 64 is
refused: the register keeps its value and ``STATUS`` bit 2 is set. The block
takes ``STRIPE_ROWS`` at the start of each frame, so a write during a frame
applies to the next one. The error bits of ``STATUS`` are sticky and are
cleared by writing ones. ``STATUS`` bit 8 is high from the first pixel of a
frame until its flush has left the wavelet. ``FRAMES`` counts frame trailers
sent and wraps at 65,536. Writes to read-only registers are ignored and
answered with status 0.

Resets
------

Each reset port is synchronized in its own domain by two flip-flops, so the
internal reset is asserted two cycles after the port falls and released two
cycles after it rises.

.. list-table::
   :header-rows: 1

   * - Event
     - Core domain
     - Ring domain
   * - ``core_rst_n`` low alone
     - pipeline and registers cleared, ``pix_ready`` and ``cod_tvalid`` low,
       the coded stream of the interrupted frame is lost
     - keeps forwarding packets; a command for this node is answered with
       status 1 and is not executed, now or later
   * - ``ring_rst_n`` low alone
     - keeps running; no command is executed by the ring reset
     - the packet in flight is dropped and the node forgets it;
       ``ring_out_valid`` is low
   * - both
     - as above
     - as above

The core's command toggle is never cleared by its reset. It follows the ring
node's toggle in every reset cycle, so a core reset of any length, including
one shorter than a ``ring_clk`` cycle that the ring domain never sees, neither
replays the last command nor sends a response that was not asked for.

The first frame after a core reset starts with the next pixel accepted. A
command that the ring node received before the core reset and had not yet
handed over is answered with status 1. A command that had been handed over
when the core reset arrived is answered with status 1 as soon as the ring
node sees the reset, and the core does not execute it after the reset. A
command that arrives in the first ring cycle after ``ring_rst_n`` rises is
taken as usual once its six bytes are in.
