#!/usr/bin/env python3
# ============================================================================
# top_check.py : judges a top-level testbench run against the model
# ============================================================================

import argparse
import json
import pickle
import re
import struct
import sys
import zlib
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import registers                                        # noqa: E402
from model.alloc import allocate                                   # noqa: E402
from model.datagram import (ChannelState, PortState, arp_reply, ethernet_frame,  # noqa: E402
                            PAYLOAD_BYTES)
from model.encoder import encode_frame                             # noqa: E402
from model.geometry import geometry, PROGRESSIONS, MAX_LAYERS      # noqa: E402
from model.parse_compare import allocation_record, compare_allocation  # noqa: E402
from model.settings import Settings, PortSettings, MIN_BUDGET      # noqa: E402
from model.t2parse import parse_codestream, CodestreamError        # noqa: E402

CHANNELS = 4
PORTS = 2
SOURCE_PORT_BASE = 5000
HEADER_BYTES = 62
DOMAIN_NAMES = ("link0", "link1", "link2", "link3", "mem", "alloc", "eth_tx", "eth_rx0",
                "eth_rx1")
SHARED = ("mem", "alloc", "eth_tx")
CUTTING = ("mem", "eth_tx")
RESET_SETTLE_NS = {"mem": 300_000, "alloc": 100_000, "eth_tx": 100_000}
CUT_WINDOW_NS = 2_000
SYNC_MARGIN_NS = 2_000
EDGE_NS = 2_000
DOWN_MARGIN_NS = 20_000
SENT_MARGIN_NS = 20_000
MEM_SKIP_LIMIT = 3          # datagrams of a channel built ahead of confirmation
LOG_FAILURES = (re.compile(r"TB_TOP ERROR"), re.compile(r"sdram_model"),
                re.compile(r"%Error"), re.compile(r"%Fatal"), re.compile(r"^ERROR", re.M))


class Report:
    def __init__(self):
        self.problems = []
        self.notes = []

    def fail(self, message):
        self.problems.append(message)

    def note(self, message):
        self.notes.append(message)


# ----------------------------------------------------------------------------
# host register model
# ----------------------------------------------------------------------------

def channel_of(address):
    if address < registers.CHANNEL_BASE:
        return None, address
    offset = address - registers.CHANNEL_BASE
    return offset // registers.CHANNEL_STRIDE, offset % registers.CHANNEL_STRIDE


def staged_offset(offset):
    return offset in (registers.CONTROL, registers.GEOMETRY) or 0x10 <= offset < 0x67


def refused(offset, value):
    if registers.BUDGET <= offset < registers.BUDGET + MAX_LAYERS:
        return value < MIN_BUDGET
    if offset == registers.CONTROL:
        layers = (value >> 4) & 0x1F
        return layers == 0 or layers > MAX_LAYERS or (value >> 12) & 7 > 4
    return False


@dataclass
class Commit:
    time: int
    values: dict
    sequence_start: object = None      # set when this commit enabled the channel


@dataclass
class HostState:
    writes: list = field(default_factory=list)
    reads: list = field(default_factory=list)
    irq: list = field(default_factory=list)
    commits: dict = field(default_factory=lambda: {c: [] for c in range(CHANNELS)})
    port_commits: list = field(default_factory=list)
    resets: list = field(default_factory=list)        # (domain, assert ns, release ns)
    triggers: list = field(default_factory=list)      # (ns, port, frames ended)
    levels: list = field(default_factory=list)        # (ns, domain_reset bits)
    handed: list = field(default_factory=list)        # (ns, channel)


def replay(host_lines, report):
    state = HostState()
    for line in host_lines:
        parts = line.split()
        if not parts:
            continue
        try:
            if parts[0] == "W":
                state.writes.append((int(parts[1]), int(parts[2], 16), int(parts[3], 16)))
            elif parts[0] == "R":
                state.reads.append((int(parts[1]), int(parts[2], 16), int(parts[3], 16)))
            elif parts[0] == "I":
                state.irq.append((int(parts[1]), int(parts[2])))
            elif parts[0] == "T":
                state.triggers.append((int(parts[1]), int(parts[2]), int(parts[3])))
            elif parts[0] == "D":
                state.levels.append((int(parts[1]), int(parts[2], 16)))
            elif parts[0] == "H":
                state.handed.append((int(parts[1]), int(parts[2])))
            else:
                raise ValueError(line)
        except (ValueError, IndexError):
            report.fail(f"host log line not understood: {line.strip()}")
    staging = {c: {} for c in range(CHANNELS)}
    committed = {c: {} for c in range(CHANNELS)}
    port_staging = {}
    enabled = {c: False for c in range(CHANNELS)}
    reset_bits = 0
    open_resets = {}
    for time, address, value in state.writes:
        channel, offset = channel_of(address)
        if channel is not None and channel < CHANNELS and staged_offset(offset):
            if not refused(offset, value):
                staging[channel][offset] = value
        elif channel is None and 0x10 <= address < 0x20:
            port_staging[address] = value
        elif address == registers.COMMIT:
            for c in range(CHANNELS):
                if value >> c & 1:
                    committed[c] = dict(staging[c])
                    enable = bool(committed[c].get(registers.CONTROL, 0) & 1)
                    start = None
                    if enable and not enabled[c]:
                        start = committed[c].get(registers.RTP, 0) >> 16
                    enabled[c] = enable
                    state.commits[c].append(Commit(time, dict(committed[c]), start))
            if value >> 8 & 1:
                state.port_commits.append((time, dict(port_staging)))
        elif address == registers.DOMAIN_RESET:
            for bit, name in enumerate(DOMAIN_NAMES):
                now = value >> bit & 1
                was = reset_bits >> bit & 1
                if now and not was:
                    open_resets[name] = time
                elif was and not now:
                    state.resets.append((name, open_resets.pop(name), time))
            reset_bits = value
    for name, start in open_resets.items():
        state.resets.append((name, start, 1 << 62))
    return state


