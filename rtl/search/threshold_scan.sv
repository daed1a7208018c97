// ============================================================================
// threshold_scan.sv : lane compares, masked adder trees, candidate sums
// ============================================================================

// Tree k sums the lane values that its mask lets through. In a scan both
// ports of a lane carry the same entry, and trees 0, 1 and 2 take its length
// when the code is above thresholds 0, 2 and 1, so every sum counts all
// stored entries above its candidate. A walk runs with thresholds t, t(l-1)
// and t and reads two entries a lane. The entries with t < code <= t(l-1)
// pass, tree 0 summing the port B lengths, tree 1 the port A lengths and
// tree 2 the pass counts of both in two 6-bit fields. In a compaction the
// window holds one port B entry, tree 0 carries its length, tree 1 the top
// four bits of its code and tree 2 the rest of the code and its pass count,
// and row_keep tells whether its bin is at or above the floor. While a raise
// is searched every length reads as 1.
module threshold_scan #(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 reset,

  input  logic [LANES*36-1:0]  read_data_a,
  input  logic [LANES*36-1:0]  read_data_b,
  input  logic [LANES-1:0]     lane_valid_a,
  input  logic [LANES-1:0]     lane_valid_b,
  input  logic                 lane_row,
  input  logic [3*14-1:0]      inverted_thresholds,
  input  logic [2:0]           inclusive,
  input  logic                 walk,
  input  logic                 compact,
  input  logic                 count_entries,
  input  logic                 clear,
  input  logic                 compare,
  input  logic [26:0]          inverted_target,
  input  logic [8:0]           floor,

  output logic [2:0]           over,
  output logic [15:0]          row_bytes,
  output logic [5:0]           row_passes,
  output logic [13:0]          row_code,
  output logic                 row_keep
);

  localparam int LEVELS = $clog2(LANES);
  localparam int TREES  = 3;

  // The thresholds arrive inverted, so that code > threshold is the carry
  // out of code + ~threshold, and code >= threshold the same carry with the
  // carry input set. Both map to the carry chain alone.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic above_threshold(input logic [13:0] code, input logic [13:0] inverted,
                                           input logic at_or_above);
    logic [14:0] total;
    total = {1'b0, code} + {1'b0, inverted} + 15'(at_or_above);
    return total[14];
  endfunction

  function automatic logic below_floor(input logic [7:0] bin, input logic [8:0] floor_bin);
    logic [9:0] difference;
    difference = {2'b00, bin} - {1'b0, floor_bin};
    return difference[9];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // ------------------------------------------------------------------
  // Compares and lane modes
  // ------------------------------------------------------------------
  // The read words come from the output registers of the pool EBR. Each
  // leaf mask is formed from the compares and the valid flag of its port and
  // registered with the words, so that the leaf resets below come straight
  // from registers. In a walk the range test of each entry is formed here
  // from its two compares. A count scan loads every word as 1 through the
  // set and reset of these registers.
  logic [LANES*16-1:0] length_b, length_a;
  logic [LANES*16-1:0] fields;
  logic [LANES-1:0]    skip0, skip1, skip_low, skip_high;
  logic [LANES-1:0]    valid3_a, valid3_b;
  logic                row3, row4, row5;

  always_ff @(posedge clk) begin
    row3     <= lane_row && !reset;
    row4     <= row3 && !reset;
    row5     <= row4 && !reset;
    valid3_a <= lane_valid_a;
    valid3_b <= lane_valid_b;
    for (int lane = 0; lane < LANES; lane++) begin
      logic [13:0] code_a, code_b;
      logic [15:0] bytes_b;
      logic [5:0]  passes_a, passes_b;
      logic        b0, b1, a1, a2;
      code_a   = read_data_a[lane*36+22 +: 14];
      code_b   = read_data_b[lane*36+22 +: 14];
      bytes_b  = read_data_b[lane*36+6 +: 16];
      passes_a = read_data_a[lane*36 +: 6];
      passes_b = read_data_b[lane*36 +: 6];
      b0 = above_threshold(code_b, inverted_thresholds[0 +: 14], inclusive[0]);
      b1 = above_threshold(code_b, inverted_thresholds[14 +: 14], inclusive[1]);
      a1 = above_threshold(code_a, inverted_thresholds[14 +: 14], inclusive[1]);
      a2 = above_threshold(code_a, inverted_thresholds[28 +: 14], inclusive[2]);

      skip0[lane]     <= !(valid3_b[lane] && b0 && !(walk && b1));
      skip1[lane]     <= !(valid3_a[lane] && a2 && !(walk && a1));
      skip_low[lane]  <= !(valid3_b[lane] && (walk ? b0 && !b1 : b1));
      skip_high[lane] <= !(valid3_a[lane] && (walk ? a2 && !a1 : a1));

      if (count_entries) begin
        length_b[lane*16 +: 16] <= 16'd1;
        fields[lane*16+8 +: 8]  <= 8'd0;
        fields[lane*16 +: 6]    <= 6'd1;
      end else begin
        length_b[lane*16 +: 16] <= bytes_b;
        fields[lane*16+8 +: 6]  <= walk ? passes_a : compact ? code_b[7:2] : bytes_b[13:8];
        fields[lane*16 +: 6]    <= walk || compact ? passes_b : bytes_b[5:0];
      end
      if (count_entries || walk) begin
        fields[lane*16+14 +: 2] <= 2'd0;
        fields[lane*16+6 +: 2]  <= 2'd0;
      end else begin
        fields[lane*16+14 +: 2] <= compact ? code_b[9:8] : bytes_b[15:14];
        fields[lane*16+6 +: 2]  <= compact ? code_b[1:0] : bytes_b[7:6];
      end

      if (count_entries)
        length_a[lane*16 +: 4] <= 4'd1;
      else
        length_a[lane*16 +: 4] <= compact ? code_b[13:10] : read_data_a[lane*36+6 +: 4];
      if (count_entries || compact)
        length_a[lane*16+4 +: 12] <= 12'd0;
      else
        length_a[lane*16+4 +: 12] <= read_data_a[lane*36+10 +: 12];
    end
  end

  // ------------------------------------------------------------------
  // Masked leaves
  // ------------------------------------------------------------------
  // Each leaf is cleared through the flip-flop reset, so a mask costs no
  // LUT. The pass fields of tree 2 (bits 5:0 for port B, 13:8 for port A)
  // never carry into each other, because a window holds entries of one
  // block and a block has at most 46 passes. In a walk bits 7:6 and 15:14
  // are cleared. Port B of a lane below the window offset reads a row that
  // may hold no entry, and its length bits in the high half would make a
  // simulator's sum of tree 2 unknown.
  logic [LANES*16-1:0] leaf0, leaf1, leaf2;

  // Outside a walk port A's valid flags equal port B's. A compaction runs
  // with every threshold at 0 inclusive, so its entry passes every compare.
  always_ff @(posedge clk)
    for (int lane = 0; lane < LANES; lane++) begin
      if (skip0[lane])     leaf0[lane*16 +: 16]   <= 16'd0;
      else                 leaf0[lane*16 +: 16]   <= length_b[lane*16 +: 16];
      if (skip1[lane])     leaf1[lane*16 +: 16]   <= 16'd0;
      else                 leaf1[lane*16 +: 16]   <= length_a[lane*16 +: 16];
      if (skip_low[lane])  leaf2[lane*16 +: 8]    <= 8'd0;
      else                 leaf2[lane*16 +: 8]    <= fields[lane*16 +: 8];
      if (skip_high[lane]) leaf2[lane*16+8 +: 8]  <= 8'd0;
      else                 leaf2[lane*16+8 +: 8]  <= fields[lane*16+8 +: 8];
    end

  // ------------------------------------------------------------------
  // Adder trees, one registered level a clock
  // ------------------------------------------------------------------
  // Every level is registered, because synthesis merges chained adders into
  // a compressor tree of LUTs, which costs more than the registers.
  logic [16+LEVELS-1:0] tree_out [0:TREES-1];
  logic [LEVELS-1:0]    row_delay;

  always_ff @(posedge clk)
    row_delay <= reset ? '0 : {row_delay[LEVELS-2:0], row5};

  for (genvar k = 0; k < TREES; k++) begin : candidate
    for (genvar level = 0; level <= LEVELS; level++) begin : stage
      logic [(LANES >> level)*(16+level)-1:0] node;
      if (level == 0) begin : leaves
        if (k == 0) begin : port_b
          assign node = leaf0;
        end else if (k == 1) begin : port_a
          assign node = leaf1;
        end else begin : fields
          assign node = leaf2;
        end
      end else begin : adders
        always_ff @(posedge clk)
          for (int index = 0; index < (LANES >> level); index++)
            node[index*(16+level) +: 16+level] <=
              {1'b0, stage[level-1].node[(2*index)*(15+level) +: 15+level]} +
              {1'b0, stage[level-1].node[(2*index+1)*(15+level) +: 15+level]};
      end
    end
    assign tree_out[k] = stage[LEVELS].node;
  end

  // ------------------------------------------------------------------
  // Candidate accumulators and the row word
  // ------------------------------------------------------------------
  // A frame holds fewer than 2^27 bytes of segments, so the sums never wrap.
  // After the last row one compare step adds the inverted target to every
  // sum, and bit 27 then tells that the candidate's bytes exceed the target.
  // A walk window lies in one block, so its byte sum fits 16 bits.
  for (genvar k = 0; k < TREES; k++) begin : sum
    /* verilator lint_off UNUSEDSIGNAL */
    logic [27:0] total;
    /* verilator lint_on UNUSEDSIGNAL */

    limit_accumulator #(.WIDTH(27), .ADDEND(16 + LEVELS)) accumulator (
      .clk(clk), .clear(clear), .add(row_delay[LEVELS-1]), .compare(compare),
      .addend(tree_out[k]), .inverted_limit(inverted_target), .total(total));

    assign over[k] = total[27];
  end

  // A compaction takes its length from tree 0 and its passes from bits 5:0
  // of tree 2 alone.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0] bytes_total;
  logic [6:0]  passes_total;
  /* verilator lint_on UNUSEDSIGNAL */

  select_adder #(.WIDTH(16)) bytes_sum (
    .a(tree_out[0][15:0]), .b(16'd0), .c(tree_out[1][15:0]), .select(compact), .carry(1'b0),
    .sum(bytes_total));

  select_adder #(.WIDTH(6)) passes_sum (
    .a(tree_out[2][5:0]), .b(6'd0), .c(tree_out[2][13:8]), .select(compact), .carry(1'b0),
    .sum(passes_total));

  always_ff @(posedge clk) begin
    row_bytes  <= bytes_total[15:0];
    row_passes <= passes_total[5:0];
    row_code   <= {tree_out[1][3:0], tree_out[2][15:6]};
    row_keep   <= !below_floor({tree_out[1][3:0], tree_out[2][15:12]}, floor);
  end

