# Out-of-context timing of the Tier-2 builder

The Tier-2 builder of one channel (`rtl/tier2`, top `tier2_builder`) was
synthesized with `yosys synth_ecp5 -nowidelut` and placed and routed out of
context on the LFE5U-85F CABGA554 at speed grades 8 and 7, against 133 MHz (a
third above the 100 MHz alloc clock), with the static placer and two seeds. All
four runs meet 133 MHz.

## Commands

`flow/ooc/tier2.sh` runs synthesis (`flow/ooc/tier2.ys`) and then both grades side
by side, and prints the Fmax line and the utilisation of each run. It exits with
1 when a run misses 133 MHz or its log has no timing result.

```
bash flow/ooc/tier2.sh                       # synthesis, seed 1, grades 8 and 7
SEED=2 SKIP_SYNTH=1 bash flow/ooc/tier2.sh   # seed 2 on the same netlist
```

The steps it runs are given below.

```
yosys -q -l build/tier2-rtl/ooc/yosys.log -s flow/ooc/tier2.ys
  read_slang <rtl/tier2/*.sv> --top tier2_builder
  synth_ecp5 -top tier2_builder -nowidelut
nextpnr-ecp5 --85k --package CABGA554 --speed <8|7> --out-of-context \
  --placer static --seed <1|2> --freq 133 --threads 1 \
  --json build/tier2-rtl/ooc/tier2_builder.json \
  --report build/tier2-rtl/ooc/tier2.g<grade>.s<seed>.report.json \
  --detailed-timing-report --log build/tier2-rtl/ooc/tier2.g<grade>.s<seed>.log --quiet
```

Yosys 0.69+post and nextpnr-0.11.1 were used.

## Result

The last Fmax line of each log is given in the table below.

| Grade | Seed | Fmax (MHz) | At 133 MHz |
| --- | --- | --- | --- |
| 8 | 1 | 158.53 | pass |
| 8 | 2 | 142.09 | pass |
| 7 | 1 | 136.41 | pass |
| 7 | 2 | 134.46 | pass |

## Utilisation

The utilisation of the runs is compared with the plan in the table below. The
plan gives 3,000 LUTs and 8 EBR a channel. TRELLIS_COMB counts LUT4s, both halves
of every carry cell and the LUTs of distributed RAM.

| TRELLIS_COMB | LUT4 | CCU2C | FF | DP16KD | Plan EBR | TRELLIS_RAMW | MULT18X18D |
| --- | --- | --- | --- | --- | --- | --- | --- |
| 4,902 | 3,410 | 382 | 2,555 | 7 | 8 | 65 | 0 |

The EBR count meets the plan and the LUTs do not. The EBRs are the block state
(2,048 x 9, one), the block offsets and packet lengths (2,048 x 35, four) and the
subband ring (512 x 35, two). Synthesised alone with the same command, the parts
take the LUT4s and carry cells below, and the top level (control, packet order,
output word, RAM ports) takes the rest, about 690 LUT4s and 117 carry cells.

| Part | LUT4 | CCU2C | FF | Distributed RAM (DPR16X4) |
| --- | --- | --- | --- | --- |
| tier2_code (second sweep) | 1,283 | 146 | 1,122 | 3 |
| tier2_count (byte count) | 599 | 16 | 317 | 0 |
| tier2_fill (first sweep, survey) | 598 | 92 | 432 | 32 |
| tier2_emit (header unit) | 242 | 11 | 173 | 0 |

The second sweep's LUTs go mostly to the two tag-tree walks, the zero-bitplane
positions and their decode, the op multiplexer and the 32-bit shifts of the pass
field, and the byte count's to the 16 entry-state tables. No restructuring for
LUTs was tried.

## Critical paths

The worst path of every run is given below, from the detailed timing report.

```
g8 s1 (158.53 MHz)  code.buffer1 -> head_lead table -> head_end add -> code.head_end_w
                    6.31 ns, 2.24 ns logic, 4.07 ns routing
g8 s2 (142.09 MHz)  code.buffer1 -> head_lead table -> head_end add -> code.head_end_w
                    7.04 ns, 2.56 ns logic, 4.48 ns routing
g7 s1 (136.41 MHz)  code.buffer1 -> head_lead table -> head_end add -> code.head_end_w
                    7.33 ns, 2.95 ns logic, 4.38 ns routing
g7 s2 (134.46 MHz)  code.lead_zeros_w -> inclusion width add -> (width + leaf value) add
                    -> minus the top node's term -> code.first_width_x
                    7.44 ns, 2.99 ns logic, 4.45 ns routing
```

## Iterations

