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
    par = cell["parameters"]
    clock = tuple(cell["connections"].get("CLK", []))
    tile_key = (clock, lsr, par.get("CLKMUX", "CLK").strip(), par.get("LSRMUX", "LSR").strip(),
                par.get("SRMODE", "LSR_OVER_CE").strip())
    enable = tuple(cell["connections"].get("CE", []))
    slice_key = (enable, par.get("CEMUX", "CE").strip(), par.get("GSR", "DISABLED").strip())
    return tile_key, slice_key


class Placement:
    def __init__(self, module):
        self.module = module
        self.tiles = collections.defaultdict(dict)     # (x, y) -> {(slice, index): cell}
        self.ram_tiles = set()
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
            elif cell["type"] == "TRELLIS_RAMW" or (cell["type"] == "TRELLIS_COMB"
                                                     and cell["parameters"].get("MODE", "").strip() == "DPRAM"):
                match = ANY_BEL.fullmatch(bel)
                if not match:
                    raise SystemExit(f"ff_legalise: unparsed BEL {bel!r} of {name}")
                self.ram_tiles.add((int(match.group(1)), int(match.group(2))))

    def keys(self, name):
        cell = self.module["cells"][name]
        return ff_keys(cell, lsr_bits(cell))

    def problems(self):
        found = []
        for tile, slots in self.tiles.items():
            tile_keys = {self.keys(name)[0] for name in slots.values()}
            if len(tile_keys) > 1:
                found.append(f"tile X{tile[0]}/Y{tile[1]} mixes {len(tile_keys)} clock and LSR sets")
            for slice_index in range(4):
                pair = [slots.get((slice_index, index)) for index in (0, 1)]
                if all(pair) and self.keys(pair[0])[1] != self.keys(pair[1])[1]:
                    found.append(f"slice X{tile[0]}/Y{tile[1]}/SLICE{SLICES[slice_index]} mixes clock enables")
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
        self.key_cache = {}
        self.homes = {}

    def keys(self, name):
        if name not in self.key_cache:
            self.key_cache[name] = self.placement.keys(name)
        return self.key_cache[name]

    def tile_set(self, tile):
        slots = self.placement.tiles.get(tile)
        if not slots:
            return None
        return self.keys(next(iter(slots.values())))[0]

    def free_slot(self, tile, name, tile_key=None):
        if tile not in self.tiles:
            return None
        tile_key = tile_key or self.keys(name)[0]
        current = self.tile_set(tile)
        if current is not None and current != tile_key:
            return None
        slots = self.placement.tiles.get(tile, {})
        slice_key = self.keys(name)[1]
        for slice_index in range(4):
            for index in (0, 1):
                if (slice_index, index) in slots:
                    continue
                other = slots.get((slice_index, 1 - index))
                if other is None or self.keys(other)[1] == slice_key:
                    return (slice_index, index)
        return None

    def put(self, name, tile, slot):
        self.placement.tiles[tile][slot] = name
        self.placement.where[name] = (tile, slot)

    def take(self, name):
        tile, slot = self.placement.where.pop(name)
        del self.placement.tiles[tile][slot]
        if not self.placement.tiles[tile]:
            del self.placement.tiles[tile]
        return tile, slot

    def nearest(self, name, home, limit, avoid=None):
        for radius in range(limit + 1):
            for tile in ring(home, radius):
                if tile == avoid:
                    continue
                slot = self.free_slot(tile, name)
                if slot is not None:
                    return tile, slot
        return None

    def empty_tile(self, home, limit, reach):
        """Nearest tile whose flip-flops can all move to tiles of their own set within reach."""
        for radius in range(limit + 1):
            for tile in ring(home, radius):
                if tile not in self.tiles:
                    continue
                slots = dict(self.placement.tiles.get(tile, {}))
                moved = []
                for slot, name in sorted(slots.items()):
                    self.take(name)
                    target = self.nearest(name, tile, reach, avoid=tile)
                    if target is None:
                        self.put(name, tile, slot)
                        break
                    self.put(name, *target)
                    moved.append((name, slot))
                else:
                    return tile
                for name, slot in moved:
                    self.take(name)
                    self.put(name, tile, slot)
        return None

    def place(self, name, home):
        found = self.nearest(name, home, 6)
        if found is None:
            tile = self.empty_tile(home, 12, 4)
            if tile is not None:
                found = (tile, self.free_slot(tile, name))
        if found is None:
            found = self.nearest(name, home, 40)
        if found is None:
            tile = self.empty_tile(home, 40, 10)
            if tile is not None:
                found = (tile, self.free_slot(tile, name))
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
    tiles = {tile for tile in plc_tiles(args.tilegrid) if tile not in placement.ram_tiles}
    legaliser = Legaliser(placement, tiles)

    # minority sets leave each tile
    evicted = []
    for tile, slots in list(placement.tiles.items()):
        groups = collections.defaultdict(list)
        for slot, name in slots.items():
            groups[legaliser.keys(name)[0]].append(name)
        if len(groups) < 2:
            continue
        keep = max(groups, key=lambda key: (len(groups[key]), str(key)))
        for key, members in groups.items():
            if key != keep:
                for name in members:
                    legaliser.take(name)
                    evicted.append((key, tile, name))

    # each evicted flip-flop to a tile of its set, emptying one when none is near
    for key, home, name in sorted(evicted, key=lambda item: (str(item[0]), item[1][0] // 8,
                                                              item[1][1] // 8, item[2])):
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
    print(f"ff_legalise: LSR restored on {restored} flip-flops, {len(evicted)} evicted, "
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
