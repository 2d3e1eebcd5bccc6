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

![Routed design, run 021](runs/021_routed.png)

The documents are in `doc/`: the specification with the floorplan and the
clocking (`doc/specification.rst`), the ports and registers
(`doc/interface.rst`), the bitstream (`doc/bitstream.rst`), integration notes
(`doc/integration.rst`) and the design review (`doc/design_review.rst`).
The runs of the flow and their records are in `runs/`.

## Targets and results

Function figures are from commit `5f309e9`, the last change to the RTL,
the testbench or the model, unless a row names another. Layout and sign-off
figures are from run 024, the whole sign-off of run 021's final database.
Run 021 was built from the RTL of `5f309e9` by the flow of `73d1df8`.
Commit `c7aea01` then fixed the outline at run 021's figures, and the
floorplan written with them is identical. Run 021's detailed route found its
own pin access, which the flow takes from global route since `eae491a`. Its
final database was written without the ECO round, whose route the
out-of-memory killer stopped (run 021). The block is flat, so its sign-off
timing is flat timing.

Run 024 ended `SIGNOFF FAIL`, with 24 checks passed. Two checks failed only
on pending rows (electrical and the RTL check) that had nothing left to
cover, and those rows are removed. Setup at SS (-5.4 ps on two endpoints)
and the static drop on VDD (2.47% against 2%) stay open in
`signoff/pending`. The block is not signed off.

The RTL is frozen at commit `5f309e9`. A later change to `rtl/` needs a
reason from a report, a review finding or a failing test. Revision 1
(zero-tree signaling) is a set of patches in `eco/` on a copy of the frozen
tree.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate, six lanes | at most 2.0 cycles per pixel | 2.0000, and 2.0000 in revision 1 | testbench run `workload`; `make zt-bench` |
| Testbench | twelve runs pass, under 40 s | 12 of 12 pass | `make bench`, run 024 |
| Mutants | 85% of 30, 70% of 20 in control | 96.7%, 90%; the three survivors stay survivors of the top-level draw: unit benches of `coder_lane` and `lift_l25` catch two of them when planted, the third only delays the stream (`tb/README.rst`) | run 024, `bash tb/unit_benches.sh` |
| Coverage | 90% of lines and branches | 99.16%, 98.95% | run 024 |
| Gate-level testbench | every run on both netlists, random starts | pass: all twelve runs on the synthesized and final netlists of run 021, each from three random starts and from all ones | run 024 |
| Netlist against synthesis | proved equal | pass on run 021's final netlist | run 024 |
| Netlist against RTL | proved equal | pass on run 021's final netlist; 63 of 61,077 compare points rest on 20,000 random cycles (flat synthesis no longer merges the lifting registers) | run 024 |
| Reset of each domain alone, four-state | no unknown control output | pass | `bash checks/fourstate.sh`, beside run 024 |
| Model round trip | lossless | every round trip of `python3 model/check.py`, both revisions | `python3 model/check.py` |
| Coding efficiency | none given | 0.15 bits per pixel for a flat frame, 18.2 for the textured case (revision 1: 0.15 and 18.8) | `python3 model/efficiency.py` |
| Core clock at SS with 5% OCV, 30 ps | slack not negative | -5.4 ps on two endpoints of one coder lane's range register (func, SS); +0.2 ps at global route | run 024; run 021 |
| Hold in both modes at SS, TT and FF | slack not negative | met in both modes at every corner, worst +0.7 ps at FF | run 024 |
| Slew, capacitance | at most 0.32 ns | no violation | run 024 |
| Instances | about 50,000 | 126,098 synthesized cells; sign-off counts 141,438 placed cells with taps | run 024 |
| Outline | die at most 52,000 um2 | 286.421 x 180.513 um, 51,703 um2, fixed since RTL freeze | `make check-floorplan`, run 024 |
| Utilization at the floorplan | 56% | 56.1% at the floorplan, 55.5% after placement | run 021, `make check-floorplan` |
| Core aspect ratio | 1.6:1 | 282.4 x 176.3 um (1.602) | `make check-floorplan` |
| Pin sides | pix west, cod east, ring south | pass | `make check-floorplan` |
| Signal layers | M1 to M7 | M2 to M7, 0 overflow at global route, 0 router markers | run 021 |
| Scan | 16 chains on core_clk, 1 on ring_clk, every flop | 17 chains, 19,833 scan flops, shift passes through every chain of the final netlist | run 021, beside run 024 |
| SLVT share | at most 35% | 5.1% | `checks/cell_mix.tcl` beside run 024 |
| Static IR drop | 2% per rail | fails on VDD: 2.47% (17.3 mV) at two BUFx24 clock buffers on one rail at the end of a short row beside map SRAM 0; VSS 1.68%; at TT with the workload's 100.2 mW and the SRAM powers | run 024 |
| Power | none given | 100.2 mW on the testbench's workload run at 1.0 GHz, TT (clock network 20.5 mW, SRAMs 53.7 mW) | run 024 |
| LVS | clean | pass | run 024 |
| DRC | clean | pass on 111 of the die's 551 windows; 52,943 markers in the 17 rules that stock blocks break are not judged | run 024 |
| Routing, antennas | clean | pass, no open, short or rule marker; antennas not applicable (the kit has no antenna rule) | run 024 |

