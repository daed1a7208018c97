11 Resets, slot ownership, link loss and register updates
==========================================================

Each channel spools its frames in three frame slots of 2 MB in SDRAM. A slot is
owned by one stage at a time and passes from the link writer to the allocator, to
the assembler and back to free. The slot table in the mem domain records the owner
of every slot, and every change of owner is a request to that table. Each clock
domain (link 0 to 3, mem, alloc, eth_tx, eth_rx 0 and 1, host) has its own reset.
A domain in reset has each of its crossings frozen and cleared at both ends by a
handshake run from the host domain, so a reset never reaches another domain as
data. The protocol and the table pipeline were model-checked in Murphi before
their RTL was written (section 11.9).

11.1 Frame slots
----------------

The states of a slot are listed below. Exactly one unit owns a slot in FILL, ALLOC
and SEND, and the slot table owns it in FULL and READY.

=======  =================================  =====================================  ==========================================
State    Owner                              Entered when                           Left when
=======  =================================  =====================================  ==========================================
FREE     none                               reset of mem, or the frame in it is    the slot writer takes a frame start and
                                            sent or dropped                        this is the lowest free slot (FILL)
FILL     slot writer (mem side of the       frame start taken from the link FIFO   frame end taken (FULL), frame end with a
         link FIFO)                                                                link error (FREE), link crossing frozen
                                                                                   (FREE)
FULL     slot table                         frame end taken, all writes of the     grant to the allocator (ALLOC)
                                            frame issued to SDRAM
ALLOC    allocator and Tier-2 writer        grant of the oldest FULL slot          DONE taken (READY), allocation crossing
         (alloc)                                                                   frozen (FREE)
READY    slot table                         DONE taken after the last packet       the assembler takes the oldest READY
                                            stream write                           slot (SEND)
SEND     assembler (mem) and MACs           the assembler takes the slot           eth_tx confirms the last datagram of the
         (eth_tx)                                                                  frame (FREE)
=======  =================================  =====================================  ==========================================

A frame start that finds no free slot drops its frame. The slot writer counts the
drop and discards the frame's words up to its frame end. Grants and takes always
choose the oldest frame of the channel, so frames leave in the order of their frame
starts. Three rules keep a reader from seeing data of another frame:

* The slot writer marks a slot FULL only after every write of the frame has been
  issued to SDRAM, and the slot manager marks it READY only after the packet stream
  writes ahead of DONE have been issued.
* DONE travels in the alloc write FIFO behind the last packet stream word of the
  frame. It is never sent on a separate handshake, because it could then overtake
  the writes (seeded fault 2 of section 11.9).
* A slot in SEND stays owned until eth_tx has confirmed the frame's last datagram,
  not merely until the last datagram is queued, because an eth_tx reset makes the
  assembler read the slot again (seeded fault 4).

11.2 Messages
-------------

The messages of the slot protocol are listed below. A message that reaches a unit
in a state that does not expect it is a design error, and the testbench asserts
on every such case. Each message crosses through the crossing named, which
belongs to the pair of domains given.

==================  ==================  ==================  ===============================  =================================  ========================
Message             From                To                  Crossing                         Expected when                      Content
==================  ==================  ==================  ===============================  =================================  ========================
frame start         deframer            slot writer         link FIFO (link n to mem)        slot writer idle                   frame number
descriptor words    deframer            slot writer         link FIFO                        slot writer in FILL or discarding  frame-start snapshot
frame end           deframer            slot writer         link FIFO                        same frame in FILL or discarding   frame number, error flag
grant               slot manager        allocator           handshake (mem to alloc)         allocator of the channel idle      slot, frame number
pass entry read     allocator           SDRAM arbiter       request FIFO (alloc to mem)      slot in ALLOC for this allocator   slot, address
packet stream       Tier-2 writer       slot manager        write FIFO (alloc to mem)        slot in ALLOC for this allocator   slot, words
DONE                Tier-2 writer       slot manager        write FIFO, after the last       slot in ALLOC for this allocator   slot
                                                            packet stream word
datagram            assembler           MACs                datagram FIFO (mem to eth_tx)    always, FIFO not full              RTP sequence, payload,
                                                                                                                                payload sum
confirmation        MACs                assembler           Gray count (eth_tx to mem)       assembler in SEND, count not       datagrams sent on both
                                                                                             above the datagrams queued         ports
