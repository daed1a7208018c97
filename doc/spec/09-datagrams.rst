9 Datagrams and Ethernet
========================

The assembler cuts each codestream into payloads of 1,400 codestream bytes, the
last one shorter, and puts each payload behind an RTP header and a JPEG 2000
payload header. The scheduler releases the datagrams of each channel at a paced
rate, and hands every datagram to both MACs in the same cycle. Each MAC adds its
own Ethernet, IPv4 and UDP headers and the FCS, so the two ports carry the same
datagrams in the same order with their own source addresses. The model is
``model/datagram.py``, and ``model/encoder.py`` (``encode_frame``) runs a frame
from its block records through allocation, Tier 2 and the codestream to the
datagrams of both ports.

9.1 Datagram layout
-------------------

A datagram with a payload of n codestream bytes (1 to 1,400) is laid out as given
below. Offsets count from the first byte of the destination MAC.

==================  ======  =======  ======================================
Part                Offset  Bytes    Written by
==================  ======  =======  ======================================
Ethernet header     0       14       MAC
IPv4 header         14      20       MAC
UDP header          34      8        MAC
RTP header          42      12       assembler
Payload header      54      8        assembler
Codestream bytes    62      n        assembler
FCS                 62 + n  4        MAC
==================  ======  =======  ======================================

The frame is 66 + n bytes, at most 1,466, and never shorter than the 64-byte
minimum because n >= 1 already gives 67 bytes. On the wire the MAC adds 7
preamble bytes and the start delimiter before the frame and at least 12 idle bytes
after it, so a full datagram occupies the port for 1,486 byte times, or 1,486
eth_tx cycles at 1,000 Mb/s.

9.2 Header fields
-----------------

Every header field is given below with its value or the register it comes from.
Multi-byte fields are big-endian. Registers are those of the frame's slot copy
(channel registers) or of the committed port set (PORTn registers).

