# ============================================================================
# test_soft_resets.py : small reset groups become logic
# ============================================================================

import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "flow" / "synth.ys"
NAME = "soft_case"
CASE = f"""
module {NAME} (input clk, input r, input k, input e, input [15:0] a,
                  output reg [15:0] big, output reg [3:0] small, output reg [2:0] small_en);
  always @(posedge clk) begin
    if (r) big <= 16'd0; else big <= big + a;
    if (k) small <= 4'd0; else small <= a[3:0] ^ small;
    if (a[5]) small_en <= 3'b101; else if (e) small_en <= a[2:0];
  end
endmodule
"""


def yosys(folder, name, script):
    path = folder / f"{name}.ys"
    path.write_text(script)
    log = folder / f"{name}.log"
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(path)], cwd=ROOT,
                            capture_output=True, text=True, timeout=600)
    return result.returncode, log.read_text(errors="replace") if log.exists() else result.stderr


def synthesize(folder):
    source = folder / f"{NAME}.v"
    source.write_text(CASE)
    text = SCRIPT.read_text()
    assert "\nsoft_resets:\n" in text, "flow/synth.ys has no soft_resets: label"
    script = folder / "synth.ys"
    script.write_text(f"read_verilog {source}\n"
                      + text.replace("pcrd_top", NAME).replace("@OUT@", str(folder)))
    log = folder / "synth.log"
    result = subprocess.run([sys.executable, str(ROOT / "tools" / "synth_run.py"), str(script), str(log)],
                            cwd=ROOT, capture_output=True, text=True, timeout=600)
    assert result.returncode == 0, f"synthesis failed:\n{result.stdout}\n{log.read_text()[-3000:]}"
    return source, json.loads((folder / f"{NAME}.json").read_text()), log.read_text()


def test_small_groups_lose_their_lsr_and_stay_equal(tmp_path):
    source, netlist, log = synthesize(tmp_path)
    assert "soft_resets: 7 of 23 synchronous-reset flip-flops in 2 of 3 groups" in log, \
        [line for line in log.splitlines() if "soft_resets:" in line]
    module = netlist["modules"][NAME]
    bits = {name: info["bits"] for name, info in module["netnames"].items()}
    lsr_of = {}
    for cell in module["cells"].values():
        if cell["type"] == "TRELLIS_FF":
            lsr_of[cell["connections"]["Q"][0]] = cell["connections"].get("LSR", ["0"])[0]
    reset_bit = bits["r"][0]
    assert all(lsr_of[bit] == reset_bit for bit in bits["big"]), "the accumulator lost its LSR reset"
    for name in ("small", "small_en"):
        assert all(isinstance(lsr_of[bit], str) for bit in bits[name]), \
            f"{name} still has an LSR net: {[lsr_of[bit] for bit in bits[name]]}"

    # Open carry outputs become dangling nets again, as in tests/test_carry_map.py.
    spare = 1 << 30
    for cell in module["cells"].values():
        if cell["type"] == "CCU2C" and cell["connections"].get("COUT") == ["x"]:
            cell["connections"]["COUT"] = [spare]
            spare += 1
    proof = {"creator": netlist.get("creator", ""), "modules": {NAME: module}}
    gate = tmp_path / "gate.json"
    gate.write_text(json.dumps(proof))
    code, text = yosys(tmp_path, "proof", f"""
read_verilog -D NO_INCLUDES +/lattice/cells_sim_ecp5.v
read_json {gate}
hierarchy -top {NAME}
proc
flatten -wb
opt_clean
rename {NAME} gate
design -stash mapped
read_verilog {source}
proc
rename {NAME} gold
design -copy-from mapped gate
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
sat -verify -prove-asserts -set-init-zero -seq 12 miter
""")
    assert code == 0 and "SAT proof finished - no model found: SUCCESS!" in text, text[-3000:]


def test_marking_refuses_an_unparsed_cell(tmp_path):
    bad = tmp_path / "bad.il"
    bad.write_text("module \\m\n  cell $_SDFF_PP0_\n  end\nend\n")
    result = subprocess.run([sys.executable, str(ROOT / "tools" / "soft_resets.py"), str(bad),
                             str(tmp_path / "out.il")], capture_output=True, text=True)
    assert result.returncode != 0 and "cannot parse" in (result.stdout + result.stderr)


def test_control_set_report_refuses_a_netlist_without_flip_flops(tmp_path):
    empty = tmp_path / "empty.json"
    empty.write_text(json.dumps({"modules": {"m": {"attributes": {"top": 1}, "cells": {}, "netnames": {}}}}))
    result = subprocess.run([sys.executable, str(ROOT / "tools" / "control_sets.py"), str(empty)],
                            capture_output=True, text=True)
    assert result.returncode != 0 and "no TRELLIS_FF" in (result.stdout + result.stderr)
