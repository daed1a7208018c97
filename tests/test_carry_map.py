# ============================================================================
# test_carry_map.py : carry chain map proofs and chain ends
# ============================================================================

import json
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
MAP = ROOT / "flow" / "carry_map.v"
SCRIPT = ROOT / "flow" / "synth.ys"

WIDTHS = (5, 6, 7, 8, 13, 16, 24, 31, 32, 40)
FEED_INIT = 0x000A


# ----------------------------------------------------------------------------
# cases
# ----------------------------------------------------------------------------
def operands(widths, signed=""):
    ports = []
    for width in widths:
        ports.append(f"input {signed} [{width - 1}:0] a{width}")
        ports.append(f"input {signed} [{width - 1}:0] b{width}")
    return ports


def arithmetic():
    ports = operands(WIDTHS) + ["input c"]
    body = []
    for width in WIDTHS:
        narrow = width - 3
        ports += [f"output [{width - 1}:0] add{width}", f"output [{width - 1}:0] sub{width}",
                  f"output [{width}:0] sum{width}", f"output [{width}:0] mix{width}",
                  f"output [{width - 1}:0] count{width}", f"output [{width + 1}:0] three{width}"]
        body += [f"assign add{width} = a{width} + b{width};",
                 f"assign sub{width} = a{width} - b{width};",
                 f"assign sum{width} = a{width} + b{width} + c;",
                 f"assign mix{width} = a{width} - b{width}[{narrow - 1}:0];",
                 f"assign count{width} = a{width} + c;",
                 f"assign three{width} = a{width} + b{width} + add{width};"]
    return ports, body


def compares(signed):
    cast = "$signed" if signed else ""
    ports = operands(WIDTHS, "signed" if signed else "")
    body = []
    for width in WIDTHS:
        constant = (1 << (width - 2)) + 3
        narrow = width - 2
        names = ("lt", "le", "gt", "ge", "eq", "ltk", "gek", "mix")
        ports += [f"output {name}{width}" for name in names]
        body += [f"assign lt{width} = a{width} < b{width};",
                 f"assign le{width} = a{width} <= b{width};",
                 f"assign gt{width} = a{width} > b{width};",
                 f"assign ge{width} = a{width} >= b{width};",
                 f"assign eq{width} = a{width} == b{width};",
                 f"assign ltk{width} = a{width} < {cast}({width}'d{constant});",
                 f"assign gek{width} = a{width} >= {cast}({width}'d{constant});",
                 f"assign mix{width} = a{width} < {cast}(b{width}[{narrow - 1}:0]);"]
    return ports, body


def alu_cells():
    # Yosys rejects an $alu whose operands differ in signedness (its RTLIL and
    # Verilog readers stop on one), so both operands share it here.
    shapes = [(0, 5, 5, 5, "bi", "ci"), (1, 7, 4, 9, "bi", "ci"), (1, 8, 8, 8, "1'1", "1'1"),
              (0, 6, 11, 12, "1'0", "ci"), (1, 13, 13, 10, "bi", "1'0"),
              (0, 16, 9, 17, "bi", "1'1"), (1, 31, 30, 31, "1'0", "1'0"),
              (0, 40, 40, 40, "bi", "ci"), (1, 21, 6, 24, "1'1", "ci")]
    wires = ["wire input 1 \\bi", "wire input 2 \\ci"]
    cells = []
    for index, (signed, a_width, b_width, y_width, bi, ci) in enumerate(shapes):
        port = 3 + 5 * index
        wires += [f"wire width {a_width} input {port} \\a{index}",
                  f"wire width {b_width} input {port + 1} \\b{index}",
                  f"wire width {y_width} output {port + 2} \\x{index}",
                  f"wire width {y_width} output {port + 3} \\y{index}",
                  f"wire width {y_width} output {port + 4} \\co{index}"]
        signal = {"bi": "\\bi", "ci": "\\ci"}
        cells += [f"cell $alu \\alu{index}",
                  f"  parameter \\A_SIGNED {signed}", f"  parameter \\B_SIGNED {signed}",
                  f"  parameter \\A_WIDTH {a_width}", f"  parameter \\B_WIDTH {b_width}",
                  f"  parameter \\Y_WIDTH {y_width}",
                  f"  connect \\A \\a{index}", f"  connect \\B \\b{index}",
                  f"  connect \\CI {signal.get(ci, ci)}", f"  connect \\BI {signal.get(bi, bi)}",
                  f"  connect \\X \\x{index}", f"  connect \\Y \\y{index}",
                  f"  connect \\CO \\co{index}", "end"]
    return "\n  ".join(wires + cells)


