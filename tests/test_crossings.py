# ============================================================================
# test_crossings.py : crossing check and timing summary on small cases
# ============================================================================

import json
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "crossings"
LPF = CASES / "cases.lpf"
sys.path.insert(0, str(ROOT / "tools"))

import crossings                                                   # noqa: E402
import timing_summary                                              # noqa: E402

NAMES = ["two_stage", "gray_fifo", "lutram_fifo", "handshake", "unsynchronized"]


def run(command, log):
    with open(log, "w") as out:
        try:
            result = subprocess.run([str(c) for c in command], stdout=out, stderr=subprocess.STDOUT,
                                    timeout=300)
        except FileNotFoundError:
            pytest.fail(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            pytest.fail(f"{command[0]} timed out, see {log}")
    if result.returncode != 0:
        tail = "\n".join(Path(log).read_text(errors="replace").splitlines()[-15:])
        pytest.fail(f"{Path(str(command[0])).name} failed:\n{tail}")


def place(folder, name):
    netlist = folder / f"{name}.json"
    run(["yosys", "-q", "-p", f"read_slang --top crossing_case {CASES / (name + '.sv')}; "
         f"synth_ecp5 -top crossing_case; write_json {netlist}"], folder / f"{name}.yosys.log")
    run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8", "--json", netlist,
         "--lpf", LPF, "--seed", "1", "--placer", "static", "--report", folder / f"{name}.report.json",
         "--detailed-timing-report"], folder / f"{name}.nextpnr.log")
    return name


@pytest.fixture(scope="module")
def placed(tmp_path_factory):
    folder = tmp_path_factory.mktemp("crossings")
    with ThreadPoolExecutor(max_workers=2) as pool:
        list(pool.map(lambda name: place(folder, name), NAMES))
    return folder


def check(folder, name, capsys, report=None, extra=()):
    report = report or folder / f"{name}.report.json"
    code = crossings.main([str(folder / f"{name}.json"), "--report", str(report),
                           "--log", str(folder / f"{name}.nextpnr.log"), "--list", *extra])
    return code, capsys.readouterr().out


def kinds(text):
    found = {}
    for line in text.splitlines():
        for kind, label in crossings.KINDS.items():
            if f"  {label}  " in line and line.split()[-1] in ("pass", "FAIL"):
                count = int(line.split(label)[1].split()[0])
                found[kind] = found.get(kind, 0) + count
    return found


# ----------------------------------------------------------------------------
# classification and bounds
# ----------------------------------------------------------------------------
def test_two_stage_passes(placed, capsys):
    code, text = check(placed, "two_stage", capsys)
    assert code == 0, text
    assert kinds(text) == {"sync": 1}, text


def test_gray_fifo_passes(placed, capsys):
    code, text = check(placed, "gray_fifo", capsys)
    assert code == 0, text
    assert kinds(text) == {"gray": 20, "ebr": 1}, text


def test_lutram_fifo_passes(placed, capsys):
    code, text = check(placed, "lutram_fifo", capsys, extra=("--grade", "8"))
    assert code == 0, text
    assert kinds(text) == {"gray": 10, "lutram": 4}, text


def test_handshake_lists_held_bus(placed, capsys):
    code, text = check(placed, "handshake", capsys)
    assert code == 0, text
    assert kinds(text) == {"sync": 2, "held": 16}, text


def test_unsynchronized_fails(placed, capsys):
    code, text = check(placed, "unsynchronized", capsys)
    assert code == 1, text
    assert kinds(text) == {"unsync": 16}, text
    assert "captured[0] <- count" in text and "mixed[0] <- count" in text


def test_bound_violation_fails(placed, tmp_path, capsys):
    report = json.loads((placed / "handshake.report.json").read_text())
    for entry in report["detailed_net_timings"]:
        for endpoint in entry["endpoints"]:
            if endpoint["cell"].startswith("captured"):
                endpoint["delay"] = [d + 9.0 for d in endpoint["delay"]]
    slow = tmp_path / "slow.json"
    slow.write_text(json.dumps(report))
    code, text = check(placed, "handshake", capsys, report=slow)
    assert code == 1, text
    assert "16 over their bound" in text


def test_missing_section_fails(placed, tmp_path, capsys):
    report = json.loads((placed / "gray_fifo.report.json").read_text())
    del report["detailed_net_timings"]
    cut = tmp_path / "cut.json"
    cut.write_text(json.dumps(report))
    code, text = check(placed, "gray_fifo", capsys, report=cut)
    assert code != 0 and "detailed_net_timings" in text


def test_missing_endpoint_fails(placed, tmp_path, capsys):
    report = json.loads((placed / "two_stage.report.json").read_text())
    for entry in report["detailed_net_timings"]:
        entry["endpoints"] = [e for e in entry["endpoints"] if not e["cell"].startswith("level_meta")]
    cut = tmp_path / "cut.json"
    cut.write_text(json.dumps(report))
    code, text = check(placed, "two_stage", capsys, report=cut)
    assert code == 1 and "no routed arrival" in text


def test_unparsed_entry_fails(placed, tmp_path, capsys):
    report = json.loads((placed / "two_stage.report.json").read_text())
    report["detailed_net_timings"][0]["endpoints"][0]["delay"] = "fast"
    bad = tmp_path / "bad.json"
    bad.write_text(json.dumps(report))
    code, text = check(placed, "two_stage", capsys, report=bad)
    assert code != 0 and "unparsed" in text


