# Assembler and scheduler, out-of-context timing at 166 MHz

The codestream assembler and datagram scheduler (`stream_top`, one unit for the four
channels, mem and eth_tx clocks) was placed and routed out of context at 166 MHz on
grade 8 and grade 7, a third above its 125 MHz clocks.

```
OUT=build/memclock/ooc-stream/r3s1 SEED=1 bash flow/ooc/stream.sh
NETLIST=build/memclock/ooc-stream/r3s1/stream_top.json OUT=build/memclock/ooc-stream/r3s2 \
    SEED=2 bash flow/ooc/stream.sh
```

Synthesis is `read_slang` and `synth_ecp5 -nowidelut` (Yosys 0.69, `flow/ooc/stream.ys`,
which reads `rtl/top/ecp5_blackboxes.sv`, `rtl/hull/compare_unit.sv` and
`rtl/mem/ram_registered.sv` first).
Place and route is `nextpnr-ecp5 --85k --package CABGA554 --speed {8,7} --out-of-context
--placer static --seed N --freq 166 --threads 1 --report --detailed-timing-report`
(nextpnr 0.11.1), both grades side by side. `stream.sh` synthesizes into `OUT`
(default `build/stream-rtl/ooc`) unless `NETLIST` names a netlist to place again, and
ends with `tools/stream_ooc.py`, which reads the Fmax lines of each log and the
utilisation of each report, and exits with 1 when a clock misses the target or a log
or report is missing or incomplete.

## LUT reduction with LUT RAM and multiplier blocks

The whole design packs too densely for nextpnr to legalise a placement, so the unit
was reduced in LUTs by structure with its function unchanged. In the hierarchical
synthesis of the whole design (`python3 tools/flow.py synth`, then
`tools/unit_resources.py`) it counted 6,610 LUT-eq. Most of the excess sat in
registers that hold one value a channel or a few words of a queue, each read through
a wide multiplexer, and in adders repeated per channel or per case.

- The pacing divider forms size x span in two MULT18X18D blocks (the span split at
  bit 18) with their input and output registers, during the six cycles of its
  multiply step, instead of a radix-4 shift-and-add. Its cycle count is unchanged.
  `flow/ooc/stream.ys` now reads `rtl/hull/compare_unit.sv`, where the MULT18X18D
  blackbox is declared. A first version without the block registers fell to 109 MHz
  on grade 7 eth_tx.
- The body buffer and the run queue keep their fetched words in a ring of eight LUT
  RAM words, of which five are used, read into one head register, instead of four
  shifting registers. The head address and load come from registers only, and a pop
  only enables the load, because a first version that read the ring at the popped
  address put the pop on the RAM's read path (122.7 MHz, grade 7 mem). The slot
  packet writer keeps the shifting head (`HEAD_RING` 0).
- Arrays of one value a channel that are read at one index went to LUT RAM: the
  frame queue and the next sequence numbers in the walker, the pacing ends in the
  scheduler and the datagram starts in the packer (with one valid flag a channel for
  the flush). The forward-step compare of the sequence number is made for the
  current channel only.
- Repeated arithmetic was shared: one adder for the pacing end of a popped origin,
  one head word choice for the start and the stream of a datagram, and one
  difference for the span, the lateness and the deadline margin. The start of a
  datagram loads its length with no adder, the codestream length goes straight into
  the bytes left, and Psot is formed as the length table word is loaded.
- Widths were cut to what the values need: the body request queue stores 7 length
  bits (30 bits a request), the payload sum 26 bits, and the divider's clamp compares
  22 bits. Registers that repeat another one were removed (the walker's bytes left,
  the fresh sequence number, the codestream length and the done slot).

Some of the changes lengthened mem paths, and further steps brought the worst grade
7 mem figure back to about where it was. The run entry and the packer's metadata
word are loaded by the step alone, so room and valid flags reach only the push and
write enables. The walker registers datagram_left == 0, the compares with four in
the header planning are OR trees, and the fixed header bytes are registered with
their place from an index kept one ahead. One subtraction for the bytes of every
walk step, with the step in a register, saved about 100 LUT-eq more, but it put a
multiplexer or a wider register load into the header planning, and grade 7 mem
stayed between 121.8 and 127.7 MHz over the netlists tried with it, so the walker
keeps its three subtractions.

