# ============================================================================
# test_rtl_stream.py : assembler and scheduler RTL against the model
# ============================================================================

import json
import re
import shutil
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tools"))

import stream_pacing                                                  # noqa: E402
import stream_sim                                                     # noqa: E402
import stream_vectors                                                 # noqa: E402
from stream_vectors import FramePlan                                  # noqa: E402

WORK = ROOT / "build" / "stream-rtl" / "ci"
SIZE = (256, 128)
WINDOW = 30_000
DEADLINE = 33_000
PARAMETERS = (f"PACE_WINDOW={WINDOW}", f"DEADLINE={DEADLINE}")
ORDERS = ("LRCP", "RLCP", "RPCL", "PCRL", "CPRL")


def require(tool):
    assert shutil.which(tool), f"{tool} is not installed"


def simulate(simulator, case, memory, tag="", **plusargs):
    require("verilator" if simulator == "verilator" else "iverilog")
    trace = f"{simulator}-{memory}{tag}.log"
    arguments = dict(dir=str(WORK / case), log=str(WORK / case / trace), **plusargs)
    code, text = stream_sim.run(simulator, memory, arguments, PARAMETERS)
    lines = text.splitlines()
    return code == 0 and bool(lines) and lines[-1] == "PASS", text, trace


def mixed_plans(frames):
    """Every order, layer counts 1 to 16, three quantization styles and both transforms."""
    plans = []
    for frame in range(frames):
        for channel in range(4):
            turn = 4 * frame + channel
            plans.append(FramePlan(channel=channel, seed=100 + turn, ready=1500 + 9000 * frame + 700 * channel,
                                   layers=(1, 3, 16, 4, 2, 7, 12, 5)[turn % 8],
                                   progression=ORDERS[turn % 5], quant_style=turn % 3,
                                   transform=(turn // 3) % 2, bytes_target=9000 + 1500 * channel,
                                   sequence_start=65530 if channel == 3 else 1000 * channel))
    return plans


def held_plans():
    """Six one-datagram frames, then a two-datagram frame whose last datagram is the eighth."""
    plans = [FramePlan(channel=0, seed=200 + f, ready=1000 + 3000 * f, layers=1, bytes_target=500,
                       budget_scale=1.0) for f in range(6)]
    plans.append(FramePlan(channel=0, seed=210, ready=20000, layers=1, bytes_target=4000, budget_scale=1.2))
    # A restart, so that the frame after the resets does not depend on how far the victim was built
    plans.append(FramePlan(channel=0, seed=211, ready=30000, layers=1, bytes_target=500, budget_scale=1.0,
                           restart=True, sequence_start=300))
    return plans


@pytest.fixture(scope="module")
def cases():
    built = {}
    built["mixed"] = stream_vectors.build_case(WORK / "mixed", SIZE, mixed_plans(3))
    built["small"] = stream_vectors.build_case(WORK / "small", SIZE, mixed_plans(1))
    built["misses"] = stream_vectors.build_case(
        WORK / "misses", SIZE, [FramePlan(channel=c, seed=40 + c, ready=1000, layers=4,
                                          bytes_target=40000, budget_scale=0.9) for c in range(4)])
    built["restart"] = stream_vectors.build_case(
        WORK / "restart", SIZE, [FramePlan(channel=c, seed=60 + 4 * f + c, ready=1500 + 4000 * f,
                                           layers=2 + f, restart=f == 1, sequence_start=77 * c + 5 * f,
                                           bytes_target=12000)
                                 for f in range(2) for c in range(4)])
    built["held"] = stream_vectors.build_case(WORK / "held", (33, 17), held_plans())
    return built


def test_layout_matches_rtl_defaults():
    text = (ROOT / "rtl" / "stream" / "stream_top.sv").read_text()
    for name, value in stream_vectors.layout().items():
        found = re.search(rf"{name}\s*=\s*19'h([0-9A-Fa-f]+)", text)
        assert found and int(found.group(1), 16) == value, name


def test_slot_image_rebuilds_the_model_codestream(cases):
    # build_case walks every slot image back to the model codestream and datagrams
    summary = cases["mixed"]
    assert len(summary["frames"]) == 12
    assert {f["channel"] for f in summary["frames"]} == {0, 1, 2, 3}


def test_verilator_mixed_frames_with_stalls(cases):
    passed, text, trace = simulate("verilator", "mixed", "unit", disturb_pass=100, disturb_packet=8,
                                   stall_percent=30,
                                   timeout=400000)
    assert passed, text
    problems = stream_pacing.check(WORK / "mixed", WINDOW, DEADLINE, trace)
    assert problems == [], problems


def test_icarus_frames_with_stalls(cases):
    passed, text, trace = simulate("icarus", "small", "model", stall_percent=30, timeout=200000)
    assert passed, text
    problems = stream_pacing.check(WORK / "small", WINDOW, DEADLINE, trace)
    assert problems == [], problems


def test_verilator_counts_deadline_misses(cases):
    passed, text, trace = simulate("verilator", "misses", "unit", timeout=400000)
    assert passed, text
    problems = stream_pacing.check(WORK / "misses", WINDOW, DEADLINE, trace)
    assert problems == [], problems
    counts = [line.split() for line in (WORK / "misses" / trace).read_text().splitlines()
              if line.startswith("C ")]
    assert sum(int(c[3]) for c in counts) > 0, "the overloaded case should miss deadlines"


def test_verilator_eth_tx_reset_mid_traffic(cases):
    passed, text, _ = simulate("verilator", "mixed", "unit", tag="-tx", tx_reset_at=12000, timeout=400000)
    assert passed, text
    assert "frames lost" in text


def test_verilator_eth_tx_reset_with_a_planned_header_word(cases):
    # The walker halts between planning a packet header word and taking it, and
    # the frames it rewinds must be rebuilt with the same bytes.
    passed, text, _ = simulate("verilator", "mixed", "unit", tag="-planned", tx_reset_planned=12000,
                               timeout=400000)
    assert passed, text
    assert "frames lost" in text


def test_verilator_mem_reset_mid_traffic(cases):
    passed, text, _ = simulate("verilator", "restart", "unit", tag="-mem", mem_reset_frame=1,
                               mem_reset_delay=3000, timeout=400000)
    assert passed, text
    lost = int(re.search(r"(\d+) frames lost", text).group(1))
    assert 0 < lost <= 4, text
    held = int(re.search(r"active frame held (\d+) cycles", text).group(1))
    assert held > 0, text


def test_verilator_mem_reset_with_restart_flags_held(cases):
    # Every frame is presented before the reset, so the flagged second frames
    # are queued or not yet built when it comes, and the walker shows their
    # flags on restart_held until then.
    passed, text, _ = simulate("verilator", "restart", "unit", mem_reset_frame=2, mem_reset_delay=100,
                               timeout=400000)
    assert passed, text
    held = int(re.search(r"(\d+) restart flags held at a mem reset", text).group(1))
    assert held > 0, text


def test_restart_flag_check_fails_when_the_take_uses_the_flag(cases):
    # The testbench expects the flag to go at the take, as it did when the
    # hand-off used the restart, and the restart_held check must catch that.
    passed, text, _ = simulate("verilator", "restart", "unit", held_plant=1, timeout=400000)
    assert not passed
    assert "restart_held" in text, text


def test_verilator_mem_reset_with_a_last_datagram_on_the_wire(cases):
    # The frame leaves whole while its slot is still held, so the walker must
    # flag it and a mem reset must not count it as lost.
    passed, text, _ = simulate("verilator", "restart", "unit", tag="-last", mem_reset_frame=1,
                               mem_reset_delay=100, mem_reset_on_last=1, timeout=400000)
    assert passed, text
    whole = int(re.search(r"(\d+) frames left whole", text).group(1))
    assert whole == 1, text


def test_held_case_puts_the_last_datagram_eighth(cases):
    counts = [f["datagrams"] for f in cases["held"]["frames"]]
    assert counts == [1, 1, 1, 1, 1, 1, 2, 1], counts


# Order 1 resets eth_tx 6 us before mem, order 2 mem 6 us before eth_tx, order 3
# both in one cycle, and order 4 eth_tx alone and then mem after the crossing has
# cleared. At 0 the victim's second datagram waits for its release, at 1 it is
# not yet built, and in both the victim is lost and frame_left must stay low so
# that the mem reset counts it. At 2 the second datagram is on the wire, so the
# victim leaves whole and frame_left must stay set through the eth_tx reset.
@pytest.mark.parametrize("order, when", [(1, 0), (2, 0), (3, 0), (1, 1), (1, 2), (4, 0), (4, 2)])
def test_verilator_eth_tx_and_mem_resets_around_a_frame_in_flight(cases, order, when):
    passed, text, _ = simulate("verilator", "held", "unit", tag=f"-both{order}{when}", mem_reset_frame=7,
                               both_order=order, both_when=when, timeout=200000)
    assert passed, text
    lost, whole = (0, 1) if when == 2 else (1, 0)
    assert re.search(rf"\b{lost} frames lost", text), text
    assert re.search(rf"\b{whole} frames left whole", text), text


def test_testbench_fails_on_a_corrupted_body_word(cases):
    source = WORK / "mixed"
    target = WORK / "corrupt"
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(source, target, ignore=shutil.ignore_patterns("*.log"))
    frame = next(f for f in cases["mixed"]["frames"] if f["channel"] == 1 and f["frame"] == 0)
    image = target / "image_c1_f0.txt"
    lines = image.read_text().splitlines()
    position = next(i for i, line in enumerate(lines) if int(line.split()[0], 16) == frame["body_word"])
    address, value = lines[position].split()
    lines[position] = f"{address} {int(value, 16) ^ 0x00010000:x}"
    image.write_text("\n".join(lines) + "\n")
    passed, text, _ = simulate("verilator", "corrupt", "unit", timeout=400000)
    assert not passed
    assert "FAIL" in text and "byte" in text


def test_pacing_check_fails_on_an_early_datagram(cases, tmp_path):
    case = WORK / "small"
    trace = (case / "icarus-model.log")
    if not trace.exists():
        pytest.fail("the Icarus run must come first")
    lines = trace.read_text().splitlines()
    starts = [i for i, line in enumerate(lines) if line.startswith("S ") and line.split()[4] == "2"]
    fields = lines[starts[0]].split()
    fields[1] = "1"      # before any frame's packet stream is complete
    lines[starts[0]] = " ".join(fields)
    shutil.copy(case / "summary.json", tmp_path / "summary.json")
    (tmp_path / "doctored.log").write_text("\n".join(lines) + "\n")
    problems = stream_pacing.check(tmp_path, WINDOW, DEADLINE, "doctored.log")
    assert any("before its release" in p for p in problems), problems


# ----------------------------------------------------------------------------
# full size
# ----------------------------------------------------------------------------

@pytest.mark.full
def test_full_1080p_frame():
    case = ROOT / "build" / "stream-rtl" / "full"
    plans = [FramePlan(channel=0, seed=11, ready=1000, layers=16, progression="RPCL",
                       bytes_target=1_250_000, budget_scale=0.5),
             FramePlan(channel=2, seed=12, ready=5000, layers=4, progression="CPRL", quant_style=2,
                       bytes_target=1_250_000, budget_scale=0.2)]
    summary = stream_vectors.build_case(case, (1920, 1080), plans)
    datagrams = len(summary["datagrams"])
    words = summary["expected_words"] + 4096
    for simulator, memory, window in (("verilator", "unit", 3_500_000), ("icarus", "model", 1_400_000)):
        require("verilator" if simulator == "verilator" else "iverilog")
        parameters = (f"PACE_WINDOW={window}", f"DEADLINE={window + 250_000}",
                      f"EXPECT_WORDS={words}", f"EXPECT_DATAGRAMS={datagrams + 16}")
        trace = f"{simulator}-{memory}.log"
        code, text = stream_sim.run(simulator, memory,
                                    dict(dir=str(case), log=str(case / trace), timeout=window * 2),
                                    parameters, timeout=7200)
        assert code == 0 and text.splitlines()[-1] == "PASS", text
        problems = stream_pacing.check(case, window, window + 250_000, trace)
        assert problems == [], problems
    (case / "result.json").write_text(json.dumps(dict(datagrams=datagrams)))
