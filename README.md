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

Function figures are from commit `35f6a3b`, the last change to the RTL, the testbench or the model, unless a row names another.
Layout figures are from runs 014 and 016 (commit `383c544`, the same RTL),
which reached a routed database with no router marker. Run 017 rebuilt that
database from commit `2d08b00` on a new machine and repeated every figure
exactly. The block is flat, so its sign-off timing is flat timing.

The RTL is frozen at commit `383c544`. A later change to `rtl/` needs a
reason from a report, a review finding or a failing test.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate, six lanes | at most 2.0 cycles per pixel | 2.0000 | testbench run `workload` |
| Testbench | twelve runs pass, under 40 s | 12 of 12 pass | `make bench` |
| Mutants | 85% of 30, 70% of 20 in control | 96.7%, 90%; the three survivors stay survivors of the top-level draw: unit benches of `coder_lane` and `lift_l25` catch two of them when planted, the third only delays the stream (`tb/README.rst`) | `signoff run --only mutants`, `bash tb/unit_benches.sh` |
| Coverage | 90% of lines and branches | 99.16%, 98.95% | `signoff run --only coverage` |
| Gate-level testbench | every run on both netlists, random starts | pass: all twelve runs on the synthesized netlist and on the routed netlist of run 017, each from three random starts and from all ones | run 017, `signoff run --only gatesim -D stage=5_route` |
| Netlist against synthesis | proved equal | pass on the final netlist of run 016 | `signoff run --only equiv` |
| Netlist against RTL | proved equal | fails: 3,307 of 19,739 registers unproved, see below | `signoff run --only rtl` |
| Reset of each domain alone, four-state | no unknown control output | pass | `bash checks/fourstate.sh` |
| Model round trip | lossless | every round trip of `python3 model/check.py`, both revisions | `python3 model/check.py` |
| Coding efficiency | none given | 0.15 bits per pixel for a flat frame, 18.2 for the textured case | `python3 model/efficiency.py` |
| Core clock at SS with 5% OCV, 30 ps | slack not negative | +26.3 ps at placement, +9.8 ps at global route, +14.9 ps routed | runs 014, 016 |
| Instances | about 50,000 | 136,721 routed, without fillers | runs 014, 016 |
| Utilization at the floorplan | 56% | 56.1% | run 014, `make check-floorplan` |
| Core aspect ratio | 1.6:1 | 281.9 x 176.0 um | run 014 |
| Pin sides | pix west, cod east, ring south | pass | `make check-floorplan` |
| Signal layers | M1 to M7 | M2 to M7, 0 overflow at global route, 0 router markers | runs 014, 016 |
| Scan | 16 chains on core_clk, 1 on ring_clk, every flop | 17 chains, 19,545 scan flops | run 014, `make check-floorplan` |
| SLVT share | at most 35% | 5.8% | `checks/cell_mix.tcl` on run 014 |
| Static IR drop | 2% per rail | 1.83% on VDD, 1.68% on VSS at the workload's 99.0 mW (TT, with the macro powers); the flow's own analysis at SS reads 3.54% and 3.65% | run 016, `signoff run --only power,ir` |
| Power | none given | 99.0 mW on the testbench's workload run at 1.0 GHz, TT | run 016, `signoff run --only power` |
| LVS | clean | pass | run 016, `signoff run --only lvs` |
| DRC | clean | not finished: the deck runs in 111 windows, about 1.5 hours on 3 threads | run 016 |
| Routing, antennas | clean | pass, no open, short or rule marker; antennas not applicable (the technology LEF has no antenna rule) | run 016, `signoff run --only routing,antenna` |
| Setup and hold in both modes at SS, TT and FF | slack not negative | setup met in every mode and corner (+14.9 ps); hold misses by 2.1 ps at FF on two endpoints (`core_rst_n` into its synchronizer); clocks, constraints and exceptions pass; the ECO stage's hold repair reached +5.1 ps before its route, which was stopped unfinished (run 017) | run 016, `signoff run --only timing` |
| Slew | at most 0.32 ns | 46 pins over at SS, 71 at FF (worst 0.364 ns), on four nets; the ECO stage now buffers them, not yet routed (run 017) | run 016, `signoff run --only timing` |

The design is more than twice the planned 50,000 instances. Run 002 and
`doc/design_review.rst` (finding R15) give where the cells go. No lane count
reaches the budget, and four lanes miss the rate (2.0746 cycles per pixel),
so six lanes are kept (run 004).

The RTL check fails because synthesis merges registers that the three
components' `lift_l1` and `lift_l25` instances hold in common (the column
counters of units that run in lockstep), and the registers merged away have
no partner in the netlist. The netlist itself is proved equal to the
synthesized one, and the testbench passes on it. On the synthesized
netlist of this flow the check finds 3,301 registers whose next state
differs. A trial synthesis that keeps the lifting units' registers and
the binary codes of their counters took that to 17, all behind three packer
registers that synthesis re-encoded. The trial is not part of the flow yet.

## Work items

| Item | State |
|---|---|
| Trial netlist: specification, model, RTL, testbench, constraints, flow through placement at 1.0 GHz | done: every survivor of the mutant draw has a unit-bench test or a written reason (`tb/README.rst`); the instance count stays more than twice the budget (review R15), and CI should take about 45 minutes on an idle machine against the 20 aimed at (an estimate from run 018, where all 11 steps passed) |
| First full pass: scan, clock trees, routing, GDS, full sign-off in both modes, coverage, RTL freeze | open: designed clock tree (run 013), routed database and GDS of commit `383c544` (runs 014, 016, and 017 on a new machine), sign-off's timing, LVS, power, IR drop and logic checks read, RTL frozen at `383c544`, ECO stage on the routed database written (run 017); gate-level simulation passes on the routed netlist (run 017); open in `signoff/pending`: hold and slew (the ECO's route does not finish in a session), DRC, the RTL check and the record |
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
| `make signoff` | every stage from the committed files, the project's own checks (scan shift on the final netlist, four-state, floorplan, cell mix) and the whole sign-off |
| `make report-place`, `make report-cts`, `make report-clock` | timing, congestion, clock latencies and a picture at each stage |
| `bash checks/fourstate.sh` | four-state reset check in Icarus |
| `CHECK_ODB=... openroad -exit checks/cell_mix.tcl` | cell flavors and the SLVT share of a database |
