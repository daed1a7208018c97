10 Host interface and registers
===============================

The host unit runs on the 25 MHz host clock, which is the oscillator itself,
so it is the one domain that always runs. It holds the SPI slave, the register
file with the staging and committed sets, the counters, the clock and link
monitors, the PHY management master and the reset controller of every other
domain. The register map is given in doc/interface.rst, section 4.

10.1 SPI protocol
-----------------

The host reaches the registers through an SPI slave in mode 0 (SCK idle low, data
sampled on the rising edge, MSB first). The host domain samples SCK, MOSI and CS_N
with two-stage synchronizers on the 25 MHz host clock, so SCK must not exceed
6.25 MHz. A transaction starts when CS_N falls and ends when it rises.

The transaction format is given in the table below. Registers are 32 bits wide and
addressed by word. The address increments after every data word, so a burst of
registers can be written or read in one transaction.

=====  ===========================  ===========================================
Byte   Write (command 0x02)         Read (command 0x03)
=====  ===========================  ===========================================
0      0x02                         0x03
1-2    register address, MSB first  register address, MSB first
3      data word 0, bits 31:24      dummy byte, MISO undefined
4-6    data word 0, bits 23:0       data word 0, bits 31:0 on MISO
...    further words                further words
=====  ===========================  ===========================================

A write takes effect when the last bit of a data word has been received. A
transaction that ends inside a data word discards that word. Any other command
byte makes the slave ignore the rest of the transaction.

The slave changes MISO three host cycles after it sees a rising SCK edge, which
leaves 40 ns before the next rising edge at the highest SCK rate. The first
rising edge must come at least one host cycle after CS_N falls. The slave
fetches each read word one word ahead, at the first bit of the word before it.
A register whose read has a side effect (FIFO_HIGH_WATER, BUS_OCCUPANCY_PEAK)
counts as read only when the first bit of its word has been clocked out, so the
word fetched ahead at the end of a burst has no effect. A transaction that is
under way when the host reset ends is ignored until CS_N rises. Writes and reads
are refused while the register file is in reset, and the first transaction whose
CS_N falls after the reset ends is served.

10.2 Staging and commit
-----------------------

Every coding and stream register of a channel has a staging copy and a committed
copy, and so does the port set (PORT0 and PORT1 addresses). A host write changes
the staging copy only, and a read returns the staging copy. A write of 1 to a
channel's bit of COMMIT makes the staging set of that channel its committed set.
At each frame start the deframer of that channel takes a snapshot of the
committed set into the frame's slot descriptor, and every later stage of the
frame reads the slot's copy, so no frame sees a mix of settings.

A budget write below 18 bytes is refused: the staging register keeps its previous
value and the channel's BUDGET_REFUSED status bit is set until the next commit.
A layer count of 0 or above 16 and a progression code above 4 are refused in the
same way, and the whole CONTROL write is dropped. Bits that hold no field read
as zero.

Staged writes, refusals and commits pass through a queue of two entries in the
order they arrive, and everything else takes effect at once. A commit is applied
in the host cycle its queue entry leaves the queue, and it clears the
BUDGET_REFUSED bit of each channel it names in that cycle. The copy of a set
from staging to committed takes 91 host cycles for a channel and 8 for the port
set, and a staged write to a set whose copy is pending waits in the queue until
that copy is done. The copy of the set held back that way goes first. A read of
a staged register returns the newest queued write to it. With SCK at most
6.25 MHz a new write arrives at least 128 host cycles after the one before and a
held write waits at most 182 cycles, so the queue never holds more than two
entries. A commit that meets a pending copy of the same set merges into it,
because the staging set cannot have changed in between.

The outcomes where two requests meet are given in the next table.

============================================  =================================================
Case                                          Outcome
============================================  =================================================
Staged write while its set is copied          The write waits, and the committed set is the
                                              staging set as it stood at the COMMIT.
Snapshot request in the COMMIT cycle          The snapshot takes the previous set, and the
                                              next frame takes the new set.
Snapshot request during the copy              The snapshot waits for the copy and takes the
                                              new set.
COMMIT during a snapshot of its set           The copy goes to the bank the snapshot does not
                                              hold, and the snapshot is unchanged.
Counter read in the cycle of its update       The read returns the value before the update.
Counter clear in the cycle of its update      The counter restarts from the events of that
                                              update, so none is lost.
