// ============================================================================
// threshold_scan.sv : lane compares, masked adder trees, candidate sums
// ============================================================================

// Tree k sums the lane values that its mask lets through. In a scan both
// ports of a lane carry the same entry, and tree k takes its length when
// code > thresholds[k], so every sum counts all stored entries above its
// candidate. A walk runs with thresholds t, t(l-1) and t and reads two
// entries a lane. The entries with t < code <= t(l-1) pass, tree 0 summing
// the port B lengths, tree 1 the port A lengths and tree 2 the pass counts
// of both in two 6-bit fields. In a compaction the window holds one port B
// entry, tree 0 carries its length, tree 1 the top four bits of its code and
// tree 2 the rest of the code and its pass count, and row_keep tells whether
// its bin is at or above the floor. While a raise is searched every length
// reads as 1.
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
  // The read words come from the output registers of the pool EBR. The
  // compare results and the words of each tree are registered together,
  // and the valid flags meet them split by mode, so that every leaf reset
  // below is at most two LUTs after a register. In a walk the range test of
  // each entry is formed here from its two compares.
  logic [LANES*16-1:0] length_b, length_a;
  logic [LANES*16-1:0] fields;
  logic [LANES-1:0]    above0, above1, above2, above_low;
  logic [LANES-1:0]    valid3_a, valid3_b;
  logic [LANES-1:0]    moved;     // compaction entry
  logic [LANES-1:0]    active;    // scan or walk entry of port B
  logic [LANES-1:0]    scanned;   // scan or compaction entry of port B
  logic [LANES-1:0]    walked;    // walk entry of port A
  logic [LANES-1:0]    upper;     // scan entry by length or walk entry of port A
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
      b0 = above_threshold(code_b, thresholds[0 +: 14]);
      b1 = above_threshold(code_b, thresholds[14 +: 14]);
      a1 = above_threshold(code_a, thresholds[14 +: 14]);
      a2 = above_threshold(code_a, thresholds[28 +: 14]);

      above0[lane]    <= b0 && !(walk && b1);
      above1[lane]    <= b1 || compact;
      above2[lane]    <= a2 && !(walk && a1);
      above_low[lane] <= walk ? b0 && !b1 : a2;

      length_b[lane*16 +: 16] <= bytes_b;
      length_a[lane*16 +: 16] <= {read_data_a[lane*36+10 +: 12],
                                  compact ? code_b[13:10] : read_data_a[lane*36+6 +: 4]};
      fields[lane*16 +: 16]   <= {compact ? code_b[9:6] : bytes_b[15:12],
                                  walk ? passes_a : compact ? code_b[5:0] : bytes_b[11:6],
                                  walk || compact ? passes_b : bytes_b[5:0]};

      moved[lane]    <= valid3_b[lane] && compact;
      active[lane]   <= valid3_b[lane] && !compact;
      scanned[lane]  <= valid3_b[lane] && !walk;
      walked[lane]   <= valid3_a[lane] && walk;
      upper[lane]    <= (valid3_b[lane] && !compact && !walk && !count_entries) || (valid3_a[lane] && walk);
    end
  end

  // ------------------------------------------------------------------
  // Masked leaves
  // ------------------------------------------------------------------
  // Each leaf is cleared through the flip-flop reset, so a mask costs one
  // LUT a group of bits instead of one a bit. The pass fields of tree 2
  // never carry into each other, because a window holds entries of one
  // block and a block has at most 46 passes. In a walk tree 2 also takes
  // port B length bits above the pass fields, which reach no result.
  logic [LANES*16-1:0] leaf0, leaf1, leaf2;

  always_ff @(posedge clk)
    for (int lane = 0; lane < LANES; lane++) begin
      logic [15:0] bytes_a, bytes_b;
      logic [15:0] field;
      logic        take0, take1, take_low, take_high;
      bytes_a   = length_a[lane*16 +: 16];
      bytes_b   = length_b[lane*16 +: 16];
      field     = fields[lane*16 +: 16];
      take0     = moved[lane] || (active[lane] && above0[lane]);
      take1     = (scanned[lane] && above1[lane]) || (walked[lane] && above2[lane]);
      take_low  = moved[lane] || (active[lane] && above_low[lane]);
      take_high = moved[lane] || (upper[lane] && above2[lane]);

      if (!take0) leaf0[lane*16] <= 1'b0;
      else        leaf0[lane*16] <= bytes_b[0] || count_entries;
      if (!take0 || count_entries) leaf0[lane*16+1 +: 15] <= 15'd0;
      else                         leaf0[lane*16+1 +: 15] <= bytes_b[15:1];

      if (!take1) leaf1[lane*16] <= 1'b0;
      else        leaf1[lane*16] <= bytes_a[0] || count_entries;
      if (!take1 || count_entries) leaf1[lane*16+1 +: 3] <= 3'd0;
      else                         leaf1[lane*16+1 +: 3] <= bytes_a[3:1];
      if (!take1 || count_entries || compact) leaf1[lane*16+4 +: 12] <= 12'd0;
      else                                    leaf1[lane*16+4 +: 12] <= bytes_a[15:4];

      if (!take_low) leaf2[lane*16] <= 1'b0;
      else           leaf2[lane*16] <= field[0] || count_entries;
      if (!take_low || count_entries) leaf2[lane*16+1 +: 5] <= 5'd0;
      else                            leaf2[lane*16+1 +: 5] <= field[5:1];
      if (!take_high) leaf2[lane*16+6 +: 10] <= 10'd0;
      else            leaf2[lane*16+6 +: 10] <= field[15:6];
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
  // A walk window lies in one block, so its byte sum fits 16 bits.
  always_ff @(posedge clk) begin
    for (int k = 0; k < TREES; k++) begin
      if (clear)
        sums[k*27 +: 27] <= 27'd0;
      else if (row_delay[LEVELS-1])
        sums[k*27 +: 27] <= sums[k*27 +: 27] + 27'(tree_out[k]);
    end
    row_bytes  <= compact ? tree_out[0][15:0] : tree_out[0][15:0] + tree_out[1][15:0];
    row_passes <= tree_out[2][5:0] + (compact ? 6'd0 : tree_out[2][11:6]);
    row_code   <= {tree_out[1][3:0], tree_out[2][15:6]};
    row_keep   <= !below_floor({tree_out[1][3:0], tree_out[2][15:12]}, floor);
  end

endmodule
