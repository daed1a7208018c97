# Slot glue: area and out-of-context timing

The slot glue moves words between the links, the SDRAM ports and the
allocation channels: the slot writer of each link (`slot_writer`, link clock),
the slot manager, pass-entry reader and packet-stream writer (`slot_manager`,
`slot_reader`, `slot_packet_writer`, mem clock), the two Gray FIFOs of each
channel (`slot_fifo`, mem and alloc) and the allocation feeder (`alloc_feeder`,
alloc clock). In the whole design (commit f94887a) they took about 12,700 LUT-eq
and 16 EBR. This round shrank each unit by structure. The words written to and
read from every slot, the markers and the words given to the allocation channel
are unchanged. Four things seen at the ports did change: the reader reads
descriptors in batches of 32 blocks instead of 64, the packet writer's bursts
end at multiples of 32 words instead of holding up to 64, the manager's
`grant_blocks` reads zero, and the feeder drops a setting word that comes after
the settings phase instead of storing it. The specification section is 5.12
(slot writers, slot manager and allocation feed).

## Cause and fix

The slot writer spent most of its LUTs on six 19-bit region counters with their
adders, a two-entry output skid of 56 bits and the collision logic that Yosys
adds when a block RAM is written and read in one process (75 flip-flops and a
32-bit multiplexer). The region pointer is now the address of the run's words,
one incrementer serves the three regions, the coded queue is a pair of 64-word
halves like the metadata, overflow is found when a run would start at a region
end, the totals and both markers are written into the buffer so the block RAM
output register is the write data register, and the RAM carries `no_rw_check`.

The slot manager compared 8-bit order numbers and multiplexed a block count of
11 bits out of 12 registers. The states are now one-hot, the claim order of a
channel is three bits, and the block count is read by the reader from word 2 of
the slot descriptor, so `grant_blocks` reads zero. The reader keeps one balance
register (3E + 1 - 2R) instead of an entry count, a word count and two
subtracters, and registers the next burst length. The packet writer keeps one
address register for both regions and 32 words of staging instead of 64. The
feeder's block queue moved from a block RAM to 32 entries of distributed RAM
with 12 bits an entry (pass count and subband position), the head's block index
is counted, and the subband geometry became two shift registers, two small adders
and a registered product instead of a division by three and two barrel shifts.
`slot_fifo` takes its binary pointers' reset and clear synchronously and
converts Gray to binary bit by bit.

## Commands

Every unit was synthesised alone and placed and routed out of context, two runs
at a time, on the LFE5U-85F CABGA554 with the static placer. The targets are a
third above the running clocks of `rtl/top/pcrd_top.sv`: 166.7 MHz for the mem
units, 133.3 MHz for the link and alloc units, both for `slot_fifo`.

```
yosys -q -p "read_slang -D SYNTHESIS <file> --top <unit>; synth_ecp5 -nowidelut -top <unit> -json <unit>.json"
nextpnr-ecp5 --85k --package CABGA554 --speed <8|7> --out-of-context --placer static \
  --seed <1|2> --threads 1 --json <unit>.json --pre-pack <unit>.clocks.py \
  --report <unit>.g<grade>.s<seed>.report.json --detailed-timing-report \
  --log <unit>.g<grade>.s<seed>.log --quiet
```

The clock file holds `ctx.addClock("clock", 166.7)` for the mem units,
`ctx.addClock("clock", 133.3)` for the slot writer, `ctx.addClock("clk", 133.3)`
for the feeder and both clocks for the FIFO. Yosys 0.69+post and nextpnr-0.11.1
were used. The LUT-eq figures below are LUT4 + 2 x CCU2C + 2 x TRELLIS_DPR16X4 of
the same synthesis, for one instance.

## Resources

The resources of one instance before and after are given in the table below.