def small():
    ports = operands((7, 8)) + ["input c"]
    body = []
    for width in (7, 8):
        ports += [f"output [{width}:0] sum{width}", f"output [{width - 1}:0] sub{width}",
                  f"output lt{width}"]
        body += [f"assign sum{width} = a{width} + b{width} + c;",
                 f"assign sub{width} = a{width} - b{width};",
                 f"assign lt{width} = a{width} < b{width};"]
    return ports, body


CASES = {
    "carry_arithmetic": arithmetic(),
    "carry_unsigned": compares(False),
    "carry_signed": compares(True),
    "carry_alu_cells": alu_cells(),
}


def write_case(folder, name, case):
    if isinstance(case, str):
        source = folder / f"{name}.il"
        source.write_text(f"module \\{name}\n  {case}\nend\n")
        return source
    ports, body = case
    source = folder / f"{name}.v"
    source.write_text(f"module {name} (\n  " + ",\n  ".join(ports) + "\n);\n  "
                      + "\n  ".join(body) + "\nendmodule\n")
    return source


def read_command(source):
    if source.suffix == ".il":
        return f"read_rtlil {source}"
    return f"read_verilog -sv {source}"


# ----------------------------------------------------------------------------
# flow and proof
# ----------------------------------------------------------------------------
def yosys(script, folder, name):
    path = folder / f"{name}.ys"
    path.write_text(script)
    log = folder / f"{name}.log"
    if "\nsoft_resets:\n" in script:
        command = [sys.executable, str(ROOT / "tools" / "synth_run.py"), str(path), str(log)]
    else:
        command = ["yosys", "-q", "-l", str(log), "-s", str(path)]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=600)
    return result.returncode, log.read_text(errors="replace") if log.exists() else result.stderr


def synthesize(folder, name, source, carry_map=MAP):
    script = SCRIPT.read_text()
    assert "flow/carry_map.v" in script, "flow/synth.ys does not apply flow/carry_map.v"
    script = (script.replace("flow/carry_map.v", str(carry_map)).replace("pcrd_top", name)
              .replace("@OUT@", str(folder)))
    code, log = yosys(read_command(source) + "\n" + script, folder, f"{name}_synth")
    assert code == 0, f"synthesis of {name} failed:\n{log[-3000:]}"
    netlist = folder / f"{name}.json"
    assert netlist.exists(), f"synthesis of {name} wrote no netlist"
    return json.loads(netlist.read_text())


def prove(folder, name, source, netlist):
    # Open chain outputs become dangling nets again, since Yosys refuses an output
    # tied to a constant. An open CIN stays undefined, which the proof leaves free.
    proof = {"creator": netlist.get("creator", ""), "modules": {name: netlist["modules"][name]}}
    spare = 1 << 30
    for cell in proof["modules"][name]["cells"].values():
        if cell["type"] == "CCU2C" and cell["connections"].get("COUT") == ["x"]:
            cell["connections"]["COUT"] = [spare]
            spare += 1
    gate = folder / f"{name}_proof.json"
    gate.write_text(json.dumps(proof))
    script = f"""
read_verilog -D NO_INCLUDES +/lattice/cells_sim_ecp5.v
read_json {gate}
hierarchy -top {name}
proc
flatten -wb
opt_clean
select -assert-none {name}/t:* {name}/t:$* %d {name}/t:$paramod* %u
rename {name} gate
design -stash mapped
{read_command(source)}
proc
rename {name} gold
design -copy-from mapped gate
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
sat -verify -prove-asserts miter
"""
    return yosys(script, folder, f"{name}_proof")


def cells_of(netlist, name):
    return netlist["modules"][name]["cells"]


def chain_cells(netlist, name):
    return {key: cell for key, cell in cells_of(netlist, name).items() if cell["type"] == "CCU2C"}


