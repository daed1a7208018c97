# Link receiver out of context

The link receiver (`rtl/link`, top `link_receiver`) is synthesized with
`yosys synth_ecp5 -nowidelut` and placed and routed out of context with
`nextpnr-ecp5 --85k --package CABGA554 --out-of-context --freq 133` on speed
grades 8 and 7. The target of 133 MHz is a third above the 100 MHz forwarded
link clock. `flow/ooc/link.sh` now runs seeds 1 and 2 side by side with
`--placer static` and writes into `$OOC_BUILD` (default `build/link/ooc`).

Commands, from the repository root:

    bash flow/ooc/link.sh
    python3 -m pytest -q -m 'not full' tests/test_link_rtl.py

## Area, shared counter adder

The CRC, code and record counters of the parser now share one adder, with no
change at the ports of the receiver or in its output words. The table gives the
four instances in the whole-design synthesis (`python3 tools/flow.py synth` and
`python3 tools/unit_resources.py`), before at commit 230af88 and after at commit
341ceda, and the out-of-context figures of `bash flow/ooc/link.sh` (grade 8 seed 1,
with the counters built as in the unit tests) and the Fmax of every run.

| Figure | Before | After |
| --- | --- | --- |
| LUT4, four receivers | 3,527 | 3,608 |
| CCU2C, four receivers | 424 | 352 |
| TRELLIS_DPR16X4, four receivers | 72 | 72 |
| LUT equivalent, four receivers | 4,519 | 4,456 |
| Flip-flops, four receivers | 3,008 | 3,220 |
| DP16KD, four receivers | 8 | 8 |
| LUT equivalent of each parser | 745 to 762 | 730 to 743 |
| TRELLIS_COMB, out of context | 1,343 | 1,321 |
| TRELLIS_FF, out of context | 804 | 857 |
| Grade 8, seed 1 | 176.96 MHz | 184.91 MHz |
| Grade 8, seed 2 | 189.72 MHz | 181.79 MHz |
| Grade 7, seed 1 | 151.17 MHz | 161.63 MHz |
| Grade 7, seed 2 | 150.65 MHz | 160.95 MHz |

Cause. Each of the three error counters had its own 16-bit incrementer and a
strobe register in front of it, although a CRC or record error comes at most once
a packet and a code error at most once a cycle.

Fix. The three counts rotate through a queue of three registers, one step a cycle.
The count at the head adds the strobes its counter gathered since its last turn
(at most three, in a 2-bit count), the sum enters the tail of the queue and is
loaded into the counter's port register. One adder thus serves all three, at the
price of 48 flip-flops for the queue, and a port shows an error up to four cycles
after its symbol instead of two (specification, section 4.6). The host samples
the counters every 64 host cycles, so the delay is not seen there.

With this change and the host change of the same branch (runs/ooc-host.md), the
pack step of `tools/flow.py` gives 68,916 TRELLIS_COMB for the whole device,
against 69,167 at commit 230af88.

The goal of 600 LUT equivalents fewer over the four receivers is not met (63). In
the synthesis of the receiver alone with the steps of `flow/synth.ys` the parser
went from 777 to 730, but the same parser comes out between 745 and 762 in the
four instances of the whole design before the change, so about two thirds of that
figure was the spread of the mapping. Removing one part at a time from the parser
alone gives these shares: the frame byte total with its compare about 70, the
descriptor offset adder about 65, the cumulative length check about 65, the
per-block coded byte counter about 55, the record check about 55 and the output
word multiplexer about 75 (it feeds the output queue). Each is a check or a field
that the link format requires at its width. Two more changes were tried and
undone: the expected block index as a fourth entry of the counter queue (4 LUT
equivalents more, because the gathered counts grow to 3 bits and the index needs a
clear), and the output multiplexer as an AND-OR tree on a one-hot copy of the
source (5 fewer, within the spread). The lanes (64 each), the deskew (71), its
queues (22 each) and the output queue (46) were not changed.

The worst path of grade 7 seed 2 runs from a deskew queue's empty flag into its
head register:

    Info:   clk-to-q  0.46  0.46 Source deskew.queue[2].fifo.empty_TRELLIS_FF_Q.Q
    Info:      setup  0.00  6.21 Source deskew.queue[2].fifo.head_TRELLIS_FF_Q_7.DI
    Info: 1.92 ns logic, 4.30 ns routing

