# laomedeia-pcrd

Rate-allocation and codestream FPGA of a four-channel 1080p JPEG 2000
contribution encoder. Four Tier-1 links come in, each frame's coded bytes and
pass records are spooled in an SDR SDRAM, a convex hull is built for every
code-block, one slope threshold a quality layer is found against the host's byte
budgets by post-compression rate allocation, Tier-2 packets are written, and four
JPEG 2000 Part 1 codestreams leave as RTP datagrams on two RGMII ports that carry
the same datagrams. The device is an LFE5U-85F in CABGA554, speed grade 8, with
grade 7 built from the same source.

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | datasheet: formats, algorithms, derivations, clocks, resets, latency, resources |
| doc/interface.rst | ports with pins, banks and standards, SPI, register map, where requests meet |
| doc/design_review.rst | review findings with severity, fix and covering test |
| doc/known_issues.rst | missed targets, failing tests and parts not yet built |
| runs/ | records of the runs that decided something |

## Build and test

The tools are Yosys, nextpnr-ecp5 with ecppack, Verilator, Icarus Verilog,
Python 3.11, rumur and OpenJPEG's tools (Debian package libopenjp2-tools). The
Python packages are listed in requirements-test.txt.

The test command, which CI runs through `.ci/run`, is:

    make test

It runs the model tests, the RTL unit testbenches in Verilator and Icarus, the
top-level testbench on short frames, the pin check, lint, synthesis and packing,
and the planted-fault table, and ends with pytest's `N passed, N failed` line.

Other targets:

| Target | What it runs |
|---|---|
| make lint | Verilator lint of the whole RTL |
| make synth | Yosys synthesis of the whole design |
| make pack | synthesis, pin check and nextpnr pack |
| make pnr GRADE=8 SEED=1 | full place and route, with the legality check, timing table, SDRAM DQ clock-to-pad table and placement picture; fails on a missed clock or DQ limit |
| make model | the Murphi models of the slot protocol (rumur), outside CI |
| make full | full-size runs, outside CI |
| make release | full-size runs, four seeds a grade, crossing check and bitstream, from a clean checkout |

`build/` holds every generated file and is not committed. Stages are redone when
the content of their inputs changes.

## Status

The figures below come from the runs recorded in runs/, made on the sources of
the commit that each record names. The test command on a clean checkout of commit
39ff853, with an empty HOME, gave 775 passed, no failure, in 14 minutes.

Met:

- The bit-exact Python model covers the whole function (link deframing and
  compaction, exact hull, floors, K-ary search with header correction, Tier 2,
  codestream, datagrams), with tests at full 1080p geometry, 16 layers and all five
  progression orders. An independent packet-header parser and OpenJPEG parse every
  codestream the model writes, and pictures coded by the model's own Tier-1 coder
  decode bit-exact in opj_decompress.
- The slot protocol and the reset handshake are model-checked in Murphi
  (`make model`, section 11.9). The model leaves out the reset's wait for the
  counter sweep.
- Every unit of the requirements' table has RTL at full width with a unit
  testbench against the model in Verilator and Icarus.
- The top-level testbench passes every CI case in Verilator (short frames on four
  channels, link errors, a pool overflow, register writes, link and mem resets,
  zero bitplanes of 32 to 63, frame-number gaps, a link held in reset, the RTP
  sequence reload, an enabling commit met by the first frame starts, counted
  frames after eth_tx releases, frames lost in mem resets counted as dropped,
  counter clears met by the counter sweep, sixteen enabling commits between two
  frames, a restart kept through a mem reset that removes the frame holding it,
  a frame lost in an eth_tx reset followed by a mem reset) and its smoke case in
  Icarus with the four-state check. The cases outside CI (reset_eth, reset_alloc,
  link_clock_stop, phy_link_down, the three Murphi counterexample cases,
  pool_overflow_full, the 1920 x 1080 worst_case, rtp_sixteen_disabled and
  reset_eth_tx_mem_cut_0_7) pass with every other full test on a clean checkout
  of daea75a (`make full`, 39 passed, runs/top-tb.md).
- The release's gate-level step (the design synthesized with the smoke case's
  parameters runs the smoke case in Verilator with the cell models) passed on
  3fe29eb. On daea75a it was started and not finished (runs/top-tb.md).