ARP request         receiver            MAC                 handshake (eth_rx n to eth_tx)   always                             request fields
frame-start         deframer            host                toggle handshake (link n to      host end open                      none
request                                                     host)
freeze, clear,      host                each crossing end   level, two-stage synchronizer    see section 11.5                   request code
run
end state           each crossing end   host                level, two-stage synchronizer    always                             ACTIVE, FROZEN, CLEARED
==================  ==================  ==================  ===============================  =================================  ========================

The assembler computes the RTP sequence number and the payload sum of every
datagram, so a datagram that is built again from its slot is byte for byte the
datagram built the first time. eth_tx adds only the per-port fields.

11.3 Slot table pipeline
------------------------

The slot table holds one row per channel in LUT RAM with an asynchronous read and
a synchronous write. The row content is given below.

===========  ====  ==================================================
Field        Bits  Content
===========  ====  ==================================================
state        3x3   state of slots 0 to 2, coded FREE 0 to SEND 5
order        3x2   occupied slots in the order of their frame starts
count        2     number of occupied slots
===========  ====  ==================================================

Three requesters of each channel reach the table: the slot writer, the grant
port of the slot manager and the assembler. Each has at most one request
outstanding and waits for its reply. The requests and their effect on the row are
given below. A request on a slot in another state than the one given is a design
error.

========  ===============  ===========================================  =====================
Request   Requester        Row change                                   Reply
========  ===============  ===========================================  =====================
CLAIM     slot writer      lowest FREE slot to FILL, appended to order  slot, or none
COMPLETE  slot writer      FILL to FULL                                 none
DISCARD   slot writer      FILL to FREE, removed from order             none
GRANT     slot manager     first FULL slot in order to ALLOC            slot
READY     slot manager     ALLOC to READY                               none
ABORT     slot manager     ALLOC to FREE, removed from order            none
TAKE      assembler        first READY slot in order to SEND            slot
RELEASE   assembler        SEND to FREE, removed from order             none
========  ===============  ===========================================  =====================

The write stage keeps two summary bits a channel, a FULL slot exists and a READY
slot exists. The grant port raises GRANT and the assembler raises TAKE only while
their bit is set and they own no slot, so GRANT and TAKE always get a slot. Only a
CLAIM can get no slot.

The pipeline has three stages, one mem cycle each, as given below.

========  ============================================================================
Stage     Work
========  ============================================================================
select    picks one request by round-robin over the channels whose row is in
          neither decide nor write, then over the requests of that channel, and
          reads the row of the channel
decide    computes the new row and the reply from the row read in select
write     writes the row, updates the summary bits and registers the reply
========  ============================================================================

There is no bypass. A row written in the write stage of cycle t is visible to a
read in select from cycle t+1, so select must skip a channel that is in decide or
in write. The skip costs no cycle when another channel has a request. Note that a
check of the decide stage alone is not enough: a request of the same channel that
is selected while the previous one is in write reads the row before that write,
and the write is lost (seeded fault 1 of the pipeline).

With N channels, a channel that has a request is selected within N cycles while
it is not blocked, and again within N + 2 cycles of its last selection, because
it is blocked for two cycles and each other channel can go first once. A requester
has at most two other requests of its channel ahead of it. A request is therefore
selected within 3N + 4 cycles of being raised, 16 mem cycles for four channels,
and its reply is registered two cycles later. The model checks the bound of 10
cycles for two channels, and the bound is reached there. A mem reset clears the
table, the pipeline registers and every requester.

11.4 Register staging, commit and frame-start snapshot
------------------------------------------------------

Host writes go to the staging set of a channel, and a write of 1 to the channel's
COMMIT bit copies the staging set into the committed set in one host cycle
(section 10.2). A commit is therefore applied atomically, and no frame sees part of
one.

At each frame start the deframer sends a frame-start request to the host through a
toggle handshake. In the host cycle in which the request is registered, the host
copies the channel's committed set into the channel's snapshot set and returns the
acknowledge. The snapshot stays unchanged until the next request of that channel.
The deframer reads the snapshot after the acknowledge has crossed, when every bit is
stable, so the snapshot crosses as a held bus (section 13.2). The deframer writes it
into the link FIFO behind the frame start as descriptor words.
The slot writer stores them in the slot descriptor, and the deframer sends the frame
end only after the last descriptor word. Every later stage of the frame reads the
slot descriptor and never the registers.

