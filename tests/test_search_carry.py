# ============================================================================
# test_search_carry.py : hand-built carry chains of the search unit
# ============================================================================

import re
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SOURCE = ROOT / "rtl" / "search" / "threshold_scan.sv"
CASES = ROOT / "tests" / "cases" / "search_carry"
BANNER = "// " + "=" * 76 + "\n// select_adder"


def cell_library():
    result = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True)
    if result.returncode != 0:
        pytest.fail("yosys-config is not installed")
    folder = Path(result.stdout.strip()) / "lattice"
    if not (folder / "ccu2c_sim.vh").exists():
        pytest.fail(f"{folder / 'ccu2c_sim.vh'} is missing")
    return folder


def accumulator_source():
    text = SOURCE.read_text()
    start = text.find(BANNER)
    if start < 0:
        pytest.fail(f"no select_adder in {SOURCE}")
    return text[start:]


def simulate(folder, gate_text, model_text, width, addend=None):
    if shutil.which("iverilog") is None:
        pytest.fail("iverilog is not installed")
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "gate.sv").write_text(gate_text)
    (folder / "model.sv").write_text(model_text)
    image = folder / "bench.vvp"
    if addend is None:
        top, bench, parameters = "subtract_bench", "subtract_bench.sv", [f"-Psubtract_bench.WIDTH={width}"]
    else:
        top, bench, parameters = "bench", "bench.sv", [f"-Pbench.WIDTH={width}", f"-Pbench.ADDEND={addend}"]
    build = subprocess.run(["iverilog", "-g2012", f"-I{cell_library()}", "-s", top] + parameters +
                           ["-o", str(image), str(CASES / bench), str(folder / "gate.sv"),
                            str(folder / "model.sv"), str(CASES / "cells.v")], capture_output=True, text=True)
    if build.returncode != 0:
        pytest.fail(f"iverilog failed:\n{build.stderr[-3000:]}")
    run = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=300)
    match = re.search(r"checks (\d+) errors (\d+)", run.stdout)
    if match is None:
        pytest.fail(f"the bench printed no result:\n{run.stdout[-2000:]}")
    return int(match.group(1)), int(match.group(2))


def variants(text):
    # the carry cells are the SYNTHESIS branch, the model the other one
    def named(prefix):
        return (text.replace("module limit_accumulator", f"module {prefix}_accumulator")
                    .replace("select_adder", f"{prefix}_select_adder")
                    .replace("add_subtract", f"{prefix}_add_subtract"))
    return "`define SYNTHESIS\n" + named("gate") + "`undef SYNTHESIS\n", named("model")


# the widths of the search unit's chains: the sums, the walk total, the row
# word and the window start
@pytest.mark.parametrize("width,addend", [(27, 19), (27, 16), (16, 16), (14, 14), (6, 6)])
def test_carry_cells_match_the_model(tmp_path, width, addend):
    gate, model = variants(accumulator_source())
    checks, errors = simulate(tmp_path, gate, model, width, addend)
    assert checks == 40000
    assert errors == 0


def test_add_subtract_matches_the_model(tmp_path):
    gate, model = variants(accumulator_source())
    checks, errors = simulate(tmp_path, gate, model, 15)
    assert checks == 40000
    assert errors == 0


def test_subtract_bench_catches_a_wrong_cell(tmp_path):
    text = accumulator_source()
    assert "16'h96AA" in text
    gate, model = variants(text)
    checks, errors = simulate(tmp_path, gate.replace("16'h96AA", "16'h96AB"), model, 15)
    assert checks == 40000
    assert errors > 0


def test_carry_bench_catches_a_wrong_cell(tmp_path):
    text = accumulator_source()
    assert "16'h665A" in text
    gate, model = variants(text)
    checks, errors = simulate(tmp_path, gate.replace("16'h665A", "16'h665E"), model, 27, 19)
    assert checks == 40000
    assert errors > 0
