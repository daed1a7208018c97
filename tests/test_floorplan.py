# ============================================================================
# test_floorplan.py : channel block sites against the device
# ============================================================================

import copy
import importlib.util
import json
import random
import re
import shutil
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
TOOL = ROOT / "tools" / "floorplan.py"
DEVICE = ["nextpnr-ecp5", "--85k", "--package", "CABGA554"]
KINDS = ("MULT18X18D", "DP16KD")

# ----------------------------------------------------------------------------
# Floorplan of section 13.1.4
# ----------------------------------------------------------------------------
CENTRE = 66
HALF_CENTRE = {"left": 33, "right": 99}
MULT_ROWS = (10, 34, 58)
EBR_ROWS = (22, 46, 70, 82)
SITES_A_ROW = 52
HALF_ROW = {"left": 28, "right": 24}
QUADRANTS = {
    0: ("left",  {"MULT18X18D": (34,), "DP16KD": (22, 46)}),
    1: ("left",  {"MULT18X18D": (58,), "DP16KD": (70, 82)}),
    2: ("right", {"MULT18X18D": (34,), "DP16KD": (22, 46)}),
    3: ("right", {"MULT18X18D": (58,), "DP16KD": (70, 82)}),
}
FREE_SITES = {"left":  {"MULT18X18D": 4, "DP16KD": 10},
              "right": {"MULT18X18D": 0, "DP16KD": 2}}
FREE_COLUMNS = {"left":  {"MULT18X18D": {4, 5, 62, 63}, "DP16KD": {4, 6, 60, 62, 64}},
                "right": {"MULT18X18D": set(),          "DP16KD": {69}}}
EBR_A_ROW = 23
CHANNEL = re.compile(r"channels\[(\d+)\]\.")
LANE_BLOCK = re.compile(r"\.pool\[(\d+)\]\.storage\.blocks\[(\d+)\]\.ram$")

# ----------------------------------------------------------------------------
# Synthetic netlist
# ----------------------------------------------------------------------------
MULTIPLIERS = (["allocation.feeder.rows_held_MULT18X18D_B5",
                "allocation.hull.code_unit.distortion_shift.multiplier",
                "allocation.hull.code_unit.length_shift.multiplier"]
               + [f"allocation.hull.unit{unit}.{hand}_product{index}.multiplier"
                  for unit in range(3) for hand in ("left", "right") for index in range(3)]
               + ["allocation.hull.weight_high.multiplier",
                  "allocation.hull.weight_low.multiplier",
                  "allocation.tier2.code.length_product_MULT18X18D_P9"])

BLOCK_RAMS = (["allocation.hull.histogram.0.0",
               "allocation.hull.points.0.0",
               "allocation.hull.points.0.1",
               "allocation.hull.stack_index.0.0",
               "allocation.search.count_table.0.0"]
              + [f"allocation.search.pool[{lane}].storage.blocks[{block}].ram"
                 for lane in range(8) for block in range(4)]
              + ["allocation.tier2.buffer_ram.slice[0].storage.0.0"]
              + [f"allocation.tier2.offset_ram.slice[{index}].storage.0.0" for index in range(4)]
              + [f"allocation.tier2.state_ram.slice[{index}].storage.0.0" for index in range(2)]
              + ["entries.storage.0.0",
                 "writer.staging"])

OUTSIDE = ([("DP16KD", f"links[{link}].receiver.table_{half}.table_entries.0.0")
            for link in range(4) for half in ("low", "high")]
           + [("DP16KD", f"links[{link}].writer.buffer.0.0") for link in range(4)]
           + [("DP16KD", f"memory.links[{link}].fifo.storage.blocks[0].ram") for link in range(4)]
           + [("DP16KD", f"assembler.channels[{channel}].fifo.storage.blocks[0].ram") for channel in range(4)]
           + [("MULT18X18D", "assembler.scheduler.divider.two_blocks.high_part.block"),
              ("MULT18X18D", "assembler.scheduler.divider.two_blocks.low_part.block"),
              ("DP16KD", "host.registers.committed_memory.0.0"),
              ("TRELLIS_FF", "channels[0].allocation.hull.state_reg"),
              ("LUT4", "channels[2].allocation.search.sum_select")])


