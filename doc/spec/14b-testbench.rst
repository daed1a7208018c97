14.3 Top-level testbench
------------------------

The top-level testbench (``tb/top/tb_top.sv``) drives ``pcrd_top`` at its pins
only. It reads the output enable of the DQ pads and, in the RTL build, the
counter sweep of the host register file, the domain resets and the frame
hand-offs to the assembler (14.3.1), and no other internal signal.
It holds four Tier-1 link transmitters, the SDR SDRAM model with its timing
checks, two RGMII PHYs, an SPI master and the 25 MHz oscillator. A case is written
by ``tools/top_cases.py`` from a case file in ``tests/cases/top/`` into
``build/tb-top/cases/<simulator>/<name>/``, the simulator is started with
``+case=<folder>``, runs for the time the case states and writes what the PHYs
and the host saw, and
``tools/top_check.py`` compares that with the bit-exact model. The same source
runs in Verilator 5.046 (``--binary --timing``) and in Icarus 13 (``-g2012``).

14.3.1 Models
~~~~~~~~~~~~~

The models and the pins they drive or watch are listed below.

=====================  ===================  ===============================================
Model                  Pins                 Behaviour
=====================  ===================  ===============================================
Link transmitter,      linkN_clk_p,         Plays one line a link clock cycle from its
four                   linkN_data_p[2:0]    lane file: the rising-edge bits, the falling-edge
                                            bits and the period in ps. Data change a quarter
                                            period before each clock edge, so the clock is
                                            centred. A gated line holds the clock low for
                                            its period. Past the end of the file the last
                                            two idle symbols repeat.
SDRAM                  sdram_*              ``tb/models/sdram_model.sv`` behind the board
                                            delays of section 5.4.1: clock, command, address,
                                            mask and DQ reach it 5.0 ns after the pins, and
                                            its DQ reach the pins 0.5 ns after it drives
                                            them. Its clock starts at the first falling edge
                                            after 100 ns.
RGMII PHY, two         rgmiiN_*             Samples TXD and TX_CTL 2 ns after each TXC edge,
                                            checks every frame and writes it to a capture
                                            file. Drives RXC at 125 MHz with its own offset,
                                            delayed 2 ns inside the PHY so that it is centred
                                            on RXD, the in-band status between frames and
                                            the frames of its script.
SPI master             spi_sck, spi_mosi,   Mode 0 at 6.25 MHz, the limit of section 10.1,
                       spi_cs_n, spi_miso   with CS_N high for 320 ns between transactions.
                                            Plays the host script in bursts and logs every
                                            word with the time of its last SCK rising edge.
                                            A script line can hold the script until a PHY
                                            has ended a given number of frames. The lines
                                            after it then move by the time that event came
                                            later (or earlier) than the case expects, and
                                            the log gives the time it was met.
Oscillator             clk_25m              25 MHz with the offset of the case (+20 ppm by
                                            default).
=====================  ===================  ===============================================

phy_mdio and host_irq_n have pull-ups, as on the board. Every change of
host_irq_n is logged.

A PHY flags a frame whose first seven bytes are not 0x55, whose eighth is not the
start delimiter 0xD5, whose CRC residue over the rest is not 0xDEBB20E3, which is
shorter than 64 bytes, or which had TX_ER in any byte. The capture file holds one
line a frame: start and end time in ns, these flags, the length from the
destination MAC to the FCS, and those bytes in hex.

The testbench itself fails a run on any of these: a PHY flag, an SDRAM model
error, and an unknown level on a control output after the four-state check time
(20 us unless the case says otherwise). The outputs checked are sdram_cke,
sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_clk, both TX_CTL and TXC,
host_irq_n, phy_reset_n and phy_mdc on every change, sdram_a, sdram_ba and
sdram_dqm with every command, and spi_miso at every SCK rising edge while CS_N is
low. Verilator has two states, so only the Icarus run gives the four-state check.
The DQ bus is watched in both simulators. The device's drive is taken from the
output enable of its DQ pads (``dq_tristate`` in ``pcrd_io``) and not from the bus
value, because Verilator resolves the bus in two states and a driven 0 looks like
a floating bus there. The model reports a WRITE without driven data and a bus
driven from both sides, and an input that changes within the hold time is
reported with its name.

