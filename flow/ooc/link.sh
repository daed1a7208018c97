#!/usr/bin/env bash
# ============================================================================
# link.sh : out-of-context timing of the link receiver on both grades
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${OOC_BUILD:-build/link/ooc}
seeds=${SEEDS:-"1 2"}
mkdir -p "$out"

if [ "${SKIP_SYNTH:-0}" != 1 ]; then
    yosys -q -l "$out/yosys.log" \
        -p "script flow/ooc/link.ys; tee -q -o $out/units.txt stat; flatten; opt_clean; tee -q -o $out/stat.txt stat; write_json $out/link_receiver.json" \
        || exit 1
fi

# two seeds side by side for each grade
status=0
for grade in 8 7; do
    for seed in $seeds; do
        nextpnr-ecp5 --85k --package CABGA554 --speed "$grade" --out-of-context \
            --placer static --freq 133 --seed "$seed" --threads 1 \
            --json "$out/link_receiver.json" --report "$out/report-g$grade-s$seed.json" \
            --log "$out/nextpnr-g$grade-s$seed.log" --quiet &
    done
    wait
done

for grade in 8 7; do
    for seed in $seeds; do
        log="$out/nextpnr-g$grade-s$seed.log"
        line=$(grep 'Max frequency' "$log" | tail -1 | sed 's/^Info: //')
        echo "grade $grade seed $seed: ${line:-no Fmax line}"
        case $line in *PASS*) ;; *) status=1 ;; esac
    done
done
exit $status
