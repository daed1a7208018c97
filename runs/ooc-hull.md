# Out-of-context area and timing of the hull builder

The hull builder of one channel (`rtl/hull`, top `hull_builder`) is placed and
routed out of context on the LFE5U-85F CABGA554 at speed grades 8 and 7, against
133 MHz, with the static placer and seeds 1 and 2. This round changes the
structure around the compare datapath. Two cache positions and the window of the
code pipeline are chosen by LUT4 chains that Yosys does not build, state that can
be derived is no longer carried round the ring, the stage 0 differences go
straight into the DSP input registers, and the merge compares with a register
of the top code. TRELLIS_COMB falls from 3,851 to 3,701 (150 fewer) and the
flip-flops from 6,382 to 5,915 (467 fewer), with 4 EBR and 22 MULT18X18D as
before. All four runs meet 133 MHz, the tightest at 143.1 MHz (grade 7, seed 1)
against 136.8 MHz before, and the cycle counts are unchanged. In the synthesis of the
whole design the four hull builders fall from 13,733 to 13,140 LUT equivalents
and from 25,572 to 23,704 flip-flops. The aim of 700 LUT equivalents fewer a
channel is missed (see the last part of this section).

## Commands

The out-of-context runs used the script of the allocation units with a build
folder of their own, and `tools/ooc_summary.py` read the logs. The whole design
was synthesised with the project flow and its report split by unit. Yosys
0.69+post and nextpnr-0.11.1 were used. The figures before are those of the
record below, whose sources give the same cells in a new synthesis of commit
230af88. The figures after come from commit b6b5655, and commit 18e3172 before
it only moves an initial block and gives the same cells.

```
OOC_BUILD=build/area4/ooc-final2 bash flow/ooc/alloc.sh hull_builder
python3 tools/flow.py synth
python3 tools/unit_resources.py build/flow/synth/units.txt
```

## Before and after

The out-of-context results are given in the table below.

| Sources | Grade | Seed | Fmax (MHz) | TRELLIS_COMB | FF | EBR | MULT18X18D |
| --- | --- | --- | --- | --- | --- | --- | --- |
| before | 8 | 1 | 153.0 | 3,851 | 6,382 | 4 | 22 |
| before | 8 | 2 | 157.2 | 3,851 | 6,382 | 4 | 22 |
| before | 7 | 1 | 137.1 | 3,851 | 6,382 | 4 | 22 |
| before | 7 | 2 | 136.8 | 3,851 | 6,382 | 4 | 22 |
| after | 8 | 1 | 177.8 | 3,701 | 5,915 | 4 | 22 |
| after | 8 | 2 | 171.3 | 3,701 | 5,915 | 4 | 22 |
| after | 7 | 1 | 143.1 | 3,701 | 5,915 | 4 | 22 |
| after | 7 | 2 | 151.3 | 3,701 | 5,915 | 4 | 22 |

The cells of the out-of-context synthesis are given in the table below, with the
LUT equivalent of `tools/unit_resources.py` (LUT4 + 2 x CCU2C + 2 x
TRELLIS_DPR16X4).

| Sources | LUT4 | CCU2C | TRELLIS_DPR16X4 | PFUMX | TRELLIS_FF | LUT equivalent |
| --- | --- | --- | --- | --- | --- | --- |
| before | 1,821 | 696 | 60 | 0 | 6,382 | 3,333 |
| after | 1,691 | 690 | 60 | 14 | 5,915 | 3,191 |

The four hull builders in the synthesis of the whole design are given in the
table below, as `tools/unit_resources.py` reports them.

| Sources | LUT4 | CCU2C | DPR16X4 | LUT equivalent | FF | EBR | MULT18 |
| --- | --- | --- | --- | --- | --- | --- | --- |
| before | 7,397 | 2,928 | 240 | 13,733 | 25,572 | 16 | 88 |
| after | 6,868 | 2,896 | 240 | 13,140 | 23,704 | 16 | 88 |

The same synthesis of commits 8fb0835 and f772bd7, before the top code register,
gave 13,064 and 13,044 LUT equivalents and 23,648 flip-flops. The register
therefore costs about 100 LUT equivalents in the four channels, and Yosys
varies by about 20 between sources with the same out-of-context cells.

## Cause and fix

The unit was synthesised alone and every LUT4 and carry cell was traced forward
to the flip-flops and hard blocks it feeds. The cache multiplexers of stage 9
and the P update took 841 LUT equivalents, the five subtracter pairs of stage 0
and the three compare units 905, the code pipeline about 350 and the histogram
and floor stage about 230. The rest, about 1,000, is control spread over the
ring, the read path, the drain, the merge core and the input. The steps that
were kept are given in the table below, each placed after the step before it.
Fmax is given for grade 8 seeds 1 and 2 and grade 7 seeds 1 and 2, where the
step was placed.

