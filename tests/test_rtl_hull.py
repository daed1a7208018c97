# ============================================================================
# test_rtl_hull.py : hull builder RTL against the model in two simulators
# ============================================================================

import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tools"))

import alloc_sim        # noqa: E402
import alloc_vectors    # noqa: E402
import hull_vectors     # noqa: E402

BUILD = ROOT / "build" / "alloc-rtl" / "tests"
SIMULATORS = ("verilator", "icarus")

# The edge frame starts with hand-made blocks (full-width operands, ties,
# vertical segments, zero weight) and has a lossless floor. The open frame
# has budgets large enough that no floor forms, so every segment is output.
CASES = {
    "edges": dict(width=256, height=128, layers=4, seed=1),
    "open": dict(width=512, height=256, seed=2, budgets=[100_000_000], edges=False),
}


# The merge frame has pass slopes within a few code steps of each other, so
# most hull points merge, many of them down to the first output point.
MERGE_BLOCKS = 120


@pytest.fixture(scope="module")
def vectors():
    folders = {}
    for name, options in CASES.items():
        folder = BUILD / f"hull-{name}"
        alloc_vectors.generate(folder, **options)
        folders[name] = folder
    folders["merges"] = BUILD / "hull-merges"
    hull_vectors.write(folders["merges"], hull_vectors.merge_frame(MERGE_BLOCKS, 3), 100_000_000)
    return folders


def run(folder, simulator, **plusargs):
    arguments = {"in": folder / "hull_in.txt", "out": folder / "hull_out.txt", "timeout": 100_000}
    arguments.update(plusargs)
    code, text = alloc_sim.run("hull", simulator, arguments, timeout=300)
    return code, text


@pytest.mark.parametrize("simulator", SIMULATORS)
@pytest.mark.parametrize("case", sorted(CASES) + ["merges"])
def test_hull_matches_model(vectors, case, simulator):
    code, text = run(vectors[case], simulator)
    assert code == 0, text
    assert "PASS hull_builder" in text, text


def test_hull_without_stalls(vectors):
    code, text = run(vectors["open"], "verilator", input_stall=0, output_stall=0)
    assert "PASS hull_builder" in text, text
    cycles = int(re.search(r"hull cycles (\d+)", text).group(1))
    passes = int(re.search(r"(\d+) passes", text).group(1))
    # the specification bounds a record at one every 4.8 alloc cycles
    assert cycles < 4.8 * passes


def test_hull_detects_a_wrong_entry(vectors, tmp_path):
    lines = (vectors["edges"] / "hull_out.txt").read_text().splitlines()
    index = next(i for i, line in enumerate(lines) if line.startswith("0 "))
    fields = lines[index].split()
    fields[2] = str(int(fields[2]) + 1)
    lines[index] = " ".join(fields)
    (tmp_path / "hull_out.txt").write_text("\n".join(lines) + "\n")
    (tmp_path / "hull_in.txt").write_text((vectors["edges"] / "hull_in.txt").read_text())
    code, text = run(tmp_path, "icarus")
    assert "PASS hull_builder" not in text
    assert "MISMATCH entry" in text, text


def rate(folder):
    code, text = run(folder, "verilator", input_stall=0, output_stall=0, timeout=2_000_000)
    assert "PASS hull_builder" in text, text
    cycles = int(re.search(r"hull cycles (\d+)", text).group(1))
    passes = int(re.search(r"(\d+) passes", text).group(1))
    return cycles, passes


def test_hull_worst_case_rate():
    # every block of the frame has 46 passes
    folder = BUILD / "hull-worst"
    summary = hull_vectors.write(folder, hull_vectors.worst_frame(1), 100_000_000)
    assert summary["passes"] == 54_510
    cycles, passes = rate(folder)
    assert cycles < 4.8 * passes


