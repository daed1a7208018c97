5.12 Slot writers, slot manager and allocation feed
----------------------------------------------------

Four units join the link receivers, the SDRAM, the allocation channels and the
assembler. A slot writer on each link clock places the deframer words in the frame
slot. The slot manager on the mem clock owns the twelve slots. A pass-entry reader and
a packet-stream writer for each channel move a frame between its slot and its
allocation channel on the alloc clock, through two Gray-pointer FIFOs of 34 bits
(``slot_fifo``). The pass-entry FIFO holds 512 words in one block RAM, and the
packet-stream FIFO holds 16 words in distributed RAM, because the packet-stream writer
keeps its own block RAM behind it. The allocation channel (``alloc_channel``)
holds the hull builder, the pool and search and the Tier-2 builder of section 6.14, fed
by a feeder (``alloc_feeder``) that turns the slot words into settings, block
descriptors and hull input.

5.12.1 Slot writer
~~~~~~~~~~~~~~~~~~

The writer (``slot_writer``) writes slot-relative word addresses (A[22:19] zero) into
its link FIFO, and the FIFO's runs take A[22:19] from the slot that the manager gave
the frame (``mem_top`` parameter ``LINK_SLOTS``). Each deframer kind of section 4.8 goes
to its region of section 5.3. One block RAM of 512 words holds four areas of 128
words: the slot descriptor image with the two marker words (126 start, 127 end), and
the descriptor, pass-entry and coded words, each region in two halves of 64 words.
A full half is written as one run of 64 words, metadata halves first, so that the
regions never split each other's runs. The block RAM output register is the write
data register, and a word is read only when that register is free or taken in the
same clock.

Every run starts on a multiple of 64 words from its region base, and every region
base and length is a multiple of 64. Each region therefore keeps only the count of
its written halves (6, 11 and 13 bits), and a run's slot address is that count
above the run's offset in the buffer, so the runs need no address register of their
own. A count moves with the 64th word of a half. A partial half is the last run of
its region and leaves the count unchanged, and the coded fill is kept, so word 3 is
the coded count and fill together. A region overflows exactly when a run would
start at the region end. That run is not written and the frame is closed as
overrun. The overrun flag lasts until the next frame start, which also resets the
halves of every region. Buffer writes pass
one register before the block RAM, and a half or the slot descriptor is read no
sooner than two clocks after its last word was taken, so every read finds its word.

The frame start word asks the host for the committed set (section 10.2) and opens the
frame with a start marker. In the clock after the frame start word the writer holds off
the deframer and writes the start marker into the buffer, with bits 27:0 of the frame
number taken from the buffer's write register, which still holds that word. The start
marker run waits two clocks for the write to reach the block RAM. At the frame end the writer writes the partial halves,
coded words first, then writes the totals and the end marker into the buffer, one
word a clock, waits for the last word of the set, writes the slot descriptor as one
run of words 0 to 64 and closes the frame with the end marker. An abort word, or a
region that would overflow, closes the frame with an abort marker and leaves the
buffered words unwritten. A set word waits while a deframer word is offered, so
that the buffer write port is steered by the offer and not by the ready. The slot
descriptor words are filled as given below, the set words numbered in the order the
host streams them.

=========  =================================================================
Word       Source
=========  =================================================================
0, 1       frame number and capture timestamp of the frame start packet
2          block count (10:0) and bit 30 set, from the frame end words
3, 4       coded words written, pass entries written (sum of pass counts)
5 to 7     zero
8          width and height of the frame start packet
9          set word 0: layers, progression, transform, guard bits, style
10 to 57   set words 2 to 49 (budgets, weight pairs, SPqcd pairs)
58         set word 50 (SSRC)
59         payload type of set word 51, TTL and DSCP of set word 56
60         first sequence number of set word 51
61, 62     set words 53 and 52 (destination MAC low and high)
63         set word 54 (destination IP)
64         set word 55 with its halves exchanged
=========  =================================================================