| Step | LUT4 | CCU2C | FF | TRELLIS_COMB | Fmax (MHz) |
| --- | --- | --- | --- | --- | --- |
| sources before | 1,821 | 696 | 6,382 | 3,851 | 153.0, 157.2, 137.1, 136.8 |
| readiness from the count received, count cleared by a write, pending starts as a pointer, points below the cache from the depth | 1,772 | 690 | 6,311 | | |
| cache positions 2 and 3 and the code window in LUT4 chains | 1,675 | 690 | 6,308 | 3,685 | 162.5, 155.2, 135.3, 137.9 |
| binary selects of positions 2 and 3 formed directly | 1,672 | 690 | 6,308 | | |
| pass count of the block looked up in stage 6 | 1,670 | 690 | 6,248 | 3,680 | 156.4, 160.1, 147.6, 145.5 |
| stage 0 differences into the DSP input registers | 1,668 | 690 | 5,901 | 3,678 | 163.2, 167.0, 133.9, 137.8 |
| selects of positions 0 and 1 written out, none for 2 and 3 | 1,668 | 690 | 5,901 | 3,678 | 154.0, 152.9, 140.2, 131.9 |
| top code of the merged list in a register | 1,691 | 690 | 5,915 | 3,701 | 177.8, 171.3, 143.1, 151.3 |

A 4-to-1 multiplexer with binary selects needs only two LUT4. The first chooses
between sources 0 and 1 by select bit 0 while select bit 1 is low and passes
select bit 0 on while it is high, so the second needs only sources 2 and 3 and
select bit 1 besides it. Yosys builds three LUT4 for it (a registered 70-bit
4-to-1 multiplexer synthesised alone with `synth_ecp5 -nowidelut` took 211
LUT4), and one-hot selects with an AND-OR take three as well. Cache positions 2
and 3 (four and three sources) now use the new module `select_four`, which
instantiates the two LUT4, and the seven windows of dD in the code pipeline use
two of them and a PFUMX a bit (`select_eight`). This took 97 LUT4 off the unit. Positions 0 and 1 have five
sources, which need three LUT4 a bit in any form, so they keep their one-hot
AND-OR. The synthesis branches run beside the RTL branches with the LUT4 and
PFUMX models that Yosys ships (`test_select_lut_mapping`), and the check fails
on a netlist with one table bit changed.

The control of a context carried the count of stacked points below the cache,
which is always the depth less the cached points, and the block's pass count,
which the start fields of the slot hold. Both are now formed where they are
used, in stages 6 and 7, and each took 6 bits out of the control of all ten
stages. The count of passes received has no valid flag any more. It never exceeds the block's
pass count, so readiness needs one compare instead of two, and it is cleared by
a write four clocks after the block start, in a clock that carries no pass. The
eight pending-start flags became a pointer and a count, since blocks take the
slots in order and stage 8 visits them in the same order.

The stage 0 differences went into a register and then into the input registers
of the MULT18X18D blocks. They now go straight into the DSP input registers,
and the pop flag is registered once more at the end of each compare unit, so
the ring keeps its timing. This took 347 flip-flops out.

The worst path of every run up to this point went from the read address of the
merged list through the list, its bank multiplexer and the top code compare into
the merge decision, as in the record below. Stage 8 computed cache selects for
all four positions although positions 2 and 3 take theirs from the new binary
selects, and writing out only those of positions 0 and 1 moved the placement
enough for grade 7 seed 2 to fail at 131.9 MHz on that path. The compare now
takes the top code from a register, loaded with the decided code on a push and
from the list in every other clock. After a pop the register holds the new top
one clock later, and the slow code that is compared with it comes at least six
clocks later, so no cycle count changes. This cost 23 LUT4 and 14 flip-flops
and took the list read off the merge decision. The worst paths of the final
grade 7 runs are given below.

```
hull_builder g7 s1 (143.1 MHz)
  clk-to-q 0.46  act_first
  ...      merge decision, next list index, 19 steps
  setup    list_index_TRELLIS_FF_Q_3...DI         2.29 ns logic, 4.70 ns routing
hull_builder g7 s2 (151.3 MHz)
  clk-to-q 0.46  merge_state
  ...      merge decision, next list index, 17 steps
  setup    list_index_TRELLIS_FF_Q_3...DI         2.29 ns logic, 4.32 ns routing
```

Several changes were considered and not built, because they cost more than they
give. A cache in four banks with a fourth compare unit would need a three-way
write selection on every bank (560 LUT4), six subtracter pairs and 185 LUT
equivalents of compare unit, against 841 for the present cache. A fifth bank
holding P would need P chosen from five banks for the compare. Inserting the
refill below the cache before the shift takes one source from positions 1 to 3
but costs a 2-to-1 selection on each of them. Ending the merge's slow code at
the head in the front register would save the 70 LUT4 of the start selection,
but every merge step would fetch the head again, five clocks more on a step
down to the first output point, and the budget of section 6.12 does not allow
that. The merged list in the spare half of the histogram EBR would save its 27
TRELLIS_DPR16X4 and bank multiplexer, but it would need arbitration with the
floor stage on both ports, an emit through the EBR latency and a 36-bit write
selection, and it was not tried in the time of this round.