IRQ_STATUS clear in the cycle of its event    The bit stays set.
============================================  =================================================

10.3 Reset values
-----------------

The staging and committed sets are held in two memories whose contents are set
when the device is configured, and the host domain has no other reset, so the
reset values below hold after configuration. A power-on of the host unit alone,
which only the testbench can request, resets the controls and the sequencers but
not the two memories. The reset values of the channel registers are listed below,
with c the channel number.

================  ===============================  ==========================================
Register          Reset value                      Meaning
================  ===============================  ==========================================
CONTROL           0x00050040                       disabled, 4 layers, LRCP, 5/3, 2 guard bits
GEOMETRY          0x04380780                       1920 by 1080
BUDGET0-3         78125, 78125, 78125, 390625      bytes
BUDGET4-15        18                               one byte for each empty packet
WEIGHT0-47        0x1000                           1.0
SPQCD0-15         0x48
SSRC              0x4C414F00 + c
RTP               98                               payload type 98, sequence from 0
DEST_MAC_HIGH     0x0100                           01:00:5E:00:00:01 + c
DEST_MAC_LOW      0x5E000001 + c
DEST_IP           0xEF000001 + c                   239.0.0.1 + c
UDP_PORTS         0x138C138C                       5004 to 5004
IP_FIELDS         0x2210                           TTL 16, DSCP 34
PORT0_MAC         0x0200, 0x4C414F00               02:00:4C:41:4F:00
PORT0_IP          0xC0A80A0A                       192.168.10.10
PORT1_MAC         0x0200, 0x4C414F01               02:00:4C:41:4F:01
PORT1_IP          0xC0A80A0B                       192.168.10.11
DOMAIN_RESET      0x00000200                       domains running, PHYs in reset
================  ===============================  ==========================================

All other registers read zero after reset, except STATUS, CHANNEL_STATUS and
LINK_CLOCK_RATE, which follow their inputs.

10.4 Committed-set snapshot
---------------------------

The staging memory holds 128 words a channel at the channel's register offsets,
the port set at channel 0 offsets 0x68 to 0x6D, and the counters. The committed
memory holds two banks of 64 words for every set, in the packed layout below,
with halfword pairs holding the lower index in bits 15:0. The port set uses words
57 to 62 of channel 0's banks.

=======  ==============================  ==================
Word     Channel set                     Port set
=======  ==============================  ==================
0        CONTROL, enablings in 31:22     PORT0_MAC_HIGH
1        GEOMETRY                        PORT0_MAC_LOW
2        BUDGET0                         PORT0_IP
3        BUDGET1                         PORT1_MAC_HIGH
4        BUDGET2                         PORT1_MAC_LOW
5        BUDGET3                         PORT1_IP
6-17     BUDGET4-15
18-41    WEIGHT0-47, two a word
42-49    SPQCD0-15, two a word
50       SSRC
51       RTP
52       DEST_MAC_HIGH
53       DEST_MAC_LOW
54       DEST_IP
55       UDP_PORTS
56       IP_FIELDS
=======  ==============================  ==================

Word 0 holds CONTROL in its register layout, and its bits 31:22, which hold no
field of CONTROL, hold the channel's count of enabling commits modulo 1,024. A copy
that sets the committed enable bit of its channel from 0 to 1 raises the count by
one if a snapshot of the channel has locked a bank since the count last rose, and
leaves it unchanged otherwise. Every copy writes the count into word 0, so a
snapshot names the last enabling commit that its set follows, and two snapshots of
a channel in a row differ by at most one step (section 5.12.2). A snapshot locks a
bank only while no commit of its set is pending or copied, so the bank it locks
always carries the present count. A request taken in the cycle a COMMIT is applied
locks the bank from before the commit, and the copy of that commit then raises the
count. The counts and the flags of taken counts have no reset, like the two
memories, but a power-on of the host unit alone clears the committed enable bits,
so the first copy of an enabled set after it counts as enabling.