Two things can be seen at the ports. done_slot shows the slot of the frame in hand
from the cycle it is taken, and is read with frame_done as before. A word that
reaches an empty ring head waits one mem cycle more, so some datagrams are committed
a cycle later (in the misses case of `tests/test_rtl_stream.py` the commit times of
the first datagrams move by one cycle). Section 9.9 of the specification has both.

The Yosys counts of the unit in the whole-design synthesis are given below (LUT-eq is
LUT4 + 2 x CCU2C + 2 x TRELLIS_DPR16X4).

| Netlist | LUT4  | CCU2C | DPR16X4 | LUT-eq | FF    | EBR | MULT18 |
|---------|------:|------:|--------:|-------:|------:|----:|-------:|
| before  | 4,722 |   810 |     134 |  6,610 | 3,278 |   6 |      0 |
| after   | 4,006 |   672 |     169 |  5,688 | 2,652 |   6 |      2 |

The out-of-context runs of the netlist before and after, with the same tools and
seeds, are given below.

```
OUT=build/ooc/base_s1 SEED=1 bash flow/ooc/stream.sh
NETLIST=build/ooc/base_s1/stream_top.json OUT=build/ooc/base_s2 SEED=2 bash flow/ooc/stream.sh
OUT=build/ooc/c15_s1 SEED=1 bash flow/ooc/stream.sh
OUT=build/ooc/c15_s2 SEED=2 bash flow/ooc/stream.sh
```

| Netlist | Seed | Grade 8 mem | Grade 8 eth_tx | Grade 7 mem | Grade 7 eth_tx | COMB  | FF    | RAMW |
|---------|-----:|------------:|---------------:|------------:|---------------:|------:|------:|-----:|
| before  |    1 |       155.1 |          173.4 |       128.1 |          143.0 | 7,590 | 3,290 |  134 |
| before  |    2 |       149.5 |          157.6 |       133.6 |          141.2 | 7,590 | 3,290 |  134 |
| after   |    1 |       149.3 |          177.5 |       126.4 |          154.6 | 6,712 | 2,664 |  169 |
| after   |    2 |       147.3 |          183.0 |       135.4 |          158.5 | 6,712 | 2,664 |  169 |

Lines from `tools/stream_ooc.py` on the seed 1 run after the change:

```
grade clock         Fmax MHz  at 166   COMB     FF  RAMW  EBR
    8 mem_clock        149.3    FAIL   6712   2664   169    6
    8 tx_clock         177.5    PASS   6712   2664   169    6
    7 mem_clock        126.4    FAIL   6712   2664   169    6
    7 tx_clock         154.6    FAIL   6712   2664   169    6
```

Both clocks keep their running 125 MHz on both grades and seeds, and 166 MHz is still
missed (grade 8 eth_tx passes it). Grade 7 eth_tx gained 12 to 17 MHz. Grade 7 mem
moved by -1.7 and +1.8 MHz on seeds 1 and 2, and grade 8 mem lost 2 to 6 MHz. The
worst mem paths on seed 1 run from the run queue head through the packer's datagram
start (the LUT RAM read and the add of six) into its payload address, 7.9 ns on grade
7 with 69 % of it in routing, and on seed 2 through the walker's request and push
logic. The worst eth_tx paths run from the pop of a frame origin through the LUT RAM
read and the pacing-end adder. Intermediate netlists of this work gave 108.8 to
135.4 MHz on grade 7 mem, so the margin over 125 MHz is within the seed and netlist
spread.

On the final RTL `make test` passed (556 tests, including the top-level Verilator
and Icarus cases, the synthesis and the pack of the whole design), and `python3
tools/flow.py lint` is clean. The pack of the whole design (`python3 tools/flow.py
pack`) gives the figures below.

| Netlist | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | DP16KD | MULT18X18D |
|---------|-------------:|-----------:|-------------:|-------:|-----------:|
| before  |       78,941 |     65,707 |          882 |    204 |         96 |
| after   |       78,162 |     65,081 |          917 |    204 |         98 |

The unit still exceeds the plan of 2,500 LUTs about twice, and an area of 5,300
LUT-eq, aimed at here, is missed by about 390. No full-size case (`-m full`) and
no seed other than 1 and 2 was run, and the whole design was not placed.

## Run queue in one block RAM, grade 7 mem paths