## Cycle counts

The cycle counts were measured again on the frames of the records below
(Verilator, `hull_builder_tb`, no input or output stalls) and are given in the
table below. No pipeline depth of the ring changed.

| Frame | Passes | Cycles before | Cycles after |
| --- | --- | --- | --- |
| full size | 27,892 | 79,217 | 79,217 |
| worst case, 46 passes a block | 54,510 | 105,352 | 105,352 |
| merge frame | 6,918 | 55,245 | 55,245 |

## What this record does not show

The aim of 700 LUT equivalents fewer a channel is missed by 552, since a
channel takes 148 fewer in the synthesis of the whole design (142 out of
context). The cache multiplexers, the stage 0 subtracters and the compare units
follow from the three speculative compare units on four cached points, and
together they are still half of the unit. No structure found in this round
takes much of them without costing as much elsewhere.

The step before the top code register failed grade 7 seed 2 with the same
structure that had met 133.9 MHz a step earlier, so the old merge path varies
by about 4% with placement alone. Only seeds 1 and 2 were run. The mapping of `select_four`
and `select_eight` is checked only against the Yosys simulation models, and the
unit was not simulated as a netlist. The whole design was synthesised but not
packed, placed or routed.

## Push flag and selections in carry chains

The hull builder of one channel (`rtl/hull`, top `hull_builder`) is placed and
routed out of context on the LFE5U-85F CABGA554 at speed grades 8 and 7, against
133 MHz, with the static placer and seeds 1 and 2. This round takes out logic
that the function does not need and moves 2-to-1 selections into the carry
chains of the adders they feed. TRELLIS_COMB falls from 4,129 to 3,851 (278
fewer) with 6,382 flip-flops instead of 6,381, 4 EBR and 22 MULT18X18D as
before. All four runs meet 133 MHz, the tightest at 136.8 MHz (grade 7, seed
2), and the cycle counts are unchanged. In the synthesis of the whole design the
four hull builders fall from 14,848 to 13,733 LUT equivalents, and the whole
design packs to 71,494 TRELLIS_COMB instead of 72,607.

### Commands

The out-of-context runs used the script of the allocation units with a build
folder of their own, and `tools/ooc_summary.py` read the logs. The whole design
was synthesised and packed with the project flow, and its report split by unit.
Yosys 0.69+post and nextpnr-0.11.1 were used. The figures before come from the
same commands on the sources of commit 0f37120, exported with `git archive`,
and the figures after from the sources of commit 41fc06e. Commit 618aa29 adds
only two lint waivers to them.

```
OOC_BUILD=build/s3/ooc bash flow/ooc/alloc.sh hull_builder
python3 tools/ooc_summary.py build/s3/ooc hull_builder
python3 tools/flow.py pack
python3 tools/unit_resources.py build/flow/synth/units.txt
```

### Before and after

The out-of-context results are given in the table below.

| Sources | Grade | Seed | Fmax (MHz) | TRELLIS_COMB | FF | EBR | MULT18X18D |
| --- | --- | --- | --- | --- | --- | --- | --- |
| before | 8 | 1 | 161.0 | 4,129 | 6,381 | 4 | 22 |
| before | 8 | 2 | 152.1 | 4,129 | 6,381 | 4 | 22 |
| before | 7 | 1 | 147.5 | 4,129 | 6,381 | 4 | 22 |
| before | 7 | 2 | 141.5 | 4,129 | 6,381 | 4 | 22 |
| after | 8 | 1 | 153.0 | 3,851 | 6,382 | 4 | 22 |
| after | 8 | 2 | 157.2 | 3,851 | 6,382 | 4 | 22 |
| after | 7 | 1 | 137.1 | 3,851 | 6,382 | 4 | 22 |
| after | 7 | 2 | 136.8 | 3,851 | 6,382 | 4 | 22 |

The cells of the out-of-context synthesis are given in the table below.
TRELLIS_COMB is larger than LUT4 + 2 x CCU2C + 6 x TRELLIS_DPR16X4 by the feed
cells that nextpnr puts at the ends of carry chains (about 280 in both).

| Sources | LUT4 | CCU2C | TRELLIS_DPR16X4 | TRELLIS_FF |
| --- | --- | --- | --- | --- |
| before | 2,051 | 716 | 60 | 6,381 |
| after | 1,821 | 696 | 60 | 6,382 |

The four hull builders in the synthesis of the whole design are given in the
table below, as `tools/unit_resources.py` reports them (a CCU2C and a
TRELLIS_DPR16X4 count two LUT equivalents each).

