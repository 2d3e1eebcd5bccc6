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
high and ``pix_ready`` is low. ``pix_ready`` is high while the block is idle.
The block takes up to five pixels in consecutive cycles while its input buffer
fills, at the start of every frame and after a pause of the source, and one
pixel every two cycles in steady state.

Rows are 1,024 pixels, column 0 first. A frame consists of whole stripes of
``STRIPE_ROWS`` rows, and it must have fewer than 1,048,576 rows, padding
included. ``pix_eol`` marks the last pixel of every row, and ``pix_eof`` marks
the last pixel of the frame (with ``pix_eol``).

``pix_ready`` is low:

* after the second ``core_clk`` edge that samples ``core_rst_n`` low, until
  the internal reset has been released, so no pixel is taken on the third
  such edge,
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
rows. Line and frame errors set sticky bits in ``STATUS``. The error flags of
a frame trailer are those of its frame alone, whatever ``STATUS`` holds.

Coded stream
------------

The coded stream is an AXI4-Stream master. Each beat carries two 64-bit
words, the first in ``cod_tdata[63:0]``. ``cod_tkeep`` is ``16'hFFFF``, or
``16'h00FF`` when the beat holds only one word, which happens only on the
last beat of a frame. ``cod_tlast`` is high on the beat that holds the frame
trailer, and every frame starts in a new beat. ``cod_tdata``, ``cod_tkeep``
and ``cod_tlast`` are held while ``cod_tvalid`` is high and ``cod_tready`` is
low. ``cod_tvalid`` is low while the core is in reset (Resets). The word
format is given in :doc:`bitstream`.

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
     - with status 0, the register value after a write, or the value when a
       read reaches the core; with status 1 or 2, the command's bytes

Each node stores a packet whole before sending it on as six consecutive
bytes. A response (byte 0 bit 7 set) passes unchanged. A command with a hop
count other than zero passes with the count decremented. A command with hop
count zero is executed by this node and replaced by its response. The two
encoders of the SoC are therefore addressed by hop count and need no strap.
One packet may be in flight on a ring at a time. A node that holds a packet is
free again from the edge on which the next node takes that packet's last byte.
A packet whose first byte is taken on that edge or later is handled as usual,
and one whose first byte comes earlier is dropped whole. The master must
therefore wait for each response before sending the next packet. Waiting also
leaves at least one idle cycle between packets at every node, which the
framing needs: a packet is six consecutive valid bytes, and bytes that end
before the sixth are dropped as a partial packet.

Bytes that arrive while the ring domain is in reset are dropped and not
forwarded. When the reset ends in the middle of a packet, the rest of that
packet is shorter than six bytes and is dropped as well, so a data byte is
never taken for a header. A packet lost this way, or one that passes a node in
reset, gets no response, so the master must time out a command and may then
send it again. A node that passes a packet on drives its first byte after the
second ``ring_clk`` edge that follows the edge taking the packet's last byte,
so the next node takes it on the third edge. The addressed node's command
crosses to the core and its response crosses back through two-flop
synchronizers, and a write is answered one core cycle after it acts. The
next node takes the first response byte at most six ``ring_clk`` cycles plus
three ``core_clk`` cycles (four for a write) after the edge that took the
command's last byte (testbench figure ``ring_response_cycles``), which is at
most nine ring cycles for a read with both clocks at 100 MHz. A master
time-out of twelve ``ring_clk`` cycles for each node on the ring plus four
``core_clk`` cycles bounds the wait.

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
   * - 0
     - done
   * - 1
     - not ready, nothing was executed: the core is in reset, or it has not
       yet answered a command that the node handed over before a ring reset
       (at most four ``core_clk`` cycles plus three ``ring_clk`` cycles after
       that handover), or both resets have just ended (at most eight
       ``core_clk`` cycles plus eight ``ring_clk`` cycles after the later
       reset port rises, Resets)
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
     - [11:0] ``STRIPE_ROWS``, [31:12] ignored on write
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

