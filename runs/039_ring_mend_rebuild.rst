Run 039: the register ring and pixel port mended, the mended base to global route
=================================================================================

Four faults of the register ring and the pixel port broke rules of the
interface at legal input. Each was first reproduced at the block's ports
(the locked testbench for the write answer, the handover testbench for the
other three), then mended in the RTL. The mended base revision was built
again in the project's build folder with ``make signoff NUM_CORES=12
ZT_JOBS=8 SIGNOFF_ARGS=--record``, and the run was stopped at global route.

Faults and mends
----------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Mend
     - Test that failed before and passes now
   * - A write was answered with its own data
     - ``regs`` loaded the response with the command's value for a write
     - the write acts, and one core cycle later the response is loaded from
       the register as the write left it
     - locked testbench runs ``framing``, ``frames2``, ``core_reset`` and
       ``registers``
   * - A frame right behind the previous one kept the old STRIPE_ROWS
     - ``pix_if`` loaded the height only in an idle cycle with no pixel
       taken, and a waiting pixel is taken in the first idle cycle
     - the height is loaded in every idle cycle, and the first pixel's
       sample takes ``stripe_rows`` directly
     - handover testbench run ``handover``
   * - A command answered not-ready around a core reset still ran
     - in PENDING the ring node answered status 1 as soon as it saw the core
       reset, while the core could still run the command from the packet
       register that the node was then shifting out
     - the node waits for the core's response toggle in every case; the
       core in reset loads a status-1 response for a pending command
     - ``write_reset`` (1 ns core clock), ``write_reset_slow`` (30 ns)
   * - A ring reset made the core run another node's passing packet
     - the ring reset cleared the node's command toggle while the level sent
       to the core lasted only as long as the reset, so a slow core saw the
       toggle change without the level and ran the packet register
     - the command word has its own register, loaded only with a toggle
       flip; neither reset touches a command toggle, so a ring reset gives
       the core nothing to act on; the reset level to the core and its
       synchronizer are gone
     - ``ring_reset_pass`` (40 ns), ``ring_reset_sweep`` (25.3 ns)

The locked testbench, copied unchanged, failed the four runs on the previous
RTL with ``write of 01234567 to register 00: reply data 01234567, the
register holds 48454e43`` (``registers``) and three like it, and passes all
twelve on the mended RTL. The handover testbench's first failures on the
previous RTL:

.. list-table::
   :header-rows: 1

   * - Run
     - First failure on the previous RTL
   * - ``handover``
     - ``frame 1 (tall) tag 8 (raw) index 9443: expected 84728235463a3270
       got 851b095461469c14``
   * - ``write_reset``
     - ``15 ns core reset 4.4 ns after the edge that drives the last byte,
       core_clk phase 0.00 ns: 00 81 c0 02 00 00 answered not ready, then
       CONFIG reads 000002c0``
   * - ``write_reset_slow``
     - ``15 ns core reset 60 ns after the first byte, core_clk phase 15.00
       ns: 00 81 40 81 80 00 answered not ready, then CONFIG reads
       00000080``
   * - ``ring_reset_pass``
     - ``register 01 reads 000000c0 after 81 C0 from edge 8 after a ring
       reset at 15.0 ns of core_clk, odd count of commands before``
   * - ``ring_reset_sweep``
     - ``register 01 reads 000000c0 after 81 C0 trial 47, 2-edge ring reset,
       start edge 4``

``ring_reset_busy`` passes on both and gives ``FIGURE
ring_reset_busy_cycles 25`` on the mended RTL.

A first mend that was dropped
-----------------------------

The first mend of the ring reset kept the toggle's clear and held the level
to the core until the core reported back that it followed the toggle. A
review of that handshake with a random simulation in which every sample
within 0.2 ns of an edge resolves either way found a replay: after a
one-edge ring reset the core's report stays high for a few cycles, and a
second ring reset of two edges that ends inside that window releases the
hold at once, before a core clock of 21 ns or slower has sampled it; the
cleared toggle then reaches the core outside the hold, and the core runs the
last command a second time (2 of 72 phase and gap cases at 21 ns, 9 at
25.3 ns, frequent at 40 ns). Leaving both toggles alone in a ring reset
removes the case. A second review of the mended RTL, 155 random seeds of
1,500 packets at core clocks of 1 to 97 ns with resets of every length and
6,280 directed cases, found no fault. It noted two weaknesses outside the
interface's rules: with only one reset at power-up the toggles, or the ring
node's send count, start unknown, and a four-state simulation that starts
its flip-flops at X keeps the ring node's toggle at X, so every command is
answered with status 1 there. The interface asks for both resets at
power-up, and the testbench and gate-level runs start from random values.

Revision 1's planner
--------------------

A first version answered a write in the same cycle from next-state copies of
every register. Revision 1's planner then found that the response's INFO
bit, which revision 1 changes, read 30 leaves, and stopped at its limit of
20 (``zt_patch: u_regs.response[4] reads 30 leaves, too many to try every
value``). Answering a cycle later from the registers themselves brings it to
12 leaves. On the placed database of this run the planner's patch came to
166 cells, over the specification's 150 (run 037: 136 on its routed
database). Mapped with Yosys's own ABC script at the same 1,000 ps target in
place of the flow's speed script, the same patch takes 120 cells (area 11.1
against 17.1 um2). The ECO stage now also sizes and swaps only its new
cells for setup, on placement estimates, with every other cell held, since
run 037 missed setup by 81 ps through ten of them.

Sign-off's bench build
----------------------

