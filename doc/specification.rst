Harbinger-ENC specification
===========================

Harbinger-ENC is a lossless wavelet image encoder for 1,024-pixel-wide
stripes of 12-bit RGB. It accepts one pixel every two cycles of ``core_clk``
(1.0 GHz) and produces a tagged, entropy-coded bitstream on a 128-bit
AXI4-Stream port. It is one flat block, ``harbinger_enc``, in the ASAP7 kit,
with eleven SRAM macros. Configuration and status use a byte-wide register
ring on its own clock.

The pixel port, the coded stream and the registers are specified in
:doc:`interface`. The bitstream is specified in :doc:`bitstream`. This
document gives the algorithm, the architecture, the clocking and the
floorplan, and derives the main sizes and margins.

Data path
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Module
     - Rate
     - Storage
   * - Pixel port and framing
     - ``pix_if``
     - one pixel per 2 cycles
     - flip-flops
   * - Color transform
     - ``rct``
     - same
     - flip-flops
   * - Wavelet level 1
     - ``lift_l1`` (one per component)
     - one sample per 2 cycles
     - one 256x128 per component
   * - Wavelet levels 2 to 5
     - ``lift_l25`` (one per component, one engine for four levels)
     - one column step per 2 cycles
     - one 256x128 per component
   * - Tree coder
     - ``tree_coder``
     - one record per cycle
     - three 256x32 (maps)
   * - Reversal buffer
     - ``rev_buffer``
     - one write and one read per cycle
     - two 256x64
   * - Binarizer
     - ``binarizer``
     - one record per cycle
     - flip-flops
   * - Coder lanes
     - ``coder_lane`` (LANES copies)
     - one modeled bin per cycle each
     - flip-flops
   * - Packer
     - ``packer``
     - one 128-bit beat per cycle
     - flip-flops
   * - Register ring
     - ``ring_node`` (ring clock), ``regs`` (core clock)
     - one byte per ring cycle
     - flip-flops

Frames and stripes
------------------

A frame is the pixel sequence between two ``pix_eof`` markers. It is cut into
stripes of ``STRIPE_ROWS`` rows (a multiple of 64, default 64), and each
stripe is transformed on its own with symmetric extension at its first and
last rows. The coded stream of a frame is continuous: the last rows of one
stripe are coded while the first rows of the next arrive, which is what keeps
the input rate across stripe boundaries. After the last pixel of a frame the
block emits the pending rows of every level (the frame-end flush), closes the
stream with a frame trailer and asserts ``cod_tlast``. The next frame is
accepted once the flush has left the wavelet.

Color transform
---------------

The reversible color transform of JPEG 2000 is used (Line-based lossless BCWT
dissertation, section 4.2.1.1), with the luma centred on zero::

   Y  = floor((R + 2G + B) / 4) - 2048      -2048 .. 2047
   Cb = B - G                               -4095 .. 4095
   Cr = R - G                               -4095 .. 4095

Wavelet
-------

Five levels of the reversible 5/3 lifting wavelet (Line-based lossless BCWT
dissertation, sections 4.2.1.2 and 4.2.2) are applied to each component, vertical step first and horizontal step second at each level. Level
1 takes the component's 1,024-sample rows, level L takes the LL rows of level
L-1, of width 1024 / 2^(L-1). A stripe of H rows has H / 2^(L-1) input rows at
level L, so a 64-row stripe has exactly four at level 5.

Vertical step
~~~~~~~~~~~~~

The vertical step works on one column at a time, as the column's sample of the
current row arrives, and keeps two words (A, B) per column. The words hold
three rows of 5/3 lifting in two rows of storage:

