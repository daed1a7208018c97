# ooc-mem: mem unit out of context on grades 8 and 7

The mem unit (`mem_top` with its four link FIFOs, arbiter, controller and
occupancy counter) is synthesised alone and placed and routed out of context at
a third above its running clocks: 166.7 MHz for mem and 133.3 MHz for the link
clocks. `sdram_capture` is not part of the run.

Command, from the repository root (Yosys 0.69, nextpnr-0.11.1):

    OUT=build/memclock/ooc-mem-E SEEDS="1 2" flow/ooc/mem.sh

`mem.sh` runs `yosys flow/ooc/mem.ys` (read_slang, `synth_ecp5 -nowidelut`)
once, then `nextpnr-ecp5 --85k --package CABGA554 --speed 8` and `--speed 7` with
`--out-of-context --placer static --pre-pack flow/ooc/mem_clocks.py --seed N`
for each seed, two runs side by side. The runs use `--timing-allow-fail` so that
a failing run still reports its figures, and `--detailed-timing-report` so that
every failing endpoint can be read from the JSON report. Logs are in `OUT`
(default `build/memory/ooc/`).

## Result

Both grades meet 166.7 MHz on seeds 1 and 2, and every link clock meets
133.3 MHz. The grade 7 margin is 7.2 MHz on the worst run.

| Seed | Grade 8 mem | Grade 7 mem | Lowest link, grade 8 | Lowest link, grade 7 |
| --- | --- | --- | --- | --- |
| 1 | 195.1 MHz | 175.9 MHz | 167.8 MHz | 143.4 MHz |
| 2 | 208.1 MHz | 173.9 MHz | 169.3 MHz | 144.2 MHz |

Lines from the grade 7 logs:

    mem_speed7_seed1.log: Info: Max frequency for clock     'mem_clock': 175.87 MHz (PASS at 166.72 MHz)
    mem_speed7_seed2.log: Info: Max frequency for clock     'mem_clock': 173.88 MHz (PASS at 166.72 MHz)
    mem_speed7_seed1.log: Info: Max frequency for clock 'link_clock[3]': 143.43 MHz (PASS at 133.32 MHz)

No block RAM output is on the worst mem path of any run.

## Output register of the link FIFO block RAM

In the previous build every failing mem path started at a link FIFO block RAM
used without its output register. The DP16KD takes 5.03 ns from CLKB to DOB on
grade 7 in that mode, and with the route to the first register this held grade
7 at 141 to 153 MHz (previous build, seeds 1 to 3, default placer):

    Info:   clk-to-q  5.05  5.05 Source links[0].fifo.storage.0.0.DOB12
    Info:    routing  2.02  7.06 Net links[0].fifo.storage_read_data[30] (58,22) -> (57,5)
    Warning: Max frequency for clock     'mem_clock': 141.62 MHz (FAIL at 166.72 MHz)

Yosys maps inferred block RAMs without the output register, so the storage is
now `ram_registered` (`rtl/mem/ram_registered.sv`): under `SYNTHESIS` an explicit
DP16KD in the 36-bit mode with REGMODE_A and REGMODE_B set to OUTREG and OCE
tied high, otherwise a behavioural model with the same two read clocks of
latency. The FIFO already read the block RAM into a fabric register, which the
output register replaces, so the read latency of the FIFO and its command
sequence are unchanged. The DP16KD black box is declared in
`rtl/top/ecp5_blackboxes.sv` for read_slang, and the gate-level DP16KD model
(`tb/models/ecp5_gate_models.sv`) now models OUTREG, loaded on OCE.

The four-word output buffer behind the block RAM was a shift register of four
32-bit registers. It is now the head register (data) with up to three words
behind it in a LUT RAM ring, and the two-word input skid on the link side is a
LUT RAM ring as well, so no word is shifted. A first version read the whole
output buffer from LUT RAM without a register. It met timing on its own, but
with the skid added grade 7 seed 2 reached only 161.9 MHz, on a path from the
buffer's read index through the LUT RAM into the controller's data register, so
the head became a register again. Three narrower structures removed carry
chains: the address that a following word must have counts up only below the
128-word run boundary (a word at offset zero never continues a run), the room
flag tests the fill against DEPTH - 4 with bit tests, and the end of a run's
stream is taken from the read flags (all words read and one word buffered or in
flight) instead of a second word counter. Finally the header holds the run
length instead of the length less one, so the mem side needs no increment, and
the mem side compares its run count with the synchronized one in Gray code
instead of decoding it.

