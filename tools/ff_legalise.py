#!/usr/bin/env python3
# ============================================================================
# ff_legalise.py : flip-flop LSR legalisation between placement and routing
# ============================================================================
import argparse
import collections
import json
import re
import sys
from pathlib import Path

TILEGRID = Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F/tilegrid.json")
FF_BEL = re.compile(r"X(\d+)/Y(\d+)/SLICE([ABCD])\.FF([01])")
ANY_BEL = re.compile(r"X(\d+)/Y(\d+)/(\S+)")
COMB_BEL = re.compile(r"X(\d+)/Y(\d+)/SLICE([ABCD])\.K([01])")
SLICES = "ABCD"


def load(path):
    with open(path) as handle:
        return json.load(handle)


def top_module(netlist):
    modules = netlist.get("modules", {})
    for name, module in modules.items():
        if module.get("attributes", {}).get("top"):
            return name, module
    if len(modules) == 1:
        return next(iter(modules.items()))
    raise SystemExit("ff_legalise: no top module in the netlist")


def lsr_bits(cell):
    bits = cell["connections"].get("LSR", [])
    return bits[0] if bits else None


# ----------------------------------------------------------------------------
# strip: the netlist that is placed, without LSR nets on flip-flops
# ----------------------------------------------------------------------------
def strip(args):
    netlist = load(args.netlist)
    _, module = top_module(netlist)
    stripped = 0
    for cell in module["cells"].values():
        if cell["type"] == "TRELLIS_FF" and isinstance(lsr_bits(cell), int):
            cell["connections"]["LSR"] = []
            stripped += 1
    with open(args.output, "w") as handle:
        json.dump(netlist, handle)
    print(f"ff_legalise: LSR removed from {stripped} flip-flops")


# ----------------------------------------------------------------------------
# legality of flip-flops in a placed netlist
# ----------------------------------------------------------------------------
def ff_keys(cell, lsr):
    """Clock key and LSR key of the tile wires a flip-flop takes, and its slice key.

    A logic tile has two clock wires (CLK0, CLK1) and two LSR wires (LSR0,
    LSR1), with the clock and LSR inversion and the set/reset mode set per
    wire; each slice picks one of each through MUXCLK and MUXLSR and has its
    own clock enable. A flip-flop without an LSR net leaves its slice's MUXLSR
    unconnected and takes no LSR wire."""
    par = cell["parameters"]
    clock = tuple(cell["connections"].get("CLK", []))
    clock_key = (clock, par.get("CLKMUX", "CLK").strip())
    lsr_key = None
    if lsr is not None:
        lsr_key = (lsr, par.get("LSRMUX", "LSR").strip(), par.get("SRMODE", "LSR_OVER_CE").strip())
    enable = tuple(cell["connections"].get("CE", []))
    slice_key = (clock_key, lsr_key, enable, par.get("CEMUX", "CE").strip(), par.get("GSR", "DISABLED").strip())
    return clock_key, lsr_key, slice_key


def tile_wires(keys):
    """Clock and LSR wires that flip-flops of the given keys need in one tile."""
    clocks = {key[0] for key in keys}
    lsrs = {key[1] for key in keys if key[1] is not None}
    return len(clocks), len(lsrs)


