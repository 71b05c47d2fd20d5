#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# netlist_simulation.sh  Bench workload on the decoder tile's netlist, four-state
# ----------------------------------------------------------------------------
set -euo pipefail

# Build folder, and the tile netlists to run, each in every tile instance
out=${1:+$(realpath -m "$1")}
netlists=()
for netlist in "${@:2}"; do
  netlists+=("$(realpath -m "$netlist")")
done
cd "$(dirname "$0")/.."
out=${out:-$PWD/build/check_gatesim_tile}
[ ${#netlists[@]} -gt 0 ] || netlists=("$PWD/build/dcmp_decoder/results/1_synth.v")
design=${GATESIM_DESIGN:-designs/chameleon_dcmp4.json}
plusargs=${GATESIM_PLUSARGS:-+test=workload}
threads=${GATESIM_THREADS:-4}
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
mkdir -p "$out"

fail() {
  echo "FAIL $1"
  echo "0 passed, ${#netlists[@]} failed"
  exit 1
}

[ -f "$design" ] || fail "no design description $design"
defines=$(python3 -c "import json, sys; print(' '.join(f'-D{name}={value}' for name, value in (json.load(open(sys.argv[1])).get('defines') or {}).items()))" "$design")

# Cell models from the slow-corner Liberty, without delays
libs=()
for lib in "$lib_dir"/asap7sc7p5t_*_{LVT,SLVT,RVT}_SS_nldm_2*.lib*; do
  libs+=(--lib "$lib")
done
gatesyn models "${libs[@]}" -o "$out/cells.v" > "$out/models.log" 2>&1 \
  || { cat "$out/models.log"; fail "cell models"; }

passed=0
failed=0
for netlist in "${netlists[@]}"; do
  name=$(basename "${netlist%.v}")
  run=$out/$name
  mkdir -p "$run"
  rm -f "$run/bench.log"
  if [ ! -f "$netlist" ]; then
    echo "FAIL no netlist $netlist"
    failed=$((failed + 1))
    continue
  fi

  # The clock gate and the macros have their own models, and physical cells
  # (no pins) an empty one. Any other cell without a model fails the run.
  if ! python3 - "$out/cells.v" "$run/physical.v" "$netlist" <<'PYTHON'
import re
import sys

models, physical, netlist = sys.argv[1:4]
modelled = set(re.findall(r'^module\s+(\w+)', open(models).read(), re.M))
modelled |= {"ICGx1_ASAP7_75t_L", "fakeram7_64x256", "fakeram7_256x256"}
text = open(netlist).read()
defined = set(re.findall(r'^module\s+(\w+)', text, re.M))
if defined != {"dcmp_decoder"}:
    sys.exit(f"{netlist} defines {' '.join(sorted(defined)) or 'no module'}, not dcmp_decoder alone")
used = {}
for cell, ports in re.findall(r'^\s*(\w+)\s+\S+\s*\((\s*\)|\s*\.)', text, re.M):
    used.setdefault(cell, []).append(ports.strip() == ")")
used.pop("module", None)
missing = sorted(cell for cell in used if cell not in modelled)
empty = [cell for cell in missing if all(used[cell])]
other = [cell for cell in missing if cell not in empty]
if other:
    sys.exit("no model for " + " ".join(other))
with open(physical, "w") as file:
    for cell in empty:
        file.write(f"module {cell}();\nendmodule\n")
print(f"Netlist {netlist}: {sum(len(instances) for instances in used.values())} instances")
PYTHON
  then
    echo "FAIL cells of $netlist"
    failed=$((failed + 1))
    continue
  fi

  # RTL of the top without the tile's own file, then the tile netlist
  list=$run/files.f
  {
    echo "--timescale 1ns/1ps"
    echo "--threads $threads"
    echo "--build-threads $threads"
    echo "-nospecify"
    echo "$out/cells.v"
    echo "$run/physical.v"
    echo tests/sim/ICGx1_ASAP7_75t_L.sv
    python3 -c "import json, sys; print('\n'.join(f for f in json.load(open(sys.argv[1]))['files'] if not f.endswith('/dcmp_decoder.sv')))" "$design"
    ls tb/models/*.sv
    echo "$netlist"
    echo tb/bench_pkg.sv
    echo tb/chameleon_dcmp_tb.sv
  } > "$list"

  # Every register starts unknown. The run passes on the bench's last
  # verdict, with no error line and a clean exit.
  log=$run/bench.log
  status=0
  # shellcheck disable=SC2086
  timeout 1800 poppy sim -f "$list" $defines --top chameleon_dcmp_tb --cache "$run/cache" --seed 1 \
    $plusargs +period_ns=0.9 > "$log" 2>&1 || status=$?
  grep -E '^RUN ' "$log" || true
  verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -n 1 || true)
  if [ "$status" -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -q '^ERROR' "$log"; then
    grep -m 5 '^ERROR' "$log" || tail -n 20 "$log"
    echo "FAIL $plusargs on $name (status $status, see $log)"
    failed=$((failed + 1))
  else
    echo "PASS $plusargs on $name"
    passed=$((passed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