def cell(kind, name):
    return {"hide_name": 0, "type": kind, "parameters": {},
            "attributes": {"src": f"{name.split('.')[0]}.sv:1.1-1.10"},
            "port_directions": {}, "connections": {}}


def design(extra=()):
    """Four channels of blocks, named as in the flattened design, and blocks outside them."""
    blocks = [(kind, f"channels[{channel}].{name}") for channel in range(4)
              for kind, names in (("MULT18X18D", MULTIPLIERS), ("DP16KD", BLOCK_RAMS)) for name in names]
    blocks += list(OUTSIDE) + list(extra)

    # the netlist order is not the name order
    random.Random(5).shuffle(blocks)
    cells = {name: cell(kind, name) for kind, name in blocks}

    # a module without the top attribute listed first, whose cells stay as they are
    spare = {"attributes": {}, "ports": {}, "netnames": {},
             "cells": {"channels[0].allocation.hull.weight_low.multiplier": cell("MULT18X18D", "spare")}}
    top = {"attributes": {"top": "00000000000000000000000000000001"}, "ports": {}, "netnames": {},
           "cells": cells}
    return {"creator": "Yosys 0.69", "modules": {"spare": spare, "pcrd_top": top}}


def top_cells(netlist):
    for module in netlist["modules"].values():
        if module["attributes"].get("top"):
            return module["cells"]
    raise AssertionError("no top module")


def channel_cells(netlist):
    cells = defaultdict(list)
    for name, entry in top_cells(netlist).items():
        match = CHANNEL.match(name)
        if match and entry["type"] in KINDS:
            cells[(int(match.group(1)), entry["type"])].append(name)
    return {key: sorted(names) for key, names in cells.items()}


def run_tool(folder, netlist):
    source = folder / "netlist.json"
    output = folder / "floorplan.json"
    source.write_text(json.dumps(netlist))
    result = subprocess.run([sys.executable, str(TOOL), str(source), str(output)],
                            capture_output=True, text=True, timeout=120)
    (folder / "floorplan.log").write_text(result.stdout + result.stderr)
    return result, output


# ----------------------------------------------------------------------------
# Device sites from nextpnr-ecp5
# ----------------------------------------------------------------------------
TINY = """
module tiny (input clock, input [3:0] value, output reg [3:0] held);
    always @(posedge clock) held <= value;
endmodule
"""

BEL_SCRIPT = """
with open({path!r}, "w") as listing:
    for bel in ctx.getBels():
        kind = ctx.getBelType(bel)
        if kind in ("MULT18X18D", "DP16KD"):
            location = ctx.getBelLocation(bel)
            listing.write(f"{{kind}} {{bel}} {{location.x}} {{location.y}} {{location.z}}\\n")
"""


@pytest.fixture(scope="module")
def device(tmp_path_factory):
    """Every MULT18X18D and DP16KD bel of the LFE5U-85F, by kind: name to (x, y, z)."""
    for tool in ("yosys", "nextpnr-ecp5"):
        if shutil.which(tool) is None:
            pytest.fail(f"{tool} not found, so the device sites cannot be listed")
    folder = tmp_path_factory.mktemp("device")
    (folder / "tiny.v").write_text(TINY)
    listing = folder / "bels.txt"
    (folder / "bels.py").write_text(BEL_SCRIPT.format(path=str(listing)))

    synthesis = subprocess.run(["yosys", "-q", "-p", "synth_ecp5 -top tiny -json tiny.json", "tiny.v"],
                               cwd=folder, capture_output=True, text=True, timeout=300)
    assert synthesis.returncode == 0, synthesis.stdout + synthesis.stderr
    pack = subprocess.run(DEVICE + ["--json", "tiny.json", "--pre-pack", "bels.py", "--pack-only"],
                          cwd=folder, capture_output=True, text=True, timeout=300)
    assert pack.returncode == 0, pack.stdout + pack.stderr

    sites = {kind: {} for kind in KINDS}
    for line in listing.read_text().splitlines():
        kind, name, x, y, z = line.split()
        assert name not in sites[kind], f"bel {name} listed twice"
        sites[kind][name] = (int(x), int(y), int(z))
    return sites