A mem domain reset abandons the SDRAM contents and restarts the power-up wait
(section 5.10), so the model's refresh and tRAS maximum checks fire until the
controller precharges all banks again. The testbench counts the model errors from
the write that asserts the reset to that PRECHARGE ALL apart and logs the window,
and the checker accepts in it only the messages of these two kinds.

In the RTL build the testbench also counts the cycles in which the counter sweep
of the host register file (``dut.host.registers``) is granted the count read of a
counter (state SWEEP_READ_COUNT with sweep_read_grant) while a host write clears
the same counter (clear_write, with clear_address equal to sweep_count_address).
It logs each such cycle with the staging word and the time, and the total at the
end as ``TB_TOP sweep count reads met by a counter clear: N``.

Some cases test a defect only when a reset meets the device in a stated state,
which depends on the device's own timing. The RTL build therefore also writes two
kinds of line to the host log from nets of ``pcrd_top``, so that the checker can
judge that state. They are listed below.

=========  ====================================  =========================================
Line       Net                                   Logged
=========  ====================================  =========================================
D t bits   domain_reset[8:0]                     every change to a known value, in hex
H t n      frame_valid[n], frame_ready[n]        every rising edge of clk_mem at which
                                                 both are high, so the assembler takes a
                                                 frame of channel n
=========  ====================================  =========================================

The gate-level build of the release defines ``TB_GATE_LEVEL``, which has none of
these names, and leaves out the count and these lines.

14.3.2 Stimulus
~~~~~~~~~~~~~~~

Frames come from ``synthetic_frame``, ``convex_frame`` or ``worst_case_frame`` of
the model, one seed a channel and frame. A case can instead list blocks with their
zero bitplanes and passes (cumulative length and distortion), and every block it
does not list then has no passes and 0 zero bitplanes. The frame number of frame k
of channel n is 256 n + k unless the case lists the numbers of its frames, and its capture
timestamp 2^28 (n + 1) + 4,096 + 3,003 k, so a timestamp names one frame of the
whole run. The link streams are built from ``model/link.py``: idle columns with an
alignment column every 32 columns, the 32-column gap before each frame start, the
packets of the frame with optional idle gaps, the lane skews 0, 17 and 41 bits,
and clock periods with the offset and sinusoidal wander of the case. The faults of
``model/stimulus.py`` (CRC, code, record, length, order, format, framing, noise
with a slip) are placed at a fraction of a frame's packets, and a clock stop holds
the forwarded clock low for a stated time.

The host script first reads ID and VERSION, writes and commits the port set (COMMIT
bit 8), then writes each channel's set and commits it, which enables the channel and
loads its RTP sequence. A case can instead stage every channel's set first and
enable them all with one COMMIT write, and it can then clear the eight counters of
chosen channels (0x80 to 0x86 and 0x8A) with one write of 1 each, from a stated
time. The writes follow the sweep order (channel, then counter) and go back to back
unless the case gives a spacing between their starts, a number of passes over the
counters and a step, with which each write goes to the counter that many places on
in that order. The generator stops with an error when the step leaves counters out
or the SPI port cannot keep the spacing. Port 0 uses 02:00:4C:41:4F:00 and
192.168.10.10, port 1 02:00:4C:41:4F:01 and 192.168.10.11. Channel n uses UDP source
port 5000 + n, destination port 6000 + 2n, SSRC 0x4C414F00 + n and TTL 16 + n.
Weights at 1.0 are not written, because that is their reset value, and budgets of
unused layers are not written. A later set is written only where it differs from
what was staged. A set meant for frame k is staged after frame k-1 has started and
committed 60 us before frame k starts, and the generator stops with an error when
the SPI traffic pushes such a commit outside the window of 14.3.3. A set can instead
be written and committed at a stated time before a frame start, and a set may clear
the enable bit or change the first sequence number (RTP 31:16). A domain reset is
placed at a fraction of a frame, or so that its DOMAIN_RESET write lands a stated
time before the frame's start packet or after its last link symbol, and the
generator then stops with an error when SPI traffic delays that write. A channel's
first frame starts 20 us after its commit unless the case states another lead.

