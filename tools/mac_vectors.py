#!/usr/bin/env python3
# ============================================================================
# mac_vectors.py : MAC testbench vectors from the datagram model
# ============================================================================

import argparse
import struct
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model.geometry import geometry                                    # noqa: E402
from model.synthetic import synthetic_frame                            # noqa: E402
from model.settings import Settings, PortSettings                      # noqa: E402
from model.datagram import (ChannelState, PortState, ethernet_frame, arp_reply,   # noqa: E402
                            fcs, fcs_ok, ETHERTYPE_ARP, ETHERTYPE_IPV4)
from model.encoder import encode_frame                                 # noqa: E402

PORTS = (PortSettings(source_mac=0x02004C414F10, source_ip=0xC0A80A0A),
         PortSettings(source_mac=0x02004C414F11, source_ip=0xC0A80B0A))

CHANNELS = (
    (0, geometry(256, 128), 3, 65534,
     Settings(width=256, height=128, layers=2, budgets=(3000, 4500), ssrc=0x4C414F00,
              destination_mac=0x01005E000001, destination_ip=0xEF000001,
              destination_port=5004, source_port=5004, ttl=16, dscp=34)),
    (1, geometry(192, 128), 5, 17,
     Settings(width=192, height=128, layers=3, budgets=(1200, 1800, 2600), ssrc=0x4C414F01,
              payload_type=97, destination_mac=0x0A1B2C3D4E5F, destination_ip=0xC0A81401,
              destination_port=6000, source_port=50123, ttl=255, dscp=63)),
)

# datagram flags
PORT1_DOWN = 1 << 0
TX_RESET = 1 << 1
HOLE = 1 << 2

# receive frame flags
RX_ERROR = 1 << 0
RX_RESET = 1 << 1
RX_PREAMBLE = 1 << 2
AT_START = 0xFFFF


# ----------------------------------------------------------------------------
# datagrams
# ----------------------------------------------------------------------------

def channel_datagrams():
    """Datagrams of one short frame per channel, interleaved as the scheduler sends them."""
    lists = []
    for index, shape, seed, sequence, settings in CHANNELS:
        frame = synthetic_frame(shape, seed, bytes_target=12000, timestamp=0x10203040 + index)
        encoded = encode_frame(shape, frame, settings, ChannelState(index, sequence),
                               (PortState(PORTS[0], 0), PortState(PORTS[1], 0)))
        lists.append([(index, settings, d) for d in encoded.datagrams_port0])
    order = []
    for position in range(max(len(items) for items in lists)):
        for items in lists:
            if position < len(items):
                order.append(items[position])
    return order


def metadata(channel, settings, datagram):
    return struct.pack(">BBHH6s4sHHBBH", channel, 0, len(datagram.rtp), datagram.partial_sum,
                       settings.destination_mac.to_bytes(6, "big"),
                       settings.destination_ip.to_bytes(4, "big"),
                       settings.destination_port, settings.source_port,
                       settings.ttl, settings.dscp, 0)


# ----------------------------------------------------------------------------
# receive frames
# ----------------------------------------------------------------------------

def with_fcs(body):
    body = bytes(body) + bytes(max(0, 60 - len(body)))
    return body + fcs(body)


def arp_request(sender_mac, sender_ip, target_ip, destination=0xFFFFFFFFFFFF):
    body = (destination.to_bytes(6, "big") + sender_mac.to_bytes(6, "big")
            + struct.pack(">HHHBBH", ETHERTYPE_ARP, 1, ETHERTYPE_IPV4, 6, 4, 1)
            + sender_mac.to_bytes(6, "big") + sender_ip.to_bytes(4, "big")
            + bytes(6) + target_ip.to_bytes(4, "big"))
    return with_fcs(body)


def other_frame(length, seed):
    body = bytes((seed * 31 + i * 7) & 0xFF for i in range(length - 4))
    body = PORTS[0].source_mac.to_bytes(6, "big") + body[6:]
    return body + fcs(body)


