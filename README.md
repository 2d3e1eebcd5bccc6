# Harbinger-ENC

Harbinger-ENC is a lossless wavelet image encoder block for a whole-slide
scanner SoC, in ASAP7 at 1.0 GHz. It takes 1,024-pixel rows of 12-bit RGB at
one pixel every two cycles, applies a reversible color transform and a
five-level 5/3 lifting wavelet row by row, codes the wavelet trees backwards
(BCWT) through maps of maximum quantization levels, models the bins in six
adaptive binary arithmetic coder lanes and packs the streams into a 128-bit
AXI4-Stream. A byte-wide register ring on its own clock configures it. The
block is one flat level, `harbinger_enc`, with eleven SRAM macros.

![Final base revision, run 027](runs/027_final.png)

The documents are in `doc/`: the specification with the floorplan and the
clocking (`doc/specification.rst`), the ports and registers
(`doc/interface.rst`), the bitstream (`doc/bitstream.rst`), integration notes
(`doc/integration.rst`) and the design review (`doc/design_review.rst`).
The runs of the flow and their records are in `runs/`.

## Status

The base revision is signed off: the whole `signoff run
signoff/harbinger_enc.toml` of run 027 ended `SIGNOFF PASS` (28 checks
passed; frozen, antenna, rebuilt, levels, faults and record not applicable),
and the project's own checks passed on the same database. Run 027 is run
026's database (rebuilt from a clean checkout through detailed routing)
taken through the ECO, final and sign-off stages by `make signoff` at
commit `0486761`; its figures are in `runs/signoff.csv`. No single
`make signoff` from a clean checkout has yet run to that verdict, so the
timed rebuild of review R22 is still open, and release 1.0 has not been
made.

Revision 1 (zero-tree signaling) is signed off too. Its ECO on run 027's
routed database added 107 cells and moved none. Its first whole sign-off
(run 028) failed routing and LVS on one short between a frozen net's M2 jog
and a new cell's input pin (review R40). The ECO's route now tests frozen
wires against the pins of the cells on changed nets and routes a net that
crosses one (commit `9a37307`). On the final database of the ECO run again
with it, the whole `signoff run signoff/harbinger_enc_zt.toml` ended
`SIGNOFF PASS` (29 checks passed; antenna, rebuilt, levels, faults and
record not applicable), and its own checks passed (run 028).

The release run (run 029: `make signoff` and the views of both revisions
from a clean checkout of commit `3b9ddd2`) has started and has not ended, so
release 1.0 has not been made.

## Targets and results

Function figures are from commit `5f309e9`, the last change to the RTL, the
testbench or the model, and sign-off's own runs of them in run 027. Layout
and sign-off figures of the base revision are from run 027, and revision
1's from run 028 (its ECO on run 027's routed database, its views and its
sign-off); the Run column names the base revision's run, and revision 1's
where its figure comes from another. The block is flat, so
its sign-off timing is flat timing.

The RTL is frozen at commit `5f309e9`. A later change to `rtl/` needs a
reason from a report, a review finding or a failing test. Revision 1
(zero-tree signaling) is a set of patches in `eco/` on a copy of the frozen
tree.

