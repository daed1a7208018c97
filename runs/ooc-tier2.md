# Out-of-context runs of the Tier-2 builder

The Tier-2 builder of one channel (`rtl/tier2`, top `tier2_builder`) is
synthesized with `yosys synth_ecp5 -nowidelut` and placed and routed out of
context on the LFE5U-85F CABGA554 at speed grades 8 and 7, against 133 MHz (a
third above the 100 MHz alloc clock), with the static placer and two seeds. The
present version (commit 2d87f6c) takes 3,187 TRELLIS_COMB, 2,071 FF, 6 EBR and one
MULT18X18D, and all four runs meet 133 MHz. It meets the area target of 3,300
TRELLIS_COMB.

## Commands

`flow/ooc/tier2.sh` runs synthesis (`flow/ooc/tier2.ys`) and then both grades side
by side, and prints the Fmax line and the utilisation of each run. It exits with
1 when a run misses 133 MHz or its log has no timing result. `OOC_BUILD` sets the
output folder (default `build/tier2-rtl/ooc`).

```
OOC_BUILD=build/tier2-area3/ooc bash flow/ooc/tier2.sh                       # seed 1
SEED=2 SKIP_SYNTH=1 OOC_BUILD=build/tier2-area3/ooc bash flow/ooc/tier2.sh   # seed 2
```

Both exited with 0 at commit 2d87f6c. Yosys 0.69+post and nextpnr-0.11.1 were
used. The lines below are from the four logs.

```
grade 8 seed 1: Info: Max frequency for clock 'clk': 152.95 MHz (PASS at 133.00 MHz)
grade 7 seed 1: Info: Max frequency for clock 'clk': 135.48 MHz (PASS at 133.00 MHz)
grade 8 seed 2: Info: Max frequency for clock 'clk': 151.79 MHz (PASS at 133.00 MHz)
grade 7 seed 2: Info: Max frequency for clock 'clk': 133.30 MHz (PASS at 133.00 MHz)
Info:               DP16KD:       6/    208     2%
Info:           MULT18X18D:       1/    156     0%
Info:           TRELLIS_FF:    2071/  83640     2%
Info:         TRELLIS_COMB:    3187/  83640     3%
Info:         TRELLIS_RAMW:      23/  10455     0%
```

## Third area round

The version before this round (commit 0f37120) and the present one are compared in
the table below. The four Fmax columns are in MHz.

| Version | TRELLIS_COMB | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | MULT18X18D | g8 s1 | g8 s2 | g7 s1 | g7 s2 |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| before | 3,687 | 2,597 | 327 | 25 | 1,999 | 6 | 1 | 157.43 | 154.42 | 135.48 | 134.10 |
| present | 3,187 | 2,233 | 281 | 23 | 2,071 | 6 | 1 | 152.95 | 151.79 | 135.48 | 133.30 |

Synthesised alone with the same command, the parts take the cells below. The top
level takes the rest (601 LUT4 and 98 carry cells before, 550 and 78 now).

| Part | LUT4 before | LUT4 now | CCU2C before | CCU2C now | FF before | FF now |
| --- | --- | --- | --- | --- | --- | --- |
| tier2_code | 976 | 748 | 126 | 113 | 864 | 911 |
| tier2_count | 339 | 313 | 24 | 19 | 251 | 259 |
| tier2_fill | 479 | 448 | 68 | 60 | 376 | 380 |
| tier2_emit | 202 | 174 | 11 | 11 | 107 | 107 |

Cause. Each LUT4 and carry cell of the synthesised netlist was charged to the
registers and RAM pins that it feeds (a script in the build folder), and the largest
shares were the op bits of stage 2 (159 LUT equivalents), the output word (157), the
zero-bitplane decode (189, with the spots 38 more), the pass field (139) and the
address and data selects of the offset RAM (about 270). The op bits chose among six
steps, and the two reference words reached them through selects in front of three
stage registers. The zero-bitplane decode had a fifth term for the leaf's one, whose
place moved the codeword of the pass field by one bit. Node ops decoded their one
from a 5-bit step, and four subtractions at stage 1 formed the steps. The offset RAM
had a clear write address two below clear_index, a length address and a table read
address of their own, and its low slices took the word offset from four sources. The
byte count and the survey each kept a wide adder for a rounding.

