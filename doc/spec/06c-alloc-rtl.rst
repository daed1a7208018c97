6.14 Allocation datapath
------------------------

Each channel has one hull builder (``rtl/hull/hull_builder.sv``) and one pool
and search unit (``rtl/search/slope_search.sv``), both on the alloc clock. The
hull builder turns the frame's pass entries into merged hull segments in block
order, keeps the histogram and the lossless floor, and passes every segment above
the floor to the pool. The pool and search unit stores the entries, compacts the
pool and raises the floor when it is full, and then finds the thresholds of the
layers one after the other, asking the Tier-2 builder for the exact header bytes
of every trial. Both units implement sections 6.1 to 6.10, and their
testbenches compare every pool entry, floor, threshold, scan count and sizing
word with the model on the frames they run. Every
register is clocked by the alloc clock, every reset is synchronous and active
high, and every stream uses a valid and ready pair, where a word moves in a clock
in which both are high.

6.14.1 Hull builder structure
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stack stage is a ring of ten stages that carries the control of one block
context in every stage. Eight contexts belong to the eight block slots and two
never start a block, so eight blocks are in flight and each block gets one
compare iteration every ten clocks. The interleave depth is therefore 10, with 8
blocks. The control of a context (34 bits) holds the pass index, the stack
depth, the number of cached points, the valid flag of the next pass P, a flag
set once a turn for P has popped and the read request of the turn. The stacked
points below the cache are the depth less the cached points, formed in stage 7,
and the pass count of the block is read from the start fields by the slot in
stage 6, beside the count of passes received. A slot takes a new block only
after the old one was merged, and its context starts the new block later still,
so both counts always belong to the context's block. The points of a context are P with its
rise bit and the top four stacked points (351 bits). They go round the ring in
plain registers beside the control, although only stages 0 and 9 use them,
because a 16-word distributed RAM of that width takes about 530 TRELLIS_COMB and
the registers take none. Stages 1 to 9 therefore hold 3,159 flip-flops of
points. The stages are given in the table below.

=====  ==================================================================
Stage  Work
=====  ==================================================================
0      the 54-bit and 16-bit differences of the three compare units into
       the input registers of the MULT18X18D blocks
1      18 x 16 products into the output registers of the DSP blocks, six
       per unit (18 MULT18X18D)
2      differences of the partial products
3      read request of the turn to the shared read path, middle sum of the
       partial differences
4      sign of the 70-bit difference
5      sign registered again
6      one pop flag per unit, pass counts of the slot
7      pops as the leading run of true flags, end of the pass, push
8      new depth, cache selects, readiness of the next passes, end of the
       block
9      new cache and next point, block start, read request of the next
       turn
=====  ==================================================================

Cache position k takes P (position 0 only), cached point k - 1 or one of those
below it, or the point that the read path fetched, so positions 0 and 1 have
five sources, position 2 has four and position 3 three. Stage 8 registers the
selects of positions 0 and 1 one-hot, and each of these new cached points is an
AND-OR of its sources in stage 9, three LUT4 a bit. A block start selects
nothing for position 0, which gives the origin. Positions 2 and 3 have binary
selects and take two LUT4 a bit (``select_four`` in
``rtl/hull/compare_unit.sv``). The first LUT4 chooses between sources 0 and 1
by select bit 0 while select bit 1 is low and passes select bit 0 on while it is
high, so the second LUT4 needs only sources 2 and 3 and select bit 1 besides
it. Yosys builds a 4-to-1 multiplexer from three LUT4 and does not find this
form, so both LUT4 are instantiated. Their tables are checked by simulating the
synthesis branch beside the RTL branch with the LUT4 and PFUMX models that
Yosys ships (``test_select_lut_mapping``), and the check fails on a netlist with
one table bit changed.

Unit j compares the cached point j with point j + 1 below it, so the three
results of a turn never depend on each other (section 6.2). The cross product of
the two segments is the same whether P is measured from the lower or the upper
point of the pair. Unit 1 measures it from the upper point, cached point 1, so
units 0 and 1 share the difference from P to cached point 1, and stage 0 has
five pairs of 54-bit and 16-bit subtracters instead of six. A turn that pops
all three and leaves at least two points goes on with the same pass in its next
turn.

The sign of the difference of the two 70-bit products is the sign of
d0 + d1 x 2^18 + d2 x 2^36, where dk is the difference of the k-th pair of
partial products. Shifting d0 right by 18 bits, rounding down, never changes
that sign, because its low bits add less than one unit of d1, and the same
holds for the middle sum, so stages 3 to 5 keep only the upper bits.