class Placement:
    def __init__(self, module):
        self.module = module
        self.tiles = collections.defaultdict(dict)     # (x, y) -> {(slice, index): cell}
        self.fixed = collections.defaultdict(set)      # (x, y) -> wire keys of distributed RAM
        self.m_taken = set()                            # (x, y, slice, index) of M wires that muxes use
        self.where = {}
        for name, cell in module["cells"].items():
            bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
            if not bel:
                continue
            if cell["type"] == "TRELLIS_FF":
                match = FF_BEL.fullmatch(bel)
                if not match:
                    raise SystemExit(f"ff_legalise: unparsed flip-flop BEL {bel!r} of {name}")
                x, y, slice_letter, index = match.groups()
                tile = (int(x), int(y))
                self.tiles[tile][(SLICES.index(slice_letter), int(index))] = name
                self.where[name] = (tile, (SLICES.index(slice_letter), int(index)))
            elif cell["type"] == "TRELLIS_COMB" and cell["connections"].get("M"):
                # a wide-function mux in logic cell K<i> selects through M<i> of its slice
                match = COMB_BEL.fullmatch(bel)
                if not match:
                    raise SystemExit(f"ff_legalise: unparsed logic cell BEL {bel!r} of {name}")
                x, y, slice_letter, index = match.groups()
                self.m_taken.add((int(x), int(y), SLICES.index(slice_letter), int(index)))
            if cell["type"] == "TRELLIS_COMB" and cell["parameters"].get("MODE", "").strip() == "DPRAM":
                # distributed RAM writes through the tile's CLK1 and LSR1 wires
                match = ANY_BEL.fullmatch(bel)
                if not match:
                    raise SystemExit(f"ff_legalise: unparsed BEL {bel!r} of {name}")
                tile = (int(match.group(1)), int(match.group(2)))
                self.fixed[tile].add(((tuple(cell["connections"].get("WCK", [])), "CLK"),
                                      ("WRE", tuple(cell["connections"].get("WRE", []))), None))
        self.key_cache = {}

    def keys(self, name):
        if name not in self.key_cache:
            cell = self.module["cells"][name]
            self.key_cache[name] = ff_keys(cell, lsr_bits(cell))
        return self.key_cache[name]

    def tile_problems(self, tile):
        slots = self.tiles.get(tile, {})
        found = []
        clocks, lsrs = tile_wires([self.keys(name) for name in slots.values()] + list(self.fixed[tile]))
        if clocks > 2:
            found.append(f"tile X{tile[0]}/Y{tile[1]} needs {clocks} clock wires")
        if lsrs > 2:
            found.append(f"tile X{tile[0]}/Y{tile[1]} needs {lsrs} LSR wires")
        for slice_index in range(4):
            pair = [slots.get((slice_index, index)) for index in (0, 1)]
            if all(pair) and self.keys(pair[0])[2] != self.keys(pair[1])[2]:
                found.append(f"slice X{tile[0]}/Y{tile[1]}/SLICE{SLICES[slice_index]} mixes control sets")
        for (slice_index, index), name in slots.items():
            if self.module["cells"][name]["connections"].get("M") and \
                    (tile[0], tile[1], slice_index, index) in self.m_taken:
                found.append(f"{name} shares M{index} of X{tile[0]}/Y{tile[1]}/SLICE{SLICES[slice_index]} "
                             "with a mux")
        return found

    def problems(self):
        found = []
        for tile in list(self.tiles):
            found.extend(self.tile_problems(tile))
        return found


def check(args):
    netlist = load(args.netlist)
    _, module = top_module(netlist)
    placement = Placement(module)
    if not placement.where:
        raise SystemExit("ff_legalise: no placed flip-flop in the netlist")
    found = placement.problems()
    for line in found[:20]:
        print(line)
    print(f"ff_legalise: {len(placement.where)} flip-flops in {len(placement.tiles)} tiles, "
          f"{len(found)} illegal tiles or slices")
    sys.exit(1 if found else 0)


# ----------------------------------------------------------------------------
# repair: LSR nets back, flip-flops of minority sets moved to legal places
# ----------------------------------------------------------------------------
def plc_tiles(path):
    if not path.exists():
        raise SystemExit(f"ff_legalise: {path} missing (Trellis database)")
    tiles = []
    for name, info in load(path).items():
        if info["type"] == "PLC2":
            match = re.match(r"R(\d+)C(\d+):", name)
            tiles.append((int(match.group(2)), int(match.group(1))))
    if not tiles:
        raise SystemExit(f"ff_legalise: no PLC2 tile in {path}")
    return tiles