Fix. The bits of a block's first op (inclusion bits, zero-bitplane bits, first
reference word) are loaded only for a block that has that op and cleared once it
has left, and the pass field and second reference word are zero outside their own
mode, so the op bits are an OR of registers with three step gates. The leaf's one
opens the pass field, so every pass field starts with a 1 at a fixed place and the
decode has four terms, split over two registers. Node ops are cut before each
one, so only bit 31 can be set, and their width is the distance between two
zero-bitplane positions of stage X. clear_index addresses every sweep of the
offset RAM and writes back from two delayed copies, the last packet is the one at
which every index wraps, and one adder counts packets up and the lengths left down.
Slices 0 and 1 of the offset RAM are written only by descriptors and lengths. The
walk sums start with the walk and are cleared at SPLIT, the header unit puts its
bytes into slots, the byte count sums whole bytes, and the survey rounds from the
bits shifted out. The across size table has 16 entries, indexed by the level of
the width.

Four changes were made for timing only. The byte count keeps a 3-bit add in its
loop and the last op of a packet leaves the next packet's entry state behind,
which takes the first-op select out of the loop (op_first leaves `tier2_count`).
The inclusion lead is a mask rather than a select, so that yosys maps no reset pin
onto `lead_zeros_w` (its setup is 0.36 ns). The parent term is selected by the
uncoded nodes themselves. The ones decode of the op width in the byte count
carries a keep attribute, which stops ABC from chaining it into the fits (the
netlist is 2 LUT4 smaller with it).

### Runs of the third round

Each row below is one synthesis and place and route with the nextpnr command of
`flow/ooc/tier2.sh`, made with a script in the build folder. Rows 1 and 2 ran grade
8 and 7 with seed 1, the others grade 7 with seeds 1 and 2.

| Step | Change | TRELLIS_COMB | Fmax (MHz) | Critical path of the failing run |
| --- | --- | --- | --- | --- |
| 1 | first-op registers, reference words, leaf's one in the pass field, offset sweeps, header slots, size table | 3,441 | g8 158.43, g7 136.20 | none |
| 2 | node ops from bit 31 | 3,394 | g8 152.53, g7 140.19 | none |
| 3 | byte sums, walk sums, node widths from the spots (commits b2d7d88, c60d6b9) | 3,289 | g8 149.10, g7 s1 127.29 | op width into the fits and suffix2 |
| 4 | two zero-bitplane registers | 3,275 | 125.90, 128.07 | loop select and a 5-bit carry chain into ones; scratch bits into parent_term_w |
| 5 | two-source low slices, 3-bit loop add | 3,242 | 130.24, 127.45 | inclusion walk into the reset pin of lead_zeros_w; op width into suffix2 |
| 6 | sums cleared at SPLIT | 3,217 | 128.77, 132.47 | scratch bits into parent_term_w; node end select and subtraction into op_width |
| 7 | node end registered, one packet adder (commit 4644a57) | 3,212 | 126.55, 126.06 | inclusion walk into the reset pin of lead_zeros_w |
| 8 | lead as a mask | 3,206 | 135.26, 141.14 | none |
| 9 | survey rounding from the shifted bits | 3,185 | 128.82, 132.73 | scratch bits into parent_term_w; op width into suffix2 |
| 10 | parent term by the uncoded nodes, keep on all width decodes | 3,204 | 135.52, 136.33 | none |
| 11 | as 10 without the keep | 3,183 | 142.43, 131.06 | loop select into ones |
| 12 | no first-op select in the count loop | 3,189 | 139.30, 130.43 | op width into suffix2 |
| 13 | keep on the ones decode only (commit 2d87f6c) | 3,187 | 135.48, 133.30 | none |

Row 13 is the present version, run again with `flow/ooc/tier2.sh` on both grades.
The figure moves by several MHz between netlists that differ in a few LUTs, and the
three paths that failed (the inclusion walk, the parent term and the op width into
the runs of ones) were all near the limit in the second round as well.

### Cycles of the third round

The builder testbench gave the cycle counts below for the version before this round
and the present one, with the same vectors (Verilator, no stalls). Sizing passes
take the same cycles in every case but 512 x 288, whose worst pass is one cycle
shorter (242 to 241), because a first op that was 33 bits now fits 32. The survey
takes the same cycles. Stream passes move by a few cycles because the header unit
takes its bits four at a time and the op boundaries of first-included blocks moved
by one bit.