endmodule

// ============================================================================
// select_adder : a plus b or c, the choice inside the carry chain
// ============================================================================

// sum = a + (select ? b : c) + carry, the carry out in the top bit.
// Synthesis builds the chain from CCU2C, because only then does the choice
// sit in the carry cells' own LUTs instead of a LUT a bit in front of the
// chain. With a = 0 it is a multiplexer with an increment behind it.
module select_adder #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  input  logic             select,
  input  logic             carry,
  output logic [WIDTH:0]   sum
);

`ifdef SYNTHESIS

  // Half 0 feeds the carry in, half 1 + i holds bit i and half WIDTH + 1
  // the carry out. A data half adds A to B when D is high and to C when D is
  // low, and its generate term is A.
  localparam int CELLS = (WIDTH + 3) / 2;
  localparam logic [15:0] DATA_INIT = 16'h665A;
  localparam logic [15:0] FEED_INIT = 16'h000A;

  logic [2*CELLS-1:0] half_a, half_b, half_c, half_d, half_sum;
  logic [CELLS:0]     chain;

  assign chain[0] = 1'b0;

  for (genvar half = 0; half < 2 * CELLS; half++) begin : halves
    if (half == 0) begin : feed
      assign half_a[half] = carry;
      assign half_b[half] = carry;
      assign half_c[half] = 1'b1;
      assign half_d[half] = 1'b1;
    end else if (half <= WIDTH) begin : data
      assign half_a[half] = a[half-1];
      assign half_b[half] = b[half-1];
      assign half_c[half] = c[half-1];
      assign half_d[half] = select;
      assign sum[half-1]  = half_sum[half];
    end else begin : top
      assign half_a[half] = 1'b0;
      assign half_b[half] = 1'b0;
      assign half_c[half] = 1'b0;
      assign half_d[half] = 1'b0;
      if (half == WIDTH + 1) begin : carry
        assign sum[WIDTH] = half_sum[half];
      end
    end
  end

  for (genvar index = 0; index < CELLS; index++) begin : cells
    CCU2C #(
      .INIT0     (index == 0 ? FEED_INIT : DATA_INIT),
      .INIT1     (DATA_INIT),
      .INJECT1_0 ("NO"),
      .INJECT1_1 ("NO")
    ) carry_cell (
      .CIN  (chain[index]),
      .A0   (half_a[2*index]),   .B0 (half_b[2*index]),   .C0 (half_c[2*index]),   .D0 (half_d[2*index]),
      .A1   (half_a[2*index+1]), .B1 (half_b[2*index+1]), .C1 (half_c[2*index+1]), .D1 (half_d[2*index+1]),
      .S0   (half_sum[2*index]),
      .S1   (half_sum[2*index+1]),
      .COUT (chain[index+1])
    );
  end

`else

  assign sum = {1'b0, a} + {1'b0, select ? b : c} + (WIDTH+1)'(carry);

