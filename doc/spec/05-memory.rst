5 SDRAM map, slot layout and arbitration
========================================

The frame store is one SDR SDRAM of 32 MB on a 32-bit bus at 125 MHz. It holds
twelve frame slots of 2 MB, three for each channel. The slot writers of the
links write coded bytes, block descriptors and pass entries into a slot, the hull builders
read the descriptors and pass entries back once the frame is complete, the
Tier-2 builders write the packet stream into the same slot, and the assembler
reads the packet stream and the code-block bytes while it sends. One controller
on the mem clock serves all of them. Link writes come first, and the remaining
bus time is shared by weighted round-robin between pass-entry reads, packet
streams and body reads, with a guaranteed share for body reads.

The unit (``mem_top``) contains the controller, the arbiter, a bus-occupancy
counter and the four link write FIFOs. The SDRAM read data are captured by the
separate module ``sdram_capture``, which the top level places next to the pins.

5.1 Device and timing
---------------------

The part is a 256 Mbit SDR SDRAM organised as 4 banks of 4,096 rows of 512
columns of 32 bits (4 x 4,096 x 512 x 4 bytes = 32 MiB). It runs at 125 MHz
(8 ns) with CAS latency 3, burst length 1 and sequential bursts (mode register
0x030). The timing figures below are assumed datasheet figures for a typical -6
or -7 part and are not taken from any vendor file. Each is rounded up to whole
mem cycles.

=============================  ===============  ==========  ======
Parameter                      Assumed figure   Cycles      Time
=============================  ===============  ==========  ======
tRCD, ACTIVE to READ or WRITE  20 ns            3           24 ns
tRP, PRECHARGE to ACTIVE       20 ns            3           24 ns
tRAS, ACTIVE to PRECHARGE      42 ns to 100 us  6           48 ns
tRC, ACTIVE to ACTIVE, bank    70 ns            9           72 ns
tRFC, REFRESH to any command   70 ns            9           72 ns
tWR, last write to PRECHARGE   15 ns            2           16 ns
tRRD, ACTIVE to ACTIVE         14 ns            2           16 ns
tMRD, mode set to command      2 tCK            2           16 ns
tAC, CAS latency 3             6.0 ns           n/a         n/a
tOH, output hold               2.5 ns           n/a         n/a
tHZ, output to high impedance  6.0 ns           n/a         n/a
Setup and hold of inputs       1.5 ns, 0.8 ns   n/a         n/a
Refresh                        8,192 in 64 ms   960         7.68 us
Power-up wait                  200 us           25,000      200 us
=============================  ===============  ==========  ======

The controller issues one AUTO REFRESH every 960 cycles on average, which is
8,333 in 64 ms. A refresh that falls due during a burst waits for the burst to
end, so two refreshes can be up to 960 cycles plus one burst apart. The timer
runs free, so the delays do not accumulate.

5.2 Address map
---------------

Clients address 32-bit words with a 23-bit word address A. The arbiter maps
it onto the device as shown below. The low bank bits follow the column, so
consecutive 512-word rows of a region fall in banks 0, 1, 2, 3 in turn. The bank
is XORed with the low two bits of the slot number, so the same region offset in
the slots that four aligned channels use at one time lies in four different
banks.

============  ===============================  =====================
Device field  Word address bits                Values
============  ===============================  =====================
Column        A[8:0]                           0 to 511
Bank          A[10:9] XOR A[20:19]             0 to 3
Row           A[22:11]                         0 to 4,095
============  ===============================  =====================

Slot s (0 to 11) starts at word s x 524,288 (A[22:19] = s). Channel c uses
slots 3c, 3c+1 and 3c+2. For three aligned frames the slot numbers of the four
channels differ in their low two bits, so their bank rotations differ. The last
8 MB (words 6,291,456 and above) are not used.

A burst never crosses a row. A client keeps A[8:0] + length at or below 512.

5.3 Slot layout
---------------

A slot holds 524,288 words. The regions below are aligned to rows, and each is
sized for the worst frame (1,185 blocks, 46 passes a block, 10 Mb of coded bytes
and 16 layers).

=====================  ============  ============  ==========================
Region                 Word offset   Words         Written by
=====================  ============  ============  ==========================
Slot descriptor        0             128           slot writer
Packet length table    128           291           Tier-2 builder
(spare)                419           93            n/a
Block descriptors      512           2,560         slot writer
Pass entries           3,072         81,920        slot writer
Coded bytes            84,992        327,680       slot writer
Tier-2 packet stream   412,672       111,616       Tier-2 builder
=====================  ============  ============  ==========================

