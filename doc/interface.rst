Interface
=========

1 Design
--------

The device takes four Tier-1 links and sends four JPEG 2000 Part 1 codestreams as
RTP datagrams on two RGMII ports that carry the same datagrams. This document gives
what is seen at every port and register, and the outcome wherever two requests meet
on one address or resource. The behaviour behind the ports is given in
doc/specification.rst.

2 Ports
-------

Every top-level port is listed below with its pin, bank, bank supply, I/O standard,
direction and the clock that times it. The pin plan freezes with the grade-8
release, because grade-7 parts go onto boards already built. Differential ports list
the true pin only, and the complement is the other pin of the pair. Bank 8 stays with
the configuration flash.

===============  ====  ====  =====  ==============  =====  ================  ==========================================
Port             Pin   Bank  VCCIO  I/O standard    Dir    Clock             Note
===============  ====  ====  =====  ==============  =====  ================  ==========================================
phy_mdc          D9    0     3.3 V  LVCMOS33        out    host              management clock
phy_mdio         C9    0     3.3 V  LVCMOS33        inout  host              management data
rgmii0_rx_ctl    A13   0     3.3 V  LVCMOS33        in     eth_rx0           IDDRX1F
rgmii0_rxc       A12   0     3.3 V  LVCMOS33        in     eth_rx0           receive clock, PCLK pin
rgmii0_rxd[0]    C11   0     3.3 V  LVCMOS33        in     eth_rx0           IDDRX1F
rgmii0_rxd[1]    B11   0     3.3 V  LVCMOS33        in     eth_rx0           IDDRX1F
rgmii0_rxd[2]    A10   0     3.3 V  LVCMOS33        in     eth_rx0           IDDRX1F
rgmii0_rxd[3]    A11   0     3.3 V  LVCMOS33        in     eth_rx0           IDDRX1F
rgmii1_rx_ctl    D11   0     3.3 V  LVCMOS33        in     eth_rx1           IDDRX1F
rgmii1_rxc       E11   0     3.3 V  LVCMOS33        in     eth_rx1           receive clock, PCLK pin
rgmii1_rxd[0]    E10   0     3.3 V  LVCMOS33        in     eth_rx1           IDDRX1F
rgmii1_rxd[1]    D10   0     3.3 V  LVCMOS33        in     eth_rx1           IDDRX1F
rgmii1_rxd[2]    C10   0     3.3 V  LVCMOS33        in     eth_rx1           IDDRX1F
rgmii1_rxd[3]    B10   0     3.3 V  LVCMOS33        in     eth_rx1           IDDRX1F
sdram_dq[0]      A2    0     3.3 V  LVCMOS33        inout  mem, mem_capture  input register in I/O cell, fabric output
sdram_dq[1]      A3    0     3.3 V  LVCMOS33        inout  mem, mem_capture  input register in I/O cell, fabric output
sdram_dq[2]      B4    0     3.3 V  LVCMOS33        inout  mem, mem_capture  input register in I/O cell, fabric output
sdram_dq[3]      A4    0     3.3 V  LVCMOS33        inout  mem, mem_capture  input register in I/O cell, fabric output
sdram_dq[4]      D5    0     3.3 V  LVCMOS33        inout  mem, mem_capture  input register in I/O cell, fabric output
sdram_dq[5]      C5    0     3.3 V  LVCMOS33        inout  mem, mem_capture  input register in I/O cell, fabric output
sdram_dq[6]      E6    0     3.3 V  LVCMOS33        inout  mem, mem_capture  input register in I/O cell, fabric output
sdram_dq[7]      D6    0     3.3 V  LVCMOS33        inout  mem, mem_capture  input register in I/O cell, fabric output
sdram_dq[8]      C6    0     3.3 V  LVCMOS33        inout  mem, mem_capture  input register in I/O cell, fabric output
sdram_dq[9]      B6    0     3.3 V  LVCMOS33        inout  mem, mem_capture  input register in I/O cell, fabric output
sdram_dq[10]     A5    0     3.3 V  LVCMOS33        inout  mem, mem_capture  input register in I/O cell, fabric output
sdram_dq[11]     A6    0     3.3 V  LVCMOS33        inout  mem, mem_capture  input register in I/O cell, fabric output
sdram_dq[12]     A8    0     3.3 V  LVCMOS33        inout  mem, mem_capture  input register in I/O cell, fabric output
sdram_dq[13]     A9    0     3.3 V  LVCMOS33        inout  mem, mem_capture  input register in I/O cell, fabric output
sdram_dq[14]     B8    0     3.3 V  LVCMOS33        inout  mem, mem_capture  input register in I/O cell, fabric output
sdram_dq[15]     C8    0     3.3 V  LVCMOS33        inout  mem, mem_capture  input register in I/O cell, fabric output
sdram_dqm[0]     E8    0     3.3 V  LVCMOS33        out    mem               output register in the I/O cell
sdram_dqm[1]     D8    0     3.3 V  LVCMOS33        out    mem               output register in the I/O cell
sdram_a[0]       D17   1     3.3 V  LVCMOS33        out    mem               output register in the I/O cell
sdram_a[1]       E17   1     3.3 V  LVCMOS33        out    mem               output register in the I/O cell
sdram_a[2]       C18   1     3.3 V  LVCMOS33        out    mem               output register in the I/O cell
sdram_a[3]       D18   1     3.3 V  LVCMOS33        out    mem               output register in the I/O cell
sdram_a[4]       E19   1     3.3 V  LVCMOS33        out    mem               output register in the I/O cell
sdram_a[5]       D19   1     3.3 V  LVCMOS33        out    mem               output register in the I/O cell
sdram_a[6]       C19   1     3.3 V  LVCMOS33        out    mem               output register in the I/O cell
sdram_a[7]       B19   1     3.3 V  LVCMOS33        out    mem               output register in the I/O cell
sdram_a[8]       A18   1     3.3 V  LVCMOS33        out    mem               output register in the I/O cell
sdram_a[9]       A19   1     3.3 V  LVCMOS33        out    mem               output register in the I/O cell
sdram_a[10]      A21   1     3.3 V  LVCMOS33        out    mem               output register in the I/O cell
sdram_a[11]      A22   1     3.3 V  LVCMOS33        out    mem               output register in the I/O cell
sdram_ba[0]      B21   1     3.3 V  LVCMOS33        out    mem               output register in the I/O cell
sdram_ba[1]      C21   1     3.3 V  LVCMOS33        out    mem               output register in the I/O cell
sdram_cas_n      C22   1     3.3 V  LVCMOS33        out    mem               output register in the I/O cell
sdram_cke        A23   1     3.3 V  LVCMOS33        out    mem               output register in the I/O cell
sdram_clk        B23   1     3.3 V  LVCMOS33        out    mem               ODDRX1F
sdram_cs_n       D21   1     3.3 V  LVCMOS33        out    mem               output register in the I/O cell
sdram_dq[16]     E13   1     3.3 V  LVCMOS33        inout  mem, mem_capture  input register in I/O cell, fabric output
sdram_dq[17]     E14   1     3.3 V  LVCMOS33        inout  mem, mem_capture  input register in I/O cell, fabric output
sdram_dq[18]     D13   1     3.3 V  LVCMOS33        inout  mem, mem_capture  input register in I/O cell, fabric output
sdram_dq[19]     D14   1     3.3 V  LVCMOS33        inout  mem, mem_capture  input register in I/O cell, fabric output
sdram_dq[20]     C13   1     3.3 V  LVCMOS33        inout  mem, mem_capture  input register in I/O cell, fabric output
sdram_dq[21]     C14   1     3.3 V  LVCMOS33        inout  mem, mem_capture  input register in I/O cell, fabric output
sdram_dq[22]     B13   1     3.3 V  LVCMOS33        inout  mem, mem_capture  input register in I/O cell, fabric output
sdram_dq[23]     B14   1     3.3 V  LVCMOS33        inout  mem, mem_capture  input register in I/O cell, fabric output
sdram_dq[24]     A14   1     3.3 V  LVCMOS33        inout  mem, mem_capture  input register in I/O cell, fabric output
sdram_dq[25]     A15   1     3.3 V  LVCMOS33        inout  mem, mem_capture  input register in I/O cell, fabric output
sdram_dq[26]     D16   1     3.3 V  LVCMOS33        inout  mem, mem_capture  input register in I/O cell, fabric output
sdram_dq[27]     E16   1     3.3 V  LVCMOS33        inout  mem, mem_capture  input register in I/O cell, fabric output
sdram_dq[28]     B16   1     3.3 V  LVCMOS33        inout  mem, mem_capture  input register in I/O cell, fabric output
sdram_dq[29]     C16   1     3.3 V  LVCMOS33        inout  mem, mem_capture  input register in I/O cell, fabric output
sdram_dq[30]     A16   1     3.3 V  LVCMOS33        inout  mem, mem_capture  input register in I/O cell, fabric output
sdram_dq[31]     A17   1     3.3 V  LVCMOS33        inout  mem, mem_capture  input register in I/O cell, fabric output
sdram_dqm[2]     B17   1     3.3 V  LVCMOS33        out    mem               output register in the I/O cell
sdram_dqm[3]     C17   1     3.3 V  LVCMOS33        out    mem               output register in the I/O cell
sdram_ras_n      E21   1     3.3 V  LVCMOS33        out    mem               output register in the I/O cell
sdram_we_n       D22   1     3.3 V  LVCMOS33        out    mem               output register in the I/O cell
link2_clk_p      N21   2     2.5 V  LVDS (100 ohm)  in     link2             forwarded link clock, PCLK pin
link2_data_p[0]  J21   2     2.5 V  LVDS (100 ohm)  in     link2             link lane, IDDRX1F
link2_data_p[1]  K22   2     2.5 V  LVDS (100 ohm)  in     link2             link lane, IDDRX1F
link2_data_p[2]  M21   2     2.5 V  LVDS (100 ohm)  in     link2             link lane, IDDRX1F
link3_clk_p      H25   3     2.5 V  LVDS (100 ohm)  in     link3             forwarded link clock, PCLK pin
link3_data_p[0]  K25   3     2.5 V  LVDS (100 ohm)  in     link3             link lane, IDDRX1F
link3_data_p[1]  K24   3     2.5 V  LVDS (100 ohm)  in     link3             link lane, IDDRX1F
link3_data_p[2]  L25   3     2.5 V  LVDS (100 ohm)  in     link3             link lane, IDDRX1F
phy_reset_n      AB26  4     3.3 V  LVCMOS33        out    host              PHY reset
rgmii0_tx_ctl    AA23  4     3.3 V  LVCMOS33        out    eth_tx            ODDRX1F
rgmii0_txc       AA22  4     3.3 V  LVCMOS33        out    eth_tx            transmit clock, ODDRX1F
rgmii0_txd[0]    AB24  4     3.3 V  LVCMOS33        out    eth_tx            ODDRX1F
rgmii0_txd[1]    AA24  4     3.3 V  LVCMOS33        out    eth_tx            ODDRX1F
rgmii0_txd[2]    AB25  4     3.3 V  LVCMOS33        out    eth_tx            ODDRX1F
rgmii0_txd[3]    AA25  4     3.3 V  LVCMOS33        out    eth_tx            ODDRX1F
rgmii1_tx_ctl    AD25  4     3.3 V  LVCMOS33        out    eth_tx            ODDRX1F
rgmii1_txc       AE25  4     3.3 V  LVCMOS33        out    eth_tx            transmit clock, ODDRX1F
rgmii1_txd[0]    AF25  4     3.3 V  LVCMOS33        out    eth_tx            ODDRX1F
rgmii1_txd[1]    AE26  4     3.3 V  LVCMOS33        out    eth_tx            ODDRX1F
rgmii1_txd[2]    AD26  4     3.3 V  LVCMOS33        out    eth_tx            ODDRX1F
rgmii1_txd[3]    AC26  4     3.3 V  LVCMOS33        out    eth_tx            ODDRX1F
link1_clk_p      H2    6     2.5 V  LVDS (100 ohm)  in     link1             forwarded link clock, PCLK pin
link1_data_p[0]  K2    6     2.5 V  LVDS (100 ohm)  in     link1             link lane, IDDRX1F
link1_data_p[1]  K3    6     2.5 V  LVDS (100 ohm)  in     link1             link lane, IDDRX1F
link1_data_p[2]  L2    6     2.5 V  LVDS (100 ohm)  in     link1             link lane, IDDRX1F
clk_25m          C2    7     2.5 V  LVCMOS25        in     host (source)     25 MHz oscillator, upper-left PLL input
host_irq_n       E3    7     2.5 V  LVCMOS25        out    host              interrupt, open drain
link0_clk_p      N6    7     2.5 V  LVDS (100 ohm)  in     link0             forwarded link clock, PCLK pin
link0_data_p[0]  J6    7     2.5 V  LVDS (100 ohm)  in     link0             link lane, IDDRX1F
link0_data_p[1]  K5    7     2.5 V  LVDS (100 ohm)  in     link0             link lane, IDDRX1F
link0_data_p[2]  M6    7     2.5 V  LVDS (100 ohm)  in     link0             link lane, IDDRX1F
spi_cs_n         B3    7     2.5 V  LVCMOS25        in     host              SPI, synchronized
spi_miso         B1    7     2.5 V  LVCMOS25        out    host              SPI data out
spi_mosi         D3    7     2.5 V  LVCMOS25        in     host              SPI, synchronized
spi_sck          D4    7     2.5 V  LVCMOS25        in     host              SPI, synchronized
===============  ====  ====  =====  ==============  =====  ================  ==========================================