| Unit | LUT-eq before | LUT-eq after | TRELLIS_COMB after | FF before | FF after | EBR before | EBR after | MULT18 |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| slot_writer | 1,135 | 613 | 647 | 471 | 217 | 1 | 1 | 0 |
| slot_reader | 440 | 265 | 303 | 158 | 158 | 0 | 0 | 0 |
| slot_packet_writer | 394 | 190 | 272 | 96 | 70 | 0 | 0 | 0 |
| slot_manager | 995 | 358 | 360 | 361 | 109 | 0 | 0 | 0 |
| slot_fifo | 111 | 90 | 104 | 91 | 93 | 1 | 1 | 0 |
| alloc_feeder | 644 | 495 | 675 | 266 | 271 | 1 | 0 | 1 |

TRELLIS_COMB is nextpnr's count after packing (grade 8, seed 1), which includes
the LUTs of distributed RAM. A synthesis of the whole design with `flow/synth.ys`
on the working tree (with other units' changes of the same round) gives the
figures below from `tools/unit_resources.py`, summed over the instances, next to
those of f94887a.

| Instances | LUT-eq before | LUT-eq after | FF after | EBR before | EBR after |
| --- | --- | --- | --- | --- | --- |
| links[*].writer (4) | 4,464 | 2,362 | 868 | 4 | 4 |
| channels[*].allocation.feeder (4) | 2,584 | 2,020 | 1,084 | 4 | 0 |
| channels[*].reader (4) | 1,760 | 1,048 | 632 | 0 | 0 |
| channels[*].writer (4) | 1,596 | 760 | 280 | 0 | 0 |
| slots (1) | 990 | 362 | 109 | 0 | 0 |
| channels[*].entries and stream (8) | 872 | 736 | 744 | 8 | 8 |
| channels[*].allocation glue (4) | 424 | 424 | 284 | 0 | 0 |
| Total | 12,690 | 7,712 | 4,001 | 16 | 12 |

The goal of 6,000 LUT-eq is not reached, and this unit alone does not bring the
device to 200 EBR (the same synthesis counts 209). The glue of `alloc_channel` was
not changed.

## Timing

The last Fmax line of each log is given in the table below.

| Unit | Target (MHz) | g8 s1 | g8 s2 | g7 s1 | g7 s2 |
| --- | --- | --- | --- | --- | --- |
| slot_writer (link) | 133.3 | 165.67 | 157.41 | 136.71 | 134.52 |
| slot_reader (mem) | 166.7 | 212.45 | 218.87 | 198.29 | 186.50 |
| slot_packet_writer (mem) | 166.7 | 185.98 | 221.98 | 192.16 | 175.59 |
| slot_manager (mem) | 166.7 | 286.37 | 301.20 | 246.49 | 244.74 |
| slot_fifo, write side (mem) | 166.7 | 246.67 | 233.54 | 202.47 | 194.78 |
| slot_fifo, read side (alloc) | 133.3 | 255.56 | 257.14 | 209.34 | 213.17 |
| alloc_feeder (alloc) | 133.3 | 153.33 | 157.48 | 136.50 | 135.54 |

Every run passes. The first versions failed, and three fixes followed. The slot
writer reached 120 to 126 MHz on grade 7, with seven LUT levels from the phase
register through the write-port steering and the totals word into the block RAM
inputs. Its takes are now decoded kind by kind instead of through the multiplexed
ready, the region end flags are registered, and the buffer write passes one
register. The reader reached 86 to 113 MHz, because the next burst length went
through a compare, a negation and the balance adder in one clock. The length and
its negation are now registered in the clocks before the request. The feeder
reached 80 to 93 MHz, from the subband position through the band adders and the
multiplier into the block counter. The product now passes two registers, and a
move waits three clocks. The grade-7 margins of the writer (134.52 MHz) and the
feeder (135.54 MHz) are thin.

The same flow on the units of f94887a (copies kept in the build folder) gives
the figures below. None of those units met its target on both grades, and the
reader, the packet writer and the feeder were below their running clocks.

| Unit before | Target (MHz) | g8 s1 | g8 s2 | g7 s1 | g7 s2 |
| --- | --- | --- | --- | --- | --- |
| slot_writer | 133.3 | 129.92 | 129.85 | 114.60 | 113.87 |
| slot_reader | 166.7 | 72.81 | 73.33 | 64.37 | 63.34 |
| slot_packet_writer | 166.7 | 96.50 | 101.47 | 86.16 | 85.72 |
| slot_manager | 166.7 | 133.46 | 133.80 | 112.37 | 112.04 |
| slot_fifo, write side | 166.7 | 177.56 | 198.02 | 157.36 | 169.78 |
| slot_fifo, read side | 133.3 | 229.78 | 245.88 | 213.08 | 179.08 |
| alloc_feeder | 133.3 | 55.46 | 55.20 | 47.79 | 49.07 |

## Checks

The commands below were run after the last change, and all passed.

```
python3 -m pytest -q tests/test_rtl_slot.py tests/test_rtl_alloc_channel.py    # 15 passed
python3 -m pytest -q -m full tests/test_rtl_alloc_channel.py -k icarus          # 1 passed
```

`tests/test_rtl_slot.py` gained an aborted frame between two complete ones and
`slot_stream_tb` (packet stream through `slot_fifo` into the packet writer). Each
new check was seen to fail once on a planted bad input: a changed expected word
of the stream (three mismatches, FAIL) and a changed block count in the expected
abort marker (FAIL). `slot_tb` also passed in Icarus on the abort case, and
`slot_stream_tb` in Icarus with stalls.

The new slot manager was compared with the previous one cycle by cycle in a
testbench that is not kept in the repository, on 200,000 cycles of random
markers, grants, completions, takes, frame ends and crossing stops, for five
seeds, with no difference on any output except `grant_blocks`. A copy of the new
manager that grants the lowest full slot instead of the oldest gave 4,089
differences. The manager still has no unit test of its own.

The allocation cycles of the last frame of the `small` case rose from 21,953 to
22,494 (2.5 %), from the three-clock wait of a subband move and the batches of 32
blocks. Pass-entry reading is not slowed beyond the SDRAM's delivery. Batches of
32 blocks add about 38 bursts a channel and frame, and packet-stream bursts of at
most 32 words about 970, roughly 3,100 mem cycles a channel and frame.

Not checked: the whole-design testbench, the crossing check on a new netlist,
and a place and route of the whole design. The whole-design lint stops on two
width warnings at the `mem_top` occupancy ports in `pcrd_top`, outside this
unit, and reports nothing in the slot glue.

## Packet-stream bursts of 128 words

The SDRAM plan moves packet streams in bursts of 128 words within a row, but the
packet writer ended its bursts at multiples of 32 words and after 64 idle clocks,
because its staging held 32 words of distributed RAM. A staging of 128 words in
distributed RAM would cost about 384 TRELLIS_COMB a channel. The writer cannot see
how many words wait in the packet-stream `slot_fifo` nor their kinds, so that FIFO
cannot serve as the staging without new ports in `pcrd_top`.

The block RAM moved from the FIFO into the writer instead. The packet-stream
`slot_fifo` of each channel is now 16 words deep (`DEPTH_LOG2` 4 in `pcrd_top`,
distributed RAM), and the writer keeps its words in a `stream_buffer` of 512 words
(one EBR, a four-word registered head). A run ends at the next multiple of 128
words in the slot, at a change of kind or at the frame end, and the idle flush is
gone. A closed run waits in one register while the next run collects, so up to
three runs (384 words) plus the 16 words of the FIFO can wait, against 544 before.
The first version missed 166.7 MHz on grade 7 (152.1 and 163.6 MHz), from the
collect count through the take into the carry input of the buffer's write pointer.
The three pointers of `stream_buffer` now count under an enable, which also serves
the assembler.

The channel's EBR count is unchanged (one in the writer instead of one in the
FIFO), and no EBR is saved in the slot glue. Per channel the writer and its FIFO
take 469 TRELLIS_COMB instead of 376 (grade 8, seed 1), 93 more.

