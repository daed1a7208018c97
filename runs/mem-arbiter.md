# mem-arbiter: one frame period on four aligned channels

The full-size run plays one frame period (4,166,667 mem cycles, 33.3 ms) of four
channels whose frames end together, through the mem unit and the SDR SDRAM model
with its timing checks. Frame n+1 arrives on all four links at the link's byte
rate, with metadata gathered into 128-word runs. Frame n's descriptors and pass
entries are read at once by four readers, and its packet stream and length table
are written 15.22 ms after each channel's reads end (the search time of the
specification, section 6.12). Frame n-1 is sent: its packet stream is read in
codestream order with the body pieces it refers to (one piece for each block and
layer, LRCP), and the body words leave through ports that send at most 0.237
words a cycle from a buffer of 1,024 words a channel, paced to end 28 ms after
the start. Nominal is 30 passes and 4 layers, worst is 46 passes and 16 layers,
both with 10 Mb of coded bytes a frame. A third run repeats the worst case with
the packet streams written 8 ms after the reads, in the middle of the sending.

Command, from the repository root (Verilator 5.046):

    python3 -m pytest -m full tests/test_mem_rtl.py -q -p no:cacheprovider

It builds `tb/mem/mem_arbiter_tb.sv` with the RTL and runs the nominal, worst and
worst-with-8-ms cases; the logs go to `build/memory/mem-arbiter/`. Result: 3
passed in 209 s. The metadata variants below ran the same binary with
`+case=worst +metadata_run=64` and `+case=worst +dump_interval=3`.

Lines from the worst-case log:

    mem_arbiter_tb: bus busy 3457515 of 4166667 cycles, 83.0 %; occupancy counter 3457515, 83.0 %, windows 1
    mem_arbiter_tb: packet stream window 3.909 ms, words link 160277, pass entries 0, packet streams 261415, bodies 36830
    mem_arbiter_tb: channel 3 pass entries 84263 words done at 11.060 ms
    mem_arbiter_tb: channel 3 packet stream written from 26.280 ms to 30.182 ms, in 3.902 ms
    mem_arbiter_tb: channel 3 sent 165559 body words in 19236 bursts, done at 28.006 ms, deadline 30.000 ms, behind the pacing line by at most 1.297 ms at 11.069 ms
    mem_arbiter_tb: link FIFO high water 463 of 512, refresh gap max 8728.0 ns, model errors 0, request error 0

The results of the final build are below, the latest channel of four in each row.

| Figure | Nominal | Worst | Worst, 8 ms allocation |
| --- | --- | --- | --- |
| Bus busy, occupancy counter | 62.9 % | 83.0 % | 82.7 % |
| Pass-entry reads of four channels done | 5.9 ms | 11.1 ms | 11.1 ms |
| Packet streams written | 21.1 to 22.7 ms | 26.3 to 30.2 ms | 19.1 to 27.3 ms |
| Frame n-1 sent (deadline 30 ms) | 28.0 ms | 28.0 ms | 28.5 ms |
| Sending behind its pacing line, at most | 0.04 ms | 1.4 ms | 1.4 ms |
| Frame n+1 in SDRAM (link bound) | 26.7 ms | 29.2 ms | 29.2 ms |
| Link FIFO high-water mark, of 512 | 464 | 463 | 463 |
| SDRAM model errors | 0 | 0 | 0 |

The link FIFOs were changed later for timing and area (block RAM output register,
output buffer and input skid in LUT RAM, see runs/ooc-mem.md). The command above,
run again on that build, passed (3 passed in 166 s) with the same figures in all
three logs: bus busy, occupancy counter, link FIFO high water, and the send times
and pacing of every channel.

## Runs that decided something

The figure of 11.3 ms for the packet streams of the previous record ran from the
end of the pass-entry reads (8.65 ms) to the last packet-stream word (19.95 ms),
and so held the 8 ms that the testbench then waited in place of the allocation.
The writes themselves took 3.3 ms, 0.3 ms over the 3 ms of the latency budget.

