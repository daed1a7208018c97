# Host unit out of context, and the I/O ring check

Both runs come from `sh flow/ooc/host.sh` (Yosys 0.69 with `read_slang`, nextpnr-ecp5
0.11.1). The runs below up to the section on area used seed 1 and the default
placer. The script now places the host unit with `--placer static` on seeds 1 and
2 side by side, writes into `$OOC_BUILD` (default `build/ooc-host`), and skips the
ring check when `SKIP_RING=1`. The host unit (`host_top`) is placed and routed out of context at a
33 MHz target on grades 8 and 7. The I/O ring check wrapper `pcrd_top_io_check` holds
`pcrd_clocks`, `pcrd_io`, `host_top` and small stand-ins in the other domains, and is
packed and then placed and routed with `constraints/pins.lpf` on both grades.

## Host unit at 33 MHz

The host clock closes with a wide margin on both grades.

| Grade | Host clock achieved | Target | TRELLIS_COMB | TRELLIS_FF | DP16KD |
| --- | --- | --- | --- | --- | --- |
| 8 | 104.38 MHz | 33 MHz | 3,611 | 2,574 | 2 |
| 7 | 90.83 MHz | 33 MHz | 3,611 | 2,574 | 2 |

The worst path runs through the 32-bit saturating adder of the counter sweep into
the staging memory write data.

## Resources against the plan

The plan gives the host registers, frame sync and monitors 1,500 LUTs and 2 EBR. The
EBR count is met. The LUT count is not: Yosys maps the unit to 2,761 LUT4 and 306
CCU2C, and nextpnr packs 3,611 TRELLIS_COMB, about 2.4 times the plan. Removing one
part at a time from a flattened synthesis gives the shares below (LUT4 + CCU2C).

| Part removed | LUT4 | CCU2C |
| --- | --- | --- |
| none (before the last reset controller change) | 2,769 | 306 |
| read path of the direct registers, with the high-water, occupancy and rate logic that only it reads | 1,936 | 168 |
| counter sweep input multiplexer | 2,492 | 306 |
| snapshot streams | 2,506 | 273 |
| clock presence detectors | 2,594 | 294 |

Standalone syntheses give 268 LUT4 for the reset controller, 114 LUT4 and 11 CCU2C for
the SPI slave and 91 LUT4 and 5 CCU2C for the MDIO master. This is listed as a known
miss. Narrower counter inputs, rate and high-water values written into the staging
memory instead of read from registers, and a shared presence timer are the next
candidates.

## Host unit area

The host unit was reduced without a change at the ports of `host_top`. The table
gives the nextpnr figures of grade 8 seed 1 and the host clock Fmax of each run,
with the static placer, before and after the change. LUT equivalent is LUT4 + 2
CCU2C from a synthesis of `host_top` with `read_slang --keep-hierarchy`, as in the
whole-design flow, which keeps every module apart.

| Figure | Before | After |
| --- | --- | --- |
| TRELLIS_COMB | 3,611 | 3,547 |
| TRELLIS_FF | 2,574 | 2,568 |
| DP16KD | 2 | 2 |
| MULT18X18D | 0 | 0 |
| LUT equivalent, kept hierarchy | 3,666 | 3,421 |
| LUT equivalent of host_registers | 2,314 | 2,191 |
| LUT equivalent of host_clock_monitor | 313 | 251 |
| Flip-flops, kept hierarchy | 2,731 | 2,673 |
| Grade 8, seed 1 | 107.42 MHz | 105.09 MHz |
| Grade 8, seed 2 | 106.92 MHz | 105.41 MHz |
| Grade 7, seed 1 | 93.18 MHz | 90.01 MHz |
| Grade 7, seed 2 | 92.55 MHz | 85.11 MHz |

Commands, from the repository root:

    SKIP_RING=1 sh flow/ooc/host.sh
    python3 -m pytest -q tests/test_rtl_host.py tests/test_interface_registers.py

Cause. With the hierarchy kept, `host_registers` cannot see that `host_top` feeds
zeros into the upper eight bits of the 20 event slots of the counter sweep, so
the 32-way slot multiplexer was built 12 bits wide for every slot. The two PHY
receive clock probes counted 18 bits, although only presence is taken from them.
The clock monitor subtracted the window start of each of the four link probes in
its own 18-bit subtractor.