A snapshot is a stream of these words, 57 for a channel and 6 for the port set,
from the host domain to the far domain (link n for channel n, eth_tx for the
port set). The far end is ``host_set_receiver``. It turns a one-cycle
``snapshot_request`` into a request toggle and then presents each word with its
index and a last flag on a valid and ready interface. For each word the host
loads a held bus (data, index, last) and flips a word toggle one cycle later.
The far end synchronizes the word toggle in two stages and then loads the word
into a register of its own clock, so the held bus, which does not change until
the acknowledge toggle returns, ends in that register. It flips the acknowledge
toggle when the unit takes the word. A word takes about six host cycles, and a
channel set took 13.7 us from a 100 MHz link in the testbench.

The host takes a request in the host cycle the synchronized request toggle
changes. It then locks the active bank of that set and sends from it. A COMMIT
writes the bank that no snapshot holds, normally the inactive one and the active
one itself when an earlier commit has already moved away from the locked bank,
and makes it active when the copy ends. A request taken while the set's commit
is pending or being copied waits until the copy ends and sends the new set. A
request is taken ahead of a COMMIT applied in the same cycle, which gives the
outcome of section 10.2. A request made while the far domain is closed or in its
first cycles out of reset stays pending until the crossing opens, so a request
in the first cycle after a link reset is served.

The port set has no frame start to request it. The eth_tx domain requests it after
each eth_tx reset and then every 2^17 eth_tx cycles (1.05 ms), and each MAC applies
a new set between datagrams, so a committed port set is in use within about 1.05 ms
of its COMMIT.

10.5 Counters
-------------

The counters are 32 bits, saturate at 0xFFFFFFFF, and are cleared by a write
whose bit 0 is 1. They are kept in the staging memory with, for each counter,
the input count seen at its last update. A sweep visits the 32 counters of the
four channels in turn, reads both words, adds the difference between the current
input count and the stored one, and writes both back, in about 6 host cycles a
counter when nothing else uses the memory. Commit copies and SPI fetches come
first, so a sweep takes at most about 700 host cycles.

An input count is a wrapping count in the host domain. The CRC, code and record
error counts of a link are 16-bit counts of the link unit, sampled by a
handshake (``host_sample_source`` in the link domain, every 64 host cycles) and
taken at 12 bits, so fewer than 4,096 events may come between two sweeps of a
counter. The frames sent, frames dropped, lossy raise and deadline miss inputs
are pulses in their own domains. ``host_event_source`` counts them in a 4-bit
Gray count, at most one a cycle, which the host synchronizes, so fewer than 16
such events may come between two sweeps. LINK_LOSSES is counted in the host.

Every input count restarts at zero with the reset of its domain, except that a
channel's frames dropped input restarts at the number of frames the last mem
reset lost (section 11.8). An event count
is not valid from the assertion of that reset until the release has come back
to the host, at least two host cycles later, by which time the synchronized
count holds zero or the events that followed the release. A link count is not
valid until the link has delivered a sample since it opened. A counter is not
updated while its input is not valid, and its first update after that takes the
difference from zero instead of from the stored count. Every event after a
release is therefore counted. The reset of mem, alloc or eth_tx is asserted only
after the sweep has read every counter once more after the domain's crossings
closed (section 10.7), so the events of the close, such as the drops of frames
in FILL or ALLOC at a mem reset, are counted as well. A reset loses only the
events that its domain makes after its crossings have closed and after the
sweep's last read of their counter.

The sweep sets the IRQ_STATUS bits of frames dropped, lossy raise and deadline
miss when it adds a non-zero difference to those counters, and host_irq_n is
driven low while any bit of IRQ_STATUS that is enabled in IRQ_ENABLE is set, and
released otherwise.

FIFO_HIGH_WATER and BUS_OCCUPANCY_PEAK hold the largest sample since they were
last read. The host keeps the largest sample since the last fetch beside each,
and it becomes the register value when the fetched word is clocked out.
BUS_OCCUPANCY and ALLOC_CYCLES hold the last sample. The five pairs of values
are kept in two distributed memories, and the host serves one of the five
registers a cycle in turn, so a sample, a fetch or a clock-out takes effect
within five host cycles. A sink keeps its sample until its next one, which
comes at least five host cycles later, so no sample is lost. A fetched value
is read from the memory at the next turn of its register, within ten host
cycles of the fetch, long before its first bit is sent. The word clocked out
is always the word fetched last, and its first bit is clocked out no later than
the cycle of the next fetch, so the host keeps which of the five registers the
last fetch named and takes the clock-out for that one. These memories are
cleared in the first five host cycles after every host reset.