A channel's frames start at a fixed interval unless the case lists their start
times, and their size (``bytes_target``, ``passes_mean``) can be given once or for
each frame. A set placed at a stated time can be repeated a number of times, each
copy a fixed time or a number of frames after the one before. A domain reset can
instead be placed after the end of the nth frame on a port, which the case gives
with the time it expects that end after a frame's last link symbol. The script then
waits for that frame (14.3.1), and the DOMAIN_RESET write lands the stated delay
after it, at least 9,040 ns (one write). A reset of several domains can add them one
write at a time, a stated spacing apart (at least 9,440 ns), and one write clears
them all. A reset can also state the state it is placed for: the number of frames
that a channel has handed to the assembler (``handed``) and the number of frames
that each PHY has ended (``port_frames``) when the net of its first domain
rises. The run is lengthened by the tolerance of every such wait. The script ends
with a read of STATUS and a burst read of each enabled channel's registers 0x80 to
0x8B, 20 us after the latest latency bound of 14.3.3 and no earlier than the drain
time of the case after the last frame ends.

14.3.3 Decisions of the checker
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The checker replays the host log through the staging and commit rules of section
10.2, including the refused writes (a budget below 18, a layer count of 0 or above
16, a progression above 4), and so knows the committed set and the port set at
every time. A frame whose start packet begins on the link at time s may use the
set in effect 3 us before s or any set committed up to 30 us after s. Later
frames of the channel never use an older set than an earlier frame. For each
candidate set the model gives the frame's codestream (``allocate`` with the pool
capacity of the case, then ``encode_frame``), and the datagrams must equal it. The
rules are listed below, and a run passes only if none is broken.

==============================  ==========================================================
Subject                         Rule
==============================  ==========================================================
Log                             ``TB_TOP RESULT PASS`` is present, and no line holds
                                ``TB_TOP ERROR``, ``%Error``, ``%Fatal``, ``ERROR`` or an
                                SDRAM model message, except the two kinds above inside a
                                mem reset window.
Frames on the wire              Every captured frame has a good preamble, start delimiter
                                and FCS, and is an IPv4/UDP datagram from UDP port 5000 to
                                5003 or an ARP reply. A frame cut by an eth_tx or mem
                                reset (ending within 2 us after the reset is asserted)
                                counts as not sent.
Datagrams                       Each one equals, byte for byte from the destination MAC
                                to the FCS, the model's frame for its channel, fragment
                                offset, RTP sequence and the identification it carries.
                                Datagrams are grouped by RTP timestamp, and a group must
                                be datagrams 0 to N - 1 of the frame, each once and in
                                order, so a lost, extra or reordered datagram fails and
                                the marker follows from the byte compare.
RTP sequence                    A frame restarts the number when an enabling commit
                                falls after the commit whose set the channel's previous
                                frame on the port took and no later than the commit
                                whose set the frame takes. Its first datagram then
                                carries RTP 31:16 of its own set, which a later commit
                                that kept the channel enabled may have changed. Where
                                the sets that the two frames may use leave a restart
                                open, the numbers may restart or go on. Every other
                                datagram carries the number one higher, modulo 2^16.
                                An eth_tx reset may send datagrams again with their
                                numbers, and a link down period may hide datagrams of
                                the port. Each mem reset may skip the numbers of up to
                                three datagrams (those of a channel built ahead of
                                confirmation, section 9.9.1), and a frame that it
                                removed may have used the restart on them, so the next
                                frame may instead go on from that frame's RTP 31:16.
Both ports                      The same datagrams in the same order, with the same RTP
                                part and the same identification. Identification starts at
                                0 and rises by one a datagram on each port.
Frame outcome                   A required frame is sent whole on both ports, a dropped
                                frame sends nothing, an optional frame sends nothing or
                                the whole frame.
Budgets                         The codestream parses (section 14.1) and each layer's 18
                                packets fit its budget.
Named codestreams               For a frame that the case names, the codestream put
                                together from each port's datagrams has the length and
                                the first packet header that the case states, and its
                                parse (section 14.1) equals the model's allocation in the
                                inclusion, zero bitplanes, new passes, length and body
                                bytes of every block in every layer.
Latency                         A frame's last datagram ends within its latency bound
                                after its last link symbol.