| Case | Sizing before | Sizing now | Stream before | Stream now |
| --- | --- | --- | --- | --- |
| 1080p, 16 layers | 1,520 to 2,119 | 1,520 to 2,119 | 260,906 to 260,943 | 260,650 to 260,687 |
| 1080p, one layer | 1,953 to 2,385 | 1,953 to 2,385 | 40,412 to 40,417 | 40,270 to 40,275 |
| 640 x 360 | 264 to 310 | 264 to 310 | 23,021 to 23,025 | 23,013 to 23,017 |
| 512 x 288 | 206 to 242 | 206 to 241 | 12,028 to 12,033 | 12,033 to 12,037 |
| 256 x 128 | 114 to 119 | 114 to 119 | 7,151 to 7,157 | 7,161 to 7,167 |
| 17 x 9 | 103 to 106 | 103 to 106 | 4,725 to 4,727 | 4,723 to 4,725 |

### Tests of the third round

The present RTL passed the commands below, run from the repository root with
`TIER2_BUILD` pointing into the build folder.

```
python3 -m pytest -q -m "not full" -n 4 --dist loadfile tests/test_rtl_tier2.py tests/test_rtl_alloc_channel.py   # 26 passed, 100 s
python3 -m pytest tests -m "not full" -q -p no:cacheprovider -n 4 --dist loadfile   # 562 passed, 1,649 s (commit 16b9437)
verilator --lint-only -Wall (flow/lint.vlt waivers) on rtl/tier2   # clean
```

The survey's rounding was also compared, outside the repository, with the sum and
shift of the second round for every size from 0 to 4,095, every level from 1 to 6
and both band bits, with no difference.

### Notes on the third round

- The round took 500 TRELLIS_COMB from the builder (3,687 to 3,187), 2,000 for
  four channels. It added 72 FF.
- In the hierarchical synthesis of the whole design (`python3 tools/flow.py
  synth`, `build/flow/synth/units.txt`), the builder of channel 0 takes 2,973 LUT
  equivalents (LUT4 + 2 x CCU2C + 2 x DPR16X4) at commit 16b9437 against 3,442 at
  commit 0f37120: `tier2_code` 1,023 (1,263), the top level 749 (881), `tier2_fill`
  637 (680), `tier2_count` 361 (384) and `tier2_emit` 203 (234). Whole-device
  placement was not run.
- Grade 7 seed 2 closes with 0.02 ns of slack (7.50 ns against 7.52 ns) on the
  op width into the runs of ones of the byte count, and grade 7 seed 1 with 0.14
  ns on the inclusion walk into ones_run_w.
- The stream passes of the 256 x 128 and 512 x 288 frames are 10 and 5 cycles
  longer, and those of the 1080p frames 256 and 142 cycles shorter.
- The full-size Icarus run (`-m full`) and the simulation of the synthesised
  netlist were not run in this round.

## Second area round

The version before this round and the present one are compared in the table
below, against the targets of 3,300 TRELLIS_COMB and at most 7 EBR.

| Version | TRELLIS_COMB | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | MULT18X18D | g8 s1 | g8 s2 | g7 s1 | g7 s2 |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| before | 4,052 | 2,946 | 333 | 25 | 1,994 | 7 | 0 | 157.04 | 160.57 | 134.63 | 136.97 |
| present | 3,687 | 2,597 | 327 | 25 | 1,999 | 6 | 1 | 157.43 | 154.42 | 135.48 | 134.10 |

Synthesised alone with the same command, the parts take the cells below.

| Part | LUT4 before | LUT4 now | CCU2C before | CCU2C now | FF before | FF now |
| --- | --- | --- | --- | --- | --- | --- |
| tier2_code | 1,112 | 976 | 127 | 126 | 815 | 864 |
| tier2_count | 581 | 339 | 24 | 24 | 327 | 251 |
| tier2_fill | 480 | 479 | 68 | 68 | 372 | 376 |
| tier2_emit | 204 | 202 | 11 | 11 | 107 | 107 |

Cause. The byte count tabulated the whole exit state (phase, all-ones flag and
0xFF count, 6 bits) for each of the 16 entry states, with a constant table of
phase sums behind it, and formed the 0xFF test of a full byte and the all-ones
test of the last partial byte in two separate vectors of 8-input ANDs. Its width
decode allowed ops of up to 63 bits, so the runs of 0xFF bytes kept terms for
bytes that no op reaches. The length of the pass field went through a 32-bit
barrel shifter. The subband ring sat in two DP16KD of 18 bits.