P is pushed only when its D lies above the top that is left after the pops, so
D rises strictly along the stack. P therefore lies above every cached point
below the top, and a turn that pops pushes P whenever P ends. After a pass ends,
the top has the D of that pass, whether it was pushed or not. In the first turn
of P the top therefore lies below P exactly when the weighted distortion of P
is not zero, and once a turn for P has popped, every later top lies below P.
The rise bit of a pass (d(i) and W both non-zero) is formed at the input and
kept in the spare bit of its point buffer word, so the push needs no compare of
D.

The full stack of every slot sits in a stack index RAM (one pass index per stack
position, 8 slots of 64 positions), and the points themselves stay in the point
buffer where the input wrote them (70 bits and the rise bit, 8 slots of 64
passes). Word 0 of a slot is the origin. It is never written and keeps the zero
of its initial contents. A turn reads one point, which is the first that applies
of: the point below the cache when fewer than two points are cached and one lies
below, P when
it is missing, the pass after P when it has arrived, and the point below the
cache when fewer than four are cached. The pass after P replaces P if P ends in
the same turn and is dropped if not, and a turn that ends P without that read
reads P itself in the next turn.

The weighting multiplies d by W in two MULT18X18D, adds the two products and
accumulates D(i) in 54 bits, five clocks from the input to the point buffer.
The code pipeline takes the 16-bit window around the leading one of dD and of
dL and shifts it left by 7 - m in a MULT18X18D, m being the position of the
leading one within its byte, so the seven bits below the leading one land in
bits 14 to 8 of the product. Bits 0 and 15 of a window never reach those bits
and are zero. The window of dD is one of seven, chosen by the byte of the
leading one through two ``select_four`` and a PFUMX a bit (``select_eight``).
The unit therefore has 22 MULT18X18D. Every
MULT18X18D of the unit uses its own input and output registers, because a route
between a fabric register and a DSP block can take 2.5 ns on grade 7. The
differences of stage 0 go from the carry chains of their subtracters straight
into the input registers, and each compare unit registers its pop flag once
more at the end instead. A block
start waits until the next slot in turn is free, so blocks enter the slots
in block order. They are drained and merged in the same order, so the slots
free up in the order they were taken, and a count of busy slots tells whether
the next one is free. Stage 8 visits the slots in the same order, so the starts
that wait for their first turn are a run of slots from a pointer on, and a
pointer and a count replace a flag for each slot. The start fields, the pass
count received and the final depth of each slot are small distributed RAMs
with one writer each. The pass count received of a new block is cleared by a
write four clocks after its start, a clock in which the input pipeline carries
no pass, and a turn of the block reads it only later. The count received never
exceeds the block's pass count, so the readiness of a pass is a compare with
the count received alone. The merge reads a block's index from the start fields
by the slot of its head, so the index does not travel with the points. The
point buffer, the stack index RAM and the histogram are EBR blocks, and every EBR output goes straight into a
register, because the output of a DP16KD without its output register takes
4.3 ns (grade 8) to 5.1 ns (grade 7) after the clock. No read of these three
RAMs ever takes the word written in the same clock, so they carry the Yosys
attribute no_rw_check, and synthesis builds no bypass for that case.

Where a 2-to-1 selection feeds one operand of an adder, the selection is done
inside the carry chain (``select_add`` in ``rtl/hull/compare_unit.sv``). A half
of a CCU2C takes the two candidates and the select on its A, C and D inputs and
the other operand on B. Its generate term is a LUT2 of A and B, given by the low
nibble of its INIT, which is the propagate function at C = D = 0. There the
selected operand is 0, so the generate term is the other operand, which is the
carry out whenever the propagate term is 0. The selection therefore takes no
LUT. This serves the end point of the code pipeline, the code compare of the
merge and the margin adder.