The receiver cases of `tests/test_link_rtl.py` and `tests/test_link_model.py`
(56 tests) passed in Icarus and Verilator. The testbench compares every counter
with the model when a case's vectors end, and no case raises an error in its last
four cycles, so the longer delay is not exercised at that point. The whole test
suite (`python3 -m pytest tests -m "not full" -q -p no:cacheprovider -n 4 --dist
loadfile`) passed with 572 tests on the sources of commit 88b7916, among them the
top-level short cases, where the `link_errors` case compares the CRC, code and
record error counters that the host reads with the model.
Only seeds 1 and 2 were placed, and no hold analysis was printed.

## Area, whole design

The receiver was reduced again, this time measured on the whole design with
`python3 tools/flow.py synth` and `python3 tools/unit_resources.py`. The table
gives the four instances together.

| Figure | Before | After |
| --- | --- | --- |
| LUT4 | 4,029 | 3,533 |
| CCU2C | 532 | 424 |
| TRELLIS_DPR16X4 | 72 | 72 |
| LUT equivalent | 5,237 | 4,525 |
| TRELLIS_FF | 3,276 | 3,008 |
| DP16KD | 8 | 8 |
| MULT18X18D | 0 | 0 |

Cause. The top level leaves `frames_good`, `frames_dropped` and `link_losses`
open, yet their counters were built in every instance (59 LUT equivalents and 52
flip-flops each). Each lane compared the decoded value with K28.5 and K28.3 and
the code's six bits with the comma prefix in logic, although the decode table has
spare bits. Each deskew queue chose its next head among the incoming symbol, the
RAM and itself. The parser compared the block index with its count twice and kept
the abort flags in a register of their own.

Fix. A parameter `FRAME_COUNTERS` leaves the three counters out, and the top level
sets it to 0. The decode table entry grew from 13 to 16 bits with marks for the
comma prefix, K28.5 and K28.3, which the EBR holds at no cost. The deskew queue
head is now read from the RAM at the next read pointer, so a symbol written to an
empty queue reaches the head one cycle later than before. The parser compares the
index in `stash_low` only, and a header's result moves on with the stash. An abort
word reads the frame flags directly, and a frame start inside a frame sets the
order class in the flags. Per instance, the parser went from 851 to 753 LUT
equivalents (with the counters left out), a lane from 72 to 64 and a deskew queue
from 40 to 22.

The goal of at least 800 LUT equivalents fewer is not met (712).

Out of context, with the counters built as in the unit tests:

| Grade | Seed | Fmax line |
| --- | --- | --- |
| 8 | 1 | Max frequency for clock 'clock': 176.96 MHz (PASS at 133.00 MHz) |
| 8 | 2 | Max frequency for clock 'clock': 189.72 MHz (PASS at 133.00 MHz) |
| 7 | 1 | Max frequency for clock 'clock': 151.17 MHz (PASS at 133.00 MHz) |
| 7 | 2 | Max frequency for clock 'clock': 150.65 MHz (PASS at 133.00 MHz) |

    Info:         TRELLIS_COMB:    1343/  83640     1%
    Info:           TRELLIS_FF:     804/  83640     0%

The worst grade 7 path now runs from a deskew queue head through the pop decision
and the RAM read into the next head:

    Info:   clk-to-q  0.46  0.46 Source deskew.queue[2].fifo.head_TRELLIS_FF_Q_11.Q
    Info:      setup  0.00  6.64 Source deskew.queue[2].fifo.head_TRELLIS_FF_Q_7.DI
    Info: 1.92 ns logic, 4.72 ns routing

The receiver tests passed in Icarus and Verilator, and the synthesis decode table
test (marked full) was extended to the marks and passed. With `-n 4` and an empty
`build/link`, the workers build the testbenches in one folder at the same time and
the first run can fail to link. A run after one build without `-n` passes. Only
seeds 1 and 2 were placed. The case of a symbol entering an empty deskew queue in
the same cycle as a skew error was not looked at on its own.

