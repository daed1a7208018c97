#!/usr/bin/env python3
# ============================================================================
# flow.py : lint, synthesis, pack and place-and-route stages
# ============================================================================

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "flow"
FILES = ROOT / "rtl" / "files.f"
LPF = ROOT / "constraints" / "pins.lpf"
BLACKBOXES = ROOT / "rtl" / "top" / "ecp5_blackboxes.sv"
TOP = "pcrd_top"
DEVICE = ["--85k", "--package", "CABGA554"]
FMAX_FAIL = re.compile(r"^ERROR: Max frequency for clock\s+'[^']+': [\d.]+ MHz \(FAIL at [\d.]+ MHz\)$")


def rtl_files():
    if not FILES.exists():
        raise SystemExit(f"flow: {FILES} missing")
    files = []
    for line in FILES.read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            path = ROOT / line
            if not path.exists():
                raise SystemExit(f"flow: {line} listed in rtl/files.f is missing")
            files.append(path)
    return files


def digest(paths, extra=""):
    h = hashlib.sha256(extra.encode())
    for p in paths:
        h.update(str(p.relative_to(ROOT)).encode())
        h.update(p.read_bytes())
    return h.hexdigest()


def up_to_date(stamp, key):
    return stamp.exists() and stamp.read_text().strip() == key


def run(cmd, log, cwd=None, check=True):
    log.parent.mkdir(parents=True, exist_ok=True)
    print("flow:", " ".join(str(c) for c in cmd))
    with log.open("w") as f:
        result = subprocess.run([str(c) for c in cmd], cwd=cwd, stdout=f, stderr=subprocess.STDOUT)
    if result.returncode != 0 and check:
        tail = log.read_text().splitlines()[-25:]
        print("\n".join(tail))
        raise SystemExit(f"flow: {cmd[0]} failed with exit {result.returncode}, see {log}")
    return result.returncode


def timing_errors_only(log):
    """True when every error of a finished nextpnr run is a missed clock."""
    lines = log.read_text(errors="replace").splitlines()
    errors = [line for line in lines if line.startswith("ERROR:")]
    finished = any(line.startswith("Info: Program finished normally") for line in lines)
    return finished and bool(errors) and all(FMAX_FAIL.match(line) for line in errors)


# ----------------------------------------------------------------------------
# lint
# ----------------------------------------------------------------------------
def lint(args):
    files = rtl_files()
    models = ROOT / "tb" / "models" / "ecp5_primitives.sv"
    waivers = ROOT / "flow" / "lint.vlt"
    cmd = ["verilator", "--lint-only", "-Wall", "-Wno-DECLFILENAME", "-Wno-UNUSEDPARAM",
           "-Wno-PINCONNECTEMPTY", "--top-module", TOP, waivers, models] + files
    run(cmd, BUILD / "lint.log")
    print("flow: lint clean")


# ----------------------------------------------------------------------------
# synthesis
# ----------------------------------------------------------------------------
def synth(args):
    files = [BLACKBOXES] + rtl_files()
    script = ROOT / "flow" / "synth.ys"
    out = BUILD / "synth"
    out.mkdir(parents=True, exist_ok=True)
    key = digest(files + [script, ROOT / "flow" / "carry_map.v", ROOT / "tools" / "synth_run.py",
                          ROOT / "tools" / "soft_resets.py"])
    stamp = out / "stamp"
    if up_to_date(stamp, key) and (out / f"{TOP}.json").exists():
        print("flow: synthesis up to date")
        return
    listing = out / "read.ys"
    listing.write_text(f"read_slang --keep-hierarchy --top {TOP} " + " ".join(str(f) for f in files) + "\n")
    env_script = out / "run.ys"
    env_script.write_text(f"script {listing}\n" + script.read_text().replace("@OUT@", str(out)))
    run([sys.executable, ROOT / "tools" / "synth_run.py", env_script, out / "yosys.log"], out / "yosys.stdout")
    stamp.write_text(key)
    print(f"flow: synthesis written to {out / (TOP + '.json')}")


# ----------------------------------------------------------------------------
# pack
# ----------------------------------------------------------------------------
def pack(args):
    synth(args)
    out = BUILD / "pack"
    netlist = BUILD / "synth" / f"{TOP}.json"
    check = subprocess.run([sys.executable, ROOT / "tools" / "check_pins.py", LPF,
                            "--netlist", netlist, "--top", TOP])
    if check.returncode != 0:
        raise SystemExit("flow: pin check failed")
    run(["nextpnr-ecp5"] + DEVICE + ["--speed", "8", "--json", netlist, "--lpf", LPF,
                                      "--pack-only", "--report", out / "pack.json"],
        out / "nextpnr.log")
    print("flow: pack done")


# ----------------------------------------------------------------------------
# place and route
# ----------------------------------------------------------------------------
def check_globals(log):
    """Every clock buffer on a line of its own, and both LSR nets routed."""
    text = log.read_text()
    buffers = re.findall(r"lsr_globals: (\$global\$\d+\$\S+)", (log.parent / "globals.log").read_text())
    clocks = [b for b in buffers if "$lsr_global_" not in b]
    lines = re.findall(r"routing clock net (\S+) using global (\d+)", text)
    routed = re.findall(r"lsr_globals_route: (\S+) on global (\d+)", text)
    used = [int(line) for _, line in lines] + [int(line) for _, line in routed]
    if len(lines) != len(clocks) or len(routed) != len(buffers) - len(clocks) or len(set(used)) != len(used):
        raise SystemExit(f"flow: {len(clocks)} clock buffers, {len(lines)} routed by nextpnr, "
                         f"{len(routed)} LSR nets routed, lines {sorted(used)}, see {log}")
    print(f"flow: global lines {sorted(used)}")