Every step below came from the critical path of the run before it. The figures
are grade 7, seed 1. Steps 2 to 15 were measured with a script that runs the same
yosys and nextpnr commands (static placer, seed 1, 133 MHz) without
`--threads 1`, the others with `flow/ooc/tier2.sh`. The first static run of the
first complete version reached 48.11 MHz on grade 8. A first round of changes
(every EBR output into a register, stages W and X in the second sweep, the op
count loaded ahead, skid buffers on the ports, a two-phase header unit, tabulated
entry states in the byte count, registered RAM writes, registered request
ready and precinct table address) brought it to 129.67 MHz on grade 8 and 109.41
MHz on grade 7, and the steps below followed.

| Step | Critical path before | Change | Grade 7 (MHz) |
| --- | --- | --- | --- |
| 1 | subband size compares and free-space counts into block_ready | last column and row, banks full and ring full in registers | 114.92 (grade 8 138.24) |
| 2 | last-leaf compare into the cursor | last leaf in a register | 116.41 |
| 3 | length bit count, two adds and a compare for the Lblock increment in stage 1 | increment worked out in the first sweep and kept in the ring (31 to 35 bits) | 114.50 |
| 4 | zero-bitplane places (base select, subtract, add, decode) at W to X | places moved into stage 1 | 112.91 |
| 5 | advance, issue, ring count, ring full | ring and bank releases counted a clock late | 108.35 |
| 6 | stage 1 walk into the place adders | steps free of the top node; places as value minus level minus the top node's term, one add after a select | 109.05 |
| 7 | control decode, walk_valid, pass start, cursor | walking register | 115.19 |
| 8 | top node select, two adds, first width | leaf end added once | 117.52 |
| 9 | place decode at W to X | positions registered at X, decoded into the first op at X to 2 in place of the shifter | 121.24 |
| 10 | op width, length mask, 32-input AND in the byte count | last partial byte judged on 8 bits (a mask register in the op source, tried first at 102.69, was undone) | 121.15 |
| 11 | entry sums in carry chains | four sums for each entry state ready before the 0xFF count picks one | 111.87 |
| 12 | control decode into the output word | heading and referencing registers | 119.23 |
| 13 | control decode of a state with an increment | explicit next states, so that yosys extracts and recodes the control FSM | 122.06 |
| 14 | sums still in carry chains | sums as constants selected by the width | 123.82 |
| 15 | 0xFF runs, entry states and tables in one clock | byte count stage 3 of its own (one clock more a pass) | 134.46 (grade 8 142.19) |
| 16 | none (cycles) | first subband of a pass set up while idle (one clock less a pass) | 118.33 |
| 17 | pass start into the set-up loads | loads on every idle clock, first-subband flag in a register | 125.82 |
| 18 | loop, rounding add, header sum add | rounded bytes kept beside the loop | 132.84 |
| 19 | node address add into the node RAM read | node addresses registered at the issue | 125.06 |
| 20 | request ready, pass start, cursor band | pass loads on every idle clock | 122.41 |
| 21 | loop select into the rounding add | rounding in a register after the loop (byte count stage 6, one clock more a pass), step 18 undone | 131.22 |
| 22 | depth compare, walk, scratch write | level flags registered at F | 122.16 |
| 23 | accept, last leaf, final-band compare, cursor | final flag registered at DIMS | 132.75 |
| 24 | pass width, subtract, shift at X to 2 | shift amounts registered at X | 121.48 |
| 25 | final-band compare in DIMS into the cursor | final band kept in a register for the current subband | 113.11 |
| 26 | block range compare, control, packet flags | empty range registered | 131.72 |
| 27 | top node select, two adds, first width | terms free of the top node added first | 128.62 |
| 28 | codeword width (four LUT levels), head end adds | head width of codeword and inclusion bit as a table, pass widths at W to X | 125.06 |
| 29 | precinct add, compare, final band | compares against the end and the precinct before it | 136.41 (grade 8 158.53; seed 2 134.46 and 142.09) |

The figure moves by up to 10 MHz between runs of nearly the same netlist (steps
19, 20 and 22 each changed one path and lost MHz), so single steps are judged by
their critical path, not by their figure.

## Notes

- Grade 7 seed 2 closes with 0.08 ns of slack (7.44 ns against 7.52 ns), so a
  later change to the second sweep may need another seed or another step.
- Steps 15 and 21 add two clocks to every sizing pass and step 16 takes one
  away. The testbench now presents a pass's first block in the clock after the
  request, as the search may. The cycle counts of section 7.7.3 of
  `doc/spec/07b-tier2-rtl.rst` are measured on this version: the 1080p passes stay
  within 2 cycles a block plus 16, and the 256 x 128 and 17 x 9 frames exceed it
  by 1 and 10 cycles.
- An earlier version with 5 EBR did not converge in the static placer. With the
  block offsets split into 9-bit slices (4 EBR) and the ring into 18-bit slices
  (2 EBR), 7 EBR in all, it does.