`endif

endmodule

// ============================================================================
// add_subtract : a plus or minus b on one carry chain
// ============================================================================

// sum = a + b, or a - b when subtract is set, the carry out in the top bit.
// The choice is the carry input and an input of every carry cell's LUT, so
// one chain serves both.
module add_subtract #(
  parameter int WIDTH = 15
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             subtract,
  output logic [WIDTH:0]   sum
);

`ifdef SYNTHESIS

  // Half 0 feeds subtract in as the carry, half 1 + i holds bit i and half
  // WIDTH + 1 the carry out. A data half has D high and adds A to B, or to
  // ~B when C is high, and its generate term is A.
  localparam int CELLS = (WIDTH + 3) / 2;
  localparam logic [15:0] DATA_INIT = 16'h96AA;
  localparam logic [15:0] FEED_INIT = 16'h000A;

  logic [2*CELLS-1:0] half_a, half_b, half_c, half_d, half_sum;
  logic [CELLS:0]     chain;

  assign chain[0] = 1'b0;

  for (genvar half = 0; half < 2 * CELLS; half++) begin : halves
    if (half == 0) begin : feed
      assign half_a[half] = subtract;
      assign half_b[half] = subtract;
      assign half_c[half] = 1'b1;
      assign half_d[half] = 1'b1;
    end else if (half <= WIDTH) begin : data
      assign half_a[half] = a[half-1];
      assign half_b[half] = b[half-1];
      assign half_c[half] = subtract;
      assign half_d[half] = 1'b1;
      assign sum[half-1]  = half_sum[half];
    end else begin : top
      assign half_a[half] = 1'b0;
      assign half_b[half] = 1'b0;
      assign half_c[half] = 1'b0;
      assign half_d[half] = 1'b1;
      if (half == WIDTH + 1) begin : carry
        assign sum[WIDTH] = half_sum[half];
      end
    end
  end

  for (genvar index = 0; index < CELLS; index++) begin : cells
    CCU2C #(
      .INIT0     (index == 0 ? FEED_INIT : DATA_INIT),
      .INIT1     (DATA_INIT),
      .INJECT1_0 ("NO"),
      .INJECT1_1 ("NO")
    ) carry_cell (
      .CIN  (chain[index]),
      .A0   (half_a[2*index]),   .B0 (half_b[2*index]),   .C0 (half_c[2*index]),   .D0 (half_d[2*index]),
      .A1   (half_a[2*index+1]), .B1 (half_b[2*index+1]), .C1 (half_c[2*index+1]), .D1 (half_d[2*index+1]),
      .S0   (half_sum[2*index]),
      .S1   (half_sum[2*index+1]),
      .COUT (chain[index+1])
    );
  end

`else

  assign sum = {1'b0, a} + {1'b0, subtract ? ~b : b} + (WIDTH+1)'(subtract);

`endif

endmodule

// ============================================================================
// limit_accumulator : accumulator with a compare step on its chain
// ============================================================================

// A compare step adds the inverted limit instead of the addend, so the top
// bit turns 1 exactly when the total was above the limit, and the compare
// needs no chain of its own. The total must stay below 2^WIDTH.
module limit_accumulator #(
  parameter int WIDTH  = 27,
  parameter int ADDEND = 19
) (
  input  logic              clk,
  input  logic              clear,
  input  logic              add,
  input  logic              compare,
  input  logic [ADDEND-1:0] addend,
  input  logic [WIDTH-1:0]  inverted_limit,
  output logic [WIDTH:0]    total
);

  logic [WIDTH:0] next;

  select_adder #(.WIDTH(WIDTH)) chain (
    .a(total[WIDTH-1:0]), .b(WIDTH'(addend)), .c(inverted_limit), .select(add), .carry(1'b0),
    .sum(next));

  always_ff @(posedge clk)
    if (clear)
      total <= '0;
    else if (add || compare)
      total <= next;

endmodule
