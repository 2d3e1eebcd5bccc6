#!/usr/bin/env bash
# usage: checks/fourstate_netlist.sh DESIGN.odb
# the power-up answers of checks/fourstate_ring_tb.v on a netlist whose flip-flops start unknown
set -euo pipefail
cd "$(dirname "$0")/.."

odb=$1
out=$(dirname "$odb")/fourstate_$(basename "$odb" .odb)
mkdir -p "$out"

SCAN_ODB=$odb SCAN_CUT= SCAN_NETLIST=$out/netlist.v \
  openroad -no_init -no_splash -exit checks/scan_shift.tcl > "$out/netlist.log"

# cell models from the Liberty functions; yosys leaves out the clock gate, whose model is in tb/models
reads=""
for lib in "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_SS_*.lib*; do
  reads+="read_liberty -ignore_miss_func $lib; "
done
yosys -q -l "$out/models.log" -p "$reads write_verilog -noattr $out/models.v" > /dev/null

iverilog -g2012 -o "$out/fourstate_ring.vvp" -s fourstate_ring_tb \
  checks/fourstate_ring_tb.v "$out/netlist.v" "$out/models.v" tb/models/*.v
vvp -n "$out/fourstate_ring.vvp" | tee "$out/fourstate_ring.log"
grep -qx "FOURSTATE RING PASS" "$out/fourstate_ring.log"
