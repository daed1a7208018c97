# top-tb: top-level testbench end to end

The CI cases of the top-level testbench failed in Verilator, and the smoke case
failed in Icarus. Each failure was traced to its cause, and the fixes below made
every CI case pass. The cases ran on one shared build a simulator (Verilator
5.046, Icarus 13) with the parameters PACE_WINDOW 20,000, DEADLINE 25,000 and
POOL_CAPACITY 1,024. The commands, from the repository root, were:

    python3 -m pytest -q -p no:cacheprovider -n 2 --dist loadfile -m "not full" tests/test_top.py tests/test_top_resets.py
    python3 -m pytest -q -p no:cacheprovider -m "not full" tests/test_top_icarus.py

Results: 24 passed in 487 s, and 1 passed in 861 s.

## Cases outside CI on the sources of daea75a

`tools/release.py run --skip pnr coverage four-state` on a clean checkout of
daea75a ran `make full`, every test marked full in the tree, including the eleven
top-level cases outside CI (the nine below, rtp_sixteen_disabled and
reset_eth_tx_mem_cut_0_7): 39 passed, 775 deselected, in 3,103 s, run one at a
time.The same run then started the gate-level step
(the smoke case on the netlist synthesized with its parameters): its synthesis
finished, and its Verilator build was still compiling when the session's runs were
stopped, so the gate-level step has not run on daea75a. It last passed on 3fe29eb.

## Cases outside CI on the sources of 3fe29eb

After the RTP restart count, the mem-reset frame count and the reset wait for the
counter sweep, which moves every mem, alloc and eth_tx reset by 8 to 29 us, the
cases outside CI ran again in Verilator on the tree of ecd2e3b (the RTL of
3fe29eb):

    python3 -m pytest tests/test_top.py -q -p no:cacheprovider -n 5 -m full -rA

All nine passed in 1,471 s: murphi_stopped_side, murphi_two_resets,
murphi_late_free, phy_link_down, link_clock_stop, reset_eth, reset_alloc,
pool_overflow_full and worst_case. The release's gate-level step
(`tools/release.py run --skip pnr full coverage four-state`) passed on a clean
checkout of 3fe29eb: the smoke case on the netlist synthesized with its
parameters. The Icarus smoke case with the four-state check is part of the test
command, which passed on a clean checkout of 2e34570 (724 passed).

## Write data not seen in Verilator

The testbench found the device's drive on DQ from the bus value, by comparing it
with z. Verilator resolves the bus in two states, so a 0 driven onto a floating
bus changed nothing, and the SDRAM model reported writes without data:

    sdram_model 352929000 ns: WRITE without write data driven

The same detection also reported a bus driven from both sides where it was not.
The unchanged tree's reset_eth case failed on these messages alone (16 WRITE
without write data, 4 data bus driven from both sides), and no bad FCS or stray
ARP reply was seen in it. The testbench now takes the drive from the output
enable of the DQ pads (`dq_tristate` in `pcrd_io`), in both simulators. With the
enable planted to stay off, the smoke case fails on WRITE without write data
driven.

## Final reads too early

The case files gave every case a fixed drain time and latency limit. A 16-layer
256 x 128 frame left its last datagram 798,812 ns after its last link symbol
against the 600 us limit, the later frames of that channel were still queued
when the run ended, and FRAMES_SENT was read one frame short in smoke,
four_channels, pool_overflow and registers. The Icarus smoke run had only this
fault (FRAMES_SENT 0, expected 1). `tools/top_cases.py` now derives a latency
bound for every frame from its blocks, passes and layer count by the rules of the
worst-case count (section 14.3.3 of the specification). The checker holds each
frame to its bound, and the final reads follow the latest bound by 20 us.

## SDRAM hold time at a mem reset

The chip select register in the I/O cell had an asynchronous preset from the mem
reset, so chip select rose at the moment of the reset, on any phase of the SDRAM
clock:

    sdram_model 743785000 ns: input hold time, cs_n

The DQ output and enable registers had the same asynchronous reset. The preset and
that reset are removed. The controller already drives chip select high and the DQ
enable low in reset, and the pins take them at the next mem edge.

## RTP sequence repeated after a mem reset

After the mem reset of reset_mem, channel 0 sent its next frame with the RTP
numbers 3840 and 3841 again, so two different datagrams carried each number.
Section 9.3 of the specification loads the number only when a commit enables the
channel, and a receiver drops a repeated number as a duplicate, so the RTL was
wrong. The stream walker cleared its next number in the mem reset and the slot
manager cleared the channel's enable record, which marked the next frame as a
restart. Both are now kept through a mem reset, and the next number follows every
datagram built, so the numbers of a frame cut by the reset are skipped. The checker
now also fails a step back after a mem reset:

    channel 0 port 0: sequence 3841 then 3840 at 1493886 ns

