# Whole device on grade 8

The runs below used `tools/flow.py` with Yosys 0.69 (`read_slang --keep-hierarchy`,
`synth_ecp5 -nowidelut -cmp2softlogic -noflatten` from commit 497f56f to 4eaa6e7,
flattened after memory mapping from 2f472aa on) and
nextpnr-ecp5 0.11.1 on the LFE5U-85F, CABGA554, speed grade 8, with
`constraints/pins.lpf`, seed 1 and no allow-unconstrained or allow-fail option.
The pin check passed on every netlist (105 pins, 0 errors).

## Floorplan centred in each half, routed (sources of daea75a)

### Cause

The sources of 6c46ecb add local reset copies to those of 3fe29eb. Placed with the
floorplan of the time, whose channel blocks took the sites nearest the centre
column, grade 8 seeds 1 to 3 again came down to 941, 1,885 and 1,559 overused
wires and rose, and the heat map of seed 1 at iteration 78 held the overuse in the
upper left quarter (8 x 8 tile sums up to 170, the right half almost none). The
comb cells of that quarter's hottest block (X 24 to 47, Y 16 to 39) were 1,102 of
channel 0's pool and search unit, 975 of its hull builder and 707 of its Tier-2
builder, where the mirrored block on the right held channel 2's hull builder with
the assembler. The pool lanes of a channel spanned both block RAM rows, so the
search logic sat on the hull builder's multiplier row between them. The same
placement routed without timing weights (`--no-tmdriv`) came down to 959 and rose
as well, and the heap placer (wirelength 600,986) and a floorplan that put the
pool in one row and the other blocks in the second (588,190) were worse at
iteration 30.

### Fix

`tools/floorplan.py` now gives each channel the sites nearest the centre of its
half of the device, column 33 on the left and 99 on the right (section 13.1.4).
On the netlist of 6c46ecb, seed 1, router2 then came down steadily and routed:

| Seed 1, netlist of 6c46ecb | Wirelength | Iteration 50 | Iteration 100 | Result |
| --- | --- | --- | --- | --- |
| Centre-column floorplan | 577,647 | 1,886 | 941 (least) | rising from iteration 110 |
| Half-centred floorplan | 574,756 | 1,505 | 237 | routed at iteration 315 |

### Runs of daea75a

The netlist of daea75a (the RTP restart and held-frame repairs, the 10-bit
enabling count, the reset copies and the registered crossing-end controls)
synthesizes to 40,400 LUT4, 10,080 CCU2C and 58,942 flip-flops. `tools/flow.py
pnr` ran grade 8 seeds 1 to 4 and grade 7 seeds 1 to 6 side by side on one
machine. Seeds 1 and 3 of grade 8 routed. Seeds 2 and 4 rose again from their
least overuse (848 and 990 overused wires) and were stopped:

| Clock | Target | Before (ba967db) | Seed 1 | Seed 3 |
| --- | --- | --- | --- | --- |
| clk_alloc | 100 | 68.88 | 76.96 | 69.39 |
| clk_mem | 125 | 93.04 | 92.57 | 92.34 |
| clk_eth_tx | 125 | 92.18 | 95.97 | 93.36 |
| link0_clk_p | 100 | 91.02 or more | 106.47 | 102.05 |
| link1_clk_p | 100 | | 111.82 | 111.61 |
| link2_clk_p | 100 | | 85.95 | 93.40 |
| link3_clk_p | 100 | | 95.92 | 100.44 |
| clk_25m | 25 | | 77.91 | 74.79 |