A commit that lands in the same host cycle as a frame-start request is applied
after the snapshot. The frame that starts takes the previous committed set and the
next frame takes the new one. A commit written while the link of the channel is in
reset applies to the first frame after the link returns. A link reset during the
handshake drops the request, because the frame is abandoned anyway, and the
snapshot set stays as it was.

The host domain is reset only with the whole device, at configuration, so a host
reset alone does not occur. The reset controller, the staging and committed sets
and the counters are in the host domain.

11.5 Domain resets and the crossing handshake
---------------------------------------------

The reset controller runs on the host clock and asserts the reset of each other
domain asynchronously. The domain releases its reset through a two-stage
synchronizer on its own clock. mem_capture shares the reset of mem. A reset is
requested by the domain's DOMAIN_RESET bit, by the clock monitor when the
domain's clock stops, by loss of PLL lock for mem, alloc and eth_tx, and for a
link domain by loss of link alignment.

The synchronizer output reaches the units of a domain that sit far apart through
local copies (``reset_stage``), one register each, set asynchronously by the
domain reset and released one clock later. They are kept through synthesis, so
the released edge crosses the device on a net of a few loads and the long net to
hundreds of reset pins is local to each unit. Each link domain has copies for its
receiver, its slot writer and set receiver, its crossing end and counts, and the
link side of its mem FIFO. Each allocation channel has one for its two FIFO ends
and its raise count. eth_tx has one for the assembler and one for each MAC and its
crossing end, and the assembler's scheduler takes a second copy from the
assembler's. The units left on the synchronizer output (the crossing end of
alloc, the allocation cycle counts, the port set receiver and the send event
sources) leave reset one clock earlier, which their handshakes with the host
domain, two or more clocks long, absorb.

Every crossing (a Gray FIFO, a handshake or a synchronized count) has a state in
the host, which sends one of three requests to both of its ends. The flush of a
crossing has two steps, freeze and clear, and both ends acknowledge each step. The
states are given below.

==========  =======  =========================================================  ===========
State       Request  Leaves when                                                Next
==========  =======  =========================================================  ===========
OPEN        run      a domain of the crossing starts a reset                    CLOSING
CLOSING     freeze   both ends count as frozen                                  CLOSED
CLOSED      freeze   both domains run and neither is starting a reset           CLEARING
CLEARING    clear    both ends report CLEARED, or a domain starts a reset       OPENING,
                     (back to CLOSED)                                           CLOSED
OPENING     run      both ends report ACTIVE, or are in reset or gated          OPEN
==========  =======  =========================================================  ===========

An end reports its state to the host. On a freeze request an ACTIVE end finishes
a transfer in progress (a datagram on the wire), stops accepting and offering
transfers, keeps its pointers and abandons the frame that depends on the crossing,
and then reports FROZEN. On a clear request a FROZEN end
sets its pointers and its synchronized copies of the far pointers to zero and
reports CLEARED. On a run request a CLEARED end starts transfers and reports
ACTIVE. An end comes out of its domain's reset as CLEARED. The freeze keeps the
pointers, because an end that cleared them while the far end still ran would make
the far end read a false fill level, which is the fault of the design review.

An end's run, freeze and clear outputs are registers loaded from its next state,
so they show the state of the end's own registers in the same cycle as decoded
outputs would, and the net that takes run to every unit of the crossing starts at
a flip-flop. tests/test_crossing_end_equivalence.py proves the registered outputs
equal to the decoded ones with Yosys's equivalence passes and sees the proof fail
on a wrong run.

A domain that starts a reset waits until every one of its crossings is CLOSED, and
mem, alloc and eth_tx then wait for the counter sweep to take their event counts
(section 10.7). The host then asserts its reset, and releases it when the domain's clock runs and no
reset cause is left. Its crossings clear and open once the domain on their other
side also runs. The domain thus leaves reset before its crossings are clear, but
no transfer of the domain starts before every far side has acknowledged the clear,
and a far side that is stopped cannot delay the release. An end counts as frozen when it reports FROZEN or CLEARED, when
its domain is in reset, or when its domain's clock has stopped and is gated. The
host thus acknowledges for a side that is in reset or whose clock has stopped, and
a stopped link or PHY clock never holds mem or eth_tx in reset (seeded fault 1 is
the design without this rule).