Fix. The sweep drops the upper bits of every slot that EVENT_SLOTS marks, whose
difference is taken at 4 bits anyway, before the multiplexer, so those bits now
choose among the 12 link error slots only. The PHY probes count 4 bits. The
flattened out-of-context netlist was already free of both. The monitor takes the
link probes in a fixed order after each window, so their start counts now rotate
through a queue of four whose head always belongs to the probe being taken, and
one subtractor serves all four. Only this last change shows in the flattened
netlist (64 cells fewer).

The goal of 2,500 LUT equivalents is not met. Two further changes were tried and
undone because they gave no gain: a one-hot read multiplexer registered with the
request (8 LUT equivalents less, 7 flip-flops more), and a high-water update that
compares with the stored value instead of the cleared one (15 more). Removing one
part at a time from `host_registers` alone gives these shares: high-water logic
of the four links about 270, bus occupancy peak logic about 200, snapshot streams
about 130, sweep adder and saturation about 85, link clock rate read about 85,
allocation cycle read about 65 and write forwarding about 90. The rest of the unit
is the reset controller (307), the clock monitor (251), the SPI slave (137), the
six probes (156), the sample sinks (about 150) and the MDIO master (101). Each
needs its own structure change, such as one shared maximum unit for the five
sampled values with its state in distributed RAM, to come near the goal.

## Host unit area, second change

The host unit was reduced again, with the register map and the ports of
`host_top` unchanged. The one change seen at the ports is the timing of the
sample requests, which now start on a common tick (specification, section 10.5).
The whole-design synthesis (`python3 tools/flow.py synth`
and `tools/unit_resources.py`) gives the unit figures below, and the
out-of-context runs of `SKIP_RING=1 sh flow/ooc/host.sh` give the nextpnr figures
of grade 8 seed 1 and the host clock Fmax of each run.

| Figure | Before | After |
| --- | --- | --- |
| LUT4 | 2,891 | 2,584 |
| CCU2C | 246 | 210 |
| TRELLIS_DPR16X4 | 0 | 0 |
| LUT equivalent | 3,383 | 3,004 |
| Flip-flops | 2,663 | 2,408 |
| EBR | 2 | 2 |
| MULT18X18D | 0 | 0 |
| TRELLIS_COMB, out of context | 3,547 | 3,097 |
| TRELLIS_FF, out of context | 2,568 | 2,369 |
| Grade 8, seed 1 | 105.09 MHz | 103.58 MHz |
| Grade 8, seed 2 | 105.41 MHz | 104.72 MHz |
| Grade 7, seed 1 | 90.01 MHz | 86.21 MHz |
| Grade 7, seed 2 | 85.11 MHz | 91.79 MHz |

Cause. Several parts were built once for each user where one copy serves all of
them, and some state was kept twice. Each sample sink had its own 7-bit period
counter, each of the 16 event inputs its own Gray-to-binary converter, each
snapshot stream its own word counter and incrementer, and the MDIO master a 64-bit
frame register that copied MDIO_COMMAND and 32 constant preamble bits. The copy
kept the low half of each halfword pair in a register before writing the
committed word, the forward path kept a 32-bit copy of the queue entry, and the
SPI slave a 32-bit copy of read_data, which the register file already holds
until the next fetch. In the counter sweep the cleared and invalid cases each
had a path of their own around the saturating adder, and the count register was
loaded again with the result it had just written. The high-water and peak
compares were written `sample > stored`, which Yosys builds as a subtraction and
a zero test.

Fix. The six sinks request on one tick every 64 host cycles from `host_top`. The
event counts stay in Gray code up to the sweep, which converts the selected slot
after its multiplexer. A stream fetches the word after the index on its held
bus, through one incrementer after the pick. The MDIO master takes each frame
bit from the command by the bit count. Halfword pairs are written with halfword
enables, the forward path keeps the entry number, and the SPI slave loads its
shifter from read_data. A slot that is invalid or taken again adds a zero
difference to the same adder, and the compares are written `stored < sample`
against the stored values. The presence probes are synchronized on their four
used bits, which changes flip-flops only. Per module, in a synthesis of
`host_top` with the same script, `host_registers` went from 2,176 to 1,962 LUT
equivalents, the MDIO master from 97 to 57, the six sinks from 144 to 36, and
the Gray converters (48) are gone.