A marker word holds its kind in bits 31:28 (1 start, 2 complete, 3 abort). A start
marker holds bits 27:0 of the frame number in bits 27:0. A complete or abort marker
holds the enable bit of set word 0 in bit 27, the count of enabling commits from
bits 31:22 of set word 0 in bits 26:17 and the block count in bits 10:0.

5.12.2 Slot manager
~~~~~~~~~~~~~~~~~~~

The manager (``slot_manager``) keeps the state of every slot (free, filling, full,
allocating, ready, sending) as six one-hot bits and, for each channel, the claim order
of its three slots as three bits (slot a claimed before slot b, for the pairs 0-1, 0-2
and 1-2), so the oldest full or ready slot is a function of six bits and no count can
wrap. A start marker claims the lowest free slot of its channel, makes it the youngest
and sets the link's slot number.
With no free slot the frame goes to slot 12 + channel, outside the slot area, and is
counted as dropped. A complete marker of an enabled frame makes the slot full, an abort
marker frees it and counts a drop, and a complete marker of a disabled frame frees it
without a count. The oldest full slot of a channel is granted to its reader while the
allocation crossing runs and no frame of the channel is allocating. The manager keeps
no block count. The reader takes it from word 2 of the slot descriptor, and
``grant_blocks`` reads zero. The frame end from
the packet-stream writer makes the slot ready, the oldest ready slot is offered to the
assembler, and the assembler's frame done frees it.

The restart flag of a frame makes the assembler load the first RTP sequence number
from the frame's slot descriptor. The host counts the commits that set a channel's
enable bit from 0 to 1, and each snapshot carries the count in set word 0 (section
10.4). The count rises only after a snapshot of the channel has taken it, so the end
markers of two frames in a row carry counts that differ by at most one step, and
a change of count marks an enabling commit between their snapshots however many
commits there were.

The manager keeps, for each channel, the count of the last end marker it has seen,
complete or abort, of an enabled or a disabled frame, in a slot or in the discard
slot. An end marker is flagged when its count differs from that count, when the
channel has seen no end marker since configuration, or when the channel holds a
carried flag. A frame that becomes full keeps the flag in its slot. A frame that is
not kept (an abort, a disabled frame, a frame in the discard slot) leaves the flag
as the channel's carry, and the next frame that becomes full takes it. A frame
dropped in ALLOC passes its flag to the oldest full slot of the channel, which holds
the next frame, or to the carry when there is none. The frame offered to the
assembler shows the flag of its slot on ``frame_restart``, and the flag leaves the
slot when the assembler takes the frame. The assembler holds it until the first
datagram of the frame is built and shows the flags it holds on ``restart_held``.

The last count and its valid flag have no reset. A mem reset clears the slot flags,
the carry and the assembler's flags, so a register of each channel with no reset
follows the OR of all of them as they stand after each clock edge, and holds while
the mem reset is asserted. In the first cycle after the release it becomes the
carry, so a restart that a frame lost in the reset had not used goes to the first
frame kept after it. The stream walker's next sequence number is kept through the
reset as well, so the reset itself restarts no sequence.

A frame lost with no end marker at the manager, because the link crossing stopped
during its fill or a start marker came while it filled, passes on no flag. Its
snapshot may still have taken the count, so the next marker can differ from the
last by two steps, and the change is seen. A run of 1,024 such frames, each after an
enabling commit, brings the count back to its value, and the restart is then lost.

The manager also keeps the frame-number reference of each channel and counts the
gaps in the frame numbers as drops (section 11.8).

When the mem end of a link crossing stops running, the frame being filled is dropped
and its slot freed. When the mem end of the allocation crossing stops running, every
allocating slot is dropped and freed. The slots that are not free are shown on
``occupied``, from which mem counts the frames a mem reset loses (section 11.8).

5.12.3 Pass-entry reader and packet-stream writer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reader (``slot_reader``, pass-entry class) sends its channel's FIFO the words
below, one burst at a time and only when the FIFO has room for 128 words. The pass
words of a batch are read up to the last word that holds an entry of the batch, and
bursts stay inside a 512-word row and are at most 128 words long. One register holds
3E + 1 - 2R for the E entries announced by the descriptors read so far and the R pass
words asked for, so half of it is the number of words still to read, and each
descriptor and each burst moves it by one addition. The read word and its valid bit
enter a register of the reader before any use, because the read data bus runs
from the SDRAM controller at the top edge to readers across the device.

