#!/usr/bin/env python3
# ============================================================================
# hull_vectors.py : merge-heavy and worst-case hull builder vectors
# ============================================================================

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
if str(ROOT / "tools") not in sys.path:
    sys.path.insert(0, str(ROOT / "tools"))

import alloc_vectors                                     # noqa: E402
from model.geometry import geometry, MAX_PASSES          # noqa: E402

TOP = (1 << 32) - 1


# ----------------------------------------------------------------------------
# blocks
# ----------------------------------------------------------------------------

def merge_block(rng, count):
    """Pass slopes within a few code steps of each other.

    A code step is a factor of 2^(1/128), so most neighbouring segments get
    equal or rising codes and merge, and the odd rising slope pops the stack.
    """
    weight = rng.choice([0x1000, 0x0800, rng.randrange(1, 65536)])
    slope = 2.0 ** rng.uniform(6, 20)
    length = 0
    passes = []
    for _ in range(count):
        step = rng.randrange(1, 600)
        slope *= rng.uniform(0.97, 1.006)
        length = min(65535, length + step)
        passes.append((length, min(TOP, int(slope * step))))
    return weight, passes


def long_block(rng):
    """46 passes with falling bitplane magnitudes and some ties."""
    weight = rng.choice([0x1000, rng.randrange(1, 65536)])
    magnitude = rng.randrange(20, 33)
    length = 0
    passes = []
    for k in range(MAX_PASSES):
        length = min(65535, length + rng.randrange(0, 300))
        plane = max(magnitude - (2 * k) // 3, 0)
        distortion = int((1 << plane) * rng.uniform(0.05, 1.6))
        if rng.random() < 0.05:
            distortion = 0
        passes.append((length, min(TOP, distortion)))
    return weight, passes


def merge_frame(count, seed):
    rng = random.Random(seed)
    blocks = []
    for index in range(count):
        weight, passes = merge_block(rng, rng.randrange(1, MAX_PASSES + 1))
        blocks.append({"index": index, "weight": weight, "passes": passes})
    return blocks


def worst_frame(seed, width=1920, height=1080):
    rng = random.Random(seed)
    count = geometry(width, height).block_count
    blocks = []
    for index in range(count):
        weight, passes = long_block(rng)
        blocks.append({"index": index, "weight": weight, "passes": passes})
    return blocks


# ----------------------------------------------------------------------------
# vector files
# ----------------------------------------------------------------------------

def write(directory, blocks, budget_total):
    """hull_in.txt and hull_out.txt of alloc_vectors, checked against model.hull."""
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    mismatches = alloc_vectors.attach_segments(blocks)
    if mismatches:
        raise SystemExit(f"hull_vectors: model.hull differs from the reference on {mismatches} blocks")
    events, floor_next = alloc_vectors.write_hull(directory, blocks, budget_total)
    stacked = sum(len(b["segments"]) for b in blocks)
    passes = sum(len(b["passes"]) for b in blocks)
    return {"blocks": len(blocks), "passes": passes, "segments": stacked, "floor": floor_next,
            "entries": sum(1 for e in events if e[0] == "E")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=("merge", "worst"))
    parser.add_argument("directory")
    parser.add_argument("--blocks", type=int, default=400)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--budget", type=int, default=100_000_000)
    options = parser.parse_args()
    if options.kind == "merge":
        blocks = merge_frame(options.blocks, options.seed)
    else:
        blocks = worst_frame(options.seed)
    print(write(options.directory, blocks, options.budget))


if __name__ == "__main__":
    main()
