# Whole device on grade 7

The runs below used `make pnr GRADE=7 SEED=n` (`tools/flow.py`, Yosys 0.69,
nextpnr-ecp5 0.11.1, `constraints/pins.lpf`, no allow-unconstrained or
allow-fail option) on the LFE5U-85F, CABGA554, speed grade 7. The netlist is that
of ba967db. Commit 88d423d changes one cast in the slope search and gives a
byte-identical default netlist, so the figures hold for 88d423d as well. The
placement flow is the one of the grade-8 runs (runs/pnr-grade8.md): static
placer on the netlist without LSR nets, flip-flop repair, then router2 with the
alternate weights on four threads.

## Sources of daea75a, floorplan centred in each half

`tools/flow.py pnr` ran grade 7 seeds 1 to 6 of daea75a with the half-centred
floorplan of section 13.1.4 (runs/pnr-grade8.md), side by side with the grade-8
runs. Seeds 1, 2, 3, 5 and 6 came down to 299, 1,580, 2,203, 116 and 254
overused wires and rose again and were stopped. Seed 4 (wirelength 557,262) routed at router2
iteration 222 (605 s), with no allow-fail option, and passes the flip-flop
legality check (58,885 flip-flops, no illegal tile).

| Clock | Target | Before (ba967db) | 3fe29eb, seed 3 | daea75a, seed 4 |
| --- | --- | --- | --- | --- |
| clk_alloc | 100 | 56.08 | 48.11 | 60.98 |
| clk_mem | 125 | 76.76 | 77.27 | 67.44 |
| clk_eth_tx | 125 | 81.14 | 82.24 | 86.63 |
| link0_clk_p | 100 | 83.26 or more | 90.81 | 93.11 |
| link1_clk_p | 100 | | 82.43 | 81.57 |
| link2_clk_p | 100 | | 77.36 | 88.60 |
| link3_clk_p | 100 | | 84.20 | 80.90 |

The alloc domain's reset release, the worst alloc path of 3fe29eb (one net of
19.97 ns), now reaches each channel through a local copy. clk_mem is lower: the
placer put channel 1's packet writer at column 88, and its take decision lies
between the stream FIFO's read data and the FIFO's load, so the path crosses the
device twice:

```
Info:   clk-to-q  0.46  0.46 Source channels[1].stream.read_data_TRELLIS_FF_Q_1.Q
Info:    routing  3.97  4.43 Net channels[1].packet_word[32] (40,60) -> (88,54)
Info:    routing  1.45  6.09 Net channels[1].writer.take (88,54) -> (84,54)
Info:    routing  2.68  8.98 Net channels[1].stream.load_LUT4_Z_D[3] (84,54) -> (44,57)
Info:    routing  5.64  14.83 Net channels[1].stream.load (44,57) -> (16,75)
Info: 1.08 ns logic, 13.74 ns routing
```

Links 1 and 3 are also below the figures of ba967db, on the receiver queue to
slot writer paths. The SDRAM DQ budget passes (data 4.034 ns, enable 4.390 ns
against 5.26). The crossing check fails with three unresolved paths on the
assembler's divider multipliers, placed beside channel multipliers of clk_alloc
in one DSP tile (known issue 38), as on grade 8 seed 3.

![placement of daea75a, grade 7, seed 4](placement-g7.png)

## Sources of 3fe29eb, routed with the slower congestion rise

Grade 7 seeds 2 and 3 of the 3fe29eb netlist (repairs and register stages) were
placed by `make pnr` beside the grade-8 seeds. With the router settings of that
time (present-congestion weight rising by 0.2 an iteration) seed 2 reached 2,026
overused wires at iteration 66 and seed 3 432 at iteration 85, after which both
rose again (runs/pnr-grade8.md gives the cause as far as it was found). The same
placements were routed again with the flow's routing command and the weight rising
by 0.1 an iteration. Seed 3 came down steadily and routed:

| Iteration | 20 | 60 | 100 | 140 | 200 | 260 | 319 |
| --- | --- | --- | --- | --- | --- | --- | --- |
| Overused wires | 7,806 | 2,325 | 507 | 200 | 81 | 11 | 0 |