The clock itself is never gated. From the moment the clock monitor finds a clock
stopped until the domain's reset is asserted, the host keeps the domain marked
gated (section 10.7). A gated domain counts as closing and never as running, and
the host answers for its ends, so a clock that comes back while the crossings close
still leads to a reset. The mark is cleared in the cycle that asserts the reset,
and the domain then stays in reset until its clock returns and its crossings have
been cleared.

An end's report reaches the host two to three host cycles late. A late FROZEN or
CLEARED only delays the host, but a late CLEARED after an end has gone ACTIVE would
let the host count an active end as frozen. The host therefore opens a crossing
only through OPENING and closes it again only after both ends were seen ACTIVE
(seeded fault 3).

Two domains that reset together do not wait on each other. A shared crossing needs
both ends frozen, which a running domain gives while it waits for its own reset,
and a domain already in reset or gated counts as frozen. The model checks this for
every pair of domains and for a PLL loss, which stops mem, alloc and eth_tx at
once.

11.6 Reset of one domain alone
------------------------------

The effect of a reset of one domain on the frames of each stage is given below.
Kept frames are sent in order and unchanged.

========  ==========  =======  ===================  =======  ===============================================
Domain    FILL        FULL     ALLOC                READY    SEND
========  ==========  =======  ===================  =======  ===============================================
link n    dropped     kept     kept                 kept     kept
alloc     kept        kept     aborted, dropped     kept     kept
mem       dropped     dropped  dropped              dropped  cut after the datagram on the wire, counted
eth_tx    kept        kept     kept                 kept     resumed from the oldest unconfirmed datagram
eth_rx n  kept        kept     kept                 kept     kept
========  ==========  =======  ===================  =======  ===============================================

A link reset touches only its own channel. An alloc, mem or eth_tx reset acts on
the frames of all four channels. An eth_rx reset loses only the ARP requests that
its receiver holds and the receive status. Its port's transmitter keeps the last
link status seen before the reset, so both ports go on carrying the same
datagrams (section 9.10.8).

After an eth_tx reset the assembler builds again every datagram of the frame from
the first one whose confirmation it had not received, with the same RTP sequence
numbers. The MACs finish the datagram they are sending before their end of the
datagram crossing reports FROZEN, so only a PLL loss cuts a datagram on the wire,
and that datagram fails its FCS at the receiver. A datagram that had been sent but
not yet confirmed is sent once more, and the receiver's RTP layer discards it by
its sequence number. The frame is therefore never left half-sent by an eth_tx
reset.

A mem reset loses the slot table, and the SDRAM content is not kept because refresh
stops during the reset, so every frame of every channel is lost. The frame in SEND
has then left in part. Its datagrams stop at a datagram boundary, no later datagram
of it is ever sent, and it is counted in FRAMES_DROPPED. This is the only case in
which a receiver sees part of a frame, and it is marked there by the missing RTP
marker bit. Avoiding it would take a frame buffer after mem. The RTP sequence
number of each channel survives the reset and goes on past the last datagram
built before it (section 9.3), so the first frame after the reset never repeats
a number that a receiver has seen. A restart that a lost frame had not yet used
passes to the first frame kept after the reset (section 5.12.2).

Every port refuses transfers while the logic behind it is in reset or its crossing
is not open. In the first cycle after a reset is released the domain's crossings
are still closed, so an access in that cycle waits until the crossing opens.

11.7 Link loss and hot-plug
---------------------------

The host counts the cycles of each link clock and watches link alignment. A link
whose clock stops, or which loses alignment, gets a reset of its own domain. Its
frame in progress is dropped and its slot freed, so the output stops after the
last frame that was complete on the link, at a frame boundary. Frames already in
FULL, ALLOC, READY or SEND are sent as usual, and no other channel is touched.

A link that lost alignment is released at once and hunts for alignment again. A
link whose clock stopped stays in reset until the clock monitor sees its clock
run. After the release, and once the link crossings are open, the deframer takes
the first frame start that follows alignment. At most the one frame in progress
when the link returns is skipped, so the stream resumes with the next frame and
leaves within two frame periods of that frame's last pass record, as for any other
frame.

11.8 Frame accounting
---------------------