def restore_lsr(original, placed):
    """Connect every flip-flop's LSR to the net its driver drives in the placed netlist."""
    _, source = top_module(original)
    drivers = {}
    for name, cell in source["cells"].items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    drivers[bit] = (name, cell["type"], port)
    names = collections.defaultdict(list)
    for net, info in source["netnames"].items():
        for index, bit in enumerate(info["bits"]):
            names[bit].append((net, index))
    output_port = {"LUT4": {"Z": "F"}, "TRELLIS_FF": {"Q": "Q"}}
    cells = placed["cells"]
    next_bit = 1 + max((bit for cell in cells.values() for bits in cell["connections"].values()
                        for bit in bits if isinstance(bit, int)), default=1)
    restored = 0
    for name, cell in source["cells"].items():
        bit = lsr_bits(cell) if cell["type"] == "TRELLIS_FF" else None
        if bit is None:
            continue
        if isinstance(bit, str):
            continue
        driver = drivers.get(bit)
        if driver is None:
            # a net without a driver cell (a port out of context) keeps its name
            same = [placed["netnames"][net]["bits"][index] for net, index in names[bit]
                    if net in placed["netnames"] and len(placed["netnames"][net]["bits"]) > index]
            if not same or name not in cells:
                raise SystemExit(f"ff_legalise: LSR of {name} has no driver and no net name in the placed netlist")
            cells[name]["connections"]["LSR"] = [same[0]]
            cells[name]["port_directions"]["LSR"] = "input"
            restored += 1
            continue
        if driver[1] not in output_port or driver[2] not in output_port[driver[1]]:
            raise SystemExit(f"ff_legalise: LSR of {name} has an unsupported driver {driver}")
        driver_name, _, port = driver
        packed_port = output_port[driver[1]][port]
        if driver_name not in cells or name not in cells:
            raise SystemExit(f"ff_legalise: {driver_name} or {name} is not in the placed netlist")
        driver_cell = cells[driver_name]
        bits = driver_cell["connections"].get(packed_port, [])
        if not bits or not isinstance(bits[0], int):
            driver_cell["connections"][packed_port] = [next_bit]
            placed["netnames"][f"{driver_name}_lsr_{next_bit}"] = {"hide_name": 0, "bits": [next_bit],
                                                                   "attributes": {}}
            next_bit += 1
        cells[name]["connections"]["LSR"] = list(driver_cell["connections"][packed_port])
        cells[name]["port_directions"]["LSR"] = "input"
        restored += 1
    return restored


def ring(home, radius):
    if radius == 0:
        return [home]
    points = []
    for dx in range(-radius, radius + 1):
        dy = radius - abs(dx)
        points.append((home[0] + dx, home[1] + dy))
        if dy:
            points.append((home[0] + dx, home[1] - dy))
    return points


class Legaliser:
    def __init__(self, placement, tiles):
        self.placement = placement
        self.tiles = tiles

    def keys(self, name):
        return self.placement.keys(name)

    def fits(self, tile, name):
        """Free flip-flop place for name in tile, pairing it with a flip-flop of its slice key first."""
        if tile not in self.tiles:
            return None
        slots = self.placement.tiles.get(tile, {})
        if len(slots) == 8:
            return None
        keys = self.keys(name)
        clocks, lsrs = tile_wires([self.keys(other) for other in slots.values()] + [keys]
                                  + list(self.placement.fixed[tile]))
        if clocks > 2 or lsrs > 2:
            return None
        empty = None
        for slice_index in range(4):
            for index in (0, 1):
                if (slice_index, index) in slots:
                    continue
                # a moved flip-flop takes its data through M, which a mux may hold
                if (tile[0], tile[1], slice_index, index) in self.placement.m_taken:
                    continue
                other = slots.get((slice_index, 1 - index))
                if other is None:
                    empty = empty or (slice_index, index)
                elif self.keys(other)[2] == keys[2]:
                    return (slice_index, index)
        return empty

    def put(self, name, tile, slot):
        self.placement.tiles[tile][slot] = name
        self.placement.where[name] = (tile, slot)

    def take(self, name):
        tile, slot = self.placement.where.pop(name)
        del self.placement.tiles[tile][slot]
        if not self.placement.tiles[tile]:
            del self.placement.tiles[tile]
        return tile, slot

    def nearest(self, name, home, limit):
        for radius in range(limit + 1):
            for tile in ring(home, radius):
                slot = self.fits(tile, name)
                if slot is not None:
                    return tile, slot
        return None

    def settle(self, tile, uses_di):
        """Make one tile legal: keep its two largest clock and LSR groups, then
        give each slice one control set, moving flip-flops inside the tile where a
        place is free. Returns the flip-flops that must leave the tile."""
        slots = dict(self.placement.tiles.get(tile, {}))
        leave = []
        for part in (0, 1):
            groups = collections.Counter(self.keys(name)[part] for name in slots.values()
                                         if self.keys(name)[part] is not None)
            keep = {key[part] for key in self.placement.fixed[tile]}
            for key, _ in sorted(groups.items(), key=lambda item: (-item[1], str(item[0]))):
                if len(keep) < 2:
                    keep.add(key)
            for slot, name in list(slots.items()):
                key = self.keys(name)[part]
                if key is not None and key not in keep:
                    leave.append(name)
                    del slots[slot]
        pending = []
        for slice_index in range(4):
            pair = [slots.get((slice_index, index)) for index in (0, 1)]
            if all(pair) and self.keys(pair[0])[2] != self.keys(pair[1])[2]:
                # the flip-flop fed by its own LUT through DI stays
                stay = 1 if uses_di(pair[1]) and not uses_di(pair[0]) else 0
                pending.append(pair[1 - stay])
                del slots[(slice_index, 1 - stay)]
        for name in leave + pending:
            self.take(name)
        for name in pending:
            slot = self.fits(tile, name)
            if slot is None:
                leave.append(name)
            else:
                self.put(name, tile, slot)
        return leave

    def place(self, name, home):
        found = self.nearest(name, home, 12) or self.nearest(name, home, 60)
        if found is None:
            raise SystemExit(f"ff_legalise: no legal place for {name}")
        self.put(name, *found)