ARP                             Each request for the port's address is answered once with
                                the model's ``arp_reply``, requests for other addresses
                                are not, and no other ARP frame appears.
Registers                       ID, VERSION and the expectations of the case hold. STATUS
                                at the end shows PLL lock, all four links aligned, no
                                domain in reset and the PHY link flags of the case.
Interrupt                       When the case enables the frame-dropped interrupt of a
                                channel, host_irq_n goes low after its first dropped
                                frame.
First sequence numbers          For a frame that the case names, the first datagram
                                carries the RTP sequence number that the case states,
                                on both ports and in every copy.
Script waits                    Each wait of the script is met in the host log, no more
                                than its tolerance (50 us unless the case states one)
                                from the time that the case expects, so that the events
                                after it keep their place against the link frames.
Reset preconditions             For a reset that states the state it is placed for,
                                and for every reset that adds its domains one write at
                                a time, the net of each domain rises between its write
                                and the release write, in the order of the writes. When
                                the first rises, the channel has handed exactly the
                                stated number of frames to the assembler, and each port
                                has ended exactly the stated number of frames. A run
                                whose host log has no domain_reset line fails these.
Sweep collisions                When the case asks for it, the log gives the
                                testbench's count of sweep count reads met by a counter
                                clear, and the count is at least the number the case
                                states.
Counters                        In cases without resets: FRAMES_SENT is the number of
                                frames sent, LOSSY_RAISES the model's raises of those
                                frames, DEADLINE_MISSES 0, CHANNEL_STATUS shows the link
                                aligned, and on a faulty link CRC_ERRORS, CODE_ERRORS,
                                RECORD_ERRORS and LINK_LOSSES equal the model receiver's
                                counts (for a loss or a clock stop, LINK_LOSSES is at
                                least 1). FRAMES_DROPPED is the model receiver's dropped
                                frames plus the frame-number gaps of section 11.8 over
                                the frames that the receiver starts. A case with link
                                resets may ask for FRAMES_SENT and FRAMES_DROPPED as
                                well. A frame held wholly inside such a reset is then
                                never started, and the generator stops with an error
                                when a frame starts or ends within the reset or less than
                                50 us after its release. So may a case with mem resets
                                on clean links, where every frame ends 20 us or more
                                before a reset or starts 300 us or more after its
                                release. A frame that has ended before a mem reset and
                                has not left whole is then one more in FRAMES_DROPPED,
                                one whose last datagram ends less than 20 us before the
                                assertion may be, FRAMES_SENT takes the rest, and the
                                frame-number gaps are counted between the resets.
==============================  ==========================================================

A frame's outcome follows from its link and from the resets of the run, as given
below. The times of a reset are those of the DOMAIN_RESET writes in the host log.

==================================  =========================================================
Situation                           Outcome
==================================  =========================================================
Clean link                          required
CRC, code, record, format or        what the model receiver gives: required if it closes the
another link fault                  frame with a frame end, else dropped
Noise, slip or clock stop inside    that frame dropped, the next frame optional, the later
frame k                             frames required (output resumes within two frames)
Link n reset inside frame k of      frame k dropped (optional when the reset lies within
channel n                           2 us of its start or 20 us of its end), the first frame
                                    starting after the release optional, the other channels
                                    untouched
Outcome given by the case           as given, whatever the resets
mem, alloc or eth_tx reset          every frame that may be in flight (its link end plus the
                                    latency bound after the assertion, its start before the
                                    release plus 300 us for mem and 100 us otherwise) is
                                    optional. For mem and eth_tx it may also be cut after a
                                    prefix of its datagrams, an eth_tx reset may repeat
                                    datagrams of the frame, and RTP numbers may skip
                                    forward after a mem reset but never go back.
                                    Identification restarts at 0 after an eth_tx reset.
                                    A frame that starts on its link after an eth_tx reset
                                    is asserted has not reached SEND, so it stays required
                                    and is never cut (section 11.6).
eth_rx n reset                      a request that arrives wholly inside the reset is never
                                    answered, one within 2 us of the release may be, and a
                                    later one must be. Port n carries every datagram
                                    through the reset.
