#!/usr/bin/env python3
# ============================================================================
# lsr_globals.py : global line order and the largest LSR nets
# ============================================================================
# nextpnr gives lines 0 to 7 only to buffers that feed a pin it does not count
# as a clock pin (block RAM and multiplier clocks among them), and any other
# buffer takes the lowest free line. It takes the buffers in descending order
# of cell name, so with the names it gives, three clocks that feed only
# flip-flops used up lines 0 to 7 early and three clocks were left to fabric
# routing. The buffers are renamed to set the order.
# The tile LSR muxes reach lines 4 to 8, 14 and 15 only, so the largest LSR
# nets get buffers on lines 14 and 15, named last. nextpnr then has no line 0
# to 7 left for them and skips them, and tools/lsr_globals_route.py routes
# them.
import argparse
import collections
import json
import sys

from ff_legalise import ANY_BEL, load, lsr_bits, top_module

LSR_CAPABLE = (4, 5, 6, 7, 8, 14, 15)
TRUE = "00000000000000000000000000000001"
LOCKED = "00000000000000000000000000000101"
CLOCK_PINS = {("TRELLIS_FF", "CLK"), ("TRELLIS_COMB", "WCK"), ("IOLOGIC", "CLK"), ("SIOLOGIC", "CLK")}

# clock buffer sites of the LFE5U-85F, as nextpnr-ecp5 lists its DCCA bels
SITES = ([f"X67/Y0/TDCC{i}" for i in range(12)] + [f"X3/Y46/LDCC{i}" for i in range(14)]
         + [f"X123/Y46/RDCC{i}" for i in range(14)] + [f"X67/Y95/BDCC{i}" for i in range(16)])


def location(bel):
    match = ANY_BEL.match(bel)
    return int(match.group(1)), int(match.group(2))


def insert(args):
    lines = [int(value) for value in args.lines.split(",") if value.strip()]
    if not lines or len(set(lines)) != len(lines):
        raise SystemExit(f"lsr_globals: bad line list {args.lines!r}")
    for line in lines:
        if line not in LSR_CAPABLE:
            raise SystemExit(f"lsr_globals: global {line} does not reach the LSR muxes")
    netlist = load(args.netlist)
    _, module = top_module(netlist)
    cells = module["cells"]

    # largest LSR nets, their drivers and the free buffer sites
    fanout = collections.Counter()
    drivers = {}
    taken = set()
    highest = 1
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            highest = max([highest] + [b for b in bits if isinstance(b, int)])
            if cell.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    drivers[bit] = name
        if cell["type"] == "TRELLIS_FF" and isinstance(lsr_bits(cell), int):
            fanout[lsr_bits(cell)] += 1
        if cell["type"] == "DCCA":
            taken.add(cell["attributes"].get("NEXTPNR_BEL"))
    sites = [site for site in SITES if site not in taken]
    chosen = [bit for bit, _ in sorted(fanout.items(), key=lambda item: (-item[1], item[0]))[:len(lines)]]
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if bit in chosen and (bit not in names or len(name) < len(names[bit])):
                names[bit] = name

    buffers = []
    for line, bit in zip(lines, chosen):
        driver = drivers.get(bit)
        bel = cells[driver]["attributes"].get("NEXTPNR_BEL") if driver else None
        if not bel:
            raise SystemExit(f"lsr_globals: net {names.get(bit, bit)} has no placed driver")
        x, y = location(bel)
        site = min(sites, key=lambda s: (abs(location(s)[0] - x) + abs(location(s)[1] - y), s))
        sites.remove(site)
        highest += 1
        output = highest
        for cell in cells.values():
            if cell["type"] == "TRELLIS_FF" and lsr_bits(cell) == bit:
                cell["connections"]["LSR"] = [output]
        buffer = f"lsr_global_{line}"
        buffers.append(buffer)
        cells[buffer] = {
            "type": "DCCA", "hide_name": 0, "parameters": {},
            "attributes": {"NEXTPNR_BEL": site, "BEL_STRENGTH": LOCKED},
            "port_directions": {"CLKI": "input", "CE": "input", "CLKO": "output"},
            "connections": {"CLKI": [bit], "CLKO": [output]}}
        # nextpnr's routers leave nets with this attribute to the global router
        module["netnames"][f"{buffer}_net"] = {"hide_name": 0, "bits": [output],
                                               "attributes": {"ECP5_IS_GLOBAL": TRUE}}
        print(f"lsr_globals: {names.get(bit, bit)} ({fanout[bit]} flip-flops) to global {line} through {site}")

    order(module, buffers)
    with open(args.output, "w") as handle:
        json.dump(netlist, handle)


def order(module, lsr_buffers):
    """Rename the buffers: clocks on non-clock pins, other clocks, LSR nets."""
    cells = module["cells"]
    users = collections.defaultdict(list)
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "input":
                for bit in bits:
                    users[bit].append((cell["type"], port))
    clocks = []
    for name, cell in cells.items():
        if cell["type"] == "DCCA" and name not in lsr_buffers:
            pins = users[cell["connections"]["CLKO"][0]]
            feeds_fabric = any(pin not in CLOCK_PINS for pin in pins)
            clocks.append((not feeds_fabric, -len(pins), name))
    fabric = sum(1 for entry in clocks if not entry[0])
    if fabric > 8:
        raise SystemExit(f"lsr_globals: {fabric} clocks feed non-clock pins, 8 lines take them")
    ranked = [name for _, _, name in sorted(clocks)] + list(lsr_buffers)
    if len(ranked) > 16:
        raise SystemExit(f"lsr_globals: {len(ranked)} buffers for 16 lines")
    for position, name in enumerate(ranked):
        renamed = f"$global${99 - position:02d}${name}"
        cells[renamed] = cells.pop(name)
        print(f"lsr_globals: {renamed}")


def main():
    parser = argparse.ArgumentParser(description="clock buffers for the largest LSR nets")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--lines", default="14,15", help="global lines, one net each")
    insert(parser.parse_args())
    return 0


if __name__ == "__main__":
    sys.exit(main())