A run entry took 40 bits, {kind 3, skip 2, count 3, data 32}, so the run queue of
512 entries used two EBR. A literal entry never reaches past its word (skip plus
count is at most four), so {skip, count - 1} in four bits names every literal with
six codes to spare. The spare codes name the metadata, start, body and end
entries, and bits 31:29 of the data word, which those entries do not read, carry
the metadata index 4 flag, the end flag and the body skip. The walker writes the
36-bit form, and `stream_buffer` unpacks it into the 40-bit form as the word enters
its registered head, so the packer and its paths are unchanged. The unit uses six
EBR instead of seven.

The mem clock of the netlist of git HEAD missed its running 125 MHz on grade 7
with both seeds (120.2 and 121.4 MHz), where run 21 reached 123.5 MHz. The RTP
sequence number kept through a mem reset had added a 16-bit add and subtract per
channel ahead of the enable of the kept number. Four steps were taken against the worst paths of the
runs that followed.

- The forward-step compare of the kept sequence number is registered. The
  sequence number is set in the preamble, eight or more clocks before the datagram
  closes, and the kept number moves only at a close, so the flag is current when
  it is used.
- `running` is a register kept equal to the active end state instead of a decode
  of it, so the walker's enables start one LUT later.
- A body word pop leaves the walker's body reserve one clock late. The reserve is
  then larger for a clock, which only holds back credit and delays the in-flight
  flag of the end state by a clock.
- The three pointers of `stream_buffer` count under an enable instead of adding
  the push, fetch or pop into the carry input.

The table below gives the netlist of git HEAD and the final netlist, with the same
tools, seeds 1 and 2. Intermediate runs of seed 1 gave 117.7 MHz (packing alone),
120.7 MHz (with the first step) and 132.4 MHz (with the first, second and fourth
steps, 123.6 MHz on seed 2) on grade 7 mem.

| Netlist | Seed | Grade 8 mem | Grade 8 eth_tx | Grade 7 mem | Grade 7 eth_tx | COMB  | FF    | EBR |
|---------|-----:|------------:|---------------:|------------:|---------------:|------:|------:|----:|
| HEAD    |    1 |       134.0 |          151.1 |       120.2 |          151.1 | 7,582 | 3,288 |   7 |
| HEAD    |    2 |       137.2 |          164.3 |       121.4 |          149.8 | 7,582 | 3,288 |   7 |
| final   |    1 |       155.1 |          173.4 |       128.1 |          143.0 | 7,590 | 3,290 |   6 |
| final   |    2 |       149.5 |          157.6 |       133.6 |          141.2 | 7,590 | 3,290 |   6 |

Both clocks keep their running 125 MHz on both grades and seeds, and neither
reaches the 166 MHz target. The worst grade 7 mem path of seed 1 now runs from the
packet request state through five LUTs into the enable of the walker's context
register, with most of the delay in routing.

The Yosys counts of the two netlists are given below (LUT-eq is LUT4 + 2 x CCU2C +
2 x TRELLIS_DPR16X4). HEAD counts 804 CCU2C against 772 in run 21 because of the
kept sequence numbers.

| Netlist | LUT4  | CCU2C | DPR16X4 | FF    | EBR | LUT-eq |
|---------|------:|------:|--------:|------:|----:|-------:|
| HEAD    | 4,720 |   804 |     134 | 3,288 |   7 |  6,596 |
| final   | 4,728 |   804 |     134 | 3,290 |   6 |  6,612 |

No reduction of the LUT count was reached in this round, and the goal of 4,500
LUT-eq is missed by about 2,100. The packet-stream buffer of the walker (64 words)
still takes bursts of at most 32 words, short of the 128-word bursts of the SDRAM
plan, and a deeper buffer in distributed RAM or a further EBR would be needed.

```
OUT=build/memclock2/ooc-stream/s1d SEED=1 bash flow/ooc/stream.sh
NETLIST=build/memclock2/ooc-stream/s1d/stream_top.json OUT=build/memclock2/ooc-stream/s2d \
    SEED=2 bash flow/ooc/stream.sh
python3 -m pytest -q tests/test_rtl_stream.py -m "not full"      # 9 passed
python3 -m pytest -q tests/test_rtl_stream.py -m full            # 1 passed, 508 s
```

## Result of run 21

The target is missed on both clocks and both grades. On grade 7 seed 1 the mem
clock also misses its running 125 MHz (123.5 MHz). No block RAM output is on a
failing path any more: every worst path now runs through fabric logic only.

