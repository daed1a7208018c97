# Out-of-context timing of the allocation units

This record holds the out-of-context runs of the pool and search unit
(`rtl/search`). Its first part is the structural area cut of the unit, the second
the LUT reduction, the third the 16-entry sizing window and the fourth the area
round before it. The fifth part is the first closure of the hull builder and the
search unit. The earlier parts are kept as they were run. The hull builder's later
runs are recorded in runs/ooc-hull.md.

## Pool and search, structural area cut

The unit keeps its eight lanes, its 32 lane compares, its three registered adder
trees, the K-ary scan of three candidates and the 16-entry sizing window. The
structure around them changed. One channel's unit, synthesised alone with the
whole-design script, takes 2,760 LUT equivalents instead of 3,216, 456 fewer
(14.2%), and 2,335 flip-flops instead of 2,402, with 33 EBR and no MULT18X18D as
before. In the whole-design synthesis the four instances take 11,187 LUT
equivalents instead of 12,746, 390 fewer a channel. Out of context the unit takes
3,108 TRELLIS_COMB and 2,330 FF instead of 3,558 and 2,397, and it reaches
133 MHz on grades 8 and 7 with seeds 1 and 2. The aim of 800 LUT equivalents a
channel is missed by 344.

### Commands

The unit figures come from `flow/ooc/search_units.sh`, which runs the script of
flow/synth.ys on one slope_search with its hierarchy kept and counts LUT4 + 2
CCU2C + 2 TRELLIS_DPR16X4 a module, as tools/unit_resources.py does. The before
figures are of commit 230af88, whose rtl/search is that of 4eaa6e7, and every
step figure is of the step's commit. The out-of-context runs use
`flow/ooc/alloc.sh`, which now reads rtl/hull/compare_unit.sv for its CCU2C
interface. They were made on a copy of rtl/, flow/ and tools/ of commit 48b2e94
in build/snap-final, and the before runs are the after runs of the LUT reduction
below.

```
flow/ooc/search_units.sh build/search-units/<step>
python3 tools/flow.py synth
python3 tools/unit_resources.py build/flow/synth/units.txt
cd build/snap-final && OOC_BUILD=$PWD/ooc bash flow/ooc/alloc.sh slope_search
python3 -m pytest tests/test_rtl_search.py tests/test_rtl_alloc_channel.py tests/test_search_carry.py \
    -m "not full" -q -p no:cacheprovider -n 4 --dist loadfile
python3 -m pytest tests/test_rtl_search.py -m full -q -p no:cacheprovider
python3 tools/flow.py lint
```

The unit figures are given in the table below, a carry chain counted with the
module that instantiates it.

| Module | LUT-eq before | LUT-eq after | FF before | FF after |
| --- | --- | --- | --- | --- |
| slope_search | 1,230 | 928 | 742 | 689 |
| threshold_scan | 1,301 | 1,288 | 1,309 | 1,312 |
| block_walk | 650 | 509 | 337 | 320 |
| walk_fifo | 35 | 35 | 14 | 14 |
| Total (1,526 / 1,196 LUT4, 833 / 770 CCU2C, 12 DPR16X4) | 3,216 | 2,760 | 2,402 | 2,335 |

The whole-design figures of the four instances are given in the table below, the
before figure being that of commit 4eaa6e7 and the after figures those of commit
95659fb, from `python3 tools/flow.py synth` and tools/unit_resources.py. The
unit gains less there than alone, 390 against 456 a channel, and the difference
was not traced.

| Build | LUT4 | CCU2C | DPR16X4 | LUT equivalent | FF | EBR | MULT18 |
| --- | --- | --- | --- | --- | --- | --- | --- |
| before (4eaa6e7) | | | | 12,746 | | 132 | 0 |
| after (95659fb) | 4,931 | 3,080 | 48 | 11,187 | 9,340 | 132 | 0 |

The out-of-context results are given in the table below, Fmax in MHz. Yosys
counts 2,670 LUT-eq (1,132 LUT4, 757 CCU2C, 12 TRELLIS_DPR16X4) against 3,096.

| Build | TRELLIS_COMB | FF | EBR | MULT18 | g8 s1 | g8 s2 | g7 s1 | g7 s2 |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| before | 3,558 | 2,397 | 33 | 0 | 166.8 | 162.8 | 141.2 | 139.2 |
| after | 3,108 | 2,330 | 33 | 0 | 156.4 | 169.8 | 138.3 | 145.9 |

### Cause and fix