A shared read path serves one point a clock to the merge fetch, the drain and
the ring, in that order of priority. A point is usable five clocks after the
request, so a request of ring stage 3 lands in stage 9 of the same turn. The
drain reads the stacked points of the oldest finished block, one a clock,
through a 16-entry candidate FIFO in which every read has a reserved place. One
code pipeline (section 6.4) serves the front and the merge. The front computes
the code of every pair of consecutive stacked points. The end point of the pair
(the front's point or the merge's hull point) is selected inside the carry chains
of the two subtracters of the first stage. The merge core decides on
a point in one clock and carries the decision out in the next. It compares the
code of the head with the code of the top output point. That code is held in a
register, loaded with the decided code on a push and from the merged list at
the top's position in every other clock, because a read of the list and the
compare do not fit in one clock on grade 7. After a pop the register holds the
new top one clock later, long before the slow code is compared with it. The
same carry chain compares the slow code with the top code. The
candidates carry the pass index of a hull point but neither its length nor its
distortion. At the first removal for a hull point the merge fetches that point
and then the base point before the removed one, in consecutive clocks, and
later removals for the same point fetch only the base. The merged code waits
for a clock in which the front has no point. It cannot wait for long, because a
merge that waits takes no candidate, so the drain stops once its places are
reserved. A merge step keeps the merge core busy for about 15 clocks. After the
last point of a block the merged segments go to the histogram stage, one a
clock, and the block's slot is free one clock later.

The histogram stage takes four clocks a segment. It adds the segment's bytes to
its bin and, when the bin is above F + 1, to the margin, which is the byte sum
of the bins above F + 1. It steps the floor while the margin exceeds the budget
total, four clocks a step, and each step takes the new bin F + 1 off the margin.
One adder serves both margin updates, and the compare with the budget is the
borrow of a 33-bit subtraction. A
segment whose bin is above F leaves as a pool entry with F + 1 after its own
update. The head register of the segment FIFO is refilled only once it is
empty, which costs one clock between two block end tokens. After the frame end
the histogram is cleared in 256 clocks.

6.14.2 Hull builder ports
~~~~~~~~~~~~~~~~~~~~~~~~~

The ports of ``hull_builder`` are given in the table below.

=============  ====  ===  =============================================================================
Port           Bits  Dir  Content
=============  ====  ===  =============================================================================
budget_total   36    in   sum of the frame's layer budgets, stable for a frame
in_valid       1     in   input handshake, valid
in_ready       1     out  input handshake, ready
in_kind        2     in   0 block start, 1 pass, 2 frame end
in_block       11    in   block index of a block start
in_weight      16    in   subband weight W of a block start
in_passes      6     in   pass count n of a block start, 0 to 46
in_length      16    in   cumulative length L(i) of a pass
in_distortion  32    in   distortion reduction d(i) of a pass
out_valid      1     out  output handshake, valid
out_ready      1     in   output handshake, ready
out_kind       2     out  0 pool entry, 1 block end, 2 frame end
out_entry      36    out  code, length and pass count of an entry (6.6)
out_block      11    out  block index of a block end
out_count      6     out  entries output for the block, at its block end
out_floor      8     out  F + 1 after the entry, final F + 1 at the frame end, 0 when there is no floor
=============  ====  ===  =============================================================================

Blocks come in canonical order, each as a block start followed by exactly n
passes, and a frame end follows the last block. A block with n = 0 gives a block
end with out_count = 0. The next frame may start once the frame end has left.

6.14.3 Pool and search structure
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pool has N = 8 lanes of 2,048 entries, each lane four 2048 x 9 EBR used as a
dual-port RAM. Port B only reads. Port A writes, and reads during scans, sizing,
commit and stream walks, in which the pool is never written. Entry e sits in lane e
mod N at address e div N (section 6.6), and a count table (one EBR) keeps the
stored entry count of every block. The write port is registered, so an entry
reaches its lane one clock after the pool accepts it. The pool takes a token at
most every other clock, so that the full flag and the floor maximum that a token
is tested against are registers. The hull builder sends at most one entry every
four clocks (section 6.14.1).

Every read of the pool is a walk, which reads a window of consecutive entries a
clock. Lane j holds the window places (j - o) mod N and N + (j - o) mod N, o being
the offset of the window's first entry in its row. In a sizing, commit or stream
walk port A of every lane reads the row after the base row. Port B of a lane at or
above the offset reads the base row, and port B of a lane below it the row after
port A's, so port A needs one address for all lanes and only port B an address a
lane. A scan starts at entry 0 and reads N entries a clock, so its offset is always
0 and port A reads the base row as port B. A walk starts one clock after it is
requested. The three kinds of walk are given in the table below, n(b) being the
stored entries of block b.

==========================  ======================================  ======  ===========================
Walk                        Entries                                 Window  Clocks
==========================  ======================================  ======  ===========================
Scan                        all E stored entries as one run         N       ceil(E / N)
Sizing, commit or stream    blocks in canonical order, counts read  2N      max(1, ceil(n(b) / 2N)) a
                            ahead into a four-entry queue                   block