| Instance | LUT-eq before | LUT-eq after | TRELLIS_COMB after | FF before | FF after | EBR before | EBR after |
| --- | --- | --- | --- | --- | --- | --- | --- |
| slot_packet_writer | 190 | 318 | 348 | 70 | 261 | 0 | 1 |
| slot_fifo, packet stream | 90 | 71 | 121 | 93 | 82 | 1 | 0 |

The commands are those above, with `rtl/mem/ram_registered.sv` and
`rtl/stream/stream_buffer.sv` read before the writer, and `-G DEPTH_LOG2=4` for the
FIFO. The last Fmax line of each log is given below.

| Unit | Target (MHz) | g8 s1 | g8 s2 | g7 s1 | g7 s2 |
| --- | --- | --- | --- | --- | --- |
| slot_packet_writer, first version | 166.7 | 177.62 | 186.88 | 152.11 | 163.56 |
| slot_packet_writer | 166.7 | 198.97 | 190.55 | 177.65 | 188.04 |
| slot_fifo 16, write side (alloc) | 133.3 | 253.23 | 235.40 | 206.40 | 212.63 |
| slot_fifo 16, read side (mem) | 166.7 | 262.67 | 257.40 | 250.00 | 241.02 |

`slot_stream_tb` now takes a FIFO of 16 words and fails any burst of fewer than
128 words that does not end its region. The frames of 1,000, 77 and 2 stream words
with 291 table words gave 19 bursts, six of them short (one at the end of each
region), with and without stalls. A copy of the writer with `BURST_LOG2` 5 failed
the new check (`short burst at 1e4c00 of 32 words`).