Fix. The count tables now hold only the 0xFF count and the tail flag of each entry
state, and the loop adds the phase (entry phase, the low 3 bits of the width and
the selected count) after the 16-way select. One vector of windows, with bits past
the op counting as ones, serves both tests, because a window that the op fills is
free of those bits. The fits of a full byte are held at 0 past bit 32. The
count from an entry state needs no edge test, because the prefix test implies the
first edge and a run from past the op is 0. The length is multiplied by a power of
two (the low four bits of the shift) in one MULT18X18D, and the step of 16 bits is
taken at stage 2, where the product arrives in a register. The ring is one DP16KD
in its 512 x 36 pseudo dual-port mode. Compares against constants became bit
tests or table lookups, and the inclusion bits are masked to the 20 bits they can
reach.

Two changes were made for timing only. The zero-bitplane bits are held in a
register of their own and joined to the inclusion bits at stage 2, and the node
data of the first sweep joins the offset word after the write registers in front
of the block offset RAM, not before them.

Removal experiments on a scratch copy of `tier2_code` (synthesis only) give the
parts that remain largest: the zero-bitplane bits take 210 LUT4 and 20 carry cells,
the pass-count and comma bits 132 LUT4, and the inclusion bits 61 LUT4. No
cheaper form of the zero-bitplane bits was found that keeps one op a clock.

### Runs of the second round

Each row below is one synthesis and two grade-7 runs (seeds 1 and 2) with the
same nextpnr command as `flow/ooc/tier2.sh`, made with a script in the build
folder. The failing runs were fixed by a later row.

| Step | Change | TRELLIS_COMB | FF | g7 s1 | g7 s2 | Critical path of the failing run |
| --- | --- | --- | --- | --- | --- | --- |
| 1 | ring in one DP16KD | 4,057 | 1,994 | 132.40 | 137.36 | packet_count add into last_packet |
| 2 | count tables without the phase | 3,931 | 1,949 | 137.70 | 134.46 | none |
| 3 | one window vector, no edge tests in the count | 3,879 | 1,939 | 136.93 | 131.49 | inclusion walk into ones_run_w |
| 4 | length through a MULT18X18D, product into a LUT and the pass bits | 3,820 | 1,950 | 120.89 | 117.72 | multiplier (3.50 ns) and three LUTs into pass_bits2 |
| 5 | product straight into a register, 16-bit step at stage 2 | 3,765 | 1,951 | 124.44 | 138.75 | top_uncoded_x through the plane bits into first_bits2 |
| 6 | bit tests for compares against constants | 3,746 | 1,959 | 131.93 | 138.79 | node fold and the offset word select into the write register |
| 7 | count fits held at 0 past bit 32 (in the reach decode) | 3,703 | 1,938 | 123.20 | not run | width decode and windows into suffix2 |
| 8 | fits held in place of reach, node data joined after the write registers | 3,689 | 1,966 | 132.29 | 139.41 | plane bits into first_bits2 |
| 9 | plane bits in a register of their own, inclusion end registered at X | 3,726 | 2,001 | 121.89 | 124.80 | four chained adds into first_width_x and spot_x |
| 10 | inclusion end added at X again | 3,721 | 1,999 | 136.33 | 141.84 | none |
| 11 | inclusion bits masked to 20 bits, pass gap in 6 bits | 3,687 | 1,999 | 135.48 | 134.10 | none |

Row 11 is the present version, run with `flow/ooc/tier2.sh` on both grades. A sum
and rounding of the count in two-operand form was tried between rows 10 and 11 and
undone, because with a correct rounding width it saved no cell. Its first form
took the rounding sum in 4 bits, and the byte-count testbench failed on it
(`MISMATCH packet 73 is 3 bytes, model 5`).

### Cycles of the second round

No stage was added in front of the op register or in the byte count, so every
testbench case takes the cycles of the first round. The 16-layer 1080p frame
(1,185 blocks) takes 1,520 to 2,119 cycles a sizing pass (1.28 to 1.79 cycles a
block) and the one-layer commit 2,385, against 2,386 for 2 cycles a block plus 16.
The 17 x 9 and 256 x 128 frames stay 10 and 1 cycles over that figure. The stream
pass takes 260,906 to 260,943 cycles over the five orders and the survey 953.

### Tests of the second round

The present RTL passed the commands below, run from the repository root with
`TIER2_BUILD` pointing into the build folder.

