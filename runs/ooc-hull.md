# Out-of-context area and timing of the hull builder

The hull builder of one channel (`rtl/hull`, top `hull_builder`) was restructured
to take less logic and far fewer flip-flops, and was placed and routed out of
context on the LFE5U-85F CABGA554 at speed grades 8 and 7, against 133 MHz (a
third above the 100 MHz alloc clock), with the static placer and seeds 1 and 2.
The flip-flops fall from 10,762 to 3,789 and TRELLIS_COMB from 5,900 to 5,524,
with 4 EBR and 20 MULT18X18D as before. All four runs of the final sources meet
133 MHz, the tightest at 138.4 MHz (grade 7, seed 1). The targets of 3,000
TRELLIS_COMB and 3,000 flip-flops are not met.

## Commands

The runs of the final sources used the out-of-context script of the allocation
units with a build folder of its own.

```
OOC_BUILD=build/hull-area/ooc flow/ooc/alloc.sh hull_builder
```

It runs the steps below, two place-and-route runs at a time, and
`tools/ooc_summary.py` reads the logs. Yosys 0.69+post and nextpnr-0.11.1 were
used. The intermediate runs of the table of iterations used the same commands
on copies of the sources.

```
yosys -p "read_slang -D SYNTHESIS <rtl/hull sources> --top hull_builder; synth_ecp5 -nowidelut -top hull_builder -json hull_builder.json; stat"
nextpnr-ecp5 --85k --package CABGA554 --speed <8|7> --out-of-context --placer static \
  --seed <1|2> --freq 133 --json hull_builder.json --report <run>.report.json \
  --detailed-timing-report --log <run>.log --quiet
```

## Before and after

The table below compares the sources before this work with the final sources.
TRELLIS_COMB counts LUT4s, both halves of every carry cell and the LUTs of
distributed RAM, including its write port.

| Sources | Grade | Seed | Fmax (MHz) | TRELLIS_COMB | FF | EBR | MULT18X18D |
| --- | --- | --- | --- | --- | --- | --- | --- |
| before | 8 | 1 | 156.0 | 5,900 | 10,762 | 4 | 20 |
| before | 8 | 2 | 155.5 | 5,900 | 10,762 | 4 | 20 |
| before | 7 | 1 | 136.3 | 5,900 | 10,762 | 4 | 20 |
| before | 7 | 2 | 133.3 | 5,900 | 10,762 | 4 | 20 |
| after | 8 | 1 | 161.8 | 5,524 | 3,789 | 4 | 20 |
| after | 8 | 2 | 167.5 | 5,524 | 3,789 | 4 | 20 |
| after | 7 | 1 | 138.4 | 5,524 | 3,789 | 4 | 20 |
| after | 7 | 2 | 150.4 | 5,524 | 3,789 | 4 | 20 |

## Cause and fix

Most flip-flops were the ten-stage ring, which carried a whole context of about
490 bits through every stage. Only stages 0 and 9 use the points of a context, so
the ring now carries 49 bits of control, and the points (P and the four cached
stack points, 350 bits) go into a 16-word context RAM of distributed memory. It
is written as a context leaves stage 9 and read in stage 9 of the next turn,
and a 350-bit register keeps the compare operands of stage 0. The pass after P
is no longer held in the context. It is read on every turn in which it has
arrived and kept only when P ends in that turn. This changed the cycle counts of
the frames below by less than 1%. The ring read request moved from stage 0 to stage 3, so the
point lands in stage 9 and needs one register instead of four.

The compare units and the weighting had fabric registers on both sides of every
MULT18X18D, which earlier runs needed because of routes of up to 2.5 ns to the DSP
blocks. A first attempt simply removed the second operand copies and the product
landing registers, and grade 7 fell to 131.1 MHz on routes of 2.1 ns from an
operand register to its DSP block (iteration b). The product pieces now use the
input and output registers of the MULT18X18D (`dsp_product` in
`rtl/hull/compare_unit.sv`), so no fabric register sits at a DSP block. A
compare unit went from 894 to 283 flip-flops. Its sign logic also keeps only the
upper bits of each partial sum, which cannot change the sign.