| Sources | LUT4 | CCU2C | DPR16X4 | LUT equivalent | FF | EBR | MULT18 |
| --- | --- | --- | --- | --- | --- | --- | --- |
| before | 8,296 | 3,036 | 240 | 14,848 | 25,848 | 16 | 88 |
| after | 7,397 | 2,928 | 240 | 13,733 | 25,572 | 16 | 88 |

The pack of the whole design (`--pack-only`, grade 8) is given in the table
below.

| Sources | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW |
| --- | --- | --- | --- |
| before | 72,607 | 60,946 | 917 |
| after | 71,494 | 60,670 | 917 |

### Cause and fix

The unit was synthesised alone, and every LUT4 and carry cell was traced forward
to the flip-flops and hard blocks it feeds. The cache AND-OR of stage 9 and the
P update still take 840 LUT4, 12 for each of the 70 bits. Each new cached point
chooses among three to five sources, which needs two or three LUT4 however the
selects are coded, so it stays. So do the five subtracter pairs of stage 0
(175 CCU2C), the compare arithmetic (90 CCU2C a unit) and the code pipeline. The
steps that were kept are given in the table below, each placed after the step
before it.

| Step | LUT4 | CCU2C | FF | TRELLIS_COMB | Fmax (MHz), g8 s1, g8 s2, g7 s1, g7 s2 |
| --- | --- | --- | --- | --- | --- |
| sources before | 2,051 | 716 | 6,381 | 4,129 | 161.0, 152.1, 147.5, 141.5 |
| push flag without compares below the top, selections in carry chains, one register of the shared operands | 1,917 | 703 | 6,363 | 3,965 | 166.4, 161.2, 141.8, 143.8 |
| rise bit per pass, margin cleared by reset, budget compare as a borrow | 1,831 | 702 | 6,382 | 3,877 | 161.0, 160.3, 141.5, 147.6 |
| one compare with the top code, window bits 0 and 15 zero | 1,821 | 696 | 6,382 | 3,851 | 153.0, 157.2, 137.1, 136.8 |

The push flag of a turn was built from three 54-bit tests (rise not zero) in
the compare units and a 54-bit inequality of P and the top, about 95 LUT4. P is
pushed only above the top, so D rises strictly along the stack, and P always
lies above a cached point below the top. Only a turn without pops needs a test,
and there the top is the top of P's first turn, whose D is that of the pass
before P, unless an earlier turn for P has popped. The test is therefore the
rise bit of P (d(i) and W not zero), formed from a 32-bit and a 16-bit zero test
at the input and kept in the spare bit of the point buffer, or a control bit
set when a turn for P pops. This step adds 19 flip-flops (the rise bit beside P
in the ring and in the weighting pipeline, and the control bit). The first step
had already taken 3 bits out of the control of every ring stage.

A 2-to-1 selection in front of an adder took one LUT4 a bit. The new module
`select_add` builds the adder from CCU2C cells whose halves take both candidates
and the select on their spare inputs, with the generate term of each half equal
to the plain operand (section 6.14.1). It replaces the end point multiplexer of
the code pipeline (70 LUT4), the second margin adder and its multiplexer, and
the second code compare of the merge. Its synthesis branch is simulated beside
its RTL branch with the CCU2C model that Yosys ships
(`test_select_add_carry_mapping`), and the check fails on a netlist whose
generate term is changed in one cell.

Smaller items went as well. Units 0 and 1 read one operand register of P
minus cached point 1 instead of a copy each (Yosys had already merged the
copies). The margin is cleared through the reset of its flip-flops instead of a
multiplexer, and `margin > budget` became the borrow of `budget - margin`,
because Yosys built the compare as a LUT tree beside a shorter chain (25 LUT4).
The code windows have bits 0 and 15 tied to zero, because a shift by 7 - m never
moves them into bits 14 to 8 of the product.

The flip-flops that carry points round the ring are 3,159 in stages 1 to 9
(9 x 351, from 3,150), and the control ring has 460 (from 490). Together with
stage 0 they are still most of the 6,382.

Two changes were tried and dropped. Deriving the five compares of stage 7 from
two compares and two equalities changed nothing, because Yosys already shares
them. Moving the ring's read request from stage 3 to stage 4, so that stage 9
takes the point from the read path register, added 6 flip-flops, because Yosys
had already merged the point register of stage 9 with the front registers of
the drain.

The worst paths of the grade 7 runs are given below. Both are paths of the merge
decision. The margin on grade 7 fell from 6.4% to 2.9%.

```
hull_builder g7 s1 (137.1 MHz)
  clk-to-q 0.46  list_index (read address of the merged list)
  ...      merged list, top code compare (select_add), act_pop, 41 steps
  setup    act_pop_TRELLIS_FF_Q.DI                2.48 ns logic, 4.81 ns routing
hull_builder g7 s2 (136.8 MHz)
  clk-to-q 0.46  rising_again_TRELLIS_FF_Q.Q
  ...      merge decision, next state, 13 steps
  setup    top_compare.select_TRELLIS_FF_Q.DI     1.50 ns logic, 5.81 ns routing
```