The full-size arbiter runs (runs/mem-arbiter.md, `python3 -m pytest -m full
tests/test_mem_rtl.py`) passed after each step and gave the figures of that record
for the nominal, worst and worst-with-8-ms cases: bus busy 2,620,083, 3,457,515 and
3,447,388 cycles, link FIFO high water 464, 463 and 463 of 512, and the same send
times of every channel. The logs were compared line by line only for these
figures.

| Build | Grade 8 mem, seeds 1, 2 | Grade 7 mem, seeds 1, 2 | Lowest link, grade 7 | LUT-eq | FF | EBR |
| --- | --- | --- | --- | --- | --- | --- |
| Previous build (default placer) | 169.5, 171.6 MHz | 144.7, 147.7 MHz | 152.9 MHz | 4,401 | 3,410 | 4 |
| Output register | 197.3, 199.6 MHz | 176.5, 178.6 MHz | 155.3 MHz | 4,372 | 3,266 | 4 |
| LUT RAM buffer, narrower counts | 202.5, 202.5 MHz | 173.3, 179.7 MHz | 151.5 MHz | 3,707 | 2,730 | 4 |
| LUT RAM skid added (failed) | 205.8, 194.5 MHz | 168.8, 161.9 MHz | 149.1 MHz | 3,572 | 2,258 | 4 |
| Registered head | 185.6, 197.4 MHz | 170.2, 179.4 MHz | 145.2 MHz | 3,722 | 2,386 | 4 |
| Length in header, Gray compare (final) | 195.1, 208.1 MHz | 175.9, 173.9 MHz | 143.4 MHz | 3,648 | 2,415 | 4 |