def settings_of(values, width, height):
    """Settings from a committed register set, None when a register was never written."""
    def get(offset):
        if offset not in values:
            if registers.WEIGHT <= offset < registers.WEIGHT + 48:
                return 0x1000
            raise KeyError(offset)
        return values[offset]
    try:
        control = get(registers.CONTROL)
        layers = (control >> 4) & 0x1F
        size = get(registers.GEOMETRY)
        rtp = get(registers.RTP)
        ports = get(registers.UDP_PORTS)
        fields = get(registers.IP_FIELDS)
        return Settings(
            width=size & 0xFFFF, height=size >> 16, layers=layers,
            progression=PROGRESSIONS[(control >> 12) & 7],
            budgets=tuple(get(registers.BUDGET + k) for k in range(layers)),
            weights=tuple(get(registers.WEIGHT + k) & 0xFFFF for k in range(48)),
            transform=(control >> 16) & 1, guard_bits=(control >> 17) & 7,
            quant_style=(control >> 20) & 3,
            step_sizes=tuple(get(registers.SPQCD + k) & 0xFFFF for k in range(16)),
            ssrc=get(registers.SSRC), payload_type=rtp & 0x7F, sequence_start=rtp >> 16,
            destination_mac=((get(registers.DEST_MAC_HIGH) & 0xFFFF) << 32
                             | get(registers.DEST_MAC_LOW)),
            destination_ip=get(registers.DEST_IP), destination_port=ports >> 16,
            source_port=ports & 0xFFFF, ttl=fields & 0xFF, dscp=(fields >> 8) & 0x3F)
    except (KeyError, ValueError, IndexError):
        return None


def port_settings_at(state, time):
    chosen = None
    for commit_time, values in state.port_commits:
        if commit_time <= time:
            chosen = values
    if chosen is None:
        return None
    out = []
    for base in registers.PORT_BASE:
        try:
            out.append(PortSettings(source_mac=(chosen[base] & 0xFFFF) << 32 | chosen[base + 1],
                                    source_ip=chosen[base + 2]))
        except KeyError:
            return None
    return out


# ----------------------------------------------------------------------------
# captures
# ----------------------------------------------------------------------------

@dataclass
class Captured:
    port: int
    start: int
    end: int
    flags: int
    data: bytes
    kind: str = ""
    channel: int = -1
    sequence: int = -1
    marker: bool = False
    timestamp: int = -1
    offset: int = -1
    identification: int = -1
    rtp: bytes = b""
    used: bool = False


def read_captures(path, port, report):
    frames = []
    if not path.exists():
        report.fail(f"capture file {path.name} missing")
        return frames
    for number, line in enumerate(path.read_text().splitlines()):
        parts = line.split()
        try:
            start, end, flags, length = (int(p) for p in parts[:4])
            data = bytes.fromhex(parts[4]) if len(parts) > 4 else b""
        except (ValueError, IndexError):
            report.fail(f"port {port} capture line {number + 1} not understood")
            continue
        if len(data) != length:
            report.fail(f"port {port} capture line {number + 1}: {len(data)} bytes, "
                        f"{length} stated")
        frames.append(Captured(port, start, end, flags, data))
    return frames


def classify(frame, report):
    data = frame.data
    if len(data) < 64 or zlib.crc32(data[:-4]).to_bytes(4, "little") != data[-4:]:
        frame.kind = "bad"
        return
    ethertype = struct.unpack_from(">H", data, 12)[0]
    if ethertype == 0x0806:
        frame.kind = "arp"
        return
    if ethertype != 0x0800 or len(data) < HEADER_BYTES + 4 or data[23] != 17:
        frame.kind = "unknown"
        return
    frame.kind = "datagram"
    frame.identification = struct.unpack_from(">H", data, 18)[0]
    source_port = struct.unpack_from(">H", data, 34)[0]
    frame.channel = source_port - SOURCE_PORT_BASE
    frame.rtp = data[42:-4]
    frame.marker = bool(data[43] & 0x80)
    frame.sequence, frame.timestamp = struct.unpack_from(">HI", data, 44)
    frame.offset = int.from_bytes(data[59:62], "big")


# ----------------------------------------------------------------------------
# expected frames
# ----------------------------------------------------------------------------

class Expectation:
    """Model codestreams of one frame, one for each register set it may have seen."""

    def __init__(self, frame, capacity):
        self.frame = frame
        self.capacity = capacity
        self.cache = {}

    def encoded(self, settings, sequence, ports):
        key = (settings, sequence)
        if key not in self.cache:
            layout = geometry(self.frame.width, self.frame.height)
            allocation = allocate(layout, self.frame, settings, capacity=self.capacity)
            self.cache[key] = encode_frame(layout, self.frame, settings,
                                           ChannelState(0, sequence),
                                           tuple(PortState(p, 0) for p in ports),
                                           allocation=allocation)
        return self.cache[key]


def candidate_sets(commits, start, window, width, height):
    """Register sets a frame starting at start may use, oldest first."""
    before, after = window
    chosen = []
    current = None
    for commit in commits:
        if commit.time <= start - before:
            current = commit
        elif commit.time <= start + after:
            chosen.append(commit)
    out = []
    for commit in ([current] if current else []) + chosen:
        settings = settings_of(commit.values, width, height)
        if settings is not None and commit.values.get(registers.CONTROL, 0) & 1:
            out.append((commit, settings))
    return out


# ----------------------------------------------------------------------------
# judging
# ----------------------------------------------------------------------------