### Cycle counts

The cycle counts were measured again on the frames of the records below
(Verilator, `hull_builder_tb`, no input or output stalls) and are given in the
table below. No pipeline depth changed.

| Frame | Passes | Cycles before | Cycles after |
| --- | --- | --- | --- |
| full size | 27,892 | 79,217 | 79,217 |
| worst case, 46 passes a block | 54,510 | 105,352 | 105,352 |
| merge frame | 6,918 | 55,245 | 55,245 |

### What this record does not show

The first run of the whole test suite on these sources failed `test_lint`,
because Verilator reported the unused low bits of the two adders whose top bit
alone is used. Commit 618aa29 waives them. The aim of 400 TRELLIS_COMB fewer a
channel is missed by 122, and the earlier target of 3,800 TRELLIS_COMB by 51.
Only seeds 1 and 2 were run, and the grade 7 margin is now 2.9%.

The control bit for a P whose turn has popped is argued from the RTL. With the
bit removed, every test still passed, so no test frame has a pass with the D of
the pass before it that pops in a turn which does not end it. Removing the rise
bit instead fails the model comparison. The CCU2C mapping of `select_add` is
checked only against the Yosys simulation model, not against a vendor model or
silicon. The whole design was packed but not placed or routed, and the unit was
not simulated as a netlist.

## Collision bypass, shared differences and merge candidates

The hull builder of one channel (`rtl/hull`, top `hull_builder`) is placed and
routed out of context on the LFE5U-85F CABGA554 at speed grades 8 and 7, against
133 MHz (a third above the 100 MHz alloc clock), with the static placer and seeds
1 and 2. The latest changes take out logic that the function does not need.
Yosys no longer builds a collision bypass behind the block RAMs, two compare
units share one operand difference, and the candidates of the merge carry 42
instead of 76 bits. TRELLIS_COMB falls from 4,652 to 4,129 and the flip-flops
from 7,098 to 6,381, with 4 EBR and 22 MULT18X18D as before. In the synthesis of
the whole design the four hull builders fall from 16,881 to 14,840 LUT
equivalents. All four runs meet 133 MHz, the tightest at 141.5 MHz (grade 7, seed
2), and the cycle counts are unchanged.

### Commands

The out-of-context runs used the script of the allocation units with a build
folder of their own, and `tools/ooc_summary.py` read the logs. The whole design
was synthesised with the project flow and its report split by unit. Yosys
0.69+post and nextpnr-0.11.1 were used.

```
OOC_BUILD=build/hull-area3/ooc-final bash flow/ooc/alloc.sh hull_builder
python3 tools/flow.py synth
python3 tools/unit_resources.py build/flow/synth/units.txt
```

### Before and after

The out-of-context results are given in the table below. The figures before are
those of the record of the cached points below, whose sources are unchanged, and
a new synthesis of those sources gives the same cell counts.

| Sources | Grade | Seed | Fmax (MHz) | TRELLIS_COMB | FF | EBR | MULT18X18D |
| --- | --- | --- | --- | --- | --- | --- | --- |
| before | 8 | 1 | 158.0 | 4,652 | 7,098 | 4 | 22 |
| before | 8 | 2 | 167.9 | 4,652 | 7,098 | 4 | 22 |
| before | 7 | 1 | 142.2 | 4,652 | 7,098 | 4 | 22 |
| before | 7 | 2 | 145.0 | 4,652 | 7,098 | 4 | 22 |
| after | 8 | 1 | 161.0 | 4,129 | 6,381 | 4 | 22 |
| after | 8 | 2 | 152.1 | 4,129 | 6,381 | 4 | 22 |
| after | 7 | 1 | 147.5 | 4,129 | 6,381 | 4 | 22 |
| after | 7 | 2 | 141.5 | 4,129 | 6,381 | 4 | 22 |

The cells of the out-of-context synthesis are given in the table below.

| Sources | LUT4 | CCU2C | TRELLIS_DPR16X4 | TRELLIS_FF |
| --- | --- | --- | --- | --- |
| before | 2,420 | 763 | 68 | 7,098 |
| after | 2,051 | 716 | 60 | 6,381 |

The four hull builders in the synthesis of the whole design are given in the
table below, as `tools/unit_resources.py` reports them (a CCU2C and a
TRELLIS_DPR16X4 count two LUT equivalents each).

| Sources | LUT4 | CCU2C | DPR16X4 | LUT equivalent | FF | EBR | MULT18 |
| --- | --- | --- | --- | --- | --- | --- | --- |
| before | 9,841 | 3,248 | 272 | 16,881 | 28,424 | 16 | 88 |
| after | 8,288 | 3,036 | 240 | 14,840 | 25,848 | 16 | 88 |