def half_of(x):
    return "left" if x < CENTRE else "right" if x > CENTRE else "centre"


def quadrant_sites(device, channel, kind):
    side, rows = QUADRANTS[channel]
    return {name: (x, y) for name, (x, y, z) in device[kind].items()
            if y in rows[kind] and (x < CENTRE if side == "left" else x > CENTRE)}


def row_sites(device, kind, side, row):
    """One half of a row, from the centre column outwards."""
    return sorted((abs(x - CENTRE), name) for name, (x, y, z) in device[kind].items()
                  if y == row and (x < CENTRE if side == "left" else x > CENTRE))


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check_device_rows(device):
    for kind, rows in (("MULT18X18D", MULT_ROWS), ("DP16KD", EBR_ROWS)):
        counts = Counter(y for x, y, z in device[kind].values())
        assert sorted(counts) == list(rows), f"{kind} rows {sorted(counts)}"
        assert set(counts.values()) == {SITES_A_ROW}, f"{kind} sites a row {dict(counts)}"


def check_device_halves(device):
    for kind in KINDS:
        halves = Counter((y, half_of(x)) for x, y, z in device[kind].values())
        rows = {y for x, y, z in device[kind].values()}
        expected = {(row, half): count for row in rows for half, count in HALF_ROW.items()}
        assert halves == expected, f"{kind} sites a half row {dict(halves)}"


def check_site_lists(used, device):
    for kind in KINDS:
        assert len(used[kind]) == len(set(used[kind])), f"{kind} site listed twice"
        missing = sorted(set(device[kind]) - set(used[kind]))
        foreign = sorted(set(used[kind]) - set(device[kind]))
        assert not missing and not foreign, f"{kind}: missing {missing}, not on the device {foreign}"


def check_quadrants(cells, placement, device):
    for (channel, kind), names in cells.items():
        assert channel in QUADRANTS, f"channel {channel} has no quadrant"
        allowed = quadrant_sites(device, channel, kind)
        for name in names:
            assert name in placement, f"{name} has no site"
            assert placement[name] in allowed, \
                f"{name} on {placement[name]}, outside the {kind} sites of channel {channel}"


def check_unique(placement):
    shared = {bel: count for bel, count in Counter(placement.values()).items() if count > 1}
    assert not shared, f"sites given twice {shared}"


def check_untouched(before, after, cells):
    """Only the channel blocks of the top module gain a BEL attribute."""
    blocks = {name for names in cells.values() for name in names}
    assert set(after) == set(before) and set(after["modules"]) == set(before["modules"])
    for key in before:
        if key != "modules":
            assert after[key] == before[key], key
    for module_name, module in before["modules"].items():
        changed = after["modules"][module_name]
        assert set(changed) == set(module), module_name
        for key in module:
            if key != "cells" or not module["attributes"].get("top"):
                assert changed[key] == module[key], f"{module_name} {key} changed"
        if not module["attributes"].get("top"):
            continue
        assert set(changed["cells"]) == set(module["cells"])
        for name, entry in module["cells"].items():
            written = copy.deepcopy(changed["cells"][name])
            if name in blocks:
                written["attributes"].pop("BEL", None)
            assert written == entry, f"{name} changed"


def nearness(side, x):
    """Distance from the centre of the half, a tie going to the site nearer the centre column."""
    return abs(x - HALF_CENTRE[side]), abs(x - CENTRE)