LUT-eq is LUT4 + 2 x CCU2C + 2 x TRELLIS_DPR16X4 of the flattened out-of-context
synthesis. The previous build row uses the figures of its own record (three
seeds, nextpnr's default placer); the other rows use the static placer.

## Utilisation

The unit uses the resources below (Yosys statistics and nextpnr, grade 8).

| Resource | Used | Previous build | Plan |
| --- | --- | --- | --- |
| LUT4 | 2,818 | 3,571 | 3,000 LUTs |
| CCU2C carry cells | 315 | 407 | |
| Distributed RAM (TRELLIS_DPR16X4) | 100 | 8 | |
| LUT-eq | 3,648 | 4,401 | |
| Logic cells placed (TRELLIS_COMB) | 4,286 | 4,719 | |
| Flip-flops | 2,415 | 3,410 | |
| Block RAM (DP16KD) | 4 | 4 | 4 to 6 |

Synthesised with the hierarchy kept (as the whole-design synthesis counts the
units), the final unit gives the counts below. The hierarchical figure is the one
compared with the 3,500 LUT-eq goal of the area round, and it misses it.

| Part | LUT4 | CCU2C | LUT RAM | FF | EBR | LUT-eq |
| --- | --- | --- | --- | --- | --- | --- |
| Link FIFO, one of 4 | 353 | 54 | 23 | 348 | 1 | 507 |
| Arbiter | 644 | 33 | 0 | 432 | 0 | 710 |
| Controller | 715 | 42 | 8 | 495 | 0 | 815 |
| Occupancy counter | 94 | 40 | 0 | 103 | 0 | 174 |
| Whole unit | 2,865 | 331 | 100 | 2,422 | 4 | 3,727 |

The whole-design synthesis of the link FIFO with the unregistered buffer (the
failed row above, `synth.ys` with the hierarchy kept, `tools/unit_resources.py`)
gave 3,600 LUT-eq and 2,262 flip-flops for the unit against 4,439 and 3,414
before. The final unit was not synthesised with the whole design. Against the
3,500 goal the final unit is 227 LUT-eq over; the link FIFOs went from 681 (output
register alone) to 507 each, and the arbiter (14 request ports of 33 bits into one burst register)
and the controller were not changed.

## Earlier changes

The first three steps below read the failing endpoints of the detailed reports,
traced back through the netlist, and each removed the deepest group.

Choice flags. The worst path ran from the bank state through the command choice
(precharge, ACT for the current and the next burst, column), through the last
column of a burst to the move of the next burst into the current one, and on to
the clock enables of about 45 registers, seven LUTs and a long route. The choice
of each cycle is now taken from flags registered a cycle earlier, one for each
command, computed from the timers and the command being issued. The command is
then one LUT on the flags and the move two. In the arbiter the round-robin pick
and the mask above the winner became prefix ORs instead of 14-bit carry chains,
and the credit is charged after the choice.

Short feedback. The masks of a bank that waits to be closed were folded into its
flag, the mode gate moved to the two commands it concerns, the credit is charged
two cycles after the choice from a registered amount, and the FIFO's read issue
comes from registered flags (words left, and a thermometer count of words
buffered or in flight) instead of a 10-bit compare and a 3-bit sum.

Shallow compares. The next-cycle zero of each bank timer is written out, the
column flag is chosen by this cycle's column between two terms prepared beside
it, the Gray decode of the FIFO pointers became one reduction a bit (the decode
had been built as a chain, which also held the link clocks near 124 MHz), the
length check runs a cycle behind the burst, the burst length clamp and the
occupancy peak compare are registered a stage earlier, and the write offer takes
the shift from the queue and the pairs of words-left and room flags from
registers.

A second register behind the block RAM, with no other load, was tried so that
the placer would put the first one beside the RAM. It did not: the RAM to
register route stayed 1.6 to 2.0 ns, and the extra read latency cut the FIFO to
three words in four cycles, which broke the worst-case arbiter run (see the
mem-arbiter record). It was dropped.

The first line of the table below is the previous build run with the flow of this
record. After each step the full-size worst-case arbiter run gave a log identical
to the one before it, so the steps did not change the command sequence.

| Build | Grade 8 mem, seeds 1, 2, 3 | Grade 7 mem, seeds 1, 2, 3 | Lowest link, grade 7 |
| --- | --- | --- | --- |
| Previous build | 133.7, 160.5, 155.5 MHz | 119.6, 138.3, 132.2 MHz | 123.4 MHz |
| Choice flags | 165.9, 166.8, 153.8 MHz | 147.7, 144.2, 130.2 MHz | 124.0 MHz |
| Short feedback | 151.8, 170.2, 163.4 MHz | 149.5, 143.4, 147.5 MHz | 130.9 MHz |
| Shallow compares | 170.3, 173.5, 174.4 MHz | 135.8, 146.5, 144.4 MHz | 149.6 MHz |
| Second RAM register (dropped) | 174.3, 173.1, 175.8 MHz | 149.7, 141.8, 147.7 MHz | 152.7 MHz |
| Clamp registered | 172.2, 171.7, 160.8 MHz | 148.4, 143.3, 153.1 MHz | 148.7 MHz |
| Write offer registered (final) | 169.5, 171.6, 165.4 MHz | 144.7, 147.7, 141.6 MHz | 152.9 MHz |

From the registered clamp on, the grade 7 figure moves with the placement of the
block RAM outputs alone (141 to 153 MHz), and the other mem paths of grade 7 end
at 6.6 ns or less on every seed.

## Not checked

The runs are out of context, with no pins, no floorplan and no other logic, so
the placement differs from the full device. `sdram_capture` and the mem_capture
to mem path are not timed here. The final build was run on seeds 1 and 2 only,
and the previous build's figures come from the default placer, so the step from
it mixes the placer change with the design change. The OUTREG behaviour of the
DP16KD gate model follows the nextpnr timing data (all reads of the 36-bit mode
on port B) and was checked only against the behavioural model of
`ram_registered`, in `tests/test_mem_rtl.py`, not on a device. The traces that
group failing endpoints count LUT levels from the Yosys netlist and take the
arrival times from the nextpnr report; they are not part of the flow.
