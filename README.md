# Harbinger-ENC

Harbinger-ENC is a lossless wavelet image encoder block for a whole-slide
scanner SoC, in ASAP7 at 1.0 GHz. It takes 1,024-pixel rows of 12-bit RGB at
one pixel every two cycles, applies a reversible color transform and a
five-level 5/3 lifting wavelet row by row, codes the wavelet trees backwards
(BCWT) through maps of maximum quantization levels, models the bins in six
adaptive binary arithmetic coder lanes and packs the streams into a 128-bit
AXI4-Stream. A byte-wide register ring on its own clock configures it. The
block is one flat level, `harbinger_enc`, with eleven SRAM macros.

<img src="runs/041_final.png" width="480" alt="Final base revision of run 041">

The final base revision of run 041. Layers: M2 and M3 green, M4 and M5
orange, M6 pink, M7 purple. The eleven SRAMs are the columns where M6 shows,
with no cell wiring under it.

The documents are in `doc/`: the specification with the floorplan and the
clocking (`doc/specification.rst`), the ports and registers
(`doc/interface.rst`), the bitstream (`doc/bitstream.rst`), integration notes
(`doc/integration.rst`), the release note of release 1.0
(`doc/release.rst`) and the design review (`doc/design_review.rst`).
The runs of the flow and their records are in `runs/`.

## Releases

Release 1.0 is commit `3b9ddd2`: both revisions signed off under the release
bars from a clean checkout (run 029), with their hand-off views. Its figures,
views and known weaknesses are in its release note, `doc/release.rst`.

Release 1.1 is the present design: each revision at most 90.0 mW on the
workload run (the locked goal `power_mw`; release 1.0 drew 100.2 mW), with
the mends of the register ring and the pixel port, and the function,
bitstream, outline, pins and every other limit unchanged. Both of its
revisions are signed off on run 041 (below) and their hand-off views pass
their checks. Its release run from a clean checkout, which `make signoff
SIGNOFF_ARGS=--release` and `make views` make, and its release note are
still to come, so release 1.0 stays the released one.

## Design

Beyond release 1.0:

- Clock gating (specification, Clock gating; review R41 to R58): each SRAM
  wrapper gates its macro's clock with the chip enable, synthesis adds a
  clock gate to every group of eight or more flip-flops with one load
  enable, every gate takes its test enable from `test_mode`, and the clock
  stage hangs each SRAM gate where the macro's leaf buffer stood and
  balances the gate branches toward the median register latency
  (`flow/clock_balance.tcl`). Checks: `checks/gate_reset.py`,
  `eco/zt_gates.py` and `checks/workload.py`, each seen to reject a bad
  input.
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
  35 ps of their clock's mean arrival at each corner
  (`flow/eco_port_skew.tcl`; sign-off allows 50 ps).
- Revision 1's ECO sizes its new cells together with the combinational
  cells ahead of the endpoints that they slow, except cells on a clock net
  and cells with little hold slack (specification, Size and placement;
  R62).

## Targets and results

The figures come from run 041 (`runs/041_toggle_clear_layout.rst`) unless
the Run column names another source: the base revision laid out from the
RTL of commit `24fccec` with the flow of commit `88afc69` and signed off at
commit `020143a`, and revision 1's ECO on it made and signed off at commit
`68611be`. Both sign-off runs used `--record`, and `runs/signoff.csv` holds
their figures. After these runs only comments changed in
`constraints/boundary.sdc`, an input of the floorplan stage, so `make`
redoes the layout from the floorplan.

- Base revision: `SIGNOFF PASS harbinger_enc: 28 passed; not applicable:
  frozen, antenna, rebuilt, levels, faults, record` (67 min at `-j 10`),
  and its own checks pass on the same database.
- Revision 1: `SIGNOFF PASS harbinger_enc_zt: 29 passed; not applicable:
  antenna, rebuilt, levels, faults, record`, and its own checks pass on the
  same database.