router2 took 1,113 s, and router1's legality pass and the flip-flop legality check
(58,769 flip-flops in 10,397 tiles, no illegal tile or slice) were clean. Seed 2
was stopped at 2,768 overused wires at iteration 100, still rising. tools/flow.py
now carries the rise of 0.1. The seed-3 placement came from `make pnr GRADE=7
SEED=3` and its routing from the flow's command with that setting, not from one
`make pnr` run, and router2 on four threads is not repeatable run to run.

| Clock | Target MHz | Fmax MHz | ba967db, seed 3 |
| --- | --- | --- | --- |
| clk_alloc | 100 | 48.11 | 56.08 |
| clk_mem | 125 | 77.27 | 76.76 |
| clk_eth_tx | 125 | 82.24 | 81.14 |
| clk_25m | 25 | 64.50 | |
| link0_clk_p | 100 | 90.81 | 83.26 to 89.89 |
| link1_clk_p | 100 | 82.43 | |
| link2_clk_p | 100 | 77.36 | |
| link3_clk_p | 100 | 84.20 | |
| rgmii0_rxc | 125 | 154.85 | |
| rgmii1_rxc | 125 | 157.78 | |

The worst alloc path is now the alloc domain's release from the host reset
synchronizer, one net detoured across the device:

```
Info:   clk-to-q  0.46  0.46 Source host.resets[5].release_sync.released_n_TRELLIS_FF_Q.Q
Info:    routing  19.97  20.43 Net domain_reset[5] (40,35) -> (88,92)
Info: 0.82 ns logic, 19.97 ns routing
```

The worst mem path runs through the packet writers' frame-end logic (2.12 ns
logic, 10.82 ns routing), and the SDRAM read data no longer appear among the worst
paths. Hold slack is 0.237 ns or more on every clock, and the check fails as before
on the divider multiplier's B pins, which have no hold requirement in the
database. The crossing check passed: 1,412 endpoints, none unsynchronized and none
over its bound (333 held-bus endpoints over their bound on ba967db). The host's
held buses end in the set receivers at 2.21 to 2.62 ns against 8.00 and 10.00:

```
crossings: 1412 crossing endpoints, 0 unsynchronized, 0 over their bound, 0 unresolved: PASS
clk_25m          clk_eth_tx         held bus of a handshake               39     2.21      8.00             pass
clk_25m          link2_clk_p        held bus of a handshake               39     2.62      10.00            pass
```

The SDRAM DQ registers reach their pads within the grade-7 budget of 5.26 ns:

```
dq_timing: grade 7 worst data: 4.145 ns at sdram_dq[3] (0.460 + 1.252 + 2.433)
dq_timing: grade 7 worst enable: 4.390 ns at sdram_dq[15] (0.460 + 1.147 + 2.783)
dq_timing: grade 7 earliest: 3.103 ns at sdram_dq[0] data
```

The picture runs/placement-g7.png shows this placement. The figures below are of
ba967db.

## Runs

Seeds 1 to 4 ran side by side on one machine. Seed 3 routed. Seeds 1, 2 and 4
were stopped after seed 3 had routed, while they still had about 11,000 to
13,000 overused wires.

| Seed | HPWL after legalisation | Overused, iteration 10 | Iteration 40 | Iteration 100 | Result |
| --- | --- | --- | --- | --- | --- |
| 1 | 639,462 | 12,715 | 3,882 | 6,549 | stopped at iteration 127, least 3,462 |
| 2 | 642,584 | 12,852 | 2,769 | 3,123 | stopped at iteration 150, least 2,067 |
| 3 | 628,437 | 11,789 | 1,371 | 151 | routed at iteration 339, router2 656 s |
| 4 | 649,448 | 12,992 | 3,384 | 5,707 | stopped at iteration 127, least 2,697 |

The ff_legalise check of the seed-3 netlist found 58,394 flip-flops in 10,369
tiles and no illegal tile or slice. Its placement picture was replaced by that of
3fe29eb.

## Timing, seed 3