- Every block RAM built without read-during-write logic has a simulation
  assertion, seen to fail on a forced collision (tests/test_ram_collisions.py), and
  none fires in the unit or top-level cases.
- The whole design synthesizes and packs into the LFE5U-85F: 65,949 of 83,640
  TRELLIS_COMB (78%), 58,885 flip-flops, 208 of 208 EBR and 98 of 156 MULT18X18D
  at commit daea75a, and the static placer with the project's flip-flop LSR
  repair gives a placement, with every clock on a global line
  (runs/pnr-grade8.md).
- The present sources route on grade 8 and grade 7: with the floorplan centred
  in each half of the device, the grade-8 placements of daea75a, seeds 1 and 3,
  routed at router2
  iterations 285 and 245 with every clock constrained and no allow-fail option,
  and pass the flip-flop legality check. Seed 1 passes the crossing check (1,416
  endpoints, none unsynchronized or over its bound) (runs/pnr-grade8.md). Grade
  7 seed 4 routed at iteration 222 (runs/pnr-grade7.md).
- The SDRAM write data and enable reach their pads within the budget of section
  5.4.1: 3.92 ns against 5.05 on grade 8 (daea75a, seed 1) and 4.39 ns against
  5.26 on grade 7 (daea75a, seed 4). The grade-7
  figure rests on the Trellis grade-7 delay data, which lack six pip classes
  (known issue 29).
- Out of context, the hull builder, the search unit, the Tier-2 builder, the link
  receiver, the SDRAM unit, the slot glue, the MAC and the host unit meet a third
  above their clocks on grade 8 and grade 7 with seeds 1 and 2 (runs/ooc-*.md).
  The host unit's I/O ring check, run with seed 1 only, met every clock on both
  grades on the sources of its last area round.
- The SDRAM arbiter keeps the nominal bus occupancy within 70% and sends every
  worst-case frame in time (runs/mem-arbiter.md). With the RTL's cycle counts the
  worst-case latency is 63.1 ms against 66.7 ms, and the pool is free 0.2 ms
  before the next frame is complete (sections 6.12 and 12).

Open (doc/known_issues.rst):

- Grade 7 of the present sources routed with seed 4 of six (daea75a,
  runs/pnr-grade7.md): clk_alloc 60.98 MHz, clk_mem 67.44, clk_eth_tx 86.63, link
  clocks 80.90 to 93.11. clk_mem and links 1 and 3 are below the grade-7 figures
  of ba967db (76.76 and 83.26), and the run fails the crossing check on the
  multipliers of known issue 38. Seeds 1, 2, 3, 5 and 6 did not converge.
- The routed whole design misses its clocks. On grade 8 (daea75a, seed 1,
  runs/pnr-grade8.md): clk_alloc 76.96 MHz against 100, clk_mem 92.57 and
  clk_eth_tx 95.97 against 125, link clocks 85.95 to 111.82 against 100. clk_mem
  and link 2 are below the figures given for grade 8 before the repairs of
  ba967db (93.04 and 91.02), and seed 3, which misses clk_mem only (92.34), fails
  the crossing check on two multipliers that share a DSP tile with another clock
  (known issues 1 and 38). The hold check fails on both grades on multiplier pins
  without a database requirement. The units take 0.5 to 2.2 times their LUT
  estimates, and the last area round of each reached 2 to 14% of its unit
  against cuts of a quarter to a half.
- The assembler misses the one-third out-of-context margin on both grades (grade 7
  mem 132.2 and 127.7 MHz against 166). EBR is 208, every block RAM of the device,
  against the specification's 200.
- The link input budget (section 4.1.1) is a miss on both grades, because no run
  bounds the clock insertion from the PCLK pin. The RGMII budget is open on the
  FPGA side.
- Counter events that a domain makes while its reset waits for the counter sweep,
  and link error counts of the last sweep before a link reset, are lost. A reset
  phase of one host cycle can read a stale release. The RTP restart count aliases
  after a run of 1,024 frames lost with no end marker, each after an enabling commit
  (known issues 30, 32 and 34).
- Packet-length marker segments are a later requirement.
