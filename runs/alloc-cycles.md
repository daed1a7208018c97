# Allocation cycles of a full frame

This record is written by `test_full_frame_cycles` in tests/test_rtl_search.py
(`make full`). The frame is the synthetic 1080p frame of tools/alloc_vectors.py
(seed 3, no hand-made blocks) with 1,185 blocks, 27,138 passes,
13,543 merged segments and 1,255,908 coded bytes, allocated into
16 layers whose budgets add up to 624,992 bytes. Both
testbenches ran in Verilator with no input stalls and an always-ready output, and
the sizer stand-in answered each sizing 0 to 15 clocks after the last block.
Cycles are alloc clocks (10 ns at 100 MHz).

## Hull builder

The lossless floor ended at bin 75 and 11,857 entries were
output. The RTL took 78,105 cycles from the first input to the frame end
(2.88 a pass). The model's cost count for the same blocks
(section 6.11 of the specification) is 43,267 cycles.

## Pool and search

Loading the entries took 26,083 cycles, two a token, and the 16 layers took
313,327 cycles, of which 103,425 were sizing and commit passes seen by
the sizer stand-in. The stand-in takes a block word every clock, so its 74 passes
(1,398 cycles each on average) show the pool's own walk of sixteen
entries a clock. The Tier-2 sizer takes about 2 clocks a block plus 16
(2,386 cycles a pass here), more than this average. The 140
scans would take 209,300 cycles at the model's cost of ceil(E / N) + 12 each,
one clock a scan less than the RTL. The layers are given in the table below.

| Layer | Threshold | Scans | Sizings | Cycles |
| --- | --- | --- | --- | --- |
| 0 | 7022 | 14 | 8 | 32,186 |
| 1 | 6785 | 10 | 7 | 24,785 |
| 2 | 6610 | 10 | 6 | 23,381 |
| 3 | 6453 | 9 | 5 | 20,488 |
| 4 | 6319 | 9 | 6 | 21,887 |
| 5 | 6183 | 10 | 6 | 23,404 |
| 6 | 6060 | 10 | 4 | 20,592 |
| 7 | 5930 | 10 | 4 | 20,568 |
| 8 | 5815 | 9 | 5 | 20,454 |
| 9 | 5707 | 5 | 2 | 10,281 |
| 10 | 5580 | 9 | 4 | 19,070 |
| 11 | 5443 | 9 | 4 | 19,089 |
| 12 | 5333 | 9 | 5 | 20,473 |
| 13 | 5199 | 5 | 2 | 10,293 |
| 14 | 5047 | 5 | 2 | 10,276 |
| 15 | 4954 | 7 | 4 | 16,098 |