| Clock  | Grade 8 seed 1 | Grade 8 seed 2 | Grade 7 seed 1 | Grade 7 seed 2 |
|--------|---------------:|---------------:|---------------:|---------------:|
| mem    |          145.2 |          145.3 |          123.5 |          130.2 |
| eth_tx |          160.2 |          155.7 |          140.7 |          139.4 |

Lines from `tools/stream_ooc.py` on the seed 1 run:

```
grade clock         Fmax MHz  at 166   COMB     FF  RAMW  EBR
    8 mem_clock        145.2    FAIL   7489   3288   134    7
    8 tx_clock         160.2    FAIL   7489   3288   134    7
    7 mem_clock        123.5    FAIL   7489   3288   134    7
    7 tx_clock         140.7    FAIL   7489   3288   134    7
```

The worst mem path of grade 7 seed 1 runs from a field of the walker's context
register through six LUTs into its run entry (`walker.run_entry`), with 7.0 ns of its
8.1 ns in routing. On grade 8 the worst mem path runs through four LUTs inside the
walker. The worst eth_tx path of both grades starts at a datagram FIFO output
register, passes the four-way choice of the head word by the picked channel, and
ends in the datagram length registers loaded at a start (`size`, `bytes_left`):

```
Info:   clk-to-q  0.72  channels[1].fifo.storage.blocks[0].ram   (grade 8, DP16KD with OUTREG)
```

## Block RAM output register

In the previous build the worst mem path of grade 7 started at the block RAM of the
packer's body buffer, used without its output register (5.05 ns of a 7.53 ns path),
and every DP16KD output held grade 7 near 150 MHz. Every block RAM of the unit is now a
`ram_registered` (`rtl/mem/ram_registered.sv`): an explicit DP16KD with REGMODE OUTREG
under `SYNTHESIS`, a behavioural model with the same two read clocks otherwise. The
datagram FIFOs already had a fabric register behind the block RAM, which the output
register replaces, so their latency is unchanged. The body buffer and the run queue
fetch ahead into their head words and gain one cycle of read latency, which a fourth
head word absorbs (the fetch is allowed while the head words and the two words in
flight number fewer than four), so both still give a word every cycle.

With the block RAM out of the paths, three fabric paths were shortened:

- Run 20: the scheduler chooses the next output byte from the byte index itself
  instead of the index plus one, and the byte-24 pacing point and the reserved bytes
  are decoded from the index, so the 11-bit increment left the byte path.
- Run 20: the walker sizes a packet-stream burst two cycles ahead, from registered
  copies of the words left and the words to the row end; a burst is asked for only
  once both stages have seen the fetch pointer after the last request.
- Run 21: the walker's flags that no packet-stream or body word is in flight are
  registered. They are read only while the walker is halted or draining, when no
  request can start, so a flag that is a cycle late can only delay the end state.

The frozen and cleared flags of both ends became registers for the crossing check
(see section 9.9 of the specification), in the same runs.

| Run | Grade 8 mem | Grade 8 eth_tx | Grade 7 mem | Grade 7 eth_tx | COMB  | FF    | RAMW | EBR |
|----:|------------:|---------------:|------------:|---------------:|------:|------:|-----:|----:|
|  18 |       149.7 |          166.8 |       132.8 |          150.3 | 7,479 | 3,472 |  134 |   7 |
|  19 |       145.5 |          162.0 |       128.3 |          136.9 | 7,501 | 3,258 |  134 |   7 |
|  20 |       145.1 |          162.9 |       131.6 |          150.8 | 7,458 | 3,286 |  134 |   7 |
|  21 |       145.2 |          160.2 |       123.5 |          140.7 | 7,489 | 3,288 |  134 |   7 |

Run 18 is the previous build, run 19 the output registers alone, runs 20 and 21 add
the steps above. All are seed 1. Run 21 with seed 2 is in the result table. The
spread of runs 19 to 21 (up to 8 MHz on grade 7 mem for changes that do not touch
its worst path) is placement noise, as in the earlier runs below, so none of the
three logic steps is a measured gain on its own.

On the RTL of run 21 with the final mem unit, `python3 -m pytest -q
tests/test_rtl_stream.py -m "not full"` gave 9 passed in 49 s and the full-size
frame (`-m full`, Verilator with the mem unit and Icarus with the slot model) passed
in 491 s.

