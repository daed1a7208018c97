# ============================================================================
# test_ff_legalise.py : LSR legalisation between placement and routing
# ============================================================================

import json
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

from test_soft_resets import synthesize

ROOT = Path(__file__).resolve().parent.parent
TOOL = ROOT / "tools" / "ff_legalise.py"
DEVICE = ["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--out-of-context", "--seed", "1"]


def run(command, folder, name):
    result = subprocess.run([str(part) for part in command], cwd=folder, capture_output=True, text=True,
                            timeout=900)
    (folder / f"{name}.log").write_text(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


def ff_bels(netlist):
    module = next(iter(netlist["modules"].values()))
    return {name: cell for name, cell in module["cells"].items() if cell["type"] == "TRELLIS_FF"}


def test_placed_without_lsr_repaired_and_routed(tmp_path):
    if shutil.which("nextpnr-ecp5") is None:
        pytest.fail("nextpnr-ecp5 is not installed")
    synthesize(tmp_path)
    original = tmp_path / "soft_case.json"
    code, text = run([sys.executable, TOOL, "strip", original, tmp_path / "strip.json"], tmp_path, "strip")
    assert code == 0 and "LSR removed from 16 flip-flops" in text, text
    code, text = run(DEVICE + ["--json", tmp_path / "strip.json", "--no-route",
                               "--write", tmp_path / "placed.json"], tmp_path, "place")
    assert code == 0, text[-2000:]
    code, text = run([sys.executable, TOOL, "repair", original, tmp_path / "placed.json",
                      tmp_path / "legal.json"], tmp_path, "repair")
    assert code == 0 and "LSR restored on 16 flip-flops" in text, text
    legal = json.loads((tmp_path / "legal.json").read_text())
    lsr = {name: cell["connections"].get("LSR") for name, cell in ff_bels(legal).items()}
    assert sum(1 for bits in lsr.values() if bits) == 16, lsr
    code, text = run([sys.executable, TOOL, "check", tmp_path / "legal.json"], tmp_path, "check")
    assert code == 0, text
    code, text = run(DEVICE + ["--json", tmp_path / "legal.json", "--no-pack", "--no-place",
                               "--write", tmp_path / "routed.json"], tmp_path, "route")
    assert code == 0 and "Max frequency for clock" in text, text[-2000:]


def tile_case(path, members):
    """A netlist of flip-flops given as (BEL, LSR bits) in one module."""
    ports = {"LSR": "input", "CLK": "input", "DI": "input", "Q": "output"}
    cells = {}
    for index, (bel, lsr) in enumerate(members):
        cells[f"ff{index}"] = {"type": "TRELLIS_FF", "parameters": {"SRMODE": "LSR_OVER_CE"},
                               "attributes": {"NEXTPNR_BEL": bel}, "port_directions": ports,
                               "connections": {"CLK": [2], "LSR": lsr, "DI": [7 + index], "Q": [20 + index]}}
    path.write_text(json.dumps({"modules": {"top": {"attributes": {"top": 1}, "cells": cells,
                                                    "netnames": {}, "ports": {}}}}))
    return path


def test_check_takes_two_lsr_nets_and_free_slices_in_a_tile(tmp_path):
    good = tile_case(tmp_path / "good.json", [("X10/Y10/SLICEA.FF0", [5]), ("X10/Y10/SLICEA.FF1", [5]),
                                               ("X10/Y10/SLICEB.FF0", [6]), ("X10/Y10/SLICEC.FF0", [])])
    code, text = run([sys.executable, TOOL, "check", good], tmp_path, "check")
    assert code == 0 and "0 illegal tiles or slices" in text, text


def test_check_refuses_a_third_lsr_net_in_a_tile(tmp_path):
    bad = tile_case(tmp_path / "bad.json", [("X10/Y10/SLICEA.FF0", [5]), ("X10/Y10/SLICEB.FF0", [6]),
                                             ("X10/Y10/SLICED.FF1", [8])])
    code, text = run([sys.executable, TOOL, "check", bad], tmp_path, "check")
    assert code == 1 and "needs 3 LSR wires" in text, text


def test_check_refuses_two_lsr_nets_in_a_slice(tmp_path):
    bad = tile_case(tmp_path / "bad.json", [("X10/Y10/SLICEA.FF0", [5]), ("X10/Y10/SLICEA.FF1", [])])
    code, text = run([sys.executable, TOOL, "check", bad], tmp_path, "check")
    assert code == 1 and "SLICEA mixes control sets" in text, text


def test_two_lsr_nets_and_a_free_slice_route_in_one_tile(tmp_path):
    if shutil.which("nextpnr-ecp5") is None or shutil.which("yosys") is None:
        pytest.fail("yosys or nextpnr-ecp5 is not installed")
    source = ROOT / "tests" / "cases" / "ff_legalise" / "two_resets.v"
    code, text = run(["yosys", "-q", "-p", f"read_verilog {source}; synth_ecp5 -top two_resets "
                      f"-json {tmp_path / 'case.json'}"], tmp_path, "synth")
    assert code == 0, text
    # a textual configuration needs the I/O ring, whose pins this case leaves to nextpnr
    full_device = [part for part in DEVICE if part != "--out-of-context"] + ["--lpf-allow-unconstrained"]
    code, text = run(full_device + ["--json", tmp_path / "case.json", "--no-route",
                               "--write", tmp_path / "placed.json"], tmp_path, "place")
    assert code == 0, text[-2000:]
    netlist = json.loads((tmp_path / "placed.json").read_text())
    ffs = ff_bels(netlist)
    by_lsr = sorted(ffs, key=lambda name: (bool(ffs[name]["connections"].get("LSR")), name))
    assert [bool(ffs[name]["connections"].get("LSR")) for name in by_lsr] == [False, True, True], by_lsr
    for name, slice_letter in zip(by_lsr, "CAB"):
        ffs[name]["attributes"]["NEXTPNR_BEL"] = f"X30/Y30/SLICE{slice_letter}.FF0"
    (tmp_path / "mixed.json").write_text(json.dumps(netlist))
    code, text = run([sys.executable, TOOL, "check", tmp_path / "mixed.json"], tmp_path, "check")
    assert code == 0, text
    code, text = run(full_device + ["--json", tmp_path / "mixed.json", "--no-pack", "--no-place",
                                    "--textcfg", tmp_path / "mixed.config",
                               "--write", tmp_path / "routed.json"], tmp_path, "route")
    assert code == 0, text[-2000:]
    config = (tmp_path / "mixed.config").read_text()
    tiles = [block for block in config.split("\n.tile ") if block.startswith("R30C30:PLC2")]
    assert len(tiles) == 1, "no configuration of tile R30C30"
    arcs = {line.split()[1] for block in tiles for line in block.splitlines() if line.startswith("arc:")}
    assert {"LSR0", "LSR1", "MUXLSR0", "MUXLSR1"} <= arcs, sorted(arcs)
    assert "MUXLSR2" not in arcs, sorted(arcs)


def test_check_counts_the_lsr_wire_of_distributed_ram(tmp_path):
    case = tile_case(tmp_path / "ram.json", [("X10/Y10/SLICEC.FF0", [5]), ("X10/Y10/SLICED.FF0", [6])])
    netlist = json.loads(case.read_text())
    netlist["modules"]["top"]["cells"]["ram"] = {
        "type": "TRELLIS_COMB", "parameters": {"MODE": "DPRAM"},
        "attributes": {"NEXTPNR_BEL": "X10/Y10/SLICEA.K0"},
        "port_directions": {"WCK": "input", "WRE": "input"}, "connections": {"WCK": [2], "WRE": [9]}}
    case.write_text(json.dumps(netlist))
    code, text = run([sys.executable, TOOL, "check", case], tmp_path, "check")
    assert code == 1 and "needs 3 LSR wires" in text, text


def mux_case(path, flip_flops):
    """Flip-flops that take their data through M, beside a mux in SLICEA.K0 of X10/Y10."""
    case = tile_case(path, flip_flops)
    netlist = json.loads(case.read_text())
    cells = netlist["modules"]["top"]["cells"]
    for cell in cells.values():
        cell["connections"]["M"] = cell["connections"].pop("DI")
    cells["mux"] = {
        "type": "TRELLIS_COMB", "parameters": {"MODE": "LOGIC"},
        "attributes": {"NEXTPNR_BEL": "X10/Y10/SLICEA.K0"},
        "port_directions": {"M": "input", "F": "output"}, "connections": {"M": [40], "F": [41]}}
    case.write_text(json.dumps(netlist))
    return case


def test_check_refuses_a_flip_flop_on_the_m_wire_of_a_mux(tmp_path):
    good = mux_case(tmp_path / "good.json", [("X10/Y10/SLICEA.FF1", [5])])
    code, text = run([sys.executable, TOOL, "check", good], tmp_path, "check")
    assert code == 0, text
    bad = mux_case(tmp_path / "bad.json", [("X10/Y10/SLICEA.FF0", [5])])
    code, text = run([sys.executable, TOOL, "check", bad], tmp_path, "check")
    assert code == 1 and "shares M0 of X10/Y10/SLICEA with a mux" in text, text


def test_repair_keeps_moved_flip_flops_off_the_m_wire_of_a_mux(tmp_path):
    sys.path.insert(0, str(ROOT / "tools"))
    import ff_legalise
    case = mux_case(tmp_path / "case.json", [("X10/Y10/SLICEB.FF0", [5])])
    module = json.loads(case.read_text())["modules"]["top"]
    placement = ff_legalise.Placement(module)
    legaliser = ff_legalise.Legaliser(placement, {(10, 10)})
    moved = json.loads(json.dumps(module["cells"]["ff0"]))
    moved["attributes"] = {}
    moved["connections"]["LSR"] = [6]
    module["cells"]["moved"] = moved
    assert legaliser.fits((10, 10), "moved") == (0, 1)
    placement.m_taken.clear()
    assert legaliser.fits((10, 10), "moved") == (0, 0)
