#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# scan_check.sh  Scan shift simulation of the clock tree netlist
# ----------------------------------------------------------------------------
set -euo pipefail

# Build folder, and a netlist to run in place of the clock tree stage's
netlist=${2:+$(realpath "$2")}
out=${1:+$(realpath -m "$1")}
cd "$(dirname "$0")/.."
out=${out:-$PWD/build/check_scan}
mkdir -p "$out"
database=${SCAN_DB:-build/flow/results/4_cts.odb}
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
threads=4

# Netlist of the clock tree stage
if [ -z "$netlist" ]; then
  [ -f "$database" ] || { echo "FAIL no database $database"; echo "0 passed, 1 failed"; exit 1; }
  netlist=$out/4_cts.v
  SCAN_DB=$(realpath "$database") SCAN_NETLIST=$netlist \
    ${LAYPNR:-/usr/local/bin/laypnr} -threads $threads -exit tests/scan/write_netlist.tcl > "$out/write_netlist.log" 2>&1 \
    || { cat "$out/write_netlist.log"; echo "0 passed, 1 failed"; exit 1; }
fi

# Cell models from the slow-corner Liberty, without delays
libs=()
for lib in "$lib_dir"/asap7sc7p5t_*_{LVT,SLVT,RVT}_SS_nldm_2*.lib*; do
  libs+=(--lib "$lib")
done
gatesyn models "${libs[@]}" -o "$out/cells.v" > "$out/models.log" 2>&1 \
  || { cat "$out/models.log"; echo "0 passed, 1 failed"; exit 1; }

# Cells without a model: the clock gate has its own, physical cells get an
# empty one, anything else stops the check
python3 - "$netlist" "$out/cells.v" "$out/physical.v" "$out/scan_flops.txt" <<'PYTHON'
import re
import sys

netlist, models, physical, count = sys.argv[1:]
modelled = set(re.findall(r'^module\s+(\w+)', open(models).read(), re.M))
modelled |= {"ICGx1_ASAP7_75t_L", "fakeram7_64x256", "fakeram7_256x256", "fakeram_256x128"}
used = {}
for cell, ports in re.findall(r'^\s*(\w+)\s+\S+\s*\((\s*\)|\s*\.)', open(netlist).read(), re.M):
    used.setdefault(cell, []).append(ports.strip() == ")")
missing = sorted(cell for cell in used if cell not in modelled and cell != "module")
empty = [cell for cell in missing if all(used[cell])]
other = [cell for cell in missing if cell not in empty]
if other:
    sys.exit("no model for " + " ".join(other))
with open(physical, "w") as out:
    for cell in empty:
        out.write(f"module {cell}();\nendmodule\n")
flops = sum(len(instances) for cell, instances in used.items() if cell.startswith("SDFH"))
open(count, "w").write(f"{flops}\n")
PYTHON

# Netlist, cell models, clock gate and macro models, then the bench
list=$out/files.f
{
  echo "--timescale 1ns/1ps"
  echo "--threads $threads"
  echo "--build-threads $threads"
  echo "-nospecify"
  echo "$out/cells.v"
  echo "$out/physical.v"
  echo tests/sim/ICGx1_ASAP7_75t_L.sv
  ls tb/models/*.sv
  echo "$netlist"
  echo tests/scan/scan_shift_tb.sv
} > "$list"

# The macro models report unknown controls while the pattern passes the
# flops that drive them; those reports do not end the run, any other does
log=$out/scan.log
status=0
poppy sim -f "$list" --top scan_shift_tb --cache "$out/cache" --seed 1 --error-exit 0 \
  +scan_flops=$(cat "$out/scan_flops.txt") > "$log" 2>&1 || status=$?
macro_reports=$(grep -c '^ERROR: tb/models/' "$log" || true)
other_reports=$(grep '^ERROR' "$log" | grep -vc '^ERROR: tb/models/' || true)
echo "Macro model reports while shifting: $macro_reports"
if [ "$other_reports" -ne 0 ]; then
  grep '^ERROR' "$log" | grep -v '^ERROR: tb/models/' | head -n 5
fi
grep -E '^(PASS|FAIL) |^[0-9]+ passed, [0-9]+ failed$' "$log" || true

if [ "$status" -ne 0 ] || [ "$other_reports" -ne 0 ] || ! grep -qE '^[0-9]+ passed, 0 failed$' "$log"; then
  grep -qE '^[0-9]+ passed, [0-9]+ failed$' "$log" || { tail -n 20 "$log"; echo "0 passed, 1 failed"; }
  echo "Scan check failed (see $log)"
  exit 1
fi
