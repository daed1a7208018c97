#!/bin/sh
# ============================================================================
# host.sh : host unit out of context, and the ring check
# ============================================================================

set -e
cd "$(dirname "$0")/../.."
OUT=${OOC_BUILD:-build/ooc-host}
SEEDS=${SEEDS:-"1 2"}
mkdir -p $OUT

# host unit alone at 33 MHz, grades 8 and 7, two seeds side by side
yosys -q -l $OUT/host_yosys.log -p "script flow/ooc/host.ys; tee -q -o $OUT/host_stat.txt stat; write_json $OUT/host.json"
for GRADE in 8 7; do
    PIDS=""
    for SEED in $SEEDS; do
        nextpnr-ecp5 --85k --package CABGA554 --speed $GRADE --json $OUT/host.json \
            --out-of-context --placer static --freq 33 --seed $SEED --threads 1 \
            --report $OUT/host_g${GRADE}_s$SEED.json > $OUT/host_g${GRADE}_s$SEED.log 2>&1 &
        PIDS="$PIDS $!"
    done
    for PID in $PIDS; do
        wait $PID
    done
done
for GRADE in 8 7; do
    for SEED in $SEEDS; do
        echo "grade $GRADE seed $SEED: $(grep "Max frequency for clock *'clock'" $OUT/host_g${GRADE}_s$SEED.log | tail -1 | sed 's/^Info: //')"
    done
done

[ "${SKIP_RING:-0}" = 1 ] && exit 0

# I/O ring, PLL and host unit on every pin of the LPF (io_check.ys writes its
# netlist into build/ooc-host)
RING=build/ooc-host
mkdir -p $RING
yosys -q -l $RING/io_check_yosys.log flow/ooc/io_check.ys
python3 tools/check_pins.py constraints/pins.lpf --netlist $RING/io_check.json --top pcrd_top_io_check
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $RING/io_check.json \
    --lpf constraints/pins.lpf --pack-only > $RING/io_check_pack.log 2>&1
for GRADE in 8 7; do
    nextpnr-ecp5 --85k --package CABGA554 --speed $GRADE --json $RING/io_check.json \
        --lpf constraints/pins.lpf --seed 1 --report $RING/io_check_g$GRADE.json \
        --detailed-timing-report > $RING/io_check_pnr_g$GRADE.log 2>&1
done
