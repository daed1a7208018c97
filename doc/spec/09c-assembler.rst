9.9 Assembler and scheduler
---------------------------

One unit (``rtl/stream/stream_top.sv``) builds the datagrams of all four channels
and sends them. Its assembler runs on mem. The walker reads a frame's slot through
two burst ports of the arbiter and describes every byte of a datagram as an entry
in the run queue. The packer turns the entries and the code-block words into
32-bit FIFO words, computes the payload sum and writes the metadata record. Each
channel has its own datagram FIFO into eth_tx, where the scheduler paces the
channels and streams the chosen datagram to both MACs (section 9.8). The model of
the bytes is ``model/codestream.py`` and ``model/datagram.py``, and the model of
the send times is ``pace`` in ``model/datagram.py``.

9.9.1 Building a datagram
~~~~~~~~~~~~~~~~~~~~~~~~~

The walker works on one datagram at a time and takes the channels in round-robin
order. A channel is taken when its FIFO has room for a whole datagram (361 words),
when fewer than three of its datagrams wait for confirmation, and when it has a
frame in hand. A frame is in hand from the cycle the unit accepts its READY slot
until eth_tx has confirmed its last datagram. Datagram k of a frame carries
codestream bytes 1,400 k to 1,400 k + 1,399, and the last datagram the rest.

The walker keeps the state of a channel between datagrams in a context of 110
bits: the walk phase, the next packet stream word, the bytes left in the current
header or body piece, the byte position, the references left in the packet, the
codestream offset, the RTP sequence number and the slot. The contexts at the
start of each of the last four datagrams of every channel are kept in a ring of
LUT RAM, so a channel can be rewound to any datagram that was not confirmed.

Datagram 0 of a frame reads the words below from the slot, in this order. The
first twelve, all but the SPqcd words, are kept in a LUT RAM of the channel as they
arrive. A later datagram of the frame pushes them from there into the packet
stream buffer, one a cycle, instead of reading them from the SDRAM, so the walker
reads every control word from the head of that buffer. Offsets are those of
section 5.3.

=======================  =====  ==============================================
Words                    Count  Used for
=======================  =====  ==============================================
length table 129 to 130  2      packet bytes (Psot) and packet stream words
descriptor 8 to 9        2      size, layers, order, transform, guard, style
descriptor 59 to 60      2      payload type, TTL, DSCP, sequence start
descriptor 1             1      capture timestamp
descriptor 58            1      SSRC
descriptor 61 to 64      4      destination MAC, IPv4 address, UDP ports
descriptor 50 to 57      8      SPqcd, datagram 0 only (1 word for style 1)
=======================  =====  ==============================================

The walker then emits the entries of the datagram in order: a start entry with
the channel, the first and last flags and the codestream bytes left, the metadata
fields, the 12 RTP header bytes, the 8 payload header bytes (section 9.2), and the
codestream bytes. In datagram 0 these begin with the main header and the
tile-part header, generated a byte a cycle from the descriptor words. The packets
follow from the packet stream of section 7.5. A descriptor word gives the header
bytes H and the reference count R, the header bytes pass as literal entries, and
each two-word reference (block and length, then byte offset in the coded-bytes
region) becomes one or more body entries with a read of the coded bytes. A body
read is split at 64 words and at the end of a SDRAM row, and the first word of a
piece may start at any byte. EOC closes the last datagram, and its two bytes may
fall into two datagrams.

A run entry is stored in 36 bits, so the run queue fits one block RAM. The data
word takes bits 31:0 and a code takes bits 35:32. A literal entry never takes bytes
beyond its word, so its skip s and byte count n satisfy s + n <= 4, and its code is
s in bits 3:2 and n - 1 in bits 1:0. The six codes with s + n - 1 above 3 name the
other entries, as given in the table below. Bits 31:29 of the data carry what
those entries need and are not read for them otherwise. The run queue unpacks an
entry into kind, skip, count and data as it enters the queue's head, so the packer
sees no decode.

=====  ==========================  ======================================
Code   Entry                       Data bits 31:29
=====  ==========================  ======================================
0111   metadata, index 1           data
1010   metadata, index 2           data
1011   metadata, index 3           data
1101   metadata, index 0 or 4      bit 31 set for index 4
1110   start                       data
1111   body or end                 bit 31 set for the end, 30:29 body skip
=====  ==========================  ======================================