def check_nearest(cells, placement, device):
    """Each row of a quadrant uses its sites nearest the centre of the half."""
    for (channel, kind), names in cells.items():
        side, rows = QUADRANTS[channel]
        used = {placement[name] for name in names}
        for row in rows[kind]:
            ranked = sorted((nearness(side, x), bel) for bel, (x, y) in quadrant_sites(device, channel, kind).items()
                            if y == row)
            taken = [bel in used for rank, bel in ranked]
            if taken != sorted(taken, reverse=True):
                first = taken.index(False)
                farther = [bel for (rank, bel), held in zip(ranked[first:], taken[first:]) if held]
                raise AssertionError(f"channel {channel} {kind} row {row}: {farther} used, {ranked[first][1]} free")


def check_order(cells, placement, device):
    """In name order the lower row fills first, each row from the centre column outwards."""
    for (channel, kind), names in cells.items():
        steps = [(y, abs(x - CENTRE)) for x, y, z in (device[kind][placement[name]] for name in names)]
        for index in range(len(steps) - 1):
            assert steps[index] < steps[index + 1], \
                f"channel {channel} {kind}: {names[index + 1]} on {placement[names[index + 1]]} " \
                f"after {names[index]} on {placement[names[index]]}"


def check_rows_shared(cells, placement, device):
    """The block RAMs of a channel fill both their rows equally."""
    for (channel, kind), names in cells.items():
        if kind != "DP16KD":
            continue
        rows = Counter(device[kind][placement[name]][1] for name in names)
        expected = {row: EBR_A_ROW for row in QUADRANTS[channel][1][kind]}
        assert rows == expected, f"channel {channel} block RAMs a row {dict(rows)}"


def check_free_sites(cells, placement, device):
    for channel in QUADRANTS:
        for kind in KINDS:
            sites = quadrant_sites(device, channel, kind)
            free = set(sites) - set(placement.values())
            expected = FREE_SITES[QUADRANTS[channel][0]][kind]
            assert len(free) == expected, \
                f"channel {channel}: {len(free)} {kind} sites free, not {expected}"


def check_free_columns(placement, device):
    """The sites left free are those listed for each half."""
    used = set(placement.values())
    for channel, (side, rows) in QUADRANTS.items():
        for kind in KINDS:
            for row in rows[kind]:
                free = {x for bel, (x, y) in quadrant_sites(device, channel, kind).items()
                        if y == row and bel not in used}
                assert free == FREE_COLUMNS[side][kind], \
                    f"channel {channel} {kind} row {row}: columns {sorted(free)} free"


def check_row_10_free(placement, device):
    taken = sorted(bel for bel in placement.values() if device["MULT18X18D"].get(bel, (0, 0, 0))[1] == 10)
    assert not taken, f"multiplier row 10 used {taken}"


def check_lanes(cells, placement, device):
    """Each pool lane sits on neighbouring sites of one row, but for one lane split by the change of row."""
    for (channel, kind), names in cells.items():
        if kind != "DP16KD":
            continue
        lanes = defaultdict(list)
        for name in names:
            match = LANE_BLOCK.search(name)
            if match:
                lanes[int(match.group(1))].append(placement[name])
        half = QUADRANTS[channel][0]
        split = []
        for lane, bels in sorted(lanes.items()):
            parts = defaultdict(list)
            for bel in bels:
                parts[device[kind][bel][1]].append(bel)
            if len(parts) > 1:
                split.append(lane)
            for row, part in parts.items():
                order = [name for distance, name in row_sites(device, kind, half, row)]
                positions = sorted(order.index(bel) for bel in part)
                assert positions == list(range(positions[0], positions[0] + len(part))), \
                    f"channel {channel} lane {lane} on {part} in row {row}"
        assert len(split) == 1, f"channel {channel} lanes split across rows {split}"


def rule_mapping(cells, device, rank, fill):
    """Sites chosen in each row by rank and handed out in name order by fill."""
    placement = {}
    for (channel, kind), names in cells.items():
        side, rows = QUADRANTS[channel]
        share = len(names) // len(rows[kind])
        chosen = []
        for row in rows[kind]:
            sites = [(x, y, bel) for bel, (x, y) in quadrant_sites(device, channel, kind).items() if y == row]
            chosen += sorted(sites, key=lambda site: rank(side, site[0]))[:share]
        chosen.sort(key=lambda site: fill(side, site[0], site[1]))
        placement.update(zip(names, (bel for x, y, bel in chosen)))
    return placement


