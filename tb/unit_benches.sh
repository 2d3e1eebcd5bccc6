#!/bin/bash
# usage: bash tb/unit_benches.sh [OUT]
# RTL_FROM=DIR takes each rtl/NAME.v that DIR also holds from DIR instead, to
# check that a bench fails on a planted fault.
set -uo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/unit}
mkdir -p "$out"

rtl() {
  local file
  for file in "$@"; do
    if [ -n "${RTL_FROM:-}" ] && [ -f "$RTL_FROM/$(basename "$file")" ]; then
      echo "$RTL_FROM/$(basename "$file")"
    else
      echo "$file"
    fi
  done
}

build() {
  local top=$1
  shift
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 3 \
    --Mdir "$out/$top" -o "$top" --top-module "$top" "$@" > "$out/$top.build.log" 2>&1 \
    || { echo "$top: build failed, see $out/$top.build.log"; return 1; }
}

failed=0
build coder_lane_tb $(rtl rtl/coder_table.v rtl/coder_bits.v rtl/coder_lane.v rtl/clock_gate.v) \
  tb/models/ICGx1_ASAP7_75t_L.v tb/coder_lane_tb.sv || failed=1
build lift_l25_tb $(rtl rtl/clock_gate.v rtl/sram_256x128.v rtl/lift_l25_queue.v rtl/lift_l25_state.v rtl/lift_l25.v) \
  tb/models/ICGx1_ASAP7_75t_L.v tb/models/fakeram_256x128.v tb/lift_l25_tb.sv || failed=1
build harbinger_enc_handover_tb $(rtl $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')) \
  tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v tb/models/fakeram7_256x32.v tb/models/ICGx1_ASAP7_75t_L.v \
  tb/harbinger_enc_handover_tb.sv || failed=1
[ "$failed" -eq 0 ] || exit 1

runs=(
  "coder_lane_tb +seed=1"
  "coder_lane_tb +seed=2 +gap=30 +stall=40"
  "coder_lane_tb +seed=3 +gap=5 +stall=90"
  "lift_l25_tb +seed=1 +frames=2"
  "lift_l25_tb +seed=10 +gap=10 +stall=60"
  "lift_l25_tb +seed=7 +gap=49 +stall=21 +hold=21"
  "lift_l25_tb +seed=17 +gap=59 +stall=11 +hold=21"
  "harbinger_enc_handover_tb +test=handover"
  "harbinger_enc_handover_tb +test=write_reset"
  "harbinger_enc_handover_tb +test=write_reset_slow"
  "harbinger_enc_handover_tb +test=ring_reset_pass"
  "harbinger_enc_handover_tb +test=ring_reset_sweep"
  "harbinger_enc_handover_tb +test=ring_reset_busy"
  "harbinger_enc_handover_tb +test=joint_reset"
)

start=$SECONDS
for run in "${runs[@]}"; do
  read -r top args <<< "$run"
  log="$out/$top.${args// /_}.log"
  timeout 60 "$out/$top/$top" $args > "$log" 2>&1
  last=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' "$log"; then
    echo "pass  $run"
  else
    echo "FAIL  $run: ${last:-no verdict, see $log}"
    failed=$((failed + 1))
  fi
done
echo "${#runs[@]} runs in $((SECONDS - start)) s, $failed failed"
[ "$failed" -eq 0 ]