A frame is started when the slot writer takes its frame start. Every started
frame ends in exactly one of the ways given below.

==========  ====================================================  =====================================
Outcome     Cause                                                 Counted by
==========  ====================================================  =====================================
sent        all datagrams confirmed                               assembler, FRAMES_SENT
dropped     link error at frame end, no free slot                 slot writer, FRAMES_DROPPED
dropped     link crossing frozen while in FILL                    slot writer, FRAMES_DROPPED
dropped     allocation crossing frozen while in ALLOC             slot manager, FRAMES_DROPPED
dropped     mem reset with the slot occupied                      host, FRAMES_DROPPED
cut         mem reset while in SEND                               host, FRAMES_DROPPED
==========  ====================================================  =====================================

The host counts the frames lost in a mem reset from a count of held frames that
mem keeps for each channel (``mem_held_frames``, 2 bits a channel). It is the
number of the channel's slots that are not free, less one when eth_tx has sent
every datagram of the frame in SEND. Such a frame is counted in FRAMES_SENT,
but its slot stays in SEND, because the stream walker takes no confirmation
while it is frozen. The walker therefore records, when it builds the last
datagram of a frame, the value that eth_tx's sent count of the channel reaches
with that datagram, and it keeps following that count while frozen
(``frame_left``). A slot in FILL or ALLOC is freed and counted by the slot
manager as soon as its crossing stops, so it has left the count before the
crossing reports frozen. Its drop reaches FRAMES_DROPPED, because the host holds
the mem reset until the counter sweep has read every counter since the crossings
closed (section 10.7). A slot whose crossing never stopped because the mem
clock was lost stays in the count, and no other unit counted it.

The host takes the count in the host cycle that asserts the mem reset, when
every crossing of mem is closed and the counter sweep has taken the drops of the
close, and holds it until the next mem reset. The
frames dropped input count of each channel then restarts from that value
instead of from zero (section 10.5), so the first counter update after the
release adds the lost frames once. The count crosses as a held bus into a host
register enabled by the reset controller, whose crossing states follow the end
reports through two-stage synchronizers. Every change of the count ends a few
mem cycles after the last end report that it depends on is sent, and the host
acts on that report no earlier than three host cycles later, so the bus is
stable when it is taken. ``tests/test_crossings.py`` requires the crossing check
to list its eight bits as a held bus.

The walker follows the sent count only while the eth_tx end runs, because an
eth_tx reset returns the count to zero, which can equal the recorded value. The
count crosses with a fourth bit that eth_tx sets while its end runs, in one Gray
word (section 9.9.5). The bit falls four eth_tx cycles after both the end's
frozen flag and the last count step, so mem takes the final count before it sees
the bit fall, and the judgement taken by then is kept. It is also kept through a
clear of the crossing, which only drops the recorded value, until the frame is
finished or the next frame is taken. The host resets eth_tx only after the
counter sweep that follows the close (section 10.7), at least 8 us after the end
reported FROZEN, so the reset always finds the bit down. The outcome is
therefore the same whether eth_tx or mem is reset first, both in one cycle, or
mem after an eth_tx reset whose crossing has cleared but not yet opened. A
frame whose last datagram eth_tx finished before its end froze is left out of
the count, and any other frame in SEND is counted, including one whose last
datagram was not yet built. Only an eth_tx end whose clock has stopped is reset
with the bit set, and the reset then clears the bit and the count together. The
eth_tx and mem clocks come from one PLL, so the mem clock has then stopped as
well and takes no sample of the change.

``host_tb`` resets mem three times with held counts of 0 to 3 a channel and
with drop pulses right after each release, and checks every frames dropped
counter. It also gives a drop on every channel in the mem clock in which the
last mem end freezes, and the same for the event inputs of eth_tx and alloc, and
checks that each reaches its counter. ``stream_tb`` checks ``frame_left`` of every
channel at each mem reset, and one case resets mem while the last datagram of a
frame is on the wire. Seven cases close eth_tx and mem together around a frame
of two datagrams whose last is the eighth datagram of its channel since the
reset, so that a cleared count would match it. They are listed below.