``signoff`` builds the bench with Verilator 5.046 and both
``--output-groups 4`` and ``--output-split-cfuncs 1000``. With the locked
testbench, whose ``register_access`` task calls itself through
``write_reply_check``, the generated C++ declares the coroutine outside its
class, and g++ stops::

   Vbench___024root__0_long0.cpp:9:13: error: declaration of 'VlCoroutine
   Vbench___024root::__VnoInFunc_harbinger_enc_tb__DOT__register_access_TOP(...)'
   outside of class is not definition [-fpermissive]

The same sources build with either option alone, and with both when g++ is
given ``-fpermissive`` (``OPT`` in the environment). The checks that rest on
the bench stand as ``tool:`` rows in ``signoff/pending``, and
``checks/standin.sh`` runs them with ``OPT=-fpermissive``. It failed the
bench on the previous RTL (four runs, as above) and passed bench, coverage
and mutants on the mended RTL.

Crossings
---------

Synthesis gives the 34 response flip-flops a clock gate whose enable reads
the pending command's write bit and address, because a write no longer loads
the response in its first cycle. On the placed database the crossings check
reported ``8 crossings with no [[crossing]] entry: u_ring_node.command[39]
(ring_clk) to _173750_.ENA (core_clk)``. The gate is listed under the
command word's qualified crossing, whose reason says so, and the check then
passed (7 of 7 items). The gate's name is synthesis's, so the entry follows
the netlist.

Layout
------

``make signoff NUM_CORES=12 ZT_JOBS=8 SIGNOFF_ARGS=--record`` from the
working tree of commit ``7a91c3e``, in the project's build folder:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 039
     - Run 037
   * - Synthesized cells
     - 99,890 (flip-flops 20,080)
     - 99,770
   * - Clock balance at SS after the tree builder, after the step
     - spread 150.3 to 127.9 ps, deviation 28.6 to 17.4 ps, SRAMs -14.2 to
       +14.4 ps from the mean
     - spread 98.5 ps (run 038 with the feed: 102.7)
   * - Ring hold cells
     - 1,770 before 224 pins
     - not recorded
   * - Hold repair in the clock stage
     - -243.1 to -154.0 to +20.0 ps in two rounds (RSZ counts 1,379 and
       348; 20,493 HB4xp67 cells, which drive 17,719 scan inputs and 552
       data inputs), setup +0.2 ps, 32 min
     - run 036: -242.4 to -164.3 to +20.0 ps in three rounds (796 and 600
       insertions)
   * - Global route
     - stopped after 25 min: 30 extra iterations left two overflowing
       gcells at (110.0, 41.0) and (110.0, 46.7), capacity 15 and 17, among
       the ring hold cells' nets, and the router then took the double-width
       rule off clock net ``_093208_`` and started again
     - no overflow

The extra iterations did not converge, so the run was stopped at global
route. The congestion reports name ``ring_hold_net_*`` nets in every
overflowing gcell. The ring node's new 40-bit command register adds 41
ring-domain endpoints whose hold must cover the ring clock's 300 ps of
uncertainty, about eight HB4xp67 cells each, and the clock stage set every
cell of a chain down at its pin, so about 1,770 cells piled up around the
ring node. The scan inputs' hold cells do not come from the balance step's
feed: a trial of the clock stage without it on the same placement found
22,332 hold violations against 22,348 with it. Their count was not recorded
for run 037, so whether it grew is not known. A short STA script, not kept
in the repository, read the latency at SS of both ends of every scan chain
link on the clock stage's database: 18,298 of 19,742 links lie within
20 ps, and 171 have the capturing flip-flop 40 ps or more later.

The clock stage now sets each chain of ring hold cells along a ray of its
own from the pin, 2 um a cell, turned by the golden angle from the previous
chain. A trial of the clock stage and global route with it on run 039's
placement (``/var/cache`` build folder of the trial, not the project's):

.. list-table::
   :header-rows: 1

   * - Figure
     - Chains set down at their pins (run 039)
     - Chains along rays (trial)
   * - Ring hold cells
     - 1,770 before 224 pins
     - 1,770 before 224 pins
   * - Hold in the clock stage
     - -243.1 to -154.0 to +20.0 ps, setup +0.2 ps
     - -243.7 to -158.3 to +20.0 ps, setup +0.2 ps
   * - Global route
     - two gcells over capacity after 30 extra iterations, stopped
     - no overflow after 4 extra iterations, 894,825 um, 108 s
   * - After global route's repair
     - not reached
     - setup +0.19 ps, hold +13.6 ps at the flow's 20 ps margin (231 hold
       buffers)

The trial's clock stage and global route took 62 minutes beside CI's run of
the same commit, so the stage times are not the design's. Its database was
copied into the project's build folder, where a detailed route was started
alone at 12 threads and stopped before it could finish. Its first pass ended
with 37,271 violations after 48 minutes at a peak of 39.2 GB (run 038's
first pass: 34,877 after about 27 minutes), and the second pass had reached
20% after 12 minutes when it was stopped.

What was not run
----------------

No detailed route, ECO, final stage, sign-off or view of the mended RTL is
recorded here, and neither are run 037's three failures (port skew of the
pixel skid registers, clock-pin slew at TT, revision 1's setup) on it.
Revision 1's ECO reached its sizing step only on the placed database, where
the paths through its new cells, on ideal clocks, had +23.6 ps before and
+43.6 ps after four threshold swaps. The stand-in's gate-level, power and IR
checks need the final databases and were not run.
