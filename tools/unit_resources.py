#!/usr/bin/env python3
# ============================================================================
# unit_resources.py : per-unit LUT, EBR and MULT18 from the Yosys report
# ============================================================================

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# unit of an instance path below pcrd_top, first match wins
UNITS = [
    (r"^links\[\d\]\.receiver", "Link receiver and deframer"),
    (r"^channels\[\d\]\.allocation\.hull", "Pass-record parser and hull builder"),
    (r"^channels\[\d\]\.allocation\.search", "Hull pool and slope-threshold search"),
    (r"^channels\[\d\]\.allocation\.tier2", "Tier-2 packet builder"),
    (r"^memory", "SDRAM controller and arbiter"),
    (r"^assembler", "Codestream assembler and scheduler"),
    (r"^ports\[\d\]\.mac", "Ethernet MAC with stream framing"),
    (r"^host", "Host registers, frame sync, monitors"),
    (r"^(links|channels|slots|link_mem_ends|drop_events|send_events|alloc|port)", "Slot glue"),
    (r"^(ring|clocks)", "I/O ring and PLL"),
    (r"", "Top level"),
]

# the specification's resource table, LUTs, EBR and MULT18 for all instances
PLAN = {
    "Link receiver and deframer": (4 * 900, 4 * 2, 0),
    "Pass-record parser and hull builder": (4 * 2400, 4 * 2, 4 * 26),
    "Hull pool and slope-threshold search": (4 * 1800, 4 * 32, 0),
    "Tier-2 packet builder": (4 * 3000, 4 * 8, 0),
    "SDRAM controller and arbiter": (3000, 4, 0),
    "Codestream assembler and scheduler": (2500, 8, 0),
    "Ethernet MAC with stream framing": (2 * 2600, 2 * 2, 0),
    "Host registers, frame sync, monitors": (1500, 2, 0),
}

ORDER = [name for _, name in UNITS]


def parse(text):
    """Local cell counts of every module, keyed by instance path."""
    modules = {}
    for block in re.split(r"^=== ", text, flags=re.M)[1:]:
        header, _, body = block.partition("\n")
        name = header.strip().rstrip("=").strip()
        if name == "design hierarchy":
            continue
        counts = {}
        for line in body.splitlines():
            m = re.fullmatch(r"\s+(\d+)\s+(\$?[A-Za-z_][\w$]*)", line)
            if m:
                counts[m.group(2)] = int(m.group(1))
        modules[name] = counts
    if not modules:
        raise SystemExit("unit_resources: no module sections in the report")
    return modules


def unit_of(path):
    for pattern, name in UNITS:
        if re.search(pattern, path):
            return name
    return "Top level"


def totals(modules):
    units = defaultdict(lambda: defaultdict(int))
    for name, counts in modules.items():
        if "$" in name:
            path = name.split("$", 1)[1]
            if not path.startswith("pcrd_top."):
                raise SystemExit(f"unit_resources: unexpected module name {name}")
            path = path[len("pcrd_top."):]
        elif name == "pcrd_top":
            path = ""
        else:
            # a module kept once for every instance has no path in its name
            raise SystemExit(f"unit_resources: module {name} has no instance path")
        unit = units[unit_of(path)]
        for cell, count in counts.items():
            unit[cell] += count
    return units


def netlist_totals(netlist):
    """Cell counts of every unit, from the instance path that starts each cell name."""
    modules = json.loads(netlist.read_text())["modules"]
    if "pcrd_top" not in modules:
        raise SystemExit(f"unit_resources: {netlist} has no module pcrd_top")
    units = defaultdict(lambda: defaultdict(int))
    for name, cell in modules["pcrd_top"]["cells"].items():
        units[unit_of(name)][cell["type"]] += 1
    return units


def luts(counts):
    return counts.get("LUT4", 0) + 2 * counts.get("CCU2C", 0) + 2 * counts.get("TRELLIS_DPR16X4", 0)


def table(units):
    lines = ["| Unit | LUT4 | CCU2C | DPR16X4 | LUT equivalent | plan LUT | EBR | plan EBR | "
             "MULT18 | plan MULT18 | FF |",
             "|---|---|---|---|---|---|---|---|---|---|---|"]
    grand = defaultdict(int)
    for name in ORDER:
        if name not in units:
            continue
        c = units[name]
        plan = PLAN.get(name, ("", "", ""))
        lines.append(f"| {name} | {c.get('LUT4', 0)} | {c.get('CCU2C', 0)} | "
                     f"{c.get('TRELLIS_DPR16X4', 0)} | {luts(c)} | {plan[0]} | "
                     f"{c.get('DP16KD', 0)} | {plan[1]} | {c.get('MULT18X18D', 0)} | {plan[2]} | "
                     f"{c.get('TRELLIS_FF', 0)} |")
        for cell, count in c.items():
            grand[cell] += count
    lines.append(f"| Total | {grand.get('LUT4', 0)} | {grand.get('CCU2C', 0)} | "
                 f"{grand.get('TRELLIS_DPR16X4', 0)} | {luts(grand)} | 44600 | "
                 f"{grand.get('DP16KD', 0)} | 194 | {grand.get('MULT18X18D', 0)} | 104 | "
                 f"{grand.get('TRELLIS_FF', 0)} |")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="per-unit resources of the synthesized design")
    parser.add_argument("report", nargs="?", type=Path,
                        default=ROOT / "build" / "flow" / "synth" / "pcrd_top.json",
                        help="flattened netlist (.json) or a Yosys stat report of a hierarchy")
    args = parser.parse_args()
    if not args.report.exists():
        print(f"unit_resources: {args.report} missing", file=sys.stderr)
        return 2
    if args.report.suffix == ".json":
        print(table(netlist_totals(args.report)))
    else:
        print(table(totals(parse(args.report.read_text()))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