The worst path of grade 8 seed 1 now runs from the stream pick through the word
incrementer into the committed memory read address:

    Info:      setup  0.17  9.65 Source registers.committed_memory.0.0.ADB9
    Info: Max frequency for clock           'clock': 103.58 MHz (PASS at 33.00 MHz)

The goal of 2,200 LUT equivalents is not met. A one-probe-a-cycle presence
timer in the monitor (22 more), a direct read taken in the fetch cycle (19
more), one address register for reads and writes in the SPI slave (32 more), the
SPI write word shifted in place (13 more, 47 flip-flops fewer) and a clear that
restarts the sweep visit (5 fewer, 2 more flip-flops) were tried and undone. In the same synthesis the rest of `host_registers` divides into the
direct read path with the high-water and peak logic (722, of which 355 are the
high-water and peak logic), the counter sweep (579, of which 167 are the slot
multiplexer and 123 the resync flags), the snapshot streams with the committed
writes (218) and the write queue (111). These are multiplexers and compares
whose width the register map sets, so a further cut needs a change of structure
such as rate and sample values written into the staging memory.

## Host unit area, third change

The host unit was reduced a third time, with the register map and the ports of
`host_top` unchanged. Two timings change inside the ports. The crossing
requests now leave from the state registers, one host cycle earlier than
before, and a crossing takes a step at most every 8 host cycles (specification,
section 10.7). The table gives the out-of-context figures of
`sh flow/ooc/host.sh` (grade 8 seed 1, and the host clock Fmax of every run),
the figures of `synth_ecp5 -nowidelut` alone in that script (`host_stat.txt`),
the unit in the whole-design synthesis (`python3 tools/flow.py synth` and
`python3 tools/unit_resources.py`), and the whole device after the pack step of
`tools/flow.py` (`nextpnr-ecp5 --pack-only`). Before is commit 0f37120, after
is commit c2cf7d5.

| Figure | Before | After |
| --- | --- | --- |
| TRELLIS_COMB, out of context | 3,097 | 2,588 |
| TRELLIS_FF, out of context | 2,369 | 2,154 |
| TRELLIS_RAMW, out of context | 0 | 19 |
| DP16KD | 2 | 2 |
| LUT4, out of context | 2,447 | 2,106 |
| CCU2C, out of context | 236 | 139 |
| TRELLIS_DPR16X4, out of context | 0 | 19 |
| LUT4, whole design | 2,578 | 2,224 |
| CCU2C, whole design | 210 | 151 |
| TRELLIS_DPR16X4, whole design | 0 | 19 |
| LUT equivalent, whole design | 2,998 | 2,564 |
| Flip-flops, whole design | 2,408 | 2,197 |
| TRELLIS_COMB, whole device packed | 72,607 | 72,274 |
| TRELLIS_RAMW, whole device packed | 917 | 936 |
| Grade 8, seed 1 | 103.58 MHz | 104.01 MHz |
| Grade 8, seed 2 | 104.72 MHz | 105.37 MHz |
| Grade 7, seed 1 | 86.21 MHz | 90.52 MHz |
| Grade 7, seed 2 | 91.79 MHz | 88.99 MHz |

The goal was 1,000 TRELLIS_COMB fewer, and 509 were reached out of context.
The whole device packs 333 TRELLIS_COMB fewer, because part of the
out-of-context gain is carry chains of constant compares and their feed cells,
which the whole-design flow never builds. Every run meets 33 MHz with the third
of margin (44 MHz) on both grades. The worst path of
grade 8 seed 1 still runs from the stream pick into the committed memory read
address:

    Info:      setup  0.17  9.61 Source registers.committed_memory.0.0.ADB9
    Info: Max frequency for clock           'clock': 104.01 MHz (PASS at 33.00 MHz)

