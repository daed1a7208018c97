# ============================================================================
# test_lsr_globals.py : global line order and LSR nets on global lines
# ============================================================================

import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
TOOL = ROOT / "tools" / "lsr_globals.py"
ROUTE = ROOT / "tools" / "lsr_globals_route.py"
DEVICE = ["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--seed", "1", "--lpf-allow-unconstrained"]


def run(command, folder, name, lpf=None):
    environment = dict(os.environ)
    environment.pop("PCRD_LPF", None)
    if lpf is not None:
        environment["PCRD_LPF"] = str(lpf)
    result = subprocess.run([str(part) for part in command], cwd=folder, capture_output=True, text=True,
                            timeout=900, env=environment)
    (folder / f"{name}.log").write_text(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


def buffer_case(path, clocks):
    """Clock buffers at given sites, each feeding the cells and pins listed."""
    cells = {}
    bit = 10
    for index, (site, pins) in enumerate(clocks):
        cells[f"$gbuf$clock{index}"] = {
            "type": "DCCA", "attributes": {"NEXTPNR_BEL": site},
            "port_directions": {"CLKI": "input", "CLKO": "output"},
            "connections": {"CLKI": [bit], "CLKO": [bit + 1]}}
        for number, (kind, port) in enumerate(pins):
            cells[f"user{index}_{number}"] = {"type": kind, "attributes": {}, "port_directions": {port: "input"},
                                              "connections": {port: [bit + 1]}}
        bit += 2
    path.write_text(json.dumps({"modules": {"top": {"attributes": {"top": 1}, "cells": cells,
                                                    "netnames": {}, "ports": {}}}}))
    return path


def renamed(path):
    netlist = json.loads(path.read_text())
    return sorted(name for name, cell in netlist["modules"]["top"]["cells"].items() if cell["type"] == "DCCA")


def test_clocks_on_non_clock_pins_are_named_first(tmp_path):
    case = buffer_case(tmp_path / "case.json", [
        ("X67/Y0/TDCC0", [("TRELLIS_FF", "CLK")] * 3),
        ("X67/Y0/TDCC1", [("TRELLIS_FF", "CLK"), ("DP16KD", "CLKA")]),
        ("X67/Y0/TDCC2", [("TRELLIS_FF", "CLK")] * 5 + [("MULT18X18D", "CLK0")])])
    code, text = run([sys.executable, TOOL, case, tmp_path / "out.json", "--lines", "14"], tmp_path, "order")
    assert code == 0, text
    # nextpnr takes the buffers in descending order of name
    assert renamed(tmp_path / "out.json") == ["$global$97$$gbuf$clock0", "$global$98$$gbuf$clock1",
                                              "$global$99$$gbuf$clock2"]


def test_nine_clocks_on_non_clock_pins_are_refused(tmp_path):
    case = buffer_case(tmp_path / "case.json", [(f"X67/Y0/TDCC{i}", [("DP16KD", "CLKA")]) for i in range(9)])
    code, text = run([sys.executable, TOOL, case, tmp_path / "out.json", "--lines", "14"], tmp_path, "order")
    assert code == 1 and "9 clocks feed non-clock pins" in text, text


def test_a_line_without_lsr_mux_is_refused(tmp_path):
    case = buffer_case(tmp_path / "case.json", [("X67/Y0/TDCC0", [("TRELLIS_FF", "CLK")])])
    code, text = run([sys.executable, TOOL, case, tmp_path / "out.json", "--lines", "3"], tmp_path, "order")
    assert code == 1 and "global 3 does not reach the LSR muxes" in text, text


def placed_case(folder):
    """The register bank of tests/cases/lsr_globals placed, its reset on a global buffer."""
    if shutil.which("nextpnr-ecp5") is None or shutil.which("yosys") is None:
        pytest.fail("yosys or nextpnr-ecp5 is not installed")
    source = ROOT / "tests" / "cases" / "lsr_globals" / "wide_reset.v"
    code, text = run(["yosys", "-q", "-p", f"read_verilog {source}; synth_ecp5 -top wide_reset "
                      f"-json {folder / 'case.json'}"], folder, "synth")
    assert code == 0, text
    code, text = run(DEVICE + ["--json", folder / "case.json", "--no-route",
                               "--write", folder / "placed.json"], folder, "place")
    assert code == 0, text[-2000:]
    code, text = run([sys.executable, TOOL, folder / "placed.json", folder / "globals.json",
                      "--lines", "14"], folder, "insert")
    assert code == 0 and "(32 flip-flops) to global 14" in text, text
    return folder / "globals.json"


def route_case(folder, netlist, frequencies):
    lpf = folder / "case.lpf"
    lpf.write_text("".join(f'FREQUENCY PORT "{name}" {mhz} MHZ;\n' for name, mhz in frequencies))
    return run(DEVICE + ["--json", netlist, "--no-pack", "--no-place", "--pre-route", ROUTE,
                         "--textcfg", folder / "routed.config", "--write", folder / "routed.json"],
               folder, "route", lpf=lpf)


def test_reset_net_routed_on_line_14(tmp_path):
    netlist = placed_case(tmp_path)
    code, text = route_case(tmp_path, netlist, [("clk", 150.0)])
    assert code == 0 and "to 32 flip-flops" in text, text[-2000:]

    # the buffered clock keeps its LPF frequency without the packer
    assert "constraining clock net '$glbnet$clk$TRELLIS_IO_IN' to 150.00 MHz" in text, text[-2000:]
    assert re.search(r"\$glbnet\$clk\$TRELLIS_IO_IN': [0-9.]+ MHz \(PASS at 150\.0\d MHz\)", text), text[-2000:]

    # every LSR mux of the register bank takes line 14, none takes fabric
    config = (tmp_path / "routed.config").read_text()
    arcs = [line.split()[1:3] for block in config.split("\n.tile ") if ":PLC2" in block.splitlines()[0]
            for line in block.splitlines() if line.startswith("arc: LSR")]
    assert arcs and all(source == "G_HPBX1400" for _, source in arcs), arcs
    assert sum(1 for wire, _ in arcs if wire in ("LSR0", "LSR1")) >= 4, arcs


def test_route_refuses_a_clock_without_buffer(tmp_path):
    netlist = placed_case(tmp_path)
    code, text = route_case(tmp_path, netlist, [("clk", 150.0), ("other_clk", 100.0)])
    assert code != 0 and "no clock buffer carries other_clk" in text, text[-2000:]


def test_route_refuses_to_run_without_lpf(tmp_path):
    netlist = placed_case(tmp_path)
    code, text = run(DEVICE + ["--json", netlist, "--no-pack", "--no-place", "--pre-route", ROUTE],
                     tmp_path, "route")
    assert code != 0 and "PCRD_LPF names no LPF" in text, text[-2000:]


def test_route_refuses_a_netlist_without_buffers(tmp_path):
    if shutil.which("nextpnr-ecp5") is None or shutil.which("yosys") is None:
        pytest.fail("yosys or nextpnr-ecp5 is not installed")
    source = ROOT / "tests" / "cases" / "lsr_globals" / "wide_reset.v"
    code, text = run(["yosys", "-q", "-p", f"read_verilog {source}; synth_ecp5 -top wide_reset "
                      f"-json {tmp_path / 'case.json'}"], tmp_path, "synth")
    assert code == 0, text
    code, text = run(DEVICE + ["--json", tmp_path / "case.json", "--pre-route", ROUTE], tmp_path, "route")
    assert code != 0 and "no lsr_global_<line> buffer" in text, text[-2000:]


def load_flow():
    sys.path.insert(0, str(ROOT / "tools"))
    import flow
    return flow


def write_logs(folder, routed_clocks):
    (folder / "globals.log").write_text(
        "lsr_globals: $global$99$$gbuf$clk_alloc\nlsr_globals: $global$98$$gbuf$clk_mem\n"
        "lsr_globals: $global$97$lsr_global_14\n")
    lines = "".join(f"Info:     routing clock net $glbnet${name} using global {line}\n"
                    for name, line in routed_clocks)
    (folder / "nextpnr.log").write_text("lsr_globals_route: lsr_global_14_net on global 14 from X67/Y0/TDCC5 "
                                        "to 40 flip-flops\n" + lines)
    return folder / "nextpnr.log"


def test_flow_takes_every_clock_on_a_line(tmp_path):
    log = write_logs(tmp_path, [("clk_alloc", 0), ("clk_mem", 1)])
    load_flow().check_globals(log)


def test_flow_refuses_a_clock_left_to_fabric(tmp_path):
    log = write_logs(tmp_path, [("clk_mem", 0)])
    with pytest.raises(SystemExit, match="2 clock buffers, 1 routed by nextpnr"):
        load_flow().check_globals(log)