```
python3 -m pytest -q -m "not full" tests/test_rtl_tier2.py tests/test_rtl_alloc_channel.py   # 26 passed, 161 s
python3 -m pytest -q -m full tests/test_rtl_tier2.py      # 2 passed, 1,062 s
verilator --lint-only -Wall (flow/lint.vlt waivers) on rtl/tier2, and python3 tools/flow.py lint   # clean
```

The netlist of `flow/ooc/tier2.ys`, written with `write_verilog -noattr`, was also
run in Verilator with `tb/models/ecp5_gate_models.sv` and the Yosys cell models,
on a copy of the builder testbench without its two internal probes (the check of
node writes against offset writes and the count of op kinds). The tiny, small and
random cases passed, which runs the 36-bit mode of the ring RAM and the
multiplier through the gate models.

### Notes on the second round

- The area target of 3,300 TRELLIS_COMB is not met (3,687, 387 over). The EBR
  figure is 6.
- The builder now takes one MULT18X18D, against none in the part estimate.
- Grade 7 seed 2 closes with 0.06 ns of slack (7.46 ns against 7.52 ns) on the
  op count of stage 2 into the hand-over queue count, and grade 7 seed 1 with
  0.14 ns on the zero-bitplane walk into the parent term. The margin on grade 7
  stays small and moves between paths from run to run.
- Only the present netlist was run on grade 8.

## First area round

The first version and the version after this round are compared in the table
below, against the targets of that round (3,200 TRELLIS_COMB, 2,000 FF and 7 EBR). TRELLIS_COMB counts LUT4s,
both halves of every carry cell, the four RAM LUTs and two write LUTs of every
distributed RAM (TRELLIS_DPR16X4), and about 300 cells that nextpnr adds beyond
these.

| Version | TRELLIS_COMB | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | MULT18X18D | g8 s1 | g8 s2 | g7 s1 | g7 s2 |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| first | 4,902 | 3,410 | 382 | 65 | 2,555 | 7 | 0 | 158.53 | 142.09 | 136.41 | 134.46 |
| round 1 | 4,052 | 2,946 | 333 | 25 | 1,994 | 7 | 0 | 157.04 | 160.57 | 134.63 | 136.97 |

Synthesised alone with the same command, the parts took the cells below. The top
level took the rest.

| Part | LUT4 first | LUT4 now | CCU2C first | CCU2C now | FF first | FF now | DPR16X4 first | DPR16X4 now |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| tier2_code | 1,283 | 1,112 | 146 | 127 | 1,122 | 815 | 3 | 3 |
| tier2_count | 599 | 581 | 16 | 24 | 317 | 327 | 0 | 0 |
| tier2_fill | 598 | 480 | 92 | 68 | 432 | 372 | 32 | 22 |
| tier2_emit | 242 | 204 | 11 | 11 | 173 | 107 | 0 | 0 |
| top level | 688 | 569 | 117 | 103 | 511 | 373 | 30 | 0 |

Cause. The first version kept the tag-tree node values in 30 distributed RAMs of
its own (180 TRELLIS_COMB with their write LUTs, plus read multiplexers and bank
address adders), carried a spare slot behind each of three output registers (the
op register of the second sweep, the header unit's word register and the output
port, 160 FF and their multiplexers), sized every subband with two barrel
shifters in the survey, held a 64-entry size table, and kept a second copy of the
packet sums and of values the top level could read in place.

Fix. The node values now sit in the spare rows of the block offset RAM, level k in
slice k - 1, and the read port gives the slices their node addresses in every
pass but the reference walks, which need the offsets and no nodes. The banks are
spaced by powers of two, so no node address takes an adder. Each output
register is loaded only when empty, at half rate, which sizing passes never see
because their op register is taken every clock. The header unit puts its words
straight into the output register. The survey loads one sum and shifts it right a
bit a clock, and two small tables (blocks across by luma or chroma, resolution
and horizontal band bit, blocks down by resolution and vertical band bit) replace
the size table. The block index of the second sweep is a count from the pass's
first block, which takes the first block out of the hand-over queue (32 to 16
bits). Reference words travel in the op bit registers, one shifter places the
length for both pass-field ops, the zero-bitplane positions take their parent
term from the registered walk (the 35-bit beneath registers and five adders go),
the pass-count codeword is worked out at stage W from the pass count, and the
byte count keeps a bit total in place of a carry table.

The stuffing count (tier2_count, 581 LUT4) and the op bit construction of the
second sweep (about 270 LUT4 for the zero-bitplane decode, 150 for the length
shifter and 130 for the pass field, each measured by removing it in a scratch
copy) are the largest parts left. Both serve the rule of one op a clock that keeps sizing within
2 cycles a block, and no cheaper form was found in this round, so the area target
is missed by 852 TRELLIS_COMB.

