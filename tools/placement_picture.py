#!/usr/bin/env python3
# ============================================================================
# placement_picture.py : placement map of a routed design, by unit
# ============================================================================

import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

from PIL import Image, ImageDraw

sys.path.insert(0, str(Path(__file__).resolve().parent))
from unit_resources import UNITS                                    # noqa: E402

SCALE = 5
LEGEND_WIDTH = 330

COLOURS = {
    "Link receiver and deframer": (230, 159, 0),
    "Pass-record parser and hull builder": (213, 94, 0),
    "Hull pool and slope-threshold search": (0, 114, 178),
    "Tier-2 packet builder": (0, 158, 115),
    "SDRAM controller and arbiter": (204, 121, 167),
    "Codestream assembler and scheduler": (86, 180, 233),
    "Ethernet MAC with stream framing": (240, 228, 66),
    "Host registers, frame sync, monitors": (120, 60, 160),
    "Slot glue": (150, 150, 150),
    "I/O ring and PLL": (0, 0, 0),
    "Top level": (90, 90, 90),
}
EMPTY = (245, 245, 245)

BEL = re.compile(r"X(\d+)/Y(\d+)/([\w.]+)")


def unit_of(cell):
    path = cell.replace("\\", "")
    for pattern, name in UNITS:
        if re.match(pattern, path):
            return name
    return "Top level"


def placements(design):
    modules = design.get("modules", {})
    if not modules:
        raise SystemExit("placement_picture: the netlist has no module")
    top = next(iter(modules.values()))
    cells = top.get("cells", {})
    found = []
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if bel is None or name.startswith("$nextpnr"):
            continue
        match = BEL.fullmatch(bel)
        if match is None:
            raise SystemExit(f"placement_picture: unparsed BEL {bel!r} of cell {name}")
        found.append((int(match.group(1)), int(match.group(2)), unit_of(name)))
    if not found:
        raise SystemExit("placement_picture: no cell carries a placement (NEXTPNR_BEL)")
    return found


def draw(found, title):
    columns = max(x for x, _, _ in found) + 1
    rows = max(y for _, y, _ in found) + 1
    tiles = {}
    for x, y, unit in found:
        tiles.setdefault((x, y), Counter())[unit] += 1

    image = Image.new("RGB", (columns * SCALE + LEGEND_WIDTH, max(rows * SCALE, 260)), "white")
    paint = ImageDraw.Draw(image)
    paint.rectangle([0, 0, columns * SCALE - 1, rows * SCALE - 1], fill=EMPTY)
    for (x, y), units in tiles.items():
        unit = units.most_common(1)[0][0]
        paint.rectangle([x * SCALE, y * SCALE, x * SCALE + SCALE - 2, y * SCALE + SCALE - 2],
                        fill=COLOURS.get(unit, (90, 90, 90)))

    # legend
    left = columns * SCALE + 12
    paint.text((left, 6), title, fill="black")
    totals = Counter(unit for _, _, unit in found)
    for row, (unit, colour) in enumerate(COLOURS.items()):
        top = 28 + row * 18
        paint.rectangle([left, top, left + 12, top + 12], fill=colour)
        paint.text((left + 18, top), f"{unit} ({totals.get(unit, 0)})", fill="black")
    return image


def main():
    parser = argparse.ArgumentParser(description="placement map of a routed design, by unit")
    parser.add_argument("netlist", help="JSON written by nextpnr --write")
    parser.add_argument("picture", help="PNG to write")
    parser.add_argument("--title", default="")
    args = parser.parse_args()
    with open(args.netlist) as handle:
        design = json.load(handle)
    image = draw(placements(design), args.title)
    image.save(args.picture, optimize=True)
    print(f"placement_picture: {args.picture} written")


if __name__ == "__main__":
    main()
