#!/usr/bin/env python3
# ============================================================================
# soft_resets.py : mark small synchronous-reset groups
# ============================================================================
import argparse
import collections
import re
import sys

# A logic tile's eight flip-flops share one clock and one LSR net, so a
# synchronous reset that only a few flip-flops use holds a whole tile. Groups
# are counted per module: a reset port that reaches more flip-flops elsewhere
# counts low, which costs a LUT input at most.
SYNC_RESET = re.compile(r"^\$_SDFF(CE|E)?_([PN])([PN])[01]([PN])?_$")
ATTRIBUTE = "attribute \\pcrd_soft_reset 1"


def scan(lines):
    """Yield (module, cell line index, clock, reset, polarity) of every sync-reset cell."""
    module = None
    cell = None
    for index, line in enumerate(lines):
        text = line.strip()
        if text.startswith("module "):
            module = text.split(None, 1)[1]
        elif text.startswith("cell "):
            parts = text.split()
            if len(parts) != 3:
                raise SystemExit(f"soft_resets: line {index + 1}: cannot parse '{text}'")
            match = SYNC_RESET.match(parts[1])
            cell = {"index": index, "match": match, "C": None, "R": None} if match else None
        elif cell is not None and text.startswith("connect "):
            parts = text.split(None, 2)
            if parts[1] in ("\\C", "\\R"):
                cell[parts[1][1]] = parts[2]
        elif text == "end":
            if cell is not None:
                if cell["C"] is None or cell["R"] is None:
                    raise SystemExit(f"soft_resets: cell at line {cell['index'] + 1} has no C or R")
                match = cell["match"]
                yield module, cell["index"], (cell["C"], match.group(2), cell["R"], match.group(3))
                cell = None
            elif module is not None and not line.startswith(" "):
                module = None


def main():
    parser = argparse.ArgumentParser(description="mark small synchronous-reset groups")
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--limit", type=int, default=8)
    args = parser.parse_args()

    with open(args.input) as handle:
        lines = handle.readlines()
    groups = collections.defaultdict(list)
    for module, index, key in scan(lines):
        groups[(module, key)].append(index)
    marked = set()
    small = 0
    for indices in groups.values():
        if len(indices) < args.limit:
            small += 1
            marked.update(indices)
    with open(args.output, "w") as handle:
        for index, line in enumerate(lines):
            if index in marked:
                indent = line[:len(line) - len(line.lstrip())]
                handle.write(f"{indent}{ATTRIBUTE}\n")
            handle.write(line)
    total = sum(len(v) for v in groups.values())
    print(f"soft_resets: {len(marked)} of {total} synchronous-reset flip-flops in {small} of "
          f"{len(groups)} groups below {args.limit} marked pcrd_soft_reset")


if __name__ == "__main__":
    main()