## Utilisation

Utilisation against the plan (2,500 LUTs, 8 EBR) is given below, from the nextpnr
report of run 21, grade 7 seed 1, which is the same for all four runs. TRELLIS_COMB
counts LUT4 cells, both halves of every carry cell and the LUTs of the LUT RAM.

| Item         | Run 21 | Run 18 | Plan  |
|--------------|-------:|-------:|------:|
| TRELLIS_COMB |  7,489 |  7,479 | 2,500 |
| TRELLIS_FF   |  3,288 |  3,472 |       |
| TRELLIS_RAMW |    134 |    134 |       |
| DP16KD       |      7 |      7 |     8 |

The EBR count meets the plan. The LUT count is three times the plan, and the area
goal of 4,000 LUT-eq (LUT4 + 2 x CCU2C + 2 x TRELLIS_DPR16X4) is missed by 2,510.
Synthesised with the hierarchy kept, the parts of run 21 count as below.

| Part                        | LUT4  | CCU2C | LUT RAM | FF    | EBR | LUT-eq |
|-----------------------------|------:|------:|--------:|------:|----:|-------:|
| Walker                      | 1,878 |   312 |      60 | 1,219 |   0 |  2,622 |
| Scheduler                   |   860 |   234 |       6 |   600 |   0 |  1,340 |
| Pacing divider              |   246 |    60 |       0 |   206 |   0 |    366 |
| Packer                      |   689 |    82 |       0 |   316 |   0 |    853 |
| Body buffer (512 x 32)      |   165 |    20 |       0 |   173 |   1 |    205 |
| Run queue (512 x 40)        |   187 |    20 |       0 |   205 |   2 |    227 |
| Packet stream queue (64)    |   134 |    12 |      32 |    54 |   0 |    222 |
| Body request queue (64)     |   137 |    12 |      36 |    55 |   0 |    233 |
| Datagram FIFO, one of 4     |   100 |     5 |       0 |   113 |   1 |    110 |
| Whole unit                  | 4,698 |   772 |     134 | 3,288 |   7 |  6,510 |

No reduction of the LUT count was reached. The output registers moved 4 x 32 head
registers of the datagram FIFOs into the block RAMs and added a head word to each of
the two fetch-ahead buffers, and the timing steps added a few registers. The walker's
width is spread over many small datapaths (a Yosys coarse count shows 17 adders and
comparators of 10 bits and ten multiplexers of 40 bits, the width of the run entry),
so no single structure holds the excess.

## Earlier changes

The first complete unit (run 1) reached 77.9 MHz (mem) and 106.6 MHz (eth_tx) on
grade 8 and 67.8 MHz and 91.1 MHz on grade 7, with 6,190 LUT cells. Between run 1
and run 16 these changes were made, each against the worst paths of the run
before.

- The datagram FIFO pointers became multiplexers between registered pointer and
  pointer-plus-one, the FIFO head gained a fabric register behind the block RAM,
  and the read side pops from registered flags.
- The scheduler's channel choice became two registered stages (pairs, then the
  pair winners) with the rule unchanged, and eligibility, FIFO room and credit
  became registered flags.
- The pacing divider became a radix-4 divider with a separate clamp cycle.
- The walker plans a packet-header word in one cycle and takes it in the next.
- The frame words that later datagrams of a frame repeat are kept in LUT RAM
  and replayed, so later datagrams do not fetch them again.
- The request, run and stream queues were deepened and moved between LUT RAM
  and block RAM (run 11 used 10 EBR and 34 LUT RAM cells, run 12 7 EBR and 134),
  and the run queue gained a three-word fabric head.

The changes before the last two runs are listed below. The CI tests of
`tests/test_rtl_stream.py` passed after each.

- Run 17: the scheduler's pacing point (byte 24 of a datagram) is flagged a
  cycle ahead, and the walker's place in the main and tile-part header (SPqcd
  byte, tile-part byte, last byte) is registered with the byte index instead of
  compared each cycle.
- Run 18: the walker counts the frame word number in step with its control
  index instead of deriving it from the index, and the datagram FIFO counts the
  pointer two ahead so that the advance selects registers only.