.. list-table::
   :header-rows: 1

   * - Input row r
     - Vertical output
     - New column state
   * - 0
     - pending low-pass sample of the previous stripe, if any
     - A = x
   * - 1
     - pending high-pass sample of the previous stripe, if any
     - A = w = 2x - A, B = v = 4A + 2
   * - even, 2 and up
     - s[n] = floor((v + d') / 4), n = r/2 - 1
     - A = x, B = d
   * - odd, 3 and up, not last
     - d[n] = B, n = (r - 3)/2
     - A = 2x - A, B = 4A + B + 2
   * - last (odd)
     - d[n] = B
     - A = s_last, B = d_last, marked pending

Here d = floor((w - x + 1) / 2) and d' is 2d in row 2 and d otherwise. The
last row is finished as it arrives, with d_last = x - A and
s_last = floor((4A + B + d_last + 2) / 4), because the mirrored row x[N] =
x[N-2] cannot be formed from the stored words later. The first rows use
d[-1] = d[0]: row 1 stores 4x[0] + 2 and row 2 adds 2d[0]. The results are
exactly

.. math::

   d[n] = x[2n+1] - \lfloor (x[2n] + x[2n+2]) / 2 \rfloor, \qquad
   s[n] = x[2n] + \lfloor (d[n-1] + d[n] + 2) / 4 \rfloor .

Exactly one vertical sample leaves for each input sample, except in rows 0
and 1 of a frame's first stripe. The low-pass row s[n] leaves while row 2n+2
arrives and the high-pass row d[n] while row 2n+3 arrives, so every input row
carries one output row and nothing after the wavelet sees bursts. The pending
last rows of a stripe leave during rows 0 and 1 of the next stripe, whose
column step reads the same words at the same time anyway.

Horizontal step
~~~~~~~~~~~~~~~

The vertical samples y[0..W-1] of one row are lifted as they arrive:
d[k] = y[2k+1] - floor((y[2k] + y[2k+2]) / 2) with y[W] = y[W-2], and
s[k] = y[2k] + floor((d[k-1] + d[k] + 2) / 4) with d[-1] = d[0]. Pair k
completes when y[2k+2] arrives, the last pair when y[W-1] arrives. On a
low-pass row, s[k] is the LL sample for the next level and d[k] the HL
coefficient. On a high-pass row, s[k] is LH and d[k] is HH. At level 5 the LL
sample is itself coded (band LL5).

Event order
~~~~~~~~~~~

Each completed pair is an event. An LL sample is passed on to the next level at
once, so one level-1 event can start a cascade of up to four more events
(levels 2 to 5). The bitstream follows the depth-first order: a level-1 event,
its cascade, then the next level-1 event. At the frame end, level 1 emits its
pending rows as two virtual rows, with their cascades, and then levels 2, 3, 4
and 5 do the same in turn. The order depends only on positions, never on data
or timing, so stalls anywhere in the block do not change the bitstream.

Tree coding
-----------

Coding follows the backward coding order of BCWT (Line-based lossless BCWT
dissertation, sections 3.1.3 and 4.2.4). A coefficient's level q is its bit length, 0 for
zero. A node's MQD m is the largest q among its descendants. No memory holds a
row of coefficients, so each 2x2 sibling group is coded as two half-groups as
its rows leave the wavelet:

* Top half (subband row 2i): m_top is the largest of its two coefficients' q
  and their own MQD m(c). m_top goes to the map SRAM.
* Bottom half (row 2i+1): m_bot likewise. The parent's MQD is
  m_P = max(m_top, m_bot), and the record carries m_P - m_top and m_P - m_bot.
  m_P is written to the map, where the parent's record reads it as m(c).

The groups of level 5 and of LL5 have no parent. Their bottom record carries
m_P itself. Every half-group becomes one 64-bit record. The decoder needs
parents before children, so every component's records are decoded in exactly
the reverse of their production order. The parent of a group is always
produced after both of its halves, which the reference model checks.

The reversal buffer is a pair of 256x64 SRAMs. The tree coder fills one while
the binarizer drains the other. A buffer holds three regions of 85 records,
one per component, which fill in lockstep because the three components
produce the same record sequence at the same time. A full region is one
segment. It is drained from its last record to its first, so each segment is
reversed on chip, and the decoder reads a component's segments from the end
of the frame backwards.

Entropy coding
--------------

The binarizer turns each record into bins in decode order. The first two bins
of each unary MQD code are context-modeled and the rest pass raw. Each
coefficient's most significant magnitude bit is modeled, its lower bits and
its sign pass raw. Records are dealt to the lanes in turn, and each lane keeps
its own 30 context models (magnitude MSB per level and LL5, and MQD code bins
per level, kind and position). Every model restarts at each segment, because
the decoder meets the segments in reverse order.

A lane is a table-driven adaptive binary arithmetic coder with 64 probability
states (the M-coder of H.264 with tables derived from the same exponential
state model). Its range and context-state update, with the probability-table
lookup and a bypass for a bin that reuses the context just written, closes in
one cycle and is not pipelined. The low register, the carry resolution and the
bit output follow in later stages.

The packer emits the coded and raw bits in 64-bit words that each carry a
4-bit tag and 60 bits of payload. Every full 60-bit piece of a lane or of the
raw stream leaves as a chunk word of its tag. At each segment end the packer
appends, for the lanes in turn and then the raw stream, the stream's bit
count in the segment and its last partial piece to the side stream (tag 9),
so nothing is padded per segment. A lane whose last piece waits for its turn
is held. A frame ends with its last side chunk, padded with zeros, and the
frame trailer.

Sizes and margins
-----------------

Rates
~~~~~

At one pixel every two cycles a 1,024-pixel row takes 2,048 cycles. A level-1
low-pass row gives 256 HL records per component and a high-pass row gives 512
LH and HH records, so the level-1 peak is 3 x 512 / 2,048 = 0.75 records per
cycle. Levels 2 to 5 produce records only while level 1 is on a low-pass row,
at most 1 / 4 + 1 / 8 + 1 / 16 + 1 / 32 of the level-1 rate in that row, so the
peak of the whole tree stays below 0.75 records per cycle. The tree coder and
the reversal buffer are rated at one record per cycle. Each record costs one
write and one read, and the two single-port 256x64 SRAMs give exactly two
accesses per cycle. A cascade advances one level every four cycles, and the
tree coder takes the next level-1 event only after a cascade's last item, so
six level-1 events per component are queued ahead of the walk to cover the
deepest cascades at the ends of rows.

A sibling group has at most 15 modeled bins at levels 2 to 5 (four MSBs, two
bins for each of four member codes, and three for the two half codes, since
m_P equals m_top or m_bot and one of them is a single bin) and 7 at level 1,
where members have no MQD code. Three quarters of the coefficients
are at level 1, so a stripe has at most 6.75 modeled bins per pixel, 3.4 per
cycle (the plan's bound of 7.5 counted four bins for the half codes). The
model measures 5.8 on textured data. Records are dealt to the lanes in turn
and a lane codes one bin per cycle, so the lanes need headroom above the
mean: the workload run of revision 0 measured 2.0746 cycles per pixel with
four lanes and 2.0000 with five and with six (run 004). Six lanes are kept for margin.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Memory
     - Use
     - Need
     - Capacity
   * - 256x128, level 1, per component
     - two words per column, 1,024 columns, four columns a word
     - 1,024 x 31 bits
     - 32,768 bits
   * - 256x128, levels 2 to 5, per component
     - 32 bits per column in four-column words (levels 2 to 5 in words 0 to
       239), and the 33rd bit of the odd-row v, 64 columns a word, in words
       240 to 254
     - 960 x 33 bits
     - 32,768 bits
   * - 256x32, per component
     - pending top halves and parent MQDs, one nibble each
     - 2,144 nibbles at the peak
     - 2,048 nibbles, and 96 in flip-flops
   * - 256x64, two
     - three regions of 85 records
     - 255 words
     - 256 words

Coefficients are 16-bit signed. The worst-case L1 gain of the 5/3 analysis over
five levels is 7.95 (HH5), so a 13-bit chroma sample stays below 32,768 in
magnitude and q fits a nibble. The reference model (``model/bounds.py``)
bounds every value exactly in its linear part, with every rounding residue at
its worst end, and searches the extreme input patterns for what is reached:

.. list-table::
   :header-rows: 1

   * - Value
     - Bound
     - Reached
     - Bits
   * - Column state, level 1, chroma (A, B)
     - see ``model/bounds.py``
     -
     - 15 + 16
   * - Column state, levels 2 to 5, chroma (A, B)
     - level-2 v 37,633
     - 37,629
     - 16 + 17
   * - Column state, luma, all levels
     -
     -
     - one bit less in A and B
   * - HH5 magnitude
     - 32,587
     - 32,564
     - 15
   * - Widest adder (v + d', d[k-1] + d[k] + 2)
     - 63,331
     - 63,284
     - 17

The level 2 to 5 state of a chroma component so needs 960 x 33 = 31,680
bits. Only the v word after an odd row needs the 33rd bit, and it is written
in odd rows and read in even rows, never both, so it lives in a separate
region that is streamed per level instead of being packed across words.

The map must hold, per component, the pending top halves and the m_P values
that a parent has not yet read. Because d[n] leaves one row late at every
level, an LH or HH parent reads its children's m_P one input row after the
child level has written its next top row, and the count peaks at 2,144
nibbles at the end of every 64th level-1 row (1,280 at level 1, 384, 320, 96
and 64 at levels 2 to 5). The 256x32 holds 2,048. Level 2 to 4 top rows are
parked and moved once the parent has read the old word, and 96 nibbles sit in
flip-flops.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional period
     - Shift period
     - Uncertainty (hold, setup)
   * - core
     - ``core_clk``
     - 1.0 ns
     - 10 ns
     - 10 ps, 30 ps
   * - ring
     - ``ring_clk``
     - 10 ns, asynchronous to core
     - 10 ns
     - 300 ps, 300 ps

The modes are ``func`` and ``shift``. Timing is signed off at SS (0.63 V,
100 C) and FF with 5% OCV. Each domain has an active-low reset port
(``core_rst_n``, ``ring_rst_n``) that is synchronized in its own domain by two
flip-flops and applied synchronously, so no flip-flop has an asynchronous
reset and every flip-flop can be a scan flip-flop. The reset behaviour of each
domain alone is given in :doc:`interface`.

The ring domain holds only the ring stage and a command register, because
every path in it needs 300 ps of hold margin at FF. The registers and the
response register sit in the core domain. Every toggle and level that
crosses between the domains passes a two-flop synchronizer, and the data
words are held while their toggles cross:

* A command crosses as a toggle with held data. The ring node copies the
  command into its command register and flips its command toggle in the same
  cycle, one ring cycle after the command's last byte. The register holds
  until the core's response toggle has come back, so after a ring reset the
  node can pass other packets while the core may still read the command.
* The core executes a command when it sees the toggle change, loads the
  response register and flips its response toggle, for a write one cycle
  later, from the register as the write left it. The ring node waits for
  that toggle in every case, a core reset included.
* The core reset crosses to the ring node as a level. In reset the core's
  toggle follows the command toggle without executing, and a pending command
  gets a response with status 1. A command that arrives while the ring node
  sees the reset is answered with status 1 at once.
* A reset of one domain alone changes no toggle, so a ring reset alone
  leaves the core nothing to act on. When the ring node sees both its own
  reset and the core's, it raises a clear request and holds it. A copy of
  the request whose synchronizer is cleared in the core's reset is the
  acknowledge, and the ring node clears its command toggle and command word
  and drops the request only when that acknowledge comes back while the
  request stands. A new request waits for the acknowledge to fall. The core
  follows the toggle while its own copy of the request is high and for four
  cycles after it falls, so it takes the cleared toggle without executing on
  any clock. This sets both toggles at power-up.

Clock gates (``clock_gate``, an ICG cell with test enable) gate each
``lift_l25`` engine, each lane and the packer, and each SRAM macro. Synthesis
adds gates for register groups (Clock gating, below). The wrapper ORs the
synchronized reset into the enable, so that a synchronous reset reaches the
gated flip-flops. Full scan uses 16 chains on ``core_clk`` and one on
``ring_clk``, stitched by placement. The chain nearest the map SRAMs keeps
room for four more flip-flops.

Clock gating
------------

Most registers hold in most cycles, because the pixel port loads one pixel
every two cycles and each unit works on its records in bursts. On the
testbench's workload run (273,444 cycles), the 20,207 flip-flops hold their
value in 84.5% of the cycles on average, and the SRAMs are read or written in
6% (the maps) to 72% (the reversal buffers) of the cycles (run 031). The SRAM
views charge 1.345 pJ on each edge of ``clk`` whatever their enables do, 2.69
mW for each macro at 1.0 GHz, and a scan flip-flop (SDFHx1, TT) draws 1.32 uW
from its clock pin while its data holds. Release 1.1 therefore stops the clock
of the registers and macros that hold, at three levels:

.. list-table::
   :header-rows: 1

   * - Gates
     - Clock stopped for
     - Enable
     - Made by
     - Count
   * - Engine gates (release 1.0)
     - each ``lift_l25`` engine, each lane, the packer
     - the unit's own clock enable, or reset
     - ``clock_gate`` in the RTL
     - 10
   * - SRAM gates
     - each SRAM macro
     - the macro's chip enable
     - ``clock_gate`` in each SRAM wrapper
     - 11
   * - Register gates
     - each group of eight or more flip-flops with one load enable, behind
       an engine gate too
     - the group's load enable, or a reset that has priority over it
     - synthesis (``flow/synth.tcl``)
     - 331

The estimates below take the clock power that a gate stops in the cycles in
which its registers or its macro hold, from the RTL activity of run 031. The
register figures are upper bounds: they assume that a group's enable is
asserted only in the cycles in which it loads a new value, and they take each
unit's mean hold share for all its gated registers. They count only the
flip-flops' clock pins, and leave out the clock buffers below the new gates
and the load-enable multiplexers that gating removes (the trial netlist has
100,316 cells against 126,109), which save more, and the delay buffers that
balancing adds, which cost some. The SRAM gates alone would take the base
revision to about 82 mW. The figure that counts is sign-off's, on a
gate-level run of the final netlist, whose activity covers every gate's
output.

.. list-table::
   :header-rows: 1

   * - Gates
     - Estimate
   * - SRAM gates
     - 18.3 mW: 6.1 (level 1), 3.1 (levels 2 to 5, whose clock the engine
       gates already stop half the time), 7.6 (maps), 1.5 (reversal
       buffers)
   * - Register gates on free registers
     - 6.1 mW: the tree coder 4.2 (3,813 flip-flops, its registers held in
       89% of the cycles), ``lift_l1`` 1.2, the rest 0.7
   * - Register gates behind engine gates
     - 4.7 mW, in the cycles in which the engine runs: the ``lift_l25``
       engines 3.2, the lanes 1.2, the packer 0.4

Register gates
~~~~~~~~~~~~~~

Synthesis gives a clock gate (ICGx1) to every group of flip-flops that share a
clock and a load enable, just before it maps the flip-flops (Yosys
``clockgate``). Each synchronous reset first becomes part of the data path,
because ``clockgate`` would keep a reset on a register whose clock it stops. A
register whose reset has priority over its enable then loses the enable as
well and gets no register gate, so every register that the RTL resets in any
cycle keeps the clock that it has in the RTL, which runs in reset. A reset that the RTL applies only under the
enable stays under it, on a gated clock. Registers behind an engine gate get
their own gates below it.

A group of n flip-flops whose enable is asserted in a share d of the cycles
saves 1.24 n (1 - d) uW at TT and 1.0 GHz (1.32 uW on the clock pin, 0.08 uW
with the clock stopped). Its ICGx1 costs 0.37 uW with the enable low and 1.04
uW with it high, 0.37 + 0.67 d uW in all, and the gated net takes switching
power only while it runs. The gate pays at d = 0.5 from n = 2, and at d = 0.9
from n = 8. Synthesis cannot see d, so only groups of eight or more are gated:
they pay at any duty up to 90%, and they keep the number of gated branches of
the tree down. Of the trial netlist's 20,042 flip-flops, 13,952 sit behind
one of the 331 register gates (7,925 of them behind an engine gate as well),
4,443 behind an engine gate alone, and 1,647 on the free clock. The 1,429
flip-flops of the 323 groups under eight keep their multiplexers.

The binarizer's five member-code registers (``item2_model_count``,
``item2_bins``, ``item2_raw_length2``, ``item2_raw_ones`` and
``item2_length_unary23``, 41 flip-flops) are kept out of the register gates
and keep their load multiplexers. Revision 1's ECO rewrites their data cones
on the routed base revision, whose clock tree is frozen, and its planner
finds their load condition in the data path; behind a gate of synthesis the
load would sit in the clock tree, out of the ECO's reach. Synthesis stops if
it does not find all 41 with an enable. Their group's other flip-flops stay
gated, and the design keeps 331 register gates.

SRAM gates
~~~~~~~~~~

Each SRAM wrapper (``sram_256x128``, ``sram_256x64``, ``sram_256x32``) runs
its macro's clock through a ``clock_gate`` whose enable is the macro's chip
enable, which also stays on ``ce_in``. The macro sees an edge only in the
cycles that read or write it. Its data output holds while ``ce_in`` is low, so
an edge that the gate stops changes nothing. No SRAM is enabled during reset,
so the wrapper's reset input of these gates is tied low.

Clock tree
~~~~~~~~~~

The tree builder puts every sink that is not a register on a tree of its own
and balances it against the register tree with delay buffers (run 013). The
engine and register gates are such sinks. The clock stage takes the SRAM gates
off the clock net before the tree is built. Afterwards it places each SRAM
gate where release 1.0 had the macro's own leaf buffer: beside the macro's
clock pin, fed from the net above the register leaf nearest to the pin. That
leaf is searched through buffers alone from the macro's own clock
(``core_clk``, or the engine's gated clock for a ``lift_l25`` SRAM), so no
other gate lies between the SRAM gate and the clock that the RTL gives the
macro. The
gate is resized to ICGx5, which drives the pin's 25 fF in 52 ps at SS, against
40 ps for the BUFx24 that it replaces, so the macro is clocked about 12 ps
later than before, if the net above the leaf keeps its latency. Its address
and data paths gain that much setup slack and need that much more hold, and
its read paths lose it. The chip enable now also ends at the gate's enable
pin, which is clocked where the leaf buffer's input was, about 40 ps before
the macro's pin was, so the chip-enable paths lose that and the gate's setup
time.

The tree builder balances its gate trees coarsely. In the first gated trial
(run 032) it took each gate for a macro sink, built the tree above the gates
apart from the register trees, and balanced them with chains of its only
buffer, BUFx24, 24 ps a stage at SS: 128 delay buffers, eleven of them in one
chain ahead of the free register tree. The branches' means came out between
445 and 590 ps at SS, the free registers 39 ps after the mean, and the SRAMs
16 to 91 ps after it. The clock stage therefore balances the branches again
once the SRAM gates hang on the tree and before any repair
(``flow/clock_balance.tcl``):

- A branch is what one point clocks: a gate's clock pin, or the input of the
  buffer that drives one of the tree builder's register trees (the net named
  after the clock with ``_regs``). An SRAM gate is a branch of its own, timed
  at its macro's clock pin.
- The target is the median register's latency at SS on placement parasitics,
  with clock wires as M5.
- A branch more than 8 ps late takes its clock from the net up the buffers
  above it whose arrival comes nearest to what it needs, if that net's driver
  lies within 60 um of the pin and the net has taken fewer than eight moved
  pins. Buffers left without a load are removed.
- A branch more than 8 ps early gets BUFx4f cells ahead of its pin, about
  14 ps each.
- The tree is timed again after each of up to five passes.

Moving a pin adds its wire to the net above, so a net that takes many pins
slows, and a branch whose nets above lie further than the reach stays late.
Both limit what the step gains; run 035 gives its figures.

A gate latches its enable while its clock is low, so the enable must arrive
before the rising edge at the gate's clock pin, less the gate's setup time
(39 ps for ICGx1 at SS). That pin is ahead of the gate's registers by the
gate's own delay and the tree below it. An enable path therefore has less time
than a path to the data pin of one of its registers, and the register gates
with the deepest trees below them have the least. The multiplexer that the
gate replaces no longer sits on the data paths.

Scan, test and reset
~~~~~~~~~~~~~~~~~~~~

Every gate takes its test enable from ``test_mode``: the engine and SRAM gates
through the wrapper, the register gates because ``flow/synth.tcl`` connects
their test enable pins to ``test_mode`` in synthesis. In shift mode every
flip-flop and macro is therefore clocked on every edge. The scan shift check
runs on the placed database of the first trial (run 032) and on the final
netlists. With ``test_mode`` high in capture as well, every gate is open and
the gates' enables take no part in the captured response, so the faults of
their logic are not seen. A tester that wants them drives ``test_mode`` low
with ``scan_en`` for the capture cycles, so that the gates follow their
enables.

In reset every engine gate is open, and the register gates follow their
enables as the RTL's multiplexers did, since no register with a reset that has
priority sits behind one. The four-state check reads the RTL, which has no
register gates, so ``checks/gate_reset.py`` reads the synthesized netlist and
fails on any register with a priority reset behind a register gate. In the
trial netlist the 13,952 registers behind register gates are 13,536 without a
reset and 416 whose reset acts under their enable. A four-state run of the
whole netlist is no substitute: on the trial netlist, 41 of its 2,538
registers with a priority reset stay unknown in a gate-level reset, none of
them behind a register gate, because the cells' models carry unknowns through
logic that the RTL resolves. Sign-off's equivalence and
crossing checks read the gated netlist: the crossings' destination registers
(the command and response words) are gated by enables that follow from their
synchronized toggles, which the crossing check takes as qualified.

Revision 1
~~~~~~~~~~

Revision 1's ECO runs on the gated base revision and adds no flip-flop. It
changes only the binarizer's member codes, whose registers load under the
same enables in both revisions, so it moves no register from one gate to
another and needs no new gate. The ECO script compares the gate groups of the
two synthesized netlists and stops on a difference.

Floorplan
---------

The outline was fixed at RTL freeze. The frozen netlist's cells, with scan
flops, take 17,032 um2 and the macros 10,885 um2, 27,917 um2 in all. At 56%
this needs a core of 49,852 um2, which at 1.6:1 is 282.4 um by 176.5 um. On
the cell rows and placement grid the core is 282.366 um by 176.310 um, from
(2.052, 2.160) to (284.418, 178.470), and the die, with a margin of about
2 um, is 286.421 um by 180.513 um (51,703 um2). Later repairs and revisions
raise the utilization and never move the outline. The macros take:

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - fakeram_256x128
     - 16.72 x 84.0
     - 6
     - 8,427
   * - fakeram_256x64
     - 16.72 x 42.0
     - 2
     - 1,405
   * - fakeram7_256x32
     - 8.36 x 42.0
     - 3
     - 1,053

The north band is as tall as a 256x128. The six 256x128 stand in three facing
pairs, Y, Cb and Cr from west to east. In each pair the level-1 SRAM is
mirrored so that its pins face east and the level 2 to 5 SRAM faces west, and
the component's ``lift_l1`` and ``lift_l25`` sit in the channel between them,
next to the 128-bit pin edges. In the south band, from west to east:
``pix_if`` and ``rct`` behind the pixel pins, the three 256x32 against the
south edge with the tree coder facing them, the two 256x64 facing each other
across their shared control, then the lanes and the packer against the east
edge. The ring node and registers sit at the south edge, west of the memories.

Every SRAM input needs about 50 ps of hold at each corner, about five delay
cells for each of the 1,108 inputs. The channels at the pin edges are sized
for these 5,500 cells as well as the logic. About 10% of the area of the tree
coder and the binarizer stays free for a late change.

Signals route on M1 to M7. The power grid has rails on M1 and M2, straps on M5
and M6 (also over the macros, crossing their M4 supply pins), and a mesh on M8
and M9 fed at the block's M9 pins. Static IR drop is held within 2% per rail,
taking 3 mW per 256x128, 2 mW per 256x64 and 1.5 mW per 256x32. SLVT cells
stay at or below 35% of the cells. LVT is the main flavor.

Revision 1: zero-tree signaling
-------------------------------

Revision 1 adds zero-tree signaling to the bitstream (:doc:`bitstream`,
Binarization). Every member code of a level 2 to 5 record with m_half of 1 or
more starts with the flag z, which is 1 when the member's MQD is zero, so that
the whole subtree below the member is zero. Revision 0 is the frozen base and
ships without the change. Revision 1 is made from it as an ECO on the routed
database of revision 0, and both revisions are delivered.

The change is confined to the binarizer's two member codes and the revision
constant. The tree coder, the maps, the reversal buffer and the record words
are the same in both revisions. A record inside a zero subtree needs no mark,
because it has no bin in either revision. A top half with m_top = 0 has
m_half = 0, and a bottom half under m_P = 0 has m_P, m_top and m_bot all zero.
Such a record has no half code (TU(0, 0) has no bin), no member code and no
coefficient bit. It is still written and drained like any other record, so
every region holds 85 records of each component, the three components fill in
lockstep, and record k of a segment goes to lane k mod LANES (review R10). It
still carries the segment end of its lane and of the raw stream.

Member codes
~~~~~~~~~~~~

The member code units ``u_unary_2`` and ``u_unary_3`` gain the flag. For
m_half of 1 or more the code is z, followed for z = 0 by
TU(m_half - m(c), m_half - 1). The unary unit keeps its outputs (up to two
modeled bins at the member contexts, their values, and a run of raw ones with
its length), so the later item stages and the bin and raw packing are
unchanged. A member code still has at most two modeled bins, so a record keeps
its bound of 9 modeled bins, a sibling group its bound of 15 and a stripe its
bound of 6.75 per pixel. The revision 1 model checks the bounds of a record
and of a stripe in both revisions (``python3 model/check.py``).

The code of a member changes with its MQD m(c) as follows:

.. list-table::
   :header-rows: 1

   * - m(c)
     - Bins in revision 0
     - Bins in revision 1
     - Change
   * - 0
     - m_half
     - 1
     - m_half - 1 fewer, one of them modeled if m_half is 2 or more
   * - 1
     - m_half
     - m_half
     - none
   * - 2 to m_half - 1
     - m_half - m(c) + 1
     - m_half - m(c) + 2
     - one more raw bin
   * - m_half, 2 or more
     - 1
     - 2
     - one more modeled bin

A member with m(c) = m_half = 1 falls in the second row and costs nothing.

Stream size
~~~~~~~~~~~

On every test input with coded data the added bins outweigh the saved ones,
so revision 1 makes each of those streams larger. The sizes are from ``python3 model/efficiency.py --revision 0`` and ``--revision 1`` at
LANES = 6 on the inputs of the coding efficiency table in :doc:`bitstream`:

.. list-table::
   :header-rows: 1

   * - Input
     - Revision 0 (bits per pixel)
     - Revision 1 (bits per pixel)
     - Change
   * - flat
     - 0.147
     - 0.147
     - none
   * - smooth
     - 3.049
     - 3.069
     - +0.7%
   * - textured
     - 18.160
     - 18.763
     - +3.3%
   * - noise 16
     - 18.338
     - 18.952
     - +3.3%
   * - noise 4
     - 12.184
     - 12.645
     - +3.8%

On the textured input the modeled bins rise from 5.82 to 6.35 per pixel
(``python3 model/check.py`` of the revision 1 model). With one coder per lane
that never restarted its contexts, revision 1 would code 1.7% fewer bits than
revision 0 on that input (the one-coder column of the same command), so the
flag pays only with the longer context history that review R19 leaves open.
Revision 1 is delivered only once the decoder's vendor has accepted these
sizes.

Rate
~~~~

The lanes take records in turn, so the rate depends on the busiest lane and
not on the mean number of bins. On the textured input the busiest lane of a
segment codes up to 133 modeled bins in revision 1 against 125 in revision 0
(``python3 model/check.py``). An estimate of the lane buffers on a 128-row
textured frame gives 22 stall cycles at six lanes, 2.0002 cycles per pixel
(review R33). The estimate is not a simulation of the block, and the
workload run of the revision 1 bench, which measures 2.0000 cycles per pixel,
covers the goal.

Registers
~~~~~~~~~

Revision 1 adds no flip-flop. The requirement's estimate of four flip-flops on
the map-read path came from marking records, which this bitstream makes
redundant, so the change needs none. The room for four more flip-flops in the
scan chain nearest the map SRAMs stays unused, and the clock tree, the scan
chains, the macro pins and the map path are unchanged. Every register keeps
its name and width. The registers whose fan-in changes are:

.. list-table::
   :header-rows: 1

   * - Instance
     - Registers
     - Cause
   * - ``u_binarizer``
     - ``item2_model_count[7:4]``, ``item2_bins[7:4]``,
       ``item2_raw_length2``, ``item2_raw_ones[15:8]``,
       ``item2_length_unary23``
     - member codes with the flag
   * - ``u_regs``
     - ``response[4]``
     - revision in ``INFO``
   * - ``u_packer``
     - ``out_data[36]``, ``out_data[100]``
     - revision in the frame trailer

The packer's ``hold_word[36]`` keeps its next state, because the frame
trailer is never loaded into ``hold_word`` (run 025).

Size and placement
~~~~~~~~~~~~~~~~~~

The ECO keeps the revision 0 logic of each member code and adds a correction
behind its outputs. Together they equal the revision 1 unit for every input,
which ``make zt-estimate`` proves. The correction needs the member's tests for zero and one, a 4-bit
increment of the raw length with a mask, and a few gates for the bin count,
the bin values and the run of raw ones. Mapped alone at SS with the flow's
libraries and its list of excluded cells, it takes 40
cells per member code with the area script and 39 with the flow's speed
script. The exclusion of every ``xp`` cell leaves NOR3x1 and NOR3x2 as the
widest NOR gates, because NOR4xp25, NOR4xp75 and NOR5xp2 are excluded. The
estimate for the change is:

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
   * - Correction of ``u_unary_2`` and ``u_unary_3``
     - about 80
   * - ``item2_length_unary23`` adder moved to the new raw lengths
     - none, or 15 for a new adder
   * - Revision constants in ``u_regs`` and ``u_packer``
     - a gate or a tie cell for each of the four registers
   * - Total
     - about 85, at most about 100

Copying the whole fan-in cones of the changed registers instead would add
225 cells with the area script and 295 with the speed script, against 211 and
284 for the cones of revision 0, which is more than the ECO may add.
The new cells are placed in the binarizer, between ``word_data`` and the
item-2 registers, in the area kept free there for a late change. The cells
for the revision constants sit beside their registers in the register block
and the packer. The tree coder, the maps and the reversal buffer get no cell.

The changed path runs from ``word_data`` through the member code units to the
item-2 registers in one cycle. The correction adds about 90 ps at SS behind
the outputs of the revision 0 unit (88.6 ps from the raw length, 90.1 ps from
the bin values), which lengthens the paths to ``item2_raw_length2`` and,
through its adder, to ``item2_length_unary23``. From the member's MQD bits,
which come straight from ``word_data``, it takes at most 99.1 ps. On run 017's
final database the changed endpoints have at least 154.8 ps of setup slack at
SS with 5% OCV (``item2_length_unary23[4]``, then 160.2 ps on bit 3,
178.1 ps on ``item2_raw_ones[15]`` and 180.7 ps on ``item2_raw_length2[2]``,
from ``make zt-estimate`` with ``ZT_ROUTED`` naming that run's results). The
worst of them is therefore estimated to keep about 60 ps. The delays come
from the correction mapped alone and without wires, so the slack of the ECO's
own database decides.

On the gated base revision of run 041 that estimate does not hold: the
item-2 registers take their clock 83 ps before ``word_data`` launches, and
the path reaches the correction through the base's fanout buffers. Sized
alone, the new cells left setup at -55.6 ps at SS. The ECO therefore also
sizes the combinational cells ahead of the endpoints that the new cells bring
under 40 ps of setup slack, on placement estimates, except cells on a clock
net and cells whose output has under 25 ps of hold slack, and it adds no cell
for that. On run 041 it resized 46 existing cells and moved 3, and
revision 1's sign-off gave setup +8.0 ps at SS
(``runs/041_toggle_clear_layout.rst``).

The ECO must add at most 150 cells and move at most 300 existing ones, must be
proved equivalent to the revision 1 RTL, and is signed off again with the
limits of revision 0. The workload run must stay at or below 2.0 cycles per
pixel with the revision 1 vectors.

Revision field
~~~~~~~~~~~~~~

``REVISION`` is 1 in ``harbinger_enc``. The frame trailer carries it in
[39:36] and ``INFO`` in [7:4].

Decoding
~~~~~~~~

A decoder that reads z = 1 sets m(c) = 0, which is the m_P of the child group
below the member. The records of that group and of every group below it then
have no bins, as in revision 0, and their coefficients are zero. They keep
their places in the segments and in the lane order. For z = 0 the decoder
reads TU(m_half - m(c), m_half - 1) and takes m(c) as m_half minus its value.
A decoder rejects a frame whose revision it does not know (:doc:`bitstream`,
Decoding), so a decoder of revision 0 refuses a stream of revision 1 instead
of misreading its member codes.
