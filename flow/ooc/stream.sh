#!/usr/bin/env bash
# ============================================================================
# stream.sh : out-of-context timing of the assembler on both grades
# ============================================================================
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

# NETLIST places an existing netlist instead of synthesizing one
out=${OUT:-build/stream-rtl/ooc}
mkdir -p "$out"
if [ -z "${NETLIST:-}" ]; then
  yosys -q -l "$out/yosys.log" \
    -p "script flow/ooc/stream.ys; tee -q -o $out/stat.txt stat; write_json $out/stream_top.json" || exit 1
else
  cp "$NETLIST" "$out/stream_top.json" || exit 1
fi

# ----------------------------------------------------------------------------
# place and route, both grades side by side
# ----------------------------------------------------------------------------
# nextpnr exits with an error when a clock misses 166 MHz, so each run is
# judged from its log and report afterwards.
frequency=166
seed=${SEED:-1}
for grade in 8 7; do
  rm -f "$out/stream.g$grade.log" "$out/stream.g$grade.report.json"
  nextpnr-ecp5 --85k --package CABGA554 --speed "$grade" --out-of-context \
    --placer static --seed "$seed" --freq "$frequency" --threads 1 \
    --json "$out/stream_top.json" \
    --report "$out/stream.g$grade.report.json" --detailed-timing-report \
    --log "$out/stream.g$grade.log" --quiet &
done
wait

python3 tools/stream_ooc.py "$out" "$frequency"