def test_unknown_cell_fails(placed, tmp_path, capsys):
    netlist = json.loads((placed / "two_stage.json").read_text())
    module = netlist["modules"]["crossing_case"]
    name = next(n for n, c in module["cells"].items() if c["type"] == "LUT4")
    module["cells"][name]["type"] = "MYSTERY"
    bad = tmp_path / "two_stage.json"
    bad.write_text(json.dumps(netlist))
    shutil.copy(placed / "two_stage.nextpnr.log", tmp_path / "two_stage.nextpnr.log")
    code, text = check(tmp_path, "two_stage", capsys, report=placed / "two_stage.report.json")
    assert code != 0 and "MYSTERY" in text


# ----------------------------------------------------------------------------
# mem held-frame count into the host, structure only
# ----------------------------------------------------------------------------
@pytest.mark.parametrize("direct", [0, 1])
def test_held_frames_crossing(tmp_path, capsys, direct):
    netlist = tmp_path / "held_frames.json"
    sources = [ROOT / "rtl" / "host" / f"host_{name}.sv"
               for name in ("reset_control", "synchronizer", "reset_synchronizer", "crossing_end")]
    sources += [ROOT / "rtl" / "mem" / "mem_held_frames.sv", CASES / "held_frames.sv"]
    run(["yosys", "-q", "-p", f"read_slang -G DIRECT={direct} --top held_frames_case "
         f"{' '.join(str(s) for s in sources)}; "
         f"synth_ecp5 -top held_frames_case; write_json {netlist}"], tmp_path / "yosys.log")
    code = crossings.main([str(netlist), "--structure-only", "--list"])
    text = capsys.readouterr().out
    lines = [line for line in text.splitlines() if line.split() and line.split()[0] in crossings.KINDS]
    count = [line for line in lines if "losses" in line.split("<-")[0]]
    assert len(count) == 8, text
    if direct:
        assert code == 1 and all(line.startswith("unsync") for line in count), text
    else:
        assert code == 0 and all(line.startswith("held") for line in count), text


# ----------------------------------------------------------------------------
# timing summary
# ----------------------------------------------------------------------------
def summary(log, capsys, *extra):
    code = timing_summary.main([str(log), *extra])
    return code, capsys.readouterr().out


def test_summary_reads_every_clock(placed, capsys):
    code, text = summary(placed / "gray_fifo.nextpnr.log", capsys, "--lpf", str(LPF), "--grade", "8",
                         "--report", str(placed / "gray_fifo.report.json"))
    assert "clock_a  " in text and "clock_b  " in text
    assert "Fmax pass, hold pass" in text and code == 0, text


def test_summary_fails_short_path(placed, tmp_path, capsys):
    report = json.loads((placed / "gray_fifo.report.json").read_text())
    entry = next(e for e in report["detailed_net_timings"] if e["port"] == "Q"
                 and e["endpoints"][0]["event"] == e["event"] and e["event"].startswith("posedge"))
    entry["endpoints"][0]["delay"][0] = 0.0
    short = tmp_path / "short.json"
    short.write_text(json.dumps(report))
    code, text = summary(placed / "gray_fifo.nextpnr.log", capsys, "--grade", "8", "--report", str(short))
    assert code == 1 and "hold FAIL" in text and "negative hold slack" in text


def test_summary_without_report_fails_hold(placed, capsys):
    # the log alone has no hold or minimum-delay figures
    code, text = summary(placed / "gray_fifo.nextpnr.log", capsys)
    assert code == 1 and "Fmax pass, hold FAIL" in text


def test_summary_fails_slow_clock(placed, tmp_path, capsys):
    lines = (placed / "gray_fifo.nextpnr.log").read_text().splitlines()
    start = max(k for k, line in enumerate(lines) if line.strip() == "Info: Routing complete.")
    for k in range(start, len(lines)):
        if "Max frequency for clock" in lines[k] and "clock_b" in lines[k]:
            lines[k] = "Info: Max frequency for clock '$glbnet$clock_b$TRELLIS_IO_IN': 120.00 MHz (PASS at 125.00 MHz)"
    slow = tmp_path / "slow.log"
    slow.write_text("\n".join(lines) + "\n")
    code, text = summary(slow, capsys)
    assert code == 1 and "Fmax FAIL" in text


def test_summary_fails_missing_clock(placed, tmp_path, capsys):
    lines = (placed / "gray_fifo.nextpnr.log").read_text().splitlines()
    start = max(k for k, line in enumerate(lines) if line.strip() == "Info: Routing complete.")
    kept = lines[:start] + [line for line in lines[start:] if "clock_a" not in line]
    cut = tmp_path / "cut.log"
    cut.write_text("\n".join(kept) + "\n")
    code, text = summary(cut, capsys)
    assert code == 1 and "FAIL (missing)" in text


def test_summary_fails_unrouted_log(placed, tmp_path, capsys):
    lines = (placed / "gray_fifo.nextpnr.log").read_text().splitlines()
    start = max(k for k, line in enumerate(lines) if line.strip() == "Info: Routing complete.")
    cut = tmp_path / "cut.log"
    cut.write_text("\n".join(lines[:start]) + "\n")
    code, text = summary(cut, capsys)
    assert code == 1 and "Routing complete" in text