| Target | Limit | Base revision | Revision 1 | Run |
|---|---|---|---|---|
| Sustained rate, six lanes | at most 2.0 cycles per pixel | 2.0000 | 2.0000 | sign-off's bench in run 027; `make zt-bench` |
| Testbench | twelve runs pass, under 40 s | 12 of 12 pass | 12 of 12 pass, with revision 1 vectors | run 027 |
| Mutants | 85% of 30, 70% of 20 in control | 96.7%, 90%; the three survivors stay survivors of the top-level draw: unit benches of `coder_lane` and `lift_l25` catch two of them when planted, the third only delays the stream (`tb/README.rst`) | the same three survivors | run 027, `bash tb/unit_benches.sh` |
| Coverage | 90% of lines and branches | 99.16%, 98.95% | pass | run 027 |
| Gate-level testbench | every run on both netlists, random starts | pass: all twelve runs on the synthesized and final netlists, each from three random starts and from all ones | pass, the same runs and starts | run 027 |
| Netlist against synthesis | proved equal | pass: all 19,836 registers and 156 outputs | pass | run 027 |
| Netlist against RTL | proved equal | pass; 63 of 61,077 compare points (the binarizer's copies of the stripe height) rest on 20,000 random cycles | pass against its patched RTL | run 027 |
| Reset of each domain alone, four-state | no unknown control output | pass | pass | own checks beside run 027 |
| Model round trip | lossless | every round trip of `python3 model/check.py` | every round trip | `python3 model/check.py` |
| Coding efficiency | none given | 0.15 bits per pixel for a flat frame, 18.2 for the textured case | 0.15 and 18.8 | `python3 model/efficiency.py` |
| Core clock at SS with 5% OCV, 30 ps | slack not negative | +2.9 ps (func, SS), in one coder lane's range register; +0.8 ps at global route | +2.9 ps, the same path | run 027 |
| Hold in both modes at SS, TT and FF | slack not negative | met in both modes at every corner, worst +10.3 ps at FF | worst +10.3 ps at FF | run 027 |
| Slew, capacitance | at most 0.32 ns | no violation (worst 0.3193 ns at SS) | no violation | run 027 |
| Instances | about 50,000 | 126,098 synthesized cells; 141,547 placed cells with taps | 125,982 synthesized cells; 107 added and 45 removed by the ECO | run 027 |
| ECO budget | at most 150 cells added, 300 moved | not applicable | 107 added, 0 moved | run 027 |
| Outline | die at most 52,000 um2 | 286.421 x 180.513 um, 51,703 um2, fixed since RTL freeze | the same, held by the frozen table | run 027, `make check-floorplan` |
| Utilization at the floorplan | 56% | 56.1% at the floorplan, 55.5% after placement | not applicable | run 027, `make check-floorplan` |
| Core aspect ratio | 1.6:1 | 282.4 x 176.3 um (1.602) | the same | `make check-floorplan` |
| Pin sides | pix west, cod east, ring south | pass | the same pins, held by the frozen table | `make check-floorplan` |
| Signal layers | M1 to M7 | M2 to M7, 0 overflow at global route, 0 router markers | 0 router markers | run 027 |
| Scan | 16 chains on core_clk, 1 on ring_clk, every flop | 17 chains, 19,833 scan flops, shift passes through every chain of the final netlist | the same chains; shift passes on its final netlist | own checks beside run 027 |
| SLVT share | at most 35% | 5.1% | 5.1% | `checks/cell_mix.tcl` beside run 027 |
| Static IR drop | 2% per rail | VDD 1.80% (12.6 mV) at map SRAM 0, VSS 1.68%; at TT with the workload's 100.2 mW and the SRAM powers | VDD 1.80%, VSS 1.68% | run 027 |
| Power | none given | 100.2 mW on the testbench's workload run at 1.0 GHz, TT | 100.6 mW on its workload run | run 027 |
| LVS | clean | pass | pass, after the fix of a short (review R40) | run 027; run 028 |
| DRC | clean | pass on 111 of the die's 551 windows; 53,057 markers in the 17 rules that stock blocks break are not judged | pass; 53,067 markers not judged | run 027; run 028 |
| Routing, antennas | clean | pass, no open, short or rule marker; antennas not applicable (the kit has no antenna rule) | pass | run 027; run 028 |
| Hand-off views | built and compared | all views built; the LEF's pins match the GDS's labels, both Liberty views within 0.5 ps of the block, pin order pass | all views built and their checks pass; pin order and LEF equal to the base's | `make views`, run 027 |

The design is more than twice the planned 50,000 instances. Run 002 and
`doc/design_review.rst` (finding R15) give where the cells go. No lane count
reaches the budget, and four lanes miss the rate (2.0746 cycles per pixel),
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

Stage times of the base revision, from the logs of runs 026 and 027 (each
stage timed once, not in one uninterrupted run): synthesis 8 min (1 thread),
floorplan 3 min, placement 25 min (12 threads), clock tree 20 min and global
route 34 min (7 threads), detailed route and fill 1 h 46 min (12 threads,
45.1 GB at its peak), ECO 32 min, final 13 min, sign-off 56 min (`-j 12`):
4 h 57 min in all.

## Work items

| Item | State |
|---|---|
| Trial netlist: specification, model, RTL, testbench, constraints, flow through placement at 1.0 GHz | done: every survivor of the mutant draw has a unit-bench test or a written reason (`tb/README.rst`); the instance count stays more than twice the budget (review R15) |
| First full pass: scan, clock trees, routing, GDS, full sign-off in both modes, coverage, RTL freeze | done: runs 013 to 020, RTL frozen at `5f309e9`; its open items went on to the closure below |
| Second review of the plan (six cases) | done: review findings R17 to R20, with R12 and R13 for the two cases found before; the models' restart at every segment stays open (R19) |
| Closure of the base revision to `SIGNOFF PASS`, rebuilt by `make signoff` in under 5 hours | open. Done: the whole sign-off of run 027 ends `SIGNOFF PASS` with the own checks passing on the same database, recorded in `runs/signoff.csv`; the outline is fixed at 51,703 um2 (R21); the clock stage keeps its largest buffers out of macro row ends (R37), and the drop is 1.80% on VDD; the ECO stage routes only the changed nets (R24, R39: 32 minutes in run 027); review findings R21 to R28 and R37 to R39 are entered. Open: one uninterrupted `make signoff` from a clean checkout to that verdict with its stage times (R22; the stages timed one by one in runs 026 and 027 add up to 4 h 57 min); the detailed route's 45.1 GB peak (R23); CI's time (R27) |
| Zero-tree revision, hand-off views of both revisions, release 1.0 | open. Done: the plan in the specification, reviewed by a fresh reviewer (R29 to R36: the record mark had no effect and is dropped, so the change has no new flip-flop); the change as patches in `eco/`, and `make zt-bench` passes the function checks on it (12 runs, directed zero-tree cases, 2.0000 cycles per pixel, coverage and mutants at the base's figures); the ECO on run 027's routed base database (`make zt-final`: 107 cells added, 45 removed, 179 nets rerouted to 0 router markers in 22 minutes); revision 1's whole sign-off after the fix of a short (R40) ends `SIGNOFF PASS` with 29 checks passed, 107 cells added and 0 moved, and its own checks pass (run 028); `make views` for both revisions, every view check passing, pin order and LEF byte for byte equal (runs 027 and 028); `make signoff` builds revision 1 beside the base's sign-off and then signs it off. Open: the release run from a clean checkout with `signoff run --release` on both configurations (run 029, started), and the release note |

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD
with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog
and Python 3.11 with NumPy. Only `SIGNOFF PASS` from `signoff` counts as
signed off.

## Commands

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: RTL lint, the sign-off's lock, design, bench, mutant and coverage checks, the unit benches, the four-state reset check and the model's checks beside the flow through placement, then the early sign-off on the placed database, the floorplan check with its bad input and the scan shift |
| `bash tb/unit_benches.sh` | unit benches of `coder_lane` and `lift_l25` against the model |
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
| `CHECK_ODB=... openroad -exit checks/cell_mix.tcl` | cell flavors and the SLVT share of a database |
