// ============================================================================
// select_add_tb.sv : carry-chain select adders against their RTL
// ============================================================================

`timescale 1ns / 1ps

// ----------------------------------------------------------------------------
// The three configurations of the hull builder
// ----------------------------------------------------------------------------
module select_add_set (
  input  logic        select,
  input  logic [53:0] chosen,
  input  logic [53:0] other,
  input  logic [53:0] plain,
  output logic [53:0] difference,
  output logic [15:0] run,
  output logic [31:0] margin
);

  select_add #(.WIDTH(54), .INVERT_PLAIN(1'b1)) distortion (
    .select(select), .chosen(chosen), .other(other), .plain(plain), .carry(1'b1),
    .sum(difference));

  select_add #(.WIDTH(16), .INVERT_PLAIN(1'b1)) length (
    .select(select), .chosen(chosen[15:0]), .other(other[15:0]), .plain(plain[15:0]),
    .carry(1'b1), .sum(run));

  select_add #(.WIDTH(32), .INVERT_CHOSEN(1'b1)) margin_adder (
    .select(select), .chosen(chosen[31:0]), .other({16'd0, other[15:0]}), .plain(plain[31:0]),
    .carry(select), .sum(margin));

endmodule

// ----------------------------------------------------------------------------
// Stimulus and check
// ----------------------------------------------------------------------------
module select_add_tb;

  logic        select;
  logic [53:0] chosen, other, plain;
  logic [53:0] difference_model, difference_mapped;
  logic [15:0] run_model, run_mapped;
  logic [31:0] margin_model, margin_mapped;

  select_add_set        model  (.select(select), .chosen(chosen), .other(other), .plain(plain),
                                .difference(difference_model), .run(run_model),
                                .margin(margin_model));
  select_add_set_mapped mapped (.select(select), .chosen(chosen), .other(other), .plain(plain),
                                .difference(difference_mapped), .run(run_mapped),
                                .margin(margin_mapped));

  // Every fifth operand set has equal operands, so long carry runs occur.
  integer step, mismatches = 0;

  initial begin
    for (step = 0; step < 20000; step = step + 1) begin
      select = 1'($urandom);
      chosen = {$urandom, $urandom} >> ($urandom % 40);
      other  = {$urandom, $urandom} >> ($urandom % 40);
      plain  = {$urandom, $urandom} >> ($urandom % 40);
      if (step % 5 == 0)
        plain = select ? chosen : other;
      #1;
      if (difference_model !== difference_mapped || run_model !== run_mapped ||
          margin_model !== margin_mapped)
        mismatches = mismatches + 1;
    end
    $display("select adders: %0d mismatches in %0d sets", mismatches, step);
    if (mismatches == 0)
      $display("PASS select_add");
    else
      $display("FAIL select_add");
    $finish;
  end

endmodule