The regions add up to 524,288 words, exactly one slot. The worst frame needs
2,370 descriptor words, 81,765 pass-entry words and 313,389 coded words (10 Mb
plus at most 3 bytes of padding for each block), so every region has room.

5.3.1 Slot descriptor
~~~~~~~~~~~~~~~~~~~~~

The slot writer copies the channel's committed register set into the slot
descriptor at frame start, and every later stage of the frame reads this copy.
It writes words 0 to 64 as one run once the frame is complete, so an aborted frame
leaves its slot descriptor unwritten (section 5.12.1). Words 5 to 7 are written as
zero and words 65 to 127 are not written. Halfword pairs hold the lower index in
bits 15:0.

======  ================================================================
Words   Content
======  ================================================================
0       Frame number
1       Capture timestamp
2       Bits 10:0 block count, bit 30 frame complete
3       Coded words written (a frame of 4,844 coded bytes gives 1,224)
4       Pass entries written (bits 15:0)
5-7     Zero
8       Bits 15:0 width, bits 31:16 height
9       Bits 4:0 layers (1 to 16), bits 7:5 progression (0 LRCP, 1 RLCP,
        2 RPCL, 3 PCRL, 4 CPRL), bit 8 transform (1 is 5/3), bits 11:9
        guard bits, bits 13:12 quantisation style
10-25   Layer budgets in bytes, one word a layer
26-49   48 subband weights, u16 Q4.12, two a word
50-57   16 step sizes (SPqcd), u16, two a word
58      RTP SSRC
59      Bits 6:0 payload type, bits 15:8 TTL, bits 21:16 DSCP
60      Bits 15:0 RTP sequence start
61-62   Destination MAC, bits 31:0 then bits 47:32
63      Destination IP
64      Bits 15:0 destination port, bits 31:16 source port
======  ================================================================

5.3.2 Block descriptors, pass entries and coded bytes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block descriptors (two words a block with passes, in block order), the pass
entries (6 bytes a pass, two entries in three words) and the coded bytes (each
block from a new word, little-endian, the last word padded with zero bytes) have
the bit layouts of the link receiver's output, given in section 4.9, and are
written in the order the receiver gives them. Descriptor k is at word 512 + 2k.
The descriptor's coded-byte offset counts words from the start of the coded
region (word 84,992). The hull builder finds a block's pass entries by counting
the pass counts of the descriptors before it. The slot writer ends a frame as
aborted if its coded bytes would pass word 412,671.

5.3.3 Packet stream and packet lengths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Tier-2 packet stream holds the packets of the frame in progression order as
descriptors, header bytes and two-word body references, in the format of section
7.5. With 16 layers and every block in every layer it takes 288 descriptor words,
37,920 reference words and, at about 5 header bytes for each block and layer,
23,700 header words, 61,908 words in all. The region holds 111,616 words, so this
estimate fits with a factor of 1.8, and header bytes of up to 293,632 a frame fit
beside the largest descriptors and references. The Tier-2 builder stops with an
error if a stream would pass the region end.

The packet length table holds the 291 words of section 7.5, with the 288 packet
lengths, so that PLT marker segments can be written in the tile-part header
later.

5.4 Controller
--------------

The controller keeps at most two bursts: the current burst, whose column
commands are being issued, and the next burst, taken from the arbiter. It uses
burst length 1, one READ or WRITE command a cycle, and a closed-row policy in
which every burst opens its row with ACTIVE and its bank is precharged after
its last column command. No burst is split.

While the current burst runs, the next burst's row is opened in a different
bank and the finished bank is precharged. Each of these commands takes one
command slot from the column stream, so a burst that follows one in another
bank costs 2 cycles beyond its words. When the next burst is in the same bank,
it waits for the precharge after the last column command, tRP and tRCD, which
costs 7 cycles in all. The command priority in each cycle is: precharge of a
finished bank, ACTIVE for the current burst, ACTIVE for the next burst, column
command of the current burst.