The hierarchical synthesis gave 1,230 LUT equivalents to the control of
slope_search, 1,301 to threshold_scan and 650 to block_walk. In the control the
largest parts were three 27-bit compares of the candidate sums with the target
(112), the threshold registers with their four sources (111), the lower bound
with seven sources (109), the 33-bit compare of the trial bytes with the target
(36) and the per-lane port A addresses of block_walk (77 and the registers behind
them). The lane compares (544) and the adder trees (384) were left as they are,
since the walk's 16 entries a clock need four compares a lane and the scan's
three candidates three trees.

Port A of every lane now reads the same row in a wide walk, the row after the base
row, and port B of a lane below the offset reads the row after that. Each lane
still holds two consecutive places of the window, so only the valid flags change,
and port A's eight 11-bit multiplexers go. A scan always starts at entry 0, so its
offset is 0 and both ports read the base row.

Yosys places an operand multiplexer in a LUT a bit in front of a carry chain,
while a carry cell's LUT has inputs to spare. The unit therefore builds its chains
with a choice of operand from CCU2C: `select_adder` (a + (s ? b : c) + carry),
`add_subtract` and `limit_accumulator`. The three candidate sums and the walk's
byte sum add the inverted target in one compare step after their last row, and
bit 27 of the sum then tells whether the bytes exceed the target, so the four
compares go and the targets are held inverted. The inverted budget left,
budget - H - 1, is taken as bits 32:1 of 2 H - (2 budget + 1), because H + ~budget
cost a LUT a bit for the inversion. With a = 0 a select_adder is a multiplexer
followed by an increment, which serves the walk's block, fetch and index
counters, its port rows, the walk end and the count table address. The width and
the middle of the search interval share an add_subtract, and the kept and open
block counts a select_adder.

The inverted thresholds are now the only copy of the candidates. A raise search
holds its bins b as the codes 64 b, so its thresholds need no shift and its
candidates are read back like the others, and the carry input of a raise
threshold follows it a clock later. Registers with a constant load (previous,
the pool count, the open block count, the last block and the kept count) moved
into blocks of their own, where the constant becomes the set or reset of the
flip-flops. The failing bound takes the layer's lowest bound, and a third failing
search enters the bisection through SEARCH_START, one clock later, so the lower
bound has five sources instead of seven.

The steps are given in the table below, each a commit of this branch, with the
unit figure of `flow/ooc/search_units.sh`.

| Step | Commit | Change | LUT-eq |
| --- | --- | --- | --- |
| 0 | 230af88 | before | 3,216 |
| 1 | b4d06db | one port A row for every lane | 3,125 |
| 2 | 08c27ea | compares as a step of the sums' chains, inverted targets | 3,006 |
| 3 | 82e53b8 | previous set through its flip-flops | 2,992 |
| 4 | 0554f7d | pool count, open count and last block in blocks of their own | 2,944 |
| 5 | 9016497 | thresholds as the candidates, raise candidates as codes | 2,905 |
| 6 | 95dbfe9 | select_adder for the row word and the window start | 2,873 |
| 7 | e546cdb | select_adder for the walk's blocks, index and rows | 2,833 |
| 8 | 40515f8 | width and middle on one add_subtract | 2,818 |
| 9 | 95659fb | block counts, walk end and count address chains, third failing search | 2,760 |
| 10 | 48b2e94 | tree 2 bits 15:14 cleared in a walk | 2,760 |

The only cycle count that changed is the first bisection step after a third
failing search, 3 clocks instead of 2, which adds 16 clocks to the worst case of
section 6.12 (1,528,658 instead of 1,528,642). The full frame of
runs/alloc-cycles.md has no third failing search and was written again with the
same figures.

The worst paths of the grade-7 runs run from the scan target through a
candidate's fit flag into the upper bound, which the compare step made a path of
the target's high bits and the sums' bit 27. From the detailed report:

```
g7 s1 (138.3 MHz)  search_target_inverted_TRELLIS_FF_Q_4 -> search_high_TRELLIS_FF_Q_5
                   15 steps, 2.06 ns logic, 5.17 ns routing
g7 s2 (145.9 MHz)  search_target_inverted_TRELLIS_FF_Q_3 -> search_high_TRELLIS_FF_Q_8
                   15 steps, 2.06 ns logic, 4.79 ns routing
```

### What failed or was not checked

Six trials went back. Loading search_low and search_high in blocks of their own
cost 5 LUT equivalents, search_high alone 12, the scan target in a block of its
own 3, and letting the walk's last block follow its input while idle, so that one
compare serves both block_final cases, 3. Routing the raise start and the third
failing search through the failing bound moved the lower bound's multiplexer into
that register and saved 2, with a clock more a raise. Dropping the unused carry
out half of eight chains saved 16 more, but its grade-7 run with seed 1 reached
132.6 MHz, on the unchanged path from the control state through the stream walk's
range test and the block handshake into the walk's output count, so it went back
as well.

