#!/usr/bin/env python3
# ============================================================================
# top_cases.py : stimulus and expectations of the top-level testbench
# ============================================================================

import argparse
import json
import math
import pickle
import struct
import sys
import tomllib
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import link, registers                                  # noqa: E402
from model.datagram import fcs                                     # noqa: E402
from model.geometry import geometry                                # noqa: E402
from model.settings import Settings, PortSettings                  # noqa: E402
from model.stimulus import (Fault, LinkOptions, _packet_fault, _periods,  # noqa: E402
                            worst_case_frame, IDLE_ALIGNMENT_SPACING)
from model.records import BlockRecord, Frame                       # noqa: E402
from model.synthetic import synthetic_frame, convex_frame, _coded_bytes  # noqa: E402

CASES = ROOT / "tests" / "cases" / "top"
BUILD = ROOT / "build" / "tb-top"

CHANNELS = 4
PORTS = 2
LANES = 3
COLUMN_CYCLES = 5
COLUMN_NS = 50
SKEW_BITS = (0, 17, 41)

SPI_PERIOD_NS = 160
SPI_GAP_NS = 320
# last SCK rising edge of a one-word write, the time the host log gives it
WRITE_LANDS_NS = SPI_PERIOD_NS // 2 + (24 + 32) * SPI_PERIOD_NS

DOMAINS = {"link0": 0, "link1": 1, "link2": 2, "link3": 3, "mem": 4, "alloc": 5,
           "eth_tx": 6, "eth_rx0": 7, "eth_rx1": 8}

PORT_SETTINGS = (PortSettings(source_mac=0x02004C414F00, source_ip=0xC0A80A0A),
                 PortSettings(source_mac=0x02004C414F01, source_ip=0xC0A80A0B))
REQUESTER_MAC = 0x02AABBCC0000
REQUESTER_IP = 0xC0A80A01
STATUS_UP = 0xD
STATUS_DOWN = 0x0

WIRE_FAULTS = ("code", "loss", "slip")
PACKET_FAULTS = ("record", "length", "order", "format", "framing")
LOSS_FAULTS = ("loss", "slip", "stop")
SETTING_KEYS = ("layers", "progression", "budgets", "weights", "transform", "guard_bits",
                "quant_style", "step_sizes", "payload_type", "ttl", "dscp", "ssrc",
                "sequence_start")
CODESTREAM_KEYS = {"channel", "frame", "bytes", "first_header", "parse_back"}
COUNTER_FIRST = registers.FRAMES_SENT
COUNTER_COUNT = registers.CHANNEL_STATUS - registers.FRAMES_SENT + 1
CLEARED_COUNTERS = (registers.FRAMES_SENT, registers.FRAMES_DROPPED, registers.CRC_ERRORS,
                    registers.CODE_ERRORS, registers.RECORD_ERRORS, registers.LOSSY_RAISES,
                    registers.LINK_LOSSES, registers.DEADLINE_MISSES)

ALLOC_NS = 10
ETH_TX_NS = 8
LANES_N = 8
SEARCHES = 3
SCANS = 7
SIZINGS = 17
SCAN_LATENCY = 13
SIZING_LATENCY = 16
LONG_BLOCK = 33
HEADER_CYCLES_PER_BYTE = 6
STREAM_WALKS = 3
READ_NS_PER_BYTE = 8
FILL_NS = 10_000
READ_SETTLE_NS = 20_000
HEADERS_MAX = 200
PAYLOAD_BYTES = 1400
DATAGRAM_CYCLES = 1486
REOPEN_NS = 20_000

# A released link has aligned and opened its crossings well before this.
LINK_RETURN_NS = 50_000

# A frame ending this long before a mem reset holds its slot, and the link
# crossings of mem have opened again this long after the release.
MEM_HELD_NS = 20_000
MEM_RETURN_NS = 300_000


# ----------------------------------------------------------------------------
# host script
# ----------------------------------------------------------------------------

def spi_ns(bits):
    return (bits + 1) * SPI_PERIOD_NS + SPI_GAP_NS


class HostScript:
    """SPI transactions in order, each with its predicted start and end."""

    def __init__(self):
        self.items = []
        self.busy = 0
        self.reads = []

    def write(self, at, address, words, label=""):
        start = max(int(at), self.busy)
        self.busy = start + spi_ns(24 + 32 * len(words))
        self.items.append(("write", start, address, list(words), label))
        return start, self.busy

    def read(self, at, address, label="", expect=None, count=1):
        start = max(int(at), self.busy)
        self.busy = start + spi_ns(32 + 32 * count)
        for position in range(count):
            self.reads.append(dict(index=len(self.reads), address=address + position,
                                   label=label, expect=expect if position == 0 else None))
        self.items.append(("read", start, address, [0] * count, label))
        return start, self.busy

    def trigger(self, at, port, count, label=""):
        """Later lines move with the end of frame count on port, expected at at."""
        self.items.append(("trigger", int(at), port, [count], label))

    def lines(self):
        out = []
        for kind, start, address, words, _ in self.items:
            if kind == "trigger":
                out.append(f"4 {start} {address:04x} {words[0]:08x}")
                continue
            first, more = (1, 3) if kind == "read" else (0, 2)
            for position, word in enumerate(words):
                op = first if position == 0 else more
                out.append(f"{op} {start} {address + position:04x} {word:08x}")
        return out


def bursts(writes):
    """Register writes grouped into runs of consecutive addresses."""
    groups = []
    for address, value in sorted(writes):
        if groups and address == groups[-1][0] + len(groups[-1][1]):
            groups[-1][1].append(value)
        else:
            groups.append((address, [value]))
    return groups


