#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# second_simulator.sh  The bench's twelve runs in poppy, four-state
# ----------------------------------------------------------------------------
set -euo pipefail

cd "$(dirname "$0")/.."
out=${1:-build/poppy}
mkdir -p "$out"

# File list, RTL first, then the local cell and macro models, then the bench
list=$out/files.f
{
  echo "--timescale 1ns/1ps"
  echo "--threads 2"
  echo "--build-threads 2"
  echo rtl/dcmp_pkg.sv
  ls rtl/*.sv | grep -v dcmp_pkg.sv
  echo tests/sim/ICGx1_ASAP7_75t_L.sv
  ls tb/models/*.sv
  echo tb/bench_pkg.sv
  echo tb/chameleon_dcmp_tb.sv
} > "$list"

# Runs as design.json lists them
failed=0
passed=0
while read -r plusargs; do
  name=$(echo "$plusargs" | tr -d '+' | tr ' =' '_-')
  log=$out/$name.log
  if poppy sim -f "$list" --top chameleon_dcmp_tb --cache "$out/cache" --seed 1 \
       $plusargs +period_ns=0.9 > "$log" 2>&1 \
       && grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
    echo "PASS $plusargs"
    passed=$((passed + 1))
  else
    echo "FAIL $plusargs (see $log)"
    failed=$((failed + 1))
  fi
done < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))")

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