### Cycles of the first round

Sizing and commit passes took the same cycles as before on every testbench case
(1,520 to 2,119 on the 16-layer 1080p frame, 2,385 on the one-layer commit, and
the two small frames still 1 and 10 cycles over 2 cycles a block plus 16). The
stream pass of the 16-layer 1080p frame takes 260,906 to 260,943 cycles over the
five orders, against 233,763 to 233,777 before (2.61 ms against 2.34 ms at
100 MHz), because reference words and output words now move at most every other
clock. The one-layer frame takes 40,412 to 40,417 against 38,079. The survey of a
1080p frame takes 953 cycles against 425.

### Tests of the first round

The RTL of that round passed the commands below (run from the repository root with
`TIER2_BUILD` pointing into the build folder).

```
python3 -m pytest -q -m "not full" tests/test_rtl_tier2.py tests/test_rtl_alloc_channel.py   # 26 passed, 234 s
python3 -m pytest -q -m full tests/test_rtl_tier2.py      # 2 passed, Icarus full size 1,319 s
python3 -m pytest -q -m "not full" tests/test_rtl_tier2.py   # 20 passed, 160 s, with the check below
```

The builder testbench gained a check that fails when a node write and another
write of the block offset RAM fall in one clock. A scratch copy of the RTL with
node writes left on in reference walks made it report the mismatch on the
256 x 128 case.

### Runs of the first round

Each row below is one synthesis and two grade-7 runs (seeds 1 and 2) with the
same nextpnr command, made with a script in the build folder. Most changes were
area steps, and the failing runs were fixed by the next row.

| Step | Change | TRELLIS_COMB | FF | g7 s1 | g7 s2 | Critical path of the failing run |
| --- | --- | --- | --- | --- | --- | --- |
| 1 | spare slots removed, words in the literal, one length shifter, nodes in the offset RAM | 4,387 | 2,266 | 126.87 | not run | head_end add from buffer1, as in the first version |
| 2 | pass classes as bit tests, index count, 16-bit hand-over | 4,315 | 2,223 | 135.85 | 132.08 | mode decode into out_free and advance |
| 3 | out_free as a register, two size tables | 4,223 | 2,212 | 128.06 | 134.35 | inclusion walk from the offset RAM register |
| 4 | survey by shifts, reference words in the op bit registers, header words straight to the output register, fewer top registers | 4,158 | 2,081 | 118.74 | 127.10 | precinct table into the 11-bit range compare |
| 5 | frame size from the ports, block total and empty flag from the precinct table | 4,118 | 2,046 | 129.74 | 118.74 | survey level add and rounding into the sum |
| 6 | parent term of the zero-bitplane walk, survey levels registered | 4,029 | 2,027 | 137.74 | 131.16 | inclusion walk into ones_run_w |
| 7 | bit total in the byte count, packet length without a register | 4,029 | 2,022 | 133.60 | 126.89 | width thermometer into the suffix ANDs |
| 8 | codeword at stage W, width edges decoded in stage 4 | 4,054 | 1,983 | 125.85 | 127.65 | pass count into nonempty and the tree_low write; parent term and two adds into spot |
| 9 | any-passes bit in the ring, parent term at stage 1 | 4,057 | 1,986 | 137.42 | 125.53 | precinct add into final_band |
| 10 | pass precinct from the top level | 4,045 | 1,986 | 137.29 | 129.85 | width thermometer into the suffix ANDs |
| 11 | width thermometer as two levels | 4,032 | 1,987 | 139.14 | 131.58 | subband size compares into the band register |
| 12 | size tables hold the last column and row | 4,038 | 1,988 | 138.10 | 127.49 | width edges into the stage-4 tables |
| 13 | edges registered at stage 3, header unit reading the op register in place | 4,051 | 1,974 | 132.91 | 137.10 | (stream pass 291,897 cycles, undone) |
| 14 | header unit taking eight bits a step | 4,134 | 1,977 | 131.51 | 126.34 | (undone, more LUTs) |
| 15 | header unit as in step 12, first reference word in head_x | 4,083 | 1,992 | 133.67 | 129.82 | first_width compare into the op count |
| 16 | op count from bit tests and registered flags | 4,052 | 1,994 | 134.63 | 136.97 | none |