def outwards(side, x, y):
    return y, abs(x - CENTRE)


def check_refused(result, output, channel, kind):
    assert result.returncode != 0, f"netlist accepted: {result.stdout}"
    message = result.stdout + result.stderr
    assert re.search(rf"\b{channel}\b", message) and kind in message, f"unclear message {message!r}"
    assert not output.exists(), "netlist written"


# ----------------------------------------------------------------------------
# Device sites
# ----------------------------------------------------------------------------
def tool_site_lists():
    spec = importlib.util.spec_from_file_location("floorplan", TOOL)
    floorplan = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(floorplan)
    return {"MULT18X18D": [f"X{x}/Y{row}/MULT18_{z}" for row in floorplan.MULT_ROWS
                           for x, z in floorplan.MULT_SITES],
            "DP16KD": [f"X{x}/Y{row}/EBR{z}" for row in floorplan.EBR_ROWS
                       for x, z in floorplan.EBR_SITES]}


def test_tool_sites_are_the_device_sites(device):
    check_site_lists(tool_site_lists(), device)


def test_site_check_catches_a_wrong_list(device):
    wrong = {kind: sorted(sites) for kind, sites in device.items()}
    wrong["MULT18X18D"][0] = "X66/Y34/MULT18_0"
    with pytest.raises(AssertionError):
        check_site_lists(wrong, device)


def test_device_rows(device):
    check_device_rows(device)


def test_row_check_catches_a_missing_row(device):
    wrong = {kind: dict(sites) for kind, sites in device.items()}
    wrong["DP16KD"] = {name: site for name, site in wrong["DP16KD"].items() if site[1] != 82}
    with pytest.raises(AssertionError):
        check_device_rows(wrong)


def test_device_halves(device):
    check_device_halves(device)


