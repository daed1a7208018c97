# ============================================================================
# test_top.py : top-level testbench in Verilator and Icarus
# ============================================================================

import fcntl
import hashlib
import json
import pickle
import shutil
import subprocess
import sys
import zlib
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tools"))

import top_cases                                                   # noqa: E402
import top_check                                                   # noqa: E402
from model import registers                                        # noqa: E402
from model.alloc import allocate                                   # noqa: E402
from model.datagram import ChannelState, PortState, arp_reply, ethernet_frame  # noqa: E402
from model.encoder import encode_frame                             # noqa: E402
from model.geometry import geometry                                # noqa: E402

BUILD = ROOT / "build" / "tb-top"
TOP = ROOT / "rtl" / "top" / "pcrd_top.sv"
FILES = ROOT / "rtl" / "files.f"
MODELS = [ROOT / "tb" / "models" / "ecp5_primitives.sv", ROOT / "tb" / "models" / "sdram_model.sv"]
TESTBENCH = ROOT / "tb" / "top" / "tb_top.sv"
CASES = top_cases.case_names()


def case_settings(name):
    return top_cases.load(name)


def ci_cases(simulator, resets=False):
    """CI cases of a simulator, the reset cases apart so that a second file can run them."""
    return [n for n in CASES if case_settings(n).get("ci") and simulator in
            case_settings(n).get("simulators", ["verilator"]) and n.startswith("reset_") == resets]


def full_cases():
    return [n for n in CASES if not case_settings(n).get("ci")]


# ----------------------------------------------------------------------------
# build
# ----------------------------------------------------------------------------

def rtl_sources():
    if not TOP.exists():
        pytest.fail("rtl/top/pcrd_top.sv does not exist: the top level is not assembled yet, "
                    "so the top-level testbench cannot run")
    if not FILES.exists():
        pytest.fail("rtl/files.f does not exist: the top-level source list is missing")
    files = []
    for line in FILES.read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            path = ROOT / line
            if not path.exists():
                pytest.fail(f"{line} is listed in rtl/files.f but missing")
            files.append(path)
    return files


def parameter_text(parameters):
    return ",".join(f".{k}({v})" for k, v in sorted(parameters.items()))


def sources_key(tool, parameters):
    files = MODELS + rtl_sources() + [TESTBENCH]
    digest = hashlib.sha256((tool + parameter_text(parameters)).encode())
    for path in files:
        digest.update(str(path).encode())
        digest.update(path.read_bytes())
    return files, digest.hexdigest()[:16]