Each sdram_dq pin has its input register in the I/O cell on mem_capture. Its
output and output-enable registers are on mem in the fabric, one of each for every
pin, because the I/O logic of an ECP5 pin has only one clock line. Both sit in the
logic tile next to the pin (specification, section 13.1.4), and section 5.4.1
budgets their delay to the pin.

The bank supplies are given in the next table. Links sit on the left and right sides,
and memory and PHYs on the top and bottom, as the board requires.

=====  ======  =====  ==============================================================
Bank   Side    VCCIO  Contents
=====  ======  =====  ==============================================================
0      top     3.3 V  SDRAM DQ 15:0 and DQM 1:0, RGMII receive of both PHYs, MDC, MDIO
1      top     3.3 V  SDRAM DQ 31:16, DQM 3:2, address, bank, command, clock
2      right   2.5 V  link 2
3      right   2.5 V  link 3
4      bottom  3.3 V  RGMII transmit of both PHYs, PHY reset
6      left    2.5 V  link 1
7      left    2.5 V  link 0, 25 MHz oscillator, SPI, interrupt
8      bottom  3.3 V  configuration flash, not used by the design
=====  ======  =====  ==============================================================

3 Host SPI
----------

The SPI transaction format is given in the specification, section 10.1.

4 Register map
--------------