PHY n link down                     port n sends nothing from 20 us after the status falls,
                                    every datagram it sends equals port 0's, and after the
                                    link returns it carries every datagram again.
==================================  =========================================================

The latency bound of a frame is a testbench figure derived by
``tools/top_cases.py`` from the frame's blocks B, passes P and pool entries
E = min(P, C), with C the pool capacity of the case, and from the largest layer
count L and budget sum S of the sets the channel stages. It applies the rules of
the worst-case count of section 6.12 with the RTL costs that Known issues lists,
as given below, and it does not replace the specification's limit of
two frame periods, which a full-size case states as its own latency limit.

=================================  ======================================================
Term                               Bound
=================================  ======================================================
Hull building                      3n + 1 cycles for a block of n passes, plus 256 floor
                                   steps
Compactions                        1 + (P - C) / (C / 4) of them when P > C, C + 3B
                                   cycles each
Search                             L x 3 searches x 7 scans of ceil(E / 8) + 13 cycles
Sizings and commit                 L x 18 passes of 2B + 16 cycles, plus one for each
                                   block of 33 or more passes
Stream pass                        6 cycles for each byte of S, plus L x 3 walks of a
                                   sizing pass and 18 x 16 cycles
Pass entries and packet stream     8 ns a byte for each channel with frames, for 6P + 8B
                                   bytes read and S + 8BL + 72L bytes written
Sending                            DEADLINE eth_tx cycles, or one datagram time for each
                                   channel with frames when S + 200 bytes fit in one
                                   payload. A send that meets an eth_tx reset ends at
                                   most that time plus 20 us after the release.
=================================  ======================================================

The alloc terms are counted at 100 MHz. A channel allocates and sends one frame
at a time, so a frame starts 10 us after its link end or when the frame before it
leaves the allocator, whichever is later, and it is sent after the frame before
it.

14.3.4 Cases
~~~~~~~~~~~~

The cases are listed below with what the checker demands beyond the rules of
14.3.3. Cases marked CI run in ``make test``, the others in ``make full``.
Frames are 256 x 128 (51 blocks) unless stated.

========================  ====  ===================================================================
Case                      Run   Content and expected outcome
========================  ====  ===================================================================
smoke                     CI    One 128 x 64 frame on channel 0 in one datagram, links 1 to 3 idle
                                and aligned, one ARP request a port. Runs in Verilator and in
                                Icarus, which adds the four-state check. The frame is sent on
                                both ports and both requests are answered.
four_channels             CI    Three frames on every channel starting together, layer counts
                                1, 2, 3, 4, 8 and 16, all five progression orders, new sets
                                committed before frame 2, link offsets from -300 to +250 ppm
                                with wander, idle gaps in two links, an ARP request for another
                                address. Every frame is sent with the set committed before it.
link_errors               CI    A CRC error (channel 0), a flipped wire bit (channel 1), a
                                mismatched pass record and an unknown packet type (channel 2),
                                and 40 columns of noise with a 3-bit slip in mid-frame
                                (channel 3). The faulty frames are dropped, the error counters
                                match the model receiver, and the other frames and channels are
                                sent.
registers                 CI    A set staged and committed mid-frame applies from the next frame.
                                A set staged without a commit is not used. A bare COMMIT whose
                                last bit arrives 0.5 us after a frame start lets that frame take
                                either set and the next the new one. A luma weight and order
                                change is committed the same way on channel 1. A budget of 10 is
                                refused: reading it back gives the old value and CHANNEL_STATUS
                                bit 2 is set until the next commit.
pool_overflow             CI    Frames whose 2,346 passes are all hull points, budgets large
                                enough to keep the lossless floor low, and POOL_CAPACITY 1,024.
                                The model takes 3 lossy raises a frame. The codestreams match,
                                every budget is met, LOSSY_RAISES counts the raises, and channel
                                1 is undisturbed.
zero_bitplanes            CI    One 16 x 16 frame on channel 0, one layer of 2,000 bytes, 7
                                guard bits and every exponent 31 (Mb = 37). Block 0 (Y LL) has
                                33 zero bitplanes and passes ending at 10 and 20 bytes, blocks
                                1 and 2 have 35 and 32 with one pass of 10 and 7 bytes, and
                                block 3 has 63 and no passes. The first packet header is 0xC0
                                0x00 0x00 0x00 0x1A 0xA0, the codestream is 172 bytes, and it
                                parses back to its allocation.