## Area

The receiver was reduced without a change at its ports or in its output words.
The table gives the nextpnr figures of grade 8 seed 1 (the cell counts are the
same for every run) and the last Fmax line of each run, all with the static
placer. The before column is the same flow on the sources before the change.
LUT equivalent is LUT4 + 2 CCU2C + 2 DPR16X4 from a synthesis of the receiver
alone with `read_slang --keep-hierarchy`, as in the whole-design flow.

| Figure | Before | After |
| --- | --- | --- |
| TRELLIS_COMB | 1,556 | 1,436 |
| TRELLIS_FF | 880 | 819 |
| DP16KD | 2 | 2 |
| MULT18X18D | 0 | 0 |
| LUT equivalent, receiver | 1,368 | 1,267 |
| LUT equivalent, parser | 950 | 849 |
| Grade 8, seed 1 | 174.46 MHz | 177.59 MHz |
| Grade 8, seed 2 | 171.56 MHz | 180.96 MHz |
| Grade 7, seed 1 | 150.33 MHz | 150.94 MHz |
| Grade 7, seed 2 | 154.56 MHz | 152.98 MHz |

Every run passes 133 MHz. The worst grade 7 path now runs from the word register
through the cumulative length compare into the frame flags:

    Info: Critical path report for clock 'clock' (posedge -> posedge):
    Info:   clk-to-q  0.46  0.46 Source parser.word_TRELLIS_FF_Q_23.Q
    Info:      setup  0.00  6.62 Source parser.flags_TRELLIS_FF_Q_5.DI
    Info: 1.71 ns logic, 4.92 ns routing

Cause. The parser held every packet in a 96-bit byte shift register and built
coded words in a separate 32-bit register, so its output multiplexer chose among
nine 32-bit sources. The frame byte total had its own 32-bit sum register, and
the offset adder added three before a shift.

Fix. Payload bytes now enter one 32-bit word register. The full words of a header
packet move on into a two-word stash, which the follow sequencer also shifts, so
the frame start words always leave from one stash word. Pass entry words are
taken from the word register at the fourth byte of a record, which moves the
cumulative length check from the record's last byte to its fourth. A block's
last coded word is padded by shifting in zero bytes for one to three cycles
while the CRC bytes arrive, instead of writing bytes by lane. The byte total,
the offset, the record count and the last cumulative length are updated in the
cycle after the second descriptor word, the offset with the rounding as a carry.
The output multiplexer now has seven sources, most of them narrow. The parser
went from 950 to 849 LUT equivalents and from 558 to 497 flip-flops.

The goal of 1,000 LUT equivalents a receiver is not met. What remains of the
parser is mostly function of the link format: six 16-bit error counters (about
110), the CRC (about 65), the header, record and frame end checks with the 32-bit
byte total (about 210), and the packet sequencer. These shares come from removing
one part at a time from the parser alone. The three lanes (189), the deskew
queues (117), the deskew (66) and the output queue (46) were not changed.

A padded word now leaves up to three cycles later than before. An abort word
after a loss of alignment waits for a padding in progress, so that the block's
last word still comes first. If the output queue is full at that point and the
link drops in those cycles, the dropped word no longer adds the overflow class to
the abort word, because the frame is already closed. No test covers that case.

A receiver case (excess) was added to `tests/test_link_rtl.py`. It sends three
bytes beyond the count of a block whose last word is padded, right after its
last byte, so the padding and those bytes meet. It passed in Icarus and
Verilator, and it failed on a copy of the parser in which those bytes win over
the padding:

    link tb: word 50 is 4 a5f977c6, expected 4 00f977c6

## Result of the timing closure

These runs used the default placer and seeds 1 to 3. Every run met 133 MHz. The
last Fmax line of each nextpnr log is given below.

| Grade | Seed | Fmax line |
| --- | --- | --- |
| 8 | 1 | Max frequency for clock 'clock': 168.12 MHz (PASS at 133.00 MHz) |
| 8 | 2 | Max frequency for clock 'clock': 174.79 MHz (PASS at 133.00 MHz) |
| 8 | 3 | Max frequency for clock 'clock': 172.50 MHz (PASS at 133.00 MHz) |
| 7 | 1 | Max frequency for clock 'clock': 148.08 MHz (PASS at 133.00 MHz) |
| 7 | 2 | Max frequency for clock 'clock': 142.92 MHz (PASS at 133.00 MHz) |
| 7 | 3 | Max frequency for clock 'clock': 149.14 MHz (PASS at 133.00 MHz) |

