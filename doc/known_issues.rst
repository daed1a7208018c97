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
     - The design does not fit the device
     - Yosys synthesis of the whole design recorded in runs/pnr-grade8.md gives
       102,360 TRELLIS_COMB cells after packing against the device's 83,640 (122%),
       76,258 flip-flops (91%) and 205 of 208 EBR (the specification keeps EBR within
       200). The pack of the design as committed, run by tests/test_flow.py::test_pack,
       reports 104,337 TRELLIS_COMB, 88,921 flip-flops and 213 EBR. The four allocation channels take 58,200
       LUT equivalents against 28,800 in the estimates: the hull builder's interleaved
       stacks are held in flip-flops and multiplexers, and the K = 3 scan datapath of 8
       lanes takes 1,744 cells a channel. The full place and route on grade 8 therefore
       cannot complete, and grade 7 has not been placed. This is the first target to
       close.
   * - 2
     - mem on grade 7 is short of the one-third out-of-context margin
     - Out of context mem reaches 165 to 172 MHz on grade 8 and 142 to 148 MHz on grade
       7 against 166.7 MHz (runs/ooc-mem.md). The grade-7 limit is the link FIFO's EBR
       read without its output register. The fix is DP16KD with REGMODE_B = OUTREG in
       the link FIFO, which also needs the black box and the gate model to carry the
       output register.
   * - 3
     - No hold analysis
     - nextpnr-ecp5 0.11.1 prints no hold figures for the unit runs, so the hold check
       of the release cannot run and counts as failed.
   * - 4
     - RGMII pin timing budget open on the FPGA side
     - Section 9.10 gives the PHY side with assumed figures. The FPGA's input register
       setup and hold, clock insertion delay and bank-4 output skew are not yet taken
       from a routed full-device run.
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
     - The LUT figures of the requirements are estimates. Out of context the link
       receiver takes 1,556 LUTs (900 estimated), the host unit 3,611 (1,500), the
       SDRAM unit 3,571 (3,000) and each MAC 1,845 (2,600). They are listed because
       item 1 makes every unit's size matter.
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
     - Allocation RTL above the model's cost table
     - The hull builder takes 2.89 cycles a pass on a full 1080p frame against the
       1.6 of the model's count, because a long block holds its ring slot, a scan takes
       ceil(E / 8) + 13 cycles against + 12, compaction moves one entry a cycle (about
       E + 3B cycles against E / N + B), and a sizing pass can take one more cycle for
       a block of 33 or more entries (runs/alloc-cycles.md, runs/ooc-alloc.md). The
       hull stays below the bound of one record every 4.8 cycles of section 6.12, but
       the worst-case count of section 6.12 must be redone with these costs.
   * - 12
     - Top-level testbench: full-size cases and the netlist smoke not run
     - The CI cases smoke, four_channels, link_errors, pool_overflow, registers,
       reset_link and reset_mem pass in Verilator, and smoke passes in Icarus with the
       four-state check. Of the cases outside CI, reset_alloc, reset_eth,
       link_clock_stop, phy_link_down and the three murphi cases pass in Verilator.
       worst_case and pool_overflow_full (1920 x 1080) and the smoke case on the
       synthesized netlist have not been run. The latency bound of the small cases is
       a testbench figure (section 14.3.3), not the specification's limit, which only
       the full-size cases check. The Icarus smoke run takes about 14 minutes. After
       an eth_tx reset that rewinds a restarted frame to its first datagram, a mem
       reset before the replay passes the datagrams already built can repeat RTP
       numbers (section 9.9.5). No case covers it.
   * - 13
     - Two unsynchronized crossings
     - tools/crossings.py finds, on the synthesized netlist, that the frozen flags of
       the stream walker and the stream scheduler reach the host's status
       synchronizer from a decode of their end state, which can glitch. Each needs a
       register in its own domain. The check ran on structure only, since no routed
       whole-design run exists.
   * - 14
     - Worst-case allocation cycles of the RTL not recorded
     - The full 1080p, 16-layer synthetic frame of runs/alloc-cycles.md takes 78,404
       hull cycles and 313,240 search cycles in the RTL. The worst case of section 6.12
       (46 passes a block, every layer at its sizing bound) has not been run on the
       RTL, so the latency of section 12 rests on the model's count.