The bursts a frame follow from the packet-stream words of section 5.4 (63,072
nominal and 248,796 worst for four channels). At 32 words they took about 1,971 and
7,775 bursts, at 128 words about 493 and 1,944, plus one short burst for each
region. With 3.25 cycles of bank change a burst and 4 idle cycles for a write after
a read, about 7.25 cycles a burst, that gives back about 10,700 mem cycles a frame
nominal and 42,300 worst (0.26 % and 1.0 % of 4,166,667). The walker of the
assembler still reads the packet stream in bursts of up to 32 words into a buffer of
64 words, which this change does not touch.

```
python3 -m pytest -q tests/test_rtl_slot.py                 # 8 passed
python3 -m pytest -q tests/test_rtl_alloc_channel.py        # 7 passed
python3 -m pytest -q tests/test_top.py -k "test_case_verilator and (smoke or four_channels)"
                                                            # 2 passed
```

`slot_stream_tb` also passed in Icarus with 30 % stalls. The top-level cases ran
on a working tree that holds changes of other units as well. Not checked: the
other top-level cases, a whole-design synthesis and the crossing check with the
16-word FIFO, whose array is now a distributed RAM read across clocks.

## Head ring of the packet writer, write data of the slot writer

A synthesis of the whole design at 497f56f with `tools/flow.py synth` counts 8,647
LUT-eq for the slot glue. Most of the distributed RAM in it holds no more than its
data needs. The feeder keeps 16 budgets (8 TRELLIS_DPR16X4), 24 weight pairs in 32
entries (16) and one batch of 32 queue entries (6), and the packet-stream FIFO is 16
words deep, the smallest depth of the cell (9). The weight pairs would fit in 12 cells
as 48 weights of 16 bits, but the two weights of a setting word would then land in
different banks at different addresses, each bank with its own data multiplexer
(about 48 LUTs). The LUTs were therefore taken from the packet writer's head, the
write data of the slot writer and the reader's descriptor address.

The packet writer's `stream_buffer` held its four fetched words in registers (128
flip-flops) with shift multiplexers in front of them, and counted its words with a
10-bit subtraction. The writer now drives `ram_registered` itself. Fetches are still
decided from registers only and four words still cover the clocks from a send to the
refill of its place, but the fetched words wait in a four-word ring of distributed RAM
(8 TRELLIS_DPR16X4) that the port reads directly, and `busy` comes from pointer
compares. In the slot writer the block RAM write data are an OR of gated sources, one
select for each move of a set word's halves and fields and one for each internal word,
and the set word address is index + 8 without a carry chain. The reader counts its
descriptor address in steps of one batch (6 bits), because only the last batch is short
and no descriptor address follows it, and takes 32 from the upper six bits of the
block count.

