# Harbinger-ENC

Harbinger-ENC is a lossless wavelet image encoder block for a whole-slide
scanner SoC, in ASAP7 at 1.0 GHz. It takes 1,024-pixel rows of 12-bit RGB at
one pixel every two cycles, applies a reversible color transform and a
five-level 5/3 lifting wavelet row by row, codes the wavelet trees backwards
(BCWT) through maps of maximum quantization levels, models the bins in six
adaptive binary arithmetic coder lanes and packs the streams into a 128-bit
AXI4-Stream. A byte-wide register ring on its own clock configures it. The
block is one flat level, `harbinger_enc`, with eleven SRAM macros. It is not
signed off.

![Routed design, run 016](runs/016_routed.png)

The documents are in `doc/`: the specification with the floorplan and the
clocking (`doc/specification.rst`), the ports and registers
(`doc/interface.rst`), the bitstream (`doc/bitstream.rst`), integration notes
(`doc/integration.rst`) and the design review (`doc/design_review.rst`).
The runs of the flow and their records are in `runs/`.

## Targets and results

Function figures are from commit `5f309e9`, the last change to the RTL,
the testbench or the model, unless a row names another. Layout and sign-off
figures are from run 020, the whole sign-off of run 017's final database.
Run 017 was built by the flow of commit `2d08b00` from the RTL of `383c544`,
and repeated runs 014 and 016 exactly. The flow at `5f309e9` differs from
that one in synthesis, placement's fanout limit and the hold margin (see
below). Its own run (021) has reached global route, with no overflow,
+0.2 ps of setup and +20.0 ps of hold. The block is flat, so its sign-off
timing is flat timing.

Run 020 ended `SIGNOFF FAIL`, but only because two pending rows (DRC and the
record) had nothing left to cover. They are removed, so the same database
now stands open on the RTL check, hold and slew (`signoff/pending`).

The RTL is frozen at commit `5f309e9`. Its one change since `383c544` states
the two constant low bits of a packer register, as the RTL check's report
asked (see below). A later change to `rtl/` needs a reason from a report, a
review finding or a failing test.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate, six lanes | at most 2.0 cycles per pixel | 2.0000 | testbench run `workload` |
| Testbench | twelve runs pass, under 40 s | 12 of 12 pass | `make bench` |
| Mutants | 85% of 30, 70% of 20 in control | 96.7%, 90%; the three survivors stay survivors of the top-level draw: unit benches of `coder_lane` and `lift_l25` catch two of them when planted, the third only delays the stream (`tb/README.rst`) | `signoff run --only mutants`, `bash tb/unit_benches.sh` |
| Coverage | 90% of lines and branches | 99.16%, 98.95% | `signoff run --only coverage` |
| Gate-level testbench | every run on both netlists, random starts | pass: all twelve runs on the synthesized and final netlists of run 017, each from three random starts and from all ones | run 020 |
| Netlist against synthesis | proved equal | pass on the final netlist of run 017 | run 020 |
| Netlist against RTL | proved equal | fails on run 017: 3,307 of 19,739 registers; passes on the synthesized netlist of the flow at `5f309e9` (63 of 61,671 points on random cycles), see below | run 020; run 021, `signoff run --only rtl -D stage=1_synth` |
| Reset of each domain alone, four-state | no unknown control output | pass | `bash checks/fourstate.sh` |
| Model round trip | lossless | every round trip of `python3 model/check.py`, both revisions | `python3 model/check.py` |
| Coding efficiency | none given | 0.15 bits per pixel for a flat frame, 18.2 for the textured case | `python3 model/efficiency.py` |
| Core clock at SS with 5% OCV, 30 ps | slack not negative | +26.3 ps at placement, +9.8 ps at global route, +14.9 ps routed | runs 017, 020 |
| Instances | about 50,000 | 136,721 routed instances without fillers; sign-off counts 128,244 placed cells | runs 017, 020 |
| Utilization at the floorplan | 56% | 56.1% | run 014, `make check-floorplan` |
| Core aspect ratio | 1.6:1 | 281.9 x 176.0 um | run 014 |
| Pin sides | pix west, cod east, ring south | pass | `make check-floorplan` |
| Signal layers | M1 to M7 | M2 to M7, 0 overflow at global route, 0 router markers | runs 014, 016 |
| Scan | 16 chains on core_clk, 1 on ring_clk, every flop | 17 chains, 19,545 scan flops | run 014, `make check-floorplan` |
| SLVT share | at most 35% | 5.8% | `checks/cell_mix.tcl` on run 017's final database |
| Static IR drop | 2% per rail | 1.83% at the workload's 99.0 mW (TT, with the macro powers); the flow's own analysis at SS reads 3.54% | run 020 |
| Power | none given | 99.0 mW on the testbench's workload run at 1.0 GHz, TT | run 020 |
| LVS | clean | pass | run 020 |
| DRC | clean | pass on 111 of the die's 551 windows; 52,577 markers in the 16 rules that stock blocks break are not judged | run 020 |
| Routing, antennas | clean | pass, no open, short or rule marker; antennas not applicable (the technology LEF has no antenna rule) | run 020 |
| Setup and hold in both modes at SS, TT and FF | slack not negative | setup met in every mode and corner (+14.9 ps); hold misses by 2.1 ps at FF on two endpoints (`core_rst_n` into its synchronizer); clocks, constraints and exceptions pass | run 020 |
| Slew | at most 0.32 ns | 46 pins over at SS, 38 at TT, 71 at FF (worst 0.364 ns), on four nets | run 020 |