class ChannelRegisters:
    """Staged values the script has written, so that later sets write only changes."""

    def __init__(self, channel):
        self.channel = channel
        self.staged = {registers.channel_address(channel, registers.WEIGHT + i): 0x1000
                       for i in range(48)}

    def changes(self, settings, enable=True):
        wanted = dict(registers.channel_writes(self.channel, settings, enable))
        for layer in range(settings.layers, 16):
            wanted.pop(registers.channel_address(self.channel, registers.BUDGET + layer))
        out = {a: v for a, v in wanted.items() if self.staged.get(a) != v}
        self.staged.update(out)
        return out


# ----------------------------------------------------------------------------
# settings
# ----------------------------------------------------------------------------

def channel_identity(channel):
    return dict(ssrc=0x4C414F00 + channel, payload_type=98,
                sequence_start=(0x1000 * channel + 0x0F00 + 17 * channel) & 0xFFFF,
                destination_mac=0x01005E000010 + channel, destination_ip=0xEF000010 + channel,
                destination_port=6000 + 2 * channel, source_port=5000 + channel,
                ttl=16 + channel, dscp=34)


def make_settings(case, channel, entry):
    fields = dict(channel_identity(channel))
    merged = dict(case.get("defaults", {}))
    merged.update({k: v for k, v in entry.items() if k in SETTING_KEYS})
    for key, value in merged.items():
        if key in SETTING_KEYS:
            fields[key] = tuple(value) if isinstance(value, list) else value
    if "weights" in merged and len(fields["weights"]) == 1:
        fields["weights"] = fields["weights"] * 48
    if "step_sizes" in merged and len(fields["step_sizes"]) == 1:
        fields["step_sizes"] = fields["step_sizes"] * 16
    fields["width"] = case["width"]
    fields["height"] = case["height"]
    return Settings(**fields)


# ----------------------------------------------------------------------------
# frames
# ----------------------------------------------------------------------------

def make_frames(case, spec, channel):
    layout = geometry(case["width"], case["height"])
    kind = spec.get("kind", "synthetic")
    seed = case.get("seed", 1) * 100 + channel * 10
    numbers = spec.get("numbers", [0x100 * channel + k for k in range(spec["frames"])])
    if len(numbers) != spec["frames"]:
        raise SystemExit(f"top_cases: channel {channel} gives {len(numbers)} frame numbers "
                         f"for {spec['frames']} frames")
    frames = []
    for k, number in enumerate(numbers):
        timestamp = (0x10000000 * (channel + 1) + 0x1000 + 3003 * k) & 0xFFFFFFFF
        if kind == "synthetic":
            frame = synthetic_frame(layout, seed + k,
                                    passes_mean=per_frame(spec, "passes_mean", 20, k),
                                    bytes_target=per_frame(spec, "bytes_target", 6000, k),
                                    number=number, timestamp=timestamp)
        elif kind == "convex":
            frame = convex_frame(layout, seed + k, passes=spec.get("passes", 46),
                                 pass_bytes=spec.get("pass_bytes", 2), number=number,
                                 timestamp=timestamp)
        elif kind == "worst":
            frame = worst_case_frame(layout, seed=seed + k, number=number, timestamp=timestamp)
        elif kind == "listed":
            frame = listed_frame(layout, spec.get("block", []), seed + k, number, timestamp)
        else:
            raise SystemExit(f"top_cases: unknown frame kind {kind}")
        frames.append(frame)
    return frames


def per_frame(spec, key, default, index):
    """A channel setting given once, or as a list with one value a frame."""
    value = spec.get(key, default)
    if not isinstance(value, list):
        return value
    if len(value) != spec["frames"]:
        raise SystemExit(f"top_cases: {key} lists {len(value)} values for {spec['frames']} "
                         f"frames")
    return value[index]


def listed_frame(layout, entries, seed, number, timestamp):
    """Frame with the zero bitplanes and passes the case lists; other blocks are empty."""
    listed = {entry["index"]: entry for entry in entries}
    if any(not 0 <= index < layout.block_count for index in listed):
        raise SystemExit(f"top_cases: listed block outside the {layout.block_count} blocks")
    rng = np.random.default_rng(seed)
    blocks = []
    for block in layout.blocks:
        entry = listed.get(block.index, {})
        passes = [(int(length), int(distortion)) for length, distortion in entry.get("passes", [])]
        data = _coded_bytes(rng, passes[-1][0] if passes else 0)
        blocks.append(BlockRecord(block.index, block.component, block.resolution, block.band,
                                  entry.get("zero_bitplanes", 0), passes, data))
    return Frame(number, timestamp, layout.width, layout.height, blocks)


# ----------------------------------------------------------------------------
# latency bound
# ----------------------------------------------------------------------------