Bits that the table does not name read as zero. A write to ``CONFIG`` with
``STRIPE_ROWS`` zero or not a multiple of 64 is refused: the register keeps its
value, ``STATUS`` bit 2 is set, and the write is answered with status 0 and the
kept value. A frame takes ``STRIPE_ROWS`` with its first pixel, so a write
applies to the next frame whose first pixel is taken after the core has
executed the write. A write whose answer has not come back when a frame's
first pixel is taken applies to that frame or to the next one.

The error bits of ``STATUS`` are sticky and are cleared by writing ones. An
error that sets a bit in the same cycle as a write clears it leaves the bit
set. ``STATUS`` bit 8 is high from the first pixel of a frame until its flush
has left the wavelet. ``FRAMES`` counts a frame when the beat with its trailer
is taken (``cod_tvalid`` and ``cod_tready`` high), and wraps at 65,536. Writes
to read-only registers are ignored and answered with status 0 and the
register's value.

Resets
------

Each reset port is synchronized in its own domain by two flip-flops, so the
internal reset is asserted two cycles after the port falls and released two
cycles after it rises. ``cod_tvalid`` is low after the third ``core_clk`` edge
that samples ``core_rst_n`` low, one edge later than ``pix_ready`` (Pixel
port), and a beat taken on the third edge belongs to the frame that the reset
loses. ``ring_out_valid`` is low after the third ``ring_clk`` edge that
samples ``ring_rst_n`` low.

.. list-table::
   :header-rows: 1

   * - Event
     - Core domain
     - Ring domain
   * - ``core_rst_n`` low alone
     - pipeline and registers cleared, ``pix_ready`` and ``cod_tvalid`` low,
       the coded stream of the interrupted frame is lost
     - keeps forwarding packets, and answers a command for this node with
       status 1 without executing it
   * - ``ring_rst_n`` low alone
     - keeps running, and no command is executed by the ring reset, whatever
       its length and the relation of the clocks
     - the packet in flight is dropped without an answer, and
       ``ring_out_valid`` is low
   * - both
     - as above, and the core takes the cleared command toggle without
       executing a command
     - as above, and the command toggle is cleared

A reset of one domain alone changes no command or response toggle. In reset
the core follows the ring node's command toggle without executing the
command and loads a response with status 1, and the ring node waits for the
core's toggle in every case. The status of an answer therefore tells whether
the command ran: status 1 means that nothing was executed, and status 0 that
the command was executed once. A core reset of any length neither replays the last
command nor sends a response that was not asked for.

The first frame after a core reset starts with the next pixel accepted. A
command that arrives while the ring node sees the core in reset is answered
with status 1 at once. A command that the ring node received before the core
reset is answered with status 1. It is answered with status 0 instead if the
core executed it before the reset, or if the ring domain never saw the reset
(one shorter than its synchronizer) and handed the command over after it.

A ring reset drops the packet in flight, and the master gets no answer. A
command that the node had already handed to the core can still be executed,
so a command that the master sends again after its time-out may run twice.
Bytes on the first two ``ring_clk`` edges that sample
``ring_rst_n`` high are dropped. A packet whose first byte comes on the third
such edge or later is received as usual, and a command for this node is
answered with status 1 until the core has answered a command handed over
before the reset (Register ring).

The ring domain sees the core in reset until up to three ``ring_clk``
cycles after the core's internal reset ends, which is two ``core_clk``
cycles after ``core_rst_n`` rises, so a ring reset that starts within that
time meets the core's reset there. When the ring domain sees both its own
reset and the core's, the ring node asks the core to follow, holds the
request until the core acknowledges it, and only then clears its command
toggle. The core follows while the request stands and for four ``core_clk``
cycles after it falls, so the clearing neither runs nor replays a command,
whatever the two clock periods. Until eight ``core_clk`` cycles plus eight
``ring_clk`` cycles after the later of the two reset ports rises, a command
for this node may be answered with status 1. At power-up both resets
must be low together, with both clocks running, for at least four cycles of
the slower clock, which sets both toggles.