## Results

The table below gives each CI case before the fixes (with the drive fix alone for
the Verilator column) and after them, with the simulated time and the wall time of
the final run.

| Case | Before | After | Simulated | Wall |
| --- | --- | --- | --- | --- |
| smoke, Verilator | FRAMES_SENT 0 | pass | 732 us | 11 s |
| four_channels | late frame, 2 frames not sent, FRAMES_SENT short | pass | 6.6 ms | 138 s |
| link_errors | pass | pass | 3.8 ms | 60 s |
| pool_overflow | frame 1 cut by the run end, LOSSY_RAISES 6 against 3 | pass | 3.4 ms | 62 s |
| registers | FRAMES_SENT 5 against 6 | pass | 3.9 ms | 59 s |
| reset_link | pass | pass | 3.0 ms | 56 s |
| reset_mem | hold time, repeated RTP numbers | pass | 4.0 ms | 87 s |
| smoke, Icarus | FRAMES_SENT 0 | pass | 732 us | 859 s |

The Verilator build took about 100 s and the Icarus build 2 s. The cases outside CI with 256 x 128 frames
(reset_alloc, reset_eth, link_clock_stop, phy_link_down, murphi_late_free,
murphi_stopped_side and murphi_two_resets) also passed in Verilator, each in 37
to 62 s of wall time. worst_case, pool_overflow_full and the smoke case on the
synthesized netlist were not run.

## Frame cut by an eth_tx reset

Later, murphi_late_free failed in Verilator with a bad FCS on both ports:

    TB_TOP ERROR port 0 frame 4 at 710086.0 ns: flags 4 length 1468

The frame was 6 bytes short of its 1,474. The eth_tx end of the datagram crossing
reported FROZEN in the cycle after the scheduler handed over the last byte, while
both MACs still had the 27 bytes of their payload delay line and the FCS to send.
The host asserted the eth_tx reset 228 ns later, inside the FCS. A probe of the
scheduler and of port 0 gave:

    721576 ns  dg_last 1, MAC phase PAYLOAD
    721592 ns  frozen 1, dg_ready 00, MAC phase PAYLOAD
    721820 ns  eth_tx reset 1, MAC phase FCS

Section 11.6 of the specification has the MACs finish their datagram before the
end reports FROZEN, so the RTL was at fault and not the checker. The fault dates
from the first scheduler RTL. At 4fe44a7 and 7eb124c the frame ended at
721558 ns, before the reset. At f8c2612, whose packet-stream bursts start the
frame 232 ns later, the reset fell inside it, and so it did at cc577f4 and
a84b613. The scheduler now leaves its drain state only when it is idle, starts
no datagram in that cycle and sees dg_ready high on both ports, which a MAC
raises only after the FCS and the gap. The same frame then ends whole at
721878 ns.

With the frame whole, datagram 7956 of channel 1 left each port twice, with
identification 3 and then 0 after the reset, which section 14.3.3 allows. The
port comparison kept only the last copy of each sequence number and compared it
with the first copy on the other port:

    datagram of channel 1 sequence 7956 differs between the ports in payload or identification

The same two lines fail murphi_late_free at 4fe44a7 with Verilator 5.046, so the
pass recorded above was not reproduced. The checker now matches each copy against
every copy on the other port.

The table below gives the runs of the affected case.

| Tree | murphi_late_free |
| --- | --- |
| 4fe44a7, 7eb124c | repeated datagram reported as differing between the ports |
| f8c2612, cc577f4, a84b613 | frame cut by the eth_tx reset, bad FCS on both ports |
| scheduler fix alone | repeated datagram reported as differing between the ports |
| scheduler and checker fixed | pass, 34 s with the build cached |

With both fixes, the three files of top-level tests ran with two workers, full
cases included, and every case passed except reset_eth and worst_case. worst_case
was stopped by hand. reset_eth fails in the same way on the unchanged tree: port 1
does not send datagram 12070 of channel 2 while eth_rx1 is in reset, and the
checker reports it missing on that port. That failure is traced below.

## Port 1 silent during its receiver reset

reset_eth failed at 0f37120 (Verilator 5.046) with the command below, in 166 s
including the build:

    python3 -m pytest "tests/test_top.py::test_full_case_verilator[reset_eth]" -m full -q -p no:cacheprovider

    channel 2 port 1: sequence 12069 then 12071 at 1306814 ns
    datagram of channel 2 sequence 12070 on port 0 at 1248854 ns is missing on port 1
    port 1: identification 16 then 18 at 1292798 ns
    port 1: ARP frame at 1261078 ns answers no request