| Run | Grade 8 mem | Grade 8 eth_tx | Grade 7 mem | Grade 7 eth_tx | COMB  | FF    | RAMW | EBR |
|----:|------------:|---------------:|------------:|---------------:|------:|------:|-----:|----:|
|   1 |        77.9 |          106.6 |        67.8 |           91.1 | 6,190 | 2,446 |   85 |   6 |
|   2 |        89.8 |          107.7 |        76.9 |           94.2 | 6,362 | 2,514 |   85 |   6 |
|   3 |        89.5 |          110.7 |        74.1 |           99.7 | 6,415 | 2,668 |   85 |   6 |
|   4 |        90.4 |          121.3 |        77.4 |          105.0 | 6,428 | 2,734 |   85 |   6 |
|   5 |       106.9 |          119.2 |        89.6 |           99.7 | 6,657 | 2,983 |   85 |   6 |
|   6 |       101.8 |          117.0 |        86.7 |          105.4 | 6,752 | 3,009 |   85 |   6 |
|   7 |       106.6 |          125.5 |        90.4 |          106.1 | 6,702 | 3,038 |   85 |   6 |
|   8 |        99.4 |          114.1 |        87.9 |          104.9 | 6,711 | 3,188 |   85 |   6 |
|   9 |       105.8 |          118.8 |        83.9 |          106.0 | 6,684 | 3,188 |   85 |   6 |
|  10 |        99.7 |          135.6 |        94.8 |          117.6 | 6,720 | 3,227 |   85 |   6 |
|  11 |       107.0 |          121.6 |        91.4 |          105.8 | 6,686 | 3,599 |   34 |  10 |
|  12 |       113.0 |          141.0 |        90.6 |          123.8 | 7,418 | 3,405 |  134 |   7 |
|  13 |       122.2 |          146.2 |       106.4 |          122.1 | 7,388 | 3,410 |  134 |   7 |
|  14 |       133.0 |          148.2 |       119.7 |          125.3 | 7,430 | 3,420 |  134 |   7 |
|  16 |       135.1 |          151.5 |       125.6 |          130.9 | 7,429 | 3,420 |  134 |   7 |
|  17 |       146.8 |          166.8 |       128.6 |          139.0 | 7,410 | 3,428 |  134 |   7 |
|  18 |       149.7 |          166.8 |       132.8 |          150.3 | 7,479 | 3,472 |  134 |   7 |

All runs are seed 1. Run 15 is left out because `tools/stream_ooc.py` refused its
grade 8 log as incomplete. The netlist of run 16 placed with seed 2 gave 134.3 MHz
(mem) and 141.2 MHz (eth_tx) on grade 8 and 120.0 MHz and 117.2 MHz on grade 7,
so the eth_tx clock of grade 7 missed even 125 MHz on that seed. Run 18 with seed
2 is in the result table above. The figures of a run vary by up to 10 MHz between
seeds, so a single step of less than that is not a measured gain.

## After the walker's header plan fix

The sources of merge 253273a add the walker's header plan clear at a context
load (section 9.9.5) and were placed again with the commands above into
`build/stream-rtl/r4s1` and `r4s2`. Grade 7 mem now misses the running 125 MHz on
both seeds.

| Grade | Seed | mem | eth_tx | TRELLIS_COMB | FF |
| --- | --- | --- | --- | --- | --- |
| 8 | 1 | 140.8 MHz | 177.3 MHz | 6,701 | 2,664 |
| 8 | 2 | 136.9 MHz | 176.4 MHz | 6,701 | 2,664 |
| 7 | 1 | 122.8 MHz | 152.3 MHz | 6,701 | 2,664 |
| 7 | 2 | 122.1 MHz | 152.6 MHz | 6,701 | 2,664 |

The worst grade-7 mem path of seed 1 takes 8.14 ns through eight LUT levels,
from a walker context enable through the constant-write and rewind logic into a
flip-flop input. Its fix was not made.

## Structural area round and the grade 7 mem clock

The sources of 230af88 counted 5,679 LUT-eq in a hierarchical synthesis of the unit
with the options of the whole-design flow (`read_slang --keep-hierarchy`, `synth_ecp5
-nowidelut -cmp2softlogic -noflatten` with `flow/carry_map.v`, without the soft reset
marking), against 5,686 in the device synthesis of 4eaa6e7. To find where the LUTs go,
single structures were cut from a copy of the sources under `build/` and the unit
synthesized again with the same options, at the step of the round where the
structure was examined. A cut also removes the logic that only that structure reads,
so each figure below is an upper bound of what the structure costs.

