// ============================================================================
// compare_unit.sv : exact cross-multiplied hull compare, pipelined
// ============================================================================

// pops is high when rise_new * run_top >= rise_top * run_new, seven clocks
// after the operands. Each 54 x 16 product is three 18 x 16 pieces, one
// MULT18X18D each, and the operand and product registers are the ones inside
// the DSP block.
module compare_unit (
  input  logic        clk,
  input  logic [53:0] rise_new,
  input  logic [15:0] run_top,
  input  logic [53:0] rise_top,
  input  logic [15:0] run_new,
  output logic        pops
);

  // ------------------------------------------------------------------
  // Stages 0 and 1 products
  // ------------------------------------------------------------------
  logic [33:0] left0, left1, left2;
  logic [33:0] right0, right1, right2;

  dsp_product left_product0  (.clk(clk), .a(rise_new[17:0]),  .b(run_top), .p(left0));
  dsp_product left_product1  (.clk(clk), .a(rise_new[35:18]), .b(run_top), .p(left1));
  dsp_product left_product2  (.clk(clk), .a(rise_new[53:36]), .b(run_top), .p(left2));
  dsp_product right_product0 (.clk(clk), .a(rise_top[17:0]),  .b(run_new), .p(right0));
  dsp_product right_product1 (.clk(clk), .a(rise_top[35:18]), .b(run_new), .p(right1));
  dsp_product right_product2 (.clk(clk), .a(rise_top[53:36]), .b(run_new), .p(right2));

  // ------------------------------------------------------------------
  // Stage 2 piecewise differences
  // ------------------------------------------------------------------
  // The sign of d0 + d1 * 2^18 + d2 * 2^36 does not change when d0 is
  // shifted right by 18 (rounding down), because its low bits add less than
  // one unit of d1. The same holds one level up, so only upper parts are kept.
  logic signed [34:0] difference0, difference1, difference2;
  logic signed [16:0] upper0;

  assign difference0 = $signed({1'b0, left0}) - $signed({1'b0, right0});

  always_ff @(posedge clk) begin
    upper0      <= 17'(difference0 >>> 18);
    difference1 <= $signed({1'b0, left1}) - $signed({1'b0, right1});
    difference2 <= $signed({1'b0, left2}) - $signed({1'b0, right2});
  end

  // ------------------------------------------------------------------
  // Stage 3 middle sum
  // ------------------------------------------------------------------
  logic signed [35:0] middle_sum;
  logic signed [34:0] high_part;

  always_ff @(posedge clk) begin
    middle_sum <= 36'(upper0) + 36'(difference1);
    high_part  <= difference2;
  end

  // ------------------------------------------------------------------
  // Stages 4 and 5 sign of the full difference
  // ------------------------------------------------------------------
  logic signed [35:0] top_sum;
  logic               sign5, sign6;
  assign top_sum = 36'(middle_sum >>> 18) + 36'(high_part);

  always_ff @(posedge clk) begin
    sign5 <= top_sum >= 36'sd0;
    sign6 <= sign5;
    pops  <= sign6;
  end

endmodule

// ----------------------------------------------------------------------------
// Unsigned 18 x 16 product, two clocks
// ----------------------------------------------------------------------------

// Synthesis uses the input and output registers of the MULT18X18D, so no
// fabric register sits on either side and no route to the DSP block is
// shared with other logic.
module dsp_product (
  input  logic        clk,
  input  logic [17:0] a,
  input  logic [15:0] b,
  output logic [33:0] p
);