Compaction                  every block seen and the open block     1       max(1, n(b)) a block
==========================  ======================================  ======  ===========================

Both ports of every lane read through the output registers of its EBR, two clocks
from address to word, because a DP16KD output without that register arrives
5.1 ns after the clock on grade 7. Yosys does not infer the output register, so
``pool_lane`` instantiates the four DP16KD of a lane under ``SYNTHESIS`` and
models them in simulation. Port A carries the registered write address whenever
no walk reads through it. Each lane compares the code of its port B word with
c(1) and c(3), or t and t(l-1), and the code of its port A word with c(3) and
c(2), or t(l-1) and t, as the words leave the EBR. Each of three adder trees
takes one 16-bit leaf a lane a clock later, and tree 2 takes it in two halves of
8 bits. The mask of every leaf is formed from the compares and the valid flag of
its port and registered with the words, so a leaf whose mask is false is cleared
through the reset of its flip-flops straight from a register. In a walk the mask
is the range test t < code <= t(l-1) of its word. The trees are registered at
every level, since Yosys merges chained adders into a compressor tree of LUTs,
which costs more than the registers. The thresholds are held inverted, so that
code > threshold is the carry out of the code plus the inverted threshold, which
maps to the carry chain alone, and with the carry input set the same chain tests
code >= threshold. A count scan loads every word as 1 through the set and reset
of the word registers. The uses of the trees are given in the table below.

==============  ===============  ===================  ===================  ==========================
Walk            Thresholds       Tree 0 (port B)      Tree 1 (port A)      Tree 2
==============  ===============  ===================  ===================  ==========================
Scan            c(1), c(3),      lengths above c(1)   lengths above c(2)   lengths above c(3)
                c(2)
Raise scan      64 b(j), code    1 an entry above     as tree 0            as tree 0
                at or above      the first bin
Sizing, commit  t, t(l-1), t     lengths in range     lengths in range     passes in range, port B
or stream                                                                  (bits 5:0) and port A
                                                                           (bits 13:8)
Compaction      0, code at or    length               code bits 13:10      code bits 9:0 (bits 15:6)
                above                                 (bits 3:0)           and pass count (bits 5:0)
==============  ===============  ===================  ===================  ==========================

A raise candidate of bin 0 counts the codes above 0, as the threshold 0 without
the carry input. Every entry passes the compares of a compaction, so its port A
valid flags follow port B's and its entry reaches all three trees.

A scan therefore sums every stored entry above its candidate. The bytes above
t(l-1), which are the body bytes of the committed layers, are added to the target
when a search starts, so no lane compares with t(l-1) during a scan. The three
27-bit accumulators are ready 9 clocks after the last row. In the next clock each
adds the inverted target instead of a tree output, so that its bit 27 is set
exactly when its candidate's bytes exceed the target, and the next bounds are
chosen in one more clock. The targets are therefore held inverted. The width of
the next interval takes one registered clock and c(1) and c(2) one more, in which
the walk is requested. The middle c(2) is (low + high) / 2 and c(3) is (c(2) +
high) / 2, both rounded down, and c(3) equals low + 3 width / 4 rounded down
whenever the width is 2 or more. It is formed a clock after c(2), and its
threshold is set before the first row reaches the compares. The inverted
threshold registers are the only copy of the candidates. The next bounds, the
bisection and c(3) read them back, and a sizing walk reloads them with t and
t(l-1), which leaves c(2) in place for a bisection trial.
A scan takes ceil(E / N) + 13 clocks for E stored entries, from one interval to
the next.

The count scans of a raise hold a bin b as the code 64 b, so their bounds,
candidates and thresholds are codes like those of a body search. The raise
interval starts at (64 F, 16,384], F + 1 being the floor of the entry that met the
full pool, its step for c(1) is 64 max(1, width / 256), and it ends below a width
of 128. The low six bits of a raise candidate are set to 0 through the reset of
their flip-flops, and the carry input of a raise threshold, set for every
candidate above 0, follows the threshold a clock later, four clocks before the
first row reaches the compares.