### Cause and fix

The unit was synthesised alone with `flow/synth.ys`, and every LUT4 was traced
forward to the flip-flops and cells it feeds. The cache AND-OR of stage 9 and the
P update take about 840 LUT4, as in the record below, and stay. The steps that
were kept are given in the table below, each measured on one channel after the
step before it (LUT equivalents as above).

| Step | LUT4 | CCU2C | DPR16X4 | FF | LUT equivalent |
| --- | --- | --- | --- | --- | --- |
| sources before | 2,466 | 812 | 68 | 7,106 | 4,226 |
| no collision bypass on the three block RAMs | -105 | | | -248 | 4,121 |
| no fetched point at cache position 0 | -70 | | | -1 | 4,051 |
| weighted sum cleared through its reset | -59 | | | | 3,992 |
| merge loads lengths from the read path | -39 | -9 | -4 | -128 | 3,927 |
| block index from the start fields | -13 | | -2 | -162 | 3,910 |
| histogram clear through register resets | -28 | | | | 3,882 |
| units 0 and 1 share P minus cached point 1 | +14 | -37 | | | 3,822 |
| pass count from the base index | -12 | -4 | -2 | -54 | 3,798 |
| FIFO pointers instead of a count | -20 | +6 | | -6 | 3,790 |
| merge compares the codes itself | | -8 | | -18 | 3,774 |
| top output point read from the merged list | -27 | -1 | | -20 | 3,745 |
| slot count instead of busy flags | -35 | | | -7 | 3,710 |

The RTL reads the old word when a read meets a write to the same address, so
Yosys put a bypass behind the point buffer and the histogram, 105 LUT4 of
multiplexers and address compares and 248 flip-flops of held write data.
No such read ever happens. A pass is read only after its count is registered, a
stack position only in another stage of its context or after its block, and a
bin only after the write of the entry before. The three block RAMs therefore
carry `no_rw_check`.

The cross product of a compare unit is the same whether P is measured from the
lower or the upper point of the pair. Unit 1 now measures it from cached point
1, so it takes the difference P minus cached point 1 of unit 0, and stage 0 has
five pairs of 54-bit and 16-bit subtracters instead of six. Its rises flag tells whether point 1
lies above point 2, and P lies above point 2 when either flag of units 0 and 1 is
set, because D never falls along the stack. A turn keeps at least one cached
point, so a refill never lands at position 0, and that position lost the
fetched point from its AND-OR.

The weighted sum and the histogram clear had a multiplexer or an AND in front of
an adder. The weighted sum is now cleared through the reset of its flip-flops in
the free clock three clocks after a block start, and the histogram's bin and
token registers are held at zero through the clear, so the clear writes their
sum.

The candidates of the merge lost the length, the block index, the pass count and
the rising flag. The merge loads the lengths of the head and the base from the
read path with their distortions, reads the block index from the start fields by
the slot of its head, takes the pass count as the head index less the base
index, and compares the head's code with the top output code itself. The top
output point is read from the merged list at its own position, so its registers
and the RECHECK state went. The candidate FIFO went from 76 to 42 bits. The
slots free up in the order they are taken, so a count replaces the eight busy
flags.

Two changes were tried and dropped. Taking the list position of a pop from
output_count instead of count_now, to shorten a path of the grade 7 runs, cost
10 LUT4. Fetching the base and then the head before every slow code would remove
the end multiplexer of the code pipeline (70 LUT4), but a removal whose head is
already known would take one clock more, and one whose base is the origin about
six more. That was estimated by hand and not built.

The worst paths of the grade 7 runs are given below. Both are control paths,
of the frame end and of the merge decision.

```
hull_builder g7 s1 (147.5 MHz)
  clk-to-q 0.46  segments.read_pointer_TRELLIS_FF_Q_3.Q
  setup    frame_end_pending_TRELLIS_FF_Q.LSR     1.86 ns logic, 4.92 ns routing
hull_builder g7 s2 (141.5 MHz)
  clk-to-q 0.46  output_some_TRELLIS_FF_Q.Q
  ...      act_pop, base_clear
  setup    output_some_TRELLIS_FF_Q.DI            1.29 ns logic, 5.78 ns routing
```

### Cycle counts

The cycle counts were measured again on the frames of the record below
(Verilator, `hull_builder_tb`, no input or output stalls) and are given in the
table below. No pipeline depth changed and every merge decision is taken in the
same clock as before.

| Frame | Passes | Cycles before | Cycles after |
| --- | --- | --- | --- |
| full size | 27,892 | 79,217 | 79,217 |
| worst case, 46 passes a block | 54,510 | 105,352 | 105,352 |
| merge frame | 6,918 | 55,245 | 55,245 |

### What this record does not show

