# ============================================================================
# test_rtl_slot.py : slot writer and pass-entry reader against the model
# ============================================================================

import hashlib
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "tests"))

from model.geometry import geometry, PROGRESSIONS                 # noqa: E402
from model.link import slot_content                               # noqa: E402
from model.registers import encode_control                        # noqa: E402
from model.settings import Settings, WEIGHT_COUNT                 # noqa: E402
from model.synthetic import synthetic_frame                       # noqa: E402

BUILD = ROOT / "build" / "integrator" / "slot"
TESTBENCH = ROOT / "tb" / "slot" / "slot_tb.sv"
SOURCES = [ROOT / "rtl" / "slot" / "slot_writer.sv", ROOT / "rtl" / "slot" / "slot_reader.sv"]
STREAM_TESTBENCH = ROOT / "tb" / "slot" / "slot_stream_tb.sv"
MANAGER_TESTBENCH = ROOT / "tb" / "slot" / "slot_manager_tb.sv"
MANAGER_SOURCES = [ROOT / "rtl" / "slot" / "slot_manager.sv"]
STREAM_SOURCES = [ROOT / "rtl" / "slot" / "slot_fifo.sv", ROOT / "rtl" / "mem" / "ram_registered.sv",
                  ROOT / "rtl" / "slot" / "slot_packet_writer.sv"]

KIND_START, KIND_DESCRIPTOR, KIND_PASS, KIND_CODED, KIND_END, KIND_ABORT = 1, 2, 3, 4, 5, 6
DESCRIPTOR_BASE, PASS_BASE, CODED_BASE = 512, 3072, 84992
BATCH_BLOCKS = 32


def set_words(settings, enablings=0):
    """The committed set as the host streams it, 57 words, with the count of
    enabling commits in bits 31:22 of word 0."""
    words = [encode_control(settings) | enablings << 22, settings.width | settings.height << 16]
    words += [settings.budgets[layer] if layer < settings.layers else 18 for layer in range(16)]
    words += [settings.weights[2 * k] | settings.weights[2 * k + 1] << 16 for k in range(24)]
    words += [settings.step_sizes[2 * k] | settings.step_sizes[2 * k + 1] << 16 for k in range(8)]
    words += [settings.ssrc, settings.payload_type | settings.sequence_start << 16,
              settings.destination_mac >> 32, settings.destination_mac & 0xFFFFFFFF,
              settings.destination_ip, settings.destination_port << 16 | settings.source_port,
              settings.ttl | settings.dscp << 8]
    assert len(words) == 57
    return words


def enablings(index):
    """A count of enabling commits that differs from frame to frame and sets
    both ends of its ten bits."""
    return (0x1B5 * index + 0x2C9) & 0x3FF


def slot_descriptor(settings, content, entries):
    """Words 0 to 64 of the slot descriptor."""
    words = [0] * 65
    words[0], words[1], words[8] = content.start
    words[2] = 1 << 30 | len(content.descriptors) // 2
    words[3] = len(content.coded)
    words[4] = entries
    words[9] = (settings.layers | PROGRESSIONS.index(settings.progression) << 5
                | settings.transform << 8 | settings.guard_bits << 9 | settings.quant_style << 12)
    for layer in range(16):
        words[10 + layer] = settings.budgets[layer] if layer < settings.layers else 18
    for k in range(24):
        words[26 + k] = settings.weights[2 * k] | settings.weights[2 * k + 1] << 16
    for k in range(8):
        words[50 + k] = settings.step_sizes[2 * k] | settings.step_sizes[2 * k + 1] << 16
    words[58] = settings.ssrc
    words[59] = settings.payload_type | settings.ttl << 8 | settings.dscp << 16
    words[60] = settings.sequence_start
    words[61] = settings.destination_mac & 0xFFFFFFFF
    words[62] = settings.destination_mac >> 32
    words[63] = settings.destination_ip
    words[64] = settings.destination_port | settings.source_port << 16
    return words


def pass_words_needed(entries):
    return 3 * entries // 2 if entries % 2 == 0 else 3 * (entries - 1) // 2 + 2