The aim of 800 LUT equivalents is missed. The lane compares and adder trees, about
930 LUT equivalents, are what the walk and scan rates need, and the control that
is left spreads over many registers of 20 to 80 LUT equivalents each. A register
file in distributed RAM with one adder for the whole interval search was not
tried.

tests/test_search_carry.py checks every chain form against its behavioural
model and was seen to fail with a wrong INIT. The unit's RTL tests run the
behavioural form, so the carry cells of the synthesised netlist are covered only
by that test, not by a gate-level run of the unit. The Icarus run of
tests/test_rtl_alloc_channel.py (`-m full`) stopped completing from step 1 on and
hit its 600 s limit, while the Verilator runs passed. Port B of a lane below the
window offset now reads the row after port A's, which past the pool's last entry
holds no word, and the length bits 15:14 of that word entered the high half of
tree 2, whose mask is port A's. Icarus makes a whole sum unknown for one unknown
bit, so the pass count of a block, the sizer's header and the trial target became
unknown and the first layer never completed. The bits reach no result in the hardware or in
Verilator. Step 10 clears them in a walk, and the Icarus run then passed in 64 s
with the 23,467 cycles of commit 230af88. Only seeds 1 and
2 were run, the ports are unconstrained, and the whole-design pack and place were
not run.

## Pool and search, LUT reduction

The unit keeps its eight lanes, the K-ary scan of three candidates, the 16-entry
sizing window and the registered adder trees, and its state sequence is the same,
so every cycle count of section 6.14.5 stands. In the whole-design synthesis the
four instances take 12,762 LUT equivalents instead of 14,959, 2,197 fewer, and
9,608 flip-flops instead of 10,348, with 132 EBR and no MULT18X18D as before. Out
of context the unit takes 3,558 TRELLIS_COMB and 2,397 FF instead of 4,050 and
2,582, and it reaches 133 MHz on grades 8 and 7 with seeds 1 and 2.

### Commands

The whole-design figures come from the project flow, before on an unmodified copy
of commit 497f56f and after on the changed one. The out-of-context runs use
`flow/ooc/alloc.sh` unchanged, and the before runs were made with the same script
on an unmodified copy.

```
python3 tools/flow.py synth
python3 tools/unit_resources.py build/flow/synth/units.txt
OOC_BUILD=build/search-lut/ooc bash flow/ooc/alloc.sh slope_search
python3 -m pytest tests/test_rtl_search.py tests/test_alloc_search.py tests/test_alloc_pool.py \
    tests/test_rtl_alloc_channel.py tests/test_alloc_frame.py -q -p no:cacheprovider -n 4 --dist loadfile
python3 -m pytest tests/test_rtl_search.py -m full -q -p no:cacheprovider
python3 -m pytest tests/test_rtl_alloc_channel.py -m full -q -p no:cacheprovider
python3 tools/flow.py lint
```

The whole-design figures of the four instances are given in the table below.

| Build | LUT4 | CCU2C | DPR16X4 | LUT equivalent | FF | EBR | MULT18 |
| --- | --- | --- | --- | --- | --- | --- | --- |
| before | 7,335 | 3,764 | 48 | 14,959 | 10,348 | 132 | 0 |
| after | 6,002 | 3,332 | 48 | 12,762 | 9,608 | 132 | 0 |

The instance of channel 0 splits as in the table below, in LUT equivalents of the
same synthesis.

| Module | Before | After |
| --- | --- | --- |
| threshold_scan | 1,491 | 1,301 |
| block_walk | 728 | 643 |
| slope_search | 1,488 | 1,213 |
| walk_fifo | 35 | 35 |

The out-of-context results are given in the table below, Fmax in MHz. Yosys
counts 3,096 LUT-eq (1,436 LUT4, 818 CCU2C, 12 TRELLIS_DPR16X4) against 3,532.

| Build | TRELLIS_COMB | FF | EBR | MULT18 | g8 s1 | g8 s2 | g7 s1 | g7 s2 |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| before | 4,050 | 2,582 | 33 | 0 | 152.3 | 171.9 | 134.2 | 137.1 |
| after | 3,558 | 2,397 | 33 | 0 | 166.8 | 162.8 | 141.2 | 139.2 |

### Cause and fix