Both runs routed with no allow-fail option and pass the flip-flop legality check
(58,885 flip-flops, no illegal tile) and the SDRAM DQ budget (seed 1: data 3.701
ns, enable 3.920 ns against 5.05). The hold check fails, as before, on
multiplier B pins without a database requirement. The crossing check
(`tools/crossings.py` on the synthesized netlist and each run's report) passes on
seed 1 with 1,416 endpoints, none unsynchronized or over its bound, and fails on
seed 3 with three unresolved paths:

```
crossings: nextpnr reports a path from clk_alloc to clk_eth_tx ending at assembler.scheduler.divide_start_...
crossings: nextpnr reports a path from clk_eth_tx to clk_alloc ending at assembler.scheduler.divider.two_blocks.high_part.block, which the netlist trace did not find
crossings: 1416 crossing endpoints, 0 unsynchronized, 0 over their bound, 3 unresolved: FAIL
```

In seed 3 the placer put the scheduler's two divider multipliers on the free
sites X63/Y34 and X63/Y58, in DSP tiles whose other multipliers belong to
channels 0 and 1. nextpnr gave them CLK1 for clk_eth_tx (REG_INPUTA_CLK, REG_INPUTB_CLK and
REG_OUTPUT_CLK are CLK1) and connected CLK0 to clk_alloc, and its timing then
treats their paths as crossings, so the eth_tx paths into them are not timed.
The half-centred floorplan leaves two multiplier sites free beside channel
multipliers in each of these tiles (known issue 38).

Seed 1 misses two of the figures given before: clk_mem (92.57 against 93.04),
whose worst path runs from channel 3's reader word register across the device to
channel 2's reader (6.52 ns on one net), and link 2 (85.95 against 91.02), whose
receiver and slot writer the placer put near the centre column, far from the
link's pins on the right edge. Seed 3 misses clk_mem only (92.34), on the
crossing end's registered clear to the stream FIFO read pointers of channel 0
(7.44 ns on one net).

The runs of the c0fd2da netlist with the floorplan of 70d43a2 (before the
registered crossing-end controls) had routed grade 8 seeds 1 to 3 as well, with clk_mem
85.40, 94.34 and 87.07 and clk_eth_tx 105.74, 106.83 and 81.39.

![placement of daea75a, grade 8, seed 1](placement-g8.png)

## Repairs and register stages, grade 8 not routed (sources of 3fe29eb)

### What changed

The netlist of 3fe29eb adds to that of 016dcd1 the RTP restart count of the
slot manager, the held-frame count of mem, the reset wait for the counter sweep,
and three register stages against the worst paths of the ba967db run: the SDRAM
read word and valid in each slot reader, one register for the allocation
channels' reset, and a register of each set receiver that ends the host's held
buses. Synthesis gives 40,331 LUT4 (39,972 before), 58,824 flip-flops (58,509)
and 10,074 CCU2C, the pack 65,864 TRELLIS_COMB (78%) and 58,769 TRELLIS_FF, 208
DP16KD and 98 MULT18X18D. The crossing check of the synthesized netlist
(`--structure-only`) finds 1,412 endpoints and none unsynchronized. The host's
held buses now end in 39 set receiver registers a destination clock, against 162
endpoints to clk_eth_tx and 50 to each link clock before.

### Cause of the unconverged routing

A routing run of the 016dcd1 placement of grade 8 seed 2 with
`--router2-heatmap` levelled off at 724 overused wires at iteration 60 and then
grew again with the total wire count (1,447,432 wires and 1,126 overused at
iteration 50, 1,472,633 and 3,547 at iteration 140). At iteration 123 the
overuse lay in a block of tiles from X 16 to 55 and Y 8 to 55, the channel 0
quadrant, which also holds the host unit and the link receivers, and the right
half of the device held almost none. The host tiles carried 1.67 units of heat a
tile against 0.3 to 0.45 for the channel units. The static placer had filled
that area no denser than the rest (300 to 400 LUTs in every 8 x 8 block), and a
bounding-box estimate of the nets crossing it showed them to be mostly nets inside the
hull, search and Tier-2 units (69%) and the host unit (12%).

Routing the same placement without timing-driven routing (`--no-tmdriv`, under
which no arc ignores present congestion) gave the same course: least 544 overused
wires at iteration 72, then rising. The timing-driven weights are therefore not
the cause.

### Placement blockage, withdrawn

Unconnected LUTs fixed in slice D of every tile and in slice C of every other
tile of X 20 to 51, Y 12 to 51, placed with the design and removed before routing,
kept 3 of 8 LUT sites a tile free there. On the netlist of 1df1fd7 (without the
reset wait) this made routing worse, so it was reverted (fd705a2):

| Run | Wirelength | Least overused wires | At iteration |
| --- | --- | --- | --- |
| grade 8, seed 1 | 594,747 | 3,595 | 59 |
| grade 8, seed 2 | 610,868 | 3,548 | 52 |
| grade 7, seed 1 | 610,662 | 4,198 | 55 |
| grade 7, seed 2 | 603,306 | 5,101 | 51 |

The same placements without blockage, on the netlist of 82d8a5e (register stages
only), had reached about 1,700 (grade 8 seed 1) and 1,870 (grade 8 seed 3) before
rising again.

### Runs of 3fe29eb

`make pnr` ran grade 8 seeds 1, 2 and 3 and grade 7 seeds 2 and 3 side by side.
Every run followed the course above. Seeds 1 and 2 of both grades were stopped
once their overuse had risen well above its low point, to leave the machine to
seed 3:

| Run | Wirelength | Iteration 10 | Iteration 40 | Least overused (iteration) | Stopped at |
| --- | --- | --- | --- | --- | --- |
| grade 8, seed 1 | 582,520 | 12,571 | 3,318 | 2,851 (50) | 77, 4,285 |
| grade 8, seed 2 | 573,738 | 11,516 | 2,494 | 1,702 (82) | 110, 2,994 |
| grade 8, seed 3 | 565,714 | 11,575 | 1,917 | 517 (91) | 161, 3,749 |
| grade 7, seed 2 | 574,620 | 13,466 | 3,279 | 2,026 (66) | 107, 3,688 |
| grade 7, seed 3 | 569,818 | 13,039 | 2,081 | 432 (85) | 173, 4,391 |

The seed-3 runs, alone on the machine after the others were stopped, rose from
their low point to about 4,000 overused wires within 80 iterations and were
stopped too.
The grade-8 placements were then routed again with the flow's routing command and
the present-congestion weight rising by 0.1 an iteration, which routed the
grade-7 seed-3 placement (runs/pnr-grade7.md). They did not converge:

| Run | Least overused (iteration) | Stopped at |
| --- | --- | --- |
| grade 8, seed 1 | 2,640 (97) | 130, 4,471 |
| grade 8, seed 2 | 1,368 (103) | 180, 3,226 |
| grade 8, seed 3 | 474 (133) | 230, 2,700 |

The register stages and the RTL repairs were checked in
simulation on grade 8: the unit and top-level testbenches, and the release
gate-level step (smoke case on the netlist synthesized with its parameters), which
passed on 82d8a5e and on 3fe29eb.

## Decode table fix, not yet routed (sources of 016dcd1)

The netlist of 016dcd1 differs from that of ba967db by the link decode table,
which read_slang had filled wrongly (every K28.y decoded as K28.7, so synthesis
removed the idle and alignment detection). The fix adds 97 LUT4 and 60
flip-flops. `make pnr` ran grade 8 seeds 1, 2 and 3 and grade 7 seed 3 side by
side. Placement of each took under 20 minutes. The runs were stopped unconverged
after about 45 minutes of routing, with their overused wires rising again:

| Run | HPWL after legalisation | Least overused wires | Last iteration |
| --- | --- | --- | --- |
| grade 8, seed 1 | 646,758 | 2,193 | 123 |
| grade 8, seed 2 | 634,245 | 647 | 161 |
| grade 8, seed 3 | 651,323 | 1,442 | 142 |
| grade 7, seed 3 | 652,510 | 2,394 | 116 |

The routed figures below and in runs/pnr-grade7.md are of the ba967db netlist.

## Defect fixes laid out again (sources of ba967db)

### What changed

The netlist of ba967db differs from that of 7d05b47 by the fixes of zero
bitplanes up to 63 (one more block RAM in each Tier-2 builder), the frame-number
gap count and the committed-enable synchronizer of the slot manager, the host's
counter rule after a release, the Tier-2 state RAM's read enable, one kept DQ
enable flip-flop a pin fed by a registered release copy from the SDRAM controller,
and the DQ output and enable registers fixed beside their pads by
`tools/floorplan.py` (section 13.1.4). Pack: 65,364 TRELLIS_COMB (78%), 58,394
TRELLIS_FF (69%), 208 of 208 DP16KD, 98 of 156 MULT18X18D.

### Runs

`make pnr GRADE=8 SEED=n` for seeds 1, 2 and 3 ran side by side on one machine.
Seed 3 routed; seeds 1 and 2 placed with longer wires and did not converge:

| Seed | Wirelength | Overused, iteration 10 | Iteration 40 | Result |
| --- | --- | --- | --- | --- |
| 1 | 567,440 | | | stopped unconverged, see below |
| 2 | 569,509 | | | stopped unconverged, see below |
| 3 | 550,148 | 10,221 | 1,089 | routed at iteration 274, router2 577 s |

The ff_legalise check of the seed-3 netlist found 58,394 flip-flops in 10,346
tiles and no illegal tile or slice.

### Timing, seed 3

| Clock | Target MHz | Fmax MHz | Before (7d05b47, seed 1) | Worst hold slack ns |
| --- | --- | --- | --- | --- |
| clk_alloc | 100 | 67.73 | 71.53 | 0.407 |
| clk_mem | 125 | 84.27 | 92.62 | 0.407 |
| clk_eth_tx | 125 | 93.79 | 91.18 | 0.407 |
| clk_25m | 25 | 75.83 | 82.02 | 0.209 |
| link0_clk_p | 100 | 96.17 | 90.11 | 0.407 |
| link1_clk_p | 100 | 92.81 | 93.86 | 0.407 |
| link2_clk_p | 100 | 97.35 | 89.29 | 0.407 |
| link3_clk_p | 100 | 97.14 | 101.69 | 0.407 |
| rgmii0_rxc | 125 | 178.00 | 207.47 | 0.407 |
| rgmii1_rxc | 125 | 210.48 | 199.96 | 0.407 |

The before column is the 7d05b47 netlist routed again on this machine with
`make pnr GRADE=8 SEED=1` (iteration 128, the same figures as the second run
below). The hold check still fails on the divider multiplier's B pins, which have
no hold requirement in the database. The worst alloc path is the per-channel
allocation reset, a LUT output that crosses the device (7.12 ns on one net) into
the feeder's clock enables:

```
Info:   clk-to-q  0.40  0.40 Source alloc_end.status_TRELLIS_FF_Q_1.Q
Info:    routing  3.10  4.40 Net channels[0].entries.load_LUT4_Z_D[1] (32,52) -> (75,33)
Info:    routing  7.12  11.69 Net channels[0].allocation.reset (75,33) -> (27,17)
Info:    routing  2.89  14.76 Net channels[0].allocation.feeder.take_descriptor_LUT4_D_Z (27,17) -> (27,44)
Info: 0.94 ns logic, 13.83 ns routing
```

The worst mem path is again the controller's read data, from row 2 to the
channel 0 reader at row 60 (7.11 ns on one net).

### SDRAM DQ clock-to-pad

`tools/dq_timing.py` on the routed netlist (dq_timing.txt of the run), against the
grade-8 limit of 5.05 ns of section 5.4.1:

| Netlist | Worst data ns | Worst enable ns | Earliest ns | Result |
| --- | --- | --- | --- | --- |
| 7d05b47, seed 1, one merged enable flip-flop | 3.987 | 7.394 | 2.833 | FAIL |
| ba967db, seed 3, registers beside the pads | 3.701 | 3.920 | 2.888 | PASS |

```
dq_timing: grade 8 worst data: 3.701 ns at sdram_dq[23] (0.395 + 1.113 + 2.193)
dq_timing: grade 8 worst enable: 3.920 ns at sdram_dq[1] (0.393 + 0.985 + 2.542)
dq_timing: grade 8 earliest: 2.888 ns at sdram_dq[4] data
```

Grade 7 was not measured. Loading the routed netlist of 7d05b47 into nextpnr with
`--speed 7` to re-time it made router2 route 2,431 arcs again (the re-timing of the
small ring design keeps its routing), so the flow times the DQ pads on the routed
grade only.

### Crossings, seed 3

`tools/crossings.py` found 1,575 crossing endpoints, none unsynchronized, and 154
held-bus endpoints from the host over one destination period (101 before):

| Source | Destination | Kind | Endpoints | Worst ns | Bound ns |
| --- | --- | --- | --- | --- | --- |
| clk_25m | clk_eth_tx | held bus of a handshake | 162 | 10.66 | 8.00 |
| clk_25m | link0_clk_p | held bus of a handshake | 50 | 10.40 | 10.00 |
| clk_25m | link2_clk_p | held bus of a handshake | 50 | 10.27 | 10.00 |
| clk_25m | link3_clk_p | held bus of a handshake | 50 | 10.29 | 10.00 |

![placement of ba967db, grade 8, seed 3](placement-g8.png)

## Floorplan: the whole design routed

### Cause

A routing run of the placement of 7d05b47, seed 1, with `--router2-heatmap`
showed where the overuse stayed once it had levelled off (iteration 27, 14,805
overused wires). A third of it lay in tiles held mostly by the hull builders and a
fifth in those of the pool and search units, with a band across the upper left
quarter and another across the centre. The placer had spread each channel's
multipliers and block RAMs along whole rows: the 22 multipliers of one hull
builder spanned columns 9 to 114 of row 58, and its one-hot cache selects
(`pick9`, `pick_low9`, 140 loads each) spanned up to 90 columns. Hull builder
and search unit of channel 0 sat at opposite corners of the device.

Two other causes were measured and dropped. The packer drives every constant
input from one logic cell (3,356 loads of `$PACKER_GND_NET` across the device),
but moving its 2,728 LUT inputs to 99 local drivers did not lower the overuse
(34,394 overused wires at iteration 4 against 34,019). The largest logic-input
reset (`alloc_side_run`, 919 LUT inputs) was the worst single net, but the
overuse was spread over about 25,000 nets, and the 1,000 worst held a fifth of
it.

### Fix

Commit 6b637fc adds `tools/floorplan.py` to the flow (section 13.1.4). It fixes
the multiplier and block RAM sites of each allocation channel in a quadrant of
its own before the static placer runs, and everything else stays free. The
placer's wirelength fell by 23%:

| Placement of the 7d05b47 netlist, seed 1 | Wirelength | Overused, iteration 10 | Iteration 40 | Routed |
| --- | --- | --- | --- | --- |
| Free | 700,158 | 21,199 | 15,895 | no (stopped) |
| Floorplan (6b637fc) | 537,124 | 9,414 | 791 | iteration 193 |

The floorplan run used the commands of `tools/flow.py` at 6b637fc step by step,
with `--router2-heatmap` added to the routing run. router2 took 1,363 s and
router1 found no arc left to route:

```
Info:     iter=193 wires=1423711 overused=0 overuse=0 archfail=0
Info: Router2 time 1362.69s
Info: Routing 0 arcs.
Info: Router1 time 21.76s
```

| Iteration | 1 | 10 | 20 | 40 | 80 | 120 | 160 | 193 |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| Overused wires | 56,539 | 9,414 | 3,663 | 791 | 109 | 3 | 1 | 0 |

`make pnr GRADE=8 SEED=1` on the sources of 6b637fc repeated the placement
(wirelength 537,124) and routed with no overused wire at iteration 128, in 928 s
of router2; router2 on four threads does not repeat its iterations exactly. Its
Fmax figures differ from those below by up to 14 MHz a clock (clk_alloc 71.53,
clk_mem 92.62, clk_eth_tx 91.18, link clocks 90.11, 93.86, 89.29 and 101.69 MHz).
`SEED=2` placed at wirelength 548,301 but did not route: router2 came down to
547 overused wires at iteration 80 and rose again to 5,109 by iteration 167,
when it was stopped. The floorplan leaves the design routable, but only just.

A variant that also fixed the block RAMs of the link receivers, the memory
unit, the host and the assembler near their pins, with the sides split at column
61 (26 sites a row each), placed at wirelength 534,900 but routed worse: 509
overused wires at iteration 117 against 3 for the channel-only floorplan at
iteration 120, when it was stopped. The flow keeps the channel-only floorplan.

`tools/ff_legalise.py check` on the routed netlist found 57,905 flip-flops in
10,380 tiles and no illegal tile or slice. The utilization is that of the pack in
section 13.1: 64,366 TRELLIS_COMB (77%), 57,905 TRELLIS_FF (69%), 204 of 208
DP16KD and 98 of 156 MULT18X18D.

### Timing

nextpnr exits with an error on the missed clocks, after writing the routed netlist,
the report and the configuration. `tools/timing_summary.py` on the log and report
gives:

| Clock | Target MHz | Fmax MHz | Slack ns | Worst hold slack ns |
| --- | --- | --- | --- | --- |
| clk_alloc | 100 | 68.88 | -4.518 | 0.407 |
| clk_mem | 125 | 93.04 | -2.748 | 0.407 |
| clk_eth_tx | 125 | 92.18 | -2.848 | 0.407 |
| clk_25m | 25 | 82.09 | 27.818 | 0.407 |
| link0_clk_p | 100 | 91.02 | -0.987 | 0.407 |
| link1_clk_p | 100 | 95.45 | -0.477 | 0.407 |
| link2_clk_p | 100 | 103.01 | 0.292 | 0.407 |
| link3_clk_p | 100 | 96.78 | -0.333 | 0.407 |
| rgmii0_rxc | 125 | 174.40 | 2.266 | 0.407 |
| rgmii1_rxc | 125 | 197.98 | 2.949 | 0.407 |
| clk_mem_capture | 125 | no interior paths | | |

The hold check itself still fails, because the Trellis timing database has no
hold requirement for the B inputs of the assembler divider's input-registered
multiplier, so those pins are not checked.

The worst alloc path starts at a block RAM read without output register in the
slot glue (`channels[0].entries`, 4.26 ns clock to output), crosses 28 rows to
the feeder and runs through the Tier-2 builder into a flip-flop's LSR, with 8.89
of its 14.52 ns in routing. The worst mem path carries the memory controller's
read data from row 2 to the channel 0 reader at row 65 (6.28 ns of routing on one
net). Both come from the floorplan: the read data and the slot glue block RAMs
now serve readers and feeders in four corners.

### Crossings

`tools/crossings.py` on the synthesized netlist and this report found 1,571
crossing endpoints, no unsynchronized one, and 101 held-bus endpoints whose
routed delay exceeds one period of their destination clock:

| Source | Destination | Kind | Endpoints | Worst ns | Bound ns |
| --- | --- | --- | --- | --- | --- |
| clk_25m | clk_eth_tx | held bus of a handshake | 162 | 9.08 | 8.00 |
| clk_25m | link0_clk_p | held bus of a handshake | 50 | 10.99 | 10.00 |
| clk_25m | link1_clk_p | held bus of a handshake | 50 | 10.48 | 10.00 |
| clk_25m | link3_clk_p | held bus of a handshake | 50 | 10.33 | 10.00 |

Every other row passed, among them the distributed RAM reads from alloc to mem
(6.65 ns against 8.00) and the fixed-phase capture path (2.05 against 5.50).


### Register stages against the worst paths

Two changes against the worst alloc and mem paths were synthesized and merged
for one routing run: a register copy of the SDRAM read word and valid in every
read client (+198 flip-flops, +14 LUT4), and a two-register input slice of each
allocation channel with a descriptor register in the feeder (+428 flip-flops,
+177 LUT4). Every unit and top-level test passed with them. The static placer
gave longer wirelengths than for 7d05b47 (562,974, 556,504 and 567,779 against
537,124), and none of the three placements routed:

| Run | Least overused wires | At iteration | Last | Stopped at |
| --- | --- | --- | --- | --- |
| grade 8, seed 1 | 1,182 | 98 | 1,487 | 104 |
| grade 8, seed 2 | 2,103 | 55 | 3,011 | 85 |
| grade 7, seed 1 | 3,136 | 59 | 3,144 | 61 |

Main was set back to the routed design (e28e114), and the two changes wait on
their own branches for a design with more routing room. A third change, an output
register on each link receiver's queue, left the link writer's store path at ten
LUT levels, because the mapper spent the freed level inside the writer's write
decision, and was not merged.

### Next fix

Routing room comes first, since the register stages that the worst paths need
made the design unroutable: area cuts in the hull builder, the pool and search
unit and the slot glue, which hold the most congestion, then the register stages
of the branches, a second seed and grade 7. The
held buses from the host to the MACs and link receivers need either a source
register next to the destination or a longer hold in their handshakes.

## Router settings, buffered clock frequencies and the merged area round

### Router settings

The three-channel measurement of the section below sat between 2,000 and 2,900
overused wires with router2's alternate weights, under which the
present-congestion weight stays at its start value. Commit 2f472aa adds three router2 settings
to the placed netlist (`tools/flow.py`, `ROUTER_SETTINGS`): the weight rises by 0.2
an iteration (`router2/currCongWeightMult`) and every net may leave its bounding box
by 5 tiles instead of 3 (`router2/bbMargin/x`, `/y`). The same three-channel
placement then routed with no overused wire at iteration 163, in 32 minutes of
router2 and a clean router1 check.

| Iteration | 1 | 10 | 20 | 40 | 80 | 120 | 163 |
| --- | --- | --- | --- | --- | --- | --- | --- |
| Overused wires | 51,659 | 8,587 | 3,513 | 755 | 39 | 2 | 0 |

That run is a measurement only (channel 3 deleted), and it was timed at 12 MHz
for the reason given next, so the router did not weigh timing and its Fmax
figures (clk_alloc 55.35 MHz, clk_mem 98.31 MHz) say nothing about the design.

### Buffered clocks at 12 MHz

Its report showed every clock as `PASS at 12.00 MHz`. The routing run reads the
placed netlist with `--no-pack`, the LPF puts each frequency on the net in front of
the clock buffer, and the copy to the buffered net, which the flip-flops see, is a
packer step. Every routing run of the flow up to commit 2f472aa was therefore timed
at nextpnr's default. `tools/lsr_globals_route.py` now gives each buffer's output
the LPF frequency of its input (section 13.1.3):

```
Info: constraining clock net '$glbnet$clk_alloc' to 100.00 MHz
lsr_globals_route: 11 buffered clocks constrained from /work/main/constraints/pins.lpf
```

### Flattened synthesis

`synth_ecp5` without `-noflatten` optimises across unit boundaries. Flattening
before memory mapping gave 67,383 TRELLIS_COMB for 4eaa6e7, but `memory_libmap` then
took 479 s on the one flat module. Flattening after the coarse passes and memory
mapping (commit 2f472aa) gives 67,537, against 69,167 with the hierarchy kept, and
took 12 minutes against 21 for flattening first on the same loaded machine.

The netlist of cc42677 (flattened first, 67,383 TRELLIS_COMB, 80%) was placed with
the static placer, seed 1 (wirelength 717,831), and routed with the new settings
and the buffered clocks at their frequencies. router2 went from 66,223 to 19,482
overused wires in 25 iterations, about 3.5 minutes each on the shared machine, and
was stopped for the runs below.

### Merged area round

The structural round of the hull builder, the pool and search unit, the slot glue,
the host unit, the link receiver and the assembler was merged at 7d05b47. With
the flattened synthesis the pack gives the figures below.

| Netlist | TRELLIS_COMB | TRELLIS_FF | LUT equivalent |
| --- | --- | --- | --- |
| 4eaa6e7, hierarchy kept | 69,167 (82.7%) | 60,727 | 66,658 |
| 4eaa6e7, flattened after memory mapping | 67,537 (80.7%) | 60,317 | 63,822 |
| 7d05b47, flattened after memory mapping | 64,366 (77.0%) | 57,905 | 60,779 |

| Unit | 4eaa6e7 | 7d05b47 |
| --- | --- | --- |
| Link receiver and deframer | 4,519 | 4,355 |
| Pass-record parser and hull builder | 13,733 | 13,006 |
| Hull pool and slope-threshold search | 12,746 | 10,676 |
| Tier-2 packet builder | 11,879 | 11,576 |
| SDRAM controller and arbiter | 3,775 | 3,295 |
| Codestream assembler and scheduler | 5,686 | 5,458 |
| Ethernet MAC with stream framing | 3,536 | 2,761 |
| Host registers, frame sync, monitors | 2,564 | 2,227 |
| Slot glue | 8,107 | 7,363 |

The 4eaa6e7 column is the hierarchical synthesis, the 7d05b47 column the
flattened one, counted by cell name (`python3 tools/unit_resources.py`), so part of
each difference is the flattening.

### Routing of 7d05b47

`make pnr GRADE=8 SEED=1` and `SEED=2` placed the netlist of 7d05b47 with the
static placer (wirelength 700,158 and 713,469). router2 stopped at once on both:

```
ERROR: attempting to reserve sink input path wire 'X81/Y15/M2_SLICE' for nets
'channels[3].allocation.hull.code_unit.group_any2_TRELLIS_FF_Q_5_DI' and
'channels[3].allocation.hull.code_unit.msb_distortion3[5]'
```

The hull builder's new 4-to-1 selects use a PFUMX, which selects through M0 of
its slice, and the flip-flop repair had moved a flip-flop into that slice's FF0,
whose data then also comes through M0. Commit 548a1ad keeps moved flip-flops off
such places (section 13.1.2). The repair, the global lines and the routing were
then run again on the same placements (the flow's commands from the repair on).
Seed 1 routed with the flow's settings, seed 2 with `--no-tmdriv` as well, to see
whether the timing weights slow the convergence. Seed 2 was stopped at iteration
20 and seed 1 at iteration 40.

| Placement | Routing | Iterations | First | Least | Last |
| --- | --- | --- | --- | --- | --- |
| 7d05b47, seed 1 | flow settings, timing-driven | 40 | 62,791 | 14,314 (iteration 28) | 15,895 |
| 7d05b47, seed 2 | flow settings, `--no-tmdriv` | 20 | 62,852 | 23,851 (iteration 19) | 24,033 |

Seed 1 fell to 15,822 by iteration 20, about 1.5 minutes an iteration, and then
levelled off between 14,300 and 15,900. At 77% of the logic cells the design is
still well above the 73% that routed. Routing without timing weights was no
faster.


### Cause and next fix

The router settings were the reason the three-channel measurement stalled, so
density alone no longer explains every failure, but the whole design at 77% still
does not converge. The next runs are a routing of the whole design with the heat
map written, to see where the remaining overuse sits, and further structural cuts
there. Another placement of the same density is not expected to route.

## Global lines and the density that routes

The routing logs of every earlier run show that only eight of the eleven clock
buffers got a global line. nextpnr gives lines 0 to 7 only to clocks that also
feed block RAM or multiplier pins (eight clocks here) and takes the buffers in
descending order of name, so the RGMII receive clocks and mem_capture took lines
0, 1 and 6 and clk_alloc, clk_eth_tx and clk_25m were routed through the fabric.
Commit 0e2ce56 renames the buffers (section 13.1.3), and puts the two largest
LSR nets on lines 14 and 15.

```
Info:     routing clock net $glbnet$clk_alloc using global 0
...
Info:     routing clock net $glbnet$clk_mem_capture using global 10
lsr_globals_route: lsr_global_14_net on global 14 from X67/Y95/BDCC0 to 4740 flip-flops
lsr_globals_route: lsr_global_15_net on global 15 from X67/Y0/TDCC10 to 3458 flip-flops
```

The runs below all used the netlist of 0f37120 (its logic is that of 1745e77),
the static placer, the LSR repair and router2 with its alternate weights. The
heap placer (`--placer heap --placer-heap-cell-placement-timeout 0`, seeds 1 and 2)
placed the stripped netlist in 44 and 55 minutes with a wirelength of 945,000
and 901,000 against 751,000 for the static placer, started routing at 90,398 and
86,669 overused wires, and took more than 25 minutes an iteration, so both were
stopped at their second iteration. The last row is a measurement only: the same
design with the allocation channel 3 deleted in synthesis (`delete
pcrd_top/c:channels?3?.allocation` after `hierarchy`), which is not a working
design.

| Netlist | TRELLIS_COMB | Placement | Iterations | First | Least | Last |
| --- | --- | --- | --- | --- | --- | --- |
| 0f37120 | 72,607 (87%) | static, seed 1 | 30 | 72,769 | 31,688 (iteration 23) | 31,939 |
| 0f37120 | 72,607 (87%) | static, seed 2 | 15 | 72,310 | 33,090 (iteration 15) | 33,090 |
| 0f37120, channel 3 deleted | 61,196 (73%) | static, seed 1 | 149 | 51,344 | 2,007 (iteration 131) | 2,115 |
| 4eaa6e7 | 69,167 (83%) | static, seed 1 | 15, then stopped | 65,522 | 22,872 (iteration 15) | 22,872 |

Fabric routing of three clocks was therefore not what kept the whole design from
routing: with every clock on a line the overuse stays near 32,000, as before.
With 11,400 TRELLIS_COMB fewer the same flow came within 2,007 overused wires,
but it stayed between 2,000 and 2,900 from iteration 75 to 149, when it was
stopped, so even 73% has not been shown to route. The cut that the whole design needs is at least
of that size, about one allocation channel's worth of logic spread over the
units, and not the few hundred cells a unit round gives.

A second routing of the three-channel placement wrote router2's heat maps
(`--router2-heatmap`), and `tools/heat_summary.py` gives each tile the unit with
the most logic cells in it. At iteration 43 the hull builders and the pool and
search units hold 63% of the congestion, the search units at 1.75 a tile against
0.36 for the Tier-2 builders, so the next cuts belong in those two units.

```
Unit                                      Tiles    Heat  Share  A tile
Pass-record parser and hull builder        2490    2883  31.9%    1.16
Hull pool and slope-threshold search       1609    2822  31.2%    1.75
Slot glue                                  1306    1172  13.0%    0.90
Tier-2 packet builder                      1492     542   6.0%    0.36
```

The picture of that placement (0f37120) was replaced by the placement of 7d05b47
in the section above.

The units' third and fourth area rounds (host, hull builder, Tier-2 builder) bring
the pack of 4eaa6e7 to 69,167 TRELLIS_COMB (82.7%), 3,440 fewer than 0f37120. Its
static placement, seed 1, was routed for 15 iterations only, and at iteration 15
it had 22,872 overused wires against about 34,000 for 0f37120 at the same
iteration (the repair moved 2,879 flip-flops, mean 1.44 tiles).

### Cause and next fix

Logic density remains the cause. The next fix is structural and of the size of
one allocation channel: fewer and narrower compare and adder stages in the hull
builders and the pool and search units, where the heat map puts most of the
congestion. Until the pack is well below the 73% of the three-channel
measurement, further routing runs of the whole design only repeat the figures
above.

## Routing of 1745e77 with two LSR wires a tile

A logic tile has two clock and two LSR wires, each slice picking one of each
(section 13.1.2), and `tools/ff_legalise.py repair` now keeps two LSR groups a
tile. On the static placements of commit 1745e77 (72,607 TRELLIS_COMB, 60,946
flip-flops) it gave:

```
seed 1: ff_legalise: LSR restored on 24181 flip-flops, 2370 left their tile, 3252 moved, mean distance 1.56 tiles, largest 14
seed 2: ff_legalise: LSR restored on 24181 flip-flops, 2211 left their tile, 3143 moved, mean distance 1.50 tiles, largest 11
```

The first routing of these placements stopped at once on arcs into tiles with
distributed RAM, whose write enable and write clock take LSR1 and CLK1; the
repair now counts those wires, and the runs below routed the repaired
placements with router2 and its alternate weights. Both were stopped, not
converged, when the session's time ran out.

| Commit | Placement | Iterations | First | Least | Last |
| --- | --- | --- | --- | --- | --- |
| 1745e77 | static, seed 1 | 52 | 73,713 | 33,313 (iteration 47) | 33,547 |
| 1745e77 | static, seed 2 | 45 | 72,882 | 32,460 (iteration 37) | 33,505 |

Moving a quarter as many flip-flops did not lower the overuse against a84b613
(32,594 at best), so the congestion comes from the density of the logic rather
than from the repair. The measurement without LSR nets that left 21,088 was a
different placement and stopped at iteration 27.

## Routing of a84b613

No run has routed the whole device yet. Commit a84b613 packs to 73,095 of 83,640
TRELLIS_COMB (87%) and 61,006 flip-flops (73%). The static placer placed it
without the flip-flops' LSR nets in 24 minutes, and `tools/ff_legalise.py repair`
made every tile legal.

```
Info: 	          TRELLIS_FF:   61006/  83640    72%
Info: 	        TRELLIS_COMB:   73095/  83640    87%
ff_legalise: LSR restored on 24205 flip-flops, 7735 evicted, 11265 moved, mean distance 2.37 tiles, largest 12
```

router2 then did not converge. The table below gives the overused wires of each
routing run at its first iteration, at its best and at its last one, when it was
stopped. The runs of 497f56f to cf45f77 routed the placements of those commits,
made the same way.

| Commit | Placement | Router | Iterations | First | Least | Last |
| --- | --- | --- | --- | --- | --- | --- |
| 497f56f | static | router2 | 7 | 138,288 | 77,758 (iteration 4) | 88,447 |
| 0fc91ba | static | router2 | 15 | 121,990 | 36,638 (iteration 7) | 69,324 |
| cf45f77 | static | router2 | 16 | 119,222 | 31,069 (iteration 8) | 59,874 |
| cf45f77 | static | router2, alternate weights | 61 | 73,343 | 23,542 (iteration 42) | 24,716 |
| a84b613 | static | router2 | 10 | 119,955 | 40,441 (iteration 7) | 48,413 |
| a84b613 | static | router2, alternate weights | 35 | 75,736 | 32,615 (iteration 31) | 33,239 |
| a84b613 | static, not timing-driven | router2, alternate weights | 15 | 71,154 | 33,618 (iteration 15) | 33,618 |

The congestion is spread over the middle of the device rather than in one place.
In the router2 heat map of commit cf45f77 at iteration 16, 42,579 nets share the
overuse and the largest share of one net is 703 (`alloc_side_run`, the LSR net of
the allocation channels). The wires used by more than one net are mostly of the
types H02 and V02 (12,765 and 12,426) and wires that the heat map gives no type
(8,402). Routing the placement of a84b613 without the LSR nets and without the
flip-flop moves (not a legal design, a measurement only) left 21,088 overused
wires after 27 iterations against 33,134 with them, so
the repair adds about half again to a congestion that the density alone already
causes. No timing, hold or routed crossing figure exists, and grade 7 was not
placed.


## Cause and next fix

The units are still 1.1 to 2.4 times their LUT estimates (13.1), and at 87% of
the logic cells the placement leaves too few free tile inputs and short wires for
router2. The next fixes, in order: the Tier-2 builder (13,800 LUT equivalents, not
reduced in the last round) and the link receiver, to bring the pack towards 80%;
high-fanout LSR nets on the global network instead of fabric routing; and a
repair that moves fewer flip-flops, for example by moving a flip-flop together
with the LUT that feeds it where that LUT's place in the target tile is free.

## Area rounds and pack

The first attempt (below) did not fit. Rounds of unit reductions followed
(runs/ooc-hull.md, runs/ooc-alloc.md, runs/ooc-tier2.md, runs/ooc-slot.md,
runs/ooc-stream.md, runs/ooc-mem.md, runs/ooc-link.md, runs/ooc-host.md), and then
a carry map of the project's own (flow/carry_map.v, section 13.1). The pack of
each step is given in the table below.

| Commit | Step | Total LUT4 before packing | TRELLIS_COMB | TRELLIS_FF | DP16KD |
| --- | --- | --- | --- | --- | --- |
| 20f943d | before the rounds | not recorded | 104,337 | 88,921 | 213 |
| 5ad910f | round 1 | 80,725 | 86,792 | 51,109 | 209 |
| 4ad831e | round 2 | 76,036 | 82,119 | 65,087 | 204 |
| f821c7c | 16-entry sizing window | 77,457 | 83,712 | 65,707 | 204 |
| aeb9a43 | carry map | 79,174 | 79,177 | 65,719 | 204 |
| 497f56f | small reset groups in logic, constant compares in LUTs | 78,938 | 78,941 | 65,707 | 204 |
| 53f03f0 | hull builder, round 3 | 76,809 | 76,812 | 63,131 | 204 |
| 0fc91ba | search unit, round 3 | 74,581 | 74,584 | 62,391 | 204 |
| cf45f77 | host unit and slot glue, round 2 | 73,868 | 73,871 | 61,632 | 204 |
| a84b613 | assembler, round 3 | 73,092 | 73,095 | 61,006 | 204 |
| 1745e77 | link receiver, round 2 | not recorded | 72,607 | 60,946 | 204 |
| 4eaa6e7 | host round 3, hull builder round 4, Tier-2 builder round 3, MAC and walker fixes | 69,164 | 69,167 | 60,727 | 204 |

The device has 83,640 TRELLIS_COMB and flip-flops and 208 DP16KD. Round 1 moved the
hull builder's block contexts out of its ring, put the search unit on one walk
engine and shrank the slot glue. Round 2 put the hull builder's cached points back
in registers with one-hot selects (flip-flops rise, LUTs fall), shrank the Tier-2
builder and moved a packet-stream FIFO to the packet writer. The sizing window
added 1,593 cells for the worst-case allocation time of section 6.12.

The packed netlist of f821c7c, written with `--write`, held 6,252 TRELLIS_COMB that
nextpnr had added itself, named `$nextpnr_CCU2C_<n>`: one feed-in CCU2C in front of
every carry chain whose first CIN is connected, constants included, and one
feed-out CCU2C behind every connected last COUT. The carry map starts each chain
with a half whose carry out is CI, gives the top carry on the sum of one more half,
and leaves the chain ends open, so the packer adds none.

```
Info:     Total LUT4s:     79174/83640    94%
Info: 	        TRELLIS_COMB:   79177/  83640    94%
Info: 	          TRELLIS_FF:   65719/  83640    78%
Info: 	              DP16KD:     204/    208    98%
```

## Placement of 4ad831e

The place and route of commit 4ad831e (98% TRELLIS_COMB, no carry map) started at
02:42. Global placement ran 723 iterations in 7 minutes with the logic overlap
falling from 99.9% to about 13% and staying there while the penalty rose.

```
Info: iter=723 steplen=1.712858 a=363.970612 penalty=[159.11, 159.11, 159.11, 159.11]
Info: overlap: COMB=13.0%, FF=3.6%, RAM=0.0%, MUL=0.0%
Info: Strict legalising 86587 cells...
```

The legaliser printed nothing more in the next 59 minutes, and the run was
stopped at 03:48 (no exit code of its own). Commit aeb9a43 takes 4.9% fewer
cells, so the runs went on with it.

## Placement of aeb9a43

The place and route of commit aeb9a43 (95% TRELLIS_COMB) was tried with every
placer of nextpnr 0.11.1, seed 1 unless given.

| Placer and options | Outcome |
| --- | --- |
| static, seeds 1 and 3 | global placement to 12.3% logic overlap in 9 minutes, then strict legalisation, stopped after 46 minutes without a result |
| heap, `--placer-heap-beta 0.99` | `ERROR: Unable to find legal placement for cell 'channels[1].allocation.search.scan.leaf0_TRELLIS_FF_Q_34' of type 'TRELLIS_FF' after 10001 attempts` after 2.5 minutes |
| heap, defaults | the same error on the same cell |
| sa | initial placement stuck at 116,500 of 146,078 cells for 20 minutes, stopped |

The cell named in the error is a flip-flop whose LSR net (a synchronous reset) it
shared with one other flip-flop. A larger number of attempts
(`--placer-heap-cell-placement-timeout 1`) did not help, because nextpnr computes
the limit as the square of the cell count in 32-bit arithmetic, which overflows
and falls back to 10,000.

## Flip-flop control sets

The eight flip-flops of an ECP5 logic tile share one clock and one LSR net, so a
flip-flop whose LSR net differs from its neighbours can only go to a tile without
flip-flops or with flip-flops of its own set. `tools/control_sets.py` counted the
groups of the aeb9a43 netlist: 1,060 clock-and-LSR groups, 485 of them a single
flip-flop, and at least 86.4% of the tiles needed for the flip-flops alone.

Commit 497f56f turned the reset of every synchronous-reset group under eight
flip-flops into logic in front of D (section 13.1.2). The groups fell to 376 and
the tile bound to 81.4%, but the placers still stopped: the heap placer with its
default limit failed on `channels[0].allocation.tier2.packet_header_TRELLIS_FF_Q_4`,
a flip-flop of a 16-member group, and both the heap placer without a limit
(`--placer-heap-cell-placement-timeout 0`, seeds 1 and 2) and the static placer
stayed in their first strict legalisation for more than 45 minutes. With every
flip-flop's LSR net removed from the same netlist, the heap placer legalised
each iteration in 16 to 27 seconds and the static placer reached refinement in
13 minutes. Turning all groups under 64 flip-flops into logic would cost 5,604
LUT4, more than the device has left.

`tools/flow.py pnr` therefore places a copy without the flip-flops' LSR nets,
and `tools/ff_legalise.py repair` connects them again and moves flip-flops until
every tile holds one set (section 13.1.2). On the placed netlist of 497f56f,
10,406 of the 10,455 tiles held flip-flops and 3,384 of them mixed LSR groups.

```
ff_legalise: LSR restored on 22040 flip-flops, 6869 evicted, 11363 moved, mean distance 2.58 tiles, largest 28
ff_legalise: moves by distance 0: 668, 1: 3033, 2: 2520, 3: 2063, 4: 1660, 5: 759, 6: 477, 7: 50, 8: 38, 9+: 95
ff_legalise: 65707 flip-flops in 10444 tiles, 0 illegal tiles or slices
```

router1 made no headway on that placement: after 116,000 iterations it still had
311,298 of 342,120 arcs to route, ripping up about half of what it routed, so the
flow routes with router2.

## First attempt

The whole design (`pcrd_top`) was synthesized with `tools/flow.py synth` (Yosys 0.69,
`read_slang --keep-hierarchy`, `synth_ecp5 -nowidelut -noflatten`) and placed with
nextpnr-ecp5 0.11.1 on the LFE5U-85F, CABGA554, speed grade 8, seed 1, `--placer
static`, with `constraints/pins.lpf` and no allow-unconstrained or allow-fail option.
The sources were those of `rtl/files.f` except `slope_search` and `block_walk`, which
were taken with a stream-pass walk port (layer, first and last block of a packet,
answered on the sizer block port, and the pool kept until the packet stream is done).
The Tier-2 builder needs that port for its packet stream, and without it `pcrd_top`
does not elaborate.

### Result

The design does not fit the device. The pin check passes (105 pins, 0 errors) and the
pack step ends normally, but it reports more logic cells than the device has, as given
below.

| Resource | Used | Device | Share |
| --- | --- | --- | --- |
| LUT4 before packing (logic, carry, RAM) | 94,905 | 83,640 | 113 % |
| TRELLIS_COMB after packing | 102,360 | 83,640 | 122 % |
| TRELLIS_FF | 76,258 | 83,640 | 91 % |
| DP16KD | 205 | 208 | 98 % |
| MULT18X18D | 96 | 156 | 61 % |
| TRELLIS_IO | 105 | 365 | 29 % |

Global placement cannot remove the overlap of the logic cells. The overlap figures of
the placer's last reported iterations are quoted below.

```
Info: overlap: COMB=21.5%, FF=5.9%, RAM=0.0%, MUL=0.0%
Info: overlap: COMB=21.4%, FF=5.8%, RAM=0.0%, MUL=0.0%
Info: overlap: COMB=21.4%, FF=5.6%, RAM=0.0%, MUL=0.0%
```

No legal placement was reached, so there is no routing, no Fmax or hold figure for
any clock, no critical path and no placement picture. The first attempt ended during
global placement at iteration 510 after 17 minutes with a non-zero exit that the flow
did not record and no message in its log. The second attempt ran the same command with
its exit code recorded. Its logic overlap stayed between 20.8 % and 22.0 % from
iteration 1,000 to iteration 3,348, while the placer's penalty rose from 426 to 2,774,
and it was stopped after 42 minutes (exit 143).

### Utilisation per unit

The table below sums the Yosys cells of every instance of a unit from
`build/flow/synth/units.txt` (`tools/unit_resources.py`). The LUT equivalent counts a
CCU2C and a TRELLIS_DPR16X4 as two LUT4 each. The plan columns are the resource table
of the architecture for all instances of the unit. The slot glue is the slot writers,
slot manager, pass-entry readers, packet-stream writers, their FIFOs, the allocation
feeders and the crossing ends, which the plan does not list.

| Unit | LUT4 | CCU2C | DPR16X4 | LUT equivalent | Plan LUT | EBR | Plan EBR | MULT18 | Plan MULT18 |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| Link receiver and deframer (4) | 4,185 | 583 | 72 | 5,495 | 3,600 | 8 | 8 | 0 | 0 |
| Pass-record parser and hull builder (4) | 14,586 | 3,224 | 292 | 21,618 | 9,600 | 16 | 8 | 80 | 104 |
| Hull pool and slope-threshold search (4) | 9,527 | 4,144 | 76 | 17,967 | 7,200 | 132 | 128 | 0 | 0 |
| Tier-2 packet builder (4) | 13,649 | 1,456 | 192 | 16,945 | 12,000 | 20 | 32 | 12 | 0 |
| SDRAM controller and arbiter | 3,578 | 436 | 8 | 4,466 | 3,000 | 4 | 4 | 0 | 0 |
| Codestream assembler and scheduler | 4,358 | 742 | 53 | 5,948 | 2,500 | 7 | 8 | 0 | 0 |
| Ethernet MAC with stream framing (2) | 2,366 | 554 | 0 | 3,474 | 5,200 | 0 | 4 | 0 | 0 |
| Host registers, frame sync, monitors | 3,024 | 314 | 0 | 3,652 | 1,500 | 2 | 2 | 0 | 0 |
| Slot glue | 9,157 | 1,684 | 240 | 13,005 | none | 16 | none | 4 | none |
| I/O ring, PLL and top level | 102 | 9 | 0 | 120 | none | 0 | none | 0 | none |
| Total | 64,532 | 13,146 | 933 | 92,690 | 44,600 | 205 | 194 | 96 | 104 |

The hull builder, the pool and search and the assembler each take more than twice
their planned LUTs, and the Tier-2 builder and the host about 1.4 and 2.4 times. The
hull builders also hold 34,352 flip-flops, 45 % of the device's, in their eight-stage
block rings. The slot glue adds 13,005 LUT equivalents that no plan line covers.

### Cause and next fix

The cause is the size of the units, not placement or timing. Even without the slot
glue the units need about 79,600 LUT equivalents, and nextpnr packs about 8 % more
TRELLIS_COMB cells than its own LUT4 count before packing (102,360 against 94,905), so the design can only be
placed once its units come close to their planned sizes. The next fix is in the units
themselves, largest first: the hull builder (context ring and point buffer width), the
pool and search (the K adder trees and the compaction datapath) and the Tier-2 builder,
then the slot glue (its region counters and the 64-word staging of each packet-stream
writer). The place and route is repeated once the pack step reports TRELLIS_COMB below
the device size.

### Not checked

Timing of every clock, hold, the crossing delays and the grade-7 image were not
reached. The per-unit figures come from the hierarchical synthesis, in which Yosys
optimizes across no unit boundary; the flattened netlist has 64,039 LUT4 and 12,634
CCU2C.
