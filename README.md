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
(the locked goal `power_mw`) and to carry the mends of the register ring and
the pixel port, with the function, bitstream, outline, pins and every other
limit unchanged. It is not signed off yet, so release 1.0 remains the
signed-off release, and the targets table below gives release 1.0's
figures, which rest on the RTL before commit `0d28a9e`.

Its design, in this commit:

- Clock gating (specification, Clock gating, reviewed as R41 to R58): each
  SRAM wrapper gates its macro's clock with the chip enable, synthesis adds a
  clock gate to every group of eight or more flip-flops with one load enable,
  every gate takes its test enable from `test_mode`, and the clock stage
  hangs each SRAM gate where the macro's leaf buffer stood and balances the
  gate branches toward the median register latency
  (`flow/clock_balance.tcl`). Checks: `checks/gate_reset.py`,
  `eco/zt_gates.py` and `checks/workload.py`, each seen to reject a bad input.
- The register ring and the pixel port (interface, Register ring and
  Resets; reviews R6, R18, R20, R59 and R61): a write is answered with the
  register as the write left it, a frame takes the stripe height with its
  first pixel, the ring node keeps the command word in a register of its
  own and waits for the core's answer in every case, a reset of one domain
  alone touches no command toggle, and both resets together clear the ring
  node's command toggle through a request that the core acknowledges, so
  that both toggles are set after power-up, also in four-state simulation.
- The layout flow: the ring's hold cells are spread along rays from their
  pins, each failing scan input gets its delay cells at the pin on a net of
  its own, the clock stage and global route repair setup to 30 ps and keep
  that much when they add hold cells, a check after global route measures
  timing again (R60), and the ECO stage moves register clock pins that fail
  clock slew to a nearer leaf and brings registers on port paths within
  35 ps of their clock's mean arrival at each corner (`flow/eco_port_skew.tcl`;
  sign-off allows 50 ps).

Results so far:

- Run 041 laid out the base revision of commit `24fccec`'s RTL with this
  flow and signed it off once (`runs/041_toggle_clear_layout.rst`): detailed
  route to 0 violations in 3 h 38 min (667,233 um), the ECO stage's one round
  with 15 added cells and 0 router markers, then setup +7.8 ps at SS, hold
  +7.4 ps, 64.17 mW on the workload run (goal 90; release 1.0: 100.23), IR
  drop 1.24% on VDD, port skew 46.5 ps at SS (limit 50), clock-pin slew
  53.4 ps at TT (limit 60), DRC, LVS, bench 16 of 16, coverage, mutants and
  gate-level runs passing. That sign-off ended FAIL on two items, both
  mended after it: the crossing entry of the ring node's command word named
  the response register's clock gate as synthesis names it, not as sign-off
  names it on the routed layout (`signoff run --only crossings` then passed
  on the same database), and the two pending rows of run 037 for port skew
  and clock slew, under which nothing fails any more, are removed.
  `runs/signoff.csv` holds that run's figures.
- Revision 1's ECO on run 041 added 109 cells and removed 54 with no router
  marker, and its final stage and own checks passed. Its sign-off was
  stopped after 17 minutes to land: the checks it had reached passed,
  crossings and frozen among them, except setup at SS, -55.6 ps on four
  member-code endpoints through the ECO's new cells, which stays in
  `signoff/pending`.
- On this commit's RTL, the handover testbench passes its seven runs and the
  four-state checks pass on the RTL (`checks/fourstate.sh`) and on the
  synthesized and final netlists of run 041.

Open: a whole sign-off of the base revision that ends `SIGNOFF PASS`,
revision 1's setup and its whole sign-off, the views of revision 1 and the
release run.

The figures in this README come from the release run, whose databases are
byte for byte those of runs 027 (base) and 028 (revision 1), unless the Run
column names another run. Function figures are from commit `5f309e9`, the
last RTL, testbench and model of release 1.0. The documents' figures name
their own runs. The block is flat, so its sign-off timing is flat timing.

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
  reset included; a reset of one domain alone touches no command toggle, so
  the ring reset's level to the core and its synchronizer are gone;