The packer places the bytes of each entry behind the previous ones, writes a FIFO
word whenever four bytes are complete, and adds the word to the payload sum as
two big-endian 16-bit words. At the end of the datagram it writes the last
partial word padded with zero bytes, folds the sum, and writes metadata words 0, 1
and 5 at the head of the datagram's FIFO space (words 2 to 4 were written as they
arrived). It then commits the datagram, which makes it visible to eth_tx.

A datagram occupies 6 + ceil(P / 4) FIFO words, P being the UDP payload length.
Byte i of the datagram is in bits 8 (i mod 4) + 7 to 8 (i mod 4) of FIFO word
i div 4. Inside the FIFO two reserved bytes of the record carry fields for the
scheduler: byte 1 holds the first and last flags in bits 7 and 6 and bits 21:16
of the codestream bytes left R, and bytes 22 and 23 hold bits 15:0 of R. The
scheduler sends all three as zero.

Packet length markers are not written. The tile-part header generator emits SOT
and then SOD, and PLT segments go between the two: the length table words 3 to
P + 2 would be read with words 129 and 130, coded as in section 8.6 by the same
byte generator, and added to Psot. The byte count of datagram 0 already follows
from the codestream length, so no other part changes.

9.9.2 Reads from the SDRAM
~~~~~~~~~~~~~~~~~~~~~~~~~~

The walker owns two ports of the arbiter, a packet-stream reader in the packet
class and a body reader in the body class (section 5.5). It asks for packet stream
words into a buffer of 64 words in bursts that end at the next multiple of 32
words or at the end of the stream. The stream region starts on a multiple of 32
words, so no such burst crosses an SDRAM row. It asks for body words in bursts of
up to 64 into a buffer of 512 words. A read is asked for only when its words fit
the free part of its buffer, counting the words still on their way, because read
data have no ready. The replayed frame words of a later datagram take their place
in the packet stream buffer's credit as they are pushed. Body requests wait in a
queue of 64, so one is always presented while the walker runs ahead, and the
arbiter keeps the body turn for as long as the queue has a request. The run queue
holds 512 entries, which lets the walker keep many short body reads asked for
while the other classes hold the bus. With the small frames of the CI cases, where
many body pieces are a few words long, a queue of 16 entries let only a few reads
wait, and a flood of pass-entry reads slowed the unit to a tenth of its speed.

A datagram after the first needs one or two packet-stream bursts in most cases
and one body burst for each piece. Datagram 0 needs the seven control reads
above. The replay delivers the first control word of a later datagram five
cycles after its context is loaded and one word every two cycles after that, as
the walker takes them, which is within the 1,486 cycles that a datagram holds the
port.

9.9.3 FIFO sizes
~~~~~~~~~~~~~~~~

The sizes of the buffers and FIFOs are given below.

====================  =========  ===========  =====================================
Buffer                Depth      Memory       Set by
====================  =========  ===========  =====================================
datagram FIFO         512 words  1 EBR each   one datagram of 361 words, see below
body buffer           512 words  1 EBR        body reads asked for ahead
run queue             512        1 EBR        entries of the reads asked for ahead
packet stream buffer  64 words   LUT RAM      two bursts of 32
body request queue    64         LUT RAM      reads asked for ahead
context ring          16         LUT RAM      four datagram contexts a channel
frame words           64         LUT RAM      16 words a channel
frame queue           4 x 4      LUT RAM      four frames a channel
next sequence number  4          LUT RAM      one a channel
datagram start        4          LUT RAM      one a channel, in the packer
frame origins         16         LUT RAM      four frames a channel
pacing ends           4          LUT RAM      one a channel
====================  =========  ===========  =====================================

Every block RAM of the unit is read through its output register
(``ram_registered``, REGMODE OUTREG), so a word leaves the block two cycles after
its read. The datagram FIFOs read their head every cycle from a read address
registered in the fabric, so the head follows its pointer three cycles later, and
the scheduler moves the pointer when byte 1 of a word is loaded, three cycles
before byte 4 takes the next word. The body buffer and the run queue fetch ahead
into a ring of eight LUT RAM words, of which five are used, and a registered head
word is read from the ring. A word reaches the head a cycle after its write, so
five words cover the five cycles from a pop to the refill of its place, and both
still deliver a word every cycle. A word that arrives at an empty ring waits one
cycle more than in a head of registers.