=====================  =====  ===================================================
Field                  Bits   Value or source
=====================  =====  ===================================================
Destination MAC        48     DEST_MAC_HIGH 15:0, DEST_MAC_LOW
Source MAC             48     PORTn_MAC_HIGH 15:0, PORTn_MAC_LOW
EtherType              16     0x0800
IPv4 version, IHL      8      0x45
DSCP, ECN              8      IP_FIELDS 13:8, then ECN 0
Total length           16     48 + n
Identification         16     port counter, section 9.3
Flags, offset          16     0x4000 (don't fragment, offset 0)
TTL                    8      IP_FIELDS 7:0
Protocol               8      17
Header checksum        16     section 9.4
Source address         32     PORTn_IP
Destination address    32     DEST_IP
UDP source port        16     UDP_PORTS 15:0
UDP destination port   16     UDP_PORTS 31:16
UDP length             16     28 + n
UDP checksum           16     section 9.4, never 0
RTP V, P, X, CC        8      0x80 (version 2, no padding, extension or CSRC)
RTP M, PT              8      M = 1 on the last datagram of the frame, PT = RTP 6:0
RTP sequence number    16     channel counter, section 9.3
RTP timestamp          32     capture timestamp of the frame start packet
RTP SSRC               32     SSRC
tp, MHF, mh_id, T      8      0x30 on the first payload, 0x00 on the others
priority               8      0 on the first payload, 255 on the others
tile number            16     0
reserved               8      0
fragment offset        24     codestream offset of the payload's first byte
FCS                    32     section 9.4
=====================  =====  ===================================================

The RTP header follows RTP: A Transport Protocol for Real-Time Applications,
section 5.1, and the payload header follows RTP Payload Format for JPEG 2000
Video Streams. In the payload header, tp = 0 marks a progressive frame. The main
header is at most 102 bytes, so it always lies whole in the first payload, which
is marked MHF = 3 and gets priority 0. The other payloads carry MHF = 0. The main
header identification mh_id is 0 because main header recovery is not used. T = 0
and tile number 0 hold for every payload, because the codestream has one tile.
Payloads are cut at fixed 1,400-byte steps and not at packet boundaries, so a
receiver reassembles the codestream by fragment offset (or sequence number)
before it decodes. The timestamp is copied from the link and does not depend on
when a datagram is sent, so the datagram bytes are fixed by the frame and the
registers alone.

9.3 Counters
------------

The RTP sequence number counts per channel. The first datagram built from a frame
whose snapshot follows a commit that set the channel's enable bit from 0 to 1
carries RTP 31:16 of that snapshot; the datagrams of a frame whose snapshot came
before that commit go on with the running count. The number increases by one,
modulo 2^16, with every datagram of the channel. A mem reset does not load it
again. The numbers of datagrams that were built but not sent before a mem reset
are skipped, so a receiver never sees a number twice except for a datagram sent
again after an eth_tx reset. The IPv4 identification counts per port. It is
cleared by the eth_tx reset and increases by one, modulo 2^16, with every
datagram that the scheduler hands to the port, whether the port's link is up or
not, so both ports keep the same count. ARP replies do not count.
``ChannelState`` and ``PortState`` of the model carry the counter values at the
first datagram of a frame.

9.4 Checksums
-------------

Checksums are 16-bit one's-complement sums of big-endian 16-bit words, with an odd
last byte padded by a 0x00 byte and the carries folded back into the low 16 bits.
The IPv4 header checksum is the complement of the sum of the 20 header bytes with
the checksum field at 0. The MAC computes it from its own fields.

The UDP checksum covers the pseudo-header, the UDP header and the UDP data. The
assembler computes the partial sum S of the UDP data (RTP header, payload header
and codestream bytes) while it writes the payload, and passes S with the
datagram, so the MAC can send the UDP checksum ahead of the data and needs no
datagram buffer. RTP header and payload header are 20 bytes, so the codestream
bytes start on a word boundary of the sum. The MAC adds to S the source address
(two words), the destination address (two words), 0x0011, the UDP length, the two
ports and the UDP length again, folds, and complements. A result of 0x0000 is sent
as 0xFFFF. Source address and checksum therefore differ between the two ports,
while S is the same.

The FCS is the CRC-32 of IEEE 802.3 (polynomial 0x04C11DB7, initial value all ones,
bits taken LSB first, result complemented) over the destination MAC to the last
payload byte, sent least significant byte first. In the model this is
``zlib.crc32`` packed little-endian.

9.5 Pacing
----------

The scheduler paces each channel against a deadline that starts when the
channel's packet stream is complete, so every frame leaves within 30 ms of that
moment. Times are counted in eth_tx cycles. For a frame whose packet stream is
complete at T0, the pacing end is E = T0 + W with W = 3,500,000 cycles (28 ms),
and the deadline is T0 + 3,750,000 cycles (30 ms). Let p(k) be the codestream
bytes of datagram k and R(k) the bytes of datagrams k to N - 1 of the frame. The
release time of each datagram is given below, with s(k) the cycle in which
datagram k is handed to the MACs.

.. code-block:: text

   r(0)     = T0
   r(k + 1) = s(k) + floor(p(k) * (E - s(k)) / R(k))   when s(k) < E
   r(k + 1) = s(k)                                     when s(k) >= E

Each datagram thus takes its share of the time that is left, and the rule is
computed again after every datagram, so a channel that was held back by the others
catches up with a higher rate. Whenever the ports are idle, the scheduler hands
over the released datagram with the earliest release time, the lower channel
first on a tie. The product has at most 11 by 22 bits and the quotient at most 22
bits, so a serial divider of about 34 cycles finishes well within the 1,486 cycles
of a full datagram. A frame whose last datagram ends later than its deadline
increases the channel's DEADLINE_MISSES counter. The deadline of a frame that an
eth_tx or mem reset interrupts is free, and so is its DEADLINE_MISSES count. Pacing
sets only the send times, never the bytes of a datagram.

The figures below were produced by the model's ``pace`` for channels that all
start in the same cycle, and ``tests/test_tier2_datagrams.py`` requires the two
four-channel loads to end within the deadline. Four channels of 5.3 Mb occupy a
port for 2,817,456 cycles, 80% of the 28 ms window.

=======================  ==========  =============================
Load                     Datagrams   Last datagram ends
=======================  ==========  =============================
1 channel, 5.3 Mb        474         28.0 ms after T0
4 channels, 5.3 Mb each  4 x 474     28.0 ms after T0
4 channels, 7.0 Mb each  4 x 625     29.7 ms after T0
=======================  ==========  =============================

Four channels of 7 Mb are near the port's capacity within the deadline. Beyond
that the last datagrams end after 30 ms (4 channels of 8 Mb end at 34.0 ms in the
model), and DEADLINE_MISSES counts the frames.

9.6 Both ports
--------------

The two MACs take each datagram in the same eth_tx cycle and send it with their
own source MAC and IP address, so the IPv4 checksum, the UDP checksum and the FCS
differ between the ports while the RTP part is identical. A port whose link is
down (section 9.7) drops its copy, and the other port is not held up.

9.7 Receive side
----------------

Each receiver runs on its PHY's RXC (eth_rx0, eth_rx1) and takes RXD and RX_CTL
through DDR input registers. A frame starts after the preamble and start delimiter
while RX_DV is high. Its FCS is checked over the whole frame, and a frame with a
bad FCS, an RX_ER cycle, or fewer than 64 bytes is dropped.

A frame is answered when it is an ARP request for the port's own address, as given
in An Ethernet Address Resolution Protocol. The request checks are listed below.

============================  ======================================
Field                         Required value
============================  ======================================
EtherType                     0x0806
Hardware type, protocol type  1, 0x0800
Address lengths               6, 4
Operation                     1 (request)
Target protocol address       PORTn_IP
============================  ======================================

The reply is a 64-byte frame to the requester's MAC address with EtherType
0x0806, operation 2, the port's MAC and IP address as sender, the requester's MAC
and IP address as target, 18 bytes of 0x00 padding and the FCS. It waits in the
port's transmitter and goes out in the next gap between datagrams. All other
frames are dropped. ``arp_reply`` in the model builds the reply.

Between frames (RX_DV and RX_ER both low) the PHY sends its link status in band,
as Reduced Gigabit Media Independent Interface (RGMII) version 2.0 gives it. The
receiver decodes the nibble as listed below in every idle cycle and passes the
result to the host domain through a two-stage synchronizer (STATUS 18:17, PHY link
up, one bit a port, set for link up at 1,000 Mb/s and full duplex).

======  ============================================
RXD     Content
======  ============================================
0       link up
2:1     speed, 00 10 Mb/s, 01 100 Mb/s, 10 1,000 Mb/s
3       full duplex
======  ============================================

A port transmits only while its status shows link up at 1,000 Mb/s and full
duplex. Otherwise it drops the datagrams handed to it.