Cause. Much of the unit was logic repeated for each of several users that are
served far more slowly than the host clock allows. The four FIFO high waters and
the bus occupancy peak each had two compares and their own update logic. The
six presence detectors each had two timers. The eight crossings of the reset
controller each had their own transition function. The four link rates sat in
flip-flops behind a 4-to-1 multiplexer although the monitor writes them one a
cycle. The counter sweep picked its slot through 32-way binary multiplexers,
the commit copy computed its staging offset and committed word from the step
number, and the read and write paths decoded two copies of one SPI address.

Fix. The high waters and the peak keep their since and register values in two
distributed memories and are served one a cycle in turn, so one pair of
compares serves all five, and a fetched value is read from the memory at the
next turn of its source. The presence probes take their ticks in successive
cycles and keep their timers in distributed memory. The rates are written into
a distributed memory that the read path addresses by channel. The crossings
step in turn through one transition function fed by AND-OR trees, and their
state encoding carries the request, so the 16 request flip-flops went. The
sweep keeps its slot one-hot beside the binary number and selects the count,
its valid bit and its resync flag through AND-OR trees. The copy walks the
staging offset and the committed word in two counters. The SPI slave moves
its address on at the first bit of the next word, so one address names both
the written and the fetched word and the registers decode it once. The
register decode and the budget refusal compare bit fields instead of ranges,
which matters out of context only, where constant compares become carry chains.

In a synthesis of `host_top` with `read_slang --keep-hierarchy` and the steps
of `flow/synth.ys`, the modules changed as below (LUT equivalent is LUT4 + 2
CCU2C + 2 TRELLIS_DPR16X4, as in `tools/unit_resources.py`).

| Module | Before | After |
| --- | --- | --- |
| host_registers | 1,962 | 1,603 |
| host_reset_control | 312 | 240 |
| host_clock_monitor | 254 | 211 |
| host_spi_slave | 140 | 126 |
| host_top with all its modules | 3,015 | 2,527 |

Note that nextpnr places a TRELLIS_DPR16X4 in four TRELLIS_COMB and two RAMW
LUTs, so the 19 distributed memories take 114 LUT sites against the 38 LUT
equivalents counted above. Each memory still replaced wider logic. Out of
context, 68 more TRELLIS_COMB are carry feed cells of the 22 remaining chains,
which the whole-design flow avoids with `flow/carry_map.v`.

The ring check of `sh flow/ooc/host.sh` was run once on commit c2cf7d5. The
pin check reported 105 pins and 0 errors, and the pack gave 3,397 TRELLIS_COMB,
2,960 TRELLIS_FF and 19 TRELLIS_RAMW. Grade 8 met every clock (clk_25m
95.86 MHz, clk_mem 135.39 MHz, clk_eth_tx 168.89 MHz). Grade 7 on seed 1
failed on the mem stand-in of the wrapper, not on the host clock:

    ERROR: Max frequency for clock                   '$glbnet$clk_mem': 117.70 MHz (FAIL at 125.00 MHz)

Its worst path runs from the DQ output logic of `pcrd_io` across the top edge of
the device, (78,2) to (32,2) to (10,6), with two routing hops of 2.62 ns and
2.17 ns. The same wrapper
built from commit 0f37120 meets 141.90 MHz on that seed, and the wrapper of
c2cf7d5 placed with seeds 2 and 3 meets 145.01 MHz and 138.43 MHz with every
clock met, so the failure follows the placement that the smaller host unit
leaves, not a host path. The host clock reached 82.40 MHz there.

Tried and undone: the high-water turn kept one-hot as well as binary (18 LUT
equivalents more). The remaining logic is mostly multiplexers whose inputs the
ports fix: ALLOC_CYCLES alone is a 4-to-1 choice of 32 bits (124), the counter
sweep selects 224 input bits, and the four 18-bit probes with their Gray
coding take 148. A further cut of the size asked for needs the far ends to
send their values one at a time, which changes the ports of `host_top`.

## Host unit area, fourth change

The host unit was reduced a fourth time, with the register map and the ports of
`host_top` unchanged. The table gives the out-of-context figures of
`SKIP_RING=1 sh flow/ooc/host.sh` (grade 8 seed 1, and the host clock Fmax of
every run), the figures of `synth_ecp5 -nowidelut` alone in that script
(`host_stat.txt`) and the unit in the whole-design synthesis
(`python3 tools/flow.py synth` and `python3 tools/unit_resources.py`). Before is
commit 230af88, whose host sources are those of c2cf7d5, and after is commit
88b7916.