=====  =====================  =================================================
Kind   Words                  Content
=====  =====================  =================================================
0      50                     slot descriptor words 0 to 49
1      2 a block              descriptors of a batch of up to 32 blocks
2      as needed              pass words holding the entries of that batch
3      1                      block count, after the last batch
=====  =====================  =================================================

The allocation channel returns the packet stream words (kind 0), the length table
words (kind 1) and one frame end word (kind 2), in that order and each region in
address order. The writer (``slot_packet_writer``, packet class) collects words of one
kind into a run that ends at the next multiple of 128 words in the slot, at a change
of kind or at the frame end. Both regions start at a multiple of 128 words and a row
holds 512, so every burst is 128 words long and stays inside a row, except the last
burst of the stream and of the table. Because the stream comes before the table, one
address register walks both regions and moves to the table with its first word.

The words wait in one block RAM of 512 words. Because every run starts on a multiple
of 128 words, the cursor's low seven bits count the words of the collecting run, and a
flag marks a run in progress. The block RAM's array latch and output register form a
two-stage pipeline in front of the port, and both stages hold while the port does not
take the output word, so a burst sends a word every clock without a buffer behind the
RAM. A closed run waits in one register for the port while the next run collects, so
the writer holds up to three runs (384 words), and the allocation channel can run
ahead of the SDRAM by that much plus the 16 words of its FIFO. The frame end is passed to the
manager once the last burst has sent all its words. When ``run`` falls, the collecting
and the closed run are dropped, a burst already asked for is completed, and the block
RAM is then emptied.

5.12.4 Allocation feeder
~~~~~~~~~~~~~~~~~~~~~~~~

The feeder (``alloc_feeder``) stores the budgets and weight pairs of the settings
words in distributed RAM, sums the budgets of the layers in use and passes each
descriptor to the Tier-2 builder. A queue of 32 entries in distributed RAM holds the
pass count and subband position of each block of a batch until the hull builder has
taken its passes. The head's block index is counted, because descriptors come in
block order, and its weight is read from the weight RAM by the position.

The subband of a block follows from the count of blocks in each subband, in
canonical order. A band at level l has ceil((d - h 2^(l-1)) / 2^l) samples along a side
of d samples, with h set for a high-pass direction. With q = d >> (l-1) and s set
when any bit below bit l-1 of d is set, the band has (q + 127 + s - h) >> 7 blocks
along that side. Levels fall from 5 to 1 within a component, so q and the low bits
shift by one place a level, and a chroma band at level l has as many columns as a
luma band at level l + 1, so a chroma component starts from the luma width one place
lower. An enumeration of every width from 1 to 4,095 at every level found no
difference between these counts and ceil((d - h 2^(l-1)) / 2^l) blocks of 64. The
product of columns and rows comes from one multiplier and a register, so a move to
the next subband waits three clocks after the last.

5.12.5 Crossings
~~~~~~~~~~~~~~~~

