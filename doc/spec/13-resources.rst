13 Resources
============

13.1 Resource table
-------------------

The table below gives, for all instances of each unit, the planned figures and those
of the Yosys synthesis of the whole design at commit ba967db (runs/pnr-grade8.md).
The synthesis flattens the design, and each cell is counted in the unit whose
instance path begins its name, so a cell that the flattening merged across a unit
boundary counts in one of the two units. The LUT equivalent counts a CCU2C and a
TRELLIS_DPR16X4 as two LUT4 each. The planned LUT figures are the customer's
estimates. The EBR figures follow the arithmetic of sections 6.6 and 7.3, and the
MULT18 figures that of section 6.3 and the assembler's pacing divider (section 9.9).

========================================  ===========  =================  ========  ===  ===========  ======
Unit                                      Planned LUT  Synthesis LUT eq.  Plan EBR  EBR  Plan MULT18  MULT18
========================================  ===========  =================  ========  ===  ===========  ======
Link receiver and deframer (4)            3,600        4,558              8         8    0            0
Pass-record parser and hull builder (4)   9,600        13,053             8         16   104          88
Hull pool and slope-threshold search (4)  7,200        10,661             128       132  0            0
Tier-2 packet builder (4)                 12,000       12,058             32        28   0            4
SDRAM controller and arbiter              3,000        3,425              4         4    0            0
Codestream assembler and scheduler        2,500        5,681              8         6    0            2
Ethernet MAC with stream framing (2)      5,200        2,778              4         0    0            0
Host registers, frame sync, monitors      1,500        2,199              2         2    0            0
Slot glue (writers, readers, manager)     none         7,267              none      12   none         4
I/O ring, PLL and top level               none         97                 none      0    none         0
Total                                     44,600       61,777             194       208  104          98
Device                                    83,640       83,640             208       208  156          156
========================================  ===========  =================  ========  ===  ===========  ======

After packing with the carry map below, nextpnr reports 65,364 TRELLIS_COMB cells
against the device's 83,640 (78%), 58,394 flip-flops (69%) and 208 EBR against the
200 that this specification allows. The TRELLIS_COMB count is higher than the LUT
equivalent because every distributed RAM takes 4 RAM LUTs and 2 write-port LUTs
and every carry chain one more half. The open items are listed in
doc/known_issues.rst.

Every $alu wider than four bits is mapped by flow/carry_map.v instead of the
Yosys ECP5 map, because nextpnr puts a whole feed-in CCU2C in front of any
connected first CIN, a constant one included, and a whole feed-out CCU2C behind
any connected last COUT or carry taken out of a chain. A chain starts with a
feed half whose carry out is CI, returns its top carry on the sum of one more
half and recovers every lower carry from the sum of the next bit, and the first
CIN and unused last COUT are left open in the netlist for nextpnr. In the pack
of the whole design at grade 8 the inserted carry cells fall from 3,126 to none
and TRELLIS_COMB from 83,712 to 79,177. tests/test_carry_map.py proves adders,
subtractors, three-operand sums, compares and $alu cells of 5 to 40 bits equal
to their sources after synthesis, with a SAT miter over the Yosys CCU2C model,
and shows the proof failing on three planted map faults.

13.1.1 EBR budget
~~~~~~~~~~~~~~~~~

The pool takes 16,384 entries of 36 bits a channel, which is 32 EBR in the 512 x 36
mode and 128 for four channels. Every other unit must share the remaining 72 of the
200 EBR that this specification allows, which leaves 8 EBR of the device's 208 for
the place and route. The other units take 80 by count, the 10-bit block state of
the Tier-2 builders included, so the design needs all 208 EBR of the device.

