#!/bin/sh
# Four-state reset check of eq_top in Poppy: exits non-zero on any unknown value
set -e
cd "$(dirname "$0")/.."
out=${1:-build/reset_sim}
mkdir -p "$out"
files=$(python3 -c "import json; print(' '.join(json.load(open('designs/eq_top.json'))['files']))")
poppy sim $files tb/models/ICGx2_ASAP7_75t_L.sv tb/models/fakeram_256x64.sv tb/reset_state_tb.sv \
  --top reset_state_tb --timescale 1ns/1ps --cache "$out/cache" > "$out/reset_sim.log" 2>&1 || status=$?
tail -40 "$out/reset_sim.log"
grep -q "RESET STATE PASS" "$out/reset_sim.log" && [ -z "$status" ]
