# Allocation input slice and descriptor register

## Cause

In the routing of 7d05b47 with the floorplan (runs/pnr-grade8.md), the worst
clk_alloc path is 14.52 ns long, and 8.89 ns of that is routing. It starts at the read port of the
pass-entry FIFO of channel 0 (`channels[0].entries`, a DP16KD without output
register, 4.26 ns from the clock), crosses 28 rows to the feeder, and passes five
LUTs before it reaches the LSR of `tier2.code.body_sum`:

```
clk-to-q  channels[0].entries.storage.0.0                                 4.263
routing   channels[0].in_word[33]                                         2.798
logic     ...feeder.head_started_LUT4_C_1_Z_LUT4_Z_D_LUT4_D_Z_LUT4_Z      0.180
logic     ...feeder.half_valid_LUT4_A_Z_LUT4_D_1                          0.180
logic     ...tier2.walking_LUT4_B_Z_LUT4_Z                                0.180
logic     ...tier2.code.pass_start_LUT4_Z                                 0.180
logic     ...tier2.code.sum_clear_LUT4_C                                  0.180
setup     ...tier2.code.body_sum_TRELLIS_FF_Q_8                           0.287
```

The feeder decoded the slot word straight from the FIFO output into
descriptor_valid. The Tier-2 builder takes a descriptor ahead of a size request, so
descriptor_valid feeds its size_request_ready, the pass start, and the clear of the
packet sums. The feeder's in_ready returned along the same route to the FIFO's load.

## Fix

Commit e0c9cf0 puts a two-register slice at the top of `alloc_channel`. It holds the
word offered to the feeder and a spare word, and has a registered in_ready. Commit
0c6800d sends each completed descriptor from a register in the feeder. The path now
starts at a register on either side of the feeder. Descriptors come only while the
feeder reads blocks, long before the first size request, so the cycle counts of
section 6.14.5 and the count of section 6.12 are unchanged. The unit and top-level
testbenches compare with the model as before.

The Tier-2 builder's own chain from descriptor_valid through the request choice and
pass start into the sum clear keeps the three LUTs of the routed path, now behind a
flip-flop. A register on the pass start itself would delay every sizing, commit and
stream pass by one clock, so it was not added.

## Figures

`python3 tools/flow.py synth` on commit 0c6800d gives the counts below in
build/flow/synth/stat.txt. The baseline is the same step on 522d600.

| Cells | 522d600 | 0c6800d | Change |
| --- | --- | --- | --- |
| TRELLIS_FF | 57,960 | 58,388 | +428 |
| LUT4 | 39,281 | 39,458 | +177 |
| CCU2C | 9,853 | 9,853 | 0 |
| TRELLIS_DPR16X4 | 896 | 896 | 0 |

The table below counts the same netlists by the instance path at the start of each
cell name, for all four channels.

| Cells of | FF 522d600 | FF 0c6800d | LUT4 522d600 | LUT4 0c6800d |
| --- | --- | --- | --- | --- |
| `alloc_channel` outside its units | 284 | 580 | 151 | 356 |
| `alloc_feeder` | 1,084 | 1,228 | 1,123 | 1,091 |
| Slot glue of the channels | 1,735 | 1,714 | 1,553 | 1,435 |

A channel gains 71 flip-flops in the slice (two words of 34 bits, two valid flags
and in_ready) and 36 in the descriptor register. The slot glue lost 118 LUT4,
because the FIFO's load now sees a registered ready. The feeder synthesized alone
(`synth_ecp5 -nowidelut`) has 496 LUT equivalents and 307 flip-flops, up from 495
and 271.

## Not run

The design was not placed or routed with these commits, so the new clk_alloc
figure and the next worst path are unknown. The FIFO's read port still drives the
slice registers across the channel's distance from the slot glue. That path is
4.26 ns plus routing and one LUT, and it no longer continues into the feeder.