Bank timers are started from the command register, one cycle after the command
was chosen, and count two short. Every constraint is at least 2 cycles, so none
is broken. The choice of a command is made a cycle ahead. At every edge the
controller registers one flag for each command that may be issued in the next
cycle (precharge, ACT of the current burst, ACT of the next burst, column command,
precharge of all banks, refresh, mode set), computed from the timers and from
the command being chosen now. The command of a cycle is then one LUT on these
flags, the pin registers take it through one more, and only the move of the next
burst into the current one and the flags themselves depend on it. A bank that
waits to be closed has finished its burst and is still open, so it can meet no
ACT or WRITE, and only its own precharge in the command register is masked.

The first WRITE after a READ waits 5 cycles, one cycle more than the data bus
needs at the SDRAM (CAS latency plus one), to cover the board delays of 5.4.1.
A READ may follow a WRITE in the next cycle.

A refresh that is due stops the next burst from starting. After the current
burst ends, the controller precharges all banks, waits tRP, issues AUTO REFRESH
and waits tRFC. If the next burst's row was already open, the precharge closes
it and the row is opened again afterwards.

After reset the controller waits 25,000 cycles with NOP, precharges all banks,
issues 8 refreshes and sets the mode register. DQM is high until then and low
afterwards. Write data are always written in full words.

Write words pass from the client into a register and then into an 8-word skid
buffer, and the column command takes its word from the skid. A WRITE is issued
only when its word is in the skid, so a client that holds its valid low only
delays its own burst. Read words come back CAPTURE_LATENCY + 1 cycles after the
command register with the port's valid.

5.4.1 Read capture and pin timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The command, address and DQM outputs leave from registers in the I/O cells on the
mem clock. The SDRAM clock is the mem clock inverted, forwarded by an ODDRX1F with
the same output delay as the commands. Read data are taken by a register in the
I/O cell on mem_capture and moved into the mem domain by a second register. The
I/O logic of an ECP5 pin has one clock line, which its input and output sides can
only invert (CLKIMUX and CLKOMUX of the Trellis database), so the DQ output and
output-enable registers cannot share the cell with the input register. They sit
in the fabric on mem, one of each for every pin, fixed in the logic tile beside
their pad (section 13.1.4). The enable flip-flops are kept apart in synthesis and
take sdram_dq_release, a registered copy of the inverted enable from the
controller, so that no LUT sits before them. The budget below uses the assumed figures given, and the
testbenches use the same delays.

=========================================  ==================  =========
Item                                       Assumed figure      Result
=========================================  ==================  =========
Command output register to pin (I/O cell)  4.5 ns              n/a
Board trace, each way                      0.5 ns              n/a
SDRAM clock edge after launching mem edge  4 + 5 ns            9 ns
Command setup at the SDRAM                 need 1.5 ns         4.0 ns
Command hold at the SDRAM                  need 0.8 ns         4.0 ns
Read data valid at the FPGA pin            tAC 6.0, tOH 2.5    31.5 to 36.0 ns
mem_capture phase                          90 degrees          2.0 ns
Capture instant                            n/a                 34.0 ns
Capture margin, setup side and hold side   n/a                 2.5 ns, 2.0 ns
mem_capture register to mem register       one period less     6.0 ns
                                           the phase
Gap before a WRITE 5 cycles after a READ   tHZ 6.0 ns          2.9 ns
CAPTURE_LATENCY                            n/a                 5 cycles
=========================================  ==================  =========

Times are from the mem edge that launches the command. The capture phase must
be set from the board's measured delays, and CAPTURE_LATENCY follows from it.
The mem_capture to mem path is a fixed-phase path within one frequency. It is
listed with the crossings, and its routed delay must stay below 6.0 ns less the
skew between the two PLL outputs. The gap before a WRITE is 0.5 ns plus the
earliest clock-to-pad of the DQ enable, which is 2.44 ns on grade 8 and 2.54 ns
on grade 7 for the register and enable buffer alone.

Write data and the output enable leave from fabric registers, so their delay to
the pin is that of the routed design and does not cancel against the SDRAM clock.
The setup limit is set by the earliest SDRAM clock edge and the hold limit by the
latest. The FPGA figures of the table below come from the Trellis timing database
(slice flip-flop, ODDRX1F and LVCMOS33 output buffer), and the clock reaches the
fabric registers and the SDRAM clock's I/O cell at the same time, as nextpnr
takes it. The SDRAM setup and hold are the assumed figures of section 5.1, and the
board traces those of the table above. The routed figure is the latest
clock-to-pad of the 32 data and 32 enable paths, as ``tools/dq_timing.py`` gives
it for the routed whole design (sources of daea75a, grade 8 seed 1 and grade 7
seed 4, runs/pnr-grade8.md and runs/pnr-grade7.md). Times are in ns from the launching mem edge.