EXCUSE = re.compile(r"TB_TOP sdram excuse from (\d+) to (\d+)")
MODEL_ERROR = re.compile(r"sdram_model (\d+) ns: (.*)")
AFTER_MEM_RESET = ("refresh gap", "refresh count behind", "open beyond tRAS maximum")
COLLISIONS = re.compile(r"TB_TOP sweep count reads met by a counter clear: (\d+)")


def scan_log(path, report):
    if path is None:
        report.fail("no simulation log given")
        return None
    if not path.exists():
        report.fail(f"simulation log {path} missing")
        return None
    text = path.read_text(errors="replace")
    windows = [(int(a), int(b)) for a, b in EXCUSE.findall(text)]
    for line in text.splitlines():
        if line.startswith("-Info:") or not any(p.search(line) for p in LOG_FAILURES):
            continue
        model = MODEL_ERROR.search(line)
        if model and any(k in model.group(2) for k in AFTER_MEM_RESET) and any(
                a <= int(model.group(1)) <= b for a, b in windows):
            report.note(f"after a mem reset: {model.group(2)}")
            continue
        report.fail(f"log: {line.strip()[:200]}")
    if "TB_TOP RESULT PASS" not in text:
        report.fail("log has no TB_TOP RESULT PASS line")
    return text


def judge_collisions(expect, text, report):
    """Sweep count reads met by a counter clear, as the testbench counted them."""
    rule = expect.get("sweep_clear_collisions")
    if not rule or text is None:
        return
    counts = COLLISIONS.findall(text)
    if not counts:
        report.fail("log has no count of sweep count reads met by a counter clear")
    elif int(counts[-1]) < rule["at_least"]:
        report.fail(f"{counts[-1]} sweep count reads met by a counter clear, expected at "
                    f"least {rule['at_least']}")
    else:
        report.note(f"{counts[-1]} sweep count reads met by a counter clear")


def reset_windows(state, name):
    return [(a, r) for n, a, r in state.resets if n == name]


def in_windows(time, windows, before=0, after=0):
    return any(a - before <= time <= r + after for a, r in windows)


def judge(case_dir, log_path):
    report = Report()
    case_dir = Path(case_dir)
    expect = json.loads((case_dir / "expect.json").read_text())
    with open(case_dir / "frames.pkl", "rb") as handle:
        frames_of = pickle.load(handle)
    text = scan_log(log_path, report)
    judge_collisions(expect, text, report)
    host_path = case_dir / "host.txt"
    if not host_path.exists():
        report.fail("host.txt missing")
        return report
    state = replay(host_path.read_text().splitlines(), report)
    window = tuple(expect["settings_window_ns"])
    capacity = expect["pool_capacity"]
    down = {int(p): [tuple(w) for w in windows] for p, windows in expect["phy_down"].items()}

    # captures
    captures = [read_captures(case_dir / f"capture{p}.txt", p, report) for p in range(PORTS)]
    shared_cuts = [a for n, a, r in state.resets if n in CUTTING]
    for port in range(PORTS):
        for frame in captures[port]:
            classify(frame, report)
            if frame.kind == "bad" or frame.flags:
                if any(a <= frame.end <= a + CUT_WINDOW_NS for a in shared_cuts):
                    report.note(f"port {port}: frame cut by a reset at {frame.end} ns")
                    frame.kind = "cut"
                else:
                    report.fail(f"port {port}: frame at {frame.start} ns with bad preamble, "
                                f"delimiter or FCS (flags {frame.flags})")
            elif frame.kind == "unknown":
                report.fail(f"port {port}: frame at {frame.start} ns is neither IPv4/UDP nor ARP")
            elif frame.kind == "datagram" and not 0 <= frame.channel < CHANNELS:
                report.fail(f"port {port}: datagram at {frame.start} ns from UDP port "
                            f"{frame.channel + SOURCE_PORT_BASE}")
                frame.kind = "unknown"

    judge_channels(expect, frames_of, state, captures, down, window, capacity, report)
    judge_ports(state, captures, down, report)
    judge_arp(expect, state, captures, report)
    judge_reads(expect, state, report)
    judge_irq(expect, state, report)
    judge_codestreams(expect, frames_of, state, captures, window, capacity, report)
    judge_sequences(expect, captures, report)
    judge_triggers(expect, state, report)
    judge_preconditions(expect, state, captures, report)
    return report


def judge_sequences(expect, captures, report):
    """First RTP sequence number of the frames the case names, on both ports."""
    for rule in expect.get("sequences", []):
        channel = rule["channel"]
        info = next(f for f in expect_channel(expect, channel)["frames"]
                    if f["timestamp"] == rule["timestamp"])
        for port in range(PORTS):
            where = f"channel {channel} frame {info['number']:#x} port {port}"
            firsts = [f for f in captures[port] if f.kind == "datagram" and f.channel == channel
                      and f.timestamp == rule["timestamp"] and f.offset == 0]
            if not firsts:
                report.fail(f"{where}: no first datagram captured")
            for datagram in firsts:
                if datagram.sequence != rule["first"]:
                    report.fail(f"{where}: first datagram at {datagram.start} ns carries RTP "
                                f"sequence {datagram.sequence:#06x}, expected {rule['first']:#06x}")