Utilisation from the nextpnr report, against the plan's 900 LUTs and 2 EBR:

    Info:               DP16KD:       2/    208     0%
    Info:           TRELLIS_FF:     880/  83640     1%
    Info:         TRELLIS_COMB:    1556/  83640     1%
    Info:         TRELLIS_RAMW:      18/  10455     0%

The EBR count meets the plan. The 1,556 LUT cells are 73% over the planned 900.
By module (LUT4, plus two cells for each CCU2C and each DPR16X4, from the
synthesis statistics) the parser takes about 970, the three lanes 189, the three
deskew queues 117, the deskew 69 and the output queue 46. The parser carries every
record and frame check of the link format, 16-bit counters for six events, the
compaction into descriptors and pass entries, and the registers that hold its
checks ahead of the end symbol for 133 MHz. The area section above starts from
these figures.

The worst path on grade 7 then ran from the EBR decode table's output to the
fabric register behind it (6.70 to 7.00 ns of 7.52 ns). The DP16KD is used
without its output register, whose clock-to-output takes about 4.3 ns of that.

## Closure

The first complete receiver, already with the decode table in two EBR, reached
95.47 MHz on grade 8 and 84.15 MHz on grade 7. Each step below removed the
critical path of the step before without changing what the receiver does, so the
model and the testbench cases stayed unchanged, except in step 5. There the
overflow of a deskew queue no longer looks at a pop in the same cycle. A skew
error also flushes the queues one cycle after the column that showed it, and the
model was changed to match.

| Step | Change | Grade 8 | Grade 7 | LUT cells |
| --- | --- | --- | --- | --- |
| 1 | first complete receiver | 95.47 | 84.15 | 1,687 |
| 2 | parser output through an emit register, header checks prepared while the CRC bytes arrive, down counters for bytes and records | 113.11 | 96.23 | 1,614 |
| 3 | decode table output registered once more in fabric | 115.41 | 102.59 | 1,608 |
| 4 | serializer output registered, CRC residue compared on the byte update | 123.75 | 114.51 | 1,546 |
| 5 | deskew queue level in a register, overflow on a write to a full queue, skew error flush one cycle later | 148.39 | 122.59 | 1,545 |
| 6 | alignment flag computed in the lane and kept in the queue entry | 136.48 | 122.79 | 1,518 |
| 7 | words after an end symbol no longer wait on the packet path | 149.03 | 125.05 | 1,521 |
| 8 | packet type, length check and control symbols decoded ahead of the end symbol | 155.59 | 138.50 | 1,483 |
| 9 | deskew queue head and empty flag in registers | 147.15 | 145.56 | 1,525 |
| 10 | frame flags cleared from a register, frame start room from the level of the cycle before | 168.12 | 148.08 | 1,556 |

Figures are seed 1. After step 8, grade 7 failed on seed 2 (128.98 MHz) and seed 3
(130.74 MHz) on the deskew pop path, which step 9 removed. After step 9, grade 7
failed on seed 3 (118.37 MHz) on the synchronous reset of the frame flags, which
step 10 removed. Before the decode table moved to EBR, three 8b/10b decoders in
logic took 122 LUT4 each in synthesis (1,539 LUT4 and 149 CCU2C for the unit).
That version was not placed.

## Not checked

nextpnr printed no hold analysis for these runs. Out of context, the clock is not
promoted to a global network, so the figures hold for the unit alone and not for
its place in the full device. Yosys takes about 25 s to evaluate the decode table
function that fills the EBR contents. A test outside CI (marked full) compares the
contents it computes with the model for all 1,024 codes, and it passed.

The area change was checked with the receiver tests in Icarus and Verilator (23
passed) and out of context on seeds 1 and 2 only. The whole design was
not synthesized again here, so the per-unit table of the specification still
holds the figures from before the change.