13.1.2 Flip-flop control sets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A logic tile has two clock wires (CLK0, CLK1) and two LSR wires (LSR0, LSR1),
with the clock inversion, the LSR inversion and the set/reset mode set per wire.
Each of its four slices takes one clock and one LSR wire through its MUXCLK and
MUXLSR and has a clock enable of its own, so the two flip-flops of a slice share
clock, LSR net and clock enable, and a tile holds at most two clock nets and two
LSR nets. A slice whose flip-flops have no LSR net leaves its MUXLSR unconnected,
which is the state nextpnr gives every slice without LSR, and takes no LSR wire.
nextpnr 0.11.1 routes and writes either wire (its router reaches MUXLSR from LSR0
and LSR1, and its bitstream writer sets the mode of the wire the net took), but
its placers allow only one clock and LSR set in a whole tile. A synchronous reset
that only a few flip-flops use therefore holds a whole tile in the placers.
The flow takes two steps against this.

In synthesis, tools/soft_resets.py marks every synchronous-reset group of fewer
than eight flip-flops in a module (same clock, reset net and polarities), and
dfflegalize turns the reset of the marked cells into logic in front of D.
tools/synth_run.py runs flow/synth.ys in two Yosys processes around the label
soft_resets: for this. On the whole design the groups fall from 1,060 to 376 and
the least number of tiles the flip-flops can take from 86.4% to 81.4% of the
device, for 442 LUT4 more (commit 497f56f). Larger groups stay on LSR, because
turning all groups under 64 flip-flops into logic costs 5,604 LUT4.

In place and route, the remaining groups still stop both nextpnr placers: the
heap and static legalisers place one cell at a time and cannot move a tile's
other flip-flops out of the way, so a flip-flop whose LSR net differs from its
neighbours finds no tile. With the LSR nets removed, the same netlist legalises
at once. tools/flow.py therefore places a copy without the flip-flops' LSR nets
(tools/ff_legalise.py strip), connects the LSR nets again on the placed netlist and
makes each tile legal under the rules of the device: it keeps the two largest
clock groups and LSR groups of the tile, gives each slice one control set by
moving a flip-flop to a free place of the same tile where one fits (the
flip-flop fed through DI stays), and moves what is left to the nearest tile with
a free place for it, counting the CLK1 and LSR1 wires that distributed RAM takes for its write clock and enable
(tools/ff_legalise.py repair). A moved flip-flop takes its data through the
slice's M input, because DI only reaches the LUT of its own logic cell, so it
never goes to a place whose logic cell holds a wide-function mux, which selects
through the same M wire. nextpnr then routes the result without packing or placing again, and tools/ff_legalise.py
check reads the routed netlist back and fails on any slice that mixes control
sets, on any tile that needs a third clock or LSR wire and on a flip-flop that
shares M with a mux. On the static placement
of commit 1745e77, seed 1, the repair moved 3,252 flip-flops (mean 1.56 tiles),
where the rule of one set a tile had moved 11,265 of commit a84b613 (mean 2.37
tiles).

13.1.3 Global lines
~~~~~~~~~~~~~~~~~~~

The device has 16 global lines. The design has eleven clocks, and eight of them
(alloc, mem, eth_tx, the 25 MHz clock and the four link clocks) also clock block
RAM or multiplier blocks, which nextpnr 0.11.1 counts as fabric pins. nextpnr
gives such a clock one of the lines 0 to 7 only, gives every other clock the
lowest free line, and takes the clock buffers in descending order of cell name.
With the names it gives, the two RGMII receive clocks and mem_capture took lines
0, 1 and 6, so alloc, eth_tx and the 25 MHz clock had no line left and were routed
through the fabric. This held for every routing run of the whole design up to
commit 0f37120. tools/lsr_globals.py renames the buffers in the placed netlist,
so that the eight clocks with fabric pins take lines 0 to 7 and the other three
take lines 8 to 10, and tools/flow.py fails unless the routing log gives every
buffer a line of its own.

The LSR wires of a logic tile can be driven from the lines 4 to 8, 14 and 15.
Lines 14 and 15 are free, so tools/lsr_globals.py puts the two largest LSR nets on
them through clock buffers of their own (on commit 1745e77 alloc_side_run with
4,740 flip-flops and the slot reset with 3,458), and names these buffers last.
nextpnr's global router then has no line 0 to 7 left for them and skips them,
and tools/lsr_globals_route.py, run by nextpnr before routing, binds the path
from each buffer to the four quadrant lines and from the tile branch through LSR0
(LSR1 where LSR0 is taken) and the slice mux to each pin. The two nets are marked
as global, so the routers leave them as they are.

