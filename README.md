# Harbinger-ENC

Harbinger-ENC is a lossless wavelet image encoder block for a whole-slide
scanner SoC, in ASAP7 at 1.0 GHz. It takes 1,024-pixel rows of 12-bit RGB at
one pixel every two cycles, applies a reversible color transform and a
five-level 5/3 lifting wavelet row by row, codes the wavelet trees backwards
(BCWT) through maps of maximum quantization levels, models the bins in six
adaptive binary arithmetic coder lanes and packs the streams into a 128-bit
AXI4-Stream. A byte-wide register ring on its own clock configures it. The
block is one flat level, `harbinger_enc`, with eleven SRAM macros.

<img src="runs/027_final.png" width="480" alt="Final base revision: the release run's database, byte for byte run 027's">

The final base revision (run 027; the release run 029 rebuilt it byte for
byte). Layers: M2 and M3 green, M4 and M5 orange, M6 pink, M7 purple. The
eleven SRAMs are the columns where M6 shows, with no cell wiring under it.

The documents are in `doc/`: the specification with the floorplan and the
clocking (`doc/specification.rst`), the ports and registers
(`doc/interface.rst`), the bitstream (`doc/bitstream.rst`), integration notes
(`doc/integration.rst`), the release note (`doc/release.rst`) and the design
review (`doc/design_review.rst`).
The runs of the flow and their records are in `runs/`.

## Release 1.0

Release 1.0 is commit `3b9ddd2`. The release run (run 029) built both
revisions from a clean checkout of it with `make signoff NUM_CORES=12
ZT_JOBS=8 SIGNOFF_ARGS=--release`, under the release bars, and then the
hand-off views of both with `make views`:

- the base revision: `SIGNOFF PASS harbinger_enc: 29 passed` (frozen,
  antenna, rebuilt, levels and faults not applicable), 4 h 45 min 42 s
  after the start, its own checks passing on the same database;
- revision 1: `SIGNOFF PASS harbinger_enc_zt: 30 passed` (antenna,
  rebuilt, levels and faults not applicable), its own checks passing; the
  whole `make signoff` took 5 h 36 min 10 s;
- the views of both revisions, every view check passing.

Nothing is pending in either revision, so these two sign-off runs are the
`signoff run --release` of both configurations. Every database of the run
is byte for byte that of runs 027 (base) and 028 (revision 1). The release
note (`doc/release.rst`) lists the views, the revisions and their bitstream
difference, and the known weaknesses. Release 1.0 builds from
`3b9ddd2`; later commits are the work towards release 1.1 (below).

## Release 1.1 (in progress)

Release 1.1 is to take each revision to at most 90.0 mW on the workload run
(the locked goal `power_mw`), with the function, bitstream, outline, pins and
every other limit unchanged. It is not built to GDS or signed off yet, so
release 1.0 remains the signed-off release, and the targets table below
still gives release 1.0's figures.

Done so far:

- The record of release 1.0's power before any change (run 031): power by
  group and unit from its rebuilt final database, register hold shares and
  SRAM accesses of the workload run (`make activity`, `make power-report`).
- The plan in the specification (Clock gating), with its estimates: SRAM
  gates 18.3 mW, register gates up to 10.8 mW. Review findings R42 to R46
  (found before the plan was written) and R47 to R58 (a review of the
  written plan) are entered, each with its test or run.
