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
  input  logic [15:0]          end_length,
  input  logic [53:0]          end_distortion,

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

  // bits [8*group-8 +: 16] with zeros below bit 0
  function automatic logic [15:0] window54(input logic [53:0] value, input logic [2:0] group);
    logic [63:0] padded;
    padded = {2'b00, value, 8'd0};
    return padded[{group, 3'b000} +: 16];
  endfunction

  // ------------------------------------------------------------------
  // Tag delay
  // ------------------------------------------------------------------
  // The pipeline never stalls, so the tag is written into a small RAM
  // every clock and read back five clocks later into the output register.
  logic [TAG_WIDTH-1:0] tags [0:7];
  logic [2:0]           tag_pointer;

  always_ff @(posedge clk)
    tags[tag_pointer] <= in_tag;

  always_ff @(posedge clk)
    tag_pointer <= reset ? 3'd0 : tag_pointer + 3'd1;

  // ------------------------------------------------------------------
  // Stage 1 differences
  // ------------------------------------------------------------------
  logic                 valid1;
  logic [53:0]          delta_distortion1;
  logic [15:0]          delta_length1;

  always_ff @(posedge clk) begin
    valid1            <= in_valid && !reset;
    delta_distortion1 <= end_distortion - start_distortion;
    delta_length1     <= end_length - start_length;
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
  // Stage 4 coarse windows
  // ------------------------------------------------------------------
  logic                 valid4;
  logic [15:0]          delta_length4;
  logic [5:0]           msb_distortion4;
  logic [3:0]           msb_length4;
  logic [15:0]          window_distortion4;
  logic [15:0]          window_length4;

  always_ff @(posedge clk) begin
    valid4             <= valid3 && !reset;
    delta_length4      <= delta_length3;
    msb_distortion4    <= msb_distortion3;
    msb_length4        <= msb_length3;
    window_distortion4 <= window54(delta_distortion3, msb_distortion3[5:3]);
    window_length4     <= msb_length3[3] ? delta_length3 : {delta_length3[7:0], 8'd0};
  end

  // ------------------------------------------------------------------
  // Stage 5 fractions and logarithms
  // ------------------------------------------------------------------
  logic                 valid5;
  logic [15:0]          delta_length5;
  logic [12:0]          log_distortion5;
  logic [10:0]          log_length5;

  always_ff @(posedge clk) begin
    valid5          <= valid4 && !reset;
    delta_length5   <= delta_length4;
    log_distortion5 <= {msb_distortion4, window_distortion4[{1'b0, msb_distortion4[2:0]} + 4'd1 +: 7]};
    log_length5     <= {msb_length4, window_length4[{1'b0, msb_length4[2:0]} + 4'd1 +: 7]};
  end

  // ------------------------------------------------------------------
  // Stage 6 biased difference and clamp
  // ------------------------------------------------------------------
  logic signed [14:0] biased;
  assign biased = $signed({2'b00, log_distortion5}) - $signed({4'b0000, log_length5}) + 15'sd2048;

  always_ff @(posedge clk) begin
    out_valid  <= valid5 && !reset;
    out_tag    <= tags[tag_pointer - 3'd5];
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