nextpnr gives the spine and branch of a global line no delay, so the timing
report counts an LSR net on a global line only up to its buffer input. The
insertion delay of the line itself is not in the report. Both nets are
synchronous resets, the allocation channels' reset register on the alloc clock
(period 10 ns) and the slot reset on the mem clock (8 ns). No figure of the tools bounds the line's delay
against these periods.

The routing run reads the placed netlist without packing, and the LPF then puts
each frequency on the net in front of its clock buffer, where no flip-flop sees
it, because the copy to the buffered net is a packer step. Every clock would be
timed at nextpnr's default of 12 MHz. tools/lsr_globals_route.py therefore reads
the LPF named by PCRD_LPF and gives each buffer's output the frequency of its
input. It fails when a constrained clock has no buffer or no LPF is named.

13.1.4 Floorplan
~~~~~~~~~~~~~~~~

The multiplier blocks of the device lie in three rows (Y 10, 34 and 58) and the
block RAMs in four (Y 22, 46, 70 and 82), 52 sites a row, 28 left of the centre
column X 66 and 24 right of it. Placed freely, the multipliers and block RAMs of one
allocation channel spread along whole rows, the hull builder of one channel
spanned up to 110 columns, and the logic of the channels interleaved.
tools/flow.py therefore runs tools/floorplan.py on the netlist before placement,
which fixes the sites of every MULT18X18D and DP16KD whose name begins with
``channels[n].``. Each channel takes the quadrant given in the table below.

=======  =====  ==============  ===============
Channel  Side   Multiplier row  Block RAM rows
=======  =====  ==============  ===============
0        left   34              22, 46
1        left   58              70, 82
2        right  34              22, 46
3        right  58              70, 82
=======  =====  ==============  ===============

A channel has 24 multipliers (22 in the hull builder, one in the feeder and one
in the Tier-2 builder) and 46 block RAMs (32 in the pool, the count table, 4 in
the hull builder, 7 in the Tier-2 builder and 2 in the slot glue). They take the
sites of their quadrant nearest the centre of their half of the device, column 33
on the left and column 99 on the right (between two sites at the same distance,
the one nearer the centre column X 66), in the order of their cell names. The block
RAMs take 23 sites in each of the two rows and fill the lower-numbered row first.
Multipliers and block RAMs fill each row from the centre column outwards, so the
four blocks of a pool lane sit side by side except for the one lane that the
change of row splits. The sites left
free (multiplier columns 4, 5, 62 and 63 and block RAM columns 4, 6, 60, 62 and 64
of every row on the left, block RAM column 69 on the right) and multiplier row 10
take the blocks of the link receivers, the memory unit, the assembler and the
host, whose sites the placer chooses. The tool fails when a channel has more blocks
of a kind than its quadrant has sites or a channel number has no quadrant, and it
never gives two cells one site.

The floorplan lowered the static placer's wirelength from 700,158 to 537,124 on the
netlist of commit 7d05b47, seed 1, and that placement routed where the free one had
not. Sites nearest the centre column instead of the centre of each half put the
hull builder, the pool and the Tier-2 builder of channel 0 on top of one another
in the upper left quarter, beside the host unit, the SDRAM data pads and the link
receivers, and router2's overuse stayed there (runs/pnr-grade8.md).

The tool also fixes the two registers of every pad whose output and output enable
both come straight from flip-flops that drive nothing else, which are the 32
sdram_dq pads (section 5.4.1). nextpnr times no path to a pin, so the placer
would otherwise leave them near their sources. Each pair takes the slice of the
pad's letter (PIO A in SLICEA and so on) in the first logic row beside the pad,
row 2 below the top I/O tiles, with the output in FF0 and the enable in FF1. The
site of a pad comes from its LOCATE in constraints/pins.lpf and the Trellis
iodb.json. The tool refuses a pad with no site and a pad off the top row, for
which no logic row is given.
