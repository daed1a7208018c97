// ============================================================================
// slope_code.sv : pipelined Mitchell slope code of a segment
// ============================================================================

module slope_code #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 reset,

  input  logic                 in_valid,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic [15:0]          start_length,
  input  logic [53:0]          start_distortion,
  input  logic                 end_select,
  input  logic [15:0]          end_length_a,
  input  logic [53:0]          end_distortion_a,
  input  logic [15:0]          end_length_b,
  input  logic [53:0]          end_distortion_b,

  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic [13:0]          out_code,
  output logic [15:0]          out_length
);

  // ------------------------------------------------------------------
  // Leading one in groups of 8 bits, and the 16-bit window below it
  // ------------------------------------------------------------------
  function automatic logic [2:0] leading_one8(input logic [7:0] value);
    logic [2:0] position;
    position = 3'd0;
    for (int bit_index = 0; bit_index < 8; bit_index++)
      if (value[bit_index]) position = 3'(bit_index);
    return position;
  endfunction

  // ------------------------------------------------------------------
  // Tag delay
  // ------------------------------------------------------------------
  // The pipeline never stalls, so the tag passes five plain registers
  // beside it. Flip-flops are cheaper here than a small RAM.
  logic [TAG_WIDTH-1:0] tag1, tag2, tag3, tag4, tag5;

  always_ff @(posedge clk) begin
    tag1 <= in_tag;
    tag2 <= tag1;
    tag3 <= tag2;
    tag4 <= tag3;
    tag5 <= tag4;
  end

  // ------------------------------------------------------------------
  // Stage 1 differences
  // ------------------------------------------------------------------
  // The end point is chosen inside the carry chains of the subtracters.
  logic                 valid1;
  logic [53:0]          delta_distortion1, delta_distortion0;
  logic [15:0]          delta_length1, delta_length0;

  select_add #(.WIDTH(54), .INVERT_PLAIN(1'b1)) distortion_difference (
    .select(end_select), .chosen(end_distortion_a), .other(end_distortion_b),
    .plain(start_distortion), .carry(1'b1), .sum(delta_distortion0));

  select_add #(.WIDTH(16), .INVERT_PLAIN(1'b1)) length_difference (
    .select(end_select), .chosen(end_length_a), .other(end_length_b),
    .plain(start_length), .carry(1'b1), .sum(delta_length0));

  always_ff @(posedge clk) begin
    valid1            <= in_valid && !reset;
    delta_distortion1 <= delta_distortion0;
    delta_length1     <= delta_length0;
  end

  // ------------------------------------------------------------------
  // Stage 2 leading one of every group
  // ------------------------------------------------------------------
  logic                 valid2;
  logic [53:0]          delta_distortion2;
  logic [15:0]          delta_length2;
  logic [6:0]           group_any2;
  logic [20:0]          group_position2;
  logic                 half_high2;
  logic [5:0]           half_position2;
  logic [55:0]          padded1;

  assign padded1 = {2'b00, delta_distortion1};

  always_ff @(posedge clk) begin
    valid2            <= valid1 && !reset;
    delta_distortion2 <= delta_distortion1;
    delta_length2     <= delta_length1;
    for (int group = 0; group < 7; group++) begin
      group_any2[group]             <= |padded1[group*8 +: 8];
      group_position2[group*3 +: 3] <= leading_one8(padded1[group*8 +: 8]);
    end
    half_high2 <= |delta_length1[15:8];
    for (int half = 0; half < 2; half++)
      half_position2[half*3 +: 3] <= leading_one8(delta_length1[half*8 +: 8]);
  end

  // ------------------------------------------------------------------
  // Stage 3 leading ones
  // ------------------------------------------------------------------
  logic                 valid3;
  logic [53:0]          delta_distortion3;
  logic [15:0]          delta_length3;
  logic [5:0]           msb_distortion3;
  logic [3:0]           msb_length3;

  always_ff @(posedge clk) begin
    valid3            <= valid2 && !reset;
    delta_distortion3 <= delta_distortion2;
    delta_length3     <= delta_length2;
    msb_distortion3   <= 6'd0;
    for (int group = 0; group < 7; group++)
      if (group_any2[group])
        msb_distortion3 <= {3'(group), group_position2[group*3 +: 3]};
    msb_length3 <= half_high2 ? {1'b1, half_position2[5:3]} : {1'b0, half_position2[2:0]};
  end

  // ------------------------------------------------------------------
  // Stages 4 and 5 coarse windows and fractions
  // ------------------------------------------------------------------
  // The leading one of a 16-bit window sits at bit m + 8, where m is the low
  // part of its position. A MULT18X18D shifts the window left by 7 - m, so
  // the seven bits below the leading one land in bits 14 to 8 of the product.
  // Its input and output registers are the registers of stages 4 and 5.
  logic                 valid4, valid5;
  logic [15:0]          delta_length4, delta_length5;
  logic [5:0]           msb_distortion4, msb_distortion5;
  logic [3:0]           msb_length4, msb_length5;
  // only bits 14 to 8 of the products are used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [33:0]          shifted_distortion5, shifted_length5;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    valid4          <= valid3 && !reset;
    delta_length4   <= delta_length3;
    msb_distortion4 <= msb_distortion3;
    msb_length4     <= msb_length3;

    valid5          <= valid4 && !reset;
    delta_length5   <= delta_length4;
    msb_distortion5 <= msb_distortion4;
    msb_length5     <= msb_length4;
  end

  // Bits 0 and 15 of a window never reach bits 14 to 8, so they are zero.
  // Window g holds bits 8g - 7 to 8g + 6, with zeros below bit 0.
  logic [15:0] window_distortion3, window_length3;
  logic [69:0] padded3;
  assign padded3 = {9'd0, delta_distortion3, 7'd0};

  select_eight #(.WIDTH(14)) distortion_window (
    .select(msb_distortion3[5:3]),
    .choice0(padded3[0 +: 14]),  .choice1(padded3[8 +: 14]),  .choice2(padded3[16 +: 14]),
    .choice3(padded3[24 +: 14]), .choice4(padded3[32 +: 14]), .choice5(padded3[40 +: 14]),
    .choice6(padded3[48 +: 14]), .choice7(padded3[56 +: 14]), .chosen(window_distortion3[14:1]));

  assign window_distortion3[0]  = 1'b0;
  assign window_distortion3[15] = 1'b0;
  assign window_length3     = (msb_length3[3] ? delta_length3 : {delta_length3[7:0], 8'd0}) & 16'h7FFE;

  dsp_product distortion_shift (
    .clk(clk), .a({2'b00, window_distortion3}),
    .b(16'(8'h80 >> msb_distortion3[2:0])), .p(shifted_distortion5));

  dsp_product length_shift (
    .clk(clk), .a({2'b00, window_length3}),
    .b(16'(8'h80 >> msb_length3[2:0])), .p(shifted_length5));

  logic [12:0] log_distortion5;
  logic [10:0] log_length5;
  assign log_distortion5 = {msb_distortion5, shifted_distortion5[14:8]};
  assign log_length5     = {msb_length5, shifted_length5[14:8]};

  // ------------------------------------------------------------------
  // Stage 6 biased difference and clamp
  // ------------------------------------------------------------------
  logic signed [14:0] biased;
  assign biased = $signed({2'b00, log_distortion5}) - $signed({4'b0000, log_length5}) + 15'sd2048;

  always_ff @(posedge clk) begin
    out_valid  <= valid5 && !reset;
    out_tag    <= tag5;
    out_length <= delta_length5;
    if (delta_length5 == 16'd0)
      out_code <= 14'd16383;
    else if (biased < 15'sd1)
      out_code <= 14'd1;
    else if (biased > 15'sd16382)
      out_code <= 14'd16382;
    else
      out_code <= biased[13:0];
  end

endmodule
