#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# scan_check.sh  Scan shift simulation of a level's netlists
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
threads=${SCAN_THREADS:-4}

# Level: the released flat block by default. A level with a hardened block
# (SCAN_BLOCK_DB) simulates the block's netlist in each of its instances.
level=${SCAN_LEVEL:-chameleon_dcmp}
design=design.json
[ "$level" = chameleon_dcmp ] || design=designs/$level.json
[ -f "$design" ] || { echo "FAIL no design description $design"; echo "0 passed, 1 failed"; exit 1; }
defines=$(python3 -c "import json, sys; print(' '.join(f'-D{name}={value}' for name, value in (json.load(open(sys.argv[1])).get('defines') or {}).items()))" "$design")
block_database=${SCAN_BLOCK_DB:-}

# Netlist of a database
write_netlist() {
  [ -f "$1" ] || { echo "FAIL no database $1"; echo "0 passed, 1 failed"; exit 1; }
  SCAN_DB=$(realpath "$1") SCAN_NETLIST=$2 \
    ${LAYPNR:-/usr/local/bin/laypnr} -threads "$threads" -exit tests/scan/write_netlist.tcl > "$3" 2>&1 \
    || { cat "$3"; echo "0 passed, 1 failed"; exit 1; }
}

# Netlist of the clock tree stage, or of the database given
if [ -z "$netlist" ]; then
  netlist=$out/$(basename "${database%.odb}").v
  write_netlist "$database" "$netlist" "$out/write_netlist.log"
fi
block_netlist=
if [ -n "$block_database" ]; then
  block_netlist=$out/block_$(basename "${block_database%.odb}").v
  write_netlist "$block_database" "$block_netlist" "$out/write_block_netlist.log"
fi

# Cell models from the slow-corner Liberty, without delays
libs=()
for lib in "$lib_dir"/asap7sc7p5t_*_{LVT,SLVT,RVT}_SS_nldm_2*.lib*; do
  libs+=(--lib "$lib")
done
gatesyn models "${libs[@]}" -o "$out/cells.v" > "$out/models.log" 2>&1 \
  || { cat "$out/models.log"; echo "0 passed, 1 failed"; exit 1; }

# Cells without a model: the clock gate has its own, physical cells get an
# empty one, anything else stops the check. The scan flops count once for
# the level and once for each instance of its hardened block.
python3 - "$out/cells.v" "$out/physical.v" "$out/scan_flops.txt" "$netlist" $block_netlist <<'PYTHON'
import re
import sys

models, physical, count, netlist = sys.argv[1:5]
block_netlists = sys.argv[5:]
modelled = set(re.findall(r'^module\s+(\w+)', open(models).read(), re.M))
modelled |= {"ICGx1_ASAP7_75t_L", "fakeram7_64x256", "fakeram7_256x256", "fakeram_256x128"}

def cells_of(path):
    used = {}
    text = open(path).read()
    for cell, ports in re.findall(r'^\s*(\w+)\s+\S+\s*\((\s*\)|\s*\.)', text, re.M):
        used.setdefault(cell, []).append(ports.strip() == ")")
    used.pop("module", None)
    return used, set(re.findall(r'^module\s+(\w+)', text, re.M))

used, defined = cells_of(netlist)
flops = sum(len(instances) for cell, instances in used.items() if cell.startswith("SDFH"))
for path in block_netlists:
    block_used, block_defined = cells_of(path)
    if len(block_defined) != 1:
        sys.exit(f"{path} defines {len(block_defined)} modules, not one")
    name = block_defined.pop()
    if name not in used:
        sys.exit(f"{name} of {path} is not instantiated in {netlist}")
    block_flops = sum(len(instances) for cell, instances in block_used.items() if cell.startswith("SDFH"))
    flops += len(used[name]) * block_flops
    print(f"Block {name}: {len(used[name])} instances of {block_flops} scan flops")
    defined.add(name)
    for cell, instances in block_used.items():
        used.setdefault(cell, []).extend(instances)
missing = sorted(cell for cell in used if cell not in modelled and cell not in defined)
empty = [cell for cell in missing if all(used[cell])]
other = [cell for cell in missing if cell not in empty]
if other:
    sys.exit("no model for " + " ".join(other))
with open(physical, "w") as out:
    for cell in empty:
        out.write(f"module {cell}();\nendmodule\n")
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
  [ -z "$block_netlist" ] || echo "$block_netlist"
  echo "$netlist"
  echo tests/scan/scan_shift_tb.sv
} > "$list"

# The macro models report unknown controls while the pattern passes the
# flops that drive them; those reports do not end the run, any other does
log=$out/scan.log
status=0
# shellcheck disable=SC2086
poppy sim -f "$list" $defines --top scan_shift_tb --cache "$out/cache" --seed 1 --error-exit 0 \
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