The design is more than twice the planned 50,000 instances. Run 002 and
`doc/design_review.rst` (finding R15) give where the cells go. No lane count
reaches the budget, and four lanes miss the rate (2.0746 cycles per pixel),
so six lanes are kept (run 004).

The RTL check fails on run 017 because flat synthesis merged the registers
that the three components' `lift_l1` and `lift_l25` instances hold in common
(the column counters of units that run in lockstep). Those registers have no
reset, so a merged register equals its copies only once they are loaded, and
the check compares from matching start states. Since `5f309e9` synthesis
keeps the lifting units' registers and every state register's binary code
(`flow/synth_keep.tcl`). The last difference came from a packer register
whose two low bits are always 01 once loaded, which synthesis took as
constants from the start, so the RTL now states them. The check passes on the
synthesized netlist of that flow; the routed database of that flow does not
exist yet.

Hold and slew miss on run 017 by 2.1 ps and 0.044 ns. An ECO route on that
database costs about two hours at 42 GB, because the router's first three
passes cover the whole die whenever a marker is left (runs 017 and 019). The
flow at `5f309e9` therefore removes the causes before routing: placement's
repair limits fanout to 32, which splits the three nets of about a hundred
loads, and hold repair aims at 20 ps instead of 10, against the 11.7 ps that
run 017 lost between global route and extraction. The ECO stage stays for
what is left.

## Work items

| Item | State |
|---|---|
| Trial netlist: specification, model, RTL, testbench, constraints, flow through placement at 1.0 GHz | done: every survivor of the mutant draw has a unit-bench test or a written reason (`tb/README.rst`); the instance count stays more than twice the budget (review R15), and CI should take about 45 minutes on an idle machine against the 20 aimed at (an estimate from run 018, where all 11 steps passed) |
| First full pass: scan, clock trees, routing, GDS, full sign-off in both modes, coverage, RTL freeze | done: designed clock tree (run 013), routed database and GDS (runs 014, 016, 017), the whole sign-off of run 017's final database in both modes at SS, TT and FF (run 020: 24 checks pass, DRC and LVS among them), coverage 99.2% of lines and 98.9% of branches, RTL frozen at `5f309e9`; open in `signoff/pending`: hold (-2.1 ps), slew (71 pins at FF) and the RTL check on the routed netlist, whose fixes in the flow at `5f309e9` (run 021) have reached global route; CI passed 11 of 11 steps on a clean clone of `605ee47` |
| Second review of the plan (six cases) | done: review findings R17 to R20, with R12 and R13 for the two cases found before; the models' restart at every segment stays open (R19) |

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
| `make signoff` | every stage from the committed files, then the whole sign-off with the project's own checks beside it (`make own-checks`: scan shift on the final netlist, four-state, floorplan at both stages, cell mix); `SIGNOFF_ARGS=--record` records the figures |
| `make views REVISION=base` | the hand-off views of a routed revision under `build/views/` (GDS, LEF, Liberty at SS and FF, netlists, SPEF, SDC per mode, pin order) and their checks; `make views-check-bad` shows each check failing on a broken copy |
| `make zt-rtl`, `make zt-bench` | revision 1 (zero-tree signaling): the frozen tree with the patches of `eco/` under `build/zt/`, and the sign-off's function checks on it |
| `make report-place`, `make report-cts`, `make report-clock` | timing, congestion, clock latencies and a picture at each stage |
| `bash checks/fourstate.sh` | four-state reset check in Icarus |
| `CHECK_ODB=... openroad -exit checks/cell_mix.tcl` | cell flavors and the SLVT share of a database |
