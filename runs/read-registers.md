# Read word registers of the read clients

## Cause

The routed whole design of runs/pnr-grade8.md (floorplan, seed 1, grade 8) reaches
clk_mem at 93.04 MHz against 125. Its worst mem path leaves the controller's read
register (`memory.controller.read_data`, tile row 2) and reaches the channel 0 slot
reader at row 65, with 6.28 ns of routing on one net and then the reader's balance
carry chain. The floorplan puts the four allocation channels in four quadrants, so
the one read bus has loads in every corner of the device.

## Fix

Each read client now registers the read word and its valid at its input: the four
slot readers (`slot_reader`) and the assembler's packet-stream and body readers
(`stream_top`). The registers carry the keep attribute, because without it Yosys
merges registers with one input into a single copy. A two-instance test design run
through `synth_ecp5` with the flow's options gave 7 flip-flops without the
attribute and 15 with it. Every client counts its words as they leave its own
register, and the arbiter and the occupancy counter count requests and controller
commands only, so no count or credit changed. The reader checks its FIFO room two
cycles after the last word of a burst, when that word is already in the fill.

## Results

`python3 tools/flow.py synth` on commit e1a7799 gives the cell counts below, against
the synthesis of the sources of commit 522d600.

| Cell | 522d600 | e1a7799 | Change |
| --- | --- | --- | --- |
| TRELLIS_FF | 57,960 | 58,158 | +198 |
| LUT4 | 39,281 | 39,295 | +14 |
| CCU2C | 9,853 | 9,868 | +15 |

The 198 flip-flops are six copies of 33 bits. In the netlist every copy of the read
word takes its 32 inputs from `memory.controller.read_data`, its 192 flip-flops are
distinct and each carries the keep attribute, and each valid register takes its own
port's `read_valid`. `tests/test_flow.py` checks the copies on every synthesis.

Standing alone, `slot_reader` with `synth_ecp5 -nowidelut` went from 146 LUT4, 42
CCU2C and 135 flip-flops to 147 LUT4, 42 CCU2C and 168 flip-flops.

## Not run

The design has not been placed and routed with the registers, so the effect on
clk_mem is not measured. The standalone reader gained one LUT4, and the other LUT4
and CCU2C changes of the whole design were not traced to a cause.
