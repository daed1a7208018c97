Design review
=============

1 Method
--------

The architecture was reviewed before design work by reading the requirements and the
plan only and working concrete cases through it: rates, buffer depths, clock
crossings, resources and pins. A finding stands only with a failing case. A second
reading of the plan and the requirements added findings 11 and 12. Each finding is
kept below with its severity, the fix that is now in the specification and the test
or run that covers it. A row whose test does not exist yet says so.

2 Findings
----------

The findings are listed in the table below. Severity is critical where a channel
produces wrong output or hangs, major where a requirement is missed, and minor where
only a resource estimate is wrong.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - One link packet per pass record pays about 9 bytes of framing on 8 bytes of
       record. A worst-case frame (10 Mb coded, 54,510 records) then needs 531 Mb/s at
       30 frames/s, 110% of the 480 Mb/s link payload.
     - critical
     - One pass-records packet per block and coded bytes in packets of up to 1,024
       bytes (section 4.5 gives the capacity arithmetic).
     - tests/test_link_model.py::test_capacity_of_worst_case_frame and test_worst_case_frame_round_trip (1080p, 46 passes a block); the four-link high-water marks of the full-size run in tests/test_mem_rtl.py::test_arbiter_frame (runs/mem-arbiter.md)
   * - 2
     - A hot-plugged link resets its side of the link-to-mem FIFO with the write
       pointer at 700 and the read pointer at 650. The Gray write pointer returns to
       zero with six bits changing at once, the mem side sees a fill of 1,398 stale
       words, and a toggle handshake flips on reset and signals a frame end that never
       happened.
     - critical
     - A domain in reset has the far side of each crossing flushed and is released
       only after every far side has acknowledged (section 11).
     - formal/run.sh runs slots, handshake and seeded fault bug3; tests/test_rtl_host.py (each domain alone, first access after release); tests/test_mem_rtl.py (link and mem resets mid-traffic); top-level cases reset_link and reset_mem in tests/test_top_resets.py, reset_alloc and reset_eth in tests/test_top.py
   * - 3
     - The host changes weights and budgets during frame n, frame n+1 starts, and frame
       n is searched with the new budgets and the old weights. A change from 4 to 8
       layers between allocation and assembly writes COD with 8 layers over 72
       packets.
     - critical
     - Staging set, commit register and a per-frame snapshot in the slot descriptor
       that every later stage reads (section 10.2).
     - tests/test_rtl_host.py (commit and snapshot collision); top-level case registers in tests/test_top.py
   * - 4
     - Slope codes rise with slope and the plan searched at or above the previous
       threshold, so every layer after the first came out empty.
     - major
     - Per-layer budgets, each threshold searched between the floor and the previous
       threshold, and layer l takes the entries with t(l) < code <= t(l-1) (section
       6.8).
     - tests/test_alloc_frame.py::test_sixteen_layers_fill_to_one_segment (1080p, 16 layers)
   * - 5
     - About 15 hull points a block give 17,775 entries against 16,384, and blocks
       dealt to lanes in turn make one lane overflow first (2,484 entries in a
       2,048-entry lane for a one-column textured colour bar), after which the quarter
       rule frees nothing.
     - major
     - Lossless floor from a histogram of segment bytes against the sum of budgets,
       entries striped across lanes by index, capacity set from measured hull counts,
       and the lossy raise kept for true overflow (section 6.7).
     - tests/test_alloc_frame.py::test_nominal_frames_take_no_lossy_raise and test_overflow_takes_counted_raise_and_meets_budgets; tools/hull_stats.py on natural pictures (section 6.13); top-level case pool_overflow
   * - 6
     - Three searches a layer and a final exact bisection give about 2.0 million
       alloc cycles a frame at N = 8 and K = 1, not the 0.7 million counted, and four
       aligned channels add 2.7 ms or more of pass-entry reads.
     - major
     - Repeats start from the narrowed interval, the final bisection takes at most 14
       sizings, trial sizings are read only, and N, K and the alloc clock follow from
       the full count (section 6.12).
     - the count of section 6.12 from model/alloc.py; the full-size RTL cycle run of tests/test_rtl_hull.py and tests/test_rtl_search.py (marked full) has not been recorded yet
   * - 7
     - Four aligned channels end frame n+1 while frame n is sending. Fixed-priority
       pass-entry reads hold the bus for 3.5 to 5.7 ms, the assembler FIFOs hold under
       0.2 ms, and a fixed-rate pacer then needs 35.5 ms for a 33.3 ms period.
     - major
     - Weighted round-robin with a guaranteed body-read share while any channel
       sends, and pacing to a per-frame deadline (sections 5 and 9).
     - tests/test_mem_rtl.py::test_arbiter_frame, nominal and worst cases at full size (runs/mem-arbiter.md, every frame sent by 28.0 ms)
   * - 8
     - The Tier-2 state needs at least 56 bits for each of 1,185 blocks (7 EBR against
       4), and a pool for the average frame brings the total to 212 EBR, over the
       device's 208.
     - major
     - Read-only trial sizing that recomputes the tag-tree nodes in every pass
       (section 7.3), at most 8 EBR for the Tier-2 builder, UDP checksums computed upstream so the MACs need no datagram
       buffer, and a total held within 200 EBR (section 13).
     - Yosys synthesis and pack of the whole design, runs/pnr-grade8.md: 204 EBR, over the 200 of the specification, listed in doc/known_issues.rst
   * - 9
     - Three compare units of two wide products need more than the 20 multipliers
       estimated.
     - minor
     - Products of 54 by 16 bits take three MULT18 each, so three compare units take
       18 and the weighting 2, which is 20 a channel (section 6.3).
     - Yosys synthesis of the whole design, runs/pnr-grade8.md: 20 MULT18 a hull builder (80 in all)
   * - 10
     - Link writes in 16-word bursts take about 78% of bus cycles at nominal load.
     - major
     - Link writes, pass-entry reads and packet streams in bursts of at least 128
       words within one row, with the next bank opened during the current burst
       (section 5).
     - the occupancy counter in the full-size nominal run of tests/test_mem_rtl.py::test_arbiter_frame: 62.9% (runs/mem-arbiter.md)
   * - 11
     - Camera 2 is unplugged, so the link 2 clock is stopped. At power-up, or when
       mem is reset alone, mem waits for a flush acknowledge from the link 2 side of
       its FIFO, which has no clock, so channels 0, 1 and 3 send nothing until camera
       2 returns. A PHY that stops RXC does the same to eth_tx, and two domains reset
       together can wait for each other.
     - critical
     - The always-running host domain acknowledges the flush for a side whose clock
       is stopped or which is itself in reset, and that side stays in reset until its
       clock returns and its crossings are cleared (section 11).
     - formal/run.sh runs stops and handshake and seeded fault bug1; tests/test_rtl_host.py (stopped link and PHY clocks, mem and eth_tx released); top-level case link_clock_stop
   * - 12
     - A 16-bit float distortion (5 exponent and 11 fraction bits) rounds pass A (65
       bytes, 66,545) to 66,560 and pass B (150 bytes, 153,566) to 153,536. The true
       slope rises from A to B, so A is not a hull point, but the rounded slopes fall
       and lie on either side of a power of two, so A survives the compare and the
       code merge and a layer can end on it.
     - major
     - Pass entries keep the exact 32-bit distortion with the 16-bit length, 6 bytes
       a pass, and the hull is built on exact products (sections 5 and 6.1).
     - tests/test_alloc_hull.py::test_review_case_drops_pass_a