frame_number_gap          CI    Six 128 x 64 frames on channel 0, numbered 10, 11, 14, 15, 4 and
                                5, each sent after the one before it has left. All six are sent,
                                and FRAMES_DROPPED counts the two missing numbers but not the
                                fall to 4, so it reads 2.
rtp_sequence_reload       CI    Channel 0 enabled with the first sequence number 0xFFFE, so frame
                                0 wraps through 0. A commit of 0x1234 with the channel kept
                                enabled leaves frame 1 going on from frame 0. After frame 1 has
                                left, a commit that disables the channel and one that enables it
                                with the first number 5 make frame 2 start at 5.
rtp_commit_during_start   CI    Two 17 x 9 frames (one layer, one datagram) on every channel, all
                                four disabled until one COMMIT of 0x0F. Frame 0 starts on every
                                link 0.9 us after that write lands, while the set copies run,
                                and frame 1 some 30 us after the last frame 0 has left. Each
                                frame 0 starts at the channel's first number and each frame 1
                                goes on from it.
rtp_commit_new_set        CI    As rtp_commit_during_start with a set of its own on each channel
                                and frame 0 starting 8.5 us after the COMMIT lands (channel 3 at
                                11.5 us), so the copies of channels 2 and 3 end after their frame
                                start. A new set with another first number and the enable bit
                                kept is committed before frame 1, which takes it and goes on
                                from frame 0.
rtp_sixteen_enablings     CI    Channel 0 enabled with the first number 0x2000, and frame 0
                                (17 x 9, one datagram) sent with it. Sixteen rounds follow, each
                                a commit that clears the enable bit and one that sets it, the
                                last with the first number 0x5000, and no frame starts meanwhile.
                                The four-bit count of enabling commits is back at its value for
                                frame 0, and frame 1 must still start at 0x5000.
rtp_restart_mem_reset     CI    Frame P (33 x 17, two datagrams, first number 0x2000) starts, and
                                20 us later the channel is disabled and enabled again with a budget
                                of 1,000 bytes and the first number 0x6000, which frame A behind P
                                takes. A mem reset lands 65 us after the end of P's first datagram
                                on port 0, when A waits in the assembler behind P's second datagram
                                and has built none. P and A must have been handed to the
                                assembler when mem asserts. P and A are counted, so FRAMES_DROPPED
                                reads 2 and FRAMES_SENT 1, and frame B, 450 us or more after the
                                release, must start at 0x6000.
counter_clear_sweep       CI    The eight counters of every channel cleared one write each, in six
                                passes of 32 writes 9,800 ns (245 host cycles) apart, each to the
                                counter nine sweep slots after the one before. The sweep reads a
                                counter every 6 cycles and all 32 in 192, so each write lands one
                                cycle earlier against its counter's read than the one before. A
                                write that delays a sweep write skips one offset, never the read
                                itself, so at least one write meets the read of its counter
                                whatever the sweep phase. The testbench counts one such meeting or
                                more, no assertion fires, the two 17 x 9 frames of channel 0 are
                                sent, and the counters match the frames.
reset_link                CI    Link 1 held in reset for 5 us in mid-frame while it keeps sending.
                                Frame 1 of channel 1 is dropped and the other channels are not
                                touched.
reset_mem                 CI    mem held in reset for 3 us while every link carries a frame. The
                                outcome follows 14.3.3, and no SDRAM timing error other than the
                                two accepted kinds.
reset_link_held_frame     CI    Link 0 held in reset from 30 us before frame 1 of three 128 x 64
                                frames until 35 us after it. Frames 0 and 2 are sent, and
                                FRAMES_DROPPED counts frame 1 from the frame-number gap, so it
                                reads 1.
reset_mem_counted         CI    Four 33 x 17 frames of channel 0 (one layer of 2,400 bytes, two
                                datagrams). mem is reset 40, 90 and 140 us after the ends of
                                frames 0 to 2 and released 10 to 25 us later, and frame 3
                                starts 450 us or more after the release. FRAMES_DROPPED reads 3,
                                FRAMES_SENT 1, and frame 3 is sent whole.
