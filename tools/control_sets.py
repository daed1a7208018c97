#!/usr/bin/env python3
# ============================================================================
# control_sets.py : flip-flop control sets of a netlist
# ============================================================================
import argparse
import collections
import json
import math
import sys

TILES_85F = 10455          # PLC tiles of the LFE5U-85F (83,640 flip-flops / 8)


def net_key(bits):
    if not bits:
        return "none"
    bit = bits[0]
    return f"const{bit}" if isinstance(bit, str) else f"n{bit}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", type=int, default=25, help="largest groups to list")
    parser.add_argument("--module", default=None, help="module name (default: the top)")
    args = parser.parse_args()

    data = json.load(open(args.netlist))
    modules = data.get("modules", {})
    if not modules:
        sys.exit("control_sets: no module in the netlist")
    name = args.module
    if name is None:
        tops = [m for m, v in modules.items() if v.get("attributes", {}).get("top")]
        name = tops[0] if tops else next(iter(modules))
    mod = modules[name]
    names = {}
    for net, info in mod.get("netnames", {}).items():
        for bit in info["bits"]:
            if isinstance(bit, int) and (bit not in names or len(net) < len(names[bit])):
                names[bit] = net

    tile_sets = collections.Counter()
    slice_sets = collections.Counter()
    for cell in mod["cells"].values():
        if cell["type"] != "TRELLIS_FF":
            continue
        conn = cell["connections"]
        par = cell.get("parameters", {})
        clk = net_key(conn.get("CLK"))
        lsr = net_key(conn.get("LSR"))
        ce = net_key(conn.get("CE"))
        mode = (par.get("SRMODE", "LSR_OVER_CE"), par.get("CLKMUX", "CLK"),
                par.get("LSRMUX", "LSR"), par.get("GSR", "DISABLED"))
        tile_sets[(clk, lsr, mode)] += 1
        slice_sets[(clk, lsr, mode, ce, par.get("CEMUX", "CE"))] += 1

    total = sum(tile_sets.values())
    if total == 0:
        sys.exit("control_sets: no TRELLIS_FF in the netlist")
    tiles = sum(math.ceil(n / 8) for n in tile_sets.values())
    slices_by_tileset = collections.Counter()
    for key, n in slice_sets.items():
        slices_by_tileset[key[:3]] += math.ceil(n / 2)
    tiles_ce = sum(math.ceil(s / 4) for s in slices_by_tileset.values())

    def label(bit_key):
        if bit_key.startswith("n"):
            return names.get(int(bit_key[1:]), bit_key)
        return bit_key

    print(f"netlist {args.netlist}, module {name}")
    print(f"flip-flops: {total}")
    print(f"tile control sets (clock, LSR, mode): {len(tile_sets)}")
    print(f"slice control sets (with clock enable): {len(slice_sets)}")
    print(f"least tiles, clock and LSR only: {tiles} of {TILES_85F} ({100 * tiles / TILES_85F:.1f}%)")
    print(f"least tiles, with clock enables: {tiles_ce} of {TILES_85F} ({100 * tiles_ce / TILES_85F:.1f}%)")
    sizes = collections.Counter()
    for n in tile_sets.values():
        sizes[min(n, 9)] += 1
    print("tile sets by size: " + ", ".join(
        f"{'>8' if k == 9 else k}: {v}" for k, v in sorted(sizes.items())))
    small = sum(n for n in tile_sets.values() if n < 8)
    print(f"flip-flops in tile sets of fewer than 8: {small}")
    print(f"largest tile sets (flip-flops, clock, LSR):")
    for (clk, lsr, mode), n in tile_sets.most_common(args.top):
        print(f"  {n:6d}  {label(clk)}  {label(lsr)}  {mode[0]}")


if __name__ == "__main__":
    main()