def run(command, log, timeout, cwd=None):
    with open(log, "w") as out:
        try:
            result = subprocess.run([str(c) for c in command], stdout=out,
                                    stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            pytest.fail(f"{Path(command[0]).name} timed out after {timeout} s, see {log}")
        except FileNotFoundError:
            pytest.fail(f"{command[0]} is not installed")
    return result.returncode


BUILD_FAILURES = {}


def build(tool, parameters):
    files, key = sources_key(tool, parameters)
    BUILD.mkdir(parents=True, exist_ok=True)
    # test files on other workers wait here for the same image
    with open(BUILD / f"{tool}-{key}.lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        return build_locked(tool, parameters, files, key)


def build_locked(tool, parameters, files, key):
    folder = BUILD / f"{tool}-{key}"
    image = folder / ("tb_top" if tool == "verilator" else "tb_top.vvp")
    if image.exists():
        return image
    if key in BUILD_FAILURES:
        pytest.fail(BUILD_FAILURES[key])
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    defines = []
    if parameters:
        defines = [f"+define+TOP_PARAMETERS={parameter_text(parameters)}" if tool == "verilator"
                   else f"-DTOP_PARAMETERS={parameter_text(parameters)}"]
    if tool == "verilator":
        command = (["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal",
                    "-Wno-lint", "-Wno-style", "--top-module", "tb_top", "-j", "2", "-Mdir",
                    folder, "-o", "tb_top"]
                   + defines + files)
    else:
        command = ["iverilog", "-g2012", "-s", "tb_top", "-o", image] + defines + files
    code = run(command, folder / "build.log", timeout=3600)
    if code != 0 or not image.exists():
        tail = (folder / "build.log").read_text(errors="replace").splitlines()[-30:]
        BUILD_FAILURES[key] = f"{tool} build failed:\n" + "\n".join(tail)
        pytest.fail(BUILD_FAILURES[key])
    return image


# ----------------------------------------------------------------------------
# one case
# ----------------------------------------------------------------------------

def run_case(name, tool, timeout):
    case = case_settings(name)
    parameters = case.get("parameters", {})
    image = build(tool, parameters)
    # one folder a simulator, since the Icarus file can run beside the Verilator ones
    folder = top_cases.generate(name, BUILD / "cases" / tool)
    for stale in ("capture0.txt", "capture1.txt", "host.txt"):
        (folder / stale).unlink(missing_ok=True)
    log = folder / f"{tool}.log"
    if tool == "verilator":
        command = [image, f"+case={folder}", "+verilator+error+limit+100000"]
    else:
        command = ["vvp", "-n", image, f"+case={folder}"]
    code = run(command, log, timeout)
    report = top_check.judge(folder, log)
    text = "\n".join(report.problems[:40])
    assert not report.problems, f"{name} in {tool} (exit {code}):\n{text}"
    assert code == 0, f"{name} in {tool}: simulator exit {code}, see {log}"


@pytest.mark.parametrize("name", ci_cases("verilator"))
def test_case_verilator(name):
    run_case(name, "verilator", timeout=1200)


@pytest.mark.full
@pytest.mark.parametrize("name", full_cases())
def test_full_case_verilator(name):
    run_case(name, "verilator", timeout=6 * 3600)


# ----------------------------------------------------------------------------
# generator and checker without a simulator
# ----------------------------------------------------------------------------

def predicted_host(folder):
    """Host log lines of a run that takes exactly the predicted SPI times."""
    period = top_cases.SPI_PERIOD_NS
    lines = []
    busy = 0
    word_end = 0
    for line in (folder / "script.txt").read_text().splitlines():
        op, at, address, data = line.split()
        op, at = int(op), int(at)
        if op == 4:
            # the awaited frame ends exactly when the case expects it
            lines.append(("T", at, int(address, 16), int(data, 16)))
            continue
        if op in (0, 1):
            start = max(at, busy)
            word_end = start + period // 2 + (24 + 8 * (op == 1)) * period
        word_end += 32 * period
        busy = word_end + period // 2 + top_cases.SPI_GAP_NS
        lines.append(("W" if op in (0, 2) else "R", word_end, int(address, 16), int(data, 16)))
    return lines


def paper_run(folder):
    """Captures and logs of a device that behaves exactly as the model says."""
    expect = json.loads((folder / "expect.json").read_text())
    frames_of = pickle.loads((folder / "frames.pkl").read_bytes())
    host = predicted_host(folder)
    state = top_check.replay([f"W {t} {a:x} {d:x}" for k, t, a, d in host if k == "W"],
                             top_check.Report())
    ports = top_cases.PORT_SETTINGS
    jobs = []
    sent = {}
    handed = []
    for channel in range(4):
        sequence = None
        taken = None
        enabling = [c.time for c in state.commits[channel] if c.sequence_start is not None]
        sent[channel] = 0
        for frame, info in zip(frames_of[channel], expect["channels"][channel]["frames"]):
            options = top_check.candidate_sets(state.commits[channel], info["start_ns"],
                                               expect["settings_window_ns"],
                                               expect["width"], expect["height"])
            if not options or top_check.frame_rules(expect, state, channel, info)[0] == "dropped":
                continue
            commit, settings = options[0]
            # the first frame built after an enabling commit starts at its own RTP 31:16
            if sequence is None or top_check.restarts(enabling, taken, commit):
                sequence = settings.sequence_start
            taken = commit
            handed.append(("H", info["end_ns"] + 10_000, channel, 0))
            layout = geometry(frame.width, frame.height)
            allocation = allocate(layout, frame, settings, capacity=expect["pool_capacity"])
            encoded = encode_frame(layout, frame, settings, ChannelState(channel, sequence),
                                   (PortState(ports[0]), PortState(ports[1])),
                                   allocation=allocation)
            sequence = encoded.next_sequence
            sent[channel] += 1
            at = info["end_ns"] + 20_000 + 3_000 * channel
            for index, datagram in enumerate(encoded.datagrams_port0):
                jobs.append((at + 13_000 * index, channel, settings, datagram))
    jobs.sort(key=lambda j: (j[0], j[1]))
    captures = [[], []]
    for identification, (at, channel, settings, datagram) in enumerate(jobs):
        for port in range(2):
            frame = ethernet_frame(settings, ports[port], identification, datagram.rtp,
                                   datagram.partial_sum)
            captures[port].append((at, frame))
    for arp in expect["arps"]:
        reply = arp_reply(bytes.fromhex(arp["request"]), ports[arp["port"]])
        if reply:
            captures[arp["port"]].append((arp["time_ns"] + 2_000, reply))
    for port in range(2):
        with open(folder / f"capture{port}.txt", "w") as out:
            for at, frame in sorted(captures[port], key=lambda c: c[0]):
                out.write(f"{at} {at + 8 * len(frame)} 0 {len(frame)} {frame.hex()}\n")
    values = {registers.ID: registers.ID_VALUE, registers.VERSION: registers.VERSION_VALUE,
              registers.STATUS: 0x6001F}
    for channel, info in enumerate(expect["channels"]):
        base = registers.channel_address(channel, 0)
        model = info["counters"]
        values[base + registers.FRAMES_SENT] = sent[channel]
        values[base + registers.CHANNEL_STATUS] = 1
        if model:
            values[base + registers.CRC_ERRORS] = model["crc_errors"]
            values[base + registers.CODE_ERRORS] = model["code_errors"]
            values[base + registers.RECORD_ERRORS] = model["record_errors"]
            values[base + registers.FRAMES_DROPPED] = model["frames_dropped"]
            losses = any(k in ("loss", "slip", "stop") for k in info["faults"])
            values[base + registers.LINK_LOSSES] = max(model["link_losses"], int(losses))
    # domain_reset follows each DOMAIN_RESET write 2 us later
    levels = [("D", 0, 0, 0)] + [("D", at + 2_000, 0, data) for kind, at, address, data in host
                                 if kind == "W" and address == registers.DOMAIN_RESET]
    reads = iter(expect["reads"])
    with open(folder / "host.txt", "w") as out:
        for kind, at, address, data in sorted(host + levels + handed, key=lambda line: line[1]):
            if kind == "T":
                out.write(f"T {at} {address} {data}\n")
                continue
            if kind == "D":
                out.write(f"D {at} {data:03x}\n")
                continue
            if kind == "H":
                out.write(f"H {at} {address}\n")
                continue
            if kind == "R":
                rule = next(reads).get("expect")
                if rule:
                    data = rule.get("equal", rule.get("at_least", 0))
                else:
                    data = values.get(address, 0)
            out.write(f"{kind} {at} {address:04x} {data:08x}\n")
    (folder / "paper.log").write_text("TB_TOP RESULT PASS\n")
    return folder / "paper.log"


def rewrite_capture(folder, port, change):
    path = folder / f"capture{port}.txt"
    lines = path.read_text().splitlines()
    path.write_text("\n".join(change(lines)) + "\n")


def refcs(frame):
    return frame[:-4] + zlib.crc32(frame[:-4]).to_bytes(4, "little")


def edit_frame(line, edit):
    start, end, flags, length, data = line.split()
    frame = bytes.fromhex(data)
    frame = edit(frame)
    return f"{start} {end} {flags} {len(frame)} {frame.hex()}"


@pytest.fixture(scope="module")
def paper(tmp_path_factory):
    root = tmp_path_factory.mktemp("top_paper")
    folder = top_cases.generate("four_channels", root)
    paper_run(folder)
    return folder


def test_case_files_parse():
    assert {"smoke", "four_channels", "link_errors", "registers", "pool_overflow"} <= set(CASES)
    for name in CASES:
        case = case_settings(name)
        assert case.get("description") and case.get("width") and case.get("channel"), name


def test_checker_passes_model_output(paper):
    report = top_check.judge(paper, paper / "paper.log")
    assert not report.problems, report.problems[:10]


def frame_of(line):
    return bytes.fromhex(line.split()[4])


def first(lines, test):
    return next(k for k, line in enumerate(lines) if test(frame_of(line)))


def is_datagram(frame):
    return frame[12:14] == b"\x08\x00"


def is_last(frame):
    return is_datagram(frame) and frame[43] & 0x80


def change_first(test, edit):
    def change(lines):
        k = first(lines, test)
        return lines[:k] + [edit_frame(lines[k], edit)] + lines[k + 1:]
    return change


def drop_datagram(lines):
    k = first(lines, is_datagram) + 1
    return lines[:k] + lines[k + 1:]


def repeat_datagram(lines):
    k = first(lines, is_datagram)
    return lines[:k + 1] + [lines[k]] + lines[k + 1:]


def swap_datagrams(lines):
    k = first(lines, is_datagram)
    return lines[:k] + [lines[k + 1], lines[k]] + lines[k + 2:]


def flip(position, mask):
    return lambda f: refcs(f[:position] + bytes([f[position] ^ mask]) + f[position + 1:])


PLANTS = {
    "payload byte": change_first(is_datagram, flip(100, 0x01)),
    "lost datagram": drop_datagram,
    "extra datagram": repeat_datagram,
    "bad FCS": change_first(is_datagram, lambda f: f[:-1] + bytes([f[-1] ^ 1])),
    "swapped datagrams": swap_datagrams,
    "marker cleared": change_first(is_last, flip(43, 0x80)),
    "sequence": change_first(is_datagram, flip(45, 0x04)),
    "identification": change_first(is_datagram, flip(19, 0x01)),
}


@pytest.mark.parametrize("plant", sorted(PLANTS))
def test_checker_catches_fault(paper, tmp_path, plant):
    folder = tmp_path / "case"
    shutil.copytree(paper, folder)
    for port in ((1,) if plant in ("swapped datagrams", "identification") else (0, 1)):
        rewrite_capture(folder, port, PLANTS[plant])
    report = top_check.judge(folder, folder / "paper.log")
    assert report.problems, f"checker missed the planted fault: {plant}"


@pytest.mark.parametrize("line", ["sdram_model 1200 ns: tRCD before READ, bank 0",
                                  "TB_TOP ERROR sdram_cs_n unknown at 21000.0 ns",
                                  "[377500000] %Error: host_registers.sv:221: Assertion failed "
                                  "in tb_top.dut.host.registers: host_registers: staging word "
                                  "247 read as it is written"])
def test_checker_reads_the_log(paper, tmp_path, line):
    folder = tmp_path / "case"
    shutil.copytree(paper, folder)
    (folder / "paper.log").write_text(f"{line}\nTB_TOP RESULT PASS\n")
    report = top_check.judge(folder, folder / "paper.log")
    assert report.problems


def test_checker_catches_a_late_frame(paper, tmp_path):
    folder = tmp_path / "case"
    shutil.copytree(paper, folder)
    expect = json.loads((folder / "expect.json").read_text())
    info = expect["channels"][2]["frames"][0]
    late = info["end_ns"] + info["latency_ns"] + 5_000

    def delay(lines):
        out = []
        for line in lines:
            frame = frame_of(line)
            start, end, rest = line.split(" ", 2)
            if (is_datagram(frame) and int.from_bytes(frame[34:36], "big") == 5002
                    and int.from_bytes(frame[46:50], "big") == info["timestamp"]):
                start, end = str(late), str(late + int(end) - int(start))
            out.append(f"{start} {end} {rest}")
        return out

    for port in (0, 1):
        rewrite_capture(folder, port, delay)
    report = top_check.judge(folder, folder / "paper.log")
    assert any("after its last link symbol" in p for p in report.problems), report.problems[:5]


def with_sequence(frame, sequence):
    """The datagram with another RTP sequence number, UDP checksum and FCS updated."""
    old = int.from_bytes(frame[44:46], "big")
    checksum = ~int.from_bytes(frame[40:42], "big") & 0xFFFF
    checksum += (~old & 0xFFFF) + sequence
    while checksum >> 16:
        checksum = (checksum & 0xFFFF) + (checksum >> 16)
    checksum = ~checksum & 0xFFFF or 0xFFFF
    frame = (frame[:40] + checksum.to_bytes(2, "big") + frame[42:44]
             + sequence.to_bytes(2, "big") + frame[46:])
    return refcs(frame)


def with_identification(frame, identification):
    """The datagram with another IPv4 identification, header checksum and FCS updated."""
    header = bytearray(frame[14:34])
    header[4:6] = identification.to_bytes(2, "big")
    header[10:12] = bytes(2)
    total = sum(int.from_bytes(header[k:k + 2], "big") for k in range(0, 20, 2))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    header[10:12] = (~total & 0xFFFF).to_bytes(2, "big")
    return refcs(frame[:14] + bytes(header) + frame[34:])


def test_checker_catches_a_repeated_sequence_after_a_mem_reset(tmp_path):
    folder = top_cases.generate("reset_mem", tmp_path)
    paper_run(folder)
    assert not top_check.judge(folder, folder / "paper.log").problems
    release = max(int(line.split()[1]) for line in (folder / "host.txt").read_text().splitlines()
                  if line.startswith("W") and line.split()[2] == "0003"
                  and int(line.split()[3], 16) == 0)

    # the frames of channel 0 that start after the release take the number of
    # the last datagram before them once more
    def repeat(lines):
        channel = [(int(line.split()[0]), frame_of(line)) for line in lines
                   if is_datagram(frame_of(line)) and frame_of(line)[34:36] == b"\x13\x88"]
        first = min(t for t, f in channel if t > release and f[59:62] == bytes(3))
        before = [f for t, f in channel if t < first]
        after = [f for t, f in channel if t >= first]
        shift = int.from_bytes(after[0][44:46], "big") - int.from_bytes(before[-1][44:46], "big")
        out = []
        for line in lines:
            start, end, flags, length, data = line.split()
            frame = bytes.fromhex(data)
            if int(start) >= first and is_datagram(frame) and frame[34:36] == b"\x13\x88":
                sequence = (int.from_bytes(frame[44:46], "big") - shift) & 0xFFFF
                frame = with_sequence(frame, sequence)
            out.append(f"{start} {end} {flags} {length} {frame.hex()}")
        return out

    for port in (0, 1):
        rewrite_capture(folder, port, repeat)
    report = top_check.judge(folder, folder / "paper.log")
    assert any("sequence" in p and "then" in p for p in report.problems), report.problems[:5]
    assert not any("no register set" in p for p in report.problems), report.problems[:5]


def test_checker_catches_zero_bitplanes_modulo_32(tmp_path):
    folder = top_cases.generate("zero_bitplanes", tmp_path)
    paper_run(folder)
    assert not top_check.judge(folder, folder / "paper.log").problems
    # captures of a device that keeps 5 bits of every zero-bitplane count
    frames = (folder / "frames.pkl").read_bytes()
    truncated = pickle.loads(frames)
    for block in truncated[0][0].blocks:
        block.zero_bitplanes %= 32
    (folder / "frames.pkl").write_bytes(pickle.dumps(truncated))
    paper_run(folder)
    (folder / "frames.pkl").write_bytes(frames)
    report = top_check.judge(folder, folder / "paper.log")
    for port in (0, 1):
        where = f"channel 0 frame 0x0 port {port}"
        assert f"{where}: codestream of 160 bytes, expected 172" in report.problems
        assert f"{where}: first packet header DA A0, expected C0 00 00 00 1A A0" in report.problems
        for block, parsed, wanted in ((0, 1, 33), (1, 3, 35), (2, 0, 32)):
            assert (f"{where}: layer 0 block {block}: parsed {parsed} zero bitplanes, "
                    f"block has {wanted}") in report.problems


def test_checker_needs_the_named_codestream(tmp_path):
    folder = top_cases.generate("zero_bitplanes", tmp_path)
    paper_run(folder)
    rewrite_capture(folder, 1, lambda lines: [line for line in lines
                                               if not is_datagram(frame_of(line))])
    report = top_check.judge(folder, folder / "paper.log")
    assert "channel 0 frame 0x0 port 1: no complete codestream captured" in report.problems


def test_checker_requires_frames_held_by_an_eth_tx_reset(tmp_path):
    folder = top_cases.generate("reset_eth_tx_counts", tmp_path)
    paper_run(folder)
    assert not top_check.judge(folder, folder / "paper.log").problems
    clean = {port: (folder / f"capture{port}.txt").read_text() for port in (0, 1)}

    # frame 2 starts on its link after the assertion, so it must leave on both ports
    timestamp = json.loads((folder / "expect.json").read_text())["channels"][0]["frames"][2][
        "timestamp"]
    for port in (0, 1):
        rewrite_capture(folder, port, lambda lines: [
            line for line in lines if not is_datagram(frame_of(line))
            or int.from_bytes(frame_of(line)[46:50], "big") != timestamp])
    report = top_check.judge(folder, folder / "paper.log")
    assert any("frame 0x2: missing on port" in p for p in report.problems), report.problems[:5]

    # one frames-sent event lost
    for port in (0, 1):
        (folder / f"capture{port}.txt").write_text(clean[port])
    counter = f"{registers.channel_address(0, registers.FRAMES_SENT):04x}"
    host = [line[:-8] + "00000005" if line.startswith("R") and line.split()[2] == counter
            else line for line in (folder / "host.txt").read_text().splitlines()]
    (folder / "host.txt").write_text("\n".join(host) + "\n")
    report = top_check.judge(folder, folder / "paper.log")
    assert any("FRAMES_SENT of channel 0" in p for p in report.problems), report.problems[:5]


def test_checker_catches_wrong_counter(paper, tmp_path):
    folder = tmp_path / "case"
    shutil.copytree(paper, folder)
    text = (folder / "host.txt").read_text().splitlines()
    counter = f"{registers.channel_address(2, registers.FRAMES_SENT):04x}"
    text = [line[:-8] + "00000007" if line.startswith("R") and line.split()[2] == counter
            else line for line in text]
    (folder / "host.txt").write_text("\n".join(text) + "\n")
    report = top_check.judge(folder, folder / "paper.log")
    assert any("register 0x80" in p for p in report.problems)


def test_checker_catches_uncommitted_settings(tmp_path):
    folder = top_cases.generate("registers", tmp_path)
    paper_run(folder)
    assert not top_check.judge(folder, folder / "paper.log").problems
    # without the bare commit of channel 0, frame 5 must keep the second set, while
    # the paper device used the third
    host = (folder / "host.txt").read_text().splitlines()
    bare = [line for line in host if line.startswith("W") and line.split()[2] == "0002"
            and line.split()[3] == "00000001"]
    host.remove(bare[-1])
    (folder / "host.txt").write_text("\n".join(host) + "\n")
    report = top_check.judge(folder, folder / "paper.log")
    assert any("no register set" in p for p in report.problems)


def test_checker_demands_the_interrupt(tmp_path):
    folder = top_cases.generate("link_errors", tmp_path)
    paper_run(folder)
    report = top_check.judge(folder, folder / "paper.log")
    assert [p for p in report.problems if "host_irq_n" in p]
    first_drop = min(f["start_ns"] for c in json.loads((folder / "expect.json").read_text())[
        "channels"] for f in c["frames"] if f["status"] == "dropped")
    with open(folder / "host.txt", "a") as out:
        out.write(f"I {first_drop + 100_000} 1\n")
    report = top_check.judge(folder, folder / "paper.log")
    assert not report.problems, report.problems[:5]


def test_checker_demands_the_sequence_reload(tmp_path):
    folder = top_cases.generate("rtp_sequence_reload", tmp_path)
    paper_run(folder)
    assert not top_check.judge(folder, folder / "paper.log").problems

    # frame 2 goes on from frame 1 as if the disable and enable had not been seen
    def go_on(lines):
        out = []
        for line in lines:
            start, end, flags, length, data = line.split()
            frame = bytes.fromhex(data)
            if is_datagram(frame) and int.from_bytes(frame[44:46], "big") in (5, 6, 7):
                frame = with_sequence(frame, int.from_bytes(frame[44:46], "big") - 1)
            out.append(f"{start} {end} {flags} {len(frame)} {frame.hex()}")
        return out

    for port in (0, 1):
        rewrite_capture(folder, port, go_on)
    report = top_check.judge(folder, folder / "paper.log")
    for port in (0, 1):
        assert (f"channel 0 port {port}: frame 0x2 follows an enabling commit, so datagram 0 at "
                in " ".join(report.problems)), report.problems[:5]
    assert all(p.endswith("RTP 31:16 of its snapshot (0x0005), not 0x0004")
               for p in report.problems), report.problems[:5]


@pytest.mark.parametrize("name", ["rtp_commit_during_start", "rtp_commit_new_set"])
def test_checker_demands_the_sequence_going_on(tmp_path, name):
    folder = top_cases.generate(name, tmp_path)
    paper_run(folder)
    assert not top_check.judge(folder, folder / "paper.log").problems
    state = top_check.replay((folder / "host.txt").read_text().splitlines(), top_check.Report())
    expect = json.loads((folder / "expect.json").read_text())

    # frame 1 of every channel restarts at RTP 31:16 of the last commit of its channel
    restart = {}
    for channel in range(4):
        timestamp = expect["channels"][channel]["frames"][1]["timestamp"]
        restart[timestamp] = state.commits[channel][-1].values[registers.RTP] >> 16

    def again(lines):
        out = []
        for line in lines:
            start, end, flags, length, data = line.split()
            frame = bytes.fromhex(data)
            timestamp = int.from_bytes(frame[46:50], "big")
            if is_datagram(frame) and timestamp in restart:
                index = int.from_bytes(frame[59:62], "big") // 1400
                frame = with_sequence(frame, (restart[timestamp] + index) & 0xFFFF)
            out.append(f"{start} {end} {flags} {len(frame)} {frame.hex()}")
        return out

    for port in (0, 1):
        rewrite_capture(folder, port, again)
    report = top_check.judge(folder, folder / "paper.log")
    for channel in range(4):
        assert any(p.startswith(f"channel {channel} port 0: sequence") and " then " in p
                   for p in report.problems), report.problems[:8]


def test_checker_counts_frames_lost_in_mem_resets(tmp_path):
    folder = top_cases.generate("reset_mem_counted", tmp_path)
    paper_run(folder)
    assert not top_check.judge(folder, folder / "paper.log").problems
    expect = json.loads((folder / "expect.json").read_text())
    lost = {f["timestamp"] for f in expect["channels"][0]["frames"][:3]}

    # frames 0 to 2 held in their slots by the resets and never handed to the ports
    def lose(lines):
        out = []
        for line in lines:
            frame = frame_of(line)
            if is_datagram(frame):
                if int.from_bytes(frame[46:50], "big") in lost:
                    continue
                frame = with_identification(frame, sum(map(is_datagram, map(frame_of, out))))
            start, end, flags, _, _ = line.split()
            out.append(f"{start} {end} {flags} {len(frame)} {frame.hex()}")
        return out

    for port in (0, 1):
        rewrite_capture(folder, port, lose)
    counters = {f"{registers.channel_address(0, offset):04x}": value for offset, value in
                ((registers.FRAMES_SENT, 1), (registers.FRAMES_DROPPED, 0))}
    host = (folder / "host.txt").read_text().splitlines()

    def with_counters(values):
        lines = [line[:-8] + f"{values[line.split()[2]]:08x}" if line.startswith("R")
                 and line.split()[2] in values else line for line in host]
        (folder / "host.txt").write_text("\n".join(lines) + "\n")

    with_counters(counters)
    report = top_check.judge(folder, folder / "paper.log")
    assert "channel 0 register 0x81: read 0, expected 3" in report.problems, report.problems[:5]
    counters[f"{registers.channel_address(0, registers.FRAMES_DROPPED):04x}"] = 3
    with_counters(counters)
    report = top_check.judge(folder, folder / "paper.log")
    assert not report.problems, report.problems[:5]


def test_generator_refuses_a_mem_reset_near_a_frame(tmp_path, monkeypatch):
    # the first reset now lands 5 us after the frame end, when the frame may not
    # hold its slot yet
    text = (top_cases.CASES / "reset_mem_counted.case").read_text()
    (tmp_path / "near.case").write_text(text.replace("after_end_ns = 40_000",
                                                     "after_end_ns = 5_000"))
    monkeypatch.setattr(top_cases, "CASES", tmp_path)
    with pytest.raises(SystemExit, match="holds a slot"):
        top_cases.generate("near", tmp_path / "out")


@pytest.mark.parametrize("name, dropped", [("frame_number_gap", 2),
                                           ("reset_link_held_frame", 1)])
def test_checker_counts_frame_number_gaps(tmp_path, name, dropped):
    folder = top_cases.generate(name, tmp_path)
    paper_run(folder)
    assert not top_check.judge(folder, folder / "paper.log").problems
    counter = f"{registers.channel_address(0, registers.FRAMES_DROPPED):04x}"
    host = (folder / "host.txt").read_text().splitlines()
    assert [line[-8:] for line in host if line.startswith("R") and line.split()[2] == counter
            ] == [f"{dropped:08x}"]
    host = [line[:-8] + "00000000" if line.startswith("R") and line.split()[2] == counter
            else line for line in host]
    (folder / "host.txt").write_text("\n".join(host) + "\n")
    report = top_check.judge(folder, folder / "paper.log")
    assert any("register 0x81" in p for p in report.problems), report.problems[:5]


def test_generator_refuses_counters_it_cannot_predict(tmp_path, monkeypatch):
    # the link reset now reaches into frame 2, so whether it starts is open
    text = (top_cases.CASES / "reset_link_held_frame.case").read_text()
    (tmp_path / "undecided.case").write_text(text.replace("length_ns = 200_000",
                                                          "length_ns = 550_000"))
    monkeypatch.setattr(top_cases, "CASES", tmp_path)
    with pytest.raises(SystemExit, match="which frames start"):
        top_cases.generate("undecided", tmp_path / "out")


def test_checker_demands_the_sweep_collision(tmp_path):
    folder = top_cases.generate("counter_clear_sweep", tmp_path)
    paper_run(folder)
    log = folder / "paper.log"
    missing = "log has no count of sweep count reads met by a counter clear"
    assert top_check.judge(folder, log).problems == [missing]
    for count, wanted in ((0, ["0 sweep count reads met by a counter clear, expected at least 1"]),
                          (2, [])):
        log.write_text(f"TB_TOP sweep count reads met by a counter clear: {count}\n"
                       "TB_TOP RESULT PASS\n")
        assert top_check.judge(folder, log).problems == wanted


@pytest.mark.parametrize("old, new", [("step = 9", "step = 8"),
                                      ("spacing_ns = 9_800", "spacing_ns = 5_000")])
def test_generator_refuses_clears_that_miss_the_sweep(tmp_path, monkeypatch, old, new):
    # a step of 8 clears only one counter of each channel, and 5 us is shorter
    # than a one-word write
    text = (top_cases.CASES / "counter_clear_sweep.case").read_text()
    (tmp_path / "clears.case").write_text(text.replace(old, new))
    monkeypatch.setattr(top_cases, "CASES", tmp_path)
    with pytest.raises(SystemExit, match="misses some|wait"):
        top_cases.generate("clears", tmp_path / "out")


def rewrite_datagrams(folder, change):
    """Captures with each datagram changed or left out by change(frame), and the
    identifications counted again over the datagrams kept."""
    def rewrite(lines):
        out = []
        for line in lines:
            frame = frame_of(line)
            if is_datagram(frame):
                frame = change(frame)
                if frame is None:
                    continue
                frame = with_identification(frame, sum(map(is_datagram, map(frame_of, out))))
            start, end, flags, _, _ = line.split()
            out.append(f"{start} {end} {flags} {len(frame)} {frame.hex()}")
        return out

    for port in (0, 1):
        rewrite_capture(folder, port, rewrite)


def test_checker_demands_the_restart_after_sixteen_enablings(tmp_path):
    folder = top_cases.generate("rtp_sixteen_enablings", tmp_path)
    paper_run(folder)
    assert not top_check.judge(folder, folder / "paper.log").problems
    timestamp = json.loads((folder / "expect.json").read_text())["channels"][0]["frames"][1][
        "timestamp"]

    # frame 1 goes on from frame 0 as if the count of enabling commits had decided
    def go_on(frame):
        if int.from_bytes(frame[46:50], "big") == timestamp:
            return with_sequence(frame, 0x2001)
        return frame

    rewrite_datagrams(folder, go_on)
    report = top_check.judge(folder, folder / "paper.log")
    for port in (0, 1):
        assert any(p.startswith(f"channel 0 frame 0x1 port {port}: first datagram at ")
                   and p.endswith("carries RTP sequence 0x2001, expected 0x5000")
                   for p in report.problems), report.problems[:5]


@pytest.mark.parametrize("first, wanted", [(0x6000, []),
                                           (0x2002, ["RTP 31:16 of its snapshot (0x6000), not 0x2002",
                                                     "0x2002, expected 0x6000"])])
def test_checker_demands_the_restart_after_a_lost_frame(tmp_path, first, wanted):
    folder = top_cases.generate("rtp_restart_mem_reset", tmp_path)
    paper_run(folder)
    frames = json.loads((folder / "expect.json").read_text())["channels"][0]["frames"]
    cut, lost, after = (f["timestamp"] for f in frames)

    # P cut after its first datagram and A lost in the mem reset, B with first
    def device(frame):
        timestamp = int.from_bytes(frame[46:50], "big")
        if timestamp == lost or (timestamp == cut and frame[59:62] != bytes(3)):
            return None
        if timestamp == after:
            return with_sequence(frame, first)
        return frame

    rewrite_datagrams(folder, device)
    report = top_check.judge(folder, folder / "paper.log")
    assert len(report.problems) == 2 * len(wanted), report.problems[:5]
    for ending in wanted:
        assert sum(p.endswith(ending) for p in report.problems) == 2, report.problems[:5]


def cut_after_first(folder, frame):
    """Captures of a device that sends only datagram 0 of a frame of channel 0."""
    timestamp = json.loads((folder / "expect.json").read_text())["channels"][0]["frames"][frame][
        "timestamp"]
    rewrite_datagrams(folder, lambda f: None if int.from_bytes(f[46:50], "big") == timestamp
                      and f[59:62] != bytes(3) else f)


def cut_paper_run(tmp_path):
    """reset_eth_tx_mem_cut on paper, with V cut after its first datagram."""
    folder = top_cases.generate("reset_eth_tx_mem_cut", tmp_path)
    paper_run(folder)
    cut_after_first(folder, 6)
    assert not top_check.judge(folder, folder / "paper.log").problems
    return folder


def test_checker_times_the_script_waits(tmp_path):
    folder = cut_paper_run(tmp_path)
    host = (folder / "host.txt").read_text().splitlines()
    wait = next(k for k, line in enumerate(host) if line.startswith("T"))
    _, at, port, count = host[wait].split()
    expected = int(at)

    # the awaited datagram 60 us late, beyond the tolerance of 50 us, or never
    for changed, wanted in ((f"T {expected + 60_000} {port} {count}",
                             f"script wait for frame 7 of port 0: met at {expected + 60_000} ns, "
                             f"60000 ns from the {expected} ns that the case is timed for "
                             f"(tolerance 50000 ns)"),
                            (None, "script wait for frame 7 of port 0: never met")):
        lines = host[:wait] + ([changed] if changed else []) + host[wait + 1:]
        (folder / "host.txt").write_text("\n".join(lines) + "\n")
        assert top_check.judge(folder, folder / "paper.log").problems == [wanted]


def test_checker_counts_a_frame_cut_by_eth_tx_then_mem(tmp_path):
    folder = cut_paper_run(tmp_path)
    counter = f"{registers.channel_address(0, registers.FRAMES_DROPPED):04x}"
    host = [line[:-8] + "00000000" if line.startswith("R") and line.split()[2] == counter
            else line for line in (folder / "host.txt").read_text().splitlines()]
    (folder / "host.txt").write_text("\n".join(host) + "\n")
    report = top_check.judge(folder, folder / "paper.log")
    assert report.problems == ["FRAMES_DROPPED of channel 0: read 0x00000000, expected "
                               "0x00000001 under mask 0xffffffff"]


@pytest.mark.parametrize("old, new, message", [
    ("delay_ns = 10_000", "delay_ns = 2_000", "lands 9040 ns or more after"),
    ("stagger_ns = 9_440", "stagger_ns = 5_000", "shorter than a one-word write")])
def test_generator_refuses_writes_it_cannot_place(tmp_path, monkeypatch, old, new, message):
    # a one-word write takes 9,040 ns to land and 9,440 ns to make room for the next
    text = (top_cases.CASES / "reset_eth_tx_mem_cut.case").read_text()
    (tmp_path / "placed.case").write_text(text.replace(old, new))
    monkeypatch.setattr(top_cases, "CASES", tmp_path)
    with pytest.raises(SystemExit, match=message):
        top_cases.generate("placed", tmp_path / "out")


def test_checker_needs_the_cut_before_the_second_datagram(tmp_path):
    folder = top_cases.generate("reset_eth_tx_mem_cut", tmp_path)
    paper_run(folder)
    rise = next(int(line.split()[1]) for line in (folder / "host.txt").read_text().splitlines()
                if line.startswith("D") and line.split()[2] == "040")

    # the paper device sends V whole before the eth_tx reset, which then tests nothing
    assert top_check.judge(folder, folder / "paper.log").problems == [
        f"eth_tx/mem reset at frame 6: port {port} had ended 8 frames when eth_tx asserted at "
        f"{rise} ns, the case is placed after 7" for port in (0, 1)]


def test_checker_needs_eth_tx_before_mem(tmp_path):
    folder = cut_paper_run(tmp_path)
    host = (folder / "host.txt").read_text().splitlines()
    eth_tx = next(k for k, line in enumerate(host) if line.startswith("D") and line.endswith(" 040"))
    mem = next(k for k, line in enumerate(host) if k > eth_tx and line.startswith("D")
               and line.endswith(" 050"))
    late = int(host[mem].split()[1])

    # the eth_tx net rises 0.5 us after the mem net
    changed = list(host)
    changed[mem:mem + 1] = [f"D {late} 010", f"D {late + 500} 050"]
    del changed[eth_tx]
    (folder / "host.txt").write_text("\n".join(changed) + "\n")
    assert top_check.judge(folder, folder / "paper.log").problems == [
        f"eth_tx/mem reset at frame 6: mem asserted at {late} ns, not after eth_tx at "
        f"{late + 500} ns"]

    # no probe lines at all, as from a testbench without them
    (folder / "host.txt").write_text("\n".join(line for line in host if not line.startswith("D"))
                                     + "\n")
    assert top_check.judge(folder, folder / "paper.log").problems == [
        "host log has no domain_reset lines, so no reset precondition can be judged"]


def test_checker_needs_the_frame_handed_before_the_mem_reset(tmp_path):
    folder = top_cases.generate("rtp_restart_mem_reset", tmp_path)
    paper_run(folder)
    frames = json.loads((folder / "expect.json").read_text())["channels"][0]["frames"]
    cut, lost, after = (f["timestamp"] for f in frames)
    rewrite_datagrams(folder, lambda f: None if int.from_bytes(f[46:50], "big") == lost
                      or (int.from_bytes(f[46:50], "big") == cut and f[59:62] != bytes(3))
                      else with_sequence(f, 0x6000) if int.from_bytes(f[46:50], "big") == after
                      else f)
    assert not top_check.judge(folder, folder / "paper.log").problems
    host = (folder / "host.txt").read_text().splitlines()
    handed = [k for k, line in enumerate(host) if line.startswith("H")]
    rise = next(int(line.split()[1]) for line in host if line.startswith("D")
                and line.split()[2] == "010")

    # A reaches the assembler only after the mem reset asserts
    changed = list(host)
    del changed[handed[1]]
    (folder / "host.txt").write_text("\n".join(changed) + "\n")
    assert top_check.judge(folder, folder / "paper.log").problems == [
        f"mem reset at frame 0: channel 0 had handed 1 frames to the assembler when mem asserted "
        f"at {rise} ns, the case is placed after 2"]


def test_checker_restarts_at_the_snapshot_after_a_later_commit(tmp_path, monkeypatch):
    # a commit that keeps the channel enabled changes the first number to 9
    # between the enabling commit and frame 2
    text = (top_cases.CASES / "rtp_sequence_reload.case").read_text()
    (tmp_path / "later.case").write_text(text + "\n  [[channel.set]]\n  frame = 2\n"
                                         "  at_frame = 2\n  where = -30\n  sequence_start = 9\n")
    monkeypatch.setattr(top_cases, "CASES", tmp_path)
    folder = top_cases.generate("later", tmp_path / "out")
    paper_run(folder)
    timestamp = json.loads((folder / "expect.json").read_text())["channels"][0]["frames"][2][
        "timestamp"]
    firsts = [frame_of(line) for line in (folder / "capture0.txt").read_text().splitlines()
              if int.from_bytes(frame_of(line)[46:50], "big") == timestamp]
    assert [int.from_bytes(f[44:46], "big") for f in firsts] == [9, 10, 11]
    assert not top_check.judge(folder, folder / "paper.log").problems

    # frame 2 started at the number of the enabling commit
    rewrite_datagrams(folder, lambda f: with_sequence(f, int.from_bytes(f[44:46], "big") - 4)
                      if int.from_bytes(f[46:50], "big") == timestamp else f)
    report = top_check.judge(folder, folder / "paper.log")
    assert len(report.problems) == 2 and all(
        p.endswith("must carry RTP 31:16 of its snapshot (0x0009), not 0x0005")
        for p in report.problems), report.problems[:5]


@pytest.mark.parametrize("skipped, wanted", [(3, False), (4, True)])
def test_checker_bounds_the_numbers_a_mem_reset_skips(tmp_path, skipped, wanted):
    folder = top_cases.generate("reset_mem", tmp_path)
    paper_run(folder)
    release = max(int(line.split()[1]) for line in (folder / "host.txt").read_text().splitlines()
                  if line.startswith("W") and line.split()[2] == "0003"
                  and int(line.split()[3], 16) == 0)

    # the datagrams of channel 0 after the release skip numbers, at most three of
    # which a channel can have built ahead of confirmation
    def skip(lines):
        first = min(int(line.split()[0]) for line in lines if int(line.split()[0]) > release
                    and is_datagram(frame_of(line)) and frame_of(line)[34:36] == b"\x13\x88"
                    and frame_of(line)[59:62] == bytes(3))
        out = []
        for line in lines:
            start, end, flags, length, data = line.split()
            frame = bytes.fromhex(data)
            if int(start) >= first and is_datagram(frame) and frame[34:36] == b"\x13\x88":
                frame = with_sequence(frame, (int.from_bytes(frame[44:46], "big") + skipped)
                                      & 0xFFFF)
            out.append(f"{start} {end} {flags} {len(frame)} {frame.hex()}")
        return out

    for port in (0, 1):
        rewrite_capture(folder, port, skip)
    report = top_check.judge(folder, folder / "paper.log")
    failed = [p for p in report.problems if "sequence" in p and " then " in p]
    assert bool(failed) == wanted and len(failed) == len(report.problems), report.problems[:5]