`tools/timing_summary.py` on the log and report of seed 3:

| Clock | Target MHz | Fmax MHz | Grade 8, seed 3 | Worst hold slack ns |
| --- | --- | --- | --- | --- |
| clk_alloc | 100 | 56.08 | 67.73 | 0.437 |
| clk_mem | 125 | 76.76 | 84.27 | 0.237 |
| clk_eth_tx | 125 | 81.14 | 93.79 | 0.471 |
| clk_25m | 25 | 67.98 | 75.83 | 0.471 |
| link0_clk_p | 100 | 83.26 | 96.17 | 0.471 |
| link1_clk_p | 100 | 86.10 | 92.81 | 0.471 |
| link2_clk_p | 100 | 86.83 | 97.35 | 0.471 |
| link3_clk_p | 100 | 89.89 | 97.14 | 0.471 |
| rgmii0_rxc | 125 | 173.34 | 178.00 | 0.471 |
| rgmii1_rxc | 125 | 173.01 | 210.48 | 0.471 |

Every clock but clk_25m and the RGMII receive clocks misses its target. The hold
check fails as on grade 8, on the B pins of the scheduler divider's multiplier,
which have no hold requirement in the database. The worst alloc path starts at
the read port of the frame entry RAM, whose clock-to-out on grade 7 is 5.05 ns
without the output register, and ends in the Tier-2 reference sums:

```
clk-to-q   5.05   channels[1].entries.storage.0.0
routing    3.33   channels[1].in_word[33]
routing    1.39   channels[1].allocation.tier2.pass_start
routing    2.61   channels[1].allocation.tier2.code.sum_clear_LUT4_C
setup      0.36   channels[1].allocation.tier2.code.references_sum
total     17.83
```

The worst mem path runs from the assembler's announce pointer through the
packer's payload address into the body buffer's head address (13.03 ns, 6.30 ns
on one net).

## SDRAM DQ clock-to-pad

`tools/dq_timing.py` on the routed netlist, against the grade-7 limit of 5.26 ns
and the floor of 0.10 ns of section 5.4.1:

```
dq_timing: grade 7, sdram_dq registers on clk_mem, ns (* route raised to the faster grade's)
dq_timing: grade 7 worst data: 4.034 ns at sdram_dq[1] (0.460 + 1.141 + 2.433)
dq_timing: grade 7 worst enable: 4.390 ns at sdram_dq[1] (0.460 + 1.147 + 2.783)
dq_timing: grade 7 earliest: 3.103 ns at sdram_dq[0] data
dq_timing: PASS
```

The registers sit beside their pads as on grade 8, so the routes stay short. The
first run of the check failed on its own consistency test: nextpnr times both
flip-flops of a slice with the database's Q0 clock-to-out (0.460 ns on grade 7),
while the tool took the Q1 figure (0.457 ns) for an FF1 site, which exceeded its
tolerance of 2 ps. The tool now takes the larger of the two for either site.
Its clock-to-pad total comes from nextpnr's arrival and the buffer figure, so the
change moves 3 ps between the clock-to-out and route columns and leaves every
total, and the grade-8 figures, unchanged.

## Crossings, seed 3

`tools/crossings.py` on the synthesized netlist and the seed-3 report found 1,575
crossing endpoints, none unsynchronized, and 333 over their bound. The held buses
from the host are the only rows over their bound, as on grade 8:

| Source | Destination | Kind | Endpoints | Worst ns | Bound ns |
| --- | --- | --- | --- | --- | --- |
| clk_25m | clk_eth_tx | held bus of a handshake | 162 | 10.60 | 8.00 |
| clk_25m | link0_clk_p | held bus of a handshake | 50 | 12.01 | 10.00 |
| clk_25m | link1_clk_p | held bus of a handshake | 50 | 11.61 | 10.00 |
| clk_25m | link2_clk_p | held bus of a handshake | 50 | 10.89 | 10.00 |
| clk_25m | link3_clk_p | held bus of a handshake | 50 | 11.12 | 10.00 |

## Not run

The bitstream was not written, and no other seed was run to the end.