def receive_plan(port):
    """(frame bytes, trigger datagram, flags, argument) for the PHY model of a port."""
    own = PORTS[port].source_ip
    requester = 0x00163E000100 + port
    plan = []
    if port == 0:
        # receiver reset in the middle of a frame, then a request that starts
        # in the first cycle after the reset ends
        plan.append((other_frame(200, 1), AT_START, RX_RESET, 90))
        plan.append((arp_request(requester, 0xC0A80A63, own), AT_START, 0, 0))
        plan.append((arp_request(requester + 0x10, 0xC0A80A64, own + 1), 1, 0, 0))
        plan.append((other_frame(100, 2), 1, 0, 0))
        bad = bytearray(arp_request(requester, 0xC0A80A65, own))
        bad[-1] ^= 0x40
        plan.append((bytes(bad), 2, 0, 0))
        plan.append((other_frame(63, 3), 2, 0, 0))
        plan.append((other_frame(120, 4), 3, RX_ERROR, 50))
        unicast = arp_request(requester + 0x20, 0xC0A80A66, own,
                              destination=PORTS[0].source_mac)
        plan.append((unicast, 3, 0, 0))
        # two requests while a datagram is on the wire, the second one waiting
        # in the handshake while the first reply is sent
        plan.append((arp_request(requester + 0x40, 0xC0A80A67, own), 8, 0, 0))
        plan.append((other_frame(64, 7), 8, 0, 0))
        plan.append((arp_request(requester + 0x50, 0xC0A80A68, own), 8, 0, 0))
    else:
        plan.append((arp_request(requester, 0xC0A80B63, own), 0, 0, 0))
        plan.append((other_frame(1518, 5), 2, 0, 0))
        plan.append((other_frame(80, 6), 3, RX_PREAMBLE, 3))
        plan.append((arp_request(requester + 0x30, 0xC0A80B64, own), 6, 0, 0))
        # receiver reset from inside datagram 8 until datagram 9 has been
        # taken, which port 1 must still send
        plan.append((other_frame(200, 8), 8, RX_RESET, 20))
        plan.append((arp_request(requester + 0x40, 0xC0A80B65, own), 9, 0, 0))
    return plan


def expected_receive(plan, port, tx_reset_datagram):
    """Replies before and after the eth_tx reset, and the receive counters at the end."""
    replies = ([], [])
    good = bad = requests = 0
    for frame, trigger, flags, _ in plan:
        if flags & RX_RESET:
            # the receiver reset clears the counters
            good = bad = requests = 0
            continue
        if flags & (RX_ERROR | RX_PREAMBLE) or not fcs_ok(frame):
            bad += 1
            continue
        good += 1
        ethertype, htype, ptype, hlen, plen, operation = struct.unpack_from(">HHHBBH", frame, 12)
        if (ethertype, htype, ptype, hlen, plen, operation) == (ETHERTYPE_ARP, 1, ETHERTYPE_IPV4,
                                                                 6, 4, 1):
            requests += 1
        reply = arp_reply(frame, PORTS[port])
        if reply is not None:
            replies[trigger != AT_START and trigger >= tx_reset_datagram].append(reply)
    return replies, (good, bad, requests)


# ----------------------------------------------------------------------------
# case
# ----------------------------------------------------------------------------