=====================================  ==================================  ======
Reset order                            Last datagram                       Frame
=====================================  ==================================  ======
eth_tx, mem 6 us later                 waits for its release               lost
mem, eth_tx 6 us later                 waits for its release               lost
both in one cycle                      waits for its release               lost
eth_tx, mem 6 us later                 not yet built                       lost
eth_tx, mem 6 us later                 on the wire                         whole
eth_tx, then mem after the clear       waits for its release               lost
eth_tx, then mem after the clear       on the wire                         whole
=====================================  ==================================  ======

A frame that is never started is counted from the gap it leaves in the frame
numbers, on the assumption that the Tier-1 device numbers its frames one by one.
Such a frame had its frame start in the link FIFO when the FIFO was cleared, was
never delivered by a lost link, or was sent while its link was held in reset. The
slot manager keeps a reference frame number for each channel, and every start
marker replaces it. A start marker carries bits 27:0 of the frame number, and the
manager takes the difference D = number - reference modulo 2^28. A difference from
1 to 2^27 is a rise and adds D - 1 frames to the channel's waiting count. Any other
difference (a repeated number, or a fall such as a restarted Tier-1 device) makes
the number the new reference without a count. The started frame itself is counted
only by its own outcome.

The waiting count holds up to 4,095 frames and saturates there. It reaches
FRAMES_DROPPED as drop pulses, one every 1,024 mem clocks (8.2 us), never in a
clock with another drop of the channel or with its start marker. At most four
such pulses fall in the 28 us of the longest sweep, so fewer than 16 events reach a
counter between two sweeps (section 10.5). The reference
and the waiting count at power-on and at each reset are given below.

==============================  ===============================  ========================
Event                           Reference                        Waiting count
==============================  ===============================  ========================
power-on                        none                             zero
mem reset                       none                             cleared, uncounted
                                                                 frames lost
link n reset                    kept                             kept
alloc, eth_tx or eth_rx reset   kept                             kept
==============================  ===============================  ========================

A start marker that finds no reference sets it without a count. A frame sent while
its link is held in reset therefore shows as a gap of one at the first frame start
after the release, and frames lost in the link FIFO during a mem reset are not
counted.

11.9 Model checking
-------------------

Two Murphi models are kept in formal/ and run by make model (formal/run.sh) with
rumur, the generated verifier compiled with cc -O2 -mcx16 and run on two threads
with a limit of five minutes. A run that finds an error, does not finish or cannot
run makes the target fail.

formal/slot_messages.m models one channel with three slots and every crossing of
the slot path: link to mem, mem to alloc, mem to eth_tx and eth_rx to eth_tx. It
holds the deframer, the slot writer, the slot manager, the allocator with its
Tier-2 writer, the assembler, the MACs and the receiver, and the host reset and
crossing controller as one host-clock state machine. The environment requests
resets of any domain, stops the link or PHY clock or the PLL for a while or for
good, and sends link errors and ARP requests, each from a budget. Datagrams are
two a frame. The model asserts every message that a state does not expect. Its
other checks are given below.

============  ========================================================================
Check         Property
============  ========================================================================
ownership     each slot has the owner its state names, and no two units hold one slot
data          the allocator and every datagram read the frame the slot was granted
              for, and a slot's content matches its frame
order         datagrams leave in frame order and without gaps, each frame starts with
              its first datagram, repeats occur only after an eth_tx reset, and a
              frame counted sent has left whole
accounting    every started frame is counted once, and a dropped frame has no
              datagram out
crossings     no reset is asserted while a far end is active, and no end opens while
              the far end still holds old pointers
deadlock      rumur's detection of states without an enabled rule, where only the
              settled state (every started frame ended, every clocked domain
              running) may idle
liveness      rumur's liveness check that a settled state can be reached from every
              state
============  ========================================================================

The state space at full scope runs far past five minutes, so each run takes a
part of it. The runs and their results are given below (rumur 2025.02.02, two
threads, on a build machine running other jobs).

=========  ===============================================================  ==========  =======  ========
Run        Scope                                                            States      Time s   Liveness
=========  ===============================================================  ==========  =======  ========
traffic    4 frames, no reset, stop or link error                           2,122       0.1      checked
slots      4 frames, 1 reset of any domain, 1 link error                    1,611,830   137.5    checked
stops      3 frames, 1 clock stop (link, PHY or PLL, for a while or for     1,856,204   149.5    checked
           good), 1 link error, 1 ARP request