The host held eth_rx1 in reset from 1,246,890 to 1,256,330 ns. The receiver's
reset cleared its link flag, the eth_tx copy followed two cycles later, and port 1
took datagram 12070 at 1,248,854 ns without sending it, as section 9.10.8 then
asked (a port stops sending while its receiver is in reset). Section 11.6 keeps
every frame through an eth_rx reset. The two ports carry identical copies for
protection, and a receiver reset has no reason to cut one of them, so section
11.6 holds and section 9.10.8 was changed. The receiver now also sends a link
known flag, cleared by its reset and raised three eth_rx cycles after the first
status nibble that follows it, and the eth_tx copy of the link flag loads only
while link known is set. The STATUS bit still falls during the reset.

The stray ARP frame was a second reply to request 18 of the case (sender MAC
02:aa:bb:cc:00:22), 672 ns after the first. Request 17 was captured while a
datagram was on the wire, so its reply waited. Request 18 then waited in the
handshake, and the transmitter captured it in the cycle after the reply to 17
started, overwriting the reply fields while that reply's header was still being
read. The reply to 17 left with the fields of 18. The transmitter now takes a
waiting request only after the last header byte of the reply in progress. This
fault does not depend on the reset and can occur whenever two requests arrive
while a datagram is sent.

The MAC testbench gained both sequences: an eth_rx reset of port 1 held from
inside datagram 8 until datagram 9 is taken, and two requests to port 0 while
datagram 8 is sent, with one other frame between them. Before the RTL change
both simulators failed it:

    mac tb: port 0: ARP reply 2 byte 5 is 50, expected 40
    mac tb: port 1 at the end: sent 2 dropped 1 replies 1 errors 1, expected 3 0 1 1
    mac tb: port 1 sent 6 datagram frames, expected 7

Its expected reply counts now follow the eth_tx reset of datagram 7, and the
receive counters restart at an eth_rx reset. The testbench's counter messages
used concatenated format strings, which Verilator 5.046 printed as numbers, and
now use plain ones. After the change, reset_eth sends datagram 12070 on both
ports, answers requests 17 and 18 at 1,260,742 and 1,261,414 ns, and passes.

## Stale header plan after an eth_tx rewind

murphi_late_free failed at 0f37120 and with the MAC change alike. With
rtl/link and rtl/top/pcrd_top.sv taken from afa5d4f it passed (167 s including
the build), so the link receiver change of 1745e77 only moved the timing. Every
datagram of frame 0x101 of channel 1 that was built again after one of the three
eth_tx resets lost its first three codestream bytes and carried three bytes of
the next datagram at its end:

    channel 1 port 0 frame 0x101: no register set gives these datagrams (datagram 0 differs from byte 40 (length 1466, model 1466); ...)

A probe of the walker's context loads on a copy of the tree showed the plan flag
of the packet header step still set from before the halt:

    PROBE 729880000 load ch 1 fresh 0 walked 0 planned 1 take 1 pop 1 end 1

The walker plans a header word in one cycle and takes it in the next. The freeze
halted it between the two while it waited for run queue room, and the rebuild of
datagram 0 took the stale plan at its first header word (one byte and a pop
instead of four bytes). The context saved at the end of that datagram then
carried the shift into datagrams 1 and 2. The walker now drops the plan when it
loads a context. The stream testbench gained an eth_tx reset timed on a waiting
header plan, which fails when the halt finds no plan. Before the change it failed
with the mixed CI vectors:

    FAIL frame 4 datagram 1 has 1448 bytes, expected 1444
    FAIL frame 4 (channel 0 number 1) has 2 of 3 datagrams

and after it passes. With the trigger inverted, it fails on the missing plan.

## Results of both changes

The table below gives the runs at 0f37120 and with both changes (15fa199 and its
records), each full case three to a run with `-n 3`. Simulated time is the run
length of the case, and wall time the Verilator run without the build.

| Run | 0f37120 | With both changes | Simulated | Wall |
| --- | --- | --- | --- | --- |
| tests/test_rtl_mac.py, new vectors | 4 failed | 4 passed | | |
| tests/test_rtl_stream.py, new case | failed | 11 passed | | |
| reset_eth | datagram 12070 missing on port 1, stray ARP reply | pass | 3.63 ms | 68 s |
| reset_alloc | not run | pass | 3.97 ms | 79 s |
| link_clock_stop | not run | pass | 3.40 ms | 67 s |
| phy_link_down | not run | pass | 2.88 ms | 49 s |
| murphi_stopped_side | not run | pass | 2.56 ms | 46 s |
| murphi_two_resets | not run | pass | 2.77 ms | 52 s |
| murphi_late_free | frame 0x101 of channel 1 shifted by three bytes | pass | 3.55 ms | 62 s |

The MAC change alone passed the first six full cases as well. The out-of-context
timing of the MAC (runs/ooc-mac.md) and of the stream unit (runs/ooc-stream.md)
and the structural crossing check of the whole netlist were not run again after
the changes, and worst_case and pool_overflow_full were not run.
