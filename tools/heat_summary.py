#!/usr/bin/env python3
# ============================================================================
# heat_summary.py : router2 congestion heat map by unit
# ============================================================================
import argparse
import collections
import csv
import glob
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from unit_resources import UNITS                                    # noqa: E402

BEL = re.compile(r"X(\d+)/Y(\d+)/")


def main():
    parser = argparse.ArgumentParser(description="router2 heat map by unit")
    parser.add_argument("prefix", help="the --router2-heatmap prefix of the run")
    parser.add_argument("netlist", help="placed netlist the run routed")
    args = parser.parse_args()

    # last iteration written
    maps = glob.glob(f"{args.prefix}_congestion_by_coordinate_*.csv")
    if not maps:
        raise SystemExit(f"heat_summary: no heat map under {args.prefix}")
    last = max(maps, key=lambda path: int(path.rsplit("_", 1)[1][:-4]))
    with open(last) as handle:
        rows = [[int(v) for v in row if v != ""] for row in csv.reader(handle)]
    heat = {(x, y): value for x, row in enumerate(rows) for y, value in enumerate(row)}

    # unit of each tile, by most logic cells
    netlist = json.loads(Path(args.netlist).read_text())
    module = next(m for m in netlist["modules"].values() if m.get("attributes", {}).get("top"))
    units = [(re.compile(pattern), unit) for pattern, unit in UNITS]
    tiles = collections.defaultdict(collections.Counter)
    for name, cell in module["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel or cell["type"] not in ("TRELLIS_COMB", "TRELLIS_FF"):
            continue
        x, y = map(int, BEL.match(bel).groups())
        for pattern, unit in units:
            if pattern.search(name.lstrip("\\")):
                tiles[(x, y)][unit] += 1
                break

    total = sum(heat.values())
    share = collections.Counter()
    count = collections.Counter()
    for tile, cells in tiles.items():
        unit = cells.most_common(1)[0][0]
        share[unit] += heat.get(tile, 0)
        count[unit] += 1
    print(f"heat_summary: {last}, {total} in all")
    print(f"{'Unit':40s} {'Tiles':>6s} {'Heat':>7s} {'Share':>6s} {'A tile':>7s}")
    for unit, value in share.most_common():
        print(f"{unit:40s} {count[unit]:6d} {value:7d} {100 * value / total:5.1f}% {value / count[unit]:7.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
