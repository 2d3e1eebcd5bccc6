#!/usr/bin/env bash
# usage: checks/scan_shift.sh PLACED.odb CHAINS.tsv [CHAIN:POSITION]
# CHAIN:POSITION leaves that flop's scan input open, to see the check fail
set -euo pipefail
cd "$(dirname "$0")/.."

odb=$1
order=$2
cut=${3:-}
out=$(dirname "$odb")/scan_shift${cut:+_cut}
mkdir -p "$out"

# chain lengths from the flow's chain order, ring chain last
python3 - "$order" > "$out/chains.vh" <<'PY'
import sys
lengths = {}
for line in open(sys.argv[1]).read().splitlines()[1:]:
    chain, position, _ = line.split("\t")
    lengths[chain] = max(lengths.get(chain, 0), int(position))
chains = [lengths[str(index)] for index in range(16)] + [lengths["ring"]]
print(f"localparam CHAINS = {len(chains)};")
print("localparam [16*CHAINS-1:0] LENGTHS = {" + ", ".join(f"16'd{length}" for length in reversed(chains)) + "};")
PY

instance=""
if [ -n "$cut" ]; then
  instance=$(awk -F'\t' -v chain="${cut%%:*}" -v position="${cut##*:}" '$1 == chain && $2 == position {print $3}' "$order")
  if [ -z "$instance" ]; then
    echo "scan_shift: no flop at $cut in $order" >&2
    exit 2
  fi
fi

# netlist of the placed design
SCAN_ODB=$odb SCAN_CUT=$instance SCAN_NETLIST=$out/netlist.v \
  openroad -no_init -no_splash -exit checks/scan_shift.tcl > "$out/netlist.log"

# cell models from the Liberty functions; yosys leaves out the clock gate, whose model is in tb/models
reads=""
for lib in "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_SS_*.lib*; do
  reads+="read_liberty -ignore_miss_func $lib; "
done
yosys -q -l "$out/models.log" -p "$reads write_verilog -noattr $out/models.v" > /dev/null

# shift through every chain
iverilog -g2005 -o "$out/scan_shift.vvp" -s scan_shift_tb -I "$out" \
  checks/scan_shift_tb.v "$out/netlist.v" "$out/models.v" tb/models/*.v
vvp -n "$out/scan_shift.vvp" | tee "$out/scan_shift.log"
grep -qx "SCAN SHIFT PASS" "$out/scan_shift.log"