@pytest.mark.full
def test_hull_full_frame_rate():
    folder = BUILD / "hull-full"
    _, blocks = alloc_vectors.make_frame(1920, 1080, 1)
    total = sum(b["passes"][-1][0] for b in blocks if b["passes"])
    share = max(18, total // 8)
    hull_vectors.write(folder, blocks, sum(max(18, share * (k + 1) // 4) for k in range(4)))
    cycles, passes = rate(folder)
    assert cycles < 4.8 * passes


# ----------------------------------------------------------------------------
# DSP mapping of the compare unit
# ----------------------------------------------------------------------------
# The synthesis branch of dsp_product instantiates MULT18X18D. Yosys writes
# that branch out as a netlist, which runs beside the RTL branch with a model
# of the registered multiplier.

def mapped_netlist(folder):
    folder.mkdir(parents=True, exist_ok=True)
    netlist = folder / "compare_mapped.v"
    script = (f"read_slang {ROOT / 'rtl/hull/compare_unit.sv'} --top compare_unit; "
              "hierarchy -top compare_unit; proc; flatten; opt; "
              f"rename compare_unit compare_mapped; write_verilog -noattr {netlist}")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    return netlist


def run_mapped(folder, netlist):
    binary = folder / "compare_unit_tb.vvp"
    sources = [ROOT / "tb/hull/compare_unit_tb.sv", netlist, ROOT / "tb/hull/mult18x18d_model.sv",
               ROOT / "rtl/hull/compare_unit.sv"]
    result = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "compare_unit_tb"] + sources,
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    result = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, timeout=300)
    return result.stdout


def test_compare_unit_dsp_mapping():
    folder = BUILD / "compare-mapped"
    netlist = mapped_netlist(folder)
    assert netlist.read_text().count("MULT18X18D #(") == 6
    text = run_mapped(folder, netlist)
    assert "PASS compare_unit" in text, text


def test_compare_unit_mapping_check_catches_swapped_bits():
    folder = BUILD / "compare-mapped-fault"
    netlist = mapped_netlist(folder)
    text = netlist.read_text()
    assert ".A0(rise_new[0])" in text
    text = text.replace(".A0(rise_new[0])", ".A0(rise_new[1])", 1)
    netlist.write_text(text)
    text = run_mapped(folder, netlist)
    assert "FAIL compare_unit" in text, text


# ----------------------------------------------------------------------------
# Carry-chain select adders
# ----------------------------------------------------------------------------
# The synthesis branch of select_add instantiates CCU2C cells with a selection
# folded into their INIT. Its netlist runs beside the RTL branch with the
# CCU2C model that Yosys ships for simulation.

def select_add_netlist(folder):
    folder.mkdir(parents=True, exist_ok=True)
    netlist = folder / "select_add_mapped.v"
    script = (f"read_slang {ROOT / 'rtl/hull/compare_unit.sv'} {ROOT / 'tb/hull/select_add_tb.sv'} "
              "--top select_add_set; hierarchy -top select_add_set; proc; flatten; opt; "
              f"rename select_add_set select_add_set_mapped; write_verilog -noattr {netlist}")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    return netlist


def run_select_add(folder, netlist):
    models = Path(subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True,
                                 check=True).stdout.strip()) / "ecp5"
    binary = folder / "select_add_tb.vvp"
    sources = [ROOT / "tb/hull/select_add_tb.sv", netlist, ROOT / "rtl/hull/compare_unit.sv",
               models / "common_sim.vh", models / "ccu2c_sim.vh"]
    result = subprocess.run(["iverilog", "-g2012", "-I", models, "-o", binary, "-s", "select_add_tb"]
                            + sources, capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    result = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, timeout=300)
    return result.stdout


def test_select_add_carry_mapping():
    folder = BUILD / "select-add-mapped"
    netlist = select_add_netlist(folder)
    assert netlist.read_text().count("CCU2C #(") == 28 + 9 + 17
    text = run_select_add(folder, netlist)
    assert "PASS select_add" in text, text


def test_select_add_check_catches_a_wrong_generate_term():
    folder = BUILD / "select-add-fault"
    netlist = select_add_netlist(folder)
    text = netlist.read_text()
    assert ".INIT1(16'h99c3)" in text
    text = text.replace(".INIT1(16'h99c3)", ".INIT1(16'h99cc)", 1)
    netlist.write_text(text)
    text = run_select_add(folder, netlist)
    assert "FAIL select_add" in text, text


# ----------------------------------------------------------------------------
# LUT4 selections
# ----------------------------------------------------------------------------
# The synthesis branches of select_four and select_eight instantiate LUT4 and
# PFUMX cells. Their netlist runs beside the RTL branch with the LUT4 and
# PFUMX models that Yosys ships for simulation.

def select_lut_netlist(folder):
    folder.mkdir(parents=True, exist_ok=True)
    netlist = folder / "select_lut_mapped.v"
    script = (f"read_slang {ROOT / 'rtl/hull/compare_unit.sv'} {ROOT / 'tb/hull/select_lut_tb.sv'} "
              "--top select_lut_set; hierarchy -top select_lut_set; proc; flatten; opt; "
              f"rename select_lut_set select_lut_set_mapped; write_verilog -noattr {netlist}")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    return netlist


def run_select_lut(folder, netlist):
    models = Path(subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True,
                                 check=True).stdout.strip()) / "ecp5"
    binary = folder / "select_lut_tb.vvp"
    sources = [ROOT / "tb/hull/select_lut_tb.sv", netlist, ROOT / "rtl/hull/compare_unit.sv",
               models / "common_sim.vh"]
    result = subprocess.run(["iverilog", "-g2012", "-I", models, "-o", binary, "-s", "select_lut_tb"]
                            + sources, capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    result = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, timeout=300)
    return result.stdout


def test_select_lut_mapping():
    folder = BUILD / "select-lut-mapped"
    netlist = select_lut_netlist(folder)
    text = netlist.read_text()
    assert text.count("LUT4 #(") == 2 * 8 + 4 * 8
    assert text.count("PFUMX ") == 8
    text = run_select_lut(folder, netlist)
    assert "PASS select_lut" in text, text


def test_select_lut_check_catches_a_wrong_table():
    folder = BUILD / "select-lut-fault"
    netlist = select_lut_netlist(folder)
    text = netlist.read_text()
    first = re.search(r"\.INIT\(16'h([0-9a-f]{4})\)", text)
    assert first is not None
    wrong = f"{int(first.group(1), 16) ^ 0x0100:04x}"
    text = text.replace(first.group(0), f".INIT(16'h{wrong})", 1)
    netlist.write_text(text)
    text = run_select_lut(folder, netlist)
    assert "FAIL select_lut" in text, text