All registers are 32 bits wide and word addressed. Global registers are listed
first.

=======  ==================  ======  ==========================================================
Address  Name                Access  Content
=======  ==================  ======  ==========================================================
0x0000   ID                  RO      0x50435244
0x0001   VERSION             RO      0x00010000
0x0002   COMMIT              WO      bit n commits channel n (3:0), bit 8 commits the port set
0x0003   DOMAIN_RESET        RW      holds a domain in reset while its bit is 1: link 0-3 (3:0),
                                     mem (4), alloc (5), eth_tx (6), eth_rx0 (7), eth_rx1 (8),
                                     holds both PHYs in reset (phy_reset_n low) while bit 9 is 1,
                                     0x200 at reset
0x0004   STATUS              RO      PLL lock (0), link aligned (4:1), domain in reset (16:8),
                                     PHY link up (18:17); a link aligned bit keeps its last
                                     value while the link clock is stopped, which its bit of
                                     16:8 shows as the link in reset
0x0005   IRQ_STATUS          RW1C    frame dropped (3:0), lossy raise (7:4), deadline miss (11:8)
0x0006   IRQ_ENABLE          RW      same bits as IRQ_STATUS
0x0008   BUS_OCCUPANCY       RO      busy SDRAM cycles in the last window of 2^20 mem cycles
0x0009   BUS_OCCUPANCY_PEAK  RO      highest BUS_OCCUPANCY since it was last read
0x000C   MDIO_COMMAND        RW      PHY management frame: register (4:0), PHY address (9:5),
                                     read (10), write data (31:16); a write starts the frame
                                     unless MDIO_DATA shows busy, in which case it is ignored
