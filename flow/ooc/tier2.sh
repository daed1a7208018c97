#!/usr/bin/env bash
# ============================================================================
# tier2.sh : out-of-context timing of the Tier-2 builder on both grades
# ============================================================================
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

out=${OOC_BUILD:-build/tier2-rtl/ooc}
mkdir -p "$out"
if [ -z "${SKIP_SYNTH:-}" ]; then
  yosys -q -l "$out/yosys.log" -s flow/ooc/tier2.ys \
    -p "tee -o $out/stat.txt stat; write_json $out/tier2_builder.json" || exit 1
fi

# ----------------------------------------------------------------------------
# place and route, both grades side by side
# ----------------------------------------------------------------------------
# nextpnr exits with an error when the clock misses 133 MHz, so each run is
# judged from its log and report afterwards.
frequency=133
seed=${SEED:-1}
for grade in 8 7; do
  rm -f "$out/tier2.g$grade.s$seed.log" "$out/tier2.g$grade.s$seed.report.json"
  nextpnr-ecp5 --85k --package CABGA554 --speed "$grade" --out-of-context \
    --placer static --seed "$seed" --freq "$frequency" --threads 1 \
    --json "$out/tier2_builder.json" \
    --report "$out/tier2.g$grade.s$seed.report.json" --detailed-timing-report \
    --log "$out/tier2.g$grade.s$seed.log" --quiet &
done
wait

status=0
for grade in 8 7; do
  log="$out/tier2.g$grade.s$seed.log"
  line=$(grep -E "Max frequency for clock" "$log" | tail -1)
  if [ -z "$line" ]; then
    echo "tier2.sh: no timing result in $log"
    status=1
    continue
  fi
  echo "grade $grade seed $seed: $line"
  grep -E "TRELLIS_COMB:|TRELLIS_FF:|TRELLIS_RAMW:|DP16KD:|MULT18X18D:" "$log"
  case "$line" in
    *PASS*) ;;
    *) status=1 ;;
  esac
done
exit $status