Every end of the link FIFO crossings and of the allocation crossing is a
``host_crossing_end``. An end that is not running holds its side of every FIFO of the
crossing flushed (the link FIFO's flush requests, the clears of ``slot_fifo``), so a
side that leaves reset never reads the stale pointers of the far side before the host
has cleared the crossing. A slot writer reports frozen as soon as it stops, and drops
its frame. An allocation end holds its channels in reset while it is not running and
reports frozen at once. The mem end of the allocation crossing reports frozen once no
reader and no writer has a burst in progress, through one register that takes only
cycles in which run was already low, so a reader or writer that started in the last
cycle of run is seen busy. An end reports cleared when both sides of
each of its FIFOs read zero pointers. A side of ``slot_fifo`` reports it once its clear
has been held for a clock, which zeroes its own binary pointer, and the far side's Gray
pointer reads zero. The write side of ``slot_fifo`` updates its Gray
pointer a clock after its binary pointer, which only delays the far side's view of new
words, and its binary pointers take the reset and the clear synchronously, while the
Gray pointers and synchronizer stages keep an asynchronous reset, so a side with a
stopped clock still presents zero to the far side.

5.12.6 Resources
~~~~~~~~~~~~~~~~

The resources of one instance, synthesised alone with ``synth_ecp5 -nowidelut``,
are given in the table below (LUT-eq is LUT4 + 2 x CCU2C + 2 x TRELLIS_DPR16X4). The
whole design has four instances of each unit, one manager and eight FIFOs.

======================  =======  =====  ===  ======
Unit                    LUT-eq   FF     EBR  MULT18
======================  =======  =====  ===  ======
``slot_writer``         550      200    1    0
``slot_reader``         230      135    0    0
``slot_packet_writer``  167      99     1    0
``slot_manager``        922      332    0    0
``slot_fifo``, 512      87       95     1    0
``slot_fifo``, 16       67       84     0    0
``alloc_feeder``        495      271    0    1
======================  =======  =====  ===  ======

The ``slot_manager`` row is of the present source (Yosys 0.69, 696 LUT4 and 113
CCU2C). The other rows were not synthesized again after their units last changed.

5.12.7 Checks
~~~~~~~~~~~~~

``tests/test_rtl_slot.py`` runs the slot writer and the pass-entry reader in Verilator
on frames from ``synthetic_frame`` through ``slot_content``, with stalls on every
handshake, and compares every slot word, both markers and every reader word with the
model, for one frame, for a frame of several batches and for three frames in a row.
It also runs ``slot_stream_tb``, in which a packet stream and a length table of three
frames in three slots cross a ``slot_fifo`` of 16 words from a 100 MHz to a 125 MHz
clock into the packet writer, with stalls on both sides, and every word, every burst
bound and every frame end is checked. A burst shorter than 128 words must end its
region. The frames of 1,000, 77 and 2 stream words with 291 table words give 19
bursts, six of them short.
``tests/test_rtl_alloc_channel.py`` runs ``alloc_channel`` on the reader's word order
for frames of 256 x 128, 200 x 90 and 144 x 80 with random weights, all five
progression orders and a pool of 128 entries that forces lossy raises, and compares
every packet stream and length table word with ``packet_stream_words`` and
``length_table_words``. Each test has a copy of its vectors or of its expected
words with one word changed that must fail.
``slot_manager_tb`` drives the manager with start, complete and abort markers, link
resets and mem resets, with the allocator and assembler as stand-ins and a host
stand-in that ends commit copies, counts the enabling commits and takes snapshots.
It counts the drop pulses and the restart flags of the frames sent. Its cases cover
the frame-number gaps of 1 to 3 frames followed by a fall, a frame sent while the link
is held in reset, the wrap of the 28-bit field, a gap after an aborted frame, a gap of
40 frames whose pulses must be at least 1,024 clocks apart, the first frame after a
mem reset, a disable and re-enable between frames, during a frame and before an
aborted frame, an enabling copy that ends after the start marker of the frame whose
snapshot waited for it (after power-up and after a disable), a start marker queued
across a disable and a re-enable, and the first frame after a re-enable lost in a
mem reset while it allocates. The host stand-in raises its count only after a
snapshot, as the host does. A run of 1,024 re-enables with a disabled frame or an
aborted frame after each brings the count back to that of the last frame sent, and
the next frame must restart. After sixteen re-enables, each followed by a frame that
took the count and was lost in FILL when the link crossing stopped, the next frame
must restart. A flagged frame dropped in ALLOC must hand its flag to the newer
full frame, or with none to the next complete frame, and a flagged frame in the
discard slot to the next kept frame. A flagged frame lost in a mem reset while it
allocates after 1,024 such re-enables, or after the assembler took it and before
its first datagram was built, must leave the restart to the next frame. Two runs
with the expected counts changed must fail.