Several sums of the unit have a choice of operand. Yosys 0.69 places such a
multiplexer in a LUT a bit in front of the carry chain, while the LUT of an ECP5
carry cell has inputs to spare, so the unit builds these chains from CCU2C under
``SYNTHESIS``. ``select_adder`` forms a + (s ? b : c) + carry with the choice in the
carry cells, ``add_subtract`` forms a + b or a - b on one chain, and
``limit_accumulator`` is a select_adder that adds its addend and, in one compare
step, an inverted limit. With a = 0 a select_adder is a multiplexer with an
increment behind it. Simulation uses the behavioural form of each, and
tests/test_search_carry.py checks the carry cells against it. The chains are given
in the table below.

=======================  ==============  =============================================
Chain                    Form            Use
=======================  ==============  =============================================
Three candidate sums     accumulator     tree outputs, then the inverted scan target
Walk byte sum S(l, t)    accumulator     row bytes, then the inverted trial target
Row word                 select_adder    tree 0 plus tree 1, or tree 0 alone in a
                                         compaction, and the same for the passes
Window start             select_adder    first entry plus the window size or the
                                         entries left
Walk rows                select_adder    row + 1 + wide for port B, row + wide or the
                                         write address for port A
Walk blocks              select_adder    first block or block + 1, for the count fetch,
                                         the window and the block index
Walk end, count address  select_adder    last block, open block or range end, and the
                                         open block or a block end for the count table
Block counts             select_adder    kept count of a compaction or open count + 1
Interval                 add_subtract    high - low for the width, low + high for c(2)
=======================  ==============  =============================================

A walk window holds entries of one block, and a block has at most 46 passes and
65,535 bytes. The window's bytes and passes of t < code <= t(l-1) are therefore
the sums of the two byte trees and of the two 6-bit pass fields of tree 2, and
those fields never carry into each other. The block's pass and byte sums go to the sizer through a
16-entry FIFO, and the sum of all the bytes is S(l, t).

When a kept entry meets a full pool, the pool makes room. Count scans (section
6.8 on bins, every entry counting 1) find the lowest bin at or above the entry's
F + 1 that leaves at least C / 4 entries free, and the lossy-raise counter rises
when that bin is above F + 1. One compaction walk then takes every entry from port
B through the trees, writes those at or above that bin back in order from entry 0
on port A, and rewrites the count of every block. The open block's count is
written into the table before the walk and taken back from the walk's last block.
The entry that met the full pool stays in the token register and is tested
against the new floor. This is the single compaction of section 6.7, and the
``compactions`` output counts one for every room made. CAPACITY must be a multiple
of 4N.

The layer control follows section 6.10. The body search runs the K-ary scans,
every trial is sized, and the sum S + H is compared with the budget. After a
failing trial the target becomes budget(l) - H and the failing bound becomes the
failing threshold. A layer takes at most three searches, a bisection when a
repeat fits or the third search fails, and one commit pass. The bisection keeps
its bounds in the registers of the search interval and takes its middle from the
chain of c(2). The failing bound holds the lowest bound of the layer until a
trial fails, and a third failing search enters the bisection through the search
start, which loads both bounds. The inverted target budget(l) - H - 1 is bits 32:1
of 2 H - (2 budget(l) + 1), whose sign is clear exactly when H exceeds the budget,
so no LUT inverts the budget. The walk's byte sum takes the inverted target of a
trial in the clock after the target, except in a commit pass, which adds the sum
to the committed bytes.

6.14.4 Sizer interface
~~~~~~~~~~~~~~~~~~~~~~

The search unit gives the Tier-2 builder, for every trial and every commit, the
new passes and new bytes of every block, so the sizer never reads the pool and
knows nothing of lanes, floors or compaction. One exchange has three parts:

1. A request (layer, threshold t, commit flag) is accepted.
2. The blocks follow in canonical order, one word for each of the frame's blocks,
   with the new pass count (sum of the pass counts of the entries with
   t < code <= t(l-1)) and the new bytes (sum of their lengths). The word of the
   last block has block_last set.
3. After the last block the sizer returns the header bytes H(l, t) of the layer's
   18 packets against the state committed by the layers before l. A trial writes
   no state. A commit writes the layer into the state, and its header value is
   not used.

The search unit makes no new request before the response. Because every
precinct's blocks are contiguous in canonical order, the sizer can code packet by
packet as the words arrive.

After the last layer the pool keeps its entries for the stream pass of section
7.4. The Tier-2 builder then asks for stream walks, each with a layer and a range
of blocks. A walk sends the words of that layer (entries with t(l) < code <=
t(l-1)) for the blocks of the range on the same block port, and the word of the
range's last block has block_last set. A walk starts from the first block and
entry of the previous walk's range when the new range does not begin before it,
and from block 0 otherwise. When the builder asserts stream_done the pool is
emptied and takes the next frame. The ports of ``slope_search`` are given in the
table below.