def test_half_check_catches_even_halves():
    layout = {kind: {f"X{CENTRE + sign * (2 + 2 * index)}/Y{row}/{kind}": (CENTRE + sign * (2 + 2 * index), row, 0)
                     for row in rows for sign in (-1, 1) for index in range(SITES_A_ROW // 2)}
              for kind, rows in (("MULT18X18D", MULT_ROWS), ("DP16KD", EBR_ROWS))}
    check_device_rows(layout)
    with pytest.raises(AssertionError):
        check_device_halves(layout)


def test_half_check_catches_a_centre_site(device):
    wrong = {kind: dict(sites) for kind, sites in device.items()}
    name = min(wrong["DP16KD"], key=lambda bel: abs(wrong["DP16KD"][bel][0] - CENTRE))
    x, y, z = wrong["DP16KD"][name]
    wrong["DP16KD"][name] = (CENTRE, y, z)
    with pytest.raises(AssertionError):
        check_device_halves(wrong)


# ----------------------------------------------------------------------------
# Four channels at full size
# ----------------------------------------------------------------------------
@pytest.fixture(scope="module")
def placed(tmp_path_factory):
    before = design()
    result, output = run_tool(tmp_path_factory.mktemp("design"), before)
    assert result.returncode == 0, result.stdout + result.stderr
    after = json.loads(output.read_text())
    placement = {name: entry["attributes"]["BEL"] for name, entry in top_cells(after).items()
                 if "BEL" in entry.get("attributes", {})}
    return before, after, channel_cells(before), placement


def test_design_counts(placed):
    before, after, cells, placement = placed
    assert {key: len(names) for key, names in cells.items()} == \
        {(channel, kind): count for channel in range(4) for kind, count in (("MULT18X18D", 24), ("DP16KD", 46))}


def test_channels_on_their_quadrants(placed, device):
    before, after, cells, placement = placed
    check_quadrants(cells, placement, device)


def test_no_site_twice(placed):
    before, after, cells, placement = placed
    check_unique(placement)


def test_other_cells_untouched(placed):
    before, after, cells, placement = placed
    check_untouched(before, after, cells)


def test_sites_nearest_half_centre(placed, device):
    before, after, cells, placement = placed
    check_nearest(cells, placement, device)


def test_listed_sites_stay_free(placed, device):
    before, after, cells, placement = placed
    check_free_columns(placement, device)
    check_row_10_free(placement, device)


def test_name_order(placed, device):
    before, after, cells, placement = placed
    check_order(cells, placement, device)


def test_block_rams_shared_between_rows(placed, device):
    before, after, cells, placement = placed
    check_rows_shared(cells, placement, device)


def test_free_site_counts(placed, device):
    before, after, cells, placement = placed
    check_free_sites(cells, placement, device)


def test_pool_lanes_side_by_side(placed, device):
    before, after, cells, placement = placed
    check_lanes(cells, placement, device)


def test_rule_mapping_is_the_placement(placed, device):
    before, after, cells, placement = placed
    assert rule_mapping(cells, device, nearness, outwards) == placement


# ----------------------------------------------------------------------------
# Checks against wrong mappings
# ----------------------------------------------------------------------------
def swap_across_quadrants(before, after, cells, placement, device):
    first, second = cells[(0, "MULT18X18D")][0], cells[(2, "MULT18X18D")][0]
    placement[first], placement[second] = placement[second], placement[first]
    check_quadrants(cells, placement, device)


def share_a_site(before, after, cells, placement, device):
    first, second = cells[(1, "DP16KD")][:2]
    placement[second] = placement[first]
    check_unique(placement)


def place_an_outside_cell(before, after, cells, placement, device):
    top_cells(after)["links[0].receiver.table_low.table_entries.0.0"]["attributes"]["BEL"] = "X4/Y22/EBR0"
    check_untouched(before, after, cells)


def place_the_spare_module(before, after, cells, placement, device):
    after["modules"]["spare"]["cells"]["channels[0].allocation.hull.weight_low.multiplier"]["attributes"]["BEL"] = \
        "X62/Y34/MULT18_4"
    check_untouched(before, after, cells)


def differ_from_the_rule(before, after, cells, placement, device):
    first, second = cells[(1, "MULT18X18D")][:2]
    placement[first], placement[second] = placement[second], placement[first]
    assert rule_mapping(cells, device, nearness, outwards) == placement


def take_an_outer_site(before, after, cells, placement, device):
    names = cells[(0, "MULT18X18D")]
    sites = quadrant_sites(device, 0, "MULT18X18D")
    free = set(sites) - set(placement.values())
    inner = min(names, key=lambda name: nearness("left", sites[placement[name]][0]))
    placement[inner] = max(free, key=lambda bel: nearness("left", sites[bel][0]))
    check_nearest(cells, placement, device)


def nearest_centre_column(before, after, cells, placement, device):
    placement.update(rule_mapping(cells, device, lambda side, x: abs(x - CENTRE), outwards))
    check_nearest(cells, placement, device)


def free_the_outer_columns(before, after, cells, placement, device):
    placement.update(rule_mapping(cells, device, lambda side, x: abs(x - CENTRE), outwards))
    check_free_columns(placement, device)


def take_a_listed_site(before, after, cells, placement, device):
    names = cells[(1, "MULT18X18D")]
    placement[names[-1]] = "X62/Y58/MULT18_4"
    check_free_columns(placement, device)


def swap_in_a_row(before, after, cells, placement, device):
    names = cells[(3, "DP16KD")]
    placement[names[1]], placement[names[2]] = placement[names[2]], placement[names[1]]
    check_order(cells, placement, device)


def swap_across_rows(before, after, cells, placement, device):
    names = cells[(0, "DP16KD")]
    placement[names[0]], placement[names[-1]] = placement[names[-1]], placement[names[0]]
    check_order(cells, placement, device)


def fill_from_the_half_centre(before, after, cells, placement, device):
    placement.update(rule_mapping(cells, device, nearness, lambda side, x, y: (y, nearness(side, x))))
    check_order(cells, placement, device)


def fill_inwards(before, after, cells, placement, device):
    placement.update(rule_mapping(cells, device, nearness, lambda side, x, y: (y, -abs(x - CENTRE))))
    check_order(cells, placement, device)


def move_a_block_down(before, after, cells, placement, device):
    """The first block of the upper row takes the next site out in the lower row, so the order holds."""
    names = cells[(0, "DP16KD")]
    x, lower, z = device["DP16KD"][placement[names[EBR_A_ROW - 1]]]
    placement[names[EBR_A_ROW]] = min((bel for bel, site in quadrant_sites(device, 0, "DP16KD").items()
                                       if site[1] == lower and abs(site[0] - CENTRE) > abs(x - CENTRE)),
                                      key=lambda bel: abs(device["DP16KD"][bel][0] - CENTRE))
    check_rows_shared(cells, placement, device)


def use_row_10(before, after, cells, placement, device):
    placement[cells[(0, "MULT18X18D")][0]] = "X62/Y10/MULT18_4"
    check_row_10_free(placement, device)


def trim_left_halves(before, after, cells, placement, device):
    """Without the two outermost sites of each left half row, a left quadrant keeps 2 and 6 free."""
    trimmed = {}
    for kind in KINDS:
        outermost = {name for row in set(y for x, y, z in device[kind].values())
                     for distance, name in row_sites(device, kind, "left", row)[-2:]}
        trimmed[kind] = {name: site for name, site in device[kind].items() if name not in outermost}
    check_free_sites(cells, placement, trimmed)


def swap_between_lanes(before, after, cells, placement, device):
    first, second = (f"channels[2].allocation.search.pool[{lane}].storage.blocks[0].ram" for lane in (0, 2))
    placement[first], placement[second] = placement[second], placement[first]
    check_lanes(cells, placement, device)


def keep_lanes_in_whole_rows(before, after, cells, placement, device):
    for channel, (half, rows) in QUADRANTS.items():
        names = [name for name in cells[(channel, "DP16KD")] if LANE_BLOCK.search(name)]
        lower, upper = (row_sites(device, "DP16KD", half, row) for row in rows["DP16KD"])
        for name, (distance, bel) in zip(names, lower[:24] + upper):
            placement[name] = bel
    check_lanes(cells, placement, device)


@pytest.mark.parametrize("corrupt", [swap_across_quadrants, share_a_site, place_an_outside_cell,
                                     place_the_spare_module, differ_from_the_rule, take_an_outer_site,
                                     nearest_centre_column, free_the_outer_columns, take_a_listed_site,
                                     swap_in_a_row, swap_across_rows, fill_from_the_half_centre,
                                     fill_inwards, move_a_block_down, use_row_10, trim_left_halves,
                                     swap_between_lanes, keep_lanes_in_whole_rows])
def test_checks_catch_wrong_mappings(placed, device, corrupt):
    before, after, cells, placement = copy.deepcopy(placed)
    with pytest.raises(AssertionError):
        corrupt(before, after, cells, placement, device)


# ----------------------------------------------------------------------------
# Refused netlists
# ----------------------------------------------------------------------------
SPARE_NAMES = {"MULT18X18D": "allocation.hull.spare{index}.multiplier",
               "DP16KD": "allocation.search.spare{index}.ram"}
BLOCK_COUNTS = {"MULT18X18D": len(MULTIPLIERS), "DP16KD": len(BLOCK_RAMS)}


def filled(device, channel, kind, surplus):
    count = len(quadrant_sites(device, channel, kind)) + surplus - BLOCK_COUNTS[kind]
    return design([(kind, f"channels[{channel}]." + SPARE_NAMES[kind].format(index=index))
                   for index in range(count)])


@pytest.mark.parametrize("kind", KINDS)
@pytest.mark.parametrize("channel", sorted(QUADRANTS))
def test_full_quadrant_accepted(tmp_path, device, channel, kind):
    netlist = filled(device, channel, kind, 0)
    result, output = run_tool(tmp_path, netlist)
    assert result.returncode == 0, result.stdout + result.stderr
    placement = {name: entry["attributes"]["BEL"] for name, entry in top_cells(json.loads(output.read_text())).items()
                 if "BEL" in entry["attributes"]}
    cells = channel_cells(netlist)
    check_quadrants(cells, placement, device)
    check_unique(placement)
    check_order(cells, placement, device)
    assert set(quadrant_sites(device, channel, kind)) <= set(placement.values())


@pytest.mark.parametrize("kind", KINDS)
@pytest.mark.parametrize("channel", sorted(QUADRANTS))
def test_overfull_quadrant_refused(tmp_path, device, channel, kind):
    result, output = run_tool(tmp_path, filled(device, channel, kind, 1))
    check_refused(result, output, channel, kind)


@pytest.mark.parametrize("channel, kind", [
    (4, "MULT18X18D"),
    (9, "DP16KD"),
    (12, "MULT18X18D"),
])
def test_channel_without_quadrant_refused(tmp_path, channel, kind):
    name = f"channels[{channel}]." + SPARE_NAMES[kind].format(index=0)
    result, output = run_tool(tmp_path, design([(kind, name)]))
    check_refused(result, output, channel, kind)


def test_refusal_check_catches_an_accepted_netlist(tmp_path):
    result, output = run_tool(tmp_path, design())
    with pytest.raises(AssertionError):
        check_refused(result, output, 0, "MULT18X18D")


# ----------------------------------------------------------------------------
# Ties at the edge of the used sites
# ----------------------------------------------------------------------------
TIE_COUNTS = {0: 26, 1: 22, 2: 18, 3: 14}


def tied_design():
    netlist = design([("MULT18X18D", "channels[0]." + SPARE_NAMES["MULT18X18D"].format(index=index))
                      for index in range(2)])
    cells = top_cells(netlist)
    for channel, count in TIE_COUNTS.items():
        names = sorted(name for name, entry in cells.items()
                       if entry["type"] == "MULT18X18D" and name.startswith(f"channels[{channel}]."))
        for name in names[count:]:
            del cells[name]
    return netlist


def tied_pair(cells, device, channel):
    """The last multiplier site taken and its free twin, equally far from the centre of the half."""
    side = QUADRANTS[channel][0]
    ranked = sorted((nearness(side, x), bel) for bel, (x, y) in quadrant_sites(device, channel, "MULT18X18D").items())
    count = len(cells[(channel, "MULT18X18D")])
    (last_rank, last), (next_rank, following) = ranked[count - 1], ranked[count]
    assert last_rank[0] == next_rank[0], f"channel {channel}: no tie after {count} multipliers"
    return last, following


@pytest.fixture(scope="module")
def tied(tmp_path_factory, device):
    before = tied_design()
    result, output = run_tool(tmp_path_factory.mktemp("tied"), before)
    assert result.returncode == 0, result.stdout + result.stderr
    placement = {name: entry["attributes"]["BEL"] for name, entry in top_cells(json.loads(output.read_text())).items()
                 if "BEL" in entry["attributes"]}
    cells = channel_cells(before)
    for channel in TIE_COUNTS:
        tied_pair(cells, device, channel)
    return cells, placement


def test_ties_go_to_the_centre_column(tied, device):
    cells, placement = tied
    assert {channel: len(cells[(channel, "MULT18X18D")]) for channel in TIE_COUNTS} == TIE_COUNTS
    check_quadrants(cells, placement, device)
    check_unique(placement)
    check_nearest(cells, placement, device)
    check_order(cells, placement, device)


@pytest.mark.parametrize("channel", sorted(TIE_COUNTS))
def test_nearest_check_catches_a_broken_tie(tied, device, channel):
    cells, placement = copy.deepcopy(tied)
    taken, twin = tied_pair(cells, device, channel)
    holder = next(name for name in cells[(channel, "MULT18X18D")] if placement[name] == taken)
    placement[holder] = twin
    with pytest.raises(AssertionError):
        check_nearest(cells, placement, device)


def test_tie_check_catches_a_design_without_ties(device):
    cells = channel_cells(design())
    with pytest.raises(AssertionError):
        tied_pair(cells, device, 0)