The two slope code pipelines became one. The merge's code waits for a clock
without a front point, and its request comes from the state register. The tag
of the front code (the hull point's length, indices and flags) passes the
pipeline in a small RAM instead of six registers, and the candidates no longer
carry the point's distortion, which the merge fetches from the point buffer when
it first removes an output point for that hull point. The start fields, the
received pass count and the final depth of the eight slots are small RAMs, and
the origin word of every slot in the point buffer keeps its initial zero, so no
multiplexer forces it.

Timing was closed again on the paths that these changes moved: the segment FIFO
head is refilled only when empty (131.1 MHz before, iteration c), the received
pass count is looked up a stage earlier, the shared code pipeline selects its
inputs with the front's valid flag alone, and the merge output pointer is the
register that addresses the merged list, with a registered last flag.

## Iterations

The intermediate runs are given in the table below, all four runs of each step
(grade 8 seeds 1 and 2, grade 7 seeds 1 and 2).

| Step | Change | Fmax (MHz) | TRELLIS_COMB | FF | EBR |
| --- | --- | --- | --- | --- | --- |
| a | ring control only, context RAM, tag RAM | 153.5, 157.0, 135.7, 134.4 | 6,498 | 6,441 | 4 |
| b | one shared code pipeline, compare units without operand copies and landing registers | 138.2, 145.3, 131.1, 139.6 | 6,197 | 5,031 | 4 |
| c | DSP registers instead of b's change, no distortion in the candidates | 150.1, 157.7, 131.1, 138.5 | 6,045 | 4,008 | 4 |
| d | segment head refilled only when empty | 152.1, 147.1, 136.2, 136.1 | 6,037 | 4,008 | 4 |
| e | slot fields in RAM | 157.1, 156.7, 133.6, 134.0 | 5,906 | 3,784 | 4 |
| f | no held next pass, one-hot cache selects, origin from the initial zero, earlier pass count, slow request from the state | 152.9, 148.9, 132.8, 131.9 | 5,442 | 3,780 | 4 |
| g | front-first input select, merge pointer as the read address | 150.1, 138.5, 125.3, 128.0 | 5,210 | 3,812 | 5 |
| h | merged list kept in distributed RAM, binary cache selects again | 152.7, 147.8, 134.5, 115.9 | 5,485 | 3,775 | 4 |
| i | flag of a fetched hull point cleared when a new hull point is taken | 147.3, 151.1, 122.9, 136.0 | not kept | not kept | 4 |
| j (final) | refill position and refill flag of stage 8 from values of stage 7 | 161.8, 167.5, 138.4, 150.4 | 5,524 | 3,789 | 4 |

Step g moved the merged list into an EBR (the read address had become a plain
register, and synthesis folded it into the block RAM), which took a fifth EBR and
put the 5.1 ns EBR output on a path. A `ram_style` attribute keeps it in
distributed RAM. The one-hot cache selects of step f saved 83 LUT4s but made the
select path the worst path of step g (125.3 MHz), so binary selects came back. Step
h failed on grade 7 seed 2 at 115.9 MHz on a route of 2.8 ns and 2.3 ns through
the merge decision, whose next state also cleared the flag of a fetched hull
point. That flag is now cleared when the merge core takes a new hull point.

Step i failed on grade 7 seed 1 at 122.9 MHz on the refill arithmetic of stage 8
(popped count, cached count after the turn, points below the cache, then
below - 1 into the refill position). Stage 7 now registers below - 1, below - 2
and the two zero tests, and stage 8 only picks one of them. The worst paths of
the final grade 7 runs are given below.

```
hull_builder g7 s1 (138.4 MHz)
  clk-to-q 0.46  margin_over_TRELLIS_FF_Q.Q
  ...      floor check, token store and output handshake, 15 steps
  setup    out_entry_TRELLIS_FF_Q_26.LSR        7.22 ns, 2.06 ns logic, 5.16 ns routing
hull_builder g7 s2 (150.4 MHz)
  clk-to-q 5.05  stack_index.0.0.DOB2
  ...      stack index into the point index multiplexer, 7 steps
  setup    read_index3_TRELLIS_FF_Q_3.DI        6.65 ns, 5.46 ns logic, 1.19 ns routing
```

## Cycle counts

The cycle counts of the final sources and of the sources before this work are
given in the table below, from the first input record to the frame end, without
input or output stalls (Verilator, `hull_builder_tb`). The full-size frame is the
1920 x 1080 frame of the test vectors (seed 1, four layers). The worst-case frame
has 46 passes in each of its 1,185 blocks (`tools/hull_vectors.py worst`). The
merge frame has 300 blocks with pass slopes within a few code steps of each
other (`tools/hull_vectors.py merge`).

| Frame | Passes | Cycles before | Cycles after | Cycles a pass after |
| --- | --- | --- | --- | --- |
| full size | 27,892 | 80,234 | 79,217 | 2.84 |
| worst case, 46 passes a block | 54,510 | 112,259 | 105,352 | 1.93 |
| merge frame | 6,918 | 52,454 | 55,245 | 7.99 |

The first two stay well inside the bound of one record every 4.8 cycles of
section 6.12. The merge frame misses it before and after this work, because the
merge core is busy for about 14.6 clocks (13.5 before) for each removed output
point, measured on the 120-block merge frame of `tests/test_rtl_hull.py`, and
the worst-case count of section 6.12 has no term for merge steps.

## What this record does not show

The 3,000 TRELLIS_COMB and 3,000 flip-flop targets are missed. Synthesised with
its hierarchy kept, the final unit has the cells given in the table below
(TRELLIS_COMB estimated as LUT4 + 2 x CCU2C + 6 x TRELLIS_DPR16X4, the packing
seen in the logs).

| Part | LUT4 | CCU2C | TRELLIS_DPR16X4 | TRELLIS_COMB (estimate) | FF |
| --- | --- | --- | --- | --- | --- |
| three compare units | 57 | 270 | 0 | 597 | 849 |
| code pipeline | 250 | 42 | 12 | 406 | 434 |
| candidate and segment FIFOs | 46 | 6 | 32 | 250 | 34 |
| ring, read path, merge, histogram | 2,302 | 461 | 124 | 3,968 | 2,480 |

The largest parts of the last row are the cache multiplexers of stage 9, the
compare subtracters of stage 0 (210 carry cells) and the context RAM (88 cells,
about 528 TRELLIS_COMB). Its flip-flops include the stage 0 operand register
(350) and the ring control (490). A cache kept in four banks of distributed
RAM, one per position modulo 4, would need no multiplexer in stage 9, but its
operands would have to be rotated in stage 0, or a fourth compare unit (26
MULT18X18D) would have to take the fourth pair of banks. Neither was tried.

The registered mode of the MULT18X18D was checked only against a model written
for this purpose (`tb/hull/mult18x18d_model.sv`), by simulating the synthesis
branch of the compare unit beside its RTL branch (`tests/test_rtl_hull.py`). It
was not checked against a vendor model or silicon. The MULT18X18D model of
`tb/models/ecp5_gate_models.sv`, which the netlist simulation of the whole design
uses, stops with an error on any registered mode, so that simulation cannot run
on this unit until the model has these registers. Only seeds 1 and 2 were run.
The ports of an out-of-context run are unconstrained, so input and output delays
are not part of these figures. The unit was not placed inside the full device.