def frame_lines(index, width, height, seed, layers):
    """Deframer words, snapshot words and expected slot image of one frame."""
    layout = geometry(width, height)
    frame = synthetic_frame(layout, seed, passes_mean=20, number=0xF123_4567 + index,
                            timestamp=0x1234 + index,
                            bytes_target=1_250_000 * layout.block_count // 1185 // 4)
    settings = Settings(width=width, height=height, layers=layers, progression="RLCP",
                        budgets=tuple(1000 + 10 * k + index for k in range(layers)),
                        weights=tuple(0x1000 + k + index for k in range(WEIGHT_COUNT)),
                        sequence_start=0x4321, ttl=33, dscp=12, payload_type=97)
    content = slot_content(frame)
    blocks = len(content.descriptors) // 2
    counts = [(content.descriptors[2 * b] >> 8) & 0xFF for b in range(blocks)]
    sizes = [content.descriptors[2 * b] >> 16 for b in range(blocks)]
    entries = sum(counts)

    # deframer order: a block's descriptor, the pass words it completes, its coded words
    lines = [f"I {KIND_START} {w:08x}" for w in content.start]
    done_entries = 0
    done_words = 0
    coded = 0
    for b in range(blocks):
        lines += [f"I {KIND_DESCRIPTOR} {w:08x}" for w in content.descriptors[2 * b:2 * b + 2]]
        done_entries += counts[b]
        ready = 6 * done_entries // 4
        lines += [f"I {KIND_PASS} {w:08x}" for w in content.pass_entries[done_words:ready]]
        done_words = ready
        words = -(-sizes[b] // 4)
        lines += [f"I {KIND_CODED} {w:08x}" for w in content.coded[coded:coded + words]]
        coded += words
    lines += [f"I {KIND_PASS} {w:08x}" for w in content.pass_entries[done_words:]]
    lines += [f"I {KIND_END} {w:08x}" for w in content.end]
    lines += [f"S {index} {k} {w:08x}" for k, w in enumerate(set_words(settings, enablings(index)))]

    image = slot_descriptor(settings, content, entries)
    lines += [f"W {index} {a} {w:08x}" for a, w in enumerate(image)]
    lines += [f"W {index} {DESCRIPTOR_BASE + a} {w:08x}" for a, w in enumerate(content.descriptors)]
    lines += [f"W {index} {PASS_BASE + a} {w:08x}" for a, w in enumerate(content.pass_entries)]
    lines += [f"W {index} {CODED_BASE + a} {w:08x}" for a, w in enumerate(content.coded)]
    lines.append(f"N {index} {1 << 28 | content.start[0] & 0xFFFFFFF:08x}")
    lines.append(f"M {index} {2 << 28 | 1 << 27 | enablings(index) << 17 | blocks:08x}")
    return lines, image, content, counts


def aborted_lines(index, width, height, seed, layers, kept, previous_blocks):
    """A frame cut by an abort word after its first kept deframer words."""
    lines, _, _, _ = frame_lines(index, width, height, seed, layers)
    inputs = [line for line in lines if line.startswith("I ")]
    sets = [line for line in lines if line.startswith(("S ", "N "))]
    marker = 3 << 28 | 1 << 27 | enablings(index) << 17 | previous_blocks
    return inputs[:kept] + [f"I {KIND_ABORT} 00000001"] + sets + [f"M {index} {marker:08x}"]


def write_vectors(name, frames):
    lines = []
    blocks = 0
    for index, plan in enumerate(frames):
        if len(plan) == 5:
            lines += aborted_lines(index, *plan, blocks)
            continue
        frame, image, content, counts = frame_lines(index, *plan)
        lines += frame
        blocks = len(counts)
    lines.append(f"B {blocks}")

    # reader order for the last frame: settings, then descriptor batches each
    # followed by their pass words
    lines += [f"R 0 {w:08x}" for w in image[:50]]
    total = 0
    sent = 0
    for first in range(0, blocks, BATCH_BLOCKS):
        last = min(blocks, first + BATCH_BLOCKS)
        lines += [f"R 1 {w:08x}" for w in content.descriptors[2 * first:2 * last]]
        total += sum(counts[first:last])
        needed = pass_words_needed(total)
        lines += [f"R 2 {w:08x}" for w in content.pass_entries[sent:needed]]
        sent = needed
    lines.append(f"R 3 {blocks:08x}")

    BUILD.mkdir(parents=True, exist_ok=True)
    path = BUILD / f"{name}.txt"
    path.write_text("\n".join(lines) + "\n")
    return path


def build(top="slot_tb", testbench=TESTBENCH, sources=SOURCES):
    digest = hashlib.sha256()
    for path in sources + [testbench]:
        if not path.exists():
            pytest.fail(f"{path} missing")
        digest.update(path.read_bytes())
    folder = BUILD / f"{top}-{digest.hexdigest()[:12]}"
    image = folder / top
    if image.exists():
        return image
    if shutil.which("verilator") is None:
        pytest.fail("verilator is not installed")
    folder.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-O2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", top, "-Mdir", str(folder / "obj"), "-o", str(image), "-j", "2",
               str(testbench)] + [str(p) for p in sources]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        pytest.fail(f"verilator build failed:\n{result.stdout[-3000:]}\n{result.stderr[-3000:]}")
    return image


def simulate(vectors, stall):
    result = subprocess.run([str(build()), f"+vectors={vectors}", f"+stall={stall}"],
                            capture_output=True, text=True, timeout=600)
    return result.stdout + result.stderr


CASES = {
    "small": [(256, 128, 1, 3)],
    "batches": [(640, 256, 2, 5)],
    "three_frames": [(256, 128, 3, 2), (200, 90, 4, 4), (640, 256, 5, 1)],
    "abort": [(256, 128, 6, 2), (640, 256, 7, 3, 700), (200, 90, 8, 4)],
}


@pytest.mark.parametrize("name,stall", [("small", 0), ("batches", 30), ("three_frames", 20),
                                        ("abort", 25)])
def test_slot_writer_and_reader(name, stall):
    vectors = write_vectors(name, CASES[name])
    log = simulate(vectors, stall)
    assert "slot_tb: PASS" in log, log[-3000:]


def test_slot_check_catches_a_wrong_word():
    vectors = write_vectors("small", CASES["small"])
    lines = vectors.read_text().splitlines()
    position = next(k for k, line in enumerate(lines) if line.startswith(f"W 0 {PASS_BASE + 5} "))
    tag, frame, address, word = lines[position].split()
    lines[position] = f"{tag} {frame} {address} {int(word, 16) ^ 0x40:08x}"
    bad = BUILD / "small-bad.txt"
    bad.write_text("\n".join(lines) + "\n")
    log = simulate(bad, 0)
    assert "slot_tb: FAIL" in log and "slot_tb: PASS" not in log, log[-3000:]


def stream(*plusargs):
    image = build("slot_stream_tb", STREAM_TESTBENCH, STREAM_SOURCES)
    result = subprocess.run([str(image)] + list(plusargs), capture_output=True, text=True, timeout=600)
    return result.stdout + result.stderr


@pytest.mark.parametrize("stall", [0, 30])
def test_packet_writer_through_fifo(stall):
    log = stream(f"+stall={stall}")
    assert "stream_tb: PASS" in log, log[-3000:]


def test_packet_writer_check_catches_a_wrong_word():
    log = stream("+stall=20", "+plant=1")
    assert "stream_tb: FAIL" in log and "stream_tb: PASS" not in log, log[-3000:]


# ----------------------------------------------------------------------------
# slot manager: frame-number gaps and RTP restart flags
# ----------------------------------------------------------------------------
MANAGER_CASES = ["gaps", "link_held", "wrap", "dropped_frames", "long_gap", "after_reset", "reenable",
                 "disable_in_frame", "disable_before_abort", "late_copy", "queued_start",
                 "lost_before_sending", "wrap_disabled", "wrap_aborted", "lost_in_fill", "alloc_drop",
                 "discard_carry", "reset_in_slot", "reset_in_walker"]


def manage(*plusargs):
    image = build("slot_manager_tb", MANAGER_TESTBENCH, MANAGER_SOURCES)
    result = subprocess.run([str(image)] + list(plusargs), capture_output=True, text=True, timeout=600)
    return result.stdout + result.stderr


@pytest.mark.parametrize("case", MANAGER_CASES)
def test_slot_manager(case):
    log = manage(f"+case={case}")
    assert f"manager_tb: PASS {case}" in log, log[-3000:]


@pytest.mark.parametrize("case", ["gaps", "reenable"])
def test_slot_manager_check_catches_a_wrong_count(case):
    log = manage(f"+case={case}", "+plant=1")
    assert "manager_tb: FAIL" in log and "manager_tb: PASS" not in log, log[-3000:]