0x000D   MDIO_DATA           RO      data of the last read frame (15:0), busy (16)
0x0010   PORT0_MAC_HIGH      RW, S   source MAC of port 0, bits 47:32
0x0011   PORT0_MAC_LOW       RW, S   source MAC of port 0, bits 31:0
0x0012   PORT0_IP            RW, S   source IPv4 address of port 0
0x0018   PORT1_MAC_HIGH      RW, S   source MAC of port 1, bits 47:32
0x0019   PORT1_MAC_LOW       RW, S   source MAC of port 1, bits 31:0
0x001A   PORT1_IP            RW, S   source IPv4 address of port 1
=======  ==================  ======  ==========================================================

S marks a staged register, whose write takes effect at the next commit of its set
(section 10.2 of the specification). The eth_tx domain takes the committed port set
after each eth_tx reset and then every 2^17 eth_tx cycles, and the MACs apply it
between datagrams, so a port set is in use within about 1.05 ms of its COMMIT. Each channel n has the registers below at
0x0100 + 0x0100 n plus the offset given.

======  ===============  ======  ===========================================================
Offset  Name             Access  Content
======  ===============  ======  ===========================================================
0x00    CONTROL          RW, S   enable (0), layers 1-16 (8:4), progression (14:12) with LRCP 0,
                                 RLCP 1, RPCL 2, PCRL 3, CPRL 4, transform (16) with 1 for 5/3,
                                 guard bits (19:17), quantization style (21:20), where style 3
                                 is reserved in Part 1 and must not be written