| Figure | Before | After |
| --- | --- | --- |
| TRELLIS_COMB, out of context | 2,588 | 2,459 |
| TRELLIS_FF, out of context | 2,154 | 1,956 |
| TRELLIS_RAMW, out of context | 19 | 19 |
| DP16KD | 2 | 2 |
| LUT4, out of context | 2,106 | 2,015 |
| CCU2C, out of context | 139 | 118 |
| LUT4, whole design | 2,224 | 2,070 |
| CCU2C, whole design | 151 | 126 |
| TRELLIS_DPR16X4, whole design | 19 | 19 |
| LUT equivalent, whole design | 2,564 | 2,360 |
| Flip-flops, whole design | 2,197 | 1,999 |
| Grade 8, seed 1 | 104.01 MHz | 102.31 MHz |
| Grade 8, seed 2 | 105.37 MHz | 105.75 MHz |
| Grade 7, seed 1 | 90.52 MHz | 89.81 MHz |
| Grade 7, seed 2 | 88.99 MHz | 93.82 MHz |

With this change and the link receiver change of the same branch
(runs/ooc-link.md), the pack step of `tools/flow.py` (`nextpnr-ecp5 --pack-only`)
gives 68,916 TRELLIS_COMB and 60,693 TRELLIS_FF for the whole device, against
69,167 and 60,727 at commit 230af88.

Every run meets 33 MHz with the third of margin (44 MHz) on both grades. The worst
path of grade 8 seed 1 runs from the stream pick into the committed memory read
address, as before:

    Info:      setup  0.17  9.77 Source registers.committed_memory.0.0.ADB10
    Info: Max frequency for clock           'clock': 102.31 MHz (PASS at 33.00 MHz)

Cause. Each of the four link clock probes counted 18 bits in its own clock and
sent an 18-bit Gray value across, and the monitor took the four counts through an
18-bit multiplexer, Gray converter and subtractor at each window end, although
the count moves by at most 16 between two host cycles four apart. The SPI slave
also kept a copy of the address of every word clocked out, only so that the
register file could compare it with the addresses of the five peak registers.

Fix. A link probe now counts modulo 32. The monitor visits the four probes in
turn, one a host cycle, and adds the 5-bit step since each probe's last visit to
the probe's window sum. The last counts and the sums rotate through queues of
four, whose head always belongs to the probe visited, so one 5-bit subtractor and
one 18-bit adder serve all four without a multiplexer on the stored values.
Because the window of 25,000 host cycles is a multiple of four, the visit that
closes a window falls the same number of cycles after each window end, and the
rate is still the exact count of a window (specification, section 10.6). The
register file keeps which of the five peak registers the last fetch named, since
the word clocked out is always the one fetched last, and the slave's address copy
went (section 10.5).

In the whole-design synthesis the modules changed as below (LUT equivalents).

| Module | Before | After |
| --- | --- | --- |
| host_clock_probe, six | 160 | 52 |
| host_clock_monitor | 211 | 173 |
| host_registers | 1,641 | 1,585 |
| host_spi_slave | 126 | 124 |

The peak source kept from the fetch accounts for 8 of the change in
`host_registers` in a synthesis of `host_top` alone, so most of the rest there is
the spread of the mapping between two runs of the whole design.

