# ============================================================================
# test_mem_rtl.py : mem unit testbench in Verilator and Icarus
# ============================================================================

import pathlib
import re
import shutil
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
RTL = [ROOT / "rtl/mem" / name for name in (
    "sdram_capture.sv", "mem_top.sv", "ram_registered.sv", "mem_link_fifo.sv", "mem_arbiter.sv",
    "mem_controller.sv", "mem_occupancy.sv")]
MODEL = ROOT / "tb/models/sdram_model.sv"
UNIT_TB = ROOT / "tb/mem/mem_tb.sv"
ARBITER_TB = ROOT / "tb/mem/mem_arbiter_tb.sv"
RAM = ROOT / "rtl/mem/ram_registered.sv"
RAM_TB = ROOT / "tb/mem/ram_registered_tb.sv"
GATE_MODELS = ROOT / "tb/models/ecp5_gate_models.sv"
RECORD = ROOT / "build" / "memory" / "mem-arbiter"


def tool(name):
    path = shutil.which(name)
    assert path, f"{name} is not installed, so the mem testbench cannot run"
    return path


def run(command, cwd=None, timeout=900):
    result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=timeout)
    return result.returncode, result.stdout + result.stderr


def verilator_build(directory, top, sources, defines=()):
    command = [tool("verilator"), "--binary", "--timing", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--timescale", "1ns/1ps", "--top-module", top,
               "-Mdir", str(directory), "-o", top, "-j", "2"]
    command += [f"+define+{name}" for name in defines]
    command += [str(path) for path in sources]
    code, output = run(command)
    assert code == 0, output[-4000:]
    return directory / top


def icarus_build(directory, top, sources, defines=()):
    image = directory / f"{top}.vvp"
    command = [tool("iverilog"), "-g2012", "-o", str(image), "-s", top]
    command += [f"-D{name}" for name in defines]
    command += [str(path) for path in sources]
    code, output = run(command)
    assert code == 0, output[-4000:]
    return image


def passed(code, output, name):
    assert code == 0, output[-4000:]
    assert f"{name}: PASS" in output, output[-4000:]
    assert not re.search(r"%Error|ERROR|FATAL|%Fatal", output), output[-4000:]


UNIT_SOURCES = [MODEL, UNIT_TB] + RTL


@pytest.fixture(scope="module")
def verilator_unit(tmp_path_factory):
    return verilator_build(tmp_path_factory.mktemp("mem_verilator"), "mem_tb", UNIT_SOURCES)


@pytest.fixture(scope="module")
def icarus_unit(tmp_path_factory):
    return icarus_build(tmp_path_factory.mktemp("mem_icarus"), "mem_tb", UNIT_SOURCES)


@pytest.mark.parametrize("seed", [1, 2])
def test_unit_verilator(verilator_unit, seed):
    code, output = run([str(verilator_unit), f"+seed={seed}", "+requests=120"])
    passed(code, output, "mem_tb")


def test_unit_icarus(icarus_unit):
    code, output = run([tool("vvp"), "-n", str(icarus_unit), "+seed=3", "+requests=16",
                        "+link_reset_at=5000", "+mem_reset_at=11000"])
    passed(code, output, "mem_tb")


def test_unit_catches_corrupted_word(verilator_unit):
    code, output = run([str(verilator_unit), "+seed=1", "+requests=120", "+plant=1"])
    assert code != 0
    assert "order test: word 5 read deadbeef" in output, output[-4000:]


def test_unit_flags_bad_request(verilator_unit):
    code, output = run([str(verilator_unit), "+seed=1", "+requests=40", "+plant=2"])
    assert code != 0
    assert "request error 1" in output, output[-4000:]


@pytest.mark.parametrize("define, message", [
    ("PLANT_TIMING", "tRCD before"),
    ("PLANT_REFRESH", "refresh gap beyond twice the refresh interval"),
    ("PLANT_WINDOW", "occupancy counter"),
])
def test_checks_catch_planted_fault(tmp_path, define, message):
    image = icarus_build(tmp_path, "mem_tb", UNIT_SOURCES, defines=[define])
    code, output = run([tool("vvp"), "-n", str(image), "+seed=1", "+requests=10",
                        "+mem_reset_at=0", "+link_reset_at=0"])
    assert code != 0
    assert message in output, output[-4000:]


# ============================================================================
# Registered block RAM, behavioural and as the DP16KD of synthesis
# ============================================================================

# With SYNTHESIS defined the wrapper instantiates DP16KD, which the gate model
# then simulates with its output register.
RAM_BUILDS = {
    "behavioural": ([RAM_TB, RAM], ()),
    "gate": ([RAM_TB, RAM, GATE_MODELS], ("SYNTHESIS",)),
}


@pytest.mark.parametrize("form", sorted(RAM_BUILDS))
def test_ram_registered_verilator(tmp_path, form):
    sources, defines = RAM_BUILDS[form]
    image = verilator_build(tmp_path, "ram_registered_tb", sources, defines)
    code, output = run([str(image), "+seed=5"])
    passed(code, output, "ram_registered_tb")


@pytest.mark.parametrize("form", sorted(RAM_BUILDS))
def test_ram_registered_icarus(tmp_path, form):
    sources, defines = RAM_BUILDS[form]
    image = icarus_build(tmp_path, "ram_registered_tb", sources, defines)
    code, output = run([tool("vvp"), "-n", str(image), "+seed=6"])
    passed(code, output, "ram_registered_tb")


def test_ram_registered_catches_missing_register(tmp_path):
    text = RAM.read_text()
    bad = text.replace('"OUTREG"', '"NOREG"')
    assert bad != text
    copy = tmp_path / "ram_registered.sv"
    copy.write_text(bad)
    image = icarus_build(tmp_path, "ram_registered_tb", [RAM_TB, copy, GATE_MODELS], ("SYNTHESIS",))
    code, output = run([tool("vvp"), "-n", str(image), "+seed=6"])
    assert "ram_registered_tb: FAIL" in output, output[-4000:]


# ============================================================================
# Full-size arbiter runs
# ============================================================================

ARBITER_SOURCES = [MODEL, ARBITER_TB] + RTL


@pytest.fixture(scope="module")
def verilator_arbiter(tmp_path_factory):
    return verilator_build(tmp_path_factory.mktemp("mem_arbiter"), "mem_arbiter_tb",
                           ARBITER_SOURCES)


# The worst case runs with the allocation time of the specification and again
# with 8 ms, which moves the packet stream writes into the middle of the sending.
@pytest.mark.full
@pytest.mark.parametrize("name, arguments", [
    ("nominal", ["+case=nominal"]),
    ("worst", ["+case=worst"]),
    ("worst_overlap", ["+case=worst", "+alloc_cycles=1000000"]),
])
def test_arbiter_frame(verilator_arbiter, name, arguments):
    code, output = run([str(verilator_arbiter)] + arguments, timeout=3600)
    RECORD.mkdir(parents=True, exist_ok=True)
    (RECORD / f"{name}.log").write_text(output)
    passed(code, output, "mem_arbiter_tb")
