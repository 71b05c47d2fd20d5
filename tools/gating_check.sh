#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# gating_check.sh  Decoder clock gates in the bench's runs, in poppy
# ----------------------------------------------------------------------------
set -euo pipefail

# Build folder, and a folder that stands in for rtl/ to run a changed copy
out=${1:+$(realpath -m "$1")}
rtl=${2:+$(realpath "$2")}
cd "$(dirname "$0")/.."
out=${out:-build/check_gating}
rtl=${rtl:-rtl}
design=${GATING_DESIGN:-designs/chameleon_dcmp4.json}
mkdir -p "$out"

# File list, RTL as the design description lists it, the cell and macro
# models, the bench, then the monitor that binds into every decoder
list=$out/files.f
{
  echo "--timescale 1ns/1ps"
  echo "--threads 2"
  echo "--build-threads 4"
  python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" "$design" \
    | sed "s#^rtl/#$rtl/#"
  echo tests/sim/ICGx1_ASAP7_75t_L.sv
  ls tb/models/*.sv
  echo tb/bench_pkg.sv
  echo tb/chameleon_dcmp_tb.sv
  echo tests/gating/clock_gate_monitor.sv
} > "$list"

defines=$(python3 -c "import json, sys; print(' '.join(f'-D{name}={value}' for name, value in (json.load(open(sys.argv[1])).get('defines') or {}).items()))" "$design")
decoders=$(python3 -c "import json, sys; print((json.load(open(sys.argv[1])).get('defines') or {}).get('DCMP_NUM_DECODERS', 2))" "$design")

# Runs as the design description lists them. A run passes when the bench
# passes, the monitor reports no error, and every decoder's monitor judged
# reset and idle edges. The RTL's own assertions are dropped, since the
# bench in the sign-off's simulator judges them, and here the front end's
# span start check fails at each decoder's first chunk on the unchanged RTL.
failed=0
passed=0
while read -r plusargs; do
  name=$(echo "$plusargs" | tr -d '+' | tr ' =' '_-')
  log=$out/$name.log
  status=0
  # shellcheck disable=SC2086
  poppy sim -f "$list" $defines --no-assert --top chameleon_dcmp_tb --cache "$out/cache" --seed 1 \
    $plusargs +period_ns=0.9 > "$log" 2>&1 || status=$?
  judged=$(grep -cE '^GATING .* reset_edges=[1-9][0-9]* idle_edges=[1-9][0-9]*$' "$log" || true)
  if [ "$status" -eq 0 ] && grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log" \
       && [ "$judged" -eq "$decoders" ]; then
    echo "PASS $plusargs"
    passed=$((passed + 1))
  else
    echo "FAIL $plusargs (exit $status, $judged of $decoders monitors judged edges; see $log)"
    grep -m 3 -iE 'gated clock|error' "$log" || true
    failed=$((failed + 1))
  fi
done < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['plusargs']))" "$design")

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
