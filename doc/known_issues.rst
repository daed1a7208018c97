Known issues
============

1 Open items
------------

The list below holds every missed target, failing or expected-failing test and part
not yet built, with its reason. Each figure names the run that made it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 65

   * - No.
     - Item
     - State and reason
   * - 1
     - The whole design misses its clocks, and some figures are below those given
       before the repairs
     - Commit daea75a packs to 65,949 TRELLIS_COMB against the device's 83,640 (78%),
       58,885 flip-flops (70%), 208 EBR and 98 MULT18X18D. With the floorplan centred
       in each half of the device (section 13.1.4), grade 8 seeds 1 and 3 routed
       (runs/pnr-grade8.md). Seed 1, whose crossing check passes, gives clk_alloc
       76.96 MHz against 100, clk_mem 92.57 and clk_eth_tx 95.97 against 125, and
       link clocks 106.47, 111.82, 85.95 and 95.92 against 100. Two figures are
       below those given for grade 8 before the repairs of ba967db (clk_alloc 68.88,
       clk_mem 93.04, clk_eth_tx 92.18, link clocks 91.02 or more): clk_mem, whose
       worst path crosses the device from one channel reader to another, and link 2,
       whose receiver and slot writer the placer put near the centre column. Seed 3
       misses clk_mem only (92.34) but fails the crossing check (item 38), and seed 2
       rose again from 848 overused wires. On grade 7 (runs/pnr-grade7.md) seed 4 of six
       routed: clk_alloc 60.98, clk_mem 67.44, clk_eth_tx 86.63, link clocks 93.11,
       81.57, 88.60 and 80.90. Against ba967db on grade 7 (clk_alloc 56.08, clk_mem
       76.76, clk_eth_tx 81.14, link clocks 83.26 or more) clk_mem and links 1 and 3
       are lower: the placer put channel 1's packet writer across the device from
       its stream FIFO, whose load depends on the writer's take decision, and the
       run fails the crossing check on item 38. Each seed places the units that sit
       between the channel quadrants differently, and no seed on either grade has
       given every figure at once. The flip-flops that
       the repair moves take their data through M, which nextpnr's own packer also
       uses, and no design on hardware has yet shown that the bitstream sets their
       input select from it.
   * - 2
     - The assembler misses its out-of-context margin
     - Out of context, on the sources of 0cf22fb, the codestream assembler and
       scheduler reaches 145.0 and 151.5 MHz (mem) and 176.4 and 171.4 MHz (eth_tx) on
       grade 8, and 132.2 and 127.7 MHz (mem) and 160.4 and 160.5 MHz (eth_tx) on grade
       7, seeds 1 and 2, against 166 MHz, a third above its 125 MHz clocks
       (runs/ooc-stream.md). The grade 7 mem clock, which had fallen to 122.8 and 122.1
       MHz with the header plan fix, is above its running clock again since the
       replayed frame words pass through the packet stream buffer and the constant-write
       select left the walker's enables. The worst mem paths run through seven or eight
       LUTs of the walker from its phase and bytes left into the enables and phase of
       its context, with three quarters of the delay in routing, and the figures of one
       netlist move by up to 10 MHz between seeds. Several other units pass 133 MHz on
       grade 7 with less than 0.1 ns of slack (the Tier-2 builder, the search unit),
       and only seeds 1 and 2 were run.
   * - 3
     - Hold check incomplete
     - nextpnr-ecp5 0.11.1 prints no hold figures. tools/timing_summary.py takes the
       shortest arrivals of the report and the hold requirements of the Trellis timing
       database instead. On the routed whole design every clock's worst hold slack is
       0.407 ns or more on grade 8 (runs/pnr-grade8.md) and 0.237 ns or more on grade 7
       (runs/pnr-grade7.md), but the check fails on both, because the database has no
       hold requirement for the B inputs of the assembler divider's input-registered
       multiplier and those pins stay unchecked.
   * - 4
     - RGMII pin timing budget open on the FPGA side
     - Section 9.10.13 gives the PHY side with assumed figures. The FPGA's IDDRX1F
       setup and hold and the bank-4 output skew are not taken from the device data
       sheet, whose figures were not found. nextpnr-ecp5 gives the global clock
       lines no delay and the Trellis timing database has no figure for the clock
       network, so no routed run bounds the RXC insertion delay, which must fit with
       the IDDRX1F setup and hold inside the 1.2 ns either side of RXC.
   * - 5
     - MAC counters have no registers
     - Each port keeps seven 32-bit counters (datagrams sent and dropped, ARP requests
       and replies, stream errors, good and bad frames) that have no address in the
       register map and no crossing to the host.
   * - 6
     - A mem reset cuts the frame being sent
     - Section 11.6: a mem reset loses the SDRAM contents, so the frame on the wire is
       cut and counted as dropped. Sending it whole would need a frame buffer after mem.
   * - 7
     - Murphi scopes are split
     - The full scope runs far past five minutes, so section 11.9 splits it into seven
       runs. No run combines two resets with a clock stop, or more than one reset with
       four frames, and the pairs run checks liveness only outside make model.
   * - 8
     - Unit sizes above the estimates
     - The LUT figures of the requirements are estimates. Out of context, in
       TRELLIS_COMB, the hull builder takes 3,701 (2,400 estimated), the pool and search
       unit 3,108 (1,800), the Tier-2 builder 3,187 (3,000), the link receiver 1,321
       (900) and the host unit 2,459 (1,500). In the LUT equivalents of the whole
       design at 7d05b47 (section 13.1) the SDRAM unit takes 3,295 (3,000), the
       assembler 5,458 (2,500) and each MAC 1,381 (2,600). The records are
       runs/ooc-hull.md, runs/ooc-alloc.md, runs/ooc-tier2.md, runs/ooc-link.md,
       runs/ooc-host.md, runs/ooc-mem.md, runs/ooc-slot.md and runs/ooc-stream.md.
       The hull builder was reduced five times, the pool and search unit and the
       assembler four times, the Tier-2 builder, the host unit, the slot glue and the
       link receiver three times, and the other units once. The slot glue, which no
       estimate covers, takes 7,363. The last round of each unit aimed at cuts of a
       quarter to a half and reached 2 to 14%: what remains is mostly the selects,
       compares and adders that the specified throughput needs in every clock, and
       sharing them between steps adds as many select bits as it saves. The items are
       listed because item 1 makes every unit's size matter.
   * - 9
     - Tier-1 truncation search window
     - The model's Tier-1 coder looks 3 bytes back and 6 ahead for each truncation
       length. A long run of near-all-ones bytes could give a valid but longer length.
       It raises an error rather than passing, and it has not happened in testing.
   * - 10
     - Packet-length markers
     - PLT marker segments are a later requirement. The model keeps the packet length
       table and a hook that writes PLT, which is off.
   * - 11
     - Allocation cycles near their bounds
     - Section 6.12 is counted with the RTL's costs. The worst-case search takes
       1,528,658 cycles, and the pool is free 33.1 ms after the last record when four
       channels with a full pool make room together, 0.2 ms before the next frame is
       complete. Hull building, with 53,325 strict-fall merge steps at 15 clocks, takes
       at most 17.5 cycles a record against one record every 19.2 cycles of the shared
       reads. A merge-heavy test frame takes 7.99 cycles a pass (runs/ooc-hull.md). The
       Tier-2 sizing of the 17 x 9 and 256 x 128 test frames takes 10 and 1 cycles more
       than 2 cycles a block plus 16, and the one-layer 1080p commit 1 cycle less
       (runs/ooc-tier2.md). The 640 x 360 test frame with zero bitplanes of 32 to 63
       takes up to 44 cycles more in its first layer, because a first inclusion whose
       zero-bitplane bits pass 32 takes an op for each tree level (section 7.7.3).
   * - 12
     - Top-level testbench limits
     - Every case passes in Verilator on the sources of 3fe29eb: the sixteen CI cases,
       and outside CI reset_eth, reset_alloc, link_clock_stop, phy_link_down, the three
       murphi cases, pool_overflow_full and worst_case (1920 x 1080), the nine in 24
       minutes on five workers (runs/top-tb.md). Smoke passes in Icarus with the
       four-state check. The latency bound of the small cases is a testbench figure
       (section 14.3.3), not the specification's limit, which only the full-size cases
       check. After an eth_tx reset that rewinds a restarted frame to its first
       datagram, a mem reset before the replay passes the datagrams already built can
       repeat RTP numbers (section 9.9.5). No case covers it.
   * - 13
     - Held buses and crossings on the routed grade-8 run
     - tools/crossings.py on grade 8 seed 1 of daea75a (runs/pnr-grade8.md) finds
       1,416 endpoints, none unsynchronized or over its bound. The host's held buses
       end in 39 set receiver registers a destination and arrive in 1.36 to 2.33 ns
       against 8 to 10 ns. The check runs on the routed seeds of a release only,
       and seed 3 fails it on the multipliers of item 38.
   * - 14
     - Worst-case allocation not simulated
     - The full 1080p, 16-layer synthetic frame of runs/alloc-cycles.md runs in the
       RTL. The worst case of section 6.12 (46 passes a block, a full pool of 33-entry
       blocks, every layer at its sizing bound) is counted from the RTL's cycle formulas
       and has not been simulated.
   * - 15
     - EBR above the specification's 200
     - The design takes 208 EBR by count against the 200 that the specification
       allows, every EBR of the device. The synthesis of commit 7d05b47 gave 204, with
       a 9-bit block state in each Tier-2 builder, and the 10-bit state adds one EBR a
       builder. The pool and its count tables take 132, the Tier-2 builders 28, the
       hull builders 16, the slot glue 12, the link receivers 8 (their 8b/10b decode
       tables), the SDRAM unit 4, the assembler 6 and the host 2. The decode tables in
       logic would free 8 EBR for LUTs that item 1 cannot spare.
   * - 16
     - Slot table section does not match the RTL
     - Section 11.3 describes the slot table as one LUT-RAM row a channel behind a
       request pipeline, and formal/slot_pipeline.m models that pipeline. The slot
       manager keeps the table in registers, one-hot a slot state, and updates every
       channel in the clock of its request, so the pipeline model does not describe the
       RTL. The message model (formal/slot_messages.m) still applies.
   * - 17
     - Packet-stream reads in short bursts
     - The architecture moves link writes, pass-entry reads and packet streams in
       bursts of at least 128 words. The packet writer now writes 128-word bursts, but
       the assembler's walker reads packet streams in bursts of at most 32 words into a
       64-word buffer, about 4,700 mem cycles a frame more at nominal load
       (runs/ooc-slot.md).
   * - 18
     - Design rules held by reading, without an assertion
     - Several area reductions rest on rules that no assertion or proof checks; the
       tests pass with them. The hull builder's point buffer, stack index RAM and
       histogram, and the search unit's count table, are read in every clock, so their
       read-during-write assertions cover only the reads whose data the pipeline takes
       (a request owner, an entry take or floor step, a count fetch). Which reads are
       taken is known by reading the pipelines. The hull builder frees its slots in the
       order it takes them, so a count replaces the busy flags. The search unit's
       budget input must hold for a whole layer. The host's high-water and peak logic
       assumes that a fetch and a clock-out never hit the same register in one cycle,
       and the MDIO master that MDIO_COMMAND holds while busy. The assembler's pacing
       divider uses the MULT18X18D declaration in rtl/hull/compare_unit.sv. The packet
       writer counts a run's words in its cursor's low bits, which holds while the
       allocation channel sends the stream before the table.
   * - 19
     - Test races without load-file distribution
     - tests/test_rtl_search.py, tests/test_rtl_stream.py and tests/test_rtl_slot.py
       can fail when pytest-xdist spreads one file over several workers, because the
       workers build the same simulator image or write the same trace file at once.
       The test command uses --dist loadfile, which keeps a file on one worker.
   * - 20
     - Top-level checker looser with link-down windows
     - Since a datagram resent after an eth_tx reset legitimately appears twice,
       tools/top_check.py matches each copy on one port against every copy on the
       other. When a port has a link-down window, the checker no longer catches the
       two ports sending a different number of copies of one datagram, and it has no
       unit test for repeated datagrams.
   * - 21
     - Flip-flops without LSR beside LSR nets in one tile
     - tools/ff_legalise.py lets slices whose flip-flops have no LSR net share a tile
       with one or two LSR nets. Such a slice's MUXLSR is left unconnected, which is
       the state nextpnr gives every slice without LSR, and the Trellis database lists
       both LSR0 and LSR1 of MUXLSR as set bits, so the unconnected state selects
       neither. tests/test_ff_legalise.py routes a tile with two LSR nets and a free
       slice and checks the configuration, but no device has run such a bitstream.
   * - 22
     - LSR nets on global lines are timed only to their buffers
     - The two largest LSR nets run on global lines 14 and 15 (section 13.1.3).
       nextpnr gives the spine and branch of a global line no delay, so its timing
       report counts these nets only up to the buffer input, and no figure bounds
       the insertion delay of the line against the alloc and mem periods.
   * - 23
     - Host ring check near its limit on grade 7
     - After the third host area round, the I/O ring check of flow/ooc/host.sh met
       every clock on grade 8, but on grade 7 seed 1 clk_mem reached 117.70 MHz
       against 125 MHz, on a path from the SDRAM DQ output logic of pcrd_io across the
       top of the device, outside the host unit. After the fourth round (sources of
       88b7916) the same check met every clock on both grades, clk_mem at 134.54 MHz
       on grade 7 (runs/ooc-host.md). The path lies outside the host unit, so its
       figure follows the placement, and the script runs seed 1 only.
   * - 24
     - Hull builder rules without a covering test
     - The fourth hull round keeps a flag per pass that P has popped once in the
       current turn. Every test passes with the flag removed, so no test frame
       reaches the case it covers. The unit's grade-7 margin at 133 MHz fell from
       6.4% to 2.9% (runs/ooc-hull.md). The hand-placed carry adder select_add is
       checked against Yosys's CCU2C simulation model only.
   * - 25
     - A stopped clock that returns before its reset is not model-checked
     - The host keeps a domain that lost its clock marked gated until its reset is
       asserted, but the clock itself is not gated (section 11.5). The slot-protocol
       model treats the mark as a clock gate, so a gated domain takes no step there.
       In the RTL a clock that returns while the crossings close runs the domain,
       unreset, until the reset is asserted, and no model run or testbench case covers
       that interval.
   * - 27
     - Limits of the frame-number gap count
     - The slot manager compares bits 27:0 of the frame number (section 11.8). A
       Tier-1 device that restarts after 2^27 or more frames (51.8 days at 30 frames/s)
       can show as a rise and add up to 4,095 dropped frames. A gap of more than 4,095
       frames (2.3 minutes at 30 frames/s) is counted as 4,095, and frames still
       waiting to be counted at a mem reset are lost. The gap count is tested in
       slot_manager_tb only.
   * - 28
     - Link input budget missed on both grades
     - Section 4.1.1: with the assumed Tier-1 skew of 0.50 ns, board skew of 0.20 ns
       and the IDDRX1F setup and hold of the Trellis timing database, the lanes keep
       1.49 + T ns of setup and 1.60 - T ns of hold on grade 8 (1.44 + T and
       1.58 - T on grade 7). T, the clock insertion from the PCLK pin to the
       IDDRX1F less the data pin's own delay, is bounded by no run, and the data
       sheet figures for this input were not found, so the budget is not met. The
       lanes have no delay element that could be set against T, and the pinout
       freezes with the grade-8 release.
   * - 29
     - SDRAM write budget on grade 7 rests on incomplete delay data
     - Section 5.4.1 limits the latest clock-to-pad of the DQ data and enable
       registers, which sit in the fabric beside their pads, to 5.05 ns on grade 8
       and 5.26 ns on grade 7. The routed whole design of ba967db gives 3.92 ns on
       grade 8 and 4.39 ns on grade 7 (seed 3 on each, runs/pnr-grade8.md and
       runs/pnr-grade7.md). The routed grade-7 run of 3fe29eb gives 4.39 ns (4.145 ns
       data, 4.390 ns enable). The README and doc/interface.rst give the budget as
       met on both grades with these runs. Grade 8 of the present sources has no
       routed run (item 1).
       The Trellis grade-7 interconnect data lack six pip classes
       of grade 8, so a grade-7 route through one of them may be timed short.
       tools/dq_timing.py can raise a re-timed route to its grade-8 figure, but
       loading a routed whole design on the other grade makes nextpnr route it again
       (2,431 arcs from grade 8 to 7, and a grade-7 to 8 re-time did not finish in an
       hour), so the grade-7 routes of the whole design are not compared with
       grade 8. On the small ring design of tests/cases/dq_pins, whose re-timing keeps
       its routing, the same registers give 4.48 ns on grade 7.
   * - 30
     - A reset phase of one host cycle can read a stale release
     - When a domain's reset cause ends in the host cycle that asserts its reset,
       host_reset_control spends one cycle in RESET and then waits in RELEASE for the
       domain's released reset to come back. The feedback synchronizer may not yet
       have seen the assertion, so the domain can count as running about two host
       cycles after the assertion, before its release has come back (section 10.7).
       A signal probe in the host testbench saw no cycle in which the host treated a
       domain as running while its reset was asserted, but the handshake does not
       exclude it, and neither the slot-protocol model nor a testbench case reaches it.
   * - 32
     - Events late in a close are lost
     - The reset of mem, alloc or eth_tx waits until the counter sweep has read every
       counter after the domain's crossings closed (section 10.7), but an event that
       the domain makes during that wait, after the sweep's last read of its counter,
       is still lost with the reset. Such an event is a frame-number gap that the
       slot manager announces while mem waits, at most four in the 29 us of the
       longest wait. The link domains do not wait, and a link's CRC, code and record
       error counts are no longer taken once the link closes, so the errors after the
       last sample the sweep took, up to one sweep (28 us) before the close, are lost
       with a link reset.
   * - 33
     - Gate-level check covers the smoke case only
     - The release's gate-level step synthesizes the design with the smoke case's
       parameters and runs that case in Verilator with the project's DP16KD and
       MULT18X18D models and the Yosys ECP5 cell models. It passed on 82d8a5e and on
       3fe29eb, after the link decode table had been corrected (7c1535c: read_slang
       had run a case's default item after the matching one when filling the table).
       No other case runs on the netlist. The register defaults of host_registers are
       also filled by functions in an initial block. Those functions hold no case
       statement, but their synthesized contents are not compared with the RTL.
   * - 34
     - Limit of the RTP restart count
     - The slot manager restarts the RTP sequence of a frame whose end marker carries
       a count of enabling commits, ten bits of set word 0, that differs from that
       of the channel's last end marker (section 5.12.2). A frame lost with no end
       marker at the manager, because its link crossing stopped during the fill or a
       start marker came while it filled, can still have taken the count with its
       snapshot. A run of 1,024 such frames, each after an enabling commit, leaves
       the next count equal to the last one, so that frame goes on from the running
       count instead of starting at RTP 31:16. No test reaches it, and
       slot_manager_tb checks that a run of sixteen is seen.
   * - 36
     - Frame counts that can merge or repeat
     - The slot manager gives each channel one drop pulse a cycle, so a link
       crossing drop and an allocation abort of one channel in the same mem cycle
       count as one frame in FRAMES_DROPPED. After an eth_tx reset, a last datagram
       that was sent but not yet confirmed is sent again, so FRAMES_SENT can count
       that frame twice. No test reaches either case.
   * - 37
     - Top-level checker times resets from the register write
     - tools/top_check.py measures the windows around a reset from the
       DOMAIN_RESET write, not from the reset's assertion, which the counter sweep
       wait now delays by up to 29 us. Every case passes within the checker's
       margins (20 us for a datagram sent before the reset, 100 to 300 us to settle),
       but a case whose frame ends near a reset can be judged against the wrong
       side of it.
   * - 38
     - Multipliers of two clocks in one DSP tile
     - The floorplan of section 13.1.4 leaves multiplier sites free beside channel
       multipliers (columns 62 and 63 of rows 34 and 58), and the placer can put the
       assembler's divider multipliers (clk_eth_tx) there. nextpnr then drives them
       from CLK1 and connects CLK0 to clk_alloc, and its timing treats their paths
       as crossings, so the eth_tx paths into them are not timed. The crossing check
       fails such a run with unresolved paths, as it did on grade 8 seed 3 of
       daea75a (runs/pnr-grade8.md). The floorplan does not yet keep the free sites
       in whole DSP tiles.
   * - 39
     - Walker and restart-flag assumptions not tested
     - A stream walker frozen in W_LOAD or the first W_CONTROL cycle of a newly
       taken frame leaves ring entry 0 unwritten while the frame is already
       active, so after the crossing opens again it may read an older frame's
       context from that entry. No run has shown it. The slot manager's register
       that carries restart flags through a mem reset, like the walker's kept
       sequence number, takes the mem reset as a data enable and relies on the
       reset being asserted only while mem's crossings are closed, so that the
       flags are not changing when it asserts.