def judge_triggers(expect, state, report):
    """Script lines that waited for a frame on a port, against the case's timing."""
    rules = expect.get("triggers", [])
    for index, rule in enumerate(rules):
        name = f"script wait for frame {rule['count']} of port {rule['port']}"
        if index >= len(state.triggers):
            report.fail(f"{name}: never met")
            continue
        time, port, count = state.triggers[index]
        if (port, count) != (rule["port"], rule["count"]):
            report.fail(f"{name}: host log gives frame {count} of port {port}")
        elif abs(time - rule["expected_ns"]) > rule["tolerance_ns"]:
            report.fail(f"{name}: met at {time} ns, {time - rule['expected_ns']} ns from the "
                        f"{rule['expected_ns']} ns that the case is timed for (tolerance "
                        f"{rule['tolerance_ns']} ns)")
        else:
            report.note(f"{name}: met at {time} ns, {time - rule['expected_ns']} ns from the "
                        f"case's timing")
    if len(state.triggers) > len(rules):
        report.fail(f"host log has {len(state.triggers)} script waits, the case {len(rules)}")


def domain_rises(levels, bit):
    """Times at which a domain's reset net rose, from the probe of domain_reset."""
    rises = []
    previous = None
    for time, bits in levels:
        level = bits >> bit & 1
        if level and previous == 0:
            rises.append(time)
        previous = level
    return rises


def judge_preconditions(expect, state, captures, report):
    """The state that a reset of the case was placed for, as the probes saw it when
    the reset asserted. A reset that missed it tests nothing, whatever follows."""
    rules = expect.get("preconditions", [])
    if rules and not state.levels:
        report.fail("host log has no domain_reset lines, so no reset precondition can be "
                    "judged")
        return
    for rule in rules:
        name = rule["label"]
        rises = []
        for domain, ordinal in zip(rule["domains"], rule["ordinals"]):
            written = sorted((a, r) for n, a, r in state.resets if n == domain)
            if ordinal >= len(written):
                report.fail(f"{name}: host log has no write that asserts {domain} for it")
                break
            start, release = written[ordinal]
            bit = DOMAIN_NAMES.index(domain)
            seen = [t for t in domain_rises(state.levels, bit) if start <= t <= release]
            if not seen:
                report.fail(f"{name}: domain_reset[{bit}] ({domain}) never rose between its "
                            f"write at {start} ns and the release at {release} ns")
                break
            rises.append((domain, seen[0]))
        else:
            if rule["ordered"]:
                for (first, early), (second, late) in zip(rises, rises[1:]):
                    if late <= early:
                        report.fail(f"{name}: {second} asserted at {late} ns, not after {first} "
                                    f"at {early} ns")
            domain, at = rises[0]
            seen = ", ".join(f"{d} asserted at {t} ns" for d, t in rises)
            handed = rule.get("handed")
            if handed:
                channel = handed["channel"]
                count = sum(1 for t, c in state.handed if c == channel and t < at)
                seen += f", channel {channel} had handed {count} frames"
                if count != handed["frames"]:
                    report.fail(f"{name}: channel {channel} had handed {count} frames to the "
                                f"assembler when {domain} asserted at {at} ns, the case is "
                                f"placed after {handed['frames']}")
            if rule.get("port_frames") is not None:
                for port in range(PORTS):
                    ended = sum(1 for f in captures[port] if f.end <= at)
                    seen += f", port {port} had ended {ended} frames"
                    if ended != rule["port_frames"]:
                        report.fail(f"{name}: port {port} had ended {ended} frames when "
                                    f"{domain} asserted at {at} ns, the case is placed after "
                                    f"{rule['port_frames']}")
            report.note(f"{name}: {seen}")


def judge_irq(expect, state, report):
    """A dropped frame on a channel whose IRQ_ENABLE bit is set pulls host_irq_n low."""
    enable = expect.get("irq_enable") or 0
    changes = sorted(state.irq)

    def low_after(time):
        level = 0
        for when, value in changes:
            if when > time and value == 1:
                return True
            if when <= time:
                level = value
        return level == 1

    for channel in range(CHANNELS):
        if not enable >> channel & 1:
            continue
        dropped = [f for f in expect_channel(expect, channel)["frames"] if f["status"] == "dropped"]
        if dropped and not low_after(dropped[0]["start_ns"]):
            report.fail(f"channel {channel}: frame {dropped[0]['number']:#x} dropped with its "
                        f"IRQ enabled, and host_irq_n never went low after it")


def frame_rules(expect, state, channel, info):
    """Status of one frame after the resets of the run (required, dropped or optional)
    and whether a cut, a prefix of its datagrams, is allowed."""
    status = info["status"]
    partial = False
    if info.get("pinned"):
        return status, partial
    for name, a, r in state.resets:
        if name == f"link{channel}":
            # a reset well inside the frame drops it, one at its edges may not
            if info["start_ns"] + EDGE_NS <= r and info["end_ns"] - EDGE_NS >= a:
                status = "dropped"
            elif info["start_ns"] - EDGE_NS <= r and info["end_ns"] + 10 * EDGE_NS >= a:
                status = "optional" if status != "dropped" else status
            elif r < info["start_ns"] and status == "required":
                earlier = [f for f in expect_channel(expect, channel)["frames"]
                           if r < f["start_ns"] < info["start_ns"]]
                if not earlier:
                    status = "optional"
        elif name == "eth_tx" and a < info["start_ns"]:
            # not yet in SEND at the assertion, so kept whole
            continue
        elif name in SHARED:
            in_flight = (info["start_ns"] <= r + RESET_SETTLE_NS[name]
                         and info["end_ns"] + info["latency_ns"] >= a)
            if in_flight and status != "dropped":
                status = "optional"
                partial = partial or name in CUTTING
    return status, partial


def expect_channel(expect, channel):
    return expect["channels"][channel]