| Structure cut                                   | LUT-eq saved |
|-------------------------------------------------|-------------:|
| Walker run entry select, with its sources       |          333 |
| Walker context ring read at a context load      |          242 |
| Walker frame word replay, kept words and select |          211 |
| Walker main and tile-part header bytes          |          155 |
| Packer funnel (align and merge shifts)          |          147 |
| Walker FIFO room check (claim, used, compare)   |          138 |
| Scheduler choice by earliest release            |          114 |
| Walker packet stream burst sizing               |           95 |
| Scheduler release compares with the time        |           92 |
| Walker body piece sizing compares               |           81 |

Every structure in the table carries a function of the specification (the rewind, the
replay that keeps later datagrams off the SDRAM, the FIFO room rule, the pacing
order), and in this fabric an adder bit costs one LUT equivalent while a two-way
select bit costs one LUT4. Sharing an adder or a compare between steps therefore adds
at least as many select bits as it removes, and the cuts that were kept remove
sources of a select or duplicated arithmetic.

The grade 7 mem path of 8.14 ns ran from the walker's phase through the choice
between the replayed word register and the stream head, which fed the constant-write
and control enables, into the walker's state. Later datagrams now push the twelve
kept frame words into the packet stream buffer, one a cycle, taking credit word by
word, and datagram 0 keeps them as they arrive from the SDRAM. The walker reads every
control word from the stream head, so the replay decode left its enables. A later
datagram's first control word reaches the walker three cycles later than before.

The other changes are listed below.

- Walker: the datagram size shares one compare with the last flag, the FIFO word
  count follows the payload register, and the datagram-full flag comes from an
  equality of the bytes left with the step instead of the zero of their difference.
- Walker: a packet stream burst ends at the next multiple of 32 words or at the end
  of the stream. The stream region starts on such a multiple, so no burst crosses an
  SDRAM row and the row-end subtraction and its compares are gone.
- Walker: metadata entry 4 carries descriptor word 59 unchanged and the packer takes
  the IP fields from bits 21:8. The forward step of the kept sequence number comes
  from one difference. The end of a body piece and the last-reference flag are
  registered, and the EOC phase ends on bit 0 of the bytes left (2 or 1).
- Packer: the LUT RAM of datagram starts holds the payload start, so a start entry
  loads the payload address with no adder.
- Scheduler: one release value serves the pacing point and the end of a division,
  the codestream size follows the length a cycle after a start, and the read place of
  a popped origin is registered with the choice.
- Datagram FIFO: only the pointer one ahead is counted, under the advance as an
  enable, and the read address is registered in the fabric before the block RAM, so
  the head follows its pointer three cycles later. The scheduler already moves the
  pointer three cycles before byte 4 takes the next word.
- Walker: the kept sequence number is read into a register before the forward
  compare, which then no longer starts at the LUT RAM read by the channel.

The hierarchical counts before and after are given below (LUT-eq is LUT4 + 2 x CCU2C
+ 2 x TRELLIS_DPR16X4).

| Part                      | 230af88 | 0cf22fb |
|---------------------------|--------:|--------:|
| Walker                    |   2,416 |   2,398 |
| Packet stream queue       |     222 |     222 |
| Scheduler                 |   1,105 |   1,045 |
| Pacing divider            |     182 |     182 |
| Packer                    |     789 |     787 |
| Body buffer               |     143 |     143 |
| Run queue                 |     160 |     160 |
| Body request queue        |     216 |     216 |
| Datagram FIFO (one of 4)  |     111 |     101 |
| Whole unit                |   5,679 |   5,559 |

In the synthesis of the whole design (`python3 tools/flow.py synth` as run by the
test suite, then `python3 tools/unit_resources.py build/flow/synth/units.txt`) the
unit counts 5,572 LUT-eq at 2806368 and 5,585 at 0cf22fb (3,909 LUT4, 669 CCU2C, 169
TRELLIS_DPR16X4, 2,659 flip-flops), against 5,686 at 4eaa6e7.

The out-of-context runs of the netlists of 230af88, 2806368 and 0cf22fb are given
below. The runs of 0cf22fb were made from a copy of its sources in `build/alt`.

