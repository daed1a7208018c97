#!/usr/bin/env python3
# ============================================================================
# floorplan.py : block RAM, multiplier and pad register sites
# ============================================================================
import argparse
import collections
import json
import re
import sys
from pathlib import Path

IODB = Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")

# LFE5U-85F multiplier and block RAM sites, as nextpnr-ecp5 names its bels
MULT_ROWS = (10, 34, 58)
MULT_SITES = [(x, z) for base in (4, 13, 22, 31, 40, 49, 58, 69, 78, 87, 96, 105, 114)
              for x, z in ((base, 0), (base + 1, 1), (base + 4, 4), (base + 5, 5))]
EBR_ROWS = (22, 46, 70, 82)
EBR_SITES = [(x, z) for base in (4, 13, 22, 31, 40, 49, 58, 69, 78, 87, 96, 105, 114)
             for x, z in ((base, 0), (base + 2, 1), (base + 4, 2), (base + 6, 3))]
MIDDLE = 66
HALF_CENTRE = {"left": 33, "right": 99}

# Each allocation channel takes one quadrant: the half of a multiplier row for
# its hull builder and the halves of two block RAM rows for its pool. Its
# blocks take the sites nearest the middle column of its half of the device.
QUADRANTS = {
    0: ("left", 34, (22, 46)),
    1: ("left", 58, (70, 82)),
    2: ("right", 34, (22, 46)),
    3: ("right", 58, (70, 82)),
}
CHANNEL = re.compile(r"channels\[(\d+)\]\.")


def top_module(netlist):
    for module in netlist["modules"].values():
        if module.get("attributes", {}).get("top"):
            return module
    raise SystemExit("floorplan: no top module in the netlist")


def half_sites(sites, rows, side, name):
    """Sites of the rows on one side, the ones nearest the centre of the half first."""
    chosen = []
    for row in rows:
        for x, z in sites:
            if (x < MIDDLE) == (side == "left"):
                chosen.append((abs(x - HALF_CENTRE[side]), row, abs(x - MIDDLE), x, f"X{x}/Y{row}/{name}{z}"))
    return sorted(chosen)


def plan(module):
    cells = collections.defaultdict(list)
    for name, cell in module["cells"].items():
        match = CHANNEL.match(name.lstrip("\\"))
        if match and cell["type"] in ("MULT18X18D", "DP16KD"):
            cells[(int(match.group(1)), cell["type"])].append(name)

    placed = {}
    for channel, (side, mult_row, ebr_rows) in sorted(QUADRANTS.items()):
        for kind, sites in (("MULT18X18D", half_sites(MULT_SITES, (mult_row,), side, "MULT18_")),
                            ("DP16KD", half_sites(EBR_SITES, ebr_rows, side, "EBR"))):
            names = sorted(cells.pop((channel, kind), []))
            if len(names) > len(sites):
                raise SystemExit(f"floorplan: channel {channel} has {len(names)} {kind}, "
                                 f"its quadrant {len(sites)}")
            # filled row by row from the middle column out, so a pool lane stays together
            used = sorted(sites[:len(names)], key=lambda site: (site[1], site[2]))
            for name, site in zip(names, used):
                placed[name] = site[-1]
    if cells:
        raise SystemExit(f"floorplan: no quadrant for {sorted(cells)}")
    return placed


# A pad whose output and output enable both come straight from flip-flops has
# its registers in the fabric, because the I/O cell's clock is taken. nextpnr
# times no path to a pin, so they are fixed in the first logic row beside the
# pad, output in FF0 and enable in FF1 of the slice of the pad's letter.
PAD_ROW = {"top": 2}


def pad_sites(lpf, iodb):
    sites = {}
    for match in re.finditer(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"(\w+)"', lpf):
        sites[match.group(1)] = iodb["packages"]["CABGA554"].get(match.group(2))
    return sites


def port_bits(module):
    names = {}
    for port, info in module.get("ports", {}).items():
        for k, bit in enumerate(info["bits"]):
            names[bit] = f"{port}[{k}]" if len(info["bits"]) > 1 else port
    return names


def pad_registers(module, sites):
    drivers, loads = {}, collections.Counter()
    for name, cell in module["cells"].items():
        for pin, bits in cell["connections"].items():
            for bit in bits:
                if cell.get("port_directions", {}).get(pin) == "output":
                    drivers[bit] = name
                else:
                    loads[bit] += 1
    names = port_bits(module)
    placed = {}
    for name, cell in sorted(module["cells"].items()):
        if cell["type"] != "TRELLIS_IO":
            continue
        registers = []
        for pin in ("I", "T"):
            bits = cell["connections"].get(pin, [])
            source = drivers.get(bits[0]) if bits else None
            if source is None or module["cells"][source]["type"] != "TRELLIS_FF" or loads[bits[0]] != 1:
                break
            registers.append(source)
        if len(registers) != 2:
            continue
        pad = names.get(cell["connections"]["B"][0])
        site = sites.get(pad)
        if site is None:
            raise SystemExit(f"floorplan: pad {name} ({pad}) has no site in the LPF")
        side = "top" if site["row"] == 0 else None
        if side not in PAD_ROW:
            raise SystemExit(f"floorplan: registers of pad {pad} on row {site['row']}, col {site['col']} "
                             "are beside no known logic row")
        for register, slot in zip(registers, (0, 1)):
            placed[register] = f"X{site['col']}/Y{PAD_ROW[side]}/SLICE{site['pio']}.FF{slot}"
    return placed


def main():
    parser = argparse.ArgumentParser(description="fix the block sites of each channel and the pad registers")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--lpf", help="LPF whose sites place the registers of fabric-registered pads")
    parser.add_argument("--iodb", default=str(IODB), help="Trellis iodb.json of the device")
    args = parser.parse_args()
    with open(args.netlist) as handle:
        netlist = json.load(handle)
    module = top_module(netlist)
    placed = plan(module)
    registers = {}
    if args.lpf:
        if not Path(args.iodb).exists():
            raise SystemExit(f"floorplan: {args.iodb} missing")
        sites = pad_sites(Path(args.lpf).read_text(), json.loads(Path(args.iodb).read_text()))
        registers = pad_registers(module, sites)
    print(f"floorplan: {len(registers)} pad registers fixed beside their pads")
    placed.update(registers)
    if len(set(placed.values())) != len(placed):
        raise SystemExit("floorplan: two cells on one site")
    for name, bel in placed.items():
        module["cells"][name].setdefault("attributes", {})["BEL"] = bel
    with open(args.output, "w") as handle:
        json.dump(netlist, handle)
    counts = collections.Counter((CHANNEL.match(name.lstrip("\\")).group(1), module["cells"][name]["type"])
                                 for name in placed if name not in registers)
    for (channel, kind), count in sorted(counts.items()):
        side, mult_row, ebr_rows = QUADRANTS[int(channel)]
        print(f"floorplan: channel {channel} {count} {kind} on the {side}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