The leaf masks took two LUT levels a lane, with mode flags and the valid flags
registered apart from the compares, and a count scan set bit 0 of every leaf,
which split each leaf into reset groups of 1 to 5 flip-flops that the flow turns
into logic. Each mask is now formed with its port's valid flag and registered
with the words, and the leaf reset comes straight from that register. A scan
compares with c(1), c(3) and c(2) in that order, so that every mask is a
function of four signals, and tree 2 takes its two halves at bits 7:0 and 15:8,
with the port A pass field moved to bits 13:8. A count scan loads the words as 1
through the set and reset of the word registers, so every leaf is one group of 8
or 16 flip-flops. A compaction runs with every threshold at 0 inclusive, so its
entry passes the compares and needs no mode flags of its own.

The thresholds are held inverted, and a compare is the carry out of the code plus
the inverted threshold. The carry input turns it into code >= threshold, so a
raise candidate b gives the threshold 64 b with no subtracter, and b = 0 keeps
the test code > 0 of the unit before.

In the control, the last block of a walk is passed instead of a block total,
which takes one 11-bit adder instead of five, and the per-block sums of the walk
are cleared through their reset. The bisection keeps its bounds in the search interval and
takes its middle from the adder of c(2) = (low + high) / 2, and c(3) is formed a
clock later as (c(2) + high) / 2, which equals low + 3 width / 4, instead of
through an adder for 3 width. The budget input is read at every trial, since it
holds while its layer is searched, so the layer start clears the header register
and one subtracter forms every target, with no budget register and no target
multiplexer. The target is cleared through its reset when it is negative, with a
flag for the sign. The frame floor is folded into the raised floor at the frame
start, a compaction counts the kept entries in `stored` and takes its block index
from the walk's output counter, the count table has no read-during-write bypass
(`no_rw_check`, a count is never read within two clocks of its write), and
t(l-1) reaches `previous` through `test_threshold` in a stream walk.

Two trials went back. A 28-bit target with a flag for targets of 2^28 and more
saved four carry cells and cost eight LUT4, and a registered compaction flag in
front of the thresholds saved nothing.

The worst paths of the grade-7 runs are in the walk control, from the detailed
report:

```
g7 s1 (141.2 MHz)  walk.queue.0.0_RAD_TRELLIS_FF_Q_1 -> walk.window_last_TRELLIS_FF_Q
                   17 steps, 1.46 ns logic, 5.17 ns routing
g7 s2 (139.2 MHz)  state_TRELLIS_FF_Q_7 -> walk.next_index_TRELLIS_FF_Q_4
                   13 steps, 1.04 ns logic, 5.68 ns routing
```

The full-frame test of tests/test_rtl_search.py wrote runs/alloc-cycles.md again
with the same figures.

### What failed or was not checked

With `-n 4` and no `--dist loadfile`, tests/test_rtl_search.py failed at random,
with Icarus reporting an unrunnable program, because two workers build the same
simulator binary at once. Run one at a time or with `--dist loadfile`, as `make
test` does, every case passes. The budget input must now hold for the whole
layer, which alloc_feeder does, since it takes the next frame's settings only
after the stream pass. A token accepted during the search is tested against the
frame floor and again in RESUME, and no test has two frames with a raised floor.
Only seeds 1 and 2 were run, the ports are unconstrained, and the whole-design
pack and place were not run. The worst case of section 6.12 was not simulated.

## Pool and search, 16-entry sizing window

Sizing, commit and stream walks now read 2N = 16 consecutive entries of one block
a clock, through port B and port A of every lane, while scans and compaction keep
their windows. A sizing pass of the worst-case pool falls from 4,003 to 2,901
clocks and the worst-case search of section 6.12 from 1,846,018 to 1,528,642
cycles, so the pool is free before the next frame is complete. Out of context the
unit takes 4,050 TRELLIS_COMB and 2,582 FF instead of 3,661 and 2,427, keeps its
33 EBR and no MULT18X18D, and reaches 133 MHz on grades 8 and 7 with seeds 1 and 2.
tests/test_rtl_search.py and tests/test_rtl_alloc_channel.py pass, the `full`
tests included.

### Commands

```
OOC_BUILD=build/search-window/ooc4 bash flow/ooc/alloc.sh slope_search
python3 -m pytest -q tests/test_rtl_search.py -m "not full"
python3 -m pytest -q tests/test_rtl_search.py -m full
python3 -m pytest -q tests/test_rtl_alloc_channel.py
python3 -m pytest -q tests/test_rtl_alloc_channel.py -m full
```

The results before (the area round below) and after are given in the table
below, Fmax in MHz.