- The changes: each SRAM wrapper gates its macro's clock with the chip
  enable, synthesis adds a clock gate to every group of eight or more
  flip-flops with one load enable (331 in the trial), every gate takes its
  test enable from `test_mode`, and the clock stage hangs each SRAM gate
  where the macro's leaf buffer stood. New checks: `checks/gate_reset.py`
  (no register with a priority reset behind a gate of synthesis),
  `eco/zt_gates.py` (revision 1 keeps every flip-flop's gate) and
  `checks/workload.py` (the workload stays release 1.0's), each seen to
  reject a bad input.
- A trial of the gated netlist through global route (run 032): 100,316
  synthesized cells (126,109), no overflow, setup +0.2 ps and hold +20 ps
  after repair, the scan shift, equivalence, crossings and every CI check on
  the placed database passing.
- The LEF abstract obstructs M8 over the block (review R41); `make views`
  and `make views-check-bad` on release 1.0's rebuilt final database passed
  it and rejected both broken copies (run 031).
- The gated netlist through detailed route in the project's build folder
  (run 034, the tree builder's own balance): no router violation left, 654,621
  um of wire (707,139 in release 1.0), 45.5 GB at the router's peak. The
  ECO stage stopped on it with `GRT-0703` when the setup repair took out a
  hold cell before an SRAM pin. The stage now repairs setup without buffer
  removal, and runs further rounds from the round before while its
  extraction leaves a violation (commit `6069ef3`): on a copy of run 034's
  routed database, round 1 ended at setup -4.8 ps and round 2 at +10.1 ps,
  hold +5.4 ps, with no router marker. Run 034's final stage and sign-off
  were not run.
- A balance step in the clock stage after the tree builder
  (`flow/clock_balance.tcl`, run 035): each gate branch moves up the buffers
  above it or gets small delay cells ahead of it, toward the median
  register's latency. On the same placed database the register latency's
  spread at SS fell from 150.8 to 99.0 ps, its deviation from 30.1 to
  12.2 ps, the registers on port paths came within 23.2 ps of the mean
  (39.2), and the SRAMs within +2.8 to +55.3 ps (+16.1 to +91.0). At
  global route, repair left setup +0.5 ps and hold +16.5 ps with 380 hold
  buffers (run 032: +0.2 ps, +20.0 ps, 729).

- Revision 1's ECO on the gated base (run 036): its planner found no load
  condition for the binarizer's member-code registers, which synthesis had
  put behind a register gate. Synthesis now keeps those 41 flip-flops out of
  the register gates (commit `30436b7`), and `eco/zt_gates.py` pairs the
  flip-flops that synthesis leaves unnamed (commit `9b97118`). On the new
  netlists the planner adds 136 cells and removes 53, and its edit matches
  revision 1.

- Both gated revisions from an empty build folder through sign-off (run
  037, a clean clone of `922cf45`): 63.99 mW on the workload run for the
  base revision and 64.35 mW for revision 1 (release 1.0: 100.23 and
  100.56), setup +3.9 ps and hold +5.1 ps, IR drop 1.23% on VDD, 0 router
  markers, DRC and LVS passing, both own-check sets passing, and revision 1's
  ECO at 136 added cells and 0 moved. Both runs end `SIGNOFF FAIL` on three
  items, listed in `signoff/pending`: the pixel port's 72 skid registers
  69.6 ps from the clock's mean (limit 50), on a register gate below eight
  of the tree builder's delay buffers that the balance step cannot reach;
  clock-pin slew at TT of 64.1 ps (limit 60) at nine flip-flops of one
  `lift_l25` engine; and revision 1's setup, -81.2 ps on six member-code
  endpoints whose launching register sits on the same late branch.

- Fixes of the first two items, tried on run 037's databases (run 038):
  the balance step now feeds a late branch that has no net in reach from
  further up the tree through one delay cell beside its pin (commit
  `36f4bdb`), which brings the skid registers from 68.7 ps to 11.4 ps after
  the mean at the clock stage; and the ECO stage moves register clock pins
  over 55 ps at SS to a nearer leaf or to a copy of their leaf buffer. The
  rebuild of the project's build folder with the feed passed global route
  (setup +2.2 ps, hold +20.0 ps, no overflow); its detailed route was
  killed for memory when a trial ran beside it.

- Four faults of the register ring and the pixel port, mended in the RTL
  (commits `0d28a9e` and `7a91c3e`, listed under Targets and results): a
  write answered with its own data, a frame right behind a height change
  coded at the old height, a command answered not-ready around a core reset
  that still ran, and a ring reset that made the core run another node's
  passing packet. The locked testbench (copied unchanged) failed four runs on
  the previous RTL and passes all twelve; the new handover testbench
  (`tb/harbinger_enc_handover_tb.sv`, run by `bash tb/unit_benches.sh`)
  fails five runs on the previous RTL, each on its own fault, and passes six
  on the mended RTL in both revisions. A first mend of the ring reset, which
  held the core in step by a four-phase level, was dropped before layout
  after a review found a replay (run 039). The interface, the specification,
  the integration notes, the bitstream and review rows R6, R18 and R20 state
  the mended behaviour and close the gaps that a reader of the interface had
  to guess.
- Sign-off's bench build fails on the locked testbench (see Tools), so every
  sign-off run lists the bench's checks as `tool:` rows, and
  `checks/standin.sh` stands in for them. On the mended RTL it passed the
  bench, coverage (99.06% of lines, 98.85% of branches) and mutants (28 of
  30, 18 of 20 in control logic); the one new survivor, in the ring node's
  command word, is caught by the handover testbench when planted
  (`tb/README.rst`).
- Known weakness: the ring node's command toggle has no reset, so a
  four-state simulation that starts its flip-flops at X answers every
  command with status 1. The interface requires both resets at power-up,
  and the testbench and gate-level runs start from random values.
- Run 039 rebuilt the mended base revision and was stopped at global route:
  two gcells overflowed among the hold cells of the ring node, whose new
  command register adds 41 ring-domain endpoints, each needing about eight
  HB4xp67 cells for the ring clock's 300 ps of hold uncertainty. Revision 1's
  planner was brought under its limits on that run's placement (120 cells
  added of 150). The clock stage now spreads the ring hold cells along rays
  from their pins, and a trial of that change on run 039's placement passed
  global route with no overflow (894,825 um, setup +0.19 ps, hold +13.6 ps
  after repair; `runs/039_ring_mend_rebuild.rst`).
- Run 040 took that trial's database through detailed route: 0 violations
  after 3 h 44 min at 12 threads (release 1.0: 1 h 44 min), 676,280 um,
  42.8 GiB at the peak. On its extraction setup was -146.7 ps at SS
  (+0.19 ps at global route), on the tree map's size registers, whose paths
  pass through hold cells of 112 to 146 ps that the clock stage's hold
  repair set on the launching flip-flop's output ahead of the logic. The ECO
  stage's first round repaired to +1.4 ps on its estimates and moved 16
  register clock pins of the `lift_l25` window that failed clock slew in run
  037, but its scoped route did not converge (10, then 104 router markers)
  and the run was stopped there (`runs/040_ring_mend_route.rst`). The
  databases through the fill stage are in the build cache.

Open: a layout of both revisions from the mended RTL through sign-off (the
three items of run 037 with it; run 040 reached the ECO stage of the base
revision, with the two causes above to mend first: hold cells on functional
paths and the scoped ECO route), a recorded sign-off (`runs/signoff.csv`
still holds release 1.0's figures), the views of revision 1, and the release
run. The targets table below gives release 1.0's figures, which rest on the
RTL before commit `0d28a9e`; no layout of the mended RTL has been signed off.

The figures in this README come from the release run, whose databases are
byte for byte those of runs 027 (base) and 028 (revision 1), unless the Run
column names another run. Function figures are from commit `5f309e9`, the
last RTL, testbench and model of release 1.0; on the RTL of commit
`7a91c3e` the locked testbench passes all twelve runs (2.0 cycles per pixel,
ring response within 6 cycles) and the stand-in's bench, coverage and
mutant checks pass (`checks/standin.sh`, run 039). The documents' figures
name their own runs. The block is flat, so its sign-off timing is flat
timing.

## Targets and results

The RTL is frozen at commit `5f309e9`. A later change to `rtl/` needs a
reason from a report, a review finding or a failing test. Revision 1
(zero-tree signaling) is a set of patches in `eco/` on a copy of the frozen
tree. Changes since the freeze:

- for release 1.1 (commit `3e67a0c`), the three SRAM wrappers gate their
  macro's clock with its chip enable, because the SRAM views charge 2.69 mW a
  macro whatever the enables do and the macros are idle in 28% to 94% of the
  workload's cycles (run 031); for that, `lift_l1`, `lift_l25`, `tree_coder`,
  `tree_map`, `tree_map_component` and `rev_buffer` gain a `test_mode` input;
- four faults of the register ring and the pixel port, each failing a test
  at the ports (commits `0d28a9e` and `7a91c3e`): `regs` answers a write a
  cycle after it acts with the register as the write left it; `pix_if` gives
  a frame the stripe height at its first pixel, also when that pixel waited
  behind the previous frame's flush; `ring_node` keeps the command word in a
  register of its own and waits for the core's answer in every case, a core
  reset included; neither reset touches a command toggle, so the ring reset's
  level to the core and its synchronizer are gone.

| Target | Limit | Base revision | Revision 1 | Run |
|---|---|---|---|---|
| Sustained rate, six lanes | at most 2.0 cycles per pixel | 2.0000 | 2.0000 | run 029 |
| Testbench | twelve runs pass, under 40 s | 12 of 12 pass in 35.2 s | 12 of 12 pass, with revision 1 vectors, in 46.1 s: over the 40 s | run 029 |
| Mutants | 85% of 30, 70% of 20 in control | 96.7%, 90%; the three survivors stay survivors of the top-level draw: unit benches of `coder_lane` and `lift_l25` catch two of them when planted, the third only delays the stream (`tb/README.rst`) | the same three survivors | run 029; `bash tb/unit_benches.sh` |
| Coverage | 90% of lines and branches | 99.16%, 98.95% | pass | run 029 |
| Gate-level testbench | every run on both netlists, random starts | pass: all twelve runs on the synthesized and final netlists, each from three random starts and from all ones | pass, the same runs and starts | run 029 |
| Netlist against synthesis | proved equal | pass: all 19,836 registers and 156 outputs | pass | run 029 |
| Netlist against RTL | proved equal | pass; 63 of 61,077 compare points (the binarizer's copies of the stripe height) rest on 20,000 random cycles | pass against its patched RTL | run 029 |
| Reset of each domain alone, four-state | no unknown control output | pass | pass | own checks in run 029 |
| Model round trip | lossless | every round trip of `python3 model/check.py` | every round trip | `python3 model/check.py` |
| Coding efficiency | none given | 0.15 bits per pixel for a flat frame, 18.2 for the textured case | 0.15 and 18.8 | `python3 model/efficiency.py` |
| Core clock at SS with 5% OCV, 30 ps | slack not negative | +2.9 ps (func, SS), in one coder lane's range register; +0.8 ps at global route | +2.9 ps, the same path | run 029 |
| Hold in both modes at SS, TT and FF | slack not negative | met in both modes at every corner, worst +10.3 ps at FF | worst +10.3 ps at FF | run 029 |
| Slew, capacitance | at most 0.32 ns | no violation (worst 0.3193 ns at SS) | no violation | run 029 |
| Instances | about 50,000 | 126,098 synthesized cells; 141,547 placed cells with taps | 125,982 synthesized cells; 107 added and 45 removed by the ECO | run 029 |
| ECO budget | at most 150 cells added, 300 moved | not applicable | 107 added, 0 moved | run 029 |
| Outline | die at most 52,000 um2 | 286.421 x 180.513 um, 51,703 um2, fixed since RTL freeze | the same, held by the frozen table | own checks in run 029 |
| Utilization at the floorplan | 56% | 56.1% at the floorplan, 55.5% after placement | not applicable | own checks in run 029 |
| Core aspect ratio | 1.6:1 | 282.4 x 176.3 um (1.602) | the same | own checks in run 029 |
| Pin sides | pix west, cod east, ring south | pass | the same pins, held by the frozen table | own checks in run 029 |
| Signal layers | M1 to M7 | M2 to M7, 0 overflow at global route, 0 router markers | 0 router markers | run 029 |
| Scan | 16 chains on core_clk, 1 on ring_clk, every flop | 17 chains, 19,833 scan flops, shift passes through every chain of the final netlist | the same chains; shift passes on its final netlist | own checks in run 029 |
| SLVT share | at most 35% | 5.1% | 5.1% | own checks in run 029 |
| Static IR drop | 2% per rail | VDD 1.80% (12.6 mV) at map SRAM 0, VSS 1.68%; at TT with the workload's 100.2 mW and the SRAM powers | VDD 1.80%, VSS 1.68% | run 029 |
| Power | none given | 100.2 mW on the testbench's workload run at 1.0 GHz, TT | 100.6 mW on its workload run | run 029 |
| LVS | clean | pass | pass, after the fix of a short (review R40) | run 029 |
| DRC | clean | pass on 111 of the die's 551 windows; 53,057 markers in the 17 rules that stock blocks break are not judged | pass; 53,067 markers not judged | run 029 |
| Routing, antennas | clean | pass, no open, short or rule marker; antennas not applicable (the kit has no antenna rule) | pass | run 029 |
| Hand-off views | built and compared | all views built; the LEF's pins match the GDS's labels, both Liberty views within 0.5 ps of the block, pin order pass | all views built and their checks pass; pin order and LEF byte for byte the base's | `make views` in run 029 |

The design is more than twice the planned 50,000 instances. Run 002 and
`doc/design_review.rst` (finding R15) give where the cells go. No lane count
reaches the budget, and four lanes miss the rate (2.0746 cycles per pixel on the workload run of revision 0, run 004),
so six lanes are kept (run 004).

The drop figures need their inputs beside them. Sign-off's analysis, the one
judged against the 2% limit, is at TT (0.7 V) with the activity of the
testbench's workload run and the specification's SRAM powers (3.0, 2.0 and
1.5 mW per 256x128, 256x64 and 256x32), fed at the block's 13 M9 straps of
each rail. The flow's own analysis is at SS (0.63 V) with the tool's default
activity, about 220 mW in all, and the SRAMs' Liberty power (3.3% on VDD at
run 026's global route). It draws about twice the current at a lower supply,
and is not judged (review R26).

How the base revision closed (runs 024 to 027): run 024 missed setup by
5.4 ps and the VDD drop by 0.47 points. The drop's worst point was two BUFx24
clock buffers at a row end against a macro, fed from one side of the rail;
since commit `d1147cb` the clock stage moves such buffers 5.4 um out before
its timing repair (review R37). The ECO stage routes only the changed nets,
in a session where every other net is frozen (commit `3978e2a`, review R24),
and since commit `0486761` a marker with no changed cell beside it reroutes
the nets of the cells around it (review R39). In run 027 the ECO repair took
setup from -18.2 ps to +2.9 ps at SS in 32 minutes, and sign-off read 1.80%
on VDD.

Stage times of the release run 029, from its logs (`python3
flow/stage_times.py`, record in `runs/029_release.rst`): synthesis 8 min
(1 thread), floorplan 2 min, placement 26 min, clock tree 18 min, global
route 29 min, detailed route and fill 1 h 44 min (12 threads, 42.3 GiB at
its peak, nothing beside it), ECO 36 min with its extraction, final 9 min,
sign-off 49 min (`-j 12`): the base revision signed off 4 h 45 min 42 s
after the start. Revision 1's synthesis, ECO (19 min at 8 threads) and final stage ran beside
the base revision's sign-off, and its sign-off (50 min) after it: the whole
`make signoff` took 5 h 36 min 10 s.

## Closed and open

| Item | State |
|---|---|
| Trial netlist: specification, model, RTL, testbench, constraints, flow through placement at 1.0 GHz | done: every survivor of the mutant draw has a unit-bench test or a written reason (`tb/README.rst`); the instance count stays more than twice the budget (review R15) |
| First full pass: scan, clock trees, routing, GDS, full sign-off in both modes, coverage, RTL freeze | done: runs 013 to 020, RTL frozen at `5f309e9`; its open items went on to the closure below |
| Second review of the plan (six cases) | done: review findings R17 to R20, with R12 and R13 for the two cases found before; the models' restart at every segment stays open (R19) |
| Closure of the base revision to `SIGNOFF PASS`, rebuilt by `make signoff` in under 5 hours | done: the whole sign-off of run 027 ends `SIGNOFF PASS` with the own checks passing on the same database, recorded in `runs/signoff.csv`; the release run 029 rebuilt that database byte for byte from a clean checkout and signed it off again in 4 h 46 min (R22); the outline is fixed at 51,703 um2 (R21); the clock stage keeps its largest buffers out of macro row ends (R37), and the drop is 1.80% on VDD; the ECO stage routes only the changed nets (R24, R39: 33 minutes); review findings R21 to R28 and R37 to R40 are entered. Listed misses: the detailed route's peak of 42.3 GiB, which follows the share of the die routed in a pass and not the thread count (R23, run 030), and CI's 38 minutes against 20 (R27) |
| Zero-tree revision, hand-off views of both revisions, release 1.0 | done: the plan in the specification, reviewed by a fresh reviewer (R29 to R36: the record mark had no effect and is dropped, so the change has no new flip-flop); the change as patches in `eco/`, with `make zt-bench` passing the function checks on it (12 runs, directed zero-tree cases, 2.0000 cycles per pixel, coverage and mutants at the base's figures); the ECO on the base revision's routed database (107 cells added, 45 removed, 0 moved, 0 router markers); revision 1's whole sign-off ends `SIGNOFF PASS` after the fix of a short (R40, run 028) and again under the release bars (run 029); `make views` for both revisions, every view check passing, pin order and LEF byte for byte equal; the release run 029 from a clean checkout of `3b9ddd2`; the release note `doc/release.rst`. Not met as written: the two sign-off runs go one after the other, since side by side they overflow the machine's memory (each holds up to 24 GB in its main process and up to 10 GB in its tools); the SPEF is one file for SS and FF, since the platform's extraction rules hold one corner |
| Register ring and pixel port: four faults at legal input, mended in one layout of both revisions | open: the RTL mends, the locked testbench, the handover testbench and the documents have landed and pass; the layout of both revisions and their sign-off are open (run 039 stopped at global route; run 040 routed the base revision with 0 violations and stopped in the ECO stage, setup -146.7 ps before its repair and its route not converging) |
| Interface documents: false statements and gaps | done: the interface, specification, integration notes and bitstream describe the design as it behaves, including the mended register ring |
| Release 1.1: power of both revisions at most 90.0 mW on the workload, the same limits otherwise | open: the record of release 1.0's power (run 031), the plan with its review (R41 to R58), the clock gates in the RTL and synthesis, and a trial through global route (runs 032, 033) have landed; the gated base through detailed route (run 034) and the clock stage's balance step (run 035) have landed; both gated revisions went through sign-off in run 037 at 63.99 and 64.35 mW, failing on three items of the late clock branches (`signoff/pending`); their fix, a recorded sign-off, revision 1's views and the release run are open |

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD
with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog
and Python 3.11 with NumPy. Only `SIGNOFF PASS` from `signoff` counts as
signed off.

Sign-off's bench build stops on the locked testbench: Verilator 5.046 with
both `--output-groups 4` and `--output-split-cfuncs 1000` writes a
declaration of the recursive `register_access` task outside its class, and
g++ rejects it (either option alone builds). The bench, coverage, mutants,
gate-level, power and IR checks and the two goals that rest on the bench
therefore fail in every sign-off run, each listed as a `tool:` row in
`signoff/pending`, so no run can end `SIGNOFF PASS` until the command is
mended; signoff 1.6d still stops the same way (run 040).
`checks/standin.sh` stands in: it runs those checks with g++ given
`-fpermissive` and requires each to pass; CI runs it for the bench, coverage
and mutants, and `make signoff` for all of them on both revisions. It failed
the bench on the RTL before commit `0d28a9e`, as it must.

## Commands

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: RTL lint, the sign-off's lock, design, bench, mutant and coverage checks and their stand-in (`checks/standin.sh`), the unit benches and the handover testbench, the four-state reset check and the model's checks beside the flow through placement, then the early sign-off on the placed database, the floorplan check with its bad input and the scan shift |
| `bash tb/unit_benches.sh` | unit benches of `coder_lane` and `lift_l25` against the model, and the handover testbench of the whole block (a frame behind a height change, core resets around a write, a ring reset with another node's packet passing) |
| `checks/standin.sh CONFIG OUT CHECK...` | sign-off's checks that rest on the testbench, run with g++ given `-fpermissive` (see Tools); `make standin` runs them on both revisions |
| `bash checks/lint.sh` | both Yosys front ends: multiple drivers, loops, latches |
| `python3 model/check.py` | reference model: round trips, bounds, counts |
| `python3 model/cases.py` | regenerates the testbench vectors in `tests/cases/` |
| `python3 model/efficiency.py` | bits per pixel of the bitstream on five inputs |
| `make place` | synthesis, floorplan and global placement |
| `make cts`, `make grt`, `make route`, `make eco`, `make final` | clock tree, global route, detailed route, the repair on the routed database, final database and GDS |
| `make signoff` | every stage of both revisions from the committed files: the base revision's whole sign-off with its own checks beside it (`make own-checks`: scan shift on the final netlist, four-state, floorplan at both stages, cell mix) and revision 1's ECO, final stage and own checks (`make zt-own-checks`), then revision 1's whole sign-off; `SIGNOFF_ARGS=--record` records the figures; `make signoff-base` signs off the base revision alone |
| `make views REVISION=base` | the hand-off views of a routed revision under `build/views/` (GDS, LEF, Liberty at SS and FF, netlists, SPEF, SDC per mode, pin order) and their checks; `make views-check-bad` shows each check failing on a broken copy |
| `make zt-rtl`, `make zt-bench` | revision 1 (zero-tree signaling): the frozen tree with the patches of `eco/` under `build/zt/`, and the sign-off's function checks on it |
| `make zt-synth`, `make zt-eco`, `make zt-final`, `make zt-slack` | revision 1's synthesis, its ECO on the base revision's routed database, its final database and GDS, and the slack of its changed registers; `make zt-check-bad` shows the edit's checks failing on a broken correction |
| `make report-place`, `make report-cts`, `make report-clock` | timing, congestion, clock latencies and a picture at each stage |
| `bash checks/fourstate.sh` | four-state reset check in Icarus |
| `make activity` | register hold shares and SRAM accesses of the workload run, from the RTL |
| `make power-report POWER_ODB=...` | power by group, unit and clock branch of a database, on a gate-level run of the workload (about 35 minutes) |
| `make gate-reset` | no register with a priority reset behind a clock gate of synthesis, and the check's bad netlist |
| `python3 checks/workload.py` | the workload of both revisions is release 1.0's |
| `CHECK_ODB=... openroad -exit checks/cell_mix.tcl` | cell flavors and the SLVT share of a database |