def judge_channels(expect, frames_of, state, captures, down, window, capacity, report):
    sent = {c: 0 for c in range(CHANNELS)}
    lossy = {c: 0 for c in range(CHANNELS)}
    whole = {c: {} for c in range(CHANNELS)}
    for channel in range(CHANNELS):
        info_of = {f["timestamp"]: f for f in expect_channel(expect, channel)["frames"]}
        frame_of = {f.timestamp: f for f in frames_of.get(channel, [])}
        expectations = {ts: Expectation(frame_of[ts], capacity) for ts in frame_of}
        commits = state.commits[channel]
        seen = {}
        for port in range(PORTS):
            datagrams = [f for f in captures[port] if f.kind == "datagram" and f.channel == channel]
            chosen_commit = None
            groups = []
            for datagram in datagrams:
                if groups and groups[-1][0] == datagram.timestamp:
                    groups[-1][1].append(datagram)
                else:
                    groups.append((datagram.timestamp, [datagram]))

            judge_sequence_numbers(expect, state, channel, port, datagrams, down, window, report)

            # frames
            for timestamp, group in groups:
                info = info_of.get(timestamp)
                if info is None:
                    report.fail(f"channel {channel} port {port}: datagrams with unknown RTP "
                                f"timestamp 0x{timestamp:08x}")
                    continue
                status, partial = frame_rules(expect, state, channel, info)
                if status == "dropped":
                    report.fail(f"channel {channel} frame {info['number']:#x}: sent, but "
                                f"it must be dropped")
                    continue
                ports = port_settings_at(state, group[0].start)
                if ports is None:
                    report.fail(f"channel {channel}: datagram before the port set was committed")
                    continue
                first = group[0]
                index0 = first.offset // PAYLOAD_BYTES
                sequence0 = (first.sequence - index0) & 0xFFFF
                matched = None
                last_problems = ["no committed register set enables the channel"]
                for commit, settings in candidate_sets(commits, info["start_ns"], window,
                                                       expect["width"], expect["height"]):
                    if chosen_commit is not None and commit.time < chosen_commit.time:
                        continue
                    encoded = expectations[timestamp].encoded(settings, sequence0, ports)
                    problems = compare_group(group, encoded, settings, ports[port], port)
                    if not problems:
                        matched = (commit, settings, encoded)
                        break
                    last_problems = problems
                if matched is None:
                    report.fail(f"channel {channel} port {port} frame {info['number']:#x}: "
                                f"no register set gives these datagrams "
                                f"({'; '.join(last_problems[:3])})")
                    continue
                chosen_commit, settings, encoded = matched
                count = len(encoded.datagrams_port0)
                indices = [d.offset // PAYLOAD_BYTES for d in group]
                complete = indices == list(range(count))
                rewound = sorted(set(indices)) == list(range(count)) and any(
                    n == "eth_tx" for n, a, r in state.resets)
                run = indices == list(range(indices[0], indices[0] + len(indices)))
                if not complete and not rewound:
                    if down.get(port) and run:
                        report.note(f"channel {channel} port {port} frame {info['number']:#x}: "
                                    f"datagrams {indices[0]} to {indices[-1]} of {count} around "
                                    f"a link down period")
                    elif partial and indices == list(range(len(indices))):
                        report.note(f"channel {channel} port {port} frame {info['number']:#x}: "
                                    f"cut after {len(indices)} of {count} datagrams by a reset")
                    else:
                        report.fail(f"channel {channel} port {port} frame {info['number']:#x}: "
                                    f"datagrams {indices[:12]} of {count}")
                        continue
                if complete or rewound:
                    seen.setdefault(timestamp, {})[port] = (group, encoded)
                    whole[channel][timestamp] = max(whole[channel].get(timestamp, 0),
                                                    group[-1].end)
                    check_budgets(encoded, settings, channel, info, report)
                    end = group[-1].end
                    if end - info["end_ns"] > info["latency_ns"]:
                        report.fail(f"channel {channel} frame {info['number']:#x}: last datagram "
                                    f"{end - info['end_ns']} ns after its last link symbol, "
                                    f"bound {info['latency_ns']} ns")

        # every required frame on both ports
        for info in expect_channel(expect, channel)["frames"]:
            status, _ = frame_rules(expect, state, channel, info)
            got = seen.get(info["timestamp"], {})
            if got:
                sent[channel] += 1
                encoded = next(iter(got.values()))[1]
                lossy[channel] += encoded.allocation.lossy_raises
            if status == "required":
                # a port with a link down period is judged datagram by datagram
                # against the other port in judge_ports
                for port in range(PORTS):
                    if port not in got and not down.get(port):
                        report.fail(f"channel {channel} frame {info['number']:#x}: missing on "
                                    f"port {port}")
    report.sent = sent
    report.lossy = lossy
    report.whole = whole


def snapshot_commits(expect, commits, info, window):
    """Commits whose set the snapshot of a frame may take, oldest first."""
    return [commit for commit, _ in candidate_sets(commits, info["start_ns"], window,
                                                    expect["width"], expect["height"])]


def restarts(enabling, before, after):
    """Whether an enabling commit falls after the commit that one snapshot took
    (None before the first frame) and no later than the commit of the next."""
    low = -1 if before is None else before.time
    return any(low < time <= after.time for time in enabling)


def sequence_start(commit):
    return commit.values.get(registers.RTP, 0) >> 16


def judge_sequence_numbers(expect, state, channel, port, datagrams, down, window, report):
    """RTP sequence numbers of one channel on one port (section 9.3). The first
    datagram built from a frame whose snapshot follows an enabling commit carries
    RTP 31:16 of that snapshot, and every other datagram goes on by one. An eth_tx
    reset may send datagrams again with their numbers, a mem reset skips the
    numbers of the datagrams it abandoned, and a link down period on the port
    hides datagrams. The datagrams themselves are compared in judge_channels."""
    commits = state.commits[channel]
    enabling = [c.time for c in commits if c.sequence_start is not None]
    frames = expect_channel(expect, channel)["frames"]
    info_of = {f["timestamp"]: f for f in frames}
    captured = {d.timestamp for d in datagrams}
    windows = down.get(port, [])
    snapshots = {}

    def snapshot_of(info):
        if info["timestamp"] not in snapshots:
            snapshots[info["timestamp"]] = snapshot_commits(expect, commits, info, window)
        return snapshots[info["timestamp"]]

    previous = None
    for datagram in datagrams:
        info = info_of.get(datagram.timestamp)
        if info is None or not snapshot_of(info):
            continue
        index = datagram.offset // PAYLOAD_BYTES
        earlier = None if previous is None else info_of[previous.timestamp]

        def cuts(name):
            return sum(1 for n, a, r in state.resets if n == name and datagram.start >= a
                       and (previous is None or previous.start <= r + RESET_SETTLE_NS[n]))
        mem_cuts = cuts("mem")
        hidden = any(a <= datagram.start and (previous is None
                                              or previous.start <= b + DOWN_MARGIN_NS)
                     for a, b in windows)

        # restart of a frame whose snapshot may follow an enabling commit
        if earlier is None or earlier["timestamp"] != info["timestamp"]:
            befores = [None] if earlier is None else snapshot_of(earlier)
            pairs = [(b, a) for a in snapshot_of(info) for b in befores
                     if b is None or b.time <= a.time]
            starts = {sequence_start(a) for b, a in pairs if restarts(enabling, b, a)}
            certain = bool(pairs) and all(restarts(enabling, b, a) for b, a in pairs)
            if any(datagram.sequence == (v + index) & 0xFFFF for v in starts):
                previous = datagram
                continue

            # a frame lost in a mem reset may have used the restart on datagrams
            # that were built and never sent
            lost = set()
            if mem_cuts:
                for other in frames:
                    if (other["timestamp"] in captured or other["start_ns"] >= info["start_ns"]
                            or (earlier and other["start_ns"] <= earlier["start_ns"])):
                        continue
                    lost |= {sequence_start(a) for a in snapshot_of(other) for b in befores
                             if (b is None or b.time <= a.time) and restarts(enabling, b, a)}
            limit = MEM_SKIP_LIMIT * mem_cuts
            if any(0 < (datagram.sequence - index - v) & 0xFFFF <= limit for v in lost):
                previous = datagram
                continue
            if certain and not hidden:
                wanted = " or ".join(f"{(v + index) & 0xFFFF:#06x}" for v in sorted(starts))
                report.fail(f"channel {channel} port {port}: frame {info['number']:#x} follows an "
                            f"enabling commit, so datagram {index} at {datagram.start} ns must "
                            f"carry RTP 31:16 of its snapshot ({wanted}), not "
                            f"{datagram.sequence:#06x}")
                previous = datagram
                continue

        # going on
        if previous is not None:
            step = (datagram.sequence - previous.sequence) & 0xFFFF
            forward = 0 < step < 0x8000
            if step != 1 and not cuts("eth_tx") and not (hidden and forward) and not (
                    mem_cuts and 0 < step <= 1 + MEM_SKIP_LIMIT * mem_cuts):
                report.fail(f"channel {channel} port {port}: sequence {previous.sequence} then "
                            f"{datagram.sequence} at {datagram.start} ns")
        previous = datagram


def compare_group(group, encoded, settings, port_settings, port):
    problems = []
    expected = encoded.datagrams_port0
    for datagram in group:
        index = datagram.offset // PAYLOAD_BYTES
        if datagram.offset % PAYLOAD_BYTES or index >= len(expected):
            problems.append(f"fragment offset {datagram.offset}")
            continue
        model = expected[index]
        want = ethernet_frame(settings, port_settings, datagram.identification, model.rtp,
                              model.partial_sum)
        if want != datagram.data:
            where = next((k for k, (a, b) in enumerate(zip(want, datagram.data)) if a != b),
                         min(len(want), len(datagram.data)))
            problems.append(f"datagram {index} differs from byte {where} "
                            f"(length {len(datagram.data)}, model {len(want)})")
    return problems


def captured_codestream(frames, timestamp):
    """Codestream of one frame from its datagrams on one port, None when incomplete."""
    pieces = {}
    last = None
    for frame in frames:
        if frame.kind == "datagram" and frame.timestamp == timestamp:
            length = struct.unpack_from(">H", frame.data, 38)[0]
            pieces.setdefault(frame.offset, frame.data[HEADER_BYTES:34 + length])
            if frame.marker:
                last = frame.offset
    data = b""
    while pieces.get(len(data)):
        start = len(data)
        data += pieces[start]
        if start == last:
            return data
    return None


def judge_codestreams(expect, frames_of, state, captures, window, capacity, report):
    """Header bytes, length and parse of the frames the case names."""
    for rule in expect.get("codestreams", []):
        channel = rule["channel"]
        frame = frames_of[channel][rule.get("frame", 0)]
        info = next(f for f in expect_channel(expect, channel)["frames"]
                    if f["timestamp"] == frame.timestamp)
        name = f"channel {channel} frame {frame.number:#x}"
        options = candidate_sets(state.commits[channel], info["start_ns"], window,
                                 expect["width"], expect["height"])
        if not options:
            report.fail(f"{name}: no committed register set to check the codestream against")
            continue
        layout = geometry(frame.width, frame.height)
        allocation = allocate(layout, frame, options[0][1], capacity=capacity)
        for port in range(PORTS):
            where = f"{name} port {port}"
            data = captured_codestream(captures[port], frame.timestamp)
            if data is None:
                report.fail(f"{where}: no complete codestream captured")
                continue
            if "bytes" in rule and len(data) != rule["bytes"]:
                report.fail(f"{where}: codestream of {len(data)} bytes, expected {rule['bytes']}")
            try:
                parse = parse_codestream(data)
            except CodestreamError as error:
                report.fail(f"{where}: codestream does not parse ({error})")
                continue
            if "first_header" in rule:
                first = parse.packets[0]
                header = data[first.header_start:first.header_end]
                wanted = bytes.fromhex(rule["first_header"])
                if header != wanted:
                    report.fail(f"{where}: first packet header {header.hex(' ').upper()}, "
                                f"expected {wanted.hex(' ').upper()}")
            if rule.get("parse_back"):
                record = allocation_record(frame, allocation.layer_passes)
                for difference in compare_allocation(parse, record)[:20]:
                    report.fail(f"{where}: {difference}")


def check_budgets(encoded, settings, channel, info, report):
    try:
        parse = parse_codestream(encoded.codestream)
    except CodestreamError as error:
        report.fail(f"channel {channel} frame {info['number']:#x}: codestream does not parse "
                    f"({error})")
        return
    used = [0] * settings.layers
    for packet in parse.packets:
        used[packet.layer] += packet.length
    for layer, (bytes_used, budget) in enumerate(zip(used, settings.budgets)):
        if bytes_used > budget:
            report.fail(f"channel {channel} frame {info['number']:#x}: layer {layer} takes "
                        f"{bytes_used} bytes, budget {budget}")


def judge_ports(state, captures, down, report):
    """Same datagrams in the same order on both ports, with the same identification,
    except those a port drops while its PHY shows the link down."""
    keys = []
    for port in range(PORTS):
        keys.append([(f.channel, f.sequence, f.rtp, f.identification, f.start)
                     for f in captures[port] if f.kind == "datagram"])
    for port in range(PORTS):
        for key in keys[port]:
            if any(a + DOWN_MARGIN_NS <= key[4] <= b for a, b in down.get(port, [])):
                report.fail(f"port {port}: datagram of channel {key[0]} sequence {key[1]} sent "
                            f"at {key[4]} ns while its PHY shows the link down")
    # A datagram repeated after an eth_tx reset carries a new identification, so
    # each copy is matched against every copy on the other port.
    for port in range(PORTS):
        other = 1 - port
        present = {}
        for key in keys[port]:
            present.setdefault(key[:2], set()).add(key[2:4])
        for key in keys[other]:
            twins = present.get(key[:2])
            if twins is None:
                if not in_windows(key[4], down.get(port, []), after=DOWN_MARGIN_NS):
                    report.fail(f"datagram of channel {key[0]} sequence {key[1]} on port "
                                f"{other} at {key[4]} ns is missing on port {port}")
            elif key[2:4] not in twins:
                report.fail(f"datagram of channel {key[0]} sequence {key[1]} differs between "
                            f"the ports in payload or identification")
    if not down.get(0) and not down.get(1):
        first = [k[:2] for k in keys[0]]
        second = [k[:2] for k in keys[1]]
        if first != second:
            where = next((n for n, (a, b) in enumerate(zip(first, second)) if a != b),
                         min(len(first), len(second)))
            report.fail(f"ports carry the datagrams in another order from datagram {where}")
    tx_resets = reset_windows(state, "eth_tx")
    for port in range(PORTS):
        previous = None
        for key in keys[port]:
            identification, start = key[3], key[4]
            if previous is None:
                if identification != 0 and not down.get(port):
                    report.fail(f"port {port}: first identification {identification}, not 0")
            else:
                step = (identification - previous[3]) & 0xFFFF
                reset = any(previous[4] <= r and a <= start for a, r in tx_resets)
                gap = any(previous[4] <= b and a <= start for a, b in down.get(port, []))
                if step != 1 and not (reset and identification == 0) and not gap:
                    report.fail(f"port {port}: identification {previous[3]} then "
                                f"{identification} at {start} ns")
            previous = key


def judge_arp(expect, state, captures, report):
    for port in range(PORTS):
        replies = [f for f in captures[port] if f.kind == "arp"]
        rx_resets = reset_windows(state, f"eth_rx{port}")
        for request in [a for a in expect["arps"] if a["port"] == port]:
            data = bytes.fromhex(request["request"])
            ports = port_settings_at(state, request["time_ns"])
            wanted = arp_reply(data, ports[port]) if ports else None
            if wanted is None:
                continue
            matches = [r for r in replies if r.data == wanted and not r.used
                       and r.start > request["time_ns"]]
            arrival = request["time_ns"]
            length = (len(data) + 20) * 8
            inside = any(a + SYNC_MARGIN_NS <= arrival and arrival + length <= r
                         for a, r in rx_resets)
            near = (in_windows(arrival, rx_resets, before=length, after=SYNC_MARGIN_NS)
                    or in_windows(arrival, reset_windows(state, "eth_tx"), before=50_000))
            if inside:
                if matches:
                    report.fail(f"port {port}: ARP request at {arrival} ns answered although "
                                f"it arrived while eth_rx{port} was in reset")
                    matches[0].used = True
            elif matches:
                matches[0].used = True
            elif not near:
                report.fail(f"port {port}: ARP request at {arrival} ns not answered")
        for reply in replies:
            if not reply.used:
                report.fail(f"port {port}: ARP frame at {reply.start} ns answers no request")


def judge_reads(expect, state, report):
    values = state.reads
    if len(values) != len(expect["reads"]):
        report.fail(f"{len(values)} register reads logged, {len(expect['reads'])} in the script")
        return
    resets = bool(state.resets)
    channel_reads = {}
    for read, (time, address, value) in zip(expect["reads"], values):
        if read["address"] != address:
            report.fail(f"read {read['index']} of {address:#06x}, script had "
                        f"{read['address']:#06x}")
            continue
        rule = read.get("expect")
        if rule:
            mask = rule.get("mask", 0xFFFFFFFF)
            if "equal" in rule and value & mask != rule["equal"] & mask:
                report.fail(f"{read['label']}: read {value:#010x}, expected {rule['equal']:#010x}"
                            f" under mask {mask:#010x}")
            if "at_least" in rule and value & mask < rule["at_least"]:
                report.fail(f"{read['label']}: read {value}, expected at least {rule['at_least']}")
        if read["label"].startswith("counters"):
            channel_reads.setdefault(int(read["label"].split()[1]), {})[
                address & 0xFF] = value
        if read["label"] == "STATUS":
            check_status(expect, state, value, report)
    names = {registers.FRAMES_SENT: "sent", registers.FRAMES_DROPPED: "dropped",
             registers.CRC_ERRORS: "crc", registers.CODE_ERRORS: "code",
             registers.RECORD_ERRORS: "record", registers.LOSSY_RAISES: "lossy",
             registers.LINK_LOSSES: "losses", registers.FIFO_HIGH_WATER: "fifo high water",
             registers.ALLOC_CYCLES: "alloc cycles", registers.DEADLINE_MISSES: "deadline misses"}
    for channel, counters in sorted(channel_reads.items()):
        report.note(f"channel {channel} counters: " + ", ".join(
            f"{name} {counters.get(offset)}" for offset, name in names.items()))
    if not expect["check_counters"]:
        return
    for channel, counters in channel_reads.items():
        info = expect_channel(expect, channel)
        model = info["counters"]
        wanted = {registers.FRAMES_SENT: report.sent[channel],
                  registers.LOSSY_RAISES: report.lossy[channel],
                  registers.DEADLINE_MISSES: 0}
        if any(f["status"] == "optional" for f in info["frames"]):
            wanted.pop(registers.FRAMES_SENT)
        if model:
            losses = any(k in ("loss", "slip", "stop") for k in info["faults"])
            if not losses:
                wanted[registers.CRC_ERRORS] = model["crc_errors"]
                wanted[registers.CODE_ERRORS] = model["code_errors"]
                wanted[registers.RECORD_ERRORS] = model["record_errors"]
                wanted[registers.FRAMES_DROPPED] = model["frames_dropped"]
                wanted[registers.LINK_LOSSES] = model["link_losses"]
            elif counters.get(registers.LINK_LOSSES, 0) < 1:
                report.fail(f"channel {channel}: LINK_LOSSES is 0 after a link loss")
        # the generator allows counters across link and mem resets only, and the
        # frame counts are all that the model gives there
        if resets:
            wanted = {offset: value for offset, value in wanted.items()
                      if offset in (registers.FRAMES_SENT, registers.FRAMES_DROPPED)}
        ranges = {offset: (value, value) for offset, value in wanted.items()}
        if registers.FRAMES_DROPPED in ranges:
            certain, possible = mem_reset_losses(expect, state, report.whole[channel], channel)
            low, high = ranges[registers.FRAMES_DROPPED]
            ranges[registers.FRAMES_DROPPED] = (low + certain, high + certain + possible)
            if registers.FRAMES_SENT in ranges:
                low, high = ranges[registers.FRAMES_SENT]
                ranges[registers.FRAMES_SENT] = (low - possible, high)
        for offset, (low, high) in ranges.items():
            got = counters.get(offset)
            if got is None or not low <= got <= high:
                report.fail(f"channel {channel} register {offset:#04x}: read {got}, "
                            f"expected {low if low == high else f'{low} to {high}'}")
        status = counters.get(registers.CHANNEL_STATUS, 0)
        if not status & 1:
            report.fail(f"channel {channel}: CHANNEL_STATUS {status:#x} shows the link not "
                        f"aligned at the end")


def mem_reset_losses(expect, state, whole, channel):
    """Frames of a channel lost in mem resets, as certain and possible counts. A frame
    that has ended on its link before a reset holds a slot at its assertion unless it
    has left, and one whose last datagram ends near the assertion may count either way."""
    certain = possible = 0
    windows = reset_windows(state, "mem")
    for info in expect_channel(expect, channel)["frames"]:
        later = [a for a, r in windows if a > info["end_ns"]]
        if not later:
            continue
        asserted = min(later)
        left = whole.get(info["timestamp"])
        if left is None:
            certain += 1
        elif left > asserted - SENT_MARGIN_NS:
            possible += 1
    return certain, possible


def check_status(expect, state, value, report):
    if not value & 1:
        report.fail(f"STATUS {value:#010x}: PLL not locked")
    if (value >> 1) & 0xF != 0xF:
        report.fail(f"STATUS {value:#010x}: not every link aligned at the end")
    if (value >> 8) & 0x1FF:
        report.fail(f"STATUS {value:#010x}: a domain is still in reset")
    for port in range(PORTS):
        windows = expect["phy_down"][str(port)]
        up = not windows or windows[-1][1] < expect["run_ns"]
        if bool(value >> (17 + port) & 1) != up:
            report.fail(f"STATUS {value:#010x}: PHY {port} link shown {'down' if up else 'up'}")


def main():
    parser = argparse.ArgumentParser(description="judge a top-level testbench run")
    parser.add_argument("case", help="case folder written by tools/top_cases.py")
    parser.add_argument("--log", help="simulator output")
    args = parser.parse_args()
    report = judge(args.case, Path(args.log) if args.log else None)
    for note in report.notes:
        print("TOP_CHECK note:", note)
    for problem in report.problems[:200]:
        print("TOP_CHECK FAIL:", problem)
    if report.problems:
        print(f"TOP_CHECK FAIL {len(report.problems)} problems")
        sys.exit(1)
    print("TOP_CHECK PASS")


if __name__ == "__main__":
    main()
