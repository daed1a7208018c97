# ============================================================================
# test_rtl_search.py : pool and threshold search RTL against the model
# ============================================================================

import re
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tools"))

import alloc_sim        # noqa: E402
import alloc_vectors    # noqa: E402

BUILD = ROOT / "build" / "alloc-rtl" / "tests"
SIMULATORS = ("verilator", "icarus")

# edges: hand-made blocks first and a lossless floor. correction: header
# costs high enough that layers need repeated searches and bisection.
# overflow: a 64-entry pool that compacts and takes counted lossy raises.
CASES = {
    "edges": (dict(width=256, height=128, layers=4, seed=1), 16384),
    "correction": (dict(width=512, height=256, layers=8, header_scale=8, seed=7, edges=False), 16384),
    "overflow": (dict(width=512, height=256, layers=4, capacity=64, seed=6,
                      budgets=[40000, 40000, 40000, 100000]), 64),
}


@pytest.fixture(scope="module")
def vectors():
    folders = {}
    for name, (options, _) in CASES.items():
        folder = BUILD / f"search-{name}"
        folders[name] = (folder, alloc_vectors.generate(folder, **options))
    return folders


def run(folder, simulator, capacity, **plusargs):
    arguments = {"in": folder / "search_in.txt", "out": folder / "search_out.txt", "timeout": 500_000}
    arguments.update(plusargs)
    parameters = () if capacity == 16384 else (f"CAPACITY={capacity}",)
    return alloc_sim.run("search", simulator, arguments, parameters, timeout=300)


@pytest.mark.parametrize("simulator", SIMULATORS)
@pytest.mark.parametrize("case", sorted(CASES))
def test_search_matches_model(vectors, case, simulator):
    folder, summary = vectors[case]
    code, text = run(folder, simulator, CASES[case][1])
    assert code == 0, text
    assert "PASS slope_search" in text, text


def test_cases_reach_their_paths(vectors):
    assert vectors["overflow"][1]["raises"] > 0
    assert max(vectors["correction"][1]["sizings"]) > 4
    assert vectors["edges"][1]["floor"] > 0


def test_search_detects_a_wrong_row(vectors, tmp_path):
    folder, _ = vectors["edges"]
    lines = (folder / "search_out.txt").read_text().splitlines()
    index = next(i for i, line in enumerate(lines) if line.startswith("4 ") and line.split()[3] != "0")
    fields = lines[index].split()
    fields[3] = str(int(fields[3]) - 1)
    lines[index] = " ".join(fields)
    (tmp_path / "search_out.txt").write_text("\n".join(lines) + "\n")
    (tmp_path / "search_in.txt").write_text((folder / "search_in.txt").read_text())
    code, text = run(tmp_path, "icarus", 16384)
    assert "PASS slope_search" not in text
    assert "MISMATCH sizing" in text, text


# ----------------------------------------------------------------------------
# full frame, outside CI
# ----------------------------------------------------------------------------

FULL_LAYERS = 16
FULL_BUDGET = 625_000          # 150 Mb/s at 30 frames/s


@pytest.mark.full
def test_full_frame_cycles():
    folder = BUILD / "full"
    budgets = [FULL_BUDGET * (k + 1) // 136 for k in range(FULL_LAYERS)]
    summary = alloc_vectors.generate(folder, layers=FULL_LAYERS, budgets=budgets, edges=False, seed=3)

    code, hull = alloc_sim.run("hull", "verilator", {"in": folder / "hull_in.txt", "out": folder / "hull_out.txt",
                                                     "input_stall": 0, "output_stall": 0})
    assert "PASS hull_builder" in hull, hull
    code, search = alloc_sim.run("search", "verilator", {"in": folder / "search_in.txt",
                                                         "out": folder / "search_out.txt",
                                                         "input_stall": 0, "output_stall": 0})
    assert "PASS slope_search" in search, search
    write_record(summary, hull, search)


def write_record(summary, hull, search):
    import model.hull
    import model.search

    frame_geometry, frame = alloc_vectors.make_frame(1920, 1080, 3, False, None)
    model_hull = sum(model.hull.block_hull(b["passes"], b["weight"]).cycles for b in frame)
    hull_cycles = int(re.search(r"hull cycles (\d+)", hull).group(1))
    layers = re.findall(r"layer (\d+) threshold (\d+) scans (\d+) sizings (\d+) cycles (\d+)", search)
    totals = re.search(r"search build cycles (\d+), search cycles (\d+), sizing cycles (\d+), "
                       r"scans (\d+), sizings (\d+)", search)
    build, search_cycles, sizing_cycles, scans, sizings = (int(v) for v in totals.groups())
    scan_model = scans * model.search.scan_cycles(summary["stored"], 8)

    rows = "\n".join(f"| {l} | {t} | {s} | {z} | {c:,} |".replace(",", ",")
                     for l, t, s, z, c in ((int(a), int(b), int(c), int(d), int(e)) for a, b, c, d, e in layers))
    text = f"""# Allocation cycles of a full frame

This record is written by `test_full_frame_cycles` in tests/test_rtl_search.py
(`make full`). The frame is the synthetic 1080p frame of tools/alloc_vectors.py
(seed 3, no hand-made blocks) with {summary['blocks']:,} blocks, {summary['passes']:,} passes,
{summary['segments']:,} merged segments and {summary['bytes']:,} coded bytes, allocated into
{FULL_LAYERS} layers whose budgets add up to {sum(summary['budgets']):,} bytes. Both
testbenches ran in Verilator with no input stalls and an always-ready output, and
the sizer stand-in answered each sizing 0 to 15 clocks after the last block.
Cycles are alloc clocks (10 ns at 100 MHz).

## Hull builder

The lossless floor ended at bin {summary['floor'] - 1} and {summary['stored']:,} entries were
output. The RTL took {hull_cycles:,} cycles from the first input to the frame end
({hull_cycles / summary['passes']:.2f} a pass). The model's cost count for the same blocks
(section 6.11 of the specification) is {model_hull:,} cycles.

## Pool and search

Loading the entries took {build:,} cycles, two a token, and the {FULL_LAYERS} layers took
{search_cycles:,} cycles, of which {sizing_cycles:,} were sizing and commit passes seen by
the sizer stand-in. The stand-in takes a block word every clock, so its {sizings} passes
({sizing_cycles / sizings:,.0f} cycles each on average) show the pool's own walk of sixteen
entries a clock. The Tier-2 sizer takes about 2 clocks a block plus 16
({2 * summary['blocks'] + 16:,} cycles a pass here), more than this average. The {scans}
scans would take {scan_model:,} cycles at the model's cost of ceil(E / N) + 12 each,
one clock a scan less than the RTL. The layers are given in the table below.

| Layer | Threshold | Scans | Sizings | Cycles |
| --- | --- | --- | --- | --- |
{rows}
"""
    (ROOT / "runs" / "alloc-cycles.md").write_text(text)