def allocation_cycles(frame, layers, budget_sum, capacity):
    """alloc cycles a frame can take at most, by the rules of the worst-case count."""
    passes = [len(block.passes) for block in frame.blocks]
    blocks = len(passes)
    segments = sum(passes)
    entries = min(segments, capacity)
    hull = sum(3 * n + 1 for n in passes) + 256
    compactions = 0 if segments <= capacity else 1 + (segments - capacity) // (capacity // 4)
    compaction = compactions * (capacity + 3 * blocks)
    scan = -(-entries // LANES_N) + SCAN_LATENCY
    long_blocks = min(sum(n >= LONG_BLOCK for n in passes), entries // LONG_BLOCK)
    sizing = 2 * blocks + SIZING_LATENCY + long_blocks
    search = layers * (SEARCHES * SCANS * scan + (SIZINGS + 1) * sizing)
    stream = (HEADER_CYCLES_PER_BYTE * budget_sum
              + layers * STREAM_WALKS * (sizing + 18 * SIZING_LATENCY))
    return hull + compaction + search + stream


def latency_bounds(frames, ends, layers, budget_sum, capacity, deadline_cycles, sharing,
                   holds=()):
    """Latest end of each frame's last datagram, with one allocator and one sender a
    channel, the 1 Gb/s share of the SDRAM split between the sharing channels, and no
    datagram sent while eth_tx is held in reset (holds, assertion and release times)."""
    done = 0
    sent = 0
    out = []
    for frame, end in zip(frames, ends):
        read_bytes = 6 * sum(len(b.passes) for b in frame.blocks) + 8 * len(frame.blocks)
        stream_bytes = budget_sum + 8 * len(frame.blocks) * layers + 4 * 18 * layers
        start = max(end + FILL_NS, done)
        done = (start + sharing * READ_NS_PER_BYTE * (read_bytes + stream_bytes)
                + ALLOC_NS * allocation_cycles(frame, layers, budget_sum, capacity))
        # A frame of one datagram is released when its packet stream is complete
        # and waits only for the datagrams of the other channels.
        if budget_sum + HEADERS_MAX <= PAYLOAD_BYTES:
            sending = ETH_TX_NS * DATAGRAM_CYCLES * sharing
        else:
            sending = ETH_TX_NS * deadline_cycles
        first = max(done, sent)
        sent = first + sending

        # a send that meets an eth_tx reset is taken up again after the release
        for held, release in holds:
            if held <= sent and release >= first:
                sent = max(sent, release + REOPEN_NS + sending)
        out.append(sent)
    return out


# ----------------------------------------------------------------------------
# link streams
# ----------------------------------------------------------------------------

def idle(columns, phase):
    out = []
    for column in range(columns):
        if (column + phase) % IDLE_ALIGNMENT_SPACING == IDLE_ALIGNMENT_SPACING // 2:
            out += link.alignment_column()
        else:
            out += link.idle_columns(1)
    return out


class LinkPlan:
    """Characters, bits, clock periods and frame positions of one link."""

    def __init__(self, channel, spec, frames, starts_ns, run_ns, seed):
        self.channel = channel
        self.frames = frames
        self.faults = [Fault(kind=f["kind"], frame=f["frame"], where=f.get("where", 0.5),
                             lane=f.get("lane", 0), bit=f.get("bit", 3),
                             length=f.get("length", 0), slip=f.get("slip", 0))
                       for f in spec.get("fault", [])]
        self.stops = [(f["frame"], f.get("where", 0.5), int(f["stop_ns"]))
                      for f in spec.get("fault", []) if f["kind"] == "stop"]
        self.seed = seed
        self.rng = np.random.default_rng(seed)
        self.gap_share = spec.get("gap_share", 0.0)
        self.gap_columns = spec.get("gap_columns", 6)
        self.options = LinkOptions(ppm=spec.get("ppm", 0.0), wander_ppm=spec.get("wander_ppm", 0.0),
                                   wander_cycles=spec.get("wander_cycles", 40_000))
        self.build_characters(starts_ns)
        self.body = len(self.characters)
        self.build_bits(run_ns)

    def build_characters(self, starts_ns):
        characters = []
        self.spans = []
        for index, frame in enumerate(self.frames):
            gap_column = max(0, starts_ns[index] // COLUMN_NS - link.FRAME_GAP_COLUMNS)
            here = len(characters) // LANES
            characters += idle(max(0, gap_column - here), here)
            characters += link.frame_gap()
            packets = link.frame_packets(frame)
            endless = set()
            for fault in self.faults:
                if fault.frame == index and fault.kind in PACKET_FAULTS:
                    _packet_fault(packets, fault, endless)
            spans = []
            for number, (packet_type, payload) in enumerate(packets):
                start = len(characters)
                packet = link.packet_characters(packet_type, payload)
                if number in endless:
                    packet[packet.index(link.END | link.K_FLAG)] = 0x00
                characters += packet
                spans.append((start, len(characters), packet_type))
                if self.gap_share and self.rng.random() < self.gap_share:
                    characters += link.idle_columns(int(self.rng.integers(1, self.gap_columns + 1)))
            self.spans.append(spans)
        for fault in self.faults:
            if fault.kind == "crc":
                start, end, _ = self.place(fault)
                characters[start + 4 + fault.bit % max(1, end - start - 11)] ^= 0x01
        self.characters = characters

    def place(self, fault):
        spans = self.spans[fault.frame]
        return spans[min(int(fault.where * len(spans)), len(spans) - 1)]

    def build_bits(self, run_ns):
        """Lane bits up to run_ns; a longer run gives the same bits up to the shorter end."""
        rng = np.random.default_rng(self.seed + 1)
        del self.characters[self.body:]
        here = self.body // LANES
        tail = max(64, run_ns // COLUMN_NS - here + 200)
        self.characters += idle(tail, here)
        codes = link.Transmitter().encode(self.characters)
        bits = [list(link.codes_to_bits(c)) for c in codes]
        for fault in sorted((f for f in self.faults if f.kind in WIRE_FAULTS),
                            key=lambda f: (f.frame, f.where), reverse=True):
            start, end, _ = self.place(fault)
            column = (start + end) // 2 // LANES
            if fault.kind == "slip":
                del bits[fault.lane][10 * column:10 * column + fault.slip]
            elif fault.kind == "code":
                position = 10 * column + fault.bit % 10
                lane = bits[fault.lane]
                lane[position] = "1" if lane[position] == "0" else "0"
            else:
                first, last = 10 * column, 10 * (column + fault.length)
                for lane in bits:
                    noise = rng.integers(0, 2, last - first)
                    lane[first:last] = ["1" if b else "0" for b in noise]
                    if fault.slip:
                        del lane[last:last + fault.slip]
        longest = max(len(b) + s for b, s in zip(bits, SKEW_BITS))
        longest += longest & 1
        lanes = []
        for lane, skew in zip(bits, SKEW_BITS):
            lead = "".join("1" if b else "0" for b in rng.integers(0, 2, skew))
            text = lead + "".join(lane)
            repeat = text[-20:] * ((longest - len(text)) // 20 + 1)
            lanes.append(text + repeat[:longest - len(text)])
        self.lane_bits = lanes
        self.cycles = longest // 2
        self.periods = _periods(self.cycles, self.options)
        self.gates = {}
        for frame, where, stop_ns in self.stops:
            spans = self.spans[frame]
            start, end, _ = spans[min(int(where * len(spans)), len(spans) - 1)]
            self.gates[(start // LANES) * COLUMN_CYCLES] = stop_ns * 1000
        times = np.concatenate(([0], np.cumsum(self.periods)))
        for cycle, stop_ps in sorted(self.gates.items()):
            times[cycle + 1:] += stop_ps
        self.times_ps = times

    def column_ns(self, column):
        cycle = min(column * COLUMN_CYCLES, self.cycles)
        return int(self.times_ps[cycle] // 1000)

    def frame_span_ns(self, index):
        spans = self.spans[index]
        first = spans[0][0] // LANES
        last = spans[-1][1] // LANES + 1
        return self.column_ns(first), self.column_ns(last) + 300

    def point_ns(self, index, where):
        start, end = self.frame_span_ns(index)
        if where < 0:
            return start + int(where * 1000)
        return start + int(where * (end - start))

    def write(self, path):
        arrays = [np.frombuffer(b.encode(), dtype=np.uint8) - 48 for b in self.lane_bits]
        rise = [a[0::2] for a in arrays]
        fall = [a[1::2] for a in arrays]
        lanes = (rise[0] | rise[1] << 1 | rise[2] << 2 | fall[0] << 3 | fall[1] << 4
                 | fall[2] << 5).astype(np.int64)
        with open(path, "w") as out:
            previous = 0
            for cycle in [*sorted(self.gates), self.cycles]:
                block = slice(previous, min(cycle + 1, self.cycles))
                out.write("".join(f"{v:02x} {p} 0\n" for v, p in
                                  zip(lanes[block].tolist(), self.periods[block].tolist())))
                if cycle < self.cycles:
                    out.write(f"{int(lanes[cycle]):02x} {self.gates[cycle]} 1\n")
                previous = cycle + 1

    def statuses(self):
        """required, dropped or optional for every frame, from the receiver model."""
        if not self.faults:
            self.started = [frame.number for frame in self.frames]
            return ["required"] * len(self.frames), dict(crc_errors=0, code_errors=0,
                                                         record_errors=0, link_losses=0,
                                                         frames_dropped=0)
        receiver = link.Receiver()
        receiver.run(self.lane_bits)
        deframer = receiver.deframer
        self.started = [r.number for r in deframer.results]
        results = {r.number: r for r in deframer.results}
        status = []
        for frame in self.frames:
            result = results.get(frame.number)
            status.append("required" if result is not None and not result.dropped else "dropped")
        for fault in self.faults:
            if fault.kind in LOSS_FAULTS:
                status[fault.frame] = "dropped"
                if fault.frame + 1 < len(status):
                    status[fault.frame + 1] = "optional"
        for frame, _, _ in self.stops:
            status[frame] = "dropped"
            if frame + 1 < len(status):
                status[frame + 1] = "optional"
        return status, dict(deframer.counters)


# ----------------------------------------------------------------------------
# frame accounting
# ----------------------------------------------------------------------------

def started_gaps(plan, windows):
    """Frames counted as missing at frame starts, None when a link reset leaves open
    which frames the slot writer starts."""
    if not windows:
        return link.missing_frames(plan.started)
    if plan.faults:
        return None
    numbers = []
    for index, frame in enumerate(plan.frames):
        start, end = plan.frame_span_ns(index)
        held = False
        for first, asserted, releasing, last in windows:
            if asserted <= start and end <= releasing:
                held = True
            elif not (end < first or start > last + LINK_RETURN_NS):
                return None
        if not held:
            numbers.append(frame.number)
    return link.missing_frames(numbers)


def mem_reset_gaps(plan, mem_resets, link_windows):
    """Frame-number gaps when a mem reset clears the reference between frames, None
    when a frame may still be in its link FIFO at a reset."""
    if plan.faults or link_windows:
        return None
    segments = [[]]
    resets = sorted(mem_resets)
    for index, frame in enumerate(plan.frames):
        start, end = plan.frame_span_ns(index)
        for asserted, released in resets:
            if end + MEM_HELD_NS > asserted and start < released + MEM_RETURN_NS:
                return None
        before = sum(1 for asserted, _ in resets if asserted < start)
        while len(segments) <= before:
            segments.append([])
        segments[before].append(frame.number)
    return sum(link.missing_frames(numbers) for numbers in segments)


def repeated(entries):
    """Set entries with their copies. A copy k of an entry with repeat = { count,
    step_ns, frames } lands k times step_ns later and k times frames frames on."""
    out = []
    for entry in entries:
        repeat = entry.get("repeat")
        if repeat is None:
            out.append(entry)
            continue
        if "where" not in entry or not set(repeat) <= {"count", "step_ns", "frames"}:
            raise SystemExit(f"top_cases: a repeated set needs where and takes count, "
                             f"step_ns and frames, not {sorted(repeat)}")
        for k in range(repeat["count"]):
            copy = {key: value for key, value in entry.items() if key != "repeat"}
            copy["at_frame"] = (entry.get("at_frame", entry.get("frame", 0) - 1)
                                + k * repeat.get("frames", 0))
            if repeat.get("step_ns"):
                copy["where"] = entry["where"] + k * repeat["step_ns"] / 1000
                if entry["where"] >= 0 or copy["where"] >= 0:
                    raise SystemExit("top_cases: step_ns repeats a set placed before a "
                                     "frame start (where below 0) and keeps it there")
            out.append(copy)
    return out


def reset_preconditions(name, entry, domains, earlier, specs):
    """What the probes must show when a reset asserts: the domains of a staggered
    reset in their order, a channel's frames handed to the assembler, and the
    frames each PHY has ended."""
    handed = entry.get("handed")
    ended = entry.get("port_frames")
    if handed is not None and (not isinstance(handed, dict) or set(handed) != {"channel", "frames"}
                               or handed["channel"] not in specs):
        raise SystemExit(f"top_cases: {name}: handed takes the channel, one of the case, "
                         f"and frames")
    if ended is not None and (not isinstance(ended, int) or ended < 0):
        raise SystemExit(f"top_cases: {name}: port_frames is a count of frames")
    ordered = bool(entry.get("stagger_ns")) and len(domains) > 1
    if handed is None and ended is None and not ordered:
        return []
    # the nth assertion of a domain in the host log is the nth reset holding it
    ordinals = [sum(1 for r in earlier if r["bits"] >> DOMAINS[d] & 1) for d in domains]
    return [dict(label=f"{'/'.join(domains)} reset at frame {entry.get('frame', 0)}",
                 domains=domains, ordinals=ordinals, ordered=ordered, handed=handed,
                 port_frames=ended)]


# ----------------------------------------------------------------------------
# PHY scripts
# ----------------------------------------------------------------------------

def arp_request(port, target_ip, serial):
    sender = (REQUESTER_MAC + 16 * port + serial).to_bytes(6, "big")
    body = (b"\xff" * 6 + sender + struct.pack(">HHHBBH", 0x0806, 1, 0x0800, 6, 4, 1)
            + sender + (REQUESTER_IP + serial).to_bytes(4, "big") + bytes(6)
            + target_ip.to_bytes(4, "big"))
    body += bytes(60 - len(body))
    return body + fcs(body)


# ----------------------------------------------------------------------------
# case
# ----------------------------------------------------------------------------

def load(name):
    path = CASES / f"{name}.case"
    if not path.exists():
        raise SystemExit(f"top_cases: no case {path}")
    with open(path, "rb") as handle:
        case = tomllib.load(handle)
    case["name"] = name
    return case


def case_names():
    return sorted(p.stem for p in CASES.glob("*.case"))


def generate(name, out_root=BUILD):
    case = load(name)
    out = Path(out_root) / name
    out.mkdir(parents=True, exist_ok=True)
    script = HostScript()
    staged = [ChannelRegisters(c) for c in range(CHANNELS)]
    specs = {spec["index"]: spec for spec in case.get("channel", [])}
    parameters = case.get("parameters", {})

    # setup
    script.read(case.get("start_ns", 1000), registers.ID, "ID",
                expect=dict(equal=registers.ID_VALUE))
    script.read(0, registers.VERSION, "VERSION", expect=dict(equal=registers.VERSION_VALUE))
    for port in range(PORTS):
        for address, words in bursts(registers.port_writes(port, PORT_SETTINGS[port])):
            script.write(0, address, words, f"port {port}")
    address, value = registers.commit_write((), ports=True)
    script.write(0, address, [value], "commit ports")
    enable_time = {}
    together = case.get("setup_commit") == "together"
    for channel in sorted(specs):
        spec = specs[channel]
        first = [s for s in spec.get("set", [{}]) if s.get("frame", 0) == 0] or [{}]
        settings = make_settings(case, channel, first[0])
        for address, words in bursts(staged[channel].changes(settings).items()):
            script.write(0, address, words, f"channel {channel} set 0")
        if not together:
            _, end = script.write(0, registers.COMMIT, [1 << channel],
                                  f"commit channel {channel}")
            enable_time[channel] = end
    if together and specs:
        _, end = script.write(0, registers.COMMIT, [sum(1 << c for c in specs)],
                              "commit channels")
        enable_time = {channel: end for channel in specs}
    irq = case.get("irq_enable")
    if irq is not None:
        script.write(0, registers.IRQ_ENABLE, [irq], "irq enable")

    # counter clears, one write a counter
    clear = case.get("clear")
    if clear:
        counters = [(channel, offset) for channel in clear.get("channels", range(CHANNELS))
                    for offset in CLEARED_COUNTERS]
        step = clear.get("step", 1)
        spacing = clear.get("spacing_ns", 0)
        if math.gcd(step, len(counters)) != 1:
            raise SystemExit(f"top_cases: {name}: a clear step of {step} misses some of the "
                             f"{len(counters)} counters")
        at = clear.get("at_ns", 0)
        for index in range(clear.get("passes", 1) * len(counters)):
            channel, offset = counters[index * step % len(counters)]
            start, _ = script.write(at, registers.channel_address(channel, offset), [1],
                                    f"clear channel {channel} counter {offset:#04x}")
            if index and spacing and start != at:
                raise SystemExit(f"top_cases: {name}: clears {spacing} ns apart wait "
                                 f"{start - at} ns for the SPI port")
            at = start + spacing
    setup_end = script.busy

    # frame schedule
    lead = case.get("lead_ns", 20_000)
    interval = case.get("interval_ns", 400_000)
    plans = {}
    frames_of = {}
    for channel in range(CHANNELS):
        spec = specs.get(channel, {"frames": 0})
        frames = make_frames(case, spec, channel) if spec["frames"] else []
        frames_of[channel] = frames
        ready = setup_end if case.get("start") == "together" else enable_time.get(channel, 0)
        first = max(ready + lead, case.get("first_frame_ns", 0)) + spec.get("offset_ns", 0)
        starts = [first + k * spec.get("interval_ns", interval) for k in range(len(frames))]
        listed = spec.get("starts_ns")
        if listed is not None:
            if len(listed) != len(frames) or sorted(listed) != listed:
                raise SystemExit(f"top_cases: {name}: channel {channel} needs one rising "
                                 f"start time a frame in starts_ns")
            starts = [first + offset for offset in listed]
        plans[channel] = LinkPlan(channel, spec, frames, starts, 0,
                                  case.get("seed", 1) * 1000 + channel)

    # events during traffic
    events = []
    window = case.get("settings_window_ns", [3_000, 30_000])
    commit_lead = case.get("commit_lead_ns", 60_000)
    planned = []
    for channel in sorted(specs):
        for entry in repeated(specs[channel].get("set", [])):
            frame = entry.get("frame", 0)
            if frame == 0 and "where" not in entry:
                continue
            settings = make_settings(case, channel, entry)
            plan = plans[channel]
            commit_at = None
            if "where" in entry:
                at = plan.point_ns(entry.get("at_frame", frame - 1), entry["where"])
                if "commit_where" in entry:
                    commit_at = plan.point_ns(*entry["commit_where"])
            else:
                at = plan.frame_span_ns(frame - 1)[0] + window[1] + 10_000
                commit_at = plan.frame_span_ns(frame)[0] - commit_lead
                planned.append((channel, frame))
            events.append((at, "set", channel, (settings, entry.get("enable", True)),
                           entry.get("commit", True), commit_at))
            if commit_at is not None and entry.get("commit", True):
                events.append((commit_at, "commit", channel, None, None, None))
    for entry in case.get("write", []):
        plan = plans[entry.get("channel", 0)]
        at = plan.point_ns(entry.get("frame", 0), entry.get("where", 0.5))
        events.append((at, "write", entry.get("channel", 0), entry, None, None))
    for entry in case.get("reset", []):
        plan = plans[entry.get("channel", 0)]
        if "lead_ns" in entry:
            at = plan.frame_span_ns(entry.get("frame", 0))[0] - entry["lead_ns"] - WRITE_LANDS_NS
        elif "after_end_ns" in entry:
            at = plan.frame_span_ns(entry.get("frame", 0))[1] + entry["after_end_ns"] - WRITE_LANDS_NS
        elif "after_datagram" in entry:
            rule = entry["after_datagram"]
            if set(rule) != {"port", "count", "expected_ns", "delay_ns"}:
                raise SystemExit(f"top_cases: {name}: after_datagram takes port, count, "
                                 f"expected_ns and delay_ns")
            if rule["delay_ns"] < WRITE_LANDS_NS:
                raise SystemExit(f"top_cases: {name}: a write lands {WRITE_LANDS_NS} ns or more "
                                 f"after the datagram that starts it, not {rule['delay_ns']}")
            expected = plan.frame_span_ns(entry.get("frame", 0))[1] + rule["expected_ns"]
            at = expected + rule["delay_ns"] - WRITE_LANDS_NS
        else:
            at = plan.point_ns(entry.get("frame", 0), entry.get("where", 0.5))
        domains = entry["domain"] if isinstance(entry["domain"], list) else [entry["domain"]]
        events.append((at, "reset", sum(1 << DOMAINS[d] for d in domains), entry, None, None))
    for entry in case.get("read", []):
        if entry.get("at") == "end":
            continue
        plan = plans[entry.get("channel", 0)]
        at = plan.point_ns(entry.get("frame", 0), entry.get("where", 0.5))
        events.append((at, "read", entry.get("channel", 0), entry, None, None))
    events.sort(key=lambda e: e[0])
    resets = []
    triggers = []
    preconditions = []
    link_resets = {c: [] for c in range(CHANNELS)}
    arp_bursts = []
    commit_ends = {c: [] for c in range(CHANNELS)}
    for at, kind, target, payload, commit, commit_where in events:
        if kind == "set":
            changes = staged[target].changes(*payload)
            for address, words in bursts(changes.items()):
                script.write(at, address, words, f"channel {target} set")
            if commit and commit_where is None:
                script.write(at, registers.COMMIT, [1 << target], f"commit channel {target}")
        elif kind == "commit":
            _, end = script.write(at, registers.COMMIT, [1 << target], f"commit channel {target}")
            commit_ends[target].append(end)
        elif kind == "write":
            address = payload.get("address")
            if address is None:
                address = registers.channel_address(target, payload["offset"])
            script.write(at, address, [payload["value"]], payload.get("label", "write"))
            if payload.get("commit"):
                script.write(at, registers.COMMIT, [1 << target], f"commit channel {target}")
        elif kind == "reset":
            rule = payload.get("after_datagram")
            if rule:
                expected = at + WRITE_LANDS_NS - rule["delay_ns"]
                if script.busy > expected:
                    raise SystemExit(f"top_cases: {name}: the SPI port is busy when frame "
                                     f"{rule['count']} of port {rule['port']} is expected")
                script.trigger(expected, rule["port"], rule["count"])
                triggers.append(dict(port=rule["port"], count=rule["count"], expected_ns=expected,
                                     tolerance_ns=payload.get("tolerance_ns", 50_000)))
            # a stagger adds the listed domains one write at a time
            domains = payload["domain"]
            domains = domains if isinstance(domains, list) else [domains]
            stagger = payload.get("stagger_ns", 0)
            steps = ([sum(1 << DOMAINS[d] for d in domains[:k + 1]) for k in range(len(domains))]
                     if stagger else [target])
            start, asserted = script.write(at, registers.DOMAIN_RESET, [steps[0]],
                                           f"reset {payload['domain']}")
            placed = ("lead_ns" in payload or "after_end_ns" in payload
                      or "after_datagram" in payload)
            if placed and start != at:
                raise SystemExit(f"top_cases: {name}: the {payload['domain']} reset placed at "
                                 f"frame {payload.get('frame', 0)} waits {start - at} ns for "
                                 f"the SPI port; space the frames")
            asserts = {d: start + WRITE_LANDS_NS for d in domains}
            for k, bits in enumerate(steps[1:], 1):
                step_start, _ = script.write(start + k * stagger, registers.DOMAIN_RESET, [bits],
                                             f"reset {domains[:k + 1]}")
                if step_start != start + k * stagger:
                    raise SystemExit(f"top_cases: {name}: a stagger of {stagger} ns is shorter "
                                     f"than a one-word write")
                asserts[domains[k]] = step_start + WRITE_LANDS_NS
            release = start + payload.get("length_ns", 4000)
            releasing, released = script.write(release, registers.DOMAIN_RESET, [0],
                                               f"release {payload['domain']}")
            for channel in range(CHANNELS):
                if target >> DOMAINS[f"link{channel}"] & 1:
                    link_resets[channel].append((start, asserted, releasing, released))
            script.read(0, registers.STATUS, f"status after {payload['domain']}")
            preconditions += reset_preconditions(name, payload, domains, resets, specs)
            if stagger:
                resets += [dict(domain=d, bits=1 << DOMAINS[d], assert_ns=asserts[d],
                                release_ns=releasing + WRITE_LANDS_NS) for d in domains]
            else:
                resets.append(dict(domain=payload["domain"], bits=target,
                                   assert_ns=start + WRITE_LANDS_NS,
                                   release_ns=releasing + WRITE_LANDS_NS))
            if "arp_port" in payload:
                # back to back requests through the release, then spaced ones
                arp_bursts.append(dict(port=payload["arp_port"], time=released - 4_000,
                                       count=8, spacing=700))
                arp_bursts.append(dict(port=payload["arp_port"], time=released + 20_000,
                                       count=3, spacing=25_000))
        else:
            address = payload.get("address")
            if address is None:
                address = registers.channel_address(target, payload["offset"])
            script.read(at, address, payload.get("label", "read"), payload.get("expect"))

    # a commit planned ahead of a frame must land between the two frame starts
    for channel, frame in planned:
        plan = plans[channel]
        earliest = plan.frame_span_ns(frame - 1)[0] + window[1]
        latest = plan.frame_span_ns(frame)[0] - window[0]
        if not any(earliest < end < latest for end in commit_ends[channel]):
            raise SystemExit(f"top_cases: {name}: the commit for frame {frame} of channel "
                             f"{channel} misses {earliest} to {latest} ns; space the frames")

    # named codestreams
    for rule in case.get("codestream", []):
        unknown = set(rule) - CODESTREAM_KEYS
        if unknown or rule.get("frame", 0) >= specs.get(rule.get("channel"), {}).get("frames", 0):
            raise SystemExit(f"top_cases: {name}: codestream rule {rule} names no frame "
                             f"or has unknown keys {sorted(unknown)}")

    # first RTP sequence numbers
    for rule in case.get("sequence", []):
        if (set(rule) != {"channel", "frame", "first"}
                or rule["frame"] >= specs.get(rule["channel"], {}).get("frames", 0)):
            raise SystemExit(f"top_cases: {name}: sequence rule {rule} needs channel, frame "
                             f"and first, and a frame of the channel")

    collisions = case.get("sweep_clear_collisions")
    if collisions is not None and (not isinstance(collisions, dict)
                                   or set(collisions) != {"at_least"}):
        raise SystemExit(f"top_cases: {name}: sweep_clear_collisions takes at_least only")

    # frame statuses and final reads
    check_counters = bool(case.get("check_counters", not resets))
    domains = [d for r in resets for d in
               (r["domain"] if isinstance(r["domain"], list) else [r["domain"]])]
    shared = [d for d in domains if not d.startswith("link")]
    if check_counters and any(d != "mem" for d in shared):
        raise SystemExit(f"top_cases: {name}: counters cannot be predicted across a reset "
                         f"of a shared domain other than mem")
    mem_resets = [(r["assert_ns"], r["release_ns"]) for r in resets
                  if "mem" in (r["domain"] if isinstance(r["domain"], list) else [r["domain"]])]
    holds = [(r["assert_ns"], r["release_ns"]) for r in resets
             if "eth_tx" in (r["domain"] if isinstance(r["domain"], list) else [r["domain"]])]
    channels = []
    for channel in range(CHANNELS):
        plan = plans[channel]
        status, counters = plan.statuses() if frames_of[channel] else ([], {})
        pinned = {int(index): value
                  for index, value in specs.get(channel, {}).get("status", {}).items()}
        status = [pinned.get(index, value) for index, value in enumerate(status)]
        if counters and check_counters and mem_resets:
            missing = mem_reset_gaps(plan, mem_resets, link_resets[channel])
            if missing is None:
                raise SystemExit(f"top_cases: {name}: a mem reset leaves it open whether a "
                                 f"frame of channel {channel} holds a slot; end each frame "
                                 f"{MEM_HELD_NS} ns before the reset or start it "
                                 f"{MEM_RETURN_NS} ns after the release, on a clean link")
            counters["frames_dropped"] += missing
        elif counters:
            missing = started_gaps(plan, link_resets[channel])
            if missing is None and check_counters:
                raise SystemExit(f"top_cases: {name}: a link {channel} reset leaves it open "
                                 f"which frames start; keep frames clear of its edges")
            counters["frames_dropped"] = (None if missing is None
                                          else counters["frames_dropped"] + missing)
        # every set the channel stages, so that a bound holds whichever a frame takes
        sets = [make_settings(case, channel, entry)
                for entry in specs.get(channel, {}).get("set", [{}])]
        layers = max([0] + [s.layers for s in sets])
        budget_sum = max([0] + [sum(s.budgets) for s in sets])
        spans = [plan.frame_span_ns(index) for index in range(len(frames_of[channel]))]
        bounds = latency_bounds(frames_of[channel], [end for _, end in spans], layers,
                                budget_sum, parameters.get("POOL_CAPACITY", 16384),
                                parameters.get("DEADLINE", 3_750_000),
                                sum(1 for frames in frames_of.values() if frames), holds)
        frames = []
        for index, frame in enumerate(frames_of[channel]):
            start, end = spans[index]
            limit = bounds[index] - end
            if "latency_ns" in case:
                limit = min(limit, case["latency_ns"])
            frames.append(dict(number=frame.number, timestamp=frame.timestamp, start_ns=start,
                               end_ns=end, status=status[index], sent_by_ns=end + limit,
                               latency_ns=limit, pinned=index in pinned))
        channels.append(dict(index=channel, frames=frames, counters=counters,
                             faults=[f["kind"] for f in specs.get(channel, {}).get("fault", [])],
                             enable_ns=enable_time.get(channel)))
    end_reads = max([0] + [f["end_ns"] for c in channels for f in c["frames"]])
    end_reads += case.get("drain_ns", 300_000)
    end_reads = max([end_reads] + [f["sent_by_ns"] + READ_SETTLE_NS for c in channels
                                   for f in c["frames"]])
    read_start = max(end_reads, script.busy)
    script.read(read_start, registers.STATUS, "STATUS")
    for channel in sorted(specs):
        script.read(0, registers.channel_address(channel, COUNTER_FIRST), f"counters {channel}",
                    count=COUNTER_COUNT)
    for entry in case.get("read", []):
        if entry.get("at") == "end":
            address = entry.get("address")
            if address is None:
                address = registers.channel_address(entry.get("channel", 0), entry["offset"])
            script.read(0, address, entry.get("label", "read"), entry.get("expect"))
    # a script line that waits for a frame moves the lines after it
    run_end = script.busy + 2_000 + max([0] + [t["tolerance_ns"] for t in triggers])

    # PHY scripts
    arps = []
    phy_lines = [[], []]
    for port in range(PORTS):
        for start, end in case.get(f"phy{port}_down", []):
            phy_lines[port].append((int(start), 1, [STATUS_DOWN]))
            phy_lines[port].append((int(end), 1, [STATUS_UP]))
    serial = 0
    requests = []
    for entry in case.get("arp", []):
        if "frame" in entry:
            at = plans[entry.get("channel", 0)].point_ns(entry["frame"], entry.get("where", 0.5))
        else:
            at = setup_end + entry.get("after_setup_ns", 5_000)
        requests.append(dict(port=entry["port"], time=at, count=entry.get("count", 1),
                             spacing=entry.get("spacing_ns", 700),
                             target=entry.get("target_ip")))
    for entry in requests + arp_bursts:
        port = entry["port"]
        target = entry.get("target") or PORT_SETTINGS[port].source_ip
        for repeat in range(entry["count"]):
            request = arp_request(port, target, serial)
            time = entry["time"] + repeat * entry["spacing"]
            phy_lines[port].append((time, 0, list(request)))
            arps.append(dict(port=port, time_ns=time, serial=serial, request=request.hex(),
                             answered=target == PORT_SETTINGS[port].source_ip))
            serial += 1
    for port in range(PORTS):
        with open(out / f"phy{port}.txt", "w") as handle:
            for time, kind, data in sorted(phy_lines[port], key=lambda e: e[0]):
                if kind == 1:
                    handle.write(f"{time} 1 {data[0]}\n")
                else:
                    handle.write(f"{time} 0 {len(data)}\n")
                    handle.write("".join(f"{b:02x}\n" for b in data))

    # files
    for channel in range(CHANNELS):
        plans[channel].build_bits(run_end + 1_000)
        plans[channel].write(out / f"link{channel}.txt")
    (out / "script.txt").write_text("\n".join(script.lines()) + "\n")
    settings_values = dict(
        run_ns=run_end, xcheck_ns=case.get("xcheck_ns", 20_000), spi_period_ns=SPI_PERIOD_NS,
        spi_gap_ns=SPI_GAP_NS, oscillator_ppb=int(case.get("oscillator_ppm", 20) * 1000),
        phy0_ppb=int(case.get("phy0_ppm", -80) * 1000),
        phy1_ppb=int(case.get("phy1_ppm", 110) * 1000))
    (out / "case.txt").write_text("".join(f"{k} {v}\n" for k, v in settings_values.items()))
    with open(out / "frames.pkl", "wb") as handle:
        pickle.dump({c: frames_of[c] for c in range(CHANNELS)}, handle)
    expect = dict(
        name=name, description=case.get("description", ""), width=case["width"],
        height=case["height"], run_ns=run_end, parameters=parameters,
        pool_capacity=parameters.get("POOL_CAPACITY", 16384),
        channels=channels,
        enabled=sorted(specs), ports=[dict(mac=p.source_mac, ip=p.source_ip)
                                      for p in PORT_SETTINGS],
        phy_down={str(p): case.get(f"phy{p}_down", []) for p in range(PORTS)},
        arps=arps, reads=script.reads, resets=resets, irq_enable=case.get("irq_enable"),
        check_counters=check_counters,
        settings_window_ns=window,
        codestreams=case.get("codestream", []),
        sequences=[dict(rule, timestamp=frames_of[rule["channel"]][rule["frame"]].timestamp)
                   for rule in case.get("sequence", [])],
        triggers=triggers,
        preconditions=preconditions,
        sweep_clear_collisions=collisions,
        xcheck_ns=settings_values["xcheck_ns"])
    (out / "expect.json").write_text(json.dumps(expect, indent=1))
    return out


def main():
    parser = argparse.ArgumentParser(description="top-level testbench cases")
    parser.add_argument("names", nargs="*", help="case names (all when none)")
    parser.add_argument("--out", default=str(BUILD))
    parser.add_argument("--list", action="store_true")
    args = parser.parse_args()
    if args.list:
        print("\n".join(case_names()))
        return
    for name in args.names or case_names():
        print(generate(name, args.out))


if __name__ == "__main__":
    main()