- the command toggles after power-up, which stayed unknown in four-state
  simulation so that every command was answered not ready: when the ring
  node sees both resets it raises a clear request, which the core
  acknowledges through a new synchronizer cleared in its reset
  (`sync_bit_clear`), and only then clears its command toggle and command
  word; the core
  follows, and executes nothing, while the request stands and for four
  cycles after it falls.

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
| Register ring and pixel port: four faults at legal input, the command toggles after power-up in four-state simulation, and one signed-off layout of both revisions | open: the RTL mends, the locked testbench, the handover testbench with its joint-reset run, the four-state checks on the RTL and the netlists, and the documents have landed and pass; sign-off's own bench, coverage and mutant checks run on the locked testbench again; run 041 laid out the base revision and its sign-off failed only on a crossing entry's gate name and two stale pending rows, both mended since; a passing whole sign-off of both revisions is open |
| Interface documents: false statements and gaps | done: the interface, specification, integration notes and bitstream describe the design as it behaves, including the mended register ring and the window after both resets in which a command may be answered with status 1, in cycles at the ports |
| Release 1.1: power of both revisions at most 90.0 mW on the workload, the same limits otherwise | open: the record of release 1.0's power (run 031), the plan with its review (R41 to R58), the clock gates in the RTL and synthesis, and a trial through global route (runs 032, 033) have landed; the gated base through detailed route (run 034) and the clock stage's balance step (run 035) have landed; both gated revisions went through sign-off in run 037 at 63.99 and 64.35 mW, failing on three items of the late clock branches (`signoff/pending`); their fix, a recorded sign-off, revision 1's views and the release run are open |

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD
with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog
and Python 3.11 with NumPy. Only `SIGNOFF PASS` from `signoff` counts as
signed off.

Sign-off runs every check itself, the testbench's included: the locked
testbench calls its register task once per access, which sign-off's bench
build compiles.

## Commands

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: RTL lint, the sign-off's lock, design, bench, mutant and coverage checks, the unit benches and the handover testbench, the four-state checks and the model's checks beside the flow through placement, then the early sign-off on the placed database, the floorplan check with its bad input, the scan shift and the four-state check on the placed netlist |
| `bash tb/unit_benches.sh` | unit benches of `coder_lane` and `lift_l25` against the model, and the handover testbench of the whole block (a frame behind a height change, core resets around a write, a ring reset with another node's packet passing, both resets in three arrangements at three core clocks) |
| `bash checks/lint.sh` | both Yosys front ends: multiple drivers, loops, latches |
| `python3 model/check.py` | reference model: round trips, bounds, counts |
| `python3 model/cases.py` | regenerates the testbench vectors in `tests/cases/` |
| `python3 model/efficiency.py` | bits per pixel of the bitstream on five inputs |
| `make place` | synthesis, floorplan and global placement |
| `make cts`, `make grt`, `make route`, `make eco`, `make final` | clock tree, global route, detailed route, the repair on the routed database, final database and GDS |
| `make signoff` | every stage of both revisions from the committed files: the base revision's whole sign-off with its own checks beside it (`make own-checks`: scan shift on the final netlist, four-state on the RTL and on the synthesized and final netlists, floorplan at both stages, cell mix) and revision 1's ECO, final stage and own checks (`make zt-own-checks`), then revision 1's whole sign-off; `SIGNOFF_ARGS=--record` records the figures; `make signoff-base` signs off the base revision alone |
| `make views REVISION=base` | the hand-off views of a routed revision under `build/views/` (GDS, LEF, Liberty at SS and FF, netlists, SPEF, SDC per mode, pin order) and their checks; `make views-check-bad` shows each check failing on a broken copy |
| `make zt-rtl`, `make zt-bench` | revision 1 (zero-tree signaling): the frozen tree with the patches of `eco/` under `build/zt/`, and the sign-off's function checks on it |
| `make zt-synth`, `make zt-eco`, `make zt-final`, `make zt-slack` | revision 1's synthesis, its ECO on the base revision's routed database, its final database and GDS, and the slack of its changed registers; `make zt-check-bad` shows the edit's checks failing on a broken correction |
| `make report-place`, `make report-cts`, `make report-clock` | timing, congestion, clock latencies and a picture at each stage |
| `bash checks/fourstate.sh` | four-state checks in Icarus on the RTL: no unknown control output after each reset, and the answers to the first commands after the power-up resets |
| `checks/fourstate_netlist.sh DB.odb`, `make fourstate-netlist` | the answers after the power-up resets on a database's netlist, every flip-flop starting unknown |
| `make activity` | register hold shares and SRAM accesses of the workload run, from the RTL |
| `make power-report POWER_ODB=...` | power by group, unit and clock branch of a database, on a gate-level run of the workload (about 35 minutes) |
| `make gate-reset` | no register with a priority reset behind a clock gate of synthesis, and the check's bad netlist |
| `python3 checks/workload.py` | the workload of both revisions is release 1.0's |
| `CHECK_ODB=... openroad -exit checks/cell_mix.tcl` | cell flavors and the SLVT share of a database |