reset_eth_tx_counts       CI    eth_tx held in reset six times, from 5 us before a 17 x 9 frame
                                of channel 0 (one layer, budget 40, one datagram) starts on its
                                link until 150 to 250 us after, when the frame is allocated.
                                Every frame leaves whole on both ports after its release, and
                                FRAMES_SENT reads 6 and FRAMES_DROPPED 0 at the end.
reset_eth_tx_mem_cut      CI    After eth_tx and mem are reset together, six 33 x 17 frames of one
                                datagram are sent, then frame V of two datagrams, whose last brings
                                eth_tx's three-bit sent count to 0. The eth_tx reset lands 10 us
                                after the end of V's first datagram on port 0, while pacing holds
                                the second, and mem is added 9.44 us later. eth_tx must assert
                                before mem and before either port has ended V's second datagram.
                                V is cut and counted, so FRAMES_DROPPED reads 1 and FRAMES_SENT 6.
reset_alloc               full  As reset_mem for the alloc domain, during allocation of channel 0.
reset_eth                 full  eth_tx held in reset while channel 0 sends, then eth_rx0 and
                                eth_rx1, each with ARP requests back to back through its release
                                and spaced ones after it.
rtp_sixteen_disabled      full  As rtp_sixteen_enablings with a 17 x 9 frame every 70 us. Frames 1
                                to 16 each start between the commit that clears the enable bit
                                (11.6 us before) and the one that sets it (28.5 us after), so each
                                is freed uncounted. Frame 17 must start at 0x5000, and FRAMES_SENT
                                reads 2 and FRAMES_DROPPED 0.
reset_eth_tx_mem_cut_0_7  full  As reset_eth_tx_mem_cut with 0 and then 7 one-datagram frames ahead
                                of the cut frame, which ends at sent counts 2 and 9. Both cut
                                frames are counted, so FRAMES_DROPPED reads 2 and FRAMES_SENT 7.
link_clock_stop           full  The forwarded clock of link 2 stops for 40 us in mid-frame and
                                returns in the same frame. That frame is dropped, the next may
                                be, the rest are sent, and the other channels are untouched.
phy_link_down             full  PHY 1 reports link down until 1.2 ms. Port 1 drops what it gets
                                meanwhile, its identification still advances, and port 0 is not
                                held up.
pool_overflow_full        full  One 1920 x 1080 frame of 54,510 hull points into the pool of
                                16,384 entries. The frame takes the lossy raise, matches the
                                model and meets every budget.
worst_case                full  One worst-case 1920 x 1080 frame (46 passes a block, 1,250,000
                                bytes) on all four links at once, 16 layers, 7 guard bits and
                                every exponent 31, so that 46 passes fit. Nothing is dropped,
                                the codestreams match, and FIFO_HIGH_WATER is read.
murphi_stopped_side       full  Link 2's clock stops for 100 us and mem is reset during the stop,
                                the case in which the slot model's first seeded fault (no flush
                                acknowledge for a stopped side) deadlocks. mem is released,
                                the other channels resume, and channel 2 resumes after its
                                clock returns.
murphi_two_resets         full  Link 0 and mem asserted and released by one write each, the case
                                of the slot model's third seeded fault (a crossing opened before
                                both ends are active). Frames starting after the settling time
                                are sent whole.
murphi_late_free          full  Channel 1 sends frames back to back and eth_tx is reset three
                                times around the end of the paced send of frame 1, the case of
                                the slot model's fourth seeded fault (a slot freed while its
                                last datagram can still be sent again). No datagram may carry
                                another frame's data.
========================  ====  ===================================================================

The second seeded fault of the slot model (the completion message overtaking the
Tier-2 writes queued before it) has no case of its own, because every frame of
every case ends with that message.

Each link keeps sending through a reset of its own domain and the others keep
sending through every reset, and an SPI read of STATUS follows each release at
once, so every port is accessed in the cycles that follow a release.