| Build | TRELLIS_COMB | FF | EBR | MULT18 | g8 s1 | g8 s2 | g7 s1 | g7 s2 |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| before | 3,661 | 2,427 | 33 | 0 | 169.0 | 161.1 | 138.6 | 135.6 |
| after | 4,050 | 2,582 | 33 | 0 | 152.3 | 171.9 | 134.2 | 137.1 |

Yosys counts 3,532 LUT-eq (1,706 LUT4, 901 CCU2C, 12 TRELLIS_DPR16X4) against
3,187 before, 345 more, and 155 more FF. nextpnr packs 389 more TRELLIS_COMB.

### Cause and fix

With 8 entries a clock a block of 17 or more stored entries took longer than the
sizer's 2 clocks, and the worst-case frame left the pool busy 0.2 ms after the next
frame was complete. The pool is never written during these walks, so port A of
every lane now reads the row after port B's, which gives window places 8 to 15,
and the window holds up to 16 entries. In a scan port A reads the same entry as
port B. Port A's address carries the registered write address whenever no walk
reads through it. A simulation check in `slope_search` reports a pool write while
port A reads. It was seen to fire (342 reports on the overflow case) on a copy in
which port A also read during compaction, and a copy that dropped the t(l-1)
compare of the port A words failed the correction case with wrong sizing words.

Each port A word needs its own compares with t and t(l-1). The port B word lost
its third compare, because in a scan port A's compare with c(3) on the same entry
serves tree 2, so a lane has four compares instead of three. Each word's two
compares are reduced to its range test before the leaves, tree 0 sums the port B
bytes in range and tree 1 the port A bytes, and tree 2 holds both pass counts in
two fields, so the row word is a sum where it was a difference. Tree 1 always
takes port A's length, so no multiplexer chooses between the ports at its
leaves. A compaction entry's code is split over tree 1 (bits 13:10) and tree 2
(bits 9:0), which keeps every tree 16 bits wide.

The steps are given in the table below, with all four runs of each.

| Step | Change | COMB, FF | g8 s1, s2 | g7 s1, s2 |
| --- | --- | --- | --- | --- |
| 1 | 16-entry window, four compares a lane, tree 2 widened to 20 bits for the compaction code | 4,173, 2,682 | 146.8, 159.2 | 137.1, 143.9 |
| 2 | lane valid flags from a count mask rotated by the offset instead of a compare a lane | 4,057, 2,682 | 159.0, 155.5 | 146.7, 139.2 |
| 3 | compaction code over trees 1 and 2, tree 2 back to 16 bits, one leaf mask fewer | 4,050, 2,582 | 152.3, 171.9 | 134.2, 137.1 |

The worst paths of the grade-7 runs of step 3 lie in the control, not in the new
datapath, from the detailed report:

```
g7 s1 (134.2 MHz)  raise_floor_TRELLIS_FF_Q_4 -> below_lowest_TRELLIS_FF_Q_8
                   29 steps, 1.98 ns logic, 4.66 ns routing
g7 s2 (137.1 MHz)  search_width_TRELLIS_FF_Q -> candidate[0]_TRELLIS_FF_Q_47
                   51 steps, 2.66 ns logic, 4.17 ns routing
```

The full frame of runs/alloc-cycles.md now takes 1,398 cycles a sizing pass on
average instead of 2,097, which matches 6 + 1,372 windows + 10 + 3 clocks and the
stand-in's mean response of 7.5 clocks.

### What failed or was not checked

The grade-7 margin of seed 1 is 0.9% on the path from the raised floor to the
first search's failing bound, which the area round left at 138.6 MHz. The area
round's targets of at most 2,500 TRELLIS_COMB and 2,500 FF are both missed now,
the FF target by 82. Only seeds 1
and 2 were run, the ports are unconstrained, and the whole-design synthesis and
pack were not run again. The worst-case sizing pass of section 6.12 (496 blocks
of 33 entries) is counted from the RTL's cycle formula and was not simulated.
Twice the Verilator build of the `raise` case of tests/test_rtl_alloc_channel.py
failed on an invalid precompiled header, while other runs of the same test built
in the same folder under build/integrator. Run again alone, the case passed.

## Pool and search, area round

The unit was rebuilt to cut its size. Out of context it now takes 3,661
TRELLIS_COMB and 2,427 FF instead of 5,253 and 4,366, keeps its 33 EBR and no
MULT18X18D, and reaches 133 MHz on grades 8 and 7 with seeds 1 and 2. The target
of at most 2,500 FF is met, and the target of at most 2,500 TRELLIS_COMB is not.
The ports are those of section 6.14.4, and tests/test_rtl_search.py and
tests/test_rtl_alloc_channel.py pass.

### Commands

