// ============================================================================
// carry_map.v : ECP5 carry chains that need no packer feed cells
// ============================================================================

// The carry logic reads the low nibble of a half's INIT as a LUT2 of A and B
// for the generate term. A data half has D high, so its upper byte gives the
// propagate term A ^ B ^ C and its LUT2 passes A. The feed half has C and D
// high, so its propagate term is zero and its carry out is CI, and its value
// marks the first cell of a chain for the chain input step.
`define CARRY_DATA_INIT 16'h96AA
`define CARRY_FEED_INIT 16'h000A

`ifdef CARRY_INPUT

// ============================================================================
// chain input opened after LUT mapping
// ============================================================================
// abc9 ties every open CIN to zero. The CIN of a first cell, whose feed half
// ignores it, is made undefined, which nextpnr reads as unconnected. An empty
// connection would not do, because nextpnr stops on a missing CIN or COUT.
(* techmap_celltype = "CCU2C" *)
module carry_input (CIN, A0, B0, C0, D0, A1, B1, C1, D1, S0, S1, COUT);

  parameter [15:0] INIT0 = 16'h0000;
  parameter [15:0] INIT1 = 16'h0000;
  parameter INJECT1_0 = "YES";
  parameter INJECT1_1 = "YES";

  parameter _TECHMAP_CONSTMSK_C0_ = 0;
  parameter _TECHMAP_CONSTVAL_C0_ = 0;
  parameter _TECHMAP_CONSTMSK_D0_ = 0;
  parameter _TECHMAP_CONSTVAL_D0_ = 0;

  input  CIN;
  input  A0, B0, C0, D0;
  input  A1, B1, C1, D1;
  output S0, S1;
  output COUT;

  wire _TECHMAP_FAIL_ = !(INIT0 == `CARRY_FEED_INIT && INJECT1_0 == "NO"
                          && _TECHMAP_CONSTMSK_C0_ && _TECHMAP_CONSTVAL_C0_
                          && _TECHMAP_CONSTMSK_D0_ && _TECHMAP_CONSTVAL_D0_);

  CCU2C #(
    .INIT0     (INIT0),
    .INIT1     (INIT1),
    .INJECT1_0 (INJECT1_0),
    .INJECT1_1 (INJECT1_1)
  ) _TECHMAP_REPLACE_ (
    .CIN  (1'bx),
    .A0   (A0), .B0 (B0), .C0 (C0), .D0 (D0),
    .A1   (A1), .B1 (B1), .C1 (C1), .D1 (D1),
    .S0   (S0),
    .S1   (S1),
    .COUT (COUT)
  );

endmodule

`elsif CARRY_OUTPUT

// ============================================================================
// chain output opened after LUT mapping
// ============================================================================
// Applied to the cells whose COUT drives nothing, which nextpnr would otherwise
// follow with a feed-out cell. An output tied to a constant is not legal in a
// Verilog netlist, so this goes into the netlist for nextpnr only.
(* techmap_celltype = "CCU2C" *)
module carry_output (CIN, A0, B0, C0, D0, A1, B1, C1, D1, S0, S1, COUT);

  parameter [15:0] INIT0 = 16'h0000;
  parameter [15:0] INIT1 = 16'h0000;
  parameter INJECT1_0 = "YES";
  parameter INJECT1_1 = "YES";

  input  CIN;
  input  A0, B0, C0, D0;
  input  A1, B1, C1, D1;
  output S0, S1;
  output COUT;

  CCU2C #(
    .INIT0     (INIT0),
    .INIT1     (INIT1),
    .INJECT1_0 (INJECT1_0),
    .INJECT1_1 (INJECT1_1)
  ) _TECHMAP_REPLACE_ (
    .CIN  (CIN),
    .A0   (A0), .B0 (B0), .C0 (C0), .D0 (D0),
    .A1   (A1), .B1 (B1), .C1 (C1), .D1 (D1),
    .S0   (S0),
    .S1   (S1),
    .COUT (1'bx)
  );

endmodule

`else

// ============================================================================
// $alu to a CCU2C chain
// ============================================================================
// The name sorts ahead of the generic $alu map of techmap.v, which is read in
// the same step so that the $alu cells it makes from $macc and late compares
// come here too.
(* techmap_celltype = "$alu" *)
module _70_carry_alu (A, B, CI, BI, X, Y, CO);

  parameter A_SIGNED = 0;
  parameter B_SIGNED = 0;
  parameter A_WIDTH  = 1;
  parameter B_WIDTH  = 1;
  parameter Y_WIDTH  = 1;

  (* force_downto *) input  [A_WIDTH-1:0] A;
  (* force_downto *) input  [B_WIDTH-1:0] B;
  input                                   CI;
  input                                   BI;
  (* force_downto *) output [Y_WIDTH-1:0] X;
  (* force_downto *) output [Y_WIDTH-1:0] Y;
  (* force_downto *) output [Y_WIDTH-1:0] CO;

  // Narrow adders stay in LUT logic.
  wire _TECHMAP_FAIL_ = Y_WIDTH <= 4;

  // --------------------------------------------------------------------------
  // chain layout
  // --------------------------------------------------------------------------
  // Half 0 feeds CI in, half 1 + i holds bit i and half TAP returns the top
  // carry on its sum output. A cell left with no used output is removed.
  localparam TAP    = 1 + Y_WIDTH;
  localparam CELLS  = (TAP + 2) / 2;
  localparam HALVES = 2 * CELLS;

  // --------------------------------------------------------------------------
  // operands
  // --------------------------------------------------------------------------
  (* force_downto *) wire [Y_WIDTH-1:0] a_ext;
  (* force_downto *) wire [Y_WIDTH-1:0] b_ext;
  (* force_downto *) wire [Y_WIDTH-1:0] b_inv;

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < Y_WIDTH; bit_index = bit_index + 1) begin : extend
      if (bit_index < A_WIDTH)
        assign a_ext[bit_index] = A[bit_index];
      else if (A_SIGNED && A_WIDTH > 0)
        assign a_ext[bit_index] = A[A_WIDTH-1];
      else
        assign a_ext[bit_index] = 1'b0;

      if (bit_index < B_WIDTH)
        assign b_ext[bit_index] = B[bit_index];
      else if (B_SIGNED && B_WIDTH > 0)
        assign b_ext[bit_index] = B[B_WIDTH-1];
      else
        assign b_ext[bit_index] = 1'b0;
    end
  endgenerate

  assign b_inv = b_ext ^ {Y_WIDTH{BI}};
  assign X     = a_ext ^ b_inv;

  // --------------------------------------------------------------------------
  // half inputs
  // --------------------------------------------------------------------------
  (* force_downto *) wire [HALVES-1:0] half_a;
  (* force_downto *) wire [HALVES-1:0] half_b;
  (* force_downto *) wire [HALVES-1:0] half_c;
  (* force_downto *) wire [HALVES-1:0] half_sum;
  (* force_downto *) wire [CELLS-1:0]  cell_carry;

  genvar half;
  generate
    for (half = 0; half < HALVES; half = half + 1) begin : halves
      if (half == 0) begin : feed
        assign half_a[half] = CI;
        assign half_b[half] = CI;
        assign half_c[half] = 1'b1;
      end else if (half < TAP) begin : data
        assign half_a[half] = a_ext[half-1];
        assign half_b[half] = b_ext[half-1];
        assign half_c[half] = BI;
      end else begin : tap
        assign half_a[half] = 1'b0;
        assign half_b[half] = 1'b0;
        assign half_c[half] = 1'b0;
      end
    end
  endgenerate

  // --------------------------------------------------------------------------
  // carry cells
  // --------------------------------------------------------------------------
  // The chain input is left open, here and again in the netlist for nextpnr,
  // because nextpnr puts a whole feed-in cell in front of any connected CIN,
  // constant or not.
  genvar cell;
  generate
    for (cell = 0; cell < CELLS; cell = cell + 1) begin : cells
      if (cell == 0) begin : first
        CCU2C #(
          .INIT0     (`CARRY_FEED_INIT),
          .INIT1     (`CARRY_DATA_INIT),
          .INJECT1_0 ("NO"),
          .INJECT1_1 ("NO")
        ) chain (
          .CIN  (),
          .A0   (half_a[0]), .B0 (half_b[0]), .C0 (half_c[0]), .D0 (1'b1),
          .A1   (half_a[1]), .B1 (half_b[1]), .C1 (half_c[1]), .D1 (1'b1),
          .S0   (half_sum[0]),
          .S1   (half_sum[1]),
          .COUT (cell_carry[cell])
        );
      end else begin : rest
        CCU2C #(
          .INIT0     (`CARRY_DATA_INIT),
          .INIT1     (`CARRY_DATA_INIT),
          .INJECT1_0 ("NO"),
          .INJECT1_1 ("NO")
        ) chain (
          .CIN  (cell_carry[cell-1]),
          .A0   (half_a[2*cell]),   .B0 (half_b[2*cell]),   .C0 (half_c[2*cell]),   .D0 (1'b1),
          .A1   (half_a[2*cell+1]), .B1 (half_b[2*cell+1]), .C1 (half_c[2*cell+1]), .D1 (1'b1),
          .S0   (half_sum[2*cell]),
          .S1   (half_sum[2*cell+1]),
          .COUT (cell_carry[cell])
        );
      end
    end
  endgenerate

  // --------------------------------------------------------------------------
  // sums and carries
  // --------------------------------------------------------------------------
  // A carry below the top one is recovered from the sum of the next bit, so
  // no COUT ever leaves the chain. A tapped COUT would cost a feed-out cell.
  generate
    for (bit_index = 0; bit_index < Y_WIDTH; bit_index = bit_index + 1) begin : outputs
      assign Y[bit_index] = half_sum[1+bit_index];

      if (bit_index == Y_WIDTH - 1) begin : top
        assign CO[bit_index] = half_sum[TAP];
      end else begin : inner
        assign CO[bit_index] = half_sum[2+bit_index] ^ X[1+bit_index];
      end
    end
  endgenerate

endmodule

`endif
