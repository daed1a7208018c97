12 Latency
==========

A frame's codestream must be fully sent within two frame periods (66.7 ms at
30 frames/s) of its last pass record. The budget below holds for four channels whose
worst-case frames end together. The search figure is the one derived in section 6.12 at
100 MHz, and the SDRAM figures come from the full-size arbiter run of section 5.8
(runs/mem-arbiter.md).

==================================================  ==========  =========================
Step                                                Worst case  Source
==================================================  ==========  =========================
Drain of the link FIFO into SDRAM                   0.1 ms      section 5.6
Pass-entry reads of four aligned channels           11.1 ms     section 5.8, full-size run
Room made in the pool by four channels together     2.75 ms     section 6.12
Hull, search and header correction                  15.3 ms     section 6.12, 1,528,658
                                                                cycles at 100 MHz
Tier-2 packet streams of four aligned channels      3.9 ms      section 5.8, full-size run
written to SDRAM
Paced sending of the codestream                     30.0 ms     section 9.5
Total                                               63.1 ms     3.6 ms inside 66.7 ms
==================================================  ==========  =========================

The pool and the Tier-2 builder of a channel are free 33.1 ms after the last pass
record, 0.2 ms before the next frame of that channel is complete, so a channel never
waits for its own allocator. Without room made in the pool the figures are 60.4 ms
and 30.4 ms. The hull builder runs while the pass entries are read and keeps up
with them (section 6.12), so its cycles do not add to the reads. Four channels sending together need at most 4 x 5.3 Mb
in 30 ms, about 710 Mb/s on each port, against 1 Gb/s less the framing overhead of
section 9.