def net_users(netlist, name):
    users = {}
    for key, cell in cells_of(netlist, name).items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input":
                for bit in bits:
                    users.setdefault(bit, []).append((cell["type"], port))
    for port in netlist["modules"][name]["ports"].values():
        if port["direction"] == "output":
            for bit in port["bits"]:
                users.setdefault(bit, []).append(("port", "output"))
    return users


def check_chain_ends(netlist, name):
    chains = chain_cells(netlist, name)
    assert chains, f"{name}: no CCU2C in the netlist"
    drivers = {}
    for key, cell in chains.items():
        for bit in cell["connections"].get("COUT", []):
            drivers[bit] = key
    users = net_users(netlist, name)
    first = 0
    for key, cell in chains.items():
        chain_in = cell["connections"].get("CIN")
        assert chain_in is not None and cell["connections"].get("COUT") is not None, \
            f"{name}: {key} lacks a CIN or COUT connection, which nextpnr cannot read"
        if chain_in == ["x"]:
            assert int(cell["parameters"]["INIT0"], 2) == FEED_INIT, f"{name}: {key} CIN open"
            first += 1
        else:
            assert chain_in[0] in drivers, f"{name}: {key} CIN {chain_in} is not a chain carry"
        chain_out = cell["connections"]["COUT"]
        if chain_out != ["x"]:
            assert users.get(chain_out[0]) == [("CCU2C", "CIN")], \
                f"{name}: {key} COUT drives {users.get(chain_out[0])}"
    assert first > 0, f"{name}: no chain starts with a feed half"


# ----------------------------------------------------------------------------
# tests
# ----------------------------------------------------------------------------
@pytest.mark.parametrize("name", sorted(CASES))
def test_map_is_equal_to_the_rtl(tmp_path, name):
    source = write_case(tmp_path, name, CASES[name])
    netlist = synthesize(tmp_path, name, source)
    check_chain_ends(netlist, name)
    code, log = prove(tmp_path, name, source, netlist)
    assert code == 0 and "SAT proof finished - no model found: SUCCESS!" in log, \
        f"{name} is not proven equal:\n{log[-3000:]}"


def test_pack_inserts_no_carry_cells(tmp_path):
    if shutil.which("nextpnr-ecp5") is None:
        pytest.fail("nextpnr-ecp5 is not installed")
    name = "carry_small"
    source = write_case(tmp_path, name, small())
    synthesize(tmp_path, name, source)
    packed = tmp_path / "packed.json"
    result = subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8",
                             "--json", str(tmp_path / f"{name}.json"), "--pack-only",
                             "--write", str(packed)], capture_output=True, text=True, timeout=300)
    assert result.returncode == 0, result.stderr[-3000:]
    cells = next(iter(json.loads(packed.read_text())["modules"].values()))["cells"]
    inserted = sorted(key for key in cells if key.startswith("$nextpnr_CCU2C"))
    assert not inserted, f"nextpnr inserted carry cells: {inserted}"
    assert any(cell["parameters"].get("MODE") == "CCU2" for cell in cells.values())


PLANTED = {
    "tap half takes A = 1": ("assign half_a[half] = 1'b0;", "assign half_a[half] = 1'b1;"),
    "feed half propagates CIN": ("`define CARRY_FEED_INIT 16'h000A", "`define CARRY_FEED_INIT 16'hF00A"),
    "data half ignores BI": ("assign half_c[half] = BI;", "assign half_c[half] = 1'b0;"),
}


@pytest.mark.parametrize("fault", sorted(PLANTED))
def test_proof_fails_on_a_planted_fault(tmp_path, fault):
    original, planted = PLANTED[fault]
    text = MAP.read_text()
    assert text.count(original) == 1, f"planted fault site missing: {original}"
    bad_map = tmp_path / "carry_map.v"
    bad_map.write_text(text.replace(original, planted))
    name = "carry_small"
    source = write_case(tmp_path, name, small())
    netlist = synthesize(tmp_path, name, source, carry_map=bad_map)
    code, log = prove(tmp_path, name, source, netlist)
    assert code != 0 and "SAT proof finished - model found: FAIL!" in log, \
        f"proof did not catch '{fault}':\n{log[-3000:]}"