Nothing changes at the ports. The slot writer was proven equal to the previous one with
`equiv_make`, `equiv_simple` and `equiv_induct` in Yosys (343 of 343 equivalences, the
block RAM removed from both copies). The packet writer and the reader were compared
with the previous ones cycle by cycle in a testbench that is not kept in the
repository, on 400,000 and 300,000 clocks of random input, stalls and `run` drops for
six and four seeds, with no difference on any output. A ring of three words and a ring
read at the wrong pointer gave 396,274 and 319,505 differences, and a descriptor step of
two batches gave 1,336.

Four other changes were built and dropped. The region pointers of the slot writer in
distributed RAM gave 28 LUT-eq and 46 flip-flops fewer, but its five cells take about
30 TRELLIS_COMB, so nothing is saved after packing. One incrementer for the three fill
counters of the slot writer, the band counts of the feeder from a carry test instead of
a 13-bit sum, and a full flag by compare in the 16-word `slot_fifo` changed nothing or
added LUTs.

The figures of `tools/unit_resources.py` for the slot glue before and after are given
below.

| Slot glue | LUT4 | CCU2C | DPR16X4 | LUT-eq | FF | EBR | MULT18 |
| --- | --- | --- | --- | --- | --- | --- | --- |
| 497f56f | 6,239 | 1,048 | 156 | 8,647 | 5,378 | 12 | 4 |
| This change | 5,767 | 984 | 188 | 8,111 | 4,818 | 12 | 4 |

The instances that changed are listed below, summed over four instances. The feeder
and the manager, which did not change, moved by 4 and 10 LUT4 between the two runs.

| Instances | LUT-eq before | LUT-eq after | FF before | FF after |
| --- | --- | --- | --- | --- |
| links[*].writer | 2,420 | 2,337 | 868 | 868 |
| channels[*].reader | 1,088 | 1,056 | 632 | 612 |
| channels[*].writer with its staging | 1,296 | 889 | 1,044 | 504 |

Counting six TRELLIS_COMB for each TRELLIS_DPR16X4, the slot glue falls from about
9,270 to 8,860 positions (410 fewer). Out of context at grade 8, seed 1, nextpnr packs
the slot writer into 608 TRELLIS_COMB (647 before), the reader into 288 (303) and the
packet writer into 272 (348):

```
Info:         TRELLIS_COMB:     272/  83640     0%
Info:         TRELLIS_RAMW:       8/  10455     0%
Info:           TRELLIS_FF:     126/  83640     0%
```

The target of 1,200 LUT-eq fewer is not reached (536). A larger cut needs a change at
a port, for example the staging block RAM written from the alloc clock in place of the
16-word FIFO (its 71 LUT-eq a channel less a run handshake), or batches of 16 blocks
for a queue of 16 entries (3 TRELLIS_DPR16X4 a channel, more descriptor bursts).

The units were timed with the commands of the first section (the packet writer with
`rtl/top/ecp5_blackboxes.sv` and `rtl/mem/ram_registered.sv` only). The last Fmax line
of each log is given below, and every run passes.

| Unit | Target (MHz) | g8 s1 | g8 s2 | g7 s1 | g7 s2 |
| --- | --- | --- | --- | --- | --- |
| slot_writer (link) | 133.3 | 153.44 | 156.27 | 135.46 | 138.16 |
| slot_reader (mem) | 166.7 | 230.31 | 231.75 | 193.76 | 207.60 |
| slot_packet_writer (mem) | 166.7 | 218.05 | 218.25 | 185.46 | 172.95 |

The grade-7 margin of the slot writer stays thin (135.46 MHz against 133.3).

```
python3 -m pytest tests/test_rtl_slot.py tests/test_rtl_alloc_channel.py tests/test_mem_rtl.py -q -p no:cacheprovider -n 4
                                                            # 31 passed
python3 tools/flow.py lint                                  # clean
make test                                                   # 556 passed
```

The first run of the pytest command above failed five tests, because workers built the
same Verilator image at once (`archive has no index`). It passed unchanged once the
images were built. Not checked: a place and route of the whole design, the crossing
check on the new netlist and the full-length top-level cases.

## Region half counts, staging pipeline, balance step and FIFO clears