A datagram leaves only when it is whole in its FIFO, so a FIFO must hold at least
one datagram of 361 words. The FIFO frees its words as the scheduler reads them,
one every four eth_tx cycles, so with 512 words the next datagram of a channel
can be started once 210 words of the previous one have left, 840 cycles into its
1,486 cycles on the wire. The walker and packer build a datagram at about one
word a cycle when the bus serves them, so a channel alone keeps the port busy
while the body class is served within about 600 mem cycles.

The body class can be kept waiting by the pass-entry and the packet classes for
up to 644 words each (section 5.5). In the worst case links and refresh take
42.5 % of the cycles, so such a wait lasts about 1,288 / 0.575 = 2,240 cycles.
During it the port sends the datagrams already committed. Four FIFOs hold up to
four committed datagrams, 5,944 cycles of the port, so the port stays busy while
two or more channels have a datagram waiting. A channel alone gets about 40 % of
the port in that case (1,444 bytes every 840 + 2,240 + 361 cycles). A channel
needs that rate only after it fell far behind its deadline, and 1,024 words a
channel, which would remove the limit, would take the unit to 11 EBR against the
8 planned.

9.9.4 Pacing
~~~~~~~~~~~~

The assembler accepts a READY slot at once and announces the frame to eth_tx
through a Gray-coded count of three bits a channel. The scheduler stamps the
arrival with its cycle count, 24 bits wide, into a queue of frame origins T0 of
four entries a channel. When a channel has no active frame, the oldest origin
starts its next frame with release time r(0) = T0 and pacing end E = T0 + W.

A datagram of a channel is eligible when the channel's frame is active, the
release time has passed, no division is pending for the channel, and a committed
datagram waits in its FIFO. The scheduler starts the eligible datagram with the
earliest release time, the lower channel on a tie, whenever both ports are
ready. The choice is made in two registered stages, so a datagram starts three to
five cycles after it became eligible.

The cycle s(k) in which the first byte of datagram k is taken is the send time of
section 9.5. At byte 24 the codestream size p(k) and the bytes left R(k) are
known from the record, and the next release is computed as
r(k + 1) = s(k) + floor(p(k) (E - s(k)) / R(k)), or s(k) when s(k) is not before
E. Two MULT18X18D blocks, with their input and output registers, form the
product during the six cycles of the multiply step, and a serial unit then
computes the quotient, one bit a cycle, in 6 + 33 + 1 cycles in all. The next
datagram of the same channel cannot start before the current one has ended, at
least 45 cycles after its start, so the divider is always free when it is needed.
A status bit (pacing_overrun) records a division found busy, and falls back to
releasing at once. It stayed low in every run.

When the last datagram of a frame has been sent, the unit pulses frames_sent for
the channel, and deadline_missed if the datagram's end on the wire,
s + 86 + p, is later than T0 + D with D = 3,750,000 cycles. The pacing window W
(3,500,000) and D are parameters, reduced in the testbench to shorten runs.

Times wrap at 2^24 cycles (134 ms) and are compared by the sign of their
difference, which is correct while two compared times are less than 67 ms apart.
A release time only matters until its datagram is sent, well within that range.

9.9.5 Crossings, resets and restarts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mem side and the eth_tx side are the two ends of the datagram crossing and
follow the freeze, clear and run requests of section 11.5. Each channel's FIFO
crosses a 10-bit Gray read pointer from eth_tx to mem, 3-bit Gray counts of
committed datagrams and announced frames from mem to eth_tx, and a 4-bit word of
sent datagrams from eth_tx to mem. That word holds a 3-bit Gray count and a bit
set while the eth_tx end runs (section 11.8). Every word changes one bit at a
time.

On a freeze the mem end stops the walker and the packer, lets the reads already
asked for arrive, empties its queues and buffers, and rewinds every channel to its
oldest datagram not confirmed. The eth_tx end reports FROZEN only when it is idle
and both ports have raised dg_ready again, which they do after the frame, its FCS
and the gap, so the datagram on the wire is finished before the reset.
On a clear both ends set their pointers and counts to zero, and the eth_tx end
forgets its frames. On run the mem end announces each frame it holds again, so
after an eth_tx reset the frames that were in hand are paced from the cycle the
crossing opened. A datagram that had left but whose confirmation had not arrived
before the freeze is built and sent again with the same bytes. The walker can halt
between planning a packet header word and taking it, and it drops such a plan
when it loads the context of the next datagram. A mem reset loses
every frame the unit held. The datagram on the wire still completes, and the
slots are freed by the slot table (section 11.6).