### Notes on the first round

- The area target of 3,200 TRELLIS_COMB was not met (4,052). The FF and EBR
  targets were met (1,994 and 7).
- Grade 7 seed 1 closed with 0.09 ns of slack (7.43 ns against 7.52 ns) on the
  inclusion walk, the same loop as in the first version, so a later change to the
  second sweep may need another step.
- The stream pass is 27,166 cycles longer. The latency budget of section 12 takes
  its packet-stream time from the full-size arbiter run, so that run is not
  changed by this, but the builder's own time is now 2.61 ms a channel on the
  synthetic 1080p frame.
- The builder now reads frame_width and frame_height during the survey without a
  copy, so they must be held from frame_start to frame_ready (section 7.7.5).
- Grade 8 was run for step 1 (149.30 MHz, seed 1) and for the final netlist
  only.
- The part figures of the removal experiments come from an intermediate
  netlist, by synthesis only.

## Timing closure of the first version

### Result of the first version

The last Fmax line of each log is given in the table below.

| Grade | Seed | Fmax (MHz) | At 133 MHz |
| --- | --- | --- | --- |
| 8 | 1 | 158.53 | pass |
| 8 | 2 | 142.09 | pass |
| 7 | 1 | 136.41 | pass |
| 7 | 2 | 134.46 | pass |

### Utilisation of the first version

The utilisation of the runs is compared with the plan in the table below. The
plan gives 3,000 LUTs and 8 EBR a channel. TRELLIS_COMB counts LUT4s, both halves
of every carry cell and the LUTs of distributed RAM.

| TRELLIS_COMB | LUT4 | CCU2C | FF | DP16KD | Plan EBR | TRELLIS_RAMW | MULT18X18D |
| --- | --- | --- | --- | --- | --- | --- | --- |
| 4,902 | 3,410 | 382 | 2,555 | 7 | 8 | 65 | 0 |

The EBR count meets the plan and the LUTs do not. The EBRs are the block state
(2,048 x 9, one), the block offsets and packet lengths (2,048 x 35, four) and the
subband ring (512 x 35, two). Synthesised alone with the same command, the parts
take the LUT4s and carry cells below, and the top level (control, packet order,
output word, RAM ports) takes the rest, about 690 LUT4s and 117 carry cells.

| Part | LUT4 | CCU2C | FF | Distributed RAM (DPR16X4) |
| --- | --- | --- | --- | --- |
| tier2_code (second sweep) | 1,283 | 146 | 1,122 | 3 |
| tier2_count (byte count) | 599 | 16 | 317 | 0 |
| tier2_fill (first sweep, survey) | 598 | 92 | 432 | 32 |
| tier2_emit (header unit) | 242 | 11 | 173 | 0 |

The second sweep's LUTs go mostly to the two tag-tree walks, the zero-bitplane
positions and their decode, the op multiplexer and the 32-bit shifts of the pass
field, and the byte count's to the 16 entry-state tables. No restructuring for
LUTs was tried.

### Critical paths of the first version

The worst path of every run is given below, from the detailed timing report.

```
g8 s1 (158.53 MHz)  code.buffer1 -> head_lead table -> head_end add -> code.head_end_w
                    6.31 ns, 2.24 ns logic, 4.07 ns routing
g8 s2 (142.09 MHz)  code.buffer1 -> head_lead table -> head_end add -> code.head_end_w
                    7.04 ns, 2.56 ns logic, 4.48 ns routing
g7 s1 (136.41 MHz)  code.buffer1 -> head_lead table -> head_end add -> code.head_end_w
                    7.33 ns, 2.95 ns logic, 4.38 ns routing
g7 s2 (134.46 MHz)  code.lead_zeros_w -> inclusion width add -> (width + leaf value) add
                    -> minus the top node's term -> code.first_width_x
                    7.44 ns, 2.99 ns logic, 4.45 ns routing
```

### Timing iterations of the first version

Every step below came from the critical path of the run before it. The figures
are grade 7, seed 1. Steps 2 to 15 were measured with a script that runs the same
yosys and nextpnr commands (static placer, seed 1, 133 MHz) without
`--threads 1`, the others with `flow/ooc/tier2.sh`. The first static run of the
first complete version reached 48.11 MHz on grade 8. A first round of changes
(every EBR output into a register, stages W and X in the second sweep, the op
count loaded ahead, skid buffers on the ports, a two-phase header unit, tabulated
entry states in the byte count, registered RAM writes, registered request
ready and precinct table address) brought it to 129.67 MHz on grade 8 and 109.41
MHz on grade 7, and the steps below followed.

