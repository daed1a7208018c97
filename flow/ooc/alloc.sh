#!/usr/bin/env bash
# ============================================================================
# alloc.sh : out-of-context timing of the allocation units
# ============================================================================
#
# Usage: flow/ooc/alloc.sh [unit ...]   (units: hull_builder slope_search)

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OOC_BUILD:-$root/build/alloc-rtl/ooc}
frequency=133
seeds="1 2"
grades="8 7"
units=${*:-"hull_builder slope_search"}
mkdir -p "$out"

# ----------------------------------------------------------------------------
# synthesis
# ----------------------------------------------------------------------------
for unit in $units; do
  case $unit in
    hull_builder)
      sources="rtl/hull/slope_code.sv rtl/hull/compare_unit.sv rtl/hull/hull_fifo.sv rtl/hull/hull_builder.sv" ;;
    slope_search)
      sources="rtl/top/ecp5_blackboxes.sv rtl/hull/compare_unit.sv rtl/search/pool_lane.sv rtl/search/threshold_scan.sv rtl/search/block_walk.sv rtl/search/slope_search.sv" ;;
    *)
      echo "alloc.sh: unknown unit $unit" >&2
      exit 2 ;;
  esac
  (cd "$root" && yosys -q -l "$out/$unit.yosys.log" \
    -p "read_slang -D SYNTHESIS $sources --top $unit; synth_ecp5 -nowidelut -top $unit -json $out/$unit.json; stat")
done

# ----------------------------------------------------------------------------
# place and route, two seeds side by side
# ----------------------------------------------------------------------------
for unit in $units; do
  for grade in $grades; do
    for seed in $seeds; do
      nextpnr-ecp5 --85k --package CABGA554 --speed "$grade" --out-of-context \
        --placer static --seed "$seed" --freq "$frequency" \
        --json "$out/$unit.json" \
        --report "$out/$unit.g$grade.s$seed.report.json" --detailed-timing-report \
        --log "$out/$unit.g$grade.s$seed.log" --quiet &
    done
    wait
  done
done

python3 "$root/tools/ooc_summary.py" "$out" $units