A synthesis of the whole design at 230af88 with `tools/flow.py synth` counts 8,107
LUT-eq for the slot glue. Counting the cells of each register's input cone in an
out-of-context synthesis of each unit with the same script showed where they go. In
the slot writer 161 LUT-eq feed the write data register of the buffer (eight sources
for each low bit), about 80 the run choice and 46 the buffer write address. In the
feeder 60 are distributed RAM, 49 the weight select, 48 the budget sum and about 140
the subband counts. The packet writer spent 16 LUT-eq on the four-word head ring and
about 40 on its pointers and fetch control. Most of this selects values that arrive
together at fixed ports, so the cuts below are small.

The slot writer kept three word pointers of 12, 17 and 19 bits. Every run of a region
starts on a multiple of 64 words, so a region now keeps the count of its written
halves (6, 11 and 13 bits) and the run's buffer offset gives the low six address bits.
A count moves with the 64th word of a half, and a partial half, the last run of its
region, leaves it unchanged. The coded fill is no longer cleared when its partial half
closes, so word 3 is the coded half count and fill together. The comparison below
also found a fault of 230af88. The overrun flag lasts until the next frame start, and
the frame start did not reset the halves of a region while it was set, so the frame
after an overrun wrote a region's halves out of order. The frame start now resets
them in either case.

The packet writer counted the words of the collecting run in a register of its own.
Both regions start on a multiple of 128 words and a run ends at the next one, so every
run starts on a boundary, the cursor's low seven bits are the count and a flag marks a
run in progress. The run starts lose their seven zero bits. The block RAM's output
waited in a ring of four words of distributed RAM, because the output register of
`ram_registered` loads on every clock. The writer now instantiates the block RAM
itself with the output register enabled only when the port takes the output word or
it is empty, so the array latch and the output register form a two-stage pipeline that
holds under `write_ready`, and the ring, its pointers and the arrival shift register
are gone. Outside synthesis the same two stages are modelled in the file.

The reader registered the negated length of a pass burst (18 flip-flops and a carry
chain of six cells) for its balance. The balance adder now takes the inverted length
and a carry input of one, which is the same subtraction. Each side of `slot_fifo`
compared its own binary pointer with zero for its cleared flag. A clear held for one
clock has zeroed that pointer, so the clear of the previous clock replaces the compare.
A side whose pointer was already zero when its clear rose now reports cleared one
clock later.

The resources of the slot glue, from `tools/unit_resources.py`, are given below.

| Slot glue | LUT4 | CCU2C | DPR16X4 | LUT-eq | FF | EBR | MULT18 |
| --- | --- | --- | --- | --- | --- | --- | --- |
| 230af88 | 5,763 | 984 | 188 | 8,107 | 4,818 | 12 | 4 |
| This change | 5,560 | 928 | 156 | 7,728 | 4,586 | 12 | 4 |

The instances that changed are listed below, summed over their instances. The
manager and the feeder, which did not change, moved by 7 and 8 LUT-eq between the
two runs.

| Instances | LUT-eq before | LUT-eq after | FF before | FF after |
| --- | --- | --- | --- | --- |
| links[*].writer | 2,337 | 2,256 | 868 | 800 |
| channels[*].writer with its staging | 889 | 704 | 504 | 396 |
| channels[*].reader | 1,048 | 972 | 612 | 540 |
| channels[*].entries (512 words) | 400 | 376 | 372 | 380 |
| channels[*].stream (16 words) | 310 | 298 | 328 | 336 |

Out of context at grade 8, seed 1, nextpnr packs the slot writer into 584
TRELLIS_COMB (608 before), the packet writer into 185 (272) with no TRELLIS_RAMW, the
reader into 264 (288) and the 512-word FIFO into 101. The four packet writers alone
give back about 350 TRELLIS_COMB, more than their LUT-eq shows:

```
Info: 	              DP16KD:       1/    208     0%
Info: 	          TRELLIS_FF:      99/  83640     0%
Info: 	        TRELLIS_COMB:     185/  83640     0%
Info: 	        TRELLIS_RAMW:       0/  10455     0%
```