The RTP sequence number of a channel runs on from frame to frame. The unit takes
it from descriptor word 60 for a frame presented with frame_restart set, and for
the first frame after configuration. The walker keeps the flag of each queued frame
and of the frame in hand until the first datagram of that frame is built, and
``restart_held`` shows, for each channel, whether it will hold one after the clock
edge. The slot manager keeps that value through a mem reset (section 5.12.2). The
next number has no reset, so a mem reset leaves it. The next number follows every datagram as it is built, and a replay after an
eth_tx rewind never moves it back, so the first frame after a mem reset continues
from the last datagram built. Note that a replay of datagram 0 of a restarted frame
loads it again, so an eth_tx reset followed by a mem reset before that replay
passes the datagrams already built can repeat numbers.

9.9.6 Ports
~~~~~~~~~~~

The ports of ``stream_top`` are listed below. The memory ports follow section 5.5.

=======================  ====  ==  ======  ==================================================
Port                     Dir   W   Clock   Meaning
=======================  ====  ==  ======  ==================================================
mem_clock, mem_reset     in    1   n/a     mem clock and its reset
frame_valid              in    4   mem     a READY slot of the channel is offered
frame_slot               in    16  mem     slot number, 4 bits a channel
frame_restart            in    4   mem     the frame restarts the RTP sequence number
frame_ready              out   4   mem     the slot is taken in this cycle
frame_done               out   4   mem     one cycle, every datagram of the frame confirmed
done_slot                out   16  mem     slot to free, 4 bits a channel, valid with
                                           frame_done
frame_left               out   4   mem     eth_tx has sent every datagram of the frame
                                           in hand (section 11.8)
restart_held             out   4   mem     a restart flag is held after the clock edge,
                                           queued or of an unbuilt frame
packet_request_*         both      mem     packet-stream reader (valid, ready, address 23,
                                           length 10)
packet_read_valid        in    1   mem     read word for the packet-stream reader
body_request_*           both      mem     body reader (valid, ready, address 23, length 10)
body_read_valid          in    1   mem     read word for the body reader
read_data                in    32  mem     read word of the arbiter
mem_freeze, mem_clear    in    1   any     requests of section 11.5, synchronized inside
mem_frozen, mem_cleared  out   1   mem     end state of the mem end, registered
format_error             out   1   mem     a slot's stream disagreed with its length table
tx_clock, tx_reset       in    1   n/a     eth_tx clock and its reset
dg_valid, dg_first,      out   1   eth_tx  datagram stream (section 9.8)
dg_last
dg_data                  out   8   eth_tx  datagram byte
dg_ready                 in    2   eth_tx  ready of port 0 and port 1
frames_sent              out   4   eth_tx  one cycle a frame, for FRAMES_SENT
deadline_missed          out   4   eth_tx  one cycle a late frame, for DEADLINE_MISSES
pacing_overrun           out   1   eth_tx  a division was found busy
tx_freeze, tx_clear      in    1   any     requests of section 11.5, synchronized inside
tx_frozen, tx_cleared    out   1   eth_tx  end state of the eth_tx end, registered
=======================  ====  ==  ======  ==================================================

done_slot shows the slot of the frame in hand from the cycle the frame is taken,
and it is read only while frame_done is asserted.

The frozen and cleared flags of both ends are registers set and cleared with the
transitions of their end state, never a decode of it, because the host
synchronizes them and a decode could glitch while the state changes.

A stream whose length table does not match its packet stream is padded with zero
bytes or cut at the codestream length, so every datagram still closes, and
format_error stays set until the next mem reset.

9.9.7 Resources and timing
~~~~~~~~~~~~~~~~~~~~~~~~~~

The out-of-context results of ``flow/ooc/stream.sh`` (Yosys ``synth_ecp5
-nowidelut``, nextpnr-ecp5 with the static placer, target 166 MHz on both clocks)
for the sources of commit 0cf22fb are given below against the plan, for placer seeds
1 and 2 of the same netlist.