The design is more than twice the planned 50,000 instances. Run 002 and
`doc/design_review.rst` (finding R15) give where the cells go. No lane count
reaches the budget, and four lanes miss the rate (2.0746 cycles per pixel),
so six lanes are kept (run 004).

The drop figures need their inputs beside them. Sign-off's analysis, the one
judged against the 2% limit, is at TT (0.7 V) with the activity of the
testbench's workload run and the specification's SRAM powers (3.0, 2.0 and
1.5 mW per 256x128, 256x64 and 256x32), fed at the block's 13 M9 straps of
each rail. The flow's own analysis in its final report is at SS (0.63 V)
with the tool's default activity, 215 mW in all, and the SRAMs' Liberty
power: 3.87% on VDD and 3.51% on VSS for run 021 (3.54% and 3.65% for run 017). It draws about twice the current at a lower supply, and
is not judged (review R26).

Setup misses by 5.4 ps on one lane's range update, a path that the
specification keeps in one cycle. The ECO round on the routed database mended
it with one threshold swap and one removed buffer, but its detailed route
covered the whole die and needed the same 40 GB as the first route, and the
kernel stopped it when other jobs ran beside it (run 021). Since commit
`3978e2a` the ECO stage routes only the changed nets, in a session where every
other net is frozen (run 023: the whole stage on run 017's database routed 55
nets to 0 markers in 31 minutes at 3 threads and 6.2 GB).

Run 026 rebuilt the base revision from a clean checkout on a new machine.
Since commit `d1147cb` the clock stage moves its largest buffers out of the row
ends at macros, the cause of run 024's worst VDD point. Global route then ends
at +0.8 ps, and the flow's own drop analysis at that point falls from 20.8 to
12.3 mV. The same analysis puts a column of the packer's clock leaves at the
core's east edge next (19.7 mV), which the move does not cover, so the drop
may stay over 2% (review R37). Run 026's detailed route ended with no marker
in 1 h 45 min at 12 threads (45.1 GB at its peak). Its ECO stage had started
at the commit of this README, so the layout and sign-off figures below are
still run 024's.

## Work items

| Item | State |
|---|---|
| Trial netlist: specification, model, RTL, testbench, constraints, flow through placement at 1.0 GHz | done: every survivor of the mutant draw has a unit-bench test or a written reason (`tb/README.rst`); the instance count stays more than twice the budget (review R15) |
| First full pass: scan, clock trees, routing, GDS, full sign-off in both modes, coverage, RTL freeze | done: runs 013 to 020, RTL frozen at `5f309e9`; its open items went on to the closure below |
| Second review of the plan (six cases) | done: review findings R17 to R20, with R12 and R13 for the two cases found before; the models' restart at every segment stays open (R19) |
| Closure of the base revision to `SIGNOFF PASS`, rebuilt by `make signoff` in under 5 hours | open. Done: the outline is fixed at 51,703 um2 (R21); slew, hold and the RTL check pass on the routed database (run 024); DRC, LVS, routing and the own checks pass; review findings R21 to R28, R37 and R38 are entered; the ECO stage routes only the changed nets (R24, run 023); run 026 rebuilt the base revision from a clean checkout through global route (synthesis 8 min, placement 25 min at 12 threads, clock tree 20 min and global route 34 min at 7 threads), with the clock stage's largest buffers moved out of macro row ends (R37). Open: setup (-5.4 ps in run 024), for the ECO round inside the flow; the drop on VDD (2.47% in run 024), where the move covers run 024's worst point but not the packer's clock leaves, and denser M5 straps are the measured next step (run 026); run 026's ECO, final stage and sign-off (its detailed route ended with no marker in 1 h 45 min, 45.1 GB at its peak); the whole timed `make signoff` |
| Zero-tree revision, hand-off views of both revisions, release 1.0 | open. Done: the plan in the specification, reviewed by a fresh reviewer (R29 to R36: the record mark had no effect and is dropped, so the change has no new flip-flop); the change as patches in `eco/`, and `make zt-bench` passes the function checks on it (12 runs, directed zero-tree cases, 2.0000 cycles per pixel, coverage and mutants at the base's figures); the ECO stage (`make zt-eco`, `make zt-final`) and the revision's sign-off configuration with `[files]`, `[frozen]` and its cell goals, tried on the placed, clock-tree and global-route databases (107 cells added, 0 moved, all 19,836 registers proved by sign-off's equiv on the edited clock-tree database, run 025); `make views` with its checks, tried on run 017. Open: the ECO on the routed base database and its sign-off, the views of both signed-off revisions, the release run |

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
| `make zt-synth`, `make zt-eco`, `make zt-final`, `make zt-slack` | revision 1's synthesis, its ECO on the base revision's routed database, its final database and GDS, and the slack of its changed registers; `make zt-check-bad` shows the edit's checks failing on a broken correction |
| `make report-place`, `make report-cts`, `make report-clock` | timing, congestion, clock latencies and a picture at each stage |
| `bash checks/fourstate.sh` | four-state reset check in Icarus |
| `CHECK_ODB=... openroad -exit checks/cell_mix.tcl` | cell flavors and the SLVT share of a database |