# router2 with its alternate weights, the present-congestion weight rising by
# 0.1 an iteration and bounding boxes 5 tiles beyond each net. A fixed weight
# stalled near 2,000 overused wires. With a rise of 0.2 the placements of the
# whole design came down to a few hundred overused wires and then grew again as
# nets took longer detours, and with 0.1 the grade-7 placement of 3fe29eb routed.
ROUTER_SETTINGS = {"router2/currCongWeightMult": "0.100000",
                   "router2/bbMargin/x": "5", "router2/bbMargin/y": "5"}


def router_settings(netlist):
    """Add the router settings to a placed netlist, which nextpnr reads them from."""
    design = json.loads(netlist.read_text())
    design["modules"]["top"]["settings"].update(ROUTER_SETTINGS)
    netlist.write_text(json.dumps(design))


def pnr(args):
    synth(args)
    netlist = BUILD / "synth" / f"{TOP}.json"
    out = BUILD / f"pnr-g{args.grade}-s{args.seed}"
    out.mkdir(parents=True, exist_ok=True)
    legalise = ROOT / "tools" / "ff_legalise.py"
    floorplan = ROOT / "tools" / "floorplan.py"
    globals_tool = ROOT / "tools" / "lsr_globals.py"
    key = digest([netlist, LPF, legalise, floorplan, globals_tool, ROOT / "tools" / "lsr_globals_route.py"],
                 f"{args.grade} {args.seed} {json.dumps(ROUTER_SETTINGS, sort_keys=True)}")
    stamp = out / "stamp"
    if up_to_date(stamp, key):
        print(f"flow: {out.name} up to date")
        return
    # router2 on four threads, with its weights for dense designs in routing:
    # router1 made no headway against the congestion of the whole device. The
    # placed netlist carries the router setting into the routing run, which
    # reads its settings from the netlist.
    device = DEVICE + ["--speed", str(args.grade), "--lpf", LPF, "--seed", str(args.seed),
                       "--router", "router2", "--threads", "4"]

    # The placers cannot legalise flip-flops whose LSR nets differ inside a
    # tile at this density, so the design is placed without LSR nets and
    # tools/ff_legalise.py moves the flip-flops of minority sets afterwards.
    run([sys.executable, legalise, "strip", netlist, out / "strip.json"], out / "strip.log")

    # each channel's block RAM and multipliers in a quadrant of its own
    run([sys.executable, floorplan, out / "strip.json", out / "floorplan.json", "--lpf", LPF], out / "floorplan.log")
    run(["nextpnr-ecp5"] + device + ["--json", out / "floorplan.json", "--placer", "static",
                                     "--no-route", "--write", out / "placed.json"],
        out / "place.log")
    run([sys.executable, legalise, "repair", netlist, out / "placed.json", out / "legal.json"],
        out / "legalise.log")

    # clock buffer order, and the two largest LSR nets on global lines
    run([sys.executable, globals_tool, out / "legal.json", out / "globals.json", "--lines", "14,15"],
        out / "globals.log")
    router_settings(out / "globals.json")

    # the pre-route step puts the LPF frequencies on the buffered clock nets
    os.environ["PCRD_LPF"] = str(LPF)
    routed = run(["nextpnr-ecp5"] + device + ["--json", out / "globals.json", "--no-pack", "--no-place",
                                              "--router2-alt-weights",
                                              "--pre-route", ROOT / "tools" / "lsr_globals_route.py",
                                              "--report", out / "report.json", "--detailed-timing-report",
                                              "--textcfg", out / "top.config",
                                              "--write", out / "routed.json"],
                 out / "nextpnr.log", check=False)
    # A run that routed but missed a clock still gets its checks, timing
    # table and picture, and fails at the end.
    if routed != 0 and not timing_errors_only(out / "nextpnr.log"):
        raise SystemExit(f"flow: nextpnr-ecp5 failed with exit {routed}, see {out / 'nextpnr.log'}")
    check_globals(out / "nextpnr.log")
    run([sys.executable, legalise, "check", out / "routed.json"], out / "check.log")
    run([sys.executable, ROOT / "tools" / "placement_picture.py", out / "routed.json",
         out / "placement.png", "--title", f"pcrd_top grade {args.grade} seed {args.seed}"],
        out / "picture.log")
    timing = run([sys.executable, ROOT / "tools" / "timing_summary.py", out / "nextpnr.log",
                  "--report", out / "report.json", "--lpf", LPF, "--grade", str(args.grade),
                  "--json", out / "timing.json"], out / "timing.txt", check=False)

    # SDRAM DQ clock-to-pad against the write budget of section 5.4.1
    pins = run([sys.executable, ROOT / "tools" / "dq_timing.py", out / "routed.json", "--report", out / "report.json",
                "--grade", str(args.grade), "--lpf", LPF,
                "--max-delay", "8=5.05", "--max-delay", "7=5.26", "--min-delay", "0.10",
                "--json", out / "dq_timing.json"],
               out / "dq_timing.txt", check=False)
    if routed != 0 or timing != 0:
        raise SystemExit(f"flow: {out.name} routed, but missed its clocks, see {out / 'timing.txt'}")
    if pins != 0:
        raise SystemExit(f"flow: {out.name} misses the SDRAM DQ pin budget, see {out / 'dq_timing.txt'}")
    stamp.write_text(key)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage", choices=["lint", "synth", "pack", "pnr"])
    parser.add_argument("--grade", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    {"lint": lint, "synth": synth, "pack": pack, "pnr": pnr}[args.stage](args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
