#!/usr/bin/env bash
# ============================================================================
# search_units.sh : LUT equivalents of the search unit's modules
# ============================================================================
#
# Usage: flow/ooc/search_units.sh [folder]

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$(mkdir -p "${1:-$root/build/search-units}" && cd "${1:-$root/build/search-units}" && pwd)
sources="rtl/top/ecp5_blackboxes.sv rtl/hull/compare_unit.sv rtl/search/pool_lane.sv rtl/search/threshold_scan.sv rtl/search/block_walk.sv rtl/search/slope_search.sv"

# The whole-design script of flow/synth.ys runs on one slope_search with its
# hierarchy kept, up to the statistics that tools/unit_resources.py reads.
echo "read_slang --keep-hierarchy -D SYNTHESIS --top slope_search $sources" > "$out/read.ys"
{
  echo "script $out/read.ys"
  sed -e "s#@OUT@#$out#g" -e "s/pcrd_top/slope_search/g" "$root/flow/synth.ys" | sed '/^design -save gates/,$d'
} > "$out/run.ys"
(cd "$root" && python3 tools/synth_run.py "$out/run.ys" "$out/yosys.log")

# LUT4 + 2 CCU2C + 2 TRELLIS_DPR16X4 a module, as tools/unit_resources.py counts
python3 - "$out/units.txt" <<'PYTHON'
import re
import sys

total = 0
print(f"{'module':58} {'LUT4':>6} {'CCU2C':>6} {'DPR16':>6} {'LUT-eq':>7} {'FF':>6}")
for block in re.split(r"^=== ", open(sys.argv[1]).read(), flags=re.M)[1:]:
    header, _, body = block.partition("\n")
    name = header.strip().rstrip("=").strip()
    if name == "design hierarchy":
        continue
    counts = {}
    for line in body.splitlines():
        match = re.fullmatch(r"\s+(\d+)\s+(\$?[A-Za-z_][\w$]*)", line)
        if match:
            counts[match.group(2)] = int(match.group(1))
    lut, carry, ram = counts.get("LUT4", 0), counts.get("CCU2C", 0), counts.get("TRELLIS_DPR16X4", 0)
    flops = sum(value for key, value in counts.items() if key.startswith("TRELLIS_FF"))
    equivalent = lut + 2 * carry + 2 * ram
    total += equivalent
    if equivalent or flops:
        print(f"{name:58} {lut:6} {carry:6} {ram:6} {equivalent:7} {flops:6}")
print(f"{'slope_search with its hierarchy':58} {'':6} {'':6} {'':6} {total:7}")
PYTHON