=============================================  ===============  ===============
Item                                           Grade 8          Grade 7
=============================================  ===============  ===============
SDRAM clock, mem edge to pin                   6.56 to 6.94     6.76 to 7.30
SDRAM clock edge at the SDRAM                  7.06 to 7.44     7.26 to 7.80
Write data and enable setup at the SDRAM       need 1.5         need 1.5
Write data and enable hold at the SDRAM        need 0.8         need 0.8
Clock-to-pad limit, latest                     5.05             5.26
Clock-to-pad limit, earliest                   -0.26            0.10
Clock-to-pad, earliest (register and buffer)   2.15             2.28
Hold margin                                    2.41             2.18
Clock-to-pad, latest, routed                   3.92             4.39
Setup margin (5.05 or 5.26 less the latest)    1.13             0.87
=============================================  ===============  ===============

The grade-7 figure is timed with
the Trellis grade-7 interconnect data, which lack six pip classes of grade 8, so
a route through one of them may be timed short. ``make pnr`` writes the
per-pin figures to dq_timing.txt beside the timing table and fails when the latest
clock-to-pad exceeds its limit.

5.5 Clients and arbitration
---------------------------

Every client except the links uses one burst port on the mem clock. Clients on
other clocks bring their own crossing. The port signals are listed below.

==================  ===  ===========================================================
Signal              Dir  Meaning
==================  ===  ===========================================================
request_valid       in   A burst is asked for. Held with its fields until accepted.
request_ready       out  One-cycle pulse, the request is accepted and may change.
request_write       in   1 write, 0 read. Pass-entry and body ports read only.
request_address     in   Word address of the first word, 23 bits.
request_length      in   Words, 1 to 512, within one row.
write_valid         in   The write word on write_data is valid.
write_ready         out  A word is taken in a cycle with write_valid and write_ready.
write_data          in   Write word, 32 bits.
read_valid          out  read_data holds the next word of this port's oldest read.
read_data           out  Read word, 32 bits, shared by all ports.
==================  ===  ===========================================================

Read data have no ready. A client asks for a read only when it has room for all
of its words. Bursts of one port are served in the order they were accepted. A
length of 0 or above 512, or a burst that crosses a row, sets the sticky
request_error. The length is then clamped to 1 to 512, and the column wraps
within the row. A write request from a read-only port is served as a read.