| Step | Critical path before | Change | Grade 7 (MHz) |
| --- | --- | --- | --- |
| 1 | subband size compares and free-space counts into block_ready | last column and row, banks full and ring full in registers | 114.92 (grade 8 138.24) |
| 2 | last-leaf compare into the cursor | last leaf in a register | 116.41 |
| 3 | length bit count, two adds and a compare for the Lblock increment in stage 1 | increment worked out in the first sweep and kept in the ring (31 to 35 bits) | 114.50 |
| 4 | zero-bitplane places (base select, subtract, add, decode) at W to X | places moved into stage 1 | 112.91 |
| 5 | advance, issue, ring count, ring full | ring and bank releases counted a clock late | 108.35 |
| 6 | stage 1 walk into the place adders | steps free of the top node; places as value minus level minus the top node's term, one add after a select | 109.05 |
| 7 | control decode, walk_valid, pass start, cursor | walking register | 115.19 |
| 8 | top node select, two adds, first width | leaf end added once | 117.52 |
| 9 | place decode at W to X | positions registered at X, decoded into the first op at X to 2 in place of the shifter | 121.24 |
| 10 | op width, length mask, 32-input AND in the byte count | last partial byte judged on 8 bits (a mask register in the op source, tried first at 102.69, was undone) | 121.15 |
| 11 | entry sums in carry chains | four sums for each entry state ready before the 0xFF count picks one | 111.87 |
| 12 | control decode into the output word | heading and referencing registers | 119.23 |
| 13 | control decode of a state with an increment | explicit next states, so that yosys extracts and recodes the control FSM | 122.06 |
| 14 | sums still in carry chains | sums as constants selected by the width | 123.82 |
| 15 | 0xFF runs, entry states and tables in one clock | byte count stage 3 of its own (one clock more a pass) | 134.46 (grade 8 142.19) |
| 16 | none (cycles) | first subband of a pass set up while idle (one clock less a pass) | 118.33 |
| 17 | pass start into the set-up loads | loads on every idle clock, first-subband flag in a register | 125.82 |
| 18 | loop, rounding add, header sum add | rounded bytes kept beside the loop | 132.84 |
| 19 | node address add into the node RAM read | node addresses registered at the issue | 125.06 |
| 20 | request ready, pass start, cursor band | pass loads on every idle clock | 122.41 |
| 21 | loop select into the rounding add | rounding in a register after the loop (byte count stage 6, one clock more a pass), step 18 undone | 131.22 |
| 22 | depth compare, walk, scratch write | level flags registered at F | 122.16 |
| 23 | accept, last leaf, final-band compare, cursor | final flag registered at DIMS | 132.75 |
| 24 | pass width, subtract, shift at X to 2 | shift amounts registered at X | 121.48 |
| 25 | final-band compare in DIMS into the cursor | final band kept in a register for the current subband | 113.11 |
| 26 | block range compare, control, packet flags | empty range registered | 131.72 |
| 27 | top node select, two adds, first width | terms free of the top node added first | 128.62 |
| 28 | codeword width (four LUT levels), head end adds | head width of codeword and inclusion bit as a table, pass widths at W to X | 125.06 |
| 29 | precinct add, compare, final band | compares against the end and the precinct before it | 136.41 (grade 8 158.53; seed 2 134.46 and 142.09) |

The figure moves by up to 10 MHz between runs of nearly the same netlist (steps
19, 20 and 22 each changed one path and lost MHz), so single steps are judged by
their critical path, not by their figure.

### Notes on the first version

- Grade 7 seed 2 closes with 0.08 ns of slack (7.44 ns against 7.52 ns), so a
  later change to the second sweep may need another seed or another step.
- Steps 15 and 21 add two clocks to every sizing pass and step 16 takes one
  away. The testbench now presents a pass's first block in the clock after the
  request, as the search may. The cycle counts of section 7.7.3 of
  `doc/spec/07b-tier2-rtl.rst` are measured on this version: the 1080p passes stay
  within 2 cycles a block plus 16, and the 256 x 128 and 17 x 9 frames exceed it
  by 1 and 10 cycles.
- An earlier version with 5 EBR did not converge in the static placer. With the
  block offsets split into 9-bit slices (4 EBR) and the ring into 18-bit slices
  (2 EBR), 7 EBR in all, it does.