def build_case(corrupt=False):
    order = channel_datagrams()
    down = {4, 5}
    reset_datagram = 7
    reset_at = 300

    stream = bytearray()
    table = []
    frames = ([], [])
    identification = 0
    sent = [[0, 0], [0, 0]]
    dropped = [[0, 0], [0, 0]]
    for number, (channel, settings, datagram) in enumerate(order):
        record = metadata(channel, settings, datagram) + datagram.rtp
        assert ethernet_frame(settings, PORTS[0], datagram.identification, datagram.rtp,
                              datagram.partial_sum) == datagram.frame
        flags = 0
        if number in down:
            flags |= PORT1_DOWN
        if number == reset_datagram:
            flags |= TX_RESET | reset_at << 16
        pause = 40 if number in (4, 6) else 0
        table.append((len(stream), len(record), flags, pause))
        stream += record

        epoch = 0 if number <= reset_datagram else 1
        if number == reset_datagram:
            # taken by both ports, then cut by the eth_tx reset
            sent[0][epoch] += 1
            sent[1][epoch] += 1
            identification = 0
            continue
        for port in (0, 1):
            if port == 1 and number in down:
                dropped[port][epoch] += 1
                continue
            sent[port][epoch] += 1
            frames[port].append(ethernet_frame(settings, PORTS[port], identification,
                                               datagram.rtp, datagram.partial_sum))
        identification = (identification + 1) & 0xFFFF

    # a copy of the last datagram with one idle cycle inside its payload, sent
    # with TX_ER on its FCS and counted as a stream error by both ports
    hole_at = 100
    table.append((table[-1][0], table[-1][1], HOLE | hole_at << 16, 0))
    for port in (0, 1):
        sent[port][1] += 1
    errors = 1

    plans = [receive_plan(port) for port in (0, 1)]
    expected = [expected_receive(plans[port], port, reset_datagram) for port in (0, 1)]

    if corrupt:
        last = bytearray(frames[1][-1])
        last[60] ^= 0x01
        frames[1][-1] = bytes(last)

    return {"stream": bytes(stream), "table": table, "frames": frames, "plans": plans,
            "expected": expected, "sent": sent, "dropped": dropped, "errors": errors,
            "count": len(table)}


def write_bytes(path, data):
    path.write_text("".join(f"{b:02x}\n" for b in data))


def write_words(path, words):
    path.write_text("".join(f"{w & 0xFFFFFFFF:08x}\n" for w in words))


def write_case(out, corrupt=False):
    case = build_case(corrupt)
    out.mkdir(parents=True, exist_ok=True)

    write_bytes(out / "stream.hex", case["stream"])
    write_words(out / "datagrams.hex", [w for entry in case["table"] for w in entry])

    for port in (0, 1):
        frames = case["frames"][port]
        write_bytes(out / f"expect_p{port}.hex", b"".join(frames))
        index, offset = [], 0
        for frame in frames:
            index += [offset, len(frame)]
            offset += len(frame)
        write_words(out / f"expect_p{port}_index.hex", index or [0])

        replies = case["expected"][port][0][0] + case["expected"][port][0][1]
        write_bytes(out / f"arp_p{port}.hex", b"".join(replies) or b"\x00")
        index, offset = [], 0
        for reply in replies:
            index += [offset, len(reply)]
            offset += len(reply)
        write_words(out / f"arp_p{port}_index.hex", index or [0])

        plan = case["plans"][port]
        write_bytes(out / f"rx_p{port}.hex", b"".join(f for f, _, _, _ in plan))
        index, offset = [], 0
        for frame, trigger, flags, argument in plan:
            index += [offset, len(frame), trigger, flags | argument << 16]
            offset += len(frame)
        write_words(out / f"rx_p{port}_index.hex", index)

    summary = [case["count"], len(case["stream"]),
               len(case["frames"][0]), len(case["frames"][1]),
               sum(map(len, case["expected"][0][0])), sum(map(len, case["expected"][1][0])),
               len(case["plans"][0]), len(case["plans"][1])]
    for port in (0, 1):
        summary += list(case["expected"][port][1])
    for epoch in (0, 1):
        for port in (0, 1):
            replies = len(case["expected"][port][0][epoch])
            faults = case["errors"] if epoch == 1 else 0
            summary += [case["sent"][port][epoch], case["dropped"][port][epoch], replies, faults]
    summary += [2]
    for port in PORTS:
        summary += [port.source_mac >> 32, port.source_mac & 0xFFFFFFFF, port.source_ip]
    write_words(out / "summary.hex", summary)
    return case


def main():
    parser = argparse.ArgumentParser(description="MAC testbench vectors")
    parser.add_argument("--out", default=str(ROOT / "build" / "mac-rtl" / "vectors"))
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one byte of the last expected frame of port 1")
    args = parser.parse_args()
    case = write_case(Path(args.out), args.corrupt)
    print(f"{case['count']} datagrams, {len(case['stream'])} stream bytes, "
          f"frames {len(case['frames'][0])} and {len(case['frames'][1])}, "
          f"ARP replies {sum(map(len, case['expected'][0][0]))} and "
          f"{sum(map(len, case['expected'][1][0]))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