The default port set has four pass-entry ports (one a channel), five packet
stream ports (four Tier-2 writers and the assembler's reader) and one body port
(the assembler). Clients keep their bursts to 128 words, aligned to 128 words
where the data run on, and the links' runs are at most 128 words.

The arbiter serves four classes. Refresh is the controller's own and comes
first. Link writes come next, round-robin between the four FIFOs. The other
three classes share what remains by deficit round-robin. A class that takes the
turn gets its quantum as credit, each burst costs its length plus 4, and the
class keeps the turn while its credit is positive and it has a request. Within
a class the ports are served in turn. The quanta are given below.

============  =======  ===================================
Class         Quantum  Ports
============  =======  ===================================
Pass entries  2,048    hull builder readers
Packet        2,048    Tier-2 writers, assembler reader
Body          2,048    assembler body reads
============  =======  ===================================

A port that has just been served asks again two cycles after its ready, later
than the next pick sees, so the class that was served keeps the turn for one more
pick while its credit lasts. Without this rule the body class, a single port,
lost the turn after every burst and got one burst a turn whatever its quantum.
A class can overrun its quantum by one burst (132 at most with 128-word bursts).
When all three classes wait, body reads therefore get at least
2,048 / (3 x 2,048 + 2 x 132) = 32 % of the bus time that links and refresh
leave, and 48 % when one other class waits. Pass-entry reads and packet stream
writes of aligned channels never wait at the same time (5.8), so the second
figure holds in the worst case. A class with no request passes its turn at once,
so body reads take only what the assembler's pacing asks for and the other
classes take the rest. The quanta are equal because the ports can send a late
frame only about 25 % faster than its pace (section 9.5), so the sending must
stay near its pace while pass entries are read, and the pass-entry reads must
still end within the time that the allocation budget allows.

A decision takes five mem cycles (request inputs registered, pick inside each
class, fields, class choice, address map), and one decided burst waits in the
arbiter's output register while the controller holds two, so a link run waits for
at most three bursts already decided. A burst's cost is taken from the credit two
cycles after the choice and the sign of the credit is registered a cycle later,
both before the next choice.

5.6 Link write FIFOs
--------------------

Each link's slot writer turns the receiver's words (section 4.8) into words with
a slot address and writes them into the link's own FIFO of 512 entries of 34
bits (one block RAM as 512 x 36). The write side forms runs of
consecutive addresses and keeps one entry before each run for its header. A run
closes when the next word does not follow it, when the word at a 128-word
boundary has been written, when write_end is set, or before a marker. The header
{address, length} is then written and the run becomes visible to the mem
side, counted by a Gray-coded run counter that moves by one. The mem side reads
a header, asks for one burst of the whole run and streams its words. A marker
(write_marker) is passed to the mem side as marker_valid with its 32-bit word
once every word written before it has been handed to the controller. A read
accepted after the marker is therefore served after the frame's data, so the
marker can carry the frame end.

The slot writer writes each region as one continuous run of words. Words of
two regions taken in turn close a run at every word, so metadata are gathered
in the slot writer and written as 128-word runs, and coded bytes wait while such
a run is written.

The block RAM is read through its output register (REGMODE OUTREG, in
``rtl/mem/ram_registered.sv``), so an entry leaves the block two mem cycles
after its read and the 5 ns clock-to-output of the block RAM without that
register (grade 7) does not enter a fabric path. The mem side issues reads while
fewer than four words are buffered or in flight, and the words wait in a head
register (data) with up to three words behind it in LUT RAM, so a run streams
at one word a cycle. The link side takes words through a skid of two words in
LUT RAM.

The write side asserts write_ready from registers and takes one word a cycle,
except that each run costs one cycle for its header and no word is taken while
fewer than four entries are free. The high-water mark is the largest fill seen
on the link side since high_water_clear, in entries, including headers.

A flush empties one side of the FIFO for a reset of the other side, following
the reset rules of the clock plan. The requests are levels in any domain and
are synchronised inside. The acknowledgements are levels in their own domain.

=====================================  ==========================================
Request                                Effect and acknowledgement
=====================================  ==========================================
read_flush_request (link in reset)     The mem side finishes a burst already
                                       accepted, then holds its pointers at zero
                                       and asks for nothing. read_flush_acknowledge
                                       is set while its pointers are zero and the
                                       synchronised run counter reads zero.
write_flush_request (mem in reset)     The link side holds its pointers at zero
                                       and refuses words. write_flush_acknowledge
                                       is set while its pointers are zero and the
                                       synchronised read pointer reads zero.
=====================================  ==========================================

The reset sequencer releases a domain only after each far side has
acknowledged, and drops the request after the release. When a link clock is
stopped, the host domain acknowledges for the link side. Both pointer sets reset
asynchronously, so a link side with a stopped clock still presents zero.

5.7 Bus traffic and occupancy
-----------------------------

The traffic of four channels at 30 frames/s is given below, with pass entries of
6 bytes. The nominal case has 30 passes a block and 4 layers, the worst case 46
passes and 16 layers. Every case carries 10 Mb of coded bytes a frame and sends
150 Mb/s. Packet streams are estimates (5.3.3). One mem cycle moves 32 bits, so
the bus carries 4.0 Gb/s.

=================================  ==========  ==========  ==========  ==========
Stream                             Nominal     Worst       Nominal     Worst
                                   Gb/s        Gb/s        words       words
=================================  ==========  ==========  ==========  ==========
Coded bytes written                1.201       1.201       1,251,360   1,251,360
Pass entries written               0.214       0.324       223,292     337,052
Packet streams written             0.061       0.239       63,072      248,796
Pass entries read                  0.214       0.324       223,292     337,052
Packet streams read                0.059       0.238       61,908      247,632
Code-block bytes read              0.613       0.637       638,682     663,362
Total                              2.363       2.962       2,461,606   3,085,254
Share of bus cycles, data only     59.1 %      74.0 %      n/a         n/a
=================================  ==========  ==========  ==========  ==========

Words are per frame for all four channels. Pass entries include the block and
slot descriptors, packet streams include the packet length table, and body words
include the partial words at both ends of each piece (measured in the full-size
run).

The overhead is counted per burst from the rules of 5.4. A burst after a burst
in another bank costs 2 cycles, one in the same bank 7. With four banks and
unrelated neighbours one burst in four meets its own bank, so a burst costs
3.25 cycles on average. Each write burst that follows a read costs 4 idle
cycles. Each refresh costs about 17 cycles (precharge, tRP, tRFC and the next
row opened without overlap), 4,340 times a frame.

=================================  ==============  ==============
Item, cycles a frame               Nominal         Worst
=================================  ==============  ==============
Data words                         2,461,606       3,085,254
Bank changes, 3.25 a burst         117,553         320,330
Read to write turnarounds          55,096          67,948
Refresh                            73,780          73,780
Total                              2,708,035       3,547,312
Share of 4,166,667 cycles          65.0 %          85.1 %
=================================  ==============  ==============

The burst counts are 36,170 (nominal) and 98,563 (worst) a frame, with 128-word
link runs split once more by each metadata run, 128-word pass-entry and
packet-stream bursts, and one body burst for each block and layer (4,740 and
18,960 a channel) plus row splits. Write bursts are 13,774 and 16,987. The
nominal load stays within the 70 % limit with 5 points to spare, and the
full-size run measured 62.9 %. The worst case is not held to
70 %. It must keep the link FIFOs from overflowing and the send deadlines, which
5.8 shows.

The occupancy counter counts the cycles in which the controller has a burst,
a pending precharge, a refresh or its start-up sequence, over a window of
WINDOW cycles. A refresh counts from the decision to refresh to its REFRESH
command, and the tRFC after that command only while a burst waits. It reports the busy count of the last window, the peak since
peak_clear and the number of windows. The host can restart the window at frame
sync with occupancy_restart.

WINDOW is 2^20 cycles (1,048,576), the figure of the register map
(BUS_OCCUPANCY). At 125 MHz a window lasts 8.389 ms, and a frame period of
4,166,667 cycles holds 3.97 windows. The 70 % limit applies to the frame as a
whole, and four consecutive windows (33.55 ms) cover a frame to within 0.7 %,
so the host can judge it from their sum. A single window is shorter than the
overlap of 5.8, so BUS_OCCUPANCY_PEAK shows the busiest quarter of a frame,
which is never below the frame average. The count needs 21 bits.

5.8 Worst case
--------------

Four channels whose frames end together give the heaviest overlap. Frame n+1
arrives on all four links for the whole period, frame n's pass entries are read
at once by four hull builders, and frame n-1 is being sent.

The link FIFO must hold the runs that wait while the bus serves the bursts
already decided and the other links. The worst moment comes when four aligned
links each have a closed coded run, a coded run cut short by a metadata run,
and a 128-word metadata run written at one word a link cycle. That is 3 runs of
up to 129 entries on every link, 12 runs for the bus to drain at about 122
words/us. The last link's first run waits for 3 decided bursts and the 3 other
links' first runs (about 7.4 us), while its coded bytes arrive at 15 words/us,
so its FIFO reaches about 3 x 129 + 111 = 498 entries before it starts to drain.
The FIFO has 512 entries, one block RAM a link, four in all, so the margin is
14 entries, and the full-size run measured 463. The slot writer (``slot_writer``)
gathers descriptors and pass words in halves of 64 words, so its metadata runs
have 65 entries, the mark falls to 2 x 129 + 65 + 111 = 434 entries by the same
count, and the full-size run with 64-word metadata runs measured 416. Writing
each metadata run at one word every three link cycles, with coded words held
back meanwhile, lowered the measured mark from 463 to 432 entries, but the coded
words held back in the writer rose from 38 to 115, close to the 128 that the
slot writer buffers. The pressure then only moves into the writer, so the
metadata runs are written at one word a link cycle and kept to 64 words. A FIFO
of 1,024 entries (two block RAMs a link) would double the margin.

The assembler reads the packet stream with the bodies it refers to, in
codestream order, and the ports send a late frame at most about 25 % faster than
its pace (section 9.5), so the sending must stay near its pace. In the worst case
the body reads need about 26 % of all cycles (663,362 words and 77,000 bursts
within 28 ms), and links and refresh leave 57.5 %, of which body reads are given
at least 48 % while one other class waits, or 28 % of all cycles. The full-size
run measured the sending at most 1.4 ms behind its pacing line, during the
pass-entry reads, and every frame sent by 28.0 ms.

The pass entries of four aligned channels are read while frame n-1 is sent.
With equal quanta the pass-entry reads and the sending share what links and
refresh leave, about 28.7 % of the bus each, so the 345,600 cycles of pass-entry
bursts take about 9.6 ms by derivation. The full-size run measured 11.1 ms,
because the packet stream reads of the sending take turns of their own and every
link write after a read costs a turnaround. The latency budget uses the measured
value (pass-entry read time for four aligned worst-case channels: 11.1 ms).

The packet streams of four aligned channels are written after the search, 26.3 ms
after the last pass record. The frame before had its packet stream complete one
frame period earlier, 3.1 ms before that record, and is paced to end 28 ms later,
so the writes compete with the links alone. Their 248,796 words in 1,944 bursts
take about 255,000 cycles, 3.6 ms at the 57.5 % that links and refresh leave.
The full-size run starts the sending at the last pass record, so there the writes
also meet the last 1.7 ms of the sending, and it measured 3.9 ms with the
allocation time of section 6.12 (packet-stream write time for four aligned
worst-case channels: 3.9 ms). The latency of a frame is then
0.1 + 11.1 + 15.2 + 3.9 + 30.0 = 60.3 ms, 6.4 ms inside the 66.7 ms of two frame
periods, and the pool of a channel is free 30.2 ms after its last pass record,
3.1 ms before its next frame is complete. A larger packet-stream quantum
would not shorten the writes, because in this schedule they wait only for the
links. When the allocation is shortened to 8 ms, the writes fall in the middle of
the sending and share the bus with it. They then took 8.2 ms, and the sending
still ended at 28.5 ms.

The full-size runs measured the figures below. The last column moves the packet
stream writes into the sending.

===============================================  ===========  ===========  ===========
Result of the full-size run, one frame period    Nominal      Worst        Worst, 8 ms
                                                                           allocation
===============================================  ===========  ===========  ===========
Bus busy, occupancy counter                      62.9 %       83.0 %       82.7 %
Pass-entry reads of four channels done           5.9 ms       11.1 ms      11.1 ms
Packet streams written, from                     21.1 ms      26.3 ms      19.1 ms
Packet streams written, to                       22.7 ms      30.2 ms      27.3 ms
Frame n-1 sent, all four channels                28.0 ms      28.0 ms      28.5 ms
Sending behind its pacing line, at most          0.04 ms      1.4 ms       1.4 ms
Send deadline                                    30.0 ms      30.0 ms      30.0 ms
Frame n+1 in SDRAM                               26.7 ms      29.2 ms      29.2 ms
Link FIFO high-water mark, of 512                464          463          463
Longest gap between refreshes                    8.8 us       8.7 us       8.7 us
SDRAM model timing errors                        0            0            0
===============================================  ===========  ===========  ===========

5.9 Where requests meet
-----------------------

Bursts are executed in the order in which the arbiter accepted them, and a burst
is never split or reordered. The outcomes where requests meet follow from that.

==================================  =============================================
Case                                Outcome
==================================  =============================================
Two channels on one bank            The second burst waits until the first has
                                    ended and its bank is precharged (tWR for a
                                    write), then opens its row after tRP. Data
                                    never mix, and the cost is 7 cycles.
A write and a read of one word      A read accepted after a write returns the
                                    written data. A read accepted before it
                                    returns the old data, even if the write's
                                    client is still sending words. A client that
                                    needs new data waits for its write's
                                    request_ready, or for the link marker that
                                    follows the data.
Refresh due during a burst          The burst runs to its end. The next burst
                                    waits, the banks are precharged and
                                    refreshed, and a row the next burst had
                                    opened is opened again.
Link request while others wait      The link run goes before every burst not yet
                                    decided, but after the current, next and
                                    decided bursts.
==================================  =============================================

5.10 Resets
-----------

The mem domain reset is asserted asynchronously. During it the controller holds
chip select high with CKE high, accepts no burst, and asserts no ready. The pin
registers have no reset of their own and take chip select high and DQ released
at the next mem edge, because a pin that changed with the asynchronous reset
could fall inside the SDRAM's hold time. After it the start-up sequence of 5.4
runs again. A row left open by the reset stays open
through the start-up wait, longer than tRAS allows, so the SDRAM contents are
treated as lost and every slot is freed. While the mem domain is in reset, the link sides of the four
FIFOs are flushed through write_flush_request. A link domain reset flushes only
its own FIFO's mem side, and the other links, the arbiter and the controller go
on. A request presented in the first cycle after a reset waits for the start-up
sequence and is then served.

5.11 Verification
-----------------

The SDR SDRAM model (``tb/models/sdram_model.sv``) checks every timing figure of
5.1 in nanoseconds against its own clock: tRCD, tRP, tRAS (minimum and
maximum), tRC, tRRD, tRFC, tWR, tMRD, input setup and hold, the clock period
for the programmed CAS latency, the read-to-write turnaround (CAS latency plus
one cycle), the start-up sequence, and refresh. A refresh gap longer than
15.625 us, or a refresh count more than one behind 7.8125 us a refresh, is an
error. Any error stops the run.

The unit testbench (``tb/mem/mem_tb.sv``) runs random traffic from all classes
with the board delays of 5.4.1. Link writers send runs with gaps, address jumps
and markers, and words count as written only after the marker that follows
them. Clients read back only such words and check every word. A directed pair of
ports writes and reads one region in both orders of acceptance and checks the
outcome of 5.9. A link reset and a mem reset are applied in mid-traffic with
their flushes, with an access presented in the first cycle after each. The run
fails unless the testbench has seen two channels on one bank and a refresh
delayed by a burst. At the end of every window it compares the occupancy
counter with the busy cycles that it counts itself. It runs in Verilator and in
Icarus from ``tests/test_mem_rtl.py``, and planted faults (a corrupted word,
tRCD of 2 cycles, a refresh period of 2,100 cycles, an occupancy window one
cycle short and a zero-length request) must each make it fail.

The full-size run (``tb/mem/mem_arbiter_tb.sv``, Verilator, marked full) plays
one frame period of four aligned channels for the nominal and the worst case,
with the packet streams written 15.22 ms after each channel's pass entries (the
search time of section 6.12), and the worst case again with 8 ms. Packet streams
have the sizes of 5.3.3. Its assembler reads each channel's packet stream in
codestream order, at most 256 words ahead of the bodies, and hands body words to
ports that send at most 0.237 words a mem cycle (four channels of 5.3 Mb in 80 %
of 28 ms, section 9.5) from a buffer of 1,024 words a channel, released no
earlier than the pacing line. A channel that falls behind therefore catches up
only as fast as the ports allow. The run fails if a frame is not sent by its
deadline, a packet stream is not written within the period, a link FIFO
overflows, the SDRAM model reports an error or the nominal case passes 70 %. It
gives the figures of 5.8. The arbiter that let the body class lose its turn after
every burst fails the worst case, with frame n-1 sent at 30.2 ms.

