#!/bin/sh
# Channel testbench at TAPS 8 in Poppy, on a copy of the RTL whose TAPS default is 8
set -e
cd "$(dirname "$0")/.."
out=${1:-build/bench_taps8}

# One run a line, with the testbench's plusargs. Each case must be written for TAPS 8.
runs='
+test=exact +case=taps8_pauses
+test=same_symbol +case=taps8_align
'

# RTL copy, with eq_channel's default changed
rm -rf "$out/rtl"
mkdir -p "$out/rtl"
files=$(python3 -c "import json; print(' '.join(json.load(open('designs/eq_channel.json'))['files']))")
copies=""
for file in $files; do
  cp "$file" "$out/rtl/"
  copies="$copies $out/rtl/$(basename "$file")"
done
sed -i 's/^\(  parameter int TAPS = \)3$/\18/' "$out/rtl/eq_channel.sv"
if ! grep -q '^  parameter int TAPS = 8$' "$out/rtl/eq_channel.sv"; then
  echo "bench_taps8: no TAPS default of 3 found in rtl/eq_channel.sv"
  exit 1
fi

failed=0
count=0
while read -r plusargs; do
  [ -n "$plusargs" ] || continue
  count=$((count + 1))
  name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
  log="$out/$name.log"
  start=$(date +%s)
  status=0
  poppy sim $copies tb/models/ICGx2_ASAP7_75t_L.sv tb/eq_channel_tb.sv --top eq_channel_tb --threads 1 \
    --timescale 1ns/1ps --cache "$out/cache" +taps=8 +period_ns=0.66667 $plusargs > "$log" 2>&1 || status=$?
  seconds=$(( $(date +%s) - start ))
  if [ "$status" -eq 0 ] && [ "$(grep 'BENCH' "$log" | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "pass  $plusargs  ($seconds s)"
  else
    grep -E "^ERROR|BENCH" "$log" | head -20
    echo "FAIL  $plusargs  ($seconds s, exit $status, log $log)"
    failed=$((failed + 1))
  fi
done <<EOF
$runs
EOF

echo "bench_taps8: $count runs, $failed failed"
[ "$count" -gt 0 ] && [ "$failed" -eq 0 ]