======================  =====  ====  ===============================================
Port                    Bits   Dir   Content
======================  =====  ====  ===============================================
entry_valid,            1, 1   in,   entries from the hull builder
entry_ready                    out
entry_kind              2      in    0 entry, 1 block end, 2 frame end
entry_data              36     in    pool entry
entry_block             11     in    block index of a block end
entry_floor             8      in    out_floor of the hull builder
layers                  5      in    layer count, 1 to 16
budget_layer            4      out   layer whose budget is read
budget                  32     in    budget of budget_layer, valid two clocks after
                                     budget_layer changes and held until it changes
                                     again, since every trial of the layer reads it
size_request_valid,     1, 1   out,  request handshake
size_request_ready             in
size_request_layer      4      out   layer l
size_request_threshold  14     out   threshold t
size_request_commit     1      out   1 for the commit pass of the accepted t
size_block_valid,       1, 1   out,  block handshake
size_block_ready               in
size_block_index        11     out   block index
size_block_passes       6      out   new passes of the block
size_block_bytes        16     out   new bytes of the block
size_block_last         1      out   last block of the frame
size_response_valid,    1, 1   in,   response handshake
size_response_ready            out
size_response_header    32     in    H(l, t) in bytes
walk_valid, walk_ready  1, 1   in,   stream walk handshake
                               out
walk_layer              4      in    layer of the walk
walk_first              11     in    first block of the walk
walk_last               11     in    last block of the walk
stream_done             1      in    end of the stream pass, empties the pool
layer_valid             1      out   one-clock pulse when a layer is committed
layer_index             4      out   layer l
layer_threshold         14     out   t(l)
layer_scans             8      out   scans of the layer
layer_sizings           5      out   sizing and commit passes of the layer
frame_done              1      out   one-clock pulse after the last layer, stream
                                     walks may follow
frame_floor             9      out   final floor F + 1, 256 when a raise dropped all
frame_entries           15     out   entries stored at the end of the frame
lossy_raises            16     out   lossy raises since reset (LOSSY_RAISES)
compactions             8      out   compactions since reset
======================  =====  ====  ===============================================

6.14.5 Cycle counts
~~~~~~~~~~~~~~~~~~~

The cycle counts of every stage are given in the table below, for a sizer that
takes one block word a clock. E is the number of stored entries, B the number of
blocks seen, n(b) the stored entries of block b. The pool and search figures are
counted from the state sequence of the RTL.

=========================  ==================================================
Stage                      Alloc clocks
=========================  ==================================================
Hull input                 one record a clock while a slot is free, 5 from a
                           pass to the point buffer
Stack stage                one turn of a block every 10 clocks, 8 blocks in
                           flight, one turn a pass with up to three pops
Drain                      one stacked point a clock, 5 from request to point
Merge                      2 a stacked point, about 16 for each merge step
Segment output             one a clock, one more a block
Histogram and floor        4 a segment, 4 a floor step, 256 to clear
Entry load                 one token every 2 clocks
Making room                at most 5 count scans, then the sum of max(1,
                           n(b)) over the blocks seen and the open block,
                           and 24 to start and drain
Scan                       ceil(E / 8) + 13
Sizing or commit pass      6 to start, sum of max(1, ceil(n(b) / 16)), 10 to
                           the block port, the sizer's own clocks, 3 to
                           decide
Bisection step             2 before its sizing pass, 3 for the first after a
                           third failing search
Layer start                4
=========================  ==================================================

Four figures exceed the cost model of section 6.11. A scan takes one clock more
than ceil(E / N) + 12, for the registered compare results. Making room moves one
entry a clock, so a compaction takes about E + B clocks instead of ceil(E / N) +
B, and the count scans come on top. A sizing pass reads all n(b) entries of a
block, 2N = 16 a clock, while the model counts 16 a clock from the first
uncommitted entry, so a block of 33 or more stored entries takes more than the
sizer's 2 clocks even when few of them are in the trial range. Section 6.12
counts the worst case with these costs. The
stack stage serves the slots in a fixed turn, so a long block holds its slot while
the input needs that slot again after seven shorter blocks, and frames with mixed
block lengths take more than the model's count of one clock an iteration. Hull
building still waits for its input, because a record arrives no more often than
every 4.8 clocks (section 6.12).
