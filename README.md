# Harbinger-ENC

Harbinger-ENC is a lossless wavelet image encoder block for a whole-slide
scanner SoC, in ASAP7 at 1.0 GHz. It takes 1,024-pixel rows of 12-bit RGB at
one pixel every two cycles, applies a reversible color transform and a
five-level 5/3 lifting wavelet row by row, codes the wavelet trees backwards
(BCWT) through a map of maximum quantization levels, models the bins in
adaptive binary arithmetic coder lanes and packs the streams into a 128-bit
AXI4-Stream. A byte-wide register ring on its own clock configures it. The
block is one flat level, `harbinger_enc`, with eleven SRAM macros.

The documents are in `doc/`: the specification with the floorplan and the
clocking (`doc/specification.rst`), the ports and registers
(`doc/interface.rst`), the bitstream (`doc/bitstream.rst`), integration notes
(`doc/integration.rst`) and the design review (`doc/design_review.rst`).

## Status

Figures are from commit `ba0440e` unless a row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate, six lanes | at most 2.0 cycles per pixel | 2.0753 | testbench run `workload` |
| Testbench | 12 runs pass | 12 of 12 pass | testbench, Verilator |
| Model round trip | lossless | 80 of 80 frames | `python3 model/check.py` |

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD
with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog
and Python 3.11 with NumPy. Only `SIGNOFF PASS` from `signoff` counts as
signed off.

## Commands

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: the sign-off's lock, design and bench checks, the flow through global placement, the early sign-off run on the placed database and the floorplan check |
| `python3 model/check.py` | reference model: round trips, bounds, counts |
| `python3 model/cases.py` | regenerates the testbench vectors in `tests/cases/` |
| `make place` | synthesis, floorplan and global placement |
