#!/usr/bin/env python3
# ============================================================================
# synth_run.py : run a synthesis script in two halves
# ============================================================================
import argparse
import subprocess
import sys
from pathlib import Path

# The marking runs between two Yosys processes through an RTLIL file, because
# Yosys 0.69's Python binding crashes once a script has looked at the cells.
LABEL = "soft_resets:"
CELL_LIBRARY = "read_verilog -lib -specify +/lattice/cells_sim_ecp5.v +/lattice/cells_bb_ecp5.v"
TOOLS = Path(__file__).resolve().parent


def yosys(script, log):
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(script)],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.stdout:
        sys.stdout.write(result.stdout)
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description="run a Yosys script built from flow/synth.ys")
    parser.add_argument("script")
    parser.add_argument("log")
    parser.add_argument("--limit", type=int, default=8)
    args = parser.parse_args()
    script = Path(args.script)
    log = Path(args.log)
    lines = script.read_text().splitlines(keepends=True)
    labels = [i for i, line in enumerate(lines) if line.strip() == LABEL]
    if not labels:
        sys.exit(yosys(script, log))
    if len(labels) > 1:
        sys.exit(f"synth_run: {script} has the label {LABEL} more than once")
    cut = labels[0]
    work = script.parent
    stage1 = work / f"{script.stem}.stage1.il"
    stage2 = work / f"{script.stem}.stage2.il"
    part1 = work / f"{script.stem}.part1.ys"
    part2 = work / f"{script.stem}.part2.ys"
    part1.write_text("".join(lines[:cut]) + f"\nwrite_rtlil {stage1}\n")
    part2.write_text(f"{CELL_LIBRARY}\nread_rtlil -nooverwrite {stage2}\n" + "".join(lines[cut + 1:]))
    log1 = work / f"{script.stem}.part1.log"
    log2 = work / f"{script.stem}.part2.log"
    code = yosys(part1, log1)
    marking = None
    if code == 0:
        marking = subprocess.run([sys.executable, str(TOOLS / "soft_resets.py"), str(stage1), str(stage2),
                                  "--limit", str(args.limit)],
                                 stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        code = marking.returncode
    if code == 0:
        code = yosys(part2, log2)
    with log.open("w") as out:
        for part in (log1, log2):
            if part.exists():
                out.write(part.read_text(errors="replace"))
            if part == log1 and marking is not None:
                out.write("\n" + marking.stdout)
    for temporary in (stage1, stage2):
        if temporary.exists():
            temporary.unlink()
    sys.exit(code)


if __name__ == "__main__":
    main()