=================  ===========  ===========  ===========  ===========  ======
Item               Grade 8 s1   Grade 8 s2   Grade 7 s1   Grade 7 s2   Plan
=================  ===========  ===========  ===========  ===========  ======
mem clock Fmax     145.0 MHz    151.5 MHz    132.2 MHz    127.7 MHz    166
eth_tx clock Fmax  176.4 MHz    171.4 MHz    160.4 MHz    160.5 MHz    166
LUT cells (COMB)   6,555        6,555        6,555        6,555        2,500
Flip-flops         2,671        2,671        2,671        2,671        n/a
LUT RAM cells      169          169          169          169          n/a
EBR                6            6            6            6            8
MULT18X18D         2            2            2            2            0
=================  ===========  ===========  ===========  ===========  ======

The eth_tx clock reaches the 166 MHz of the out-of-context rule on grade 8 and the
mem clock on neither grade, and both keep their running 125 MHz on both grades and
seeds. Every block RAM is read through its output register (9.9.3), so no block RAM
output is on a worst path. The longest mem paths run through seven or eight LUTs
of the walker from its phase and bytes left into the enables and phase of its
context, with about three quarters of the delay in routing. The longest eth_tx
paths of grade 7 run from the scheduler's byte state into a datagram FIFO's read
address register or the output byte. The unit uses more than twice the LUTs of the
plan.

Synthesised with the hierarchy kept and the options of the whole-design flow, the
parts count as below in LUT-eq (LUT4 + 2 x CCU2C + 2 x TRELLIS_DPR16X4).

=========================  ======  ======  =======  ====  ======
Part                       LUT4    CCU2C   DPR16X4  EBR   LUT-eq
=========================  ======  ======  =======  ====  ======
Walker                     1,690   282     72       0     2,398
Scheduler                  657     182     12       0     1,045
Pacing divider             108     37      0        0     182
Packer                     637     72      3        0     787
Body buffer                79      24      8        1     143
Run queue                  92      24      10       1     160
Packet stream queue        134     12      32       0     222
Body request queue         128     12      32       0     216
Datagram FIFO (one of 4)   89      6       0        1     101
=========================  ======  ======  =======  ====  ======

The whole unit counts 3,883 LUT4, 669 CCU2C and 169 TRELLIS_DPR16X4 (5,559 LUT-eq),
2,659 flip-flops, 6 EBR and 2 MULT18X18D.

The walker keeps a full context for each of the four channels. The timing and area
misses are open and are recorded in ``runs/ooc-stream.md``.

9.9.8 Verification
~~~~~~~~~~~~~~~~~~

``tools/stream_vectors.py`` builds slot images from the model: the slot
descriptor, the length table, the packet stream with two-word references and
the coded bytes, and for each frame the expected datagrams, record and payload.
It compares the packet stream words with those of the Tier-2 model, rebuilds
every codestream from its slot image alone and compares it with the model before
it writes anything. The testbench ``tb/stream/stream_tb.sv`` loads
the images into the slots, offers the frames, and compares every byte of every
datagram with the expected one. It runs with the memory unit and the SDRAM model
in Verilator and with a behavioural slot memory (random grant delays and data
gaps) in Icarus. Both MACs are modelled with their wire time, random extra holds
and short holds while idle. ``tools/stream_pacing.py`` replays the release rule of
section 9.5 on the send times of a run and checks that no datagram leaves before
its release, that the port never idles while a datagram is eligible, that the
earliest release goes first, and that the frames_sent and deadline_missed pulses
match the rule. The testbench also follows the restart flag of every frame
offered, through the walker's queue to the first datagram built, and compares
``restart_held`` with it in every mem cycle. ``tests/test_rtl_stream.py`` runs the
cases, including an eth_tx reset and a mem reset in mid-traffic, a mem reset while
restart flags are held, an eth_tx reset timed while the walker holds a planned
packet header word that waits for the run queue or its stream word, eth_tx and mem
resets in either order around a frame in SEND (section 11.8), and three planted
faults (a corrupted body word in a slot, a send time moved before its release and
a restart flag expected to go at the take) that must each fail.
The case marked full sends one 1080p frame on channel 0 (16 layers, RPCL) and one
on channel 2 (4 layers, CPRL, expounded quantization), 840 datagrams, through
Verilator with the memory unit and through Icarus with the slot memory model. On
the sources of 0cf22fb it passed in both in 832 s.
