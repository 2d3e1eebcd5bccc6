Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below has a failing case, its
severity, the fix or the reason for none, and the test or run that covers it.
Findings R12 to R16 were found by the project during design. A second
review of the plan gave six cases: two had already been found as R12 and R13,
and the other four are R17 to R20. A review of the runs and reports of
runs 002 to 021 gave R21 to R28, and a review of the plan of revision 1 gave
eight more, R29 to R36. A review of release 1.0 gave R41. A reading of the
power-recovery plan for release 1.1 found R42 to R46 before the plan was
written, and a review of the written plan by a reviewer who had only the
requirements, the specification and the plan gave R47 to R58. A review of
the register ring's mended handshake, with a random simulation in which
samples near an edge resolve either way, gave R59. The project found R60
in the routed database of run 040, and R61 in a four-state simulation of the
power-up resets; a review of R61's fix by simulation found the faults of its
first version. The project found R62 in revision 1's sign-off on run 041.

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
     - The core reset crosses to the ring node as a synchronized level, and
       the core in reset follows the command toggle, acts on nothing and
       answers not-ready. A reset of one domain alone changes no toggle,
       so a ring reset alone leaves the core nothing to act on. The ring node keeps the command in
       its own register until the core's toggle comes back and waits for
       that toggle in every case, so status 1 means not executed and status
       0 executed once.
     - Testbench runs ``core_reset`` and ``ring_reset``, each with a ring
       access and a pixel in the first cycle after the reset ends, with
       every write's answer compared with the register value after the
       access. The handover testbench: a core reset around a write at
       1.0 GHz and at a 30 ns core clock, and a ring reset while another
       node's packet passes, at core clocks of 40 ns and 25.3 ns.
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
     - Records are always written; a record in an all-zero subtree gets no
       bins. It needs no mark (R29).
     - Revision 1 bench (``make zt-bench``): run ``histories`` codes
       ``zero_groups``, whose Cb is zero but for two groups while Y and Cr are
       dense, and run ``smoke`` codes ``zero_stripe``. The ``zerotree``
       vectors are written but not run. The late change's cell count, moves
       and equivalence in its run record.
   * - R11
     - A level 2 to 5 group has 16 modeled bins, not 12; the stripe bound is
       7.5 per pixel.
     - moderate
     - Plan corrected; lane count chosen for size, rate measured. Because
       m_P equals m_top or m_bot, one of the two half codes is a single bin,
       so the model finds at most 9 modeled bins per record and 15 per group,
       which bounds a stripe at 6.75 per pixel. The base model checks the
       looser 7.5, the revision 1 model 6.75 in both revisions (R35).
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
       about 103,800 instances and miss the rate). The outline was fixed at
       RTL freeze from the frozen netlist at 56% (R21). Smaller wavelet
       engines and tree coder are needed to reach the budget.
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
       parent flag announces it. Since R29 no record is marked, and every
       record is coded from its own fields.
     - Directed round trips ``one_group`` and ``zero_bottom`` in
       ``python3 model/check.py``; revision 1 bench (``make zt-bench``), run
       ``histories``, whose case ``zero_groups`` holds both groups in an
       otherwise zero Cb.
   * - R18
     - After a completed write both command toggles are 1. A core reset
       shorter than a ``ring_clk`` cycle that cleared the core's toggles would
       go unseen by the ring node, and the core would then run the held write
       again and send a response that nobody asked for.
     - serious
     - The core's toggle is never cleared by its reset. It follows the ring
       node's toggle in every reset cycle, so a reset of any length leaves
       both toggles equal. A command caught by the reset is answered
       not-ready through the core's own response, and one handed over after
       a reset that the ring domain never saw runs once and is answered done.
     - Testbench run ``core_reset``: core resets of 8 ns and 15 ns between
       two ``ring_clk`` edges after a write, then ``CONFIG`` reads its reset
       value and no packet comes out unasked. The handover testbench: a core
       reset around a write at 1.0 GHz and at a 30 ns core clock.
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
       dropped. The plan's ring ports are kept. The command has its own
       register in the ring node, held until the core's toggle comes back, so
       a packet that passes after a ring reset cannot change a command that
       the core may still read.
     - Testbench runs ``ring_reset`` and ``registers``: a reset released in
       the middle of a write whose data bytes form a valid command, and a
       packet sent while the node holds a response. The handover testbench:
       a ring reset while another node's packet passes, at core clocks of
       40 ns and 25.3 ns.
   * - R21
     - The core was sized from the netlist by a utilization figure, so every
       synthesis or repair setting moved the outline, and an outline never
       stood still long enough to be frozen.
     - moderate
     - The die and the core are fixed figures since RTL freeze
       (specification, Floorplan): 286.421 by 180.513 um (51,703 um2), the
       1.6:1 core in which the frozen netlist's cells and macros fill 56%.
       The floorplan with these figures is the same as run 021's, so run 021
       stands.
     - ``make check-floorplan`` holds die and core to the fixed figures and
       reports the utilization at the floorplan (56.1%) and after placement
       (55.5%, run 021); sign-off's ``die_area_um2`` goal.
   * - R22
     - ``make signoff`` from a clean checkout took about 7 hours in series by
       the stage times of runs 014 to 021, longer than a working stretch of
       the machine, so a release rebuild could not finish.
     - serious
     - Detailed routing reuses the access points that global route's stage
       found (10 to 17 minutes saved); the own checks run beside the
       sign-off run; the ECO stage runs no router when it changes nothing.
       The detailed route of run 021 took 2 h 32 min at 12 threads beside
       other jobs (2 h 40 min at 8 threads in run 017).
     - Run 026 rebuilt the base revision from a clean checkout on a new
       machine: synthesis 8 min, floorplan 3 min, placement 25 min at 12
       threads, clock tree 20 min and global route 34 min at 7 threads;
       detailed route and fill 1 h 46 min at 12 threads. Run 027 took that
       database through the ECO (32 min), the final stage (13 min) and the
       sign-off (56 min, ``SIGNOFF PASS``): 4 h 57 min in all, each stage
       timed once. ``make signoff`` runs revision 1's ECO and final stage
       beside the base's sign-off, and its sign-off after it (about 1 h
       more). Run 029, the release run, made ``make signoff`` from a clean
       checkout in one run at 12 threads: the base revision was signed off
       4 h 45 min 42 s after the start, and the whole run, with revision 1, ended after 5 h 36 min 10 s. At that
       pinned thread count every database came out byte for byte as in runs
       026 to 028.
   * - R23
     - Detailed routing peaked at 41 to 43 GB of the machine's 48 GiB, so
       nothing large could run beside it.
     - moderate
     - Not fixed. Run 021 routed at 12 threads with another allocator: the
       resident size fell to 4 to 5 GB between passes, where it had stayed
       at 36 GB, but the peak within the first two passes was 40.1 GB, as
       before. The peak is data held by one pass, not allocator waste.
       A probe on run 026's global-routed database at 8 threads (stopped
       after 14 minutes, beside global route's 7 threads) held 14.1 GB at
       10% of the first pass and 25.0 GB at 20%, where run 026 at 12 threads
       held 14.9 and 25.9 GB: the memory follows the share of the die routed
       in a pass, not the thread count, so fewer threads would not lower the
       peak. Open: no fix.
     - Run 021 (detailed route log, ``DRT-0267`` lines). Run 026, with the
       C library's allocator and nothing beside it, peaked at 45.1 GB in its
       second pass and routed in 1 h 45 min. Run 030 (``make
       drt-memory-probe``): the probe at 8 threads.
   * - R24
     - An ECO round on the routed database cost about two hours, because a
       marker left anywhere makes the router redo the whole die.
     - serious
     - The ECO stage leaves the routing alone when nothing changed, and runs
       ``repair_design`` only where the extraction finds a violator. Run
       021's round (8 cells added, 1 resized, 17 nets) held 38.5 GB in the
       router's first pass, as much as the first route, and was stopped by
       the out-of-memory killer. Routing only the changed nets, with every
       other net frozen as special wiring in a session of their own, took
       80 nets to 0 markers in 23 minutes at 3 threads and 5.9 GB, every
       untouched wire kept (run 023). The whole ECO stage on run 017's
       database, with the stage's own repair, routed 55 nets to 0 markers in
       two rounds (31 minutes of routing at 3 threads, 6.2 GB). The ECO
       stage calls it since this finding's fix landed. Inside the flow, on
       run 026's database (46 nets, 12 threads), round 1 took 15 minutes and
       the round for its one leftover marker about 7 (finding R39); the
       whole stage, with its extractions and reports, 32 minutes at a peak
       of 7.6 GB.
     - Runs 023 and 027.
   * - R25
     - The three map SRAMs stand in one row with their pins east, 4 um apart,
       so two pin edges face the back of the next macro across a narrow
       channel, where the zero-tree change must later find room.
     - moderate
     - No change. The channels are 25 to 27% full against 52.6% for the die,
       each map has at least 3,033 free sites within 10 um of its read pins,
       and the worst map-read path has +255 ps at the slow corner.
     - Run 022 (``checks/map_channel.tcl`` on run 021).
   * - R26
     - The flow's own drop analysis read 3.54% on VDD, sign-off 1.83%, and
       neither figure said its corner, activity or macro powers, so 3.54%
       could be read as a miss of the 2% limit.
     - minor
     - The README and the integration notes give both with their inputs.
       The flow's figure is at SS (0.63 V) with the tool's default
       activity (215 mW in run 021) and the macros' Liberty power;
       sign-off's is at TT (0.7 V) with the workload's 100.2 mW and the
       specification's macro powers. Only sign-off's figure is judged.
     - Runs 020 and 024 (sign-off 1.83% and 2.47%, the flow 3.54% and
       3.87%).
   * - R27
     - CI took 45 to 90 minutes against the 20 aimed at.
     - moderate
     - The placed-design checks run side by side once placement is done
       (about 7.5 minutes in place of 13 to 17). Synthesis and placement of
       the full netlist (about 32 minutes idle) remain.
     - CI on a clean clone of ``ce691c1``: 11 of 11 steps passed in 62
       minutes beside the flow's ECO and other jobs, the placed-design
       checks in 7 minutes. Open: 20 minutes.
   * - R28
     - The worst setup path after routing was the core-to-ring crossing into
       ``u_ring_node.packet[1]``, 59.6 ps under its 1 ns bound, with the
       ring's hold cells on it (run 016). Hold repair could eat it, and the
       bound's reason did not give the handshake.
     - minor
     - The bound's reason in ``constraints/boundary.sdc`` now gives it: the
       response word is written with the toggle and read only after the
       toggle's two-flop synchronizer, at least one ring period later.
     - Run 024: the path has +34.8 ps at SS, six delay cells of the ring
       domain's hold repair on it; the ECO's hold repair never makes setup
       negative.
   * - R29
     - The plan of revision 1 marks a top half with m_top = 0 and a non-root
       bottom half with m_P = 0 in bit 63 of its reversal buffer word, and
       the binarizer clears m_half and m_P of a marked record. Such a record
       has no bin in either revision anyway: a marked top half has
       m_half = 0, and a marked bottom half has every field zero, so its half
       codes are TU(0, 0), it has no member code and its coefficients have no
       bits. Clearing bit 63 from every record leaves the model's streams of
       the five efficiency inputs unchanged, and the bench passed every run
       with the mark never set or never read. The mark, its four flip-flops
       (``head_words[63]``, ``[127]``, ``[191]`` and ``buffer_data_q[63]``)
       and the clearing serve no function, and no mutant in them can be
       caught.
     - serious
     - The mark, its flip-flops and the clearing are dropped. The change is
       the member-code flag in ``binarizer_unary`` with the item-2 registers,
       and the revision constant. It adds no flip-flop and changes no clock
       tree, scan chain, macro pin or map path.
     - ``make zt-bench``: twelve runs with revision 1 vectors and the
       directed zero-tree cases pass, 2.0000 cycles per pixel, coverage
       99.16% and 98.95%, mutants 96.7% and 90%. The streams of
       ``zero_stripe``, ``zero_groups`` and ``dense`` equal those of the
       model that marks (a comparison with the model, not kept as a check).
   * - R30
     - The plan's list of changes left out the reversal buffer's macro pins
       ``wd_in[63]`` and ``rd_out[63]``, which the mark would have used.
     - moderate
     - None needed once the mark is dropped (R29). No macro pin changes.
     - ``eco/rtl.patch`` touches neither the tree coder nor the reversal
       buffer.
   * - R31
     - The ``word_data`` bit ranges of the plan's clearing did not match the
       record layout.
     - minor
     - None needed once the mark is dropped (R29). ``word_data`` loads the
       buffer word as in revision 0.
     - ``eco/rtl.patch``; every run of ``make zt-bench``.
   * - R32
     - Revision 1 makes every stream with coded data larger, but the plan
       gave only the textured figure, and its cost statement named only a
       member whose MQD equals m_half. In bits per pixel, flat stays at
       0.147, smooth grows from 3.049 to 3.069 (+0.7%), textured from
       18.160 to 18.763 (+3.3%), noise 16 from 18.338 to 18.952 (+3.3%) and
       noise 4 from 12.184 to 12.645 (+3.8%). A member with MQD from 2 to
       m_half costs one more bin (modeled when the MQD equals m_half, raw
       otherwise), a member with MQD 1 costs nothing, and a zero member saves
       m_half - 1 bins.
     - moderate
     - The specification (Revision 1, Member codes and Stream size) gives
       the five sizes and the whole cost of the code, for the decoder
       vendor's approval.
     - ``python3 model/efficiency.py --revision 0`` and ``--revision 1``.
   * - R33
     - The plan's rate argument covers the mean number of bins, not the
       busiest lane. An estimate of the lane buffers on a 128-row textured
       frame gives 22 stall cycles at six lanes (2.0002 cycles per pixel),
       and it does not show that this is a failure.
     - minor
     - The code stays as specified, and the specification (Revision 1, Rate)
       states the risk. Coding z modeled and the rest of the following code
       raw was considered and not adopted.
     - Testbench run ``workload`` of ``make zt-bench``: 2.0000 cycles per
       pixel with the revision 1 vectors.
   * - R34
     - The plan's 100 gates and its timing were not derived.
     - minor
     - The specification (Revision 1, Size and placement) derives about 85
       cells, at most about 100, placed in the binarizer between
       ``word_data`` and the item-2 registers, and about 60 ps of setup
       slack left at SS on the worst changed register. The ECO keeps the
       revision 0 member code and adds a correction proved equal to the
       revision 1 unit, because copying the whole cones would add 225 to 295
       cells against the 150 allowed.
     - ``make zt-estimate``, with ``ZT_ROUTED`` naming run 017's results for
       the slack. These are estimates; the ECO's run record gives the counts
       and the timing.
   * - R35
     - ``model/check.py`` let a revision 1 record have up to 11 modeled bins,
       although the plan bounds it at 9, and checked the bound per pixel
       only for revision 0 and against 7.5 rather than 6.75.
     - minor
     - The revision 1 model checks at most 9 modeled bins per record and 6.75
       per pixel in both revisions. With ``--inject flag_ahead`` (the flag in
       front of the whole code of revision 0) the record check fails at 11
       bins on all three inputs, and with ``--inject level1_flags`` (flags at
       level 1 as well) the pixel check fails at 8.56 and 8.69 per pixel on
       the textured and random inputs.
     - ``python3 build/zt/model/check.py`` after ``make zt-rtl``, with and
       without the two faults.
   * - R36
     - The plan's "marks every record inside such a subtree" contradicted its
       own rule, the bitstream described bit 63, which never leaves the
       encoder, and the bitstream had no rule that a decoder rejects a
       revision it does not know.
     - minor
     - The mark is gone (R29), and the bitstream no longer describes it. The
       bitstream requires a decoder to reject a frame whose revision it does
       not know, as ``model/decoder.py`` does.
     - The revision 1 model's damaged streams in ``model/check.py`` include
       a frame trailer with revision 2, which the decoder rejects; with the
       decoder made to accept revision 2, that case fails.
   * - R37
     - Rows stop 1 um from a macro and at the core's edge, and the last M5
       strap can lie up to 5.4 um short of a row end, so a cell there draws
       its current from one side of the rail. The clock tree leaves many of
       its largest buffers at macro row ends (245 of 1,291 of drive 12 or
       more), and run 024's worst VDD point (2.47%) was two of them.
     - serious
     - The clock stage moves each such buffer 5.4 um clear of the macro
       before its timing repair (239 moved). Global route then ends at
       +0.8 ps, and the flow's own analysis at run 024's worst point falls
       from 20.8 to 12.3 mV. Row ends at the core's edge (the packer's
       clock leaves, 19.7 mV in that analysis) and data cells of high drive
       at row ends are not covered. Moving the leaves off the core's edge
       gained 1 mV, since they stand in a column. M5 straps at 2.7 um in
       place of 5.4 um took the flow's worst point from 22.2 to 16.0 mV on
       the same database, about 1.9% at sign-off's ratio, at a routing cost
       not yet measured. Sign-off's own analysis on run 026's routed
       database reads 1.80% on VDD, its worst point at map SRAM 0 itself,
       and 1.68% on VSS; the packer's leaves are not its worst points, so
       the denser straps were not taken (their first global-route pass cost
       3.8% of the M3 and 6.9% of the M5 resources, with no overflow).
     - Runs 026 and 027.
   * - R38
     - Two clock-stage runs were stopped during global route's repair, on
       intermediate rows of its progress table read as its result. One had
       in fact ended at +0.573 ps, and two commit messages give the misread
       figures.
     - minor
     - Run 026 gives the figures from the logs, and a repair is judged on
       its ``final`` row.
     - Run 026.
   * - R39
     - The ECO stage's route moved a changed cell away from a marker for a
       further round, and had no rule for a marker with no changed cell
       beside it: on run 026's database one marker between a rerouted fanout
       net and a VSS via stack on M3 stopped the stage.
     - serious
     - Such a marker sends its net and the nets of every cell within 2 um
       of it to the next round, with no cell moved: 299 nets went from 510
       markers to 0 in seven iterations. Routing the net alone gave the
       same marker twice, and moving the unchanged cells beside it under
       frozen wires turned it into 14 shorts.
     - Run 027; the revision 1 ECO routes through the same rounds.
   * - R40
     - Revision 1's ECO on the routed base database left one short that its
       route did not report: a frozen fanout net's M2 jog and VIA23 over the
       input pin of a new XNOR2x1 (``net14105`` to ``zt_eco_net_29`` at
       171.08, 19.09 um). Sign-off's routing and LVS checks fail on it.
     - serious
     - The pin is an M2 bar under the jog, and in the route session the
       frozen net is special wiring, which the router does not check against
       pins. The route session now tests every frozen wire and via in its
       region against the pin shapes of the cells on changed nets, and a net
       that crosses one is routed too. On revision 1's ECO it names
       ``net14105`` alone.
     - Run 028: after the fix, revision 1's whole sign-off on its new final
       database ends ``SIGNOFF PASS`` (29 passed; LVS 7 of 7, routing 6 of
       6).
   * - R41
     - The LEF abstract obstructs M1 to M7 only, so an SoC router that reads
       it sees M8 free over the block, where the block's own M8 straps run.
     - moderate
     - The abstract obstructs M1 to M8, and the views check fails on any M8
       shape of the GDS outside the LEF's M8 obstruction and pins.
     - ``make views`` and ``make views-check-bad`` (a LEF without the M8
       obstruction and one cut short) on the views of run 031's database.
   * - R42
     - A clock gate that synthesis infers has its test enable tied low, and
       the scan step reconnects only the flip-flops' scan enables. In shift
       mode its enable decodes from flip-flops being shifted, so its
       registers miss shift edges. The four-state check reads only the RTL
       and cannot see such gates.
     - serious
     - ``flow/synth.tcl`` connects the test enable of every inferred gate
       to ``test_mode``, as the RTL's gates have it. The scan shift check
       runs on the first placed trial. A register whose reset has priority
       over its enable gets no gate, and ``checks/gate_reset.py`` fails on
       such a register behind an inferred gate in the synthesized netlist.
     - Scan shift through every chain on run 032's placed database and on
       both final netlists; ``checks/gate_reset.py`` on the synthesized
       netlists, with a bad netlist it rejects.
   * - R43
     - If the power goal stays unmet, a release run under the release bars
       fails on the open item instead of ending open. A pending row named
       for the base revision does not cover revision 1, and a second pending
       list in ``tb/`` stops every run.
     - serious
     - Such a release run is recorded without the release bars, with one
       pending row for each revision in ``signoff/pending`` and no other
       pending list.
     - The release run of release 1.1.
   * - R44
     - Chip and write enables save nothing of the SRAMs' Liberty power: the
       views charge 1.345 pJ on every clock edge, so only a stopped macro
       clock cuts it. The clock stage stops on a gated SRAM clock net, since
       no register tree lies below it.
     - serious
     - Each SRAM wrapper gates its macro's clock with the chip enable. The
       clock stage holds the gate off the tree and feeds it where the
       macro's leaf buffer stood (specification, Clock gating).
     - Run 031 (power by group before) and the power record of release
       1.1.
   * - R45
     - 10% below 100.2 mW is 90.2 mW, above the 90.0 mW goal, and revision
       1 starts at 100.6 mW. About 74 mW can move, so the cut is 14% of
       that. The split that the integration notes quote is run 024's.
     - moderate
     - The goal holds for each revision on its own, and the split is taken
       from release 1.0's final database.
     - Run 031.
   * - R46
     - The workload is not locked: the bench entries and a power window
       could change in the configurations, and the locked testbench accepts
       another case folder, so the activity could move while the lock check
       passes.
     - moderate
     - Both configurations keep release 1.0's bench entries and add no
       power keys, and each power figure is given with its workload window.
     - Review of the configurations at each landing against release 1.0.
   * - R47
     - An SRAM gate fed from the net above the nearest register leaf may sit
       under another gate, since most registers are gated: a ``lift_l1``
       read in a cycle in which that other gate is closed is lost.
     - serious
     - The leaf is searched through buffers alone from the macro's own
       clock (``core_clk``, or its engine's gated clock), so no other gate
       lies above the SRAM gate.
     - Run 032: every SRAM gate fed from a net of its macro's own clock
       (``flow/clock.tcl`` log).
   * - R48
     - Equivalence may fail on registers that the RTL loads through a
       multiplexer and the netlist through a gated clock.
     - serious
     - None needed: sign-off's equivalence check reads the inferred gates.
     - Run 032: ``equiv`` passes on the gated placed database.
   * - R49
     - The chip enable of each SRAM now also ends at its gate's enable pin,
       about 40 ps earlier than the macro's pin, and a macro clocked later
       needs more hold on its inputs, which adds cells in the crowded pin
       channels.
     - moderate
     - The plan gives the chip-enable, read and input-hold slack of each
       macro from the trial.
     - Run 032 (clock tree), and the global route of the next trial.
   * - R50
     - Deeper gated branches change the engine gates' enable paths and the
       port budgets, and the plan sets no latency or skew target.
     - moderate
     - Registers on port paths must stay within sign-off's port-skew limit
       of the mean latency, and the clock stage is judged on the spread of
       register latency and on the hold cells that it costs.
     - Run 032, and the next trial.
   * - R51
     - With ``test_mode`` high in capture, every gate is open and the faults
       of the gates' enable logic are not seen by scan tests.
     - moderate
     - The integration notes tell a tester to drive ``test_mode`` low with
       ``scan_en`` for capture cycles. The wrapper's gates take their test
       enable from ``test_mode`` since release 1.0, and the inferred gates
       follow them.
     - None: the block has no fault-coverage run (sign-off's ``faults`` is
       not applicable to it).
   * - R52
     - A power figure from RTL activity cannot see the inferred gates'
       nets, which the RTL does not have.
     - moderate
     - The plan's estimates are marked as upper bounds from RTL activity.
       Sign-off's power and the project's power report take their activity
       from a gate-level run of the database's own netlist.
     - Run 031 (the project's report on release 1.0) and every later power
       record.
   * - R53
     - The SLVT share is a ratio, and gating removes about a fifth of the
       cells.
     - moderate
     - Release 1.0 has 5.1% SLVT cells, which becomes about 6.4% of the
       smaller netlist, far under 35%.
     - The cell-mix check on each trial and on the final databases.
   * - R54
     - The minimum group width's derivation used 1.25 uW a flip-flop and
       said that a single flip-flop pays at half duty, where it does not.
     - minor
     - Corrected to 1.24 uW and two flip-flops.
     - Specification, Register gates.
   * - R55
     - The register estimate counts registers that reload an unchanged
       value, groups under eight and registers with no enable.
     - minor
     - The plan calls the figures upper bounds.
     - Specification, Clock gating.
   * - R56
     - The plan said both that the wrapper ORs reset into every gate's
       enable and that the SRAM gates have no reset.
     - minor
     - The SRAM gates tie the wrapper's reset input low.
     - Specification, SRAM gates.
   * - R57
     - The command and response words, the crossings' destination
       registers, become gated, which a crossing check might read as
       unqualified.
     - minor
     - None needed: their gates' enables follow from the synchronized
       toggles.
     - Run 032: ``crossings`` passes on the gated placed database. Since
       a write is answered a cycle after it acts, the response register's
       gate also reads the pending command's write bit and address; the
       crossing entry lists that gate, and ``crossings`` passes on run
       039's placed database.
   * - R58
     - Revision 1's ECO on the gated base must change no load condition of a
       gated group, since the clock tree is frozen.
     - minor
     - Revision 1 changes only the member codes, whose registers keep their
       enables in the data path: synthesis keeps their 41 flip-flops out of
       the register gates (specification, Register gates). The ECO compares
       the gate groups of the two synthesized netlists before it patches,
       pairing the flip-flops that synthesis leaves unnamed by their next
       state, as the ECO's planner does.
     - Run 036: on run 034's base, where those flip-flops had been gated, the
       planner stopped ("the member-code registers never or always load")
       and the name-only gate comparison reported the 18 unnamed pairs as 36
       differences; with both changes, the comparison passes, the
       moved-clock netlist still fails it, and the planner's edit of the new
       base netlist matches revision 1. Run 041: revision 1's ECO on the
       routed release 1.1 base passes sign-off, frozen clock tree included.
   * - R59
     - A ring reset that cleared the command toggle under a hold level, held
       until the core reported that it followed, let a stale report release
       the hold: after a one-edge ring reset the report stays high for a few
       cycles, and a second ring reset of two edges that ends in that window
       drops the hold before a core clock of 21 ns or slower samples it. The
       cleared toggle then reaches the core outside the hold, and the core
       runs the last command again.
     - serious
     - A ring reset alone touches no command toggle, so it gives the core
       nothing to act on, and the hold level is gone. Both resets together
       clear the toggle (R61), and there the core follows by the lengths
       of its synchronizers, not by a report that can go stale. The ring node
       keeps the command word in a register of its own until the core's
       toggle has come back.
     - The review's random simulation, outside the repository, found the
       replay on the first mend and no fault on the landed RTL (run 039).
       The handover testbench's ring reset runs (core clocks of 40 and
       25.3 ns, ring resets of one and two edges) pass on the landed RTL and
       were not run on the first mend.
   * - R60
     - The clock stage's hold repair sets HB4xp67 cells of 112 to 146 ps on a
       flip-flop's output net ahead of functional logic: in run 040 the tree
       map's ``select_member1`` registers reach the ``finish_size``
       registers through one or two of them, and setup at SS was -146.7 ps on
       the extracted routed database against +0.19 ps at global route.
     - serious
     - The "required" figures over 320 ps are arrival times that include
       the clock network's 300 ps. Without the cells, hold slack at FF on
       the routed parasitics would be +13 to +30 ps on the functional
       inputs and -4 to +25 ps on the scan inputs. The cells went in for the scan inputs at the clock
       stage's estimates and took the functional loads with them. Global
       route's repair reported +0.19 ps before its own hold cells and
       legalization, while its written database held -71.7 ps on this
       path, and extraction added 67 ps to the data path. The clock stage
       now gives each failing scan input its own delay cells at the pin,
       both repair stages aim setup 30 ps above zero and keep that much
       when they add hold cells, and a check after global route measures
       timing again and repairs setup once more where it fails.
     - Run 040 (``runs/040_ring_mend_route.rst``) for the cause. Run 041:
       setup +18.5 ps and hold +19.6 ps on the written global-route
       database, measured by the new check; after detailed route and the
       ECO stage, sign-off gives setup +7.8 ps at SS and hold +7.4 ps at
       FF.
   * - R61
     - In four-state simulation, with both resets low for 40 ring cycles at
       power-up, the ring node's command toggle and the core's stay unknown,
       because no reset sets the first and the core's follows it. Every
       command is then answered with status 1 (a read of ``ID`` gives
       ``81 00 00000000``) and ``CONFIG`` stays 64. A first fix, which
       cleared the toggle under a one-cycle flag and gave the toggle one
       more synchronizer flop than the flag, let a short core reset inside a
       ring reset replay the held write, missed the flag with a core clock
       slower than the ring's, left the toggles unknown at power-up with a
       50 ns core clock, and added a core cycle to every answer.
     - serious
     - Seeing both resets, the ring node raises a clear request and holds
       it. A copy of the request through a synchronizer that is cleared in
       the core's reset is the acknowledge, and the ring node clears its
       toggle and its command word (to a read of ``ID``, so that a netlist
       started from unknown values does not carry an unknown command) and
       drops the request only when that acknowledge comes back while the
       request stands. The core follows, and executes nothing,
       while its own copy of the request is high and for four cycles after
       it falls, and the node hands no command over until the acknowledge
       has fallen (interface, Resets).
     - ``checks/fourstate.sh``, whose second bench sends the power-up case
       and checks the answers (it fails on the RTL before the fix, with
       status 1 to all three commands); ``checks/fourstate_netlist.sh`` on
       the synthesized and final netlists in ``make own-checks`` and on the
       placed netlist in CI (it fails on run 040's placed netlist); the
       handover testbench's ``joint_reset`` run, 270 joint resets in three
       arrangements at core clocks of 1, 21 and 50 ns (it fails on the
       first fix at its third trial); three reviews by four-state simulation
       of the whole block at core clocks of 1 to 100 ns against the ring's
       10 ns, the last of about 5,000 reset arrangements, which found no
       command run without a handover, none run twice and no status that
       disagrees with execution, and found that a ring reset starting
       within the ring domain's view of a core reset counts as both
       (interface, Resets).
   * - R62
     - Revision 1's ECO sized only its new cells for setup. On the gated
       base of run 041 that left -55.6 ps at SS on four member-code
       endpoints: ``item2_length_unary23`` takes its clock 83 ps before
       ``word_data`` launches, and the path spends 218 ps in three of the
       base's fanout cells before it reaches the new cells.
     - serious
     - The ECO also sizes the combinational cells ahead of the endpoints
       that the new cells bring under its 40 ps setup margin, on placement
       estimates, except cells on a clock net and cells with under 25 ps
       of hold slack at their output; it adds no cell for that, and the
       resized cells' nets are rerouted with the new ones (specification,
       Size and placement).
     - Run 041 (``runs/041_toggle_clear_layout.rst``): 46 existing cells
       resized and 3 moved, and revision 1's sign-off ends ``SIGNOFF PASS``
       with setup +8.0 ps at SS and hold +7.3 ps at FF.
