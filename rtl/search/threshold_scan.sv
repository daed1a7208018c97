// ============================================================================
// threshold_scan.sv : lane compares, masked adder trees, candidate sums
// ============================================================================

// Tree k sums the lane values that its mask lets through. In a scan lane j
// passes its length to tree k when code > thresholds[k], so every sum counts
// all stored entries above its candidate. A walk runs with thresholds t,
// t(l-1) and t, and its row word is the difference of the entries above t
// and those above t(l-1): bytes from trees 0 and 1, passes from two 6-bit
// fields of tree 2. In a compaction the window holds one entry, and trees
// 0, 1 and 2 carry its length, code and pass count, and row_keep tells
// whether its bin is at or above the floor. While a raise is searched every
// length reads as 1.
module threshold_scan #(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 reset,

  input  logic [LANES*36-1:0]  read_data,
  input  logic [LANES-1:0]     lane_valid,
  input  logic                 lane_row,
  input  logic [3*14-1:0]      thresholds,
  input  logic                 walk,
  input  logic                 compact,
  input  logic                 count_entries,
  input  logic                 clear,
  input  logic [8:0]           floor,

  output logic [3*27-1:0]      sums,
  output logic [15:0]          row_bytes,
  output logic [5:0]           row_passes,
  output logic [13:0]          row_code,
  output logic                 row_keep
);

  localparam int LEVELS = $clog2(LANES);
  localparam int TREES  = 3;

  // code > threshold as the borrow of threshold - code, which maps to the
  // carry chain alone, where a relational operator also takes LUTs
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic above_threshold(input logic [13:0] code, input logic [13:0] threshold);
    logic [14:0] difference;
    difference = {1'b0, threshold} - {1'b0, code};
    return difference[14];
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
  // read_data comes from the output registers of the pool EBR. The compare
  // results are registered with the word, and the valid flags meet them
  // split by mode, so that every leaf reset below is one LUT after a
  // register.
  logic [LANES*36-1:0] landed;
  logic [LANES-1:0]    above [0:TREES-1];
  logic [LANES-1:0]    valid3;
  logic [LANES-1:0]    moved;     // compaction entry
  logic [LANES-1:0]    active;    // scan or walk entry
  logic [LANES-1:0]    walked;    // walk entry
  logic [LANES-1:0]    measured;  // scan entry counted by its length
  logic                row3, row4, row5;

  always_ff @(posedge clk) begin
    row3   <= lane_row && !reset;
    row4   <= row3 && !reset;
    row5   <= row4 && !reset;
    landed <= read_data;
    valid3 <= lane_valid;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < TREES; k++)
        above[k][lane] <= above_threshold(read_data[lane*36+22 +: 14], thresholds[k*14 +: 14]);
      moved[lane]    <= valid3[lane] && compact;
      active[lane]   <= valid3[lane] && !compact;
      walked[lane]   <= valid3[lane] && walk;
      measured[lane] <= valid3[lane] && !compact && !walk && !count_entries;
    end
  end

  // ------------------------------------------------------------------
  // Compares and masked leaves
  // ------------------------------------------------------------------
  // Each leaf is cleared through the flip-flop reset, so a mask costs one
  // LUT a group of bits instead of one a bit. The pass fields of tree 2
  // never carry into each other, because a window holds entries of one
  // block and a block has at most 46 passes.
  logic [LANES*16-1:0] leaf [0:TREES-1];

  always_ff @(posedge clk)
    for (int lane = 0; lane < LANES; lane++) begin
      logic [13:0] code;
      logic [15:0] length;
      logic [5:0]  passes;
      logic        above0, above1, above2;
      logic        take0, take1, take2;
      code   = landed[lane*36+22 +: 14];
      length = landed[lane*36+6 +: 16];
      passes = landed[lane*36 +: 6];
      above0 = above[0][lane];
      above1 = above[1][lane];
      above2 = above[2][lane];
      take0  = moved[lane] || (active[lane] && above0);
      take1  = moved[lane] || (active[lane] && above1);
      take2  = moved[lane] || (active[lane] && above2);

      if (!take0) leaf[0][lane*16] <= 1'b0;
      else        leaf[0][lane*16] <= length[0] || count_entries;
      if (!take0 || count_entries) leaf[0][lane*16+1 +: 15] <= 15'd0;
      else                         leaf[0][lane*16+1 +: 15] <= length[15:1];

      if (!take1) leaf[1][lane*16] <= 1'b0;
      else        leaf[1][lane*16] <= compact ? code[0] : length[0] || count_entries;
      if (!take1 || count_entries) leaf[1][lane*16+1 +: 13] <= 13'd0;
      else                         leaf[1][lane*16+1 +: 13] <= compact ? code[13:1] : length[13:1];
      if (!(active[lane] && above1) || count_entries) leaf[1][lane*16+14 +: 2] <= 2'd0;
      else                                            leaf[1][lane*16+14 +: 2] <= length[15:14];

      if (!take2) leaf[2][lane*16] <= 1'b0;
      else        leaf[2][lane*16] <= (walk || compact) ? passes[0] : length[0] || count_entries;
      if (!take2 || count_entries) leaf[2][lane*16+1 +: 5] <= 5'd0;
      else                         leaf[2][lane*16+1 +: 5] <= (walk || compact) ? passes[5:1] : length[5:1];
      if (!((measured[lane] && above2) || (walked[lane] && above1))) leaf[2][lane*16+6 +: 6] <= 6'd0;
      else                                                          leaf[2][lane*16+6 +: 6] <= walk ? passes : length[11:6];
      if (!(measured[lane] && above2)) leaf[2][lane*16+12 +: 4] <= 4'd0;
      else                             leaf[2][lane*16+12 +: 4] <= length[15:12];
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
        assign node = leaf[k];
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
  // The entries above t(l-1) are a subset of those above t, so the row
  // differences are never negative.
  always_ff @(posedge clk) begin
    for (int k = 0; k < TREES; k++) begin
      if (clear)
        sums[k*27 +: 27] <= 27'd0;
      else if (row_delay[LEVELS-1])
        sums[k*27 +: 27] <= sums[k*27 +: 27] + 27'(tree_out[k]);
    end
    row_bytes  <= compact ? tree_out[0][15:0] : tree_out[0][15:0] - tree_out[1][15:0];
    row_passes <= tree_out[2][5:0] - tree_out[2][11:6];
    row_code   <= tree_out[1][13:0];
    row_keep   <= !below_floor(tree_out[1][13:6], floor);
  end

endmodule