`ifdef SYNTHESIS

  logic [17:0] b_wide;
  logic [35:0] p_wide;

  assign b_wide = {2'b00, b};
  assign p      = p_wide[33:0];

  MULT18X18D #(
    .REG_INPUTA_CLK("CLK0"),
    .REG_INPUTB_CLK("CLK0"),
    .REG_OUTPUT_CLK("CLK0"),
    .GSR           ("DISABLED"),
    .RESETMODE     ("SYNC")
  ) multiplier (
      .A17(a[17]), .A16(a[16]), .A15(a[15]), .A14(a[14]), .A13(a[13]), .A12(a[12]), .A11(a[11]),
      .A10(a[10]), .A9(a[9]), .A8(a[8]), .A7(a[7]), .A6(a[6]), .A5(a[5]), .A4(a[4]), .A3(a[3]),
      .A2(a[2]), .A1(a[1]), .A0(a[0]),
      .B17(b_wide[17]), .B16(b_wide[16]), .B15(b_wide[15]), .B14(b_wide[14]), .B13(b_wide[13]),
      .B12(b_wide[12]), .B11(b_wide[11]), .B10(b_wide[10]), .B9(b_wide[9]), .B8(b_wide[8]),
      .B7(b_wide[7]), .B6(b_wide[6]), .B5(b_wide[5]), .B4(b_wide[4]), .B3(b_wide[3]), .B2(b_wide[2]),
      .B1(b_wide[1]), .B0(b_wide[0]),
      .SIGNEDA(1'b0), .SIGNEDB(1'b0), .SOURCEA(1'b0), .SOURCEB(1'b0),
      .CLK0(clk), .CE0(1'b1), .RST0(1'b0),
      .P35(p_wide[35]), .P34(p_wide[34]), .P33(p_wide[33]), .P32(p_wide[32]), .P31(p_wide[31]),
      .P30(p_wide[30]), .P29(p_wide[29]), .P28(p_wide[28]), .P27(p_wide[27]), .P26(p_wide[26]),
      .P25(p_wide[25]), .P24(p_wide[24]), .P23(p_wide[23]), .P22(p_wide[22]), .P21(p_wide[21]),
      .P20(p_wide[20]), .P19(p_wide[19]), .P18(p_wide[18]), .P17(p_wide[17]), .P16(p_wide[16]),
      .P15(p_wide[15]), .P14(p_wide[14]), .P13(p_wide[13]), .P12(p_wide[12]), .P11(p_wide[11]),
      .P10(p_wide[10]), .P9(p_wide[9]), .P8(p_wide[8]), .P7(p_wide[7]), .P6(p_wide[6]),
      .P5(p_wide[5]), .P4(p_wide[4]), .P3(p_wide[3]), .P2(p_wide[2]), .P1(p_wide[1]), .P0(p_wide[0])
  );

`else

  logic [17:0] a_held;
  logic [15:0] b_held;

  always_ff @(posedge clk) begin
    a_held <= a;
    b_held <= b;
    p      <= a_held * b_held;
  end

`endif

endmodule

// ----------------------------------------------------------------------------
// Adder with a 2-to-1 selection inside its carry chain
// ----------------------------------------------------------------------------

// sum = (select ? chosen : other) + plain + carry, where chosen and plain can
// be inverted. The selection takes the spare inputs of the carry cells, so it
// costs no LUT. The generate term of a half (the low nibble of its INIT) is
// the propagate function at C = D = 0, where the selected operand is 0, so it
// always equals the plain operand, which is the carry out whenever the
// propagate term is 0.
module select_add #(
  parameter int WIDTH         = 8,
  parameter bit INVERT_CHOSEN = 1'b0,
  parameter bit INVERT_PLAIN  = 1'b0
) (
  input  logic             select,
  input  logic [WIDTH-1:0] chosen,
  input  logic [WIDTH-1:0] other,
  input  logic [WIDTH-1:0] plain,
  input  logic             carry,
  output logic [WIDTH-1:0] sum
);

`ifdef SYNTHESIS

  // half inputs A chosen, B plain, C other, D select
  function automatic logic [15:0] half_init();
    logic [15:0] table_bits;
    for (int index = 0; index < 16; index++) begin
      logic a, b, c, d;
      {d, c, b, a} = 4'(index);
      table_bits[index] = (d ? (a ^ INVERT_CHOSEN) : c) ^ (b ^ INVERT_PLAIN);
    end
    return table_bits;
  endfunction

  // Half 0 feeds the carry input in, half 1 + i holds bit i.
  localparam int CELLS = (WIDTH + 2) / 2;
  localparam logic [15:0] DATA_INIT = half_init();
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
      assign half_a[half] = chosen[half-1];
      assign half_b[half] = plain[half-1];
      assign half_c[half] = other[half-1];
      assign half_d[half] = select;
      assign sum[half-1]  = half_sum[half];
    end else begin : spare
      assign half_a[half] = 1'b0;
      assign half_b[half] = 1'b0;
      assign half_c[half] = 1'b0;
      assign half_d[half] = 1'b0;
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

  logic [WIDTH-1:0] selected;
  assign selected = select ? (chosen ^ {WIDTH{INVERT_CHOSEN}}) : other;
  assign sum      = selected + (plain ^ {WIDTH{INVERT_PLAIN}}) + WIDTH'(carry);

