#!/bin/bash
# usage: checks/standin.sh CONFIG OUT CHECK...
# Sign-off's bench build stops on the locked testbench: with --output-groups and
# --output-split-cfuncs, Verilator 5.046 writes a declaration of the recursive
# register task that g++ rejects. The checks that rest on the bench run here with
# g++ told to accept that declaration, and each named check must pass.
set -uo pipefail
cd "$(dirname "$0")/.."

config=$1
out=$2
shift 2
checks=$(IFS=,; echo "$*")

mkdir -p "$(dirname "$out")"
OPT=-fpermissive signoff run "$config" --only "$checks" -j "${STANDIN_JOBS:-4}" --out "$out" > "$out.log" 2>&1
cat "$out.log"

failed=0
for check in "$@"; do
  if ! grep -Eq "^PASS +$check " "$out.log"; then
    echo "stand-in: $check did not pass"
    failed=1
  fi
done
exit $failed
