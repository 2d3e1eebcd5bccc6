#!/bin/bash
# Reads the RTL with both Yosys front ends and fails on a signal with more than
# one driver, an undriven or combinational-loop net, or an inferred latch. The
# macro and clock-gate models are read as black boxes.
set -euo pipefail
cd "$(dirname "$0")/.."

files=${LINT_FILES:-$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')}
models=$(echo tb/models/*.v)
blackboxes=$(for model in $models; do echo -n " --blackboxed-module $(basename $model .v)"; done)
status=0

for frontend in verilog slang; do
  if [ $frontend = verilog ]; then
    read="read_verilog -lib $models; read_verilog -sv $files"
  else
    read="read_slang $files $models --top harbinger_enc $blackboxes"
  fi
  log=build/lint_$frontend.log
  mkdir -p build
  if yosys -q -l $log -p "$read; hierarchy -check -top harbinger_enc; proc; check -assert; select -assert-none t:\$dlatch t:\$sr t:\$adff" >/dev/null 2>&1; then
    echo "lint ($frontend): no multiple drivers, loops or latches"
  else
    grep -E "ERROR|conflicting|Latch|problems" $log | head -20 >&2 || true
    echo "lint ($frontend): FAILED, see $log" >&2
    status=1
  fi
done
exit $status