pairs      2 frames, 2 resets of any domains                                2,127,814   82.1     not run
handshake  no frames, 1 reset, 1 clock stop, 1 ARP request, report delay    977,152     109.2    checked
together   no frames, 2 resets, report delay                                83,527      7.2      checked
=========  ===============================================================  ==========  =======  ========

A state in which the protocol is stuck but the environment still has a reset to
spend is neither a deadlock nor a liveness failure, because the reset could end
it. The traffic run has no budget at all, so there every stuck state is reported.
In the other runs a stuck state is reported where it is reached with the budgets
spent, which a harmless reset (of eth_rx, say) spent early makes likely but does
not prove.

The report delay of section 11.5 is modelled only in the runs without frames,
because it multiplies the state space by about three. The pairs run checks safety
and deadlock but not liveness, because with liveness it takes 242 s, within a
minute of the limit. It is kept as the run pairs-live, which make model skips and
formal/run.sh pairs-live runs, and it passed once in 242 s. No run
combines two resets with a clock stop, or more than one reset with four frames.
The slot writer may claim any free slot in the model, which covers the lowest free
slot of the RTL. SDRAM writes and reads are single steps, so the order of writes
and reads inside the SDRAM controller is not modelled. The pass entry reads are
folded into the grant. Frame numbers always rise by one, so the restart of a
Tier-1 device is left out, and so are the frame-start snapshot and the host to
link crossing. The model checks the host's gated mark of section 11.5 as a gate on
the clock: a gated domain takes no step. It leaves out a clock that returns while
the mark is set, when the RTL's domain runs, unreset, until its reset is asserted.
It also asserts a reset in the host step in which the domain's crossings are
closed, without the wait for the counter sweep of section 10.7. During that wait
the crossings stay closed and the ends frozen, as in a close that waits for a
late end, which the model covers.

formal/slot_pipeline.m models the slot table pipeline of section 11.3 cycle by
cycle, with two channels of three slots. Channel 0 has all three requesters, and
channel 1 a slot writer that claims and discards, which is enough to place its
requests between two requests of channel 0. Requests are raised at any cycle. At
every write the model checks the row against the same request applied at once to
the table, checks that GRANT and TAKE return the oldest slot, checks ownership and
the order list, and times one request at a time, chosen at random, against the
bound of 10 cycles. The run reached 593,213 states in 13.4 s.

Each model was also run with seeded faults, selected by the constant BUG or a
bound, and each was found. The seeded runs are part of make model and must fail as
given below.

=========  ============================================  =======  ==================================================
Run        Seeded fault                                  States   Reported
=========  ============================================  =======  ==================================================
bug1       host never acknowledges for a stopped side,   2,447    deadlock: eth_tx reset while the eth_rx clock is
           no gate                                                stopped for good waits forever
bug2       DONE may overtake the packet stream writes    12       packet stream write after DONE, for a slot no
                                                                  longer granted
bug3       crossing opens without OPENING                4,918    reset asserted while the far end is active
bug4       slot freed when the last datagram is queued   8,529    datagram rebuilt after an eth_tx reset from
                                                                  another frame's data
nocover    no link traffic, reachability checks on       586      three slots in use never reached
pipebug1   select checks only decide for a channel       814      row written differs from the table
           clash
pipebug2   grant and take pick the lowest slot index     34,592   frames granted out of order
pipewait   wait bound set to 9 cycles                    16,253   request waited too long to be selected
=========  ============================================  =======  ==================================================

11.10 Findings and decisions
----------------------------

The models found one fault of the protocol while it was written, besides the
seeded ones. After a PLL loss the three PLL domains were reset and later released
with their clock gates still closed. The host cycle that asserted the resets also
saw the clocks stopped and kept the gates closed, and no later step opened them,
so the domains never ran again and the model reported a deadlock. The gate now
opens in the cycle that asserts the reset, ahead of the stopped-clock rule.

The decisions below were taken to write the protocol and are binding on the RTL.

* A crossing is frozen and cleared in two steps, and the reset is asserted only
  between them, when both ends are frozen.
* The host acknowledges for an end whose domain is in reset or whose clock has
  stopped, and keeps a domain that lost its clock marked gated until the reset is
  asserted.
* A reset is asserted when every crossing of the domain is closed, and for a
  domain with event counts only after the counter sweep has taken them. The
  crossings open only after both ends cleared. A domain is released from reset
  with its crossings still closed.
