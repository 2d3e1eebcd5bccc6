#!/usr/bin/env bash
# usage: checks/fourstate.sh [FILE.v ...]
# a file named here replaces the design file with the same name, to try a changed copy
set -euo pipefail
cd "$(dirname "$0")/.."

out=${FOURSTATE_OUT:-build/fourstate}
mkdir -p "$out"

files=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
for replacement in "$@"; do
  name=$(basename "$replacement")
  if ! grep -qx "rtl/$name" <<< "$files"; then
    echo "fourstate: $name is not a design file" >&2
    exit 2
  fi
  files=$(sed "s|^rtl/$name\$|$replacement|" <<< "$files")
done

iverilog -g2012 -o "$out/fourstate.vvp" -s fourstate_tb checks/fourstate_tb.v $files tb/models/*.v
vvp -n "$out/fourstate.vvp" | tee "$out/fourstate.log"

# answers to the first commands after the power-up resets
iverilog -g2012 -o "$out/fourstate_ring.vvp" -s fourstate_ring_tb checks/fourstate_ring_tb.v $files tb/models/*.v
vvp -n "$out/fourstate_ring.vvp" | tee "$out/fourstate_ring.log"

grep -qx "FOURSTATE PASS" "$out/fourstate.log"
grep -qx "FOURSTATE RING PASS" "$out/fourstate_ring.log"