The six sampling handshakes of the host (four links, alloc and mem) share one
tick every 64 host cycles. A sink that has its previous sample asks for the next
one on the tick, so a far end that answers within 64 host cycles is sampled on
every tick, and a sink whose far domain has just opened asks on the next tick.

10.6 Clock and link monitors
----------------------------

Every link clock drives a free-running 5-bit counter (``host_clock_probe``)
whose Gray value the host synchronizes. Only the presence of the PHY receive
clocks is watched, so their probes are 4 bits wide and count modulo 16, which
still changes the four Gray bits for any step of 1 to 15 counts between two
host samples. A 125 MHz clock advances 5 counts a host cycle. The probe is reset
only at power-on, because the host watches it while the domain is in reset. A
clock is stopped after 8 ticks of 32 host cycles (at most 10.24 us) in which
the low four Gray bits did not change, and present again after 8 ticks in which
they changed every tick. The probes take each tick in successive host cycles,
probe p taking it p cycles after probe 0, so one timer update serves all six.
Their timers are kept in distributed memory and cleared in the first tick after
a host reset.

LINK_CLOCK_RATE is the number of link clock cycles in a window of 25,000 host
cycles (1 ms), and is 100,000 for a 100 MHz link clock. The host visits the four
link probes in turn, one a host cycle, and adds the step of the probe's count
since its last visit to the probe's window sum. A visit comes every 4 host
cycles, in which a 100 MHz clock advances 16 counts, so the 5-bit count serves
link clocks up to 190 MHz. Because 25,000 is a multiple of 4, the visit that
closes a probe's window, which writes the sum as the rate and restarts it, falls
the same number of cycles after every window end, so each rate spans exactly
25,000 host cycles. The four rates are kept in a distributed memory that only
configuration sets, so after a host power-on alone a rate keeps its previous
value until the first window ends. Link up is the synchronized alignment status
of the link unit while its clock is present, and LINK_LOSSES counts each end of
link up, including those caused by a reset of the link domain. PLL lock,
alignment and PHY link up reach STATUS through two-stage synchronizers.

10.7 Resets and crossings
-------------------------

The reset controller keeps one phase for each domain: running, closing, in
reset and releasing. A domain is closed when its DOMAIN_RESET bit is set, when
its clock is stopped (a link or PHY receive clock) or when the PLL has lost lock
(mem, alloc and eth_tx), and at power-on every domain starts in reset. Its reset
is asserted, asynchronously, once every crossing it has is closed. It is
released when no cause remains, through a two-stage synchronizer in its own
clock, and the domain runs once the released reset has come back to the host.
A domain whose clock is stopped therefore stays in reset until the clock returns.
A domain that loses its clock is also marked gated until its reset is asserted,
so a clock that comes back while the crossings close still leads to a reset.

The event counts of mem, alloc and eth_tx restart with their reset, so such a
domain stays closed, with its crossings closed, until the counter sweep has read
33 counts since they closed. The first of these reads may still hold a count
from before the last events of the close reached the host synchronizers, and the
32 that follow it, six or more host cycles later, take every counter once. The
wait adds 200 to 720 host cycles (8 to 29 us) to the close of those domains, the
longest when SPI fetches and commit copies hold the staging memory. The sweep
runs on the host clock, so the wait also ends for a domain whose clock has
stopped, and a DOMAIN_RESET bit cleared during the wait still gives a reset. The
held-frame count of mem is taken in the cycle that asserts the reset (section
11.8). The link and eth_rx domains are reset as soon as their crossings close.

Each crossing between two unit domains has a state in the host (open, closing,
closed, clearing, opening) and sends one request to both of its ends: run
(00), freeze (10) or clear (11), as {hold, clear}. The request is two bits of
the state register itself. The crossings take their transitions in turn, one
crossing a host cycle, so a crossing can take a step every 8 host cycles, which
is short against the handshake with its ends. Every transition condition holds
until the crossing acts on it. Each end
(``host_crossing_end``) reports active (00), frozen (10) or cleared (11), as
{stopped, cleared}, and starts cleared out of reset. Both directions cross in
two-stage synchronizers and are taken only when two successive samples agree,
and each code differs from the next one in the protocol by one bit or decodes
harmlessly on the way, so a skewed sample is never acted upon.

