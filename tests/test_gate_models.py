# ============================================================================
# test_gate_models.py : block RAM and multiplier models against the RTL
# ============================================================================

import re
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "gate_models"
MODELS = ROOT / "tb" / "models" / "ecp5_gate_models.sv"
PRODUCT = ROOT / "rtl" / "hull" / "compare_unit.sv"
CELLS = Path("/usr/local/share/yosys/ecp5/cells_sim.v")


def run(command, log, cwd):
    with open(log, "w") as out:
        try:
            result = subprocess.run([str(c) for c in command], cwd=cwd, stdout=out,
                                    stderr=subprocess.STDOUT, timeout=600)
        except FileNotFoundError:
            pytest.fail(f"{command[0]} is not installed")
    if result.returncode != 0:
        tail = "\n".join(Path(log).read_text(errors="replace").splitlines()[-15:])
        pytest.fail(f"{Path(str(command[0])).name} failed:\n{tail}")


@pytest.fixture(scope="module")
def netlist(tmp_path_factory):
    if not CELLS.exists():
        pytest.fail(f"{CELLS} is missing")
    folder = tmp_path_factory.mktemp("gate_models")
    run(["yosys", "-q", "-p", f"read_slang --top memories {CASES / 'memories.sv'}; "
         "synth_ecp5 -top memories; rename memories gate_memories; "
         f"tee -q -o {folder / 'stat.txt'} stat; write_verilog -noattr {folder / 'gate.v'}"],
        folder / "yosys.log", folder)
    return folder


def simulate(folder, models, name):
    # the installed cell models repeat a DP16KD black box, and the first definition is kept
    run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MODDUP",
         f"-I{CELLS.parent}", "--top-module", "bench", "-Mdir", folder / name, "-o", "bench",
         models, CELLS, folder / "gate.v", CASES / "memories.sv", CASES / "bench.sv"],
        folder / f"{name}.log", folder)
    output = subprocess.run([folder / name / "bench"], capture_output=True, text=True, timeout=300).stdout
    match = re.search(r"checks (\d+) errors (\d+)", output)
    assert match, output
    return int(match.group(1)), int(match.group(2))


def test_netlist_uses_the_modelled_cells(netlist):
    stat = (netlist / "stat.txt").read_text()
    assert re.search(r"\b3\s+DP16KD\b", stat), stat
    assert re.search(r"\b2\s+MULT18X18D\b", stat), stat


def test_models_match_rtl(netlist):
    checks, errors = simulate(netlist, MODELS, "good")
    assert checks > 50_000 and errors == 0


def test_swapped_halves_are_caught(netlist):
    text = MODELS.read_text()
    bad = text.replace("out_low <= rows[{address_b[13:5], 1'b0}];", "out_low <= rows[{address_b[13:5], 1'b1}];")
    assert bad != text
    path = netlist / "bad_models.sv"
    path.write_text(bad)
    checks, errors = simulate(netlist, path, "bad")
    assert errors > 0


# ----------------------------------------------------------------------------
# registered multiplier of the hull builder
# ----------------------------------------------------------------------------

@pytest.fixture(scope="module")
def product_netlist(tmp_path_factory):
    folder = tmp_path_factory.mktemp("gate_product")
    run(["yosys", "-q", "-p", f"read_slang -D SYNTHESIS --top dsp_product {PRODUCT}; "
         "synth_ecp5 -top dsp_product; rename dsp_product gate_dsp_product; "
         f"tee -q -o {folder / 'stat.txt'} stat; write_verilog -noattr {folder / 'gate.v'}"],
        folder / "yosys.log", folder)
    return folder


def simulate_product(folder, models, name):
    run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MODDUP",
         f"-I{CELLS.parent}", "--top-module", "product_bench", "-Mdir", folder / name, "-o", "bench",
         models, CELLS, folder / "gate.v", PRODUCT, CASES / "product_bench.sv"],
        folder / f"{name}.log", folder)
    output = subprocess.run([folder / name / "bench"], capture_output=True, text=True, timeout=300).stdout
    match = re.search(r"checks (\d+) errors (\d+)", output)
    assert match, output
    return int(match.group(1)), int(match.group(2))


def test_product_netlist_uses_registered_multiplier(product_netlist):
    stat = (product_netlist / "stat.txt").read_text()
    assert re.search(r"\b1\s+MULT18X18D\b", stat), stat
    assert not re.search(r"TRELLIS_FF", stat), stat
    gate = (product_netlist / "gate.v").read_text()
    assert '.REG_OUTPUT_CLK("CLK0")' in gate, gate[:2000]


def test_registered_multiplier_matches_rtl(product_netlist):
    checks, errors = simulate_product(product_netlist, MODELS, "good")
    assert checks > 10_000 and errors == 0


def test_missing_output_register_is_caught(product_netlist):
    text = MODELS.read_text()
    bad = text.replace("product      = REGISTER_OUTPUT ? product_held : product_comb;",
                       "product      = product_comb;")
    assert bad != text
    path = product_netlist / "bad_models.sv"
    path.write_text(bad)
    checks, errors = simulate_product(product_netlist, path, "bad")
    assert errors > 0