`endif

endmodule

// ----------------------------------------------------------------------------
// Four-way selection in two LUT4s
// ----------------------------------------------------------------------------

// The first LUT passes select[0] on when select[1] is high, so the second
// needs only its own two data inputs and select[1]. Yosys builds a 4-to-1
// multiplexer from three LUT4s.
module select_four #(
  parameter int WIDTH = 8
) (
  input  logic [1:0]       select,
  input  logic [WIDTH-1:0] choice0,
  input  logic [WIDTH-1:0] choice1,
  input  logic [WIDTH-1:0] choice2,
  input  logic [WIDTH-1:0] choice3,
  output logic [WIDTH-1:0] chosen
);

`ifdef SYNTHESIS

  // LUT inputs A, B, C, D
  function automatic logic [15:0] first_init();
    logic [15:0] table_bits;
    for (int index = 0; index < 16; index++) begin
      logic a, b, c, d;
      {d, c, b, a} = 4'(index);
      table_bits[index] = d ? c : (c ? b : a);
    end
    return table_bits;
  endfunction

  function automatic logic [15:0] second_init();
    logic [15:0] table_bits;
    for (int index = 0; index < 16; index++) begin
      logic a, b, c, d;
      {d, c, b, a} = 4'(index);
      table_bits[index] = d ? (a ? c : b) : a;
    end
    return table_bits;
  endfunction

  localparam logic [15:0] FIRST_INIT  = first_init();
  localparam logic [15:0] SECOND_INIT = second_init();

  logic [WIDTH-1:0] low_pair;

  for (genvar index = 0; index < WIDTH; index++) begin : bits
    LUT4 #(.INIT(FIRST_INIT)) first (
      .A(choice0[index]), .B(choice1[index]), .C(select[0]), .D(select[1]), .Z(low_pair[index]));
    LUT4 #(.INIT(SECOND_INIT)) second (
      .A(low_pair[index]), .B(choice2[index]), .C(choice3[index]), .D(select[1]), .Z(chosen[index]));
  end

`else

  always_comb
    case (select)
      2'd0:    chosen = choice0;
      2'd1:    chosen = choice1;
      2'd2:    chosen = choice2;
      default: chosen = choice3;
    endcase

`endif

endmodule

// ----------------------------------------------------------------------------
// Eight-way selection in four LUT4s and a PFUMX
// ----------------------------------------------------------------------------

module select_eight #(
  parameter int WIDTH = 8
) (
  input  logic [2:0]       select,
  input  logic [WIDTH-1:0] choice0,
  input  logic [WIDTH-1:0] choice1,
  input  logic [WIDTH-1:0] choice2,
  input  logic [WIDTH-1:0] choice3,
  input  logic [WIDTH-1:0] choice4,
  input  logic [WIDTH-1:0] choice5,
  input  logic [WIDTH-1:0] choice6,
  input  logic [WIDTH-1:0] choice7,
  output logic [WIDTH-1:0] chosen
);

  logic [WIDTH-1:0] low_four, high_four;

  select_four #(.WIDTH(WIDTH)) low (
    .select(select[1:0]), .choice0(choice0), .choice1(choice1), .choice2(choice2),
    .choice3(choice3), .chosen(low_four));

  select_four #(.WIDTH(WIDTH)) high (
    .select(select[1:0]), .choice0(choice4), .choice1(choice5), .choice2(choice6),
    .choice3(choice7), .chosen(high_four));

`ifdef SYNTHESIS

  for (genvar index = 0; index < WIDTH; index++) begin : bits
    PFUMX halves (.ALUT(high_four[index]), .BLUT(low_four[index]), .C0(select[2]),
                  .Z(chosen[index]));
  end

`else

  assign chosen = select[2] ? high_four : low_four;

`endif

endmodule

`ifdef SYNTHESIS

// ----------------------------------------------------------------------------
// MULT18X18D interface, the ports used above
// ----------------------------------------------------------------------------
(* blackbox *)
module MULT18X18D #(
  parameter REG_INPUTA_CLK = "NONE",
  parameter REG_INPUTB_CLK = "NONE",
  parameter REG_OUTPUT_CLK = "NONE",
  parameter GSR            = "ENABLED",
  parameter RESETMODE      = "SYNC"
) (
  input  A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
  input  B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
  input  SIGNEDA, SIGNEDB, SOURCEA, SOURCEB, CLK0, CE0, RST0,
  output P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0
);
endmodule

// ----------------------------------------------------------------------------
// LUT4 and PFUMX interfaces
// ----------------------------------------------------------------------------
(* blackbox *)
module LUT4 #(
  parameter [15:0] INIT = 16'h0000
) (
  input  A, B, C, D,
  output Z
);
endmodule

(* blackbox *)
module PFUMX (
  input  ALUT, BLUT, C0,
  output Z
);
endmodule

// ----------------------------------------------------------------------------
// CCU2C interface
// ----------------------------------------------------------------------------
(* blackbox *)
module CCU2C #(
  parameter [15:0] INIT0     = 16'h0000,
  parameter [15:0] INIT1     = 16'h0000,
  parameter        INJECT1_0 = "YES",
  parameter        INJECT1_1 = "YES"
) (
  input  CIN, A0, B0, C0, D0, A1, B1, C1, D1,
  output S0, S1, COUT
);
endmodule

`endif
