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

![Placed design, run 011](runs/011_placed.png)

The documents are in `doc/`: the specification with the floorplan and the
clocking (`doc/specification.rst`), the ports and registers
(`doc/interface.rst`), the bitstream (`doc/bitstream.rst`), integration notes
(`doc/integration.rst`) and the design review (`doc/design_review.rst`).
The runs of the flow and their records are in `runs/`.

## Targets and results

Figures are from commit `5b98e3f` (CI run on a fresh clone) unless a row
names another run. Sign-off beyond the lock, design, bench, mutant, coverage
and early checks has not been run: the flow stops at global placement, with
a first clock-tree trial after it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate, six lanes | at most 2.0 cycles per pixel | 2.0000 | testbench run `workload` |
| Testbench | twelve runs pass, under 40 s | 12 of 12 pass, runs about 30 s (46 s with the build) | `signoff run --only lock,design,bench` |
| Mutants | 85% of 30, 70% of 20 in control | 96.7%, 90%; three survivors listed in `tb/README.rst` | `signoff run --only mutants` |
| Coverage | 90% of lines and branches | 99.1%, 99.0% | `signoff run --only coverage` |
| Reset of each domain alone, four-state | no unknown control output | pass | `bash checks/fourstate.sh` |
| Model round trip | lossless | 80 of 80 frames, both revisions | `python3 model/check.py` |
| Core clock at SS with 5% OCV, 30 ps | WNS within -50 ps at placement | +37.1 ps, TNS 0, with scan flops and clock gates | run 011 |
| Hold at FF | met after repair | ring_clk -76.2 ps, core_clk +19.0 ps after a first clock tree | run 008 |
| Instances | about 50,000 | 118,477 placed | run 011 |
| Utilization at the floorplan | 56% | 56.1% | run 011, `make check-floorplan` |
| Core aspect ratio | 1.6:1 | 275.7 x 172.0 um | run 011 |
| Pin sides | pix west, cod east, ring south | pass | `make check-floorplan` |
| Signal layers | M1 to M7 | M2 to M7, 0 overflow at global route | run 011 |
| Scan | 16 chains on core_clk, 1 on ring_clk, every flop | 17 chains, 18,336 scan flops, shift passes | run 011, `make scan-shift` |
| SLVT share | at most 35% | 5.8% | `checks/cell_mix.tcl` on run 011 |
| Static IR drop | 2% per rail | not run | |
| DRC, LVS, routing | clean | not run | |

The design is more than twice the planned 50,000 instances. Run 002 and
`doc/design_review.rst` (finding R15) give where the cells go. No lane count
reaches the budget, and four lanes miss the rate (2.0746 cycles per pixel),
so six lanes are kept (run 004).

## Work items

| Item | State |
|---|---|
| Trial netlist: specification, model, RTL, testbench, constraints, flow through placement at 1.0 GHz | open: three surviving mutants have no test, the instance count is more than twice the budget (review R15), and ``lift_l25_state`` synthesizes differently from its RTL (review R16) |
| First full pass: scan, clock trees, routing, GDS, full sign-off in both modes, coverage, RTL freeze | open: scan and coverage done, a first clock-tree trial (run 008); no routing, GDS, power or full sign-off yet, and no RTL freeze |

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD
with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog
and Python 3.11 with NumPy. Only `SIGNOFF PASS` from `signoff` counts as
signed off.

## Commands

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: the sign-off's lock, design, bench, mutant and coverage checks, the four-state reset check, the model's checks, the flow through global placement, the early sign-off on the placed database and the floorplan check with its bad input |
| `python3 model/check.py` | reference model: round trips, bounds, counts |
| `python3 model/cases.py` | regenerates the testbench vectors in `tests/cases/` |
| `make place` | synthesis, floorplan and global placement |
| `make report-place` | timing, congestion and a picture of the placed design |
| `bash checks/fourstate.sh` | four-state reset check in Icarus |
| `CHECK_ODB=... openroad -exit checks/cell_mix.tcl` | cell flavors and the SLVT share of a database |