Only seeds 1 and 2 were run. The same logic with two signals named differently
placed at 151.7, 160.4, 138.1 and 144.2 MHz, its grade 7 worst path running from
the list position through the merged list and the code compare into act_pop, so
the margin on grade 7 depends on the seed and the names. That no read meets a
write of the same word is argued from the RTL, and no assertion or formal check
covers it. The unit was not simulated as a netlist, for the reason given in the
first record below. The whole design was synthesised but not packed or placed,
so the TRELLIS_COMB of the whole design is not known, and a TRELLIS_DPR16X4 takes
about six TRELLIS_COMB there against the two LUT equivalents of the tables. The
earlier target of 3,800 TRELLIS_COMB is missed by 329.

## Cached points in ring registers

In this restructuring the points of the block contexts went round the hull ring
in registers instead of a distributed RAM, the cache selects became one-hot, the
code pipeline shifts its fractions in two MULT18X18D, and three smaller
structures lost their multiplexers or RAM. TRELLIS_COMB fell from 5,524 to 4,652
and the flip-flops rose from 3,789 to 7,098, with 4 EBR as before and 22 MULT18X18D
instead of 20. All four runs meet 133 MHz, the tightest at 142.2 MHz (grade 7,
seed 1), and the cycle counts are unchanged. The target of 3,800 TRELLIS_COMB is
not met.

### Commands

The runs used the out-of-context script of the allocation units with a build
folder of their own, and `tools/ooc_summary.py` read the logs. Yosys 0.69+post
and nextpnr-0.11.1 were used.

```
OOC_BUILD=build/hull-area2/ooc-r4 bash flow/ooc/alloc.sh hull_builder
```

The script runs the steps below, two place-and-route runs at a time.

```
yosys -p "read_slang -D SYNTHESIS <rtl/hull sources> --top hull_builder; synth_ecp5 -nowidelut -top hull_builder -json hull_builder.json; stat"
nextpnr-ecp5 --85k --package CABGA554 --speed <8|7> --out-of-context --placer static \
  --seed <1|2> --freq 133 --json hull_builder.json --report <run>.report.json \
  --detailed-timing-report --log <run>.log --quiet
```

### Before and after

The table below compares the committed sources before this work (figures of
the earlier record below, whose synthesis gives the same cell counts) with the
final sources. TRELLIS_COMB counts LUT4s, both halves of every carry cell and the
LUTs of distributed RAM, including its write port.

| Sources | Grade | Seed | Fmax (MHz) | TRELLIS_COMB | FF | EBR | MULT18X18D |
| --- | --- | --- | --- | --- | --- | --- | --- |
| before | 8 | 1 | 161.8 | 5,524 | 3,789 | 4 | 20 |
| before | 8 | 2 | 167.5 | 5,524 | 3,789 | 4 | 20 |
| before | 7 | 1 | 138.4 | 5,524 | 3,789 | 4 | 20 |
| before | 7 | 2 | 150.4 | 5,524 | 3,789 | 4 | 20 |
| after | 8 | 1 | 158.0 | 4,652 | 7,098 | 4 | 22 |
| after | 8 | 2 | 167.9 | 4,652 | 7,098 | 4 | 22 |
| after | 7 | 1 | 142.2 | 4,652 | 7,098 | 4 | 22 |
| after | 7 | 2 | 145.0 | 4,652 | 7,098 | 4 | 22 |

The synthesis cells of the unit are given in the table below.

| Sources | LUT4 | CCU2C | TRELLIS_DPR16X4 | TRELLIS_FF |
| --- | --- | --- | --- | --- |
| before | 2,656 | 779 | 168 | 3,789 |
| after | 2,420 | 763 | 68 | 7,098 |

### Cause and fix

The context RAM held the 350 bits of points of the ten ring contexts in 88
TRELLIS_DPR16X4, about 528 TRELLIS_COMB. The points now go round the ring in
nine more registers beside the control (3,150 flip-flops, of which P alone is
630), and the stage 9 multiplexers read the registers of stage 9. A variant that
keeps the four cached points in the RAM and only P in registers was synthesised,
but neither simulated nor placed. It has 2,463 LUT4, 763 CCU2C, 138
TRELLIS_DPR16X4 and 4,620 flip-flops, so it would take about 420 TRELLIS_COMB
more than the sources of that time and 2,520 fewer flip-flops.

The cache multiplexers of stage 9 were measured by tying their selects to
constants, which removed 912 LUT4. With the points in registers, the selects
are registered one-hot in stage 8 and each cached point is an AND-OR of the
points that can reach its position, which saved 79 LUT4. A block start selects
nothing for position 0, so the origin needs no multiplexer of its own. One-hot
selects had made the select path the worst path in the earlier work, when the
points came out of the RAM. Before the change of the code pipeline, the worst
path of grade 7 seed 2 (143.5 MHz) ran from the ring slot through the start
lookup into the select of position 0.