Three faults of the testbench hid the real load. The packet streams were 42,500
words a channel, but the Tier-2 format of section 7.5 gives each reference two
words, so 16 layers with every block in every layer take 61,908. The assembler
model let packet-stream reads take the pacing allowance ahead of the bodies, so
they were read early, during the pass-entry reads. And a channel behind its pace
caught up at SDRAM speed, while the ports send a late frame only about 25 %
faster than its pace. With streams read in codestream order and a port model, the
arbiter of the previous build missed the send deadline: frame n-1 was sent at
30.2 ms, and the sending was 4.0 ms behind its pacing line when the pass-entry
reads ended.

The cause was in the arbiter. The body class has one port, which asks again two
cycles after its ready, later than the next pick sees, so the class lost its turn
after every burst and the packet and pass-entry classes took a fresh quantum each
time. The 61 % body share of the specification never held: during the pass-entry
reads the bodies got about 9,600 words a millisecond against the 23,700 they
need. A class that has just been served now keeps the turn for one more pick
while its credit lasts. With quanta of 512, 512 and 2,048 the sending then kept
its pace, but the pass-entry reads took 13.4 ms, 2.9 ms over the allocation
budget. Equal quanta of 2,048 let the pass-entry reads and the sending share what
the links leave: the reads take 11.1 ms and the sending falls at most 1.4 ms
behind and ends at 28.0 ms.

A larger packet-stream quantum once the pass-entry reads are idle was tried in
reasoning and not built. With the allocation time of section 6.12 the packet
streams of aligned channels are written after the frame before has been sent, so
they wait only for the links, and 3.9 ms is close to the 3.6 ms that the links
leave room for. A larger quantum would help only where the writes meet the
sending, and there it would take the time from a sending that is already behind
and can catch up only slowly.

The timing changes of the ooc-mem record were checked against this run: after
each step the worst-case log was identical, cycle for cycle, to the one of the
arbiter change alone. A trial with a second register behind the FIFO block RAM
cut the FIFO's read rate to three words in four cycles, the bus was busy 91.2 %
and frame n-1 was sent at 31.1 ms, so it was dropped.

The link FIFO mark was 463 of 512 with 128-word metadata runs. Writing each
metadata run at one word every three link cycles lowered it to 432, but the coded
words waiting in the writer rose from 38 to 115, near the 128 that the slot writer
buffers. With 64-word metadata runs, which the slot writer gathers, the mark was
416 and 29 coded words waited. The design keeps one word a cycle.

| Build and testbench | Worst busy | Pass entries done | Packet streams written | Frame n-1 sent | High water |
| --- | --- | --- | --- | --- | --- |
| Previous build, previous testbench, 8 ms | 79.1 % | 8.7 ms | 16.6 to 20.0 ms | 27.5 ms | 469 |
| Previous build, corrected testbench, 8 ms | 83.1 % | 6.8 ms | 14.8 to 20.0 ms | 30.2 ms, missed | 454 |
| Previous build, corrected testbench | 83.0 % | 6.8 ms | 22.0 to 27.2 ms | 30.2 ms, missed | 453 |
| Turn kept, quanta 512, 512, 2,048, 8 ms | 82.9 % | 13.4 ms | 21.4 to 29.2 ms | 28.9 ms | 466 |
| Turn kept, quanta 2,048 (final), 8 ms | 82.7 % | 11.1 ms | 19.1 to 27.3 ms | 28.5 ms | 463 |
| Turn kept, quanta 2,048 (final) | 83.0 % | 11.1 ms | 26.3 to 30.2 ms | 28.0 ms | 463 |

## Not checked

Read data are not compared in this run (the unit testbench does that). The
packet streams are estimated sizes, body piece sizes are drawn uniformly around
their mean, the allocation is a fixed wait, and the assembler, the ports and the
link receiver are models in the testbench, not their RTL. Only one frame period
is played, with exactly aligned channels and link clocks within 0.02 % of each
other, and the sending starts at the last pass record, 3.1 ms later than in the
steady state of aligned channels. No CI test checks the body share; only this
full-size run does. The pass-entry read time of 11.1 ms is longer than the
10.5 ms that the allocation budget of the previous build assumed.
