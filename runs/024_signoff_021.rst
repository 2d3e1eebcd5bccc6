Whole sign-off of run 021 without the ECO
=========================================

Run 021's routed and filled database went through the final stage as it
stands, without the ECO round, whose route was stopped by the out-of-memory
killer (run 021). The whole sign-off ran on that final database and its GDS
in both modes at SS, TT and FF::

   signoff run signoff/harbinger_enc.toml -D results=build/orfs_021n/results/asap7/harbinger_enc/base -j 10 --record --out build/signoff/full-021

It took 62 minutes and ended::

   SIGNOFF FAIL harbinger_enc (not signed off): 24 passed; failed: rtl, ir, electrical; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks passed on the same database, beside the sign-off
(``make own-checks FINAL= WORK=build/orfs_021n``): the scan shift through all
17 chains of the final netlist, the four-state reset check, the floorplan
check at the floorplan and after placement (outline as fixed, 56.1% at the
floorplan), and an SLVT share of 5.1%. The figures are recorded in
``runs/signoff.csv``.

Each class of violation of run 020 is taken in turn below.

Setup
-----

Run 021 reached global route at +0.2 ps. On the extraction it misses by
5.4 ps on two endpoints, in one coder lane's range register::

   fail setup/func/SS: -0.005413 ns (at least 0), u_lane[3].u_coder_lane.range[7]$_SDFFE_PP1P_/QN to u_lane[3].u_coder_lane.range[2]$_SDFFE_PP1P_/D; 2 of 40756 endpoints miss, by 0.009867 ns in all

The path is the range update of one lane, which the specification keeps in
one cycle: 16 cells from ``range[7]`` to ``range[2]``, 952 ps of the period.
A NOR2x1 in it drives ten loads at a 0.20 ns slew. Routing lost 5.6 ps
against global route here, where run 017 gained 5.1 ps overall. The ECO round
mended it with one threshold swap and one removed buffer (run 021), but its
route did not finish, so the miss stands. Setup at TT and FF, and in the
shift mode, is met.

Hold
----

Run 020 missed by 2.1 ps at FF on ``core_rst_n`` into its synchronizer, after
the 10 ps margin of the clock stage lost 11.7 ps from global route to
extraction. The margin is 20 ps since run 021. Hold is now met in both modes
at every corner (worst +0.7 ps at FF, +22.9 ps at TT and +34.4 ps at SS).

Slew and capacitance
--------------------

Run 020 had 46, 38 and 71 pins over 0.32 ns at SS, TT and FF on three nets
of 98 to 118 loads and one scan-flop net. Placement's repair holds fanout to
32 since run 021 (851 nets split, 1,982 buffers). Sign-off finds no slew,
capacitance or fanout violation. The pending row had nothing left to cover
and is removed.

RTL check
---------

Run 020 found 3,307 of 19,739 registers unmatched, because flat synthesis
merged the lockstep lifting units' registers. Synthesis keeps them since
run 021. On run 021's final netlist: it passes, and its only failing item was the pending row, which had
nothing left to cover and is removed::

   fail pending/*: nothing fails under the pending row harbinger_enc:rtl: remove the row
   note: not a full proof: 63 of 61077 compare points rest on 20000 random cycles

The 63 points are the binarizer's copies of the stripe height and similar
registers, which the check settles by simulation.

DRC
---

DRC passed in run 020 and passes again on run 021's GDS, on 111 of the
die's 551 windows::

   PASS  drc          3 of 3 items passed, 3136 s
   note: 52943 markers lie in 17 rules that stock blocks break too, and are not judged

Routing passes with no open, short or rule marker, and LVS passes.

IR drop
-------

Run 020 read 1.83% on VDD. Run 021 reads more, and fails::

   fail drop/VDD: 2.4703 % (at most 2), 17.3 mV at clkbuf_5_0_0_core_clk_regs (32.94, 32.67)

The power is the same (100.2 mW against 99.0 mW) and so is the mean drop
(3.52 mV against 3.45 mV), and VSS stays at 1.68%. The worst point is local:
two BUFx24 clock buffers of the register tree, ``clkbuf_5_0_0`` and
``clkbuf_5_1_0``, placed in rows 112 and 113 on one VDD rail, at the end of
a row that stops against the back of map SRAM 0, so the rail is fed from
one side. The cells next to them on the same rail read 0.6827 to 0.6862 V.
The cause is where the clock tree put two of its largest buffers, so the
fix belongs to the clock stage: keep the tree's largest buffers off row ends
at macro edges, or give those rows a strap of their own. It was not tried
in this session. The flow's own analysis reads 3.87% at SS with 215 mW of
vectorless activity, which is not the judged figure (review R26).

The core-to-ring bound
----------------------

The worst path under the core-to-ring bound of 1 ns now ends at
``u_ring_node.packet[1]`` with +34.8 ps at SS (run 016: +59.6 ps). Six
HB4xp67 delay cells of the ring domain's hold repair sit on it and take
0.60 ns of the 0.94 ns. The ECO round of run 021 added one hold buffer
elsewhere. Its hold repair does not insert a buffer that makes setup
negative, and the delay cells after it need 50 ps of setup slack at the pin,
so it cannot take this path below zero. The bound's
written reason now gives the handshake that makes it safe.

Not run
-------

The ECO round, so setup stays open. The timed rebuild from a clean checkout.
