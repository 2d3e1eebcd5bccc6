Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below has a failing case, its
severity, the fix or the reason for none, and the test or run that covers it.
Findings R12 to R16 were found by the project during design. A second
review of the plan gave six cases: two had already been found as R12 and R13,
and the other four are R17 to R20.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 25 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With low-pass and high-pass rows leaving together on even rows, an even
       row carries 2,304 level-1 records in 2,048 cycles and odd rows none; the
       tree coder and the single-port reversal buffer then hold the input to
       3.0 cycles per pixel.
     - serious
     - d[n] leaves on the following odd row from the column state; one output
       row per input row at every level; tree coder rated at one record per
       cycle.
     - Testbench run ``workload`` (``FIGURE cycles_per_pixel``, limit 2.0);
       records per row in ``python3 model/check.py``.
   * - R2
     - ``lift_l25`` rated at the average: in a row where LL1 to LL4 meet, 960
       samples arrive in 2,048 cycles, 5,760 cycles at one sample per 6 cycles.
     - serious
     - ``lift_l25`` takes one column step every 2 cycles.
     - Testbench runs ``workload`` and ``textured``.
   * - R3
     - The last row cannot be mirrored from (w, v): the column histories
       0, 0, 100, 0 and 0, 350, 0, -50 leave the same words but need different
       d and s. The first rows need d[-1] = d[0] before it exists.
     - serious
     - Stripe height checked against ``pix_eof``; the last odd row is finished
       on arrival; 4x[0] + 2 stored at row 1 and 2d[0] added at row 2.
     - Testbench run ``histories`` (both histories at every column phase, in
       the first and last rows); model round trip.
   * - R4
     - A 32-row stripe has one row of HL5, LH5 and HH5: 48 top halves per
       component get no bottom half and cannot be decoded.
     - serious
     - Stripe height a multiple of 64, refused otherwise; a frame that ends
       inside a stripe is a frame error and is padded.
     - Testbench run ``framing`` (32-row frame, refused ``CONFIG`` write,
       short row).
   * - R5
     - Level 2 to 5 chroma state needs 33 to 35 bits per column; HH5 reaches
       32,564 for chroma at +-4095. Margins are thin.
     - moderate
     - Widths derived exactly and confirmed by the model's worst-case search;
       level 2 to 5 state packed across words.
     - ``python3 model/check.py`` (bounds); testbench run ``extremes``.
   * - R6
     - A core reset after a completed write makes the ring see a response
       nobody asked for and the core replay the held write; a ring reset alone
       makes the core run an all-zero command; a command sent during core
       reset runs after it.
     - serious
     - Each side's reset crosses as a synchronized level; the other side
       follows the toggles and acts on none; the ring node answers not-ready
       while the core is in reset.
     - Testbench runs ``core_reset`` and ``ring_reset``, each with a ring
       access and a pixel in the first cycle after the reset ends.
   * - R7
     - With ``cod_tready`` low the packer's clock gate is closed, so a core
       reset leaves the old beat on ``cod_tvalid``.
     - moderate
     - ``clock_gate`` ORs the synchronized reset into the enable.
     - Testbench run ``tready_reset``; four-state simulation after reset.
   * - R8
     - Every ring-domain path needs about 290 ps of hold padding at FF, 700 to
       2,000 delay cells for about 100 paths, and the platform bars the HB
       delay cells.
     - moderate
     - Ring domain kept to the ring stage and two registers; budget of up to
       2,000 delay cells; HB cells freed in the flow.
     - Sign-off hold at FF in both modes; cell count by type in the run
       record.
   * - R9
     - Every fakeram input needs about 50 ps of hold at each corner, five
       delay cells for each of 1,108 inputs, 5,500 cells not in the plan.
     - moderate
     - Channels at the pin edges sized for them, counted in the instance
       budget.
     - Placement run: utilization and congestion at the pin edges after hold
       repair, in the run record.
   * - R10
     - Suppressing the records of an all-zero Cb tree leaves Cb's region short
       while Y's fills, so the shared swap overflows or drains unwritten
       words.
     - serious
     - Records are always written; a record in an all-zero subtree is marked
       and gets no bins.
     - Revision 1 bench on a gray image with textured Y (``zerotree``
       vectors); the late change's cell count, moves and equivalence in its
       run record.
   * - R11
     - A level 2 to 5 group has 16 modeled bins, not 12; the stripe bound is
       7.5 per pixel.
     - moderate
     - Plan corrected; lane count chosen for size, rate measured. Because
       m_P equals m_top or m_bot, one of the two half codes is a single bin,
       so the model finds at most 9 modeled bins per record and 15 per group.
       The bound of 7.5 per pixel stands.
     - Testbench run ``workload``; bins per lane in ``python3 model/check.py``.
   * - R12
     - With every stripe coded on its own, the records that depend on a
       stripe's last row (about 2,000 per component at 64 rows) exceed the
       tree coder's spare capacity in that row and the next two, so each
       stripe boundary stalls the input for about 1,400 cycles (2.02 cycles
       per pixel).
     - serious
     - The coded stream is continuous within a frame: each level emits a
       stripe's pending last rows during the next stripe's rows 0 and 1, and
       the frame is closed by a flush after ``pix_eof``. The record order is
       fixed by positions (depth-first event order), so the decoder knows it.
     - Testbench runs ``textured`` and ``workload`` (two stripes in a frame);
       model round trip over several stripes.
   * - R13
     - Because d[n] leaves one row late at every level, an LH or HH parent row
       reads its children's m_P one input row after the child level has
       written its next top row. At the end of every 64th level-1 row a
       component then holds 2,144 pending nibbles (1,280 at level 1), more
       than the 2,048 of its 256x32.
     - serious
     - The map keeps 2,048 nibbles in the SRAM and 96 in flip-flops; level 2
       to 4 top rows are parked and moved once the parent has read the old
       word.
     - Tree coder's own test against the model's record words (327,680
       records); testbench runs ``textured`` (cases ``tall`` and
       ``alternating``, in which every LH and HH parent MQD of levels 1 to 4
       differs from the next top row's in the same columns) and ``frames2``.
   * - R14
     - A cascade advances one level every four cycles in ``lift_l25``, and the
       tree coder takes the next level-1 event only after the cascade's last
       item. In the level-1 rows whose cascades reach level 3 and deeper
       (rows 14, 18, 22 and so on of a stripe) the level-1 event queue fills
       and ``pix_ready`` drops, about 3,970 cycles per 64-row stripe.
     - serious
     - A queue of five more level-1 events per component in the tree coder's
       walk (572 flip-flops) covers the cascade latency; its peak occupancy is
       six on the workload.
     - Testbench run ``workload``: 2.0753 cycles per pixel before the fix,
       2.0000 after.
   * - R15
     - The plan's 50,000 placed instances and its logic at half the macro
       area do not hold: the first synthesis gave 111,156 cells (17,744
       flip-flops) and 13,669 um2 of logic against 10,885 um2 of macros.
       The three ``lift_l25`` hold 6,018 flip-flops, the six lanes 4,056, the
       tree coder 3,466 and the three ``lift_l1`` 2,469.
     - serious
     - Open: no lane count reaches the budget (four lanes, the fewest, give
       about 103,800 instances and miss the rate). The core is sized from
       the netlist at 56%, so the floorplan scales. Smaller wavelet engines
       and tree coder are needed to reach the budget.
     - Runs 002, 004 and 009 (instance counts); ``checks/cell_mix.tcl``.
   * - R16
     - In ``lift_l25_state`` four always blocks of a generate loop each assign
       the whole ``slot`` register. Verilator simulates it, but synthesis
       reports 512 conflicting drivers and resolves them to constants, so the
       netlist differs from the RTL.
     - serious
     - Fixed: ``slot`` is assigned in one always block. ``checks/lint.sh``
       reads the RTL with both Yosys front ends and fails on any signal with
       more than one driver, and on the old block it does.
     - ``checks/lint.sh`` in CI. Every testbench run passes on the
       synthesized netlist of commit ``383c544`` from all ones and from two of
       three random starts (the third failed in the testbench's monitor
       before reset, since fixed), and its final netlist is proved equal to
       the synthesized one (runs 014 and 016).
   * - R17
     - In revision 1, a level-1 group with top half (5, 0) and bottom half
       (0, 0) has m_top = 3, m_bot = 0 and m_P = 3. Marking the bottom half
       because its own level is zero drops the codes of m_P - m_top and
       m_P - m_bot, which the decoder expects from m_P, and the rest of the
       segment is misread.
     - serious
     - A top half is marked when m_top is 0 and a bottom half only when m_P
       is 0. The bottom half of a root group is never marked, because no
       parent flag announces it.
     - Directed round trips ``one_group`` and ``zero_bottom`` in
       ``python3 model/check.py``. Revision 1 is not built in the RTL yet: it
       comes as the ECO, whose testbench takes both cases.
   * - R18
     - After a completed write both command toggles are 1. A core reset
       shorter than a ``ring_clk`` cycle that cleared the core's toggles would
       go unseen by the ring node, and the core would then run the held write
       again and send a response that nobody asked for.
     - serious
     - The core's toggle is never cleared by its reset. It follows the ring
       node's toggle in every reset cycle, so a reset of any length leaves
       both toggles equal.
     - Testbench run ``core_reset``: core resets of 8 ns and 15 ns between
       two ``ring_clk`` edges after a write, then ``CONFIG`` reads its reset
       value and no packet comes out unasked.
   * - R19
     - A segment holds 85 records, and every lane's code and the raw stream
       were padded to a 64-bit chunk at its end and closed by two trailer
       words. A flat image cost 9.06 bits per pixel and a textured one 24.1,
       of which 4.1 to 5.4 were padding and 2.1 trailers.
     - serious
     - Lanes without bins write nothing, and a lane is terminated with two
       bits. Full 60-bit pieces go out as chunks, and each stream's short
       tail goes, after the Exp-Golomb code of its length, into one side
       stream per frame, so nothing is padded per segment. A flat image now
       costs 0.15 bits per pixel and the textured one 18.2. The models still
       restart at every segment, because the decoder meets the segments in
       reverse order. That costs 11.8% of the coded bits of the textured
       input and 25.7% of a smooth one, and is left as it is.
     - ``python3 model/efficiency.py``; round trips in
       ``python3 model/check.py``; every testbench run compares the new
       format.
   * - R20
     - The ring has no ready signal. A response that a node starts to send
       can meet the next command, and a node in reset cannot refuse bytes. A
       reset that ends in the middle of a packet could let a data byte be
       taken for a header and cause a false write.
     - moderate
     - One packet is in flight on the ring at a time, so the master waits for
       each response and times out a lost one. A packet that meets a busy node
       is dropped, bytes are dropped while the ring domain is in reset, and a
       packet is six consecutive valid bytes, so the rest of a cut packet is
       dropped. The plan's ring ports are kept.
     - Testbench runs ``ring_reset`` and ``registers``: a reset released in
       the middle of a write whose data bytes form a valid command, and a
       packet sent while the node holds a response.
