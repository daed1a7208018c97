13.2 Clock crossings
--------------------

Every path from a register on one clock to a register on another passes through
one of the structures of table 13.2.1. nextpnr-ecp5 times no path between two
clocks and has no working false-path constraint, so the project bounds the
crossings itself. The crossing check (``tools/crossings.py``) traces the
synthesized netlist, classifies every register input whose cone holds a register
of another clock, and compares the routed delay of each crossing with the bound
of its kind. The release runs it on every place-and-route run.

13.2.1 Crossing kinds
~~~~~~~~~~~~~~~~~~~~~

The kinds, their structure and the bound on the routed delay are listed below. A
register input that takes another clock in any other way is reported as
unsynchronized, and the check fails.

=====================  ==================================================  ==========================
Kind                   Structure                                           Bound
=====================  ==================================================  ==========================
Two-stage              one bit, level or toggle, into a first stage fed    2 destination periods
synchronizer           straight from a source register, read only by a
                       second stage on the same clock
Gray pointer           each bit as above, from a Gray-coded source         shorter of the two periods
                       register
Held bus               a destination register that takes a source          destination period
                       register under an enable or multiplexer driven
                       from a synchronized request
Block RAM read         a DP16KD written on one clock and read on           no fabric path
                       another, the store of a Gray-pointer FIFO
Distributed RAM read   a TRELLIS_DPR16X4 written on one clock and read     destination period
                       into a register of another
Fixed phase            two outputs of the one PLL at one frequency         launch to next capture
                                                                           edge, less 0.5 ns
Reset synchronizer     the asynchronous reset of a release chain from      none
                       the host reset controller
Asynchronous level     PLL lock into a host synchronizer                   none
=====================  ==================================================  ==========================

A single bit is acted on only after it has passed both stages. The routed delay
into the first stage adds to that latency and nothing else. A protocol that
crosses through a synchronizer must wait for the answer rather than count
cycles, and two destination periods keep the added latency within two cycles.

A Gray count changes one bit per source cycle. If every bit arrives within one
source period, a destination sample holds at most one changing bit and reads the
old or the new count. The bound also stays within one destination period, so a
pointer is never more than one cycle late for the full and empty flags.

A held bus is stable from before its request toggles until the acknowledge comes
back. The destination takes it no earlier than two destination edges after its
first stage sampled the request, so a data delay of one destination period leaves
one period of margin.

The array of a block RAM is the crossing itself. nextpnr times the write-port
inputs on the write clock and the read port on the read clock. In a Gray-pointer
FIFO a word is read only after the write pointer that covers it has passed a
synchronizer, at least two read cycles after the write. A distributed RAM is read without a clock, so the
path from its write clock through the array to the read register is bounded like
a held bus. nextpnr times only the read address of that path, and the check adds
the write-clock-to-output delay of the RAM from the Trellis timing database (0.72
ns on grade 8, 0.82 ns on grade 7).

The fixed-phase path is the SDRAM read capture of section 5.4.1. Data launched on
mem_capture, 2.0 ns after the mem edge, must reach the mem register by the next
mem edge, 6.0 ns later. The check derives this window from the divider and phase
settings of the PLL and takes off 0.5 ns for the skew between the two global
networks. The 0.5 ns is an assumed figure, because nextpnr does not report the
skew between two PLL outputs. The bound is 5.5 ns.

A reset synchronizer is asserted asynchronously and released through two
registers on its own clock, so its routed delay needs no bound. The PLL lock has
no launching clock and only its level matters.

13.2.2 Recognition and routed delay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A first stage is recognised by its name: the register is named ``meta``, ends in
``_meta``, or ends in ``_meta_`` and one letter (``flush_meta_w``). It must also
take its source register with no logic, no enable and no reset from another
clock between them, and every reader of it must be a register on its own clock.
A Gray source has ``gray`` in its name. A held bus is recognised when the enable
or data cone of the destination register holds a register of the destination
clock that is a second synchronizer stage or is fed from one, at most two
registers deep. The check cannot see whether the source keeps the bus stable,
which is the handshake's duty, so every held bus is listed with
``tools/crossings.py --held``. Input pins are not clock crossings. Their timing
is given by the pin budgets that doc/interface.rst lists in its section 6.