The runs use `flow/ooc/alloc.sh` unchanged except that the sources of
slope_search now begin with `rtl/top/ecp5_blackboxes.sv`, because `pool_lane`
instantiates DP16KD.

```
OOC_BUILD=build/search-area/ooc-final3 flow/ooc/alloc.sh slope_search
python3 -m pytest -q tests/test_rtl_search.py tests/test_rtl_alloc_channel.py -m "not full"
python3 -m pytest -q tests/test_rtl_search.py tests/test_rtl_alloc_channel.py -m full
```

The results before (commit f94887a) and after are given in the table below,
Fmax in MHz.

| Build | TRELLIS_COMB | FF | EBR | MULT18 | g8 s1 | g8 s2 | g7 s1 | g7 s2 |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| before | 5,253 | 4,366 | 33 | 0 | 144.8 | 160.4 | 140.0 | 138.0 |
| after | 3,661 | 2,427 | 33 | 0 | 169.0 | 161.1 | 138.6 | 135.6 |

### Cause and fix

The old unit read both EBR ports through two landing stages each (1,152 FF),
compared every lane with the ceiling t(l-1) on both ports, picked compaction
entries through a 36-bit eight-way multiplexer with its own pipeline, compacted
twice for every lossy raise, and kept the 16 layer thresholds in flip-flops read
through two 16-way multiplexers. The new unit reads the pool through port B alone,
in one walk engine that serves scans, sizing and stream walks and compaction. A
scan sums every entry above its candidate and adds the committed layers' bytes to
the target, so it needs no ceiling compare. Compaction moves its entry through the
three adder trees, and a full pool is compacted once, after count scans have found
the floor. The thresholds sit in distributed RAM, leaf masks act on the flip-flop
resets, and a walk forms its window sums as differences of the trees. The EBR
output register replaces the fabric landing register, and the compare results are
registered with the word.

Two mapping effects of Yosys 0.69 set the form of the RTL. A relational operator
on 14 bits takes a carry chain and about 13 LUT4, while the borrow of a
subtraction takes the carry chain alone (24 lane compares: 168 CCU2C and 307 LUT4
against 192 CCU2C). Chained adders in one clock become a `$macc` compressor tree of
LUTs even with `keep` on the middle wires (a four-input sum took 9 CCU2C and 63
LUT4), so every tree level is registered. The 32-state control register also kept
its binary code until one-hot was asked for.

The steps are given in the table below, with all four runs of each.

| Step | Critical path before | Change | COMB, FF | g8 s1, s2 | g7 s1, s2 |
| --- | --- | --- | --- | --- | --- |
| 1 | | one read port, walk engine, trees for compaction, total sums | 3,584, 2,277 | 128.3, 122.5 | 107.8, 107.2 |
| 2 | leaf reset five LUTs after its compare, token test into enables | masks regrouped, store flag registered with the token | 3,744, 2,314 | 143.0, 135.4 | 120.6, 125.3 |
| 3 | compaction keep compare, K-ary width test | both registered | 3,732, 2,316 | 134.8, 145.8 | 111.8, 113.9 |
| 4 | walk start decode into the walk state | walk start registered | 3,738, 2,344 | 145.7, 127.9 | 120.6, 127.3 |
| 5 | floor maximum into the raise decision, token take into pool_full | both registered, a token every other clock | 3,727, 2,364 | 136.1, 135.5 | 126.4, 120.7 |
| 6 | control register coded binary at 32 states | one-hot asked for | 3,647, 2,391 | 159.4, 160.6 | 134.9, 139.1 |
| 7 | | frame end through RESUME | 3,657, 2,391 | 153.2, 156.1 | 145.2, 125.9 |
| 8 | EBR output with a 2.90 ns route to the landing register | DP16KD output register | 3,656, 2,103 | 126.2, 144.3 | 132.3, 131.6 |
| 9 | compare, mask and reset in one clock, long control routes | compare results registered | 3,661, 2,427 | 169.0, 161.1 | 138.6, 135.6 |

Step 7 fixed a fault of the old unit as well. The first entry of the next frame
can arrive while stream walks still run, and its store flag was computed against
the raised floor of the frame before, which the end of the frame clears. It is now
tested again in RESUME.

The worst path of the grade-7 runs of step 9 is the raised floor through the floor
maximum into the failing bound of the first search, from the detailed report:

```
g7 s1 (138.6 MHz)  raise_floor_TRELLIS_FF_Q_4.Q -> floor_now ... CCU2C -> below_lowest_TRELLIS_FF_Q_3
                   2.59 ns logic, 4.63 ns routing
g7 s2 (135.6 MHz)  raise_floor_TRELLIS_FF_Q.Q -> floor_now ... CCU2C -> below_lowest_TRELLIS_FF_Q_8
                   2.86 ns logic, 4.52 ns routing
```