def repair(args):
    original = load(args.original)
    placed_netlist = load(args.placed)
    _, placed = top_module(placed_netlist)
    restored = restore_lsr(original, placed)
    placement = Placement(placed)
    before = {name: where for name, where in placement.where.items()}
    tiles = set(plc_tiles(args.tilegrid))
    legaliser = Legaliser(placement, tiles)

    def uses_di(name):
        return bool(placed["cells"][name]["connections"].get("DI"))

    # each tile keeps what it can hold; the rest leaves
    evicted = []
    for tile in sorted(placement.tiles):
        if placement.tile_problems(tile):
            evicted.extend((name, tile) for name in legaliser.settle(tile, uses_di))

    # each evicted flip-flop to the nearest tile with a free place for it
    for name, home in sorted(evicted, key=lambda item: (item[1][0] // 8, item[1][1] // 8, item[0])):
        legaliser.place(name, home)

    moves = []
    for name, (tile, slot) in placement.where.items():
        if before.get(name) == (tile, slot):
            continue
        cell = placed["cells"][name]
        cell["attributes"]["NEXTPNR_BEL"] = f"X{tile[0]}/Y{tile[1]}/SLICE{SLICES[slot[0]]}.FF{slot[1]}"
        # DI only reaches the LUT of the same logic cell, so a moved flip-flop
        # takes its data through M
        if cell["connections"].get("DI"):
            if cell["connections"].get("M"):
                raise SystemExit(f"ff_legalise: {name} uses both DI and M")
            cell["connections"]["M"] = cell["connections"]["DI"]
            cell["connections"]["DI"] = []
            cell["port_directions"]["M"] = "input"
        home = before[name][0]
        moves.append(abs(tile[0] - home[0]) + abs(tile[1] - home[1]))

    found = placement.problems()
    if found:
        raise SystemExit("ff_legalise: repair left illegal tiles: " + "; ".join(found[:5]))
    with open(args.output, "w") as handle:
        json.dump(placed_netlist, handle)
    histogram = collections.Counter(min(distance, 9) for distance in moves)
    print(f"ff_legalise: LSR restored on {restored} flip-flops, {len(evicted)} left their tile, "
          f"{len(moves)} moved, mean distance {sum(moves) / max(1, len(moves)):.2f} tiles, "
          f"largest {max(moves, default=0)}")
    print("ff_legalise: moves by distance " + ", ".join(
        f"{'9+' if distance == 9 else distance}: {count}" for distance, count in sorted(histogram.items())))


def main():
    parser = argparse.ArgumentParser(description="flip-flop LSR legalisation")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("strip")
    command.add_argument("netlist")
    command.add_argument("output")
    command.set_defaults(run=strip)
    command = commands.add_parser("check")
    command.add_argument("netlist")
    command.set_defaults(run=check)
    command = commands.add_parser("repair")
    command.add_argument("original")
    command.add_argument("placed")
    command.add_argument("output")
    command.add_argument("--tilegrid", type=Path, default=TILEGRID)
    command.set_defaults(run=repair)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