* An alloc reset aborts the frames in allocation instead of restarting them, so
  that a reset looks like an aborted frame and the frames behind keep their
  latency.
* An eth_tx reset resumes the frame in SEND from its oldest unconfirmed datagram,
  and the slot stays owned until the last confirmation.
* A mem reset cuts the frame in SEND at a datagram boundary and counts it.
* DONE follows the packet stream in the same FIFO.
* Grants and takes follow a claim order list in the slot table row.
* The slot table pipeline has no bypass. Select skips a channel in decide or
  write.
* The frame-start snapshot is taken in the host cycle that registers the request,
  and a commit in that cycle applies to the next frame.

11.11 Testbench cases
---------------------

Each counterexample, seeded or found, and each reset alone becomes a case of the
top-level testbench, as listed below. Every case compares the codestreams with the
model and checks FRAMES_SENT and FRAMES_DROPPED. Every reset case also accesses
each port of the reset domain in the first cycle after its release.

==========================  ======================================================  ====================================================
Case                        Sequence                                                Expected outcome
==========================  ======================================================  ====================================================
reset_link_mid_frame        link 0 reset while its frame is in FILL and the link    frame dropped and counted once, earlier frames
                            FIFO holds words                                        sent, next frame start after release sent
reset_alloc_mid_frame       alloc reset while channels 0 and 1 allocate and a       frames in ALLOC dropped, FULL frame allocated
                            FULL frame waits                                        after release, all others sent
reset_mem_mid_send          mem reset while channel 0 sends and the others hold     every frame lost and counted, the sending frame stops
                            FULL and READY frames                                   at a datagram boundary, later frames sent
reset_eth_tx_mid_send       eth_tx reset with two datagrams queued and one on the   frame resumed from the oldest unconfirmed datagram,
                            wire                                                    same RTP sequence numbers, no frame lost
reset_eth_rx                eth_rx 0 reset while ARP requests arrive                no frame affected
link_clock_stop             link 1 clock stops mid-frame and returns 5 ms later     link 1 frame dropped, channel 1 resumes with the
                                                                                    first frame start after alignment, others untouched
mem_reset_link_stopped      link 2 clock stopped for good, then mem reset           mem leaves reset, channels 0, 1 and 3 resume, channel
                                                                                    2 stays in reset (seeded fault 1)
eth_tx_reset_phy_stopped    eth_rx 1 clock stopped for good, then eth_tx reset      eth_tx leaves reset and sending goes on
                                                                                    (counterexample of seeded fault 1)
pll_loss                    PLL lock lost for 1 ms with frames in every state       mem, alloc and eth_tx reset together, released after
                                                                                    lock, frames counted, next frames sent (found fault)
resets_together             link 0 and mem reset requested in the same host cycle,  both leave reset, no deadlock, frames counted once
                            then alloc and eth_tx
reset_twice                 link 0 reset, released, and reset again while its       second reset waits for OPENING, no transfer on a
                            crossing opens                                          half-open crossing (seeded fault 3)
done_after_stream           allocator DONE queued right behind the last packet      assembler reads the whole packet stream (seeded fault
                            stream word while the arbiter is busy                   2)
last_datagram_reset         eth_tx reset after the last datagram is queued, before  frame completed from the slot, slot freed after the
                            it is confirmed                                         last confirmation (seeded fault 4)
slot_table_back_to_back     CLAIM of channel 0 then GRANT of channel 0 in the next  both rows written, no lost update (pipeline fault 1)
                            cycle, and CLAIM, another channel, GRANT
order_after_abort           alloc reset aborts the frame in slot 0 while the next   the frame in slot 1 is granted and sent before the
                            frame fills slot 1, and a third frame then takes slot   frame in slot 0 (pipeline fault 2)
                            0
no_free_slot                four frames on one channel while the assembler is       fourth frame dropped and counted, no slot overwritten
                            stalled
link_error_end              frame ends with a CRC error                             frame dropped and counted, slot free for the next
commit_at_frame_start       commit landing in the host cycle of a frame-start       that frame uses the previous set, the next frame the
                            request                                                 new set
commit_while_link_reset     commit while link 3 is in reset                         first frame after the link returns uses the new set
==========================  ======================================================  ====================================================