Every case except pool_overflow_full and worst_case sets three parameters of
``pcrd_top``: the pacing window ``PACE_WINDOW`` to 20,000 eth_tx cycles and the
deadline ``DEADLINE`` to 25,000 (section 9.5 gives 3,500,000 and 3,750,000),
because a full window would take 28 ms of simulated time for every frame with
more than one datagram, and the pool capacity ``POOL_CAPACITY`` to 1,024 entries,
so that a 256 x 128 frame can overflow it. These cases then share one build per
simulator. The checker gives the model the same capacity. The parameters reach
the instance through the ``TOP_PARAMETERS`` define.

14.3.5 Running
~~~~~~~~~~~~~~

``tests/test_top.py`` builds the testbench with the sources of ``rtl/files.f``
and fails with a plain message while ``rtl/top/pcrd_top.sv`` or the file list is
missing. Each distinct parameter set is one build per simulator, made once under
a file lock. The CI cases are spread over three files so that three CI workers
can run them at once: ``tests/test_top.py`` holds the Verilator cases without
resets and the checker tests, ``tests/test_top_resets.py`` the Verilator reset
cases and ``tests/test_top_icarus.py`` the Icarus smoke case. A case is run by
hand as below.

.. code-block:: text

   python3 tools/top_cases.py four_channels
   build/tb-top/verilator-<key>/tb_top +case=build/tb-top/four_channels \
       +verilator+error+limit+100000 > run.log
   python3 tools/top_check.py build/tb-top/four_channels --log run.log

``tests/test_top.py`` also runs the checker without a simulator. It writes the
captures and host log of a device that behaves exactly as the model says for the
four_channels, registers, reset_mem, zero_bitplanes and reset_eth_tx_counts cases,
which must pass, and then plants one fault at a time, each of which must fail: a
changed payload byte with its FCS rewritten, a lost datagram, a repeated datagram,
a bad FCS, two datagrams swapped on one port, a cleared marker bit, a changed RTP
sequence number, a changed identification on one port, a wrong FRAMES_SENT, an
SDRAM model message and an unknown level in the log, a frame coded with a set that
was never committed, a frame sent after its latency bound, frames after a mem reset
that repeat the RTP number of the last datagram before them, the zero_bitplanes
frame coded with its zero-bitplane counts modulo 32 (which gives the header 0xDA
0xA0 and 160 bytes), a port that does not carry that frame, a frame started during
an eth_tx reset that never leaves, and a FRAMES_SENT one short after such resets.
The same is done for the frame_number_gap, reset_link_held_frame and
rtp_sequence_reload cases, with a FRAMES_DROPPED of 0 and a frame 2 that goes on
from frame 1 as the planted faults, for rtp_commit_during_start and
rtp_commit_new_set with a frame 1 that restarts at RTP 31:16 of the channel's last
commit, and for reset_mem_counted with frames 0 to 2 never sent and FRAMES_DROPPED
0, which must fail, and 3, which must pass. The log check must fail on the staging
RAM assertion of the host registers, and for counter_clear_sweep on a log without
the count of sweep count reads met by a counter clear and on one with a count of
0. The generator must refuse a case whose link reset leaves it open which frames
start, one whose mem reset lands 5 us after a frame end while counters are
checked, and counter_clear_sweep with a step of 8 (one counter of each channel)
or a spacing of 5 us (shorter than a write). For rtp_sixteen_enablings, a frame 1
that goes on from frame 0 must fail. For rtp_restart_mem_reset, the captures are
made those of a device that cuts P after its first datagram and never sends A,
and they must pass with frame B at 0x6000 and fail with B at 0x2002. For
reset_eth_tx_mem_cut, the device is made to cut V after its first datagram. A
FRAMES_DROPPED of 0 must then fail, and so must a script wait met 60 us late or
not at all, an eth_tx net that rises after the mem net, and a host log without
domain_reset lines. Without the cut, V's second datagram ends before eth_tx
asserts, which must fail. For rtp_restart_mem_reset, a host log in which A is
handed to the assembler only after the mem reset asserts must fail. For
rtp_sequence_reload with a commit of the first number 9, the enable bit kept,
between the enabling commit and frame 2, frame 2 must pass at 9 and fail at 5.
For reset_mem, the frames of channel 0 after the release must pass when their
numbers skip three more and fail when they skip four more.
The generator must refuse reset_eth_tx_mem_cut with the reset landing 2 us after
the datagram it waits for or with a stagger of 5 us.
