# ============================================================================
# test_crossing_end_equivalence.py : registered crossing-end controls
# ============================================================================
import pathlib
import shutil
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
SYNCHRONIZER = ROOT / "rtl/host/host_synchronizer.sv"
DESIGN = ROOT / "rtl/host/host_crossing_end.sv"
REFERENCE = ROOT / "tests/cases/host/crossing_end_reference.sv"

SCRIPT = """
read_verilog -sv {synchronizer} {reference} {design}
hierarchy -check
proc
flatten crossing_end_reference host_crossing_end
rename crossing_end_reference gold
rename host_crossing_end gate
async2sync
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 5
equiv_induct -seq 5
equiv_status -assert
"""


def prove(design, tmp_path):
    yosys = shutil.which("yosys")
    if yosys is None:
        pytest.fail("yosys is not installed")
    script = tmp_path / "equiv.ys"
    script.write_text(SCRIPT.format(synchronizer=SYNCHRONIZER, reference=REFERENCE, design=design))
    return subprocess.run([yosys, "-q", "-s", script], capture_output=True, text=True, timeout=300)


def test_registered_controls_match_the_decoded_ones(tmp_path):
    """run, freeze and clear, registered from the next state, equal the decoded outputs every cycle."""
    result = prove(DESIGN, tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr


def test_proof_catches_a_wrong_run(tmp_path):
    text = DESIGN.read_text()
    wrong = "run          <= status_next == END_ACTIVE;"
    right = "run          <= status_next == END_ACTIVE && view_next == REQUEST_RUN;"
    assert right in text
    mutant = tmp_path / "host_crossing_end.sv"
    mutant.write_text(text.replace(right, wrong))
    result = prove(mutant, tmp_path)
    assert result.returncode != 0
    assert "unproven" in result.stdout + result.stderr