===================  ==========================================================
Transition           Condition
===================  ==========================================================
open to closing      either domain is closing
closing to closed    each end is frozen or cleared, or its domain is in reset
                     or gated, in which case the host answers for it
closed to clearing   both domains running with their clocks
clearing to closed   either domain is closing
clearing to opening  both ends report cleared
opening to open      each end is active, or the host answers for it
===================  ==========================================================

An end freezes (abandons what it was doing on the crossing and stops) when asked
to freeze while active, clears its side when asked to clear while frozen, and
becomes active when asked to run while cleared. A stopped link or PHY clock
closes only its own crossings, with the host answering for the stopped end, so
mem and eth_tx keep running. Two domains reset together both freeze their ends
of a common crossing, so neither waits on the other. The crossings are listed
below.

========  ==========  ==========  ============================================
Crossing  End 0       End 1       Carries
========  ==========  ==========  ============================================
0 to 3    link n      mem         link write FIFO of channel n
4         mem         alloc       slot grants, entry reads, Tier-2 writes
5         mem         eth_tx      datagrams and confirmations
6, 7      eth_rx n    eth_tx      ARP requests of port n
========  ==========  ==========  ============================================

The host's own crossings (snapshot streams, samples, event counts, status) need
no request. While the far domain is not running, the host end ignores it, and
while the far domain is in reset the host end returns its toggles to zero as the
far end does.

10.8 PHY management
-------------------

MDIO_COMMAND starts a clause 22 frame on MDC at 25 MHz / 12 (2.08 MHz): 32
preamble bits, start, opcode, PHY address, register, turnaround and 16 data
bits, 64 bits in 30.7 us. MDIO changes in the low half of MDC and a read takes
each data bit at the rising edge of MDC from a sample taken 400 ns after the
PHY may change it.
MDIO_DATA holds the data of the last read and shows busy until the frame ends.
phy_reset_n is low while DOMAIN_RESET bit 9 is set, which it is after reset.

10.9 Ports of the host unit
---------------------------

The ports of ``host_top`` are listed below. Far-domain signals are
asynchronous to the host clock and are synchronized inside.

==================================  =====  ==============================================
Port                                Dir    Content
==================================  =====  ==============================================
clock                               in     host clock, 25 MHz
power_on_request                    in     power-on of the host unit, low in the device
host_reset                          out    host reset
spi_sck, spi_mosi, spi_cs_n         in     SPI pins
spi_miso                            out    SPI data out
irq                                 out    interrupt, open drain at the pin
mdc, mdio_out, mdio_enable          out    PHY management master
mdio_in                             in     MDIO pin
phy_reset_n                         out    PHY reset
pll_locked                          in     PLL lock
link_clock[3:0], eth_rx_clock[1:0]  in     far clocks, for the probes and the resets
mem_clock, alloc_clock              in     PLL clocks, for the resets
eth_tx_clock                        in     PLL clock, for its reset
domain_reset[8:0]                   out    reset of each domain in its own clock, in
                                           the order of DOMAIN_RESET
crossing_request[15:0]              out    request of crossing k in bits 2k+1:2k
crossing_end0_status[15:0]          in     state of end 0 of crossing k
crossing_end1_status[15:0]          in     state of end 1 of crossing k
link_aligned[3:0]                   in     alignment of each link
phy_link_up[1:0]                    in     link status of each PHY
set_request_toggle[4:0]             in     snapshot request of sets 0 to 4
set_word_toggle[4:0]                out    a snapshot word is on the held bus
set_data, set_index, set_last       out    held bus of each set
set_acknowledge_toggle[4:0]         in     word taken
link_sample_*                       both   handshake of {high water, record, code,
                                           CRC} of each link
alloc_sample_*                      both   handshake of ALLOC_CYCLES of channels 0 to 3
mem_sample_*                        both   handshake of {peak, last} bus occupancy
event_gray[63:0]                    in     4-bit Gray counts of frames sent, frames
                                           dropped, lossy raises and deadline misses,
                                           each for channels 0 to 3
mem_held_frames[7:0]                in     frames held in mem, 2 bits a channel, a
                                           held bus taken before a mem reset
register_error                      out    the write queue overflowed, which 10.2
                                           rules out
==================================  =====  ==============================================