The code pipeline took the seven bits below the leading one of dD and of dL
from a registered 16-bit window, with an 8-to-1 multiplexer for each bit. A
MULT18X18D now shifts each window left by 7 - m, and its input and output
registers take the places of the window and logarithm registers, so the
pipeline keeps its six clocks. This saved 45 LUT4 and 42 flip-flops for two
MULT18X18D.

The tag of the code pipeline passes five registers instead of an 8-word RAM
(12 TRELLIS_DPR16X4). The histogram stage kept the sum of the bins at or above
F + 1 beside the margin, but used it only as a copy of the margin during a floor
step, and a byte count of bin F + 1 that was never read. Only the margin is kept
now, and a floor step takes the new bin F + 1 off it. The distortions of
the merge core have one source each (the read path), and their loads are now
written as enables, which removed 63 LUT4 of hold multiplexers.

Three changes were tried and dropped. Splitting the weighted sum into an adder
and a copy cleared by a synchronous reset cost 20 LUT4 more. Writing the
product sum of the weighting on its upper bits only changed nothing, because
synthesis already trims it. A single adder with a carry input for both margin
updates of the histogram stage saved 16 CCU2C but cost 45 LUT4. The first placed
version, with binary selects and
the merge loads as before, gave 4,839 TRELLIS_COMB at 168.2, 160.9, 145.7 and
146.2 MHz, and the version before the change of the code pipeline gave 4,697
TRELLIS_COMB and 7,140 flip-flops at 168.7, 163.5, 140.0 and 143.5 MHz. The
worst paths of the final grade 7
runs both start at the stack index EBR, whose output without its register takes
5.05 ns, as in the earlier work.

```
hull_builder g7 s1 (142.2 MHz)
  clk-to-q 5.05  stack_index.0.0.DOB5
  setup    read_index3_TRELLIS_FF_Q.DI        5.46 ns logic, 1.57 ns routing
hull_builder g7 s2 (145.0 MHz)
  clk-to-q 5.05  stack_index.0.0.DOB2
  setup    read_index3_TRELLIS_FF_Q_3.DI      5.46 ns logic, 1.43 ns routing
```

### Cycle counts

The cycle counts are given in the table below, from the first input record to
the frame end, without input or output stalls (Verilator, `hull_builder_tb`).
The full-size frame is the 1920 x 1080 frame of the test vectors (seed 1, four
layers), the worst-case frame has 46 passes in each of its 1,185 blocks
(`tools/hull_vectors.py worst`), and the merge frame has 300 blocks with pass
slopes within a few code steps of each other (`tools/hull_vectors.py merge`).
The counts before are those of the earlier record. The counts after were
measured again and are the same, because no pipeline depth changed.

| Frame | Passes | Cycles before | Cycles after | Cycles a pass after |
| --- | --- | --- | --- | --- |
| full size | 27,892 | 79,217 | 79,217 | 2.84 |
| worst case, 46 passes a block | 54,510 | 105,352 | 105,352 | 1.93 |
| merge frame | 6,918 | 55,245 | 55,245 | 7.99 |

The merge frame still misses the bound of one record every 4.8 cycles of
section 6.12, as before this work (see below).

### What this record does not show

The 3,800 TRELLIS_COMB target is missed by 852. The largest remaining parts are
the cache AND-OR of stage 9 (about 830 LUT4, estimated from the measurement
above less the one-hot saving), the compare arithmetic (three units of 90
CCU2C and 19 LUT4 each, synthesised alone), the twelve stage 0 subtracters (210
CCU2C) and the code pipeline (42 CCU2C and 222 LUT4 alone). The first three
follow from the three compare units of the stack stage. A cache in four banks
with a fourth compare unit was only estimated by hand, and not built. Its bank
write multiplexers, the fourth unit and two more subtracters would take back
most of what the AND-OR gives.

The flip-flops rise by 3,309 a unit, 13,236 for the four channels, and the
MULT18X18D by 2 a unit. The multiplier count of section 6.3 (20 a channel) does
not yet include the two of the code pipeline. The MULT18X18D mapping of the
code pipeline was not simulated as a netlist beside its RTL. It uses the same
`dsp_product` block as the compare units, whose mapping is simulated in
`tests/test_rtl_hull.py`. The effect on
the placement of the whole design was not checked, and the unit was not placed
inside the full device. Only seeds 1 and 2 were run. The ports of an
out-of-context run are unconstrained, so input and output delays are not part
of these figures.

## First restructuring

The sections below are the record of the first restructuring, which took the
unit from 5,900 to 5,524 TRELLIS_COMB and from 10,762 to 3,789 flip-flops, with
the figures of that time. Its final sources are the "before" of the record of
the cached points above.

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

### Cause and fix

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

### Iterations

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

### Cycle counts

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

### What this record does not show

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