### What failed or was not checked

TRELLIS_COMB stays 46% above its target. Of the 3,187 LUT-eq that Yosys reports,
the scan datapath takes about 1,230 (24 lane compares of 16 cells, three adder
trees of seven adders, the leaf logic and the accumulators), the walk engine about
470 and the control and layer arithmetic about 1,400. nextpnr packs about 15%
more TRELLIS_COMB than that. Reaching 2,500 needs fewer compares and trees (K or
N) or a smaller control, which was not tried.

The sizing walk reads 8 entries a clock instead of 16, so the worst case of section
6.12 rises to 1,846,018 cycles and misses the pool limit by 0.2 ms. The
synthetic frame of runs/alloc-cycles.md is not slowed, since its passes take
2,097 cycles on average at the walk's own rate against 2,386 for the Tier-2 sizer.

Only seeds 1 and 2 were run, the ports are unconstrained, and the unit has not been
timed inside the full device. The whole-design synthesis and pack were not run
again. The frame-end fix has no test of two frames.

## First closure of both units

The hull builder (`rtl/hull`) and the pool and search unit (`rtl/search`) were
placed and routed out of context on the LFE5U-85F CABGA554 at speed grades 8 and
7, against 133 MHz (a third above the 100 MHz alloc clock), with the static
placer and two seeds each. Both units reach 133 MHz on both grades with both
seeds. The tightest run is the hull builder on grade 7 with seed 2, which passes
with no margin (133.3 MHz).

### Commands

`flow/ooc/alloc.sh` runs the steps below for each unit, two place-and-route runs
at a time, and `tools/ooc_summary.py` reads the logs and reports.

```
yosys -p "read_slang -D SYNTHESIS <sources> --top <unit>; synth_ecp5 -nowidelut -top <unit> -json <unit>.json; stat"
nextpnr-ecp5 --85k --package CABGA554 --speed <8|7> --out-of-context --placer static \
  --seed <1|2> --freq 133 --json <unit>.json --report <unit>.g<grade>.s<seed>.report.json \
  --detailed-timing-report --log <unit>.g<grade>.s<seed>.log --quiet
```

Yosys 0.69+post and nextpnr-0.11.1 were used. The results are in the table below.

| Unit | Grade | Seed | Fmax (MHz) | At 133 MHz |
| --- | --- | --- | --- | --- |
| hull_builder | 8 | 1 | 156.0 | pass |
| hull_builder | 8 | 2 | 155.5 | pass |
| hull_builder | 7 | 1 | 136.3 | pass |
| hull_builder | 7 | 2 | 133.3 | pass |
| slope_search | 8 | 1 | 144.8 | pass |
| slope_search | 8 | 2 | 160.4 | pass |
| slope_search | 7 | 1 | 140.0 | pass |
| slope_search | 7 | 2 | 138.0 | pass |

### Utilisation

The utilisation from the same runs is compared with the plan in the table
below. TRELLIS_COMB counts LUT4s, both halves of every carry cell and the LUTs of
distributed RAM.

| Unit | TRELLIS_COMB | Plan LUT | FF | EBR | Plan EBR | MULT18X18D | Plan MULT18 |
| --- | --- | --- | --- | --- | --- | --- | --- |
| hull_builder | 5,900 | 2,400 | 10,762 | 4 | 2 | 20 | 20 to 26 |
| slope_search | 5,253 | 1,800 | 4,366 | 33 | 32 | 0 | 0 |

The multipliers match the plan. Both units are far over the planned LUTs, and
the hull builder also over its EBR. The hull builder's LUTs go mostly to the
context multiplexers of the ten-stage ring (four 70-bit cache points, P and the
next pass), the three compare units with their 54-bit operand subtracters and
the two slope code pipelines. Synthesised alone, earlier versions of a compare
unit and of a slope code pipeline took about 180 and 330 LUT4s. Its FFs come
from the ring itself (ten contexts of about 490 bits) and the operand, product
and landing registers of the compare units. The search unit spends most of its
LUTs on the lane compares and the K adder trees of both ports. An earlier,
one-port version of that datapath took about 2,100 LUT4s on its own, more than
the plan's 1,800 for the whole unit at N = 8 and K = 3. The search unit's EBRs
are the 32 of the pool and one count table, and the hull builder's four are the
point buffer (2), the stack index RAM and the histogram. No restructuring for
LUTs was tried.