- Nothing is pending: `signoff/pending` is empty, and every check of issue
  31's item 2 (bench, coverage, mutants, gatesim, power, IR drop and the
  goals) ran inside sign-off and passed.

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
  simulation so that every command was answered not ready (commit
  `24fccec`): when the ring node sees both resets it raises a clear
  request, which the core acknowledges through a new synchronizer cleared
  in its reset (`sync_bit_clear`), and only then clears its command toggle
  and command word; the core follows, and executes nothing, while the
  request stands and for four cycles after it falls.

| Target | Limit | Base revision | Revision 1 | Run |
|---|---|---|---|---|
| Sustained rate, six lanes | at most 2.0 cycles per pixel | 2 (sign-off's bench figure) | 2, with revision 1 vectors | run 041 sign-off |
| Testbench | the locked testbench's twelve runs pass | 12 of 12 pass (bench 16 of 16 items) in 50 s: over the 40 s above which sign-off notes that its gate-level and mutant runs slow | 12 of 12, 16 of 16 items, in 53 s | run 041 sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 96.7%, 90%; the three survivors of release 1.0 (`coder_lane.v:142`, `lift_l25_state.v:194`, `binarizer.v:464`): unit benches of `coder_lane` and `lift_l25` catch two of them when planted, the third only delays the stream (`tb/README.rst`) | 96.7%, 90%, the same three survivors | run 041 sign-off; `bash tb/unit_benches.sh` |
| Coverage | 90% of lines and branches | 99.06%, 98.86% | 99.07%, 98.86% | run 041 sign-off |
| Gate-level testbench | every run on both netlists, random starts | 24 of 24: the twelve runs on the synthesized and final netlists, each from three random starts and from all ones | 24 of 24 | run 041 sign-off |
| Netlist against synthesis | proved equal | all 19,896 registers and 156 outputs | all 19,896 registers and 156 outputs | run 041 sign-off |
| Netlist against RTL | proved equal | pass; 63 of 61,235 compare points (the binarizer's copies of the stripe height) rest on 20,000 random cycles, with 0 differences in 64 runs | pass against its patched RTL | run 041 sign-off |
| Four-state start from the power-up resets | every command answered with status 0 and the right value; no unknown control output after each reset | pass on the RTL and on the synthesized and final netlists | pass on its RTL and final netlist | own checks on run 041 |
| Model round trip | lossless | every round trip of `python3 model/check.py` | every round trip | `python3 model/check.py` |
| Coding efficiency | none given | 0.15 bits per pixel for a flat frame, 18.2 for the textured case | 0.15 and 18.8 | `python3 model/efficiency.py` |
| Core clock at SS with 5% OCV, 30 ps | slack not negative | +7.8 ps (func, SS), `u_lane[1].u_coder_lane.u_bits.emit_run[0]` to `piece_length_reg[3]` | +8.0 ps, the same path | run 041 sign-off |
| Hold in both modes at SS, TT and FF | slack not negative | worst +7.4 ps at FF, a scan input of `u_packer.out_data[104]` | worst +7.3 ps at FF, the same pin | run 041 sign-off |
| Port skew | at most 50 ps from the clock's mean at each corner | 46.5 ps at SS, 41.6 at TT, 38.3 at FF | 46.4 ps at SS | run 041 sign-off |
| Clock-pin slew | at most 60 ps at TT | 53.4 ps | 53.4 ps | run 041 sign-off |
| Slew, capacitance | at most 0.32 ns | no violation (worst 0.3069 ns at SS) | no violation (worst 0.3069 ns) | run 041 sign-off |
| Instances | about 50,000 | 99,905 synthesized cells (sign-off's count), 92,320 without buffers and ties; 126,432 placed cells and 137,284 taps, fill and other physical cells | 100,458 synthesized cells, 92,788 without buffers and ties | run 041 sign-off; cell mix |
| ECO budget | at most 150 cells added, 300 moved | not applicable | 109 added, 3 moved | run 041 sign-off |
| Outline | die at most 52,000 um2 | 286.421 x 180.513 um, 51,703 um2, fixed since the RTL freeze | the same, held by the frozen table | run 041 sign-off |
| Utilization at the floorplan | 56% | 51.2% at the floorplan in the fixed outline, 50.8% after placement (51.3% with taps) | not applicable | own checks on run 041 |
| Core aspect ratio | 1.6:1 | 282.4 x 176.3 um (1.602) | the same | own checks on run 041 |
| Pin sides | pix west, cod east, ring south | pass | the same pins, held by the frozen table | own checks on run 041 |
| Signal layers | M1 to M7 | M2 to M7, 0 overflow at global route, 0 router markers | 0 router markers | run 041 |
| Scan | 16 chains on core_clk, 1 on ring_clk, every flop | 17 chains, 19,882 scan flops, shift passes through every chain of the final netlist | the same chains; shift passes on its final netlist | own checks on run 041 |
| SLVT share | at most 35% | 6.3% | 6.3% | own checks on run 041 |
| Static IR drop | 2% per rail | VDD 1.24% (8.69 mV) at `clkbuf_leaf_24_core_clk`, VSS 1.16%; at TT with the workload's activity and the SRAM powers | VDD 1.25%, VSS 1.16% | run 041 sign-off |
| Power | at most 90.0 mW on the workload run (goal) | 64.17 mW at TT: SRAMs 35.40, clock 13.82, sequential 9.57, combinational 5.39 | 64.53 mW | run 041 sign-off |
| LVS | clean | pass | pass | run 041 sign-off |
| DRC | clean | pass on 111 of the die's 551 windows; 59,129 markers in the 16 rules that stock blocks break are not judged | pass; 59,161 markers not judged | run 041 sign-off |
| Routing, antennas | clean | pass, no open, short or rule marker; antennas not applicable (the kit has no antenna rule) | pass | run 041 sign-off |
| Hand-off views | built and compared | all views built; the LEF's pins match the GDS's labels, both Liberty views within 0.5 ps of the block, pin order pass | the same checks pass | `make views` on run 041 |

The design is more than twice the planned 50,000 instances. Run 002 and
`doc/design_review.rst` (finding R15) give where the cells go. No lane count
reaches the budget, and four lanes miss the rate (2.0746 cycles per pixel on
the workload run of revision 0, run 004), so six lanes are kept (run 004).

The drop figures need their inputs beside them. Sign-off's analysis, the one
judged against the 2% limit, is at TT (0.7 V) with the activity of the
testbench's workload run and the specification's SRAM powers (3.0, 2.0 and
1.5 mW per 256x128, 256x64 and 256x32), fed at the block's 13 M9 straps of
each rail. The flow's own analysis is at SS (0.63 V) with the tool's default
activity and the SRAMs' Liberty power, draws more current at a lower supply,
and is not judged (review R26).

Stage times of run 041, from its record: clock stage 20 min 45 s, global
route 38 min 34 s (8 threads), detailed route 3 h 38 min (12 threads,
43.3 GB at its peak, nothing beside it), the ECO stage 31 min with its
extraction, final stage and GDS 16 min, the base revision's sign-off
67 min (`-j 10`); revision 1's ECO 32 min (4 threads) and its final stage
beside that sign-off, then its sign-off 52 min (`-j 12`).

## Known weaknesses

- The models of the arithmetic coder lanes restart at every segment of 85
  records, which costs 11.8% of the coded bits of the textured input and
  25.7% of a smooth one (review R19).
- The block has about twice the planned 50,000 instances (above; R15).
- Three mutants of sign-off's draw survive in both revisions; unit benches
  catch two of them when planted, and the third only delays the stream
  (`tb/README.rst`, Surviving mutants).
- Sign-off's RTL check rests 63 of 61,235 compare points on 20,000 random
  cycles, not on a proof.
- Sign-off's DRC judges 111 of the die's 551 windows and not the 59,129
  markers in the 16 rules that the kit's stock blocks break.
- The twelve testbench runs take 50 s (base) and 53 s (revision 1), over
  the 40 s that sign-off advises for its gate-level and mutant runs.
- Small margins: setup +7.8 ps at SS and hold +7.4 ps at FF; port skew
  46.5 ps at SS against 50, on a scan chain head of the tree map behind
  the gate `_173557_`, which the ECO stage fed from higher up the tree.
- The activity behind the power figure comes from a gate-level run without
  cell delays, so glitch power is left out.
- Detailed routing takes 3 h 38 min and peaks at 43.3 GB of the machine's
  48 GiB at 12 threads, against 1 h 44 min in release 1.0; the cause of the
  slower passes since the clock gates was not read (R23).
- The clock stage sets 19,308 scan hold cells before 17,663 scan inputs.
- CI takes about 35 minutes against the 20 aimed at; synthesis and
  placement of the full netlist take most of it (review R27).
- `make signoff` runs the two revisions' sign-off runs one after the other,
  since each holds about 17 GB and its tools up to 10 GB more.
- The stage stamps of `make` hash whole input files, comments included, so
  a comment in a constraint file redoes the layout.

## Closed and open

| Item | State |
|---|---|
| Trial netlist: specification, model, RTL, testbench, constraints, flow through placement at 1.0 GHz | done: every survivor of the mutant draw has a unit-bench test or a written reason (`tb/README.rst`); the instance count stays more than twice the budget (review R15) |
| First full pass: scan, clock trees, routing, GDS, full sign-off in both modes, coverage, RTL freeze | done: runs 013 to 020, RTL frozen at `5f309e9`; its open items went on to the closure below |
| Second review of the plan (six cases) | done: review findings R17 to R20, with R12 and R13 for the two cases found before; the models' restart at every segment stays open (R19) |
| Closure of the base revision to `SIGNOFF PASS`, rebuilt by `make signoff` in under 5 hours | done: the whole sign-off of run 027 ends `SIGNOFF PASS` with the own checks passing on the same database, recorded in `runs/signoff.csv`; the release run 029 rebuilt that database byte for byte from a clean checkout and signed it off again in 4 h 46 min (R22); the outline is fixed at 51,703 um2 (R21); the clock stage keeps its largest buffers out of macro row ends (R37), and the drop is 1.80% on VDD; the ECO stage routes only the changed nets (R24, R39: 33 minutes); review findings R21 to R28 and R37 to R40 are entered. Listed misses: the detailed route's peak of 42.3 GiB, which follows the share of the die routed in a pass and not the thread count (R23, run 030), and CI's 38 minutes against 20 (R27) |
| Zero-tree revision, hand-off views of both revisions, release 1.0 | done: the plan in the specification, reviewed by a fresh reviewer (R29 to R36: the record mark had no effect and is dropped, so the change has no new flip-flop); the change as patches in `eco/`, with `make zt-bench` passing the function checks on it (12 runs, directed zero-tree cases, 2.0000 cycles per pixel, coverage and mutants at the base's figures); the ECO on the base revision's routed database (107 cells added, 45 removed, 0 moved, 0 router markers); revision 1's whole sign-off ends `SIGNOFF PASS` after the fix of a short (R40, run 028) and again under the release bars (run 029); `make views` for both revisions, every view check passing, pin order and LEF byte for byte equal; the release run 029 from a clean checkout of `3b9ddd2`; the release note `doc/release.rst`. Not met as written: the two sign-off runs go one after the other, since side by side they overflow the machine's memory (each holds up to 24 GB in its main process and up to 10 GB in its tools); the SPEF is one file for SS and FF, since the platform's extraction rules hold one corner |
| Register ring and pixel port: four faults at legal input, the command toggles after power-up in four-state simulation, and one signed-off layout of both revisions | done: the RTL mends, the locked testbench, the handover testbench with its joint-reset run, the four-state checks on the RTL and the netlists, and the documents; run 041 laid out the base revision and revision 1's ECO on it, and both end `SIGNOFF PASS` (28 and 29 checks passed) with sign-off's own bench, coverage, mutant, gate-level, power and IR drop checks and nothing pending; revision 1's ECO sizes the cells ahead of its endpoints (R62) |
| Interface documents: false statements and gaps | done: the interface, specification, integration notes and bitstream describe the design as it behaves, including the mended register ring and the window after both resets in which a command may be answered with status 1, in cycles at the ports |
| Release 1.1: power of both revisions at most 90.0 mW on the workload, the same limits otherwise | open: the record of release 1.0's power (run 031), the plan with its review (R41 to R58), the clock gates, the clock stage's balance step, the ECO stage's clock-pin and port-register steps, and both revisions signed off on run 041 at 64.17 and 64.53 mW with their hand-off views passing their checks have landed; the release run from a clean checkout and the release note are open |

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