The detailed timing report of nextpnr gives, for every register input, the latest
arrival (clock to output, logic and routing) from each launching clock, but it
does not name the launching clock of each arrival. The check takes the latest
arrival at the destination input, which bounds the crossing path from above. It
requires every cross-clock path that nextpnr prints to end at a listed crossing.
It fails on an unsynchronized crossing, a bound exceeded, a missing report
section, an entry it cannot parse, a crossing with no routed arrival, a clock
without a period and a cell type it does not model.

13.2.3 Results
~~~~~~~~~~~~~~

The latest routed run of the check is the I/O ring check wrapper
(``pcrd_top_io_check``: clocks, I/O ring, host unit and stand-ins in the other
domains), synthesized with flow/ooc/io_check.ys and placed and routed with
constraints/pins.lpf by nextpnr-ecp5 0.11.1, seed 1, ``--placer static``, on both
grades. The table below gives its crossings, with the four links and the two
receive clocks each in one row. Delays are in ns. The check passed on both grades.

===============  ===============  ==================  =====  =======  =======  =====
Source           Destination      Kind                Count  Grade 8  Grade 7  Bound
===============  ===============  ==================  =====  =======  =======  =====
host             alloc            two-stage           3      1.00     1.31     20.00
host             eth_tx           two-stage           7      1.00     1.30     16.00
host             eth_tx           held bus            21     3.07     3.21     8.00
host             mem              two-stage           13     1.21     1.33     16.00
host             link0 to link3   two-stage           16     1.36     1.33     20.00
host             link0 to link3   held bus            120    3.76     4.37     10.00
host             eth_rx0, 1       two-stage           4      1.38     1.34     16.00
host             all nine         reset synchronizer  32     n/a      n/a      none
alloc            host             two-stage           4      0.94     1.17     80.00
alloc            host             Gray pointer        16     1.13     1.06     10.00
alloc            host             held bus            64     1.23     1.30     40.00
eth_tx           host             two-stage           9      1.14     1.08     80.00
eth_tx           host             Gray pointer        32     1.15     1.30     8.00
mem              host             two-stage           14     0.97     1.09     80.00
mem              host             Gray pointer        16     1.12     1.11     8.00
mem              host             held bus            46     1.13     1.30     40.00
mem_capture      mem              fixed phase         32     2.86     3.32     5.50
link0 to link3   host             two-stage           28     1.14     1.34     80.00
link0 to link3   host             Gray pointer        72     1.15     1.57     10.00
link0 to link3   host             held bus            148    1.40     1.39     40.00
eth_rx0, 1       host             two-stage           8      0.95     1.09     80.00
eth_rx0, 1       host             Gray pointer        8      0.92     1.06     8.00
PLL lock         host             asynchronous level  1      n/a      n/a      none
===============  ===============  ==================  =====  =======  =======  =====

The wrapper holds stand-ins for the units, so these figures say nothing about the
crossings between units. The synthesized netlist of the whole design, checked
without routing (``--structure-only``), has 1,623 crossing endpoints at merge
253273a, none of them unsynchronized. Its kinds add the Gray-pointer FIFOs
between the links, mem, alloc and eth_tx, their block RAM reads, and the held
buses and two-stage synchronizers from eth_rx0 and eth_rx1 into eth_tx. On the
routed grade-8 run of daea75a, seed 1 (runs/pnr-grade8.md), the check passed with
1,416 endpoints, none unsynchronized and none over its bound. On grade 8 seed 3
and grade 7 seed 4 it failed with three paths that nextpnr times between alloc
and eth_tx at two multipliers sharing a DSP tile (known issue 38).