The registered block RAM (``rtl/mem/ram_registered.sv``) has its own testbench
(``tb/mem/ram_registered_tb.sv``), which writes and reads the two halves of a
512 x 40 memory on two unrelated clocks and checks every read word against a model
with two read clocks of latency. It runs in Verilator and in Icarus, once with the
behavioural model and once with ``SYNTHESIS`` defined, where the DP16KD instance is
simulated by the gate-level model. A copy of the wrapper with NOREG in place of
OUTREG must make it fail.

5.12 Resources and timing
-------------------------

The unit is placed and routed out of context (``flow/ooc/mem.sh``, nextpnr-ecp5
with the static placer) at a third above its clocks, 166.7 MHz for mem and
133.3 MHz for the link clocks. The results of seeds 1 and 2 are given below.

=====================  ===========  ===========  ===========  ===========
Item                   Grade 8 s1   Grade 8 s2   Grade 7 s1   Grade 7 s2
=====================  ===========  ===========  ===========  ===========
mem clock Fmax         195.1 MHz    208.1 MHz    175.9 MHz    173.9 MHz
lowest link Fmax       167.8 MHz    169.3 MHz    143.4 MHz    144.2 MHz
=====================  ===========  ===========  ===========  ===========

Synthesised with the hierarchy kept, the unit counts as below (LUT-eq is LUT4 +
2 x CCU2C + 2 x TRELLIS_DPR16X4).

=========================  ======  ======  =======  ======  ====  ======
Part                       LUT4    CCU2C   LUT RAM  FF      EBR   LUT-eq
=========================  ======  ======  =======  ======  ====  ======
Link FIFO (one of 4)       353     54      23       348     1     507
Arbiter                    644     33      0        432     0     710
Controller                 715     42      8        495     0     815
Occupancy counter          94      40      0        103     0     174
Whole unit                 2,865   331     100      2,422   4     3,727
=========================  ======  ======  =======  ======  ====  ======

The unit is 227 LUT-eq over the 3,500 of the area goal. The record of these runs
is ``runs/ooc-mem.md``.