The goal of 800 LUT equivalents fewer is not met (204). Removing one part at a
time from `host_registers` in a synthesis of `host_top` with the steps of
`flow/synth.ys` gives these shares: the read multiplexer of the direct registers
281 (of which ALLOC_CYCLES, a 4-to-1 choice of 32 bits, is 139), the high-water
and peak logic 260, the counter sweep's slot selection 140 and its arithmetic 132,
the forward path from the write queue 73 and the snapshot streams 99. Each of
these selects values that arrive side by side at the ports of `host_top` or that
the register map sets at their width, and the distributed memories that would
take them cost six LUT sites each in the device. Three further changes were
measured and not made: the five peak registers served every turn from the held
samples instead of on their strobes (1 fewer), the read-back of DOMAIN_RESET,
IRQ_ENABLE and MDIO_COMMAND from a copy in the staging memory (at most 29 fewer
before the copy's own logic and its reset after a host power-on), and a queue of
one entry, which section 10.2 rules out because a held write can wait 182 host
cycles while the next one arrives after 128.

## I/O ring check

The first pack failed:

    ERROR: IOLOGIC 'ring.dq[9].pad$IOL' has conflicting clocks 'clk_mem' and 'clk_mem_capture'

An ECP5 I/O cell has one clock for its input and output registers, so DQ cannot hold
both the mem output registers and the mem_capture input register. The input register
stays in the I/O cell on mem_capture, because the capture window is the tight side of
the SDRAM budget, and the DQ output and enable registers moved into the fabric on mem.
The pack then gave 105 of 105 pins, 12 IOLOGIC and 78 SIOLOGIC (22 IDDRX1F, 13 ODDRX1F,
32 IFS1P3BX, 23 OFS1P3BX), 11 DCCA and one EHXPLLL. `tools/check_pins.py` reported
105 pins, 0 errors.

Every clock meets its constraint after routing on both grades.

| Clock | Constraint | Grade 8 | Grade 7 |
| --- | --- | --- | --- |
| clk_25m | 25 MHz | 95.34 MHz | 86.75 MHz |
| clk_mem | 125 MHz | 152.79 MHz | 134.34 MHz |
| clk_eth_tx | 125 MHz | 189.29 MHz | 155.84 MHz |
| clk_alloc | 100 MHz | 341.18 MHz | 269.98 MHz |
| link0 to link3 | 100 MHz | 253.36 MHz worst | 215.10 MHz worst |
| rgmii0_rxc, rgmii1_rxc | 125 MHz | 354.23 MHz worst | 357.78 MHz worst |

The wrapper uses 4,417 TRELLIS_COMB and 3,374 TRELLIS_FF. The worst cross-domain
delays nextpnr lists are 1.58 ns (grade 8) and 1.74 ns (grade 7) from mem_capture to
mem, against the 6.0 ns the memory budget allows, and 3.59 ns and 4.13 ns from the host
held buses into the link domains, which are read two link cycles (20 ns) after their
toggle.

## Not checked

Only seed 1 was run. nextpnr 0.11.1 printed no hold analysis for these runs, so hold is
unchecked here. Cross-domain paths are not timed by nextpnr; the figures above are the
worst path it listed for each pair of clocks, not a full list of crossings. The
stand-ins of the wrapper are not the units, so the figures say nothing about their
paths.

After the area change only the host unit was placed again. The ring check was
not run, and the host testbench (Icarus and Verilator) and the register map test
passed.

After the second area change the ring check and the crossing check were not run
again. The change keeps every synchronizer and held bus of the host, but the
event synchronizers now sit in one `host_synchronizer` in `host_top`. No hold
analysis was printed for these runs either.

After the third area change the whole test suite (`python3 -m pytest tests -m
"not full" -q -p no:cacheprovider -n 4 --dist loadfile`) passed on commit
c2cf7d5 with 562 tests, among them the host testbench, the top-level cases in
Verilator and Icarus with the `registers` case, the reset cases and the
crossing check. The ring check failed on grade 7 seed 1 as described above. No
hold analysis was printed, and the full-length runs were not made.

After the fourth area change the whole test suite (`python3 -m pytest tests -m
"not full" -q -p no:cacheprovider -n 4 --dist loadfile`) passed on the sources of
commit 88b7916 with 572 tests, among them the host testbench with its link rate
checks (link clocks of 10 ns and 10.006 ns), the top-level short cases in
Verilator and Icarus and the crossing check. A link clock above 190 MHz, which the
5-bit probes cannot measure, was not simulated. The ring check of
`sh flow/ooc/host.sh` was run once on the same sources. The pin check reported 105
pins and 0 errors, the pack gave 3,277 TRELLIS_COMB, 2,762 TRELLIS_FF and 19
TRELLIS_RAMW, and every clock met its constraint on both grades with seed 1, among
them clk_25m at 95.95 MHz and 83.83 MHz and clk_mem at 139.80 MHz and 134.54 MHz
(grades 8 and 7), so the grade 7 failure of the third change did not come back on
this placement. No hold analysis was printed, and the full-length runs were not
made.