```
OUT=build/ooc/base_s1 SEED=1 bash flow/ooc/stream.sh
NETLIST=build/ooc/base_s1/stream_top.json OUT=build/ooc/base_s2 SEED=2 bash flow/ooc/stream.sh
OUT=build/ooc/p4_s1 SEED=1 bash flow/ooc/stream.sh
NETLIST=build/ooc/p4_s1/stream_top.json OUT=build/ooc/p4_s2 SEED=2 bash flow/ooc/stream.sh
OUT=build/ooc/p6_s1 SEED=1 bash flow/ooc/stream.sh
NETLIST=build/ooc/p6_s1/stream_top.json OUT=build/ooc/p6_s2 SEED=2 bash flow/ooc/stream.sh
```

| Netlist | Seed | Grade 8 mem | Grade 8 eth_tx | Grade 7 mem | Grade 7 eth_tx | COMB  | FF    | RAMW |
|---------|-----:|------------:|---------------:|------------:|---------------:|------:|------:|-----:|
| 230af88 |    1 |       140.8 |          177.3 |       122.8 |          152.3 | 6,701 | 2,664 |  169 |
| 230af88 |    2 |       136.9 |          176.4 |       122.1 |          152.6 | 6,701 | 2,664 |  169 |
| 2806368 |    1 |       154.9 |          169.3 |       134.8 |          136.4 | 6,556 | 2,619 |  169 |
| 2806368 |    2 |       151.1 |          193.9 |       135.9 |          163.6 | 6,556 | 2,619 |  169 |
| 0cf22fb |    1 |       145.0 |          176.4 |       132.2 |          160.4 | 6,555 | 2,671 |  169 |
| 0cf22fb |    2 |       151.5 |          171.4 |       127.7 |          160.5 | 6,555 | 2,671 |  169 |

Lines from `tools/stream_ooc.py` on the seed 1 run of 0cf22fb:

```
grade clock         Fmax MHz  at 166   COMB     FF  RAMW  EBR
    8 mem_clock        145.0    FAIL   6555   2671   169    6
    8 tx_clock         176.4    PASS   6555   2671   169    6
    7 mem_clock        132.2    FAIL   6555   2671   169    6
    7 tx_clock         160.4    FAIL   6555   2671   169    6
```

Grade 7 mem is above the running 125 MHz again on both seeds, by 9.4 and 5.6 MHz more
than before the round, and grade 8 mem gained 4 and 15 MHz. The replay step alone
(0c94cec) gave 130.7 MHz on grade 7 mem with seed 1, and the netlist of 916e4da gave
130.9 and 133.4 MHz. The worst grade 7 mem paths run through seven or eight LUTs of
the walker from its phase and bytes left into the enables and phase of its context,
with about three quarters of the delay in routing. At 2806368 the worst grade 7
eth_tx path of seed 1 ran from the scheduler's byte state through the advance into a
datagram FIFO read address, with 5.64 ns of routing to the block RAM (136.4 MHz). With
the registered read address the intermediate netlist of that step gave 156.9 and
173.0 MHz there, and 0cf22fb gives 160.4 and 160.5 MHz, ending at the FIFO's read
address register (seed 1) and at the scheduler's output byte (seed 2). Between netlists that do not touch a path the figures move by up to
10 MHz, as in the earlier runs.

The area goal of -1,500 LUT-eq is missed by about 1,400 (-120 in the hierarchical
synthesis, 2.1 %, and -101 in the whole-design synthesis), and 166 MHz is missed on
grade 7 on both clocks and on grade 8 mem. `tests/test_rtl_stream.py -m "not full"`
passed after each step (10 passed), and the full-size case (`-m full`) passed on the
sources of 0cf22fb in 832 s. Only seeds 1 and 2 were placed.

## Open

- 166 MHz is missed on grade 7 on both clocks (132.2 and 127.7 MHz mem, 160.4 and
  160.5 MHz eth_tx, seeds 1 and 2) and on grade 8 mem (145.0 and 151.5 MHz). The
  limit is fabric logic with long routes in the walker's context enables.
- The unit counts 5,559 LUT-eq in the hierarchical synthesis, more than twice the
  plan of 2,500.
- The walker reads the packet stream in bursts of at most 32 words.
- Only seeds 1 and 2 were run.
- The out-of-context runs put no constraint on the unit's ports, so paths from
  `dg_ready` and the memory client inputs are timed only from their first register.