Seven other changes were built and dropped, with their LUT-eq for one instance: the
slot writer's run length by an end compare in place of a down counter (-1), the
reader's batch count from its descriptor address (-3), reader pass bursts that end at
every 128-word boundary (-8, for more bursts at the port), the reader's three halves
of a pass count added over the two descriptor words (+3), the feeder's layer count
down in place of the index compare (+6), the manager's free state derived from the
others (+12), and a chained Gray conversion in `slot_fifo` (-1). The goal of 2,000
LUT-eq fewer is not reached (379). The largest remaining parts, the writer's buffer
write data, the feeder's weight select and budget sum and the feeder's hull input
selects, are set by the formats of the slot, the hull builder's input and the host
set, which this change keeps.

The units were timed with the commands of the first section, the packet writer with
`rtl/top/ecp5_blackboxes.sv` only and the 16-word FIFO with `-G DEPTH_LOG2=4`. The last
Fmax line of each log is given below, write clock before read clock for the FIFOs,
and every run passes.

| Unit | Target (MHz) | g8 s1 | g8 s2 | g7 s1 | g7 s2 |
| --- | --- | --- | --- | --- | --- |
| slot_writer (link), before | 133.3 | 153.44 | 156.27 | 135.46 | 138.16 |
| slot_writer (link) | 133.3 | 158.63 | 165.78 | 142.86 | 138.14 |
| slot_packet_writer (mem), before | 166.7 | 218.05 | 218.25 | 185.46 | 172.95 |
| slot_packet_writer (mem) | 166.7 | 241.43 | 248.08 | 208.25 | 215.84 |
| slot_reader (mem), before | 166.7 | 230.31 | 231.75 | 193.76 | 207.60 |
| slot_reader (mem) | 166.7 | 241.60 | 228.31 | 205.17 | 199.00 |
| slot_fifo 512, write (mem) | 166.7 | 230.41 | 230.31 | 209.82 | 197.12 |
| slot_fifo 512, read (alloc) | 133.3 | 261.37 | 251.19 | 199.12 | 203.42 |
| slot_fifo 16, write (alloc) | 133.3 | 256.34 | 236.29 | 241.55 | 201.37 |
| slot_fifo 16, read (mem) | 166.7 | 286.94 | 269.03 | 214.00 | 234.14 |

Each unit was compared with its version at 230af88 cycle by cycle in a Verilator
testbench that is not kept in the repository, on random input for 300,000 to 400,000
clocks and several seeds, with no difference on any output (the packet writer's data
only while `write_valid` is set). The slot writer ran at full size and with region
ends moved down to three halves, so that overruns occur, and was then compared with a
copy of 230af88 that carries the frame-start fix (the unfixed copy gave 341,384 and
79,044 differences on two seeds). The packet writer ran on a stream that keeps the
order of the allocation channel (stream words, table words, frame end), both with the
behavioural staging and with `SYNTHESIS` defined on the gate model of DP16KD in
`tb/models/ecp5_gate_models.sv`. The reader ran against a memory that returns every
asked word after random gaps (2,328 pass bursts on one seed). The FIFOs ran on two
clocks of 8 and 10 ns with random clears and resets at 512 and 16 words, and the only
difference was a cleared flag one clock later, once in 400,000 clocks. A writer whose
coded count drops the fill, one whose run length ignores the boundary, one whose output
register loads on every clock and a reader without the carry input each gave
differences.

```
python3 -m pytest -q tests/test_rtl_slot.py -n 2 --dist loadfile      # 8 passed
python3 -m pytest tests/test_top.py tests/test_top_icarus.py tests/test_top_resets.py -m "not full" -n 4 --dist loadfile
                                                                      # 25 passed
python3 tools/flow.py lint                                            # clean
python3 -m pytest tests -m "not full" -q -p no:cacheprovider -n 4 --dist loadfile
                                                                      # 572 passed
```

The three top-level files alone ran before the reader and FIFO changes, and the whole
short suite, which holds them, ran on the last RTL of this change. Not checked: a
place and route of the whole design, the crossing check on the new netlist and the
full-length top-level cases. No test drives a region to overrun, so the frame-start
fix is covered only by the comparison above.
