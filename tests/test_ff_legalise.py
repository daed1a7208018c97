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


def test_check_refuses_mixed_lsr_in_a_tile(tmp_path):
    ports = {"LSR": "input", "CLK": "input", "DI": "input", "Q": "output"}
    cells = {}
    for index, lsr in enumerate([[5], [5], [6]]):
        cells[f"ff{index}"] = {"type": "TRELLIS_FF", "parameters": {"SRMODE": "LSR_OVER_CE"},
                               "attributes": {"NEXTPNR_BEL": f"X10/Y10/SLICEA.FF{index % 2}"
                                              if index < 2 else "X10/Y10/SLICEB.FF0"},
                               "port_directions": ports,
                               "connections": {"CLK": [2], "LSR": lsr, "DI": [7 + index], "Q": [20 + index]}}
    bad = tmp_path / "bad.json"
    bad.write_text(json.dumps({"modules": {"top": {"attributes": {"top": 1}, "cells": cells,
                                                   "netnames": {}, "ports": {}}}}))
    code, text = run([sys.executable, TOOL, "check", bad], tmp_path, "check")
    assert code == 1 and "mixes 2 clock and LSR sets" in text, text
