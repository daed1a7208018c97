#!/usr/bin/env python3
# ============================================================================
# stream_sim.py : build and run the stream testbench
# ============================================================================

import argparse
import fcntl
import hashlib
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "stream-rtl"
TOP = "stream_tb"

STREAM = [
    "rtl/mem/ram_registered.sv",
    "rtl/stream/stream_queue.sv", "rtl/stream/stream_buffer.sv", "rtl/stream/stream_fifo.sv", "rtl/stream/stream_walker.sv",
    "rtl/stream/stream_packer.sv", "rtl/stream/stream_divider.sv",
    "rtl/stream/stream_scheduler.sv", "rtl/stream/stream_top.sv",
]
# the memory unit with the SDRAM model, or the behavioural slot memory
MEMORY = {
    "unit": ["rtl/mem/mem_link_fifo.sv", "rtl/mem/mem_arbiter.sv", "rtl/mem/mem_controller.sv",
             "rtl/mem/mem_occupancy.sv", "rtl/mem/sdram_capture.sv", "rtl/mem/mem_top.sv",
             "tb/models/sdram_model.sv"],
    "model": ["tb/stream/stream_memory_model.sv"],
}


def tool(name):
    path = shutil.which(name)
    if path is None:
        raise RuntimeError(f"{name} is not installed")
    return path


def build(simulator, memory, parameters=()):
    paths = [str(ROOT / f) for f in MEMORY[memory] + STREAM + ["tb/stream/stream_tb.sv"]]
    key = hashlib.sha1(" ".join([simulator, memory] + list(parameters)).encode()).hexdigest()[:10]
    work = BUILD / "sim" / f"{simulator}-{key}"
    work.mkdir(parents=True, exist_ok=True)
    if simulator == "verilator":
        binary = work / "obj" / TOP
        cmd = [tool("verilator"), "--binary", "--timing", "-O2", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--top-module", TOP, "-Mdir", str(work / "obj"), "-o", TOP,
               "--build-jobs", "2"]
        cmd += [f"-G{p}" for p in parameters]
        if memory == "model":
            cmd.append("+define+STREAM_MEMORY_MODEL")
    else:
        binary = work / f"{TOP}.vvp"
        cmd = [tool("iverilog"), "-g2012", "-Wno-sensitivity-entire-vector", "-o", str(binary),
               "-s", TOP]
        cmd += [f"-P{TOP}.{p}" for p in parameters]
        if memory == "model":
            cmd.append("-DSTREAM_MEMORY_MODEL")
    cmd += paths

    # Parallel tests share a build folder, so one build at a time runs in it.
    with open(work / "build.lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        result = subprocess.run(cmd, capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"{simulator} build failed\n{result.stdout[-4000:]}\n{result.stderr[-4000:]}")
    return binary


def run(simulator, memory, plusargs, parameters=(), timeout=1800):
    binary = build(simulator, memory, parameters)
    if simulator == "verilator":
        cmd = [str(binary)]
    else:
        cmd = [tool("vvp"), "-n", str(binary)]
    cmd += [f"+{key}={value}" for key, value in plusargs.items()]
    result = subprocess.run(cmd, capture_output=True, text=True, timeout=timeout)
    lines = [line for line in result.stdout.splitlines()
             if not line.startswith(("- ", "VCD", "WARNING: ")) and "sorry:" not in line
             and "$finish called" not in line]
    return result.returncode, "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="stream testbench runner")
    parser.add_argument("simulator", choices=["verilator", "icarus"])
    parser.add_argument("--memory", choices=sorted(MEMORY), default="unit")
    parser.add_argument("plusargs", nargs="*", help="key=value")
    parser.add_argument("--parameter", action="append", default=[], help="NAME=VALUE")
    args = parser.parse_args()
    plusargs = dict(p.split("=", 1) for p in args.plusargs)
    code, text = run(args.simulator, args.memory, plusargs, args.parameter)
    print(text)
    return 0 if text.splitlines() and text.splitlines()[-1] == "PASS" and code == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