### Critical paths

The worst path of every grade-7 run is given below, from the detailed timing
report.

```
hull_builder g7 s1 (136.3 MHz)
  clk-to-q 0.46  pass_weight1_TRELLIS_FF_Q_15.Q
  routing  2.34  pass_weight1[15] (71,55) -> (70,34)
  logic    3.50  pass_weight1_MULT18X18D_B9.P27
  routing  1.04  (70,34) -> (71,35)
  setup          product_low2_TRELLIS_FF_Q_9.M       7.33 ns, 3.96 ns logic, 3.38 ns routing
hull_builder g7 s2 (133.3 MHz)
  clk-to-q 5.05  stack_index.0.0.DOB3
  routing  1.10  stack_index.0.0_DOB3[0] (69,46) -> (67,47)
  routing  0.82  (67,47) -> (64,47)
  setup          read_index3_TRELLIS_FF_Q_4.DI       7.50 ns, 5.46 ns logic, 2.04 ns routing
slope_search g7 s1 (140.0 MHz)
  clk-to-q 0.46  state_TRELLIS_FF_Q_6.Q
  ...      walk start, count fetch and last-block compare, 4.86 ns routing
  setup    walk.block_final_TRELLIS_FF_Q.DI        7.14 ns, 2.29 ns logic, 4.86 ns routing
slope_search g7 s2 (138.0 MHz)
  clk-to-q 0.46  state_TRELLIS_FF_Q_12.Q
  setup    walk.block_final_TRELLIS_FF_Q.DI        7.25 ns, 2.29 ns logic, 4.96 ns routing
```

### Iterations

The first runs were far from 133 MHz, and every step below came from the
critical path of the run before it. The figures are grade 7, seed 1, except the
first row, which gives both seeds.

| Step | Critical path before | Change | Hull (MHz) | Search (MHz) |
| --- | --- | --- | --- | --- |
| first runs | pop count into 300-bit cache multiplexers; threshold fan-out into lane compares | | 58.1, 56.6 | 71.8, 77.5 |
| 1 | decision and cache update in one stage | ring of 8: pops in one stage, selects registered, multiplexers in the next; read path stage before the stack index | 81.1 | 89.2 |
| 2 | EBR outputs into logic (DP16KD 5.1 ns to data out on grade 7) | every EBR output lands in a register (point buffer, stack index, histogram, count table) | 97.6 | 112.5 |
| 3 | request logic, store path, compaction writer, 54-bit leading one | request moved to the stage before the ring start, registered pool write port, grouped leading-one encoder | 111.2 | 110.2 |
| 4 | decision compares on flags computed in the same clock | registered flags: done tests, floor top, window ends, pool full, open block, last row | 127.2 | 127.1 |
| 5 | 3.2 ns route from an operand register to three DSP blocks | one kept operand copy per multiplier, product landing register, ring of 9 | 129.7 | 133.9 |
| 6 | 2.5 ns route from the operand register to its DSP | operands registered twice (ring of 10, 8 slots), registered FIFO heads, lane compares split | 137.9, 134.6 | 127.3, 137.3 |
| 7 | stream walk range compare into the walk FIFO pop (added to the search unit after step 6) | range flag registered with the output word, walk length registered | | 133.8, 126.0 |
| 8 | 5.05 ns EBR output plus 2.9 ns route to the lane data register (126.0 on seed 2) | landing register at every lane output, scan one clock longer | | 131.3, 133.8 |
| 9 | lint clean-up (unused signals, a hidden built-in name, widths) | none | 131.3, 134.8 | 140.0, 138.0 (record) |
| 10 | merge decision through a count compare into the base point multiplexer | registered one-segment flag | 136.3, 133.3 (record) | |

Two attempts went back. Deciding on the target compares and the next bounds in
one clock (to keep a scan at ceil(E / N) + 12) became the critical path at
120.5 and 113.5 MHz on grade 7, and was undone. A merge core that decided on
every hull point in the same clock could not close, so it decides in one clock
and acts in the next.

### What this record does not show

Two paths of the hull builder remain at the limit. Synthesis folds the
register after the stack index RAM into the EBR read port, so the 5.05 ns EBR
output still reaches the index multiplexer in one clock (grade 7, seed 2,
133.3 MHz). The weighting multiplier's 16-bit operand feeds two MULT18X18D,
and its register sits 2.3 ns away from one of them (grade 7, seed 1).

Only seeds 1 and 2 were run. The ports of an out-of-context run are
unconstrained, so input and output delays are not part of these figures. Timing of the units inside the full device is not covered here.
The slack of a passing run was not read beyond its worst path.