0x01    GEOMETRY         RW, S   width (15:0), height (31:16), 1920 by 1080 at reset
0x10    BUDGET0-15       RW, S   byte budget of layer 0-15, at least 18
0x20    WEIGHT0-47       RW, S   subband weight (15:0), 0x1000 is 1.0, index c * 16 + subband
0x50    SPQCD0-15        RW, S   QCD SPqcd value of subband 0-15 (15:0)
0x60    SSRC             RW, S   RTP SSRC
0x61    RTP              RW, S   payload type (6:0), first sequence number (31:16)
0x62    DEST_MAC_HIGH    RW, S   destination MAC, bits 47:32
0x63    DEST_MAC_LOW     RW, S   destination MAC, bits 31:0
0x64    DEST_IP          RW, S   destination IPv4 address
0x65    UDP_PORTS        RW, S   destination port (31:16), source port (15:0)
0x66    IP_FIELDS        RW, S   TTL (7:0), DSCP (13:8)
0x80    FRAMES_SENT      RO      frames whose last datagram has left
0x81    FRAMES_DROPPED   RO      frames dropped for link errors, link loss or reset, and
                                 frames missing from the frame numbers
0x82    CRC_ERRORS       RO      link packets with a CRC error
0x83    CODE_ERRORS      RO      8b/10b code and disparity errors
0x84    RECORD_ERRORS    RO      pass records that disagree with their block header
0x85    LOSSY_RAISES     RO      lossy floor raises, one for each raise, so a frame can add
                                 several
0x86    LINK_LOSSES      RO      losses of link clock or alignment
0x87    FIFO_HIGH_WATER  RO      highest link FIFO fill in words since it was last read
0x88    ALLOC_CYCLES     RO      alloc cycles of the last frame, from first pass entry to
                                 packet stream complete
0x89    LINK_CLOCK_RATE  RO      link clock cycles counted in the last 1 ms of host time
0x8A    DEADLINE_MISSES  RO      frames not fully sent by their deadline
0x8B    CHANNEL_STATUS   RO      aligned (0), running (1), budget refused (2)
======  ===============  ======  ===========================================================

Counters are 32 bits, saturate at their maximum and clear when a 1 is written to
them. Reset values of the staged set give a 1920 by 1080 frame, 4 layers in LRCP
order, all weights 1.0, and the channel disabled.

5 Where requests meet
---------------------

The table below gives the outcome wherever two requests can meet on one address or
resource.

=====================================================  ==================================================
Case                                                   Outcome
=====================================================  ==================================================
Host write to a staged register during a commit        The commit copies the staging set as it stood
                                                       before the write, and the write waits in staging
                                                       for the next commit.
Commit in the host cycle of a frame-start snapshot     The snapshot takes the previous committed set, and
                                                       the commit applies from the next frame on.
Host read of a counter in the cycle it increments      The read returns the value before the increment.
Host write of 1 to a counter in the cycle it           The counter restarts at 1, so the event is kept.
increments
=====================================================  ==================================================

6 Pin timing budgets
--------------------

The timing budget of each external interface is given in the specification, in the
sections below. Assumed figures are marked there.

======================================  =======  ===================================================
Interface                               Section  State
======================================  =======  ===================================================
Links, forwarded clock and lanes        4.1.1    miss, clock insertion from the PCLK pin not bounded
SDRAM commands, address, DQM and clock  5.4.1    met with the assumed figures
SDRAM read capture                      5.4.1    met with the assumed figures
SDRAM write data and output enable      5.4.1    met on both grades, see below
RGMII transmit and receive              9.10.13  open on the FPGA side
======================================  =======  ===================================================

The SDRAM write budget is met with 3.92 ns against 5.05 on grade 8 (daea75a,
seed 1) and 4.39 ns against 5.26 on grade 7 (daea75a, seed 4). The grade-7 figure
rests on the Trellis grade-7 delay data, which lack six pip classes of grade 8
(known issue 29).
