#!/bin/bash
# ============================================================================
# mem.sh : out-of-context synthesis and timing of the mem unit
# ============================================================================

set -e
cd "$(dirname "$0")/../.."
out=${OUT:-build/memory/ooc}
seeds=${SEEDS:-"1 2 3"}
mkdir -p $out

yosys -q -l $out/mem_synth.log -p "script flow/ooc/mem.ys; tee -q -o $out/mem_utilisation.txt stat; write_json $out/mem.json"

# The report of a failing run is the result, so timing may fail here. Two
# runs go side by side, each on one core.
for seed in $seeds; do
    for speed in 8 7; do
        while [ "$(jobs -r | wc -l)" -ge 2 ]; do
            sleep 2
        done
        nextpnr-ecp5 --85k --package CABGA554 --speed $speed --out-of-context --placer static \
            --json $out/mem.json --pre-pack flow/ooc/mem_clocks.py \
            --seed $seed --threads 1 --timing-allow-fail \
            --report $out/mem_speed${speed}_seed$seed.json --detailed-timing-report \
            --log $out/mem_speed${speed}_seed$seed.log > /dev/null 2>&1 &
    done
done
wait

for seed in $seeds; do
    for speed in 8 7; do
        echo "speed $speed seed $seed"
        grep "Max frequency" $out/mem_speed${speed}_seed$seed.log | tail -5
    done
done
