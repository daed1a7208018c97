// ============================================================================
// select_lut_tb.sv : LUT4 selections against their RTL
// ============================================================================

`timescale 1ns / 1ps

// ----------------------------------------------------------------------------
// The two selections of the hull builder
// ----------------------------------------------------------------------------
module select_lut_set (
  input  logic [2:0] select,
  input  logic [7:0] choice0, choice1, choice2, choice3,
  input  logic [7:0] choice4, choice5, choice6, choice7,
  output logic [7:0] four,
  output logic [7:0] eight
);

  select_four #(.WIDTH(8)) four_way (
    .select(select[1:0]), .choice0(choice0), .choice1(choice1), .choice2(choice2),
    .choice3(choice3), .chosen(four));

  select_eight #(.WIDTH(8)) eight_way (
    .select(select), .choice0(choice0), .choice1(choice1), .choice2(choice2), .choice3(choice3),
    .choice4(choice4), .choice5(choice5), .choice6(choice6), .choice7(choice7), .chosen(eight));

endmodule

// ----------------------------------------------------------------------------
// Stimulus and check
// ----------------------------------------------------------------------------
module select_lut_tb;

  logic [2:0] select;
  logic [7:0] choice [0:7];
  logic [7:0] four_model, four_mapped, eight_model, eight_mapped;

  select_lut_set        model  (.select(select), .choice0(choice[0]), .choice1(choice[1]),
                                .choice2(choice[2]), .choice3(choice[3]), .choice4(choice[4]),
                                .choice5(choice[5]), .choice6(choice[6]), .choice7(choice[7]),
                                .four(four_model), .eight(eight_model));
  select_lut_set_mapped mapped (.select(select), .choice0(choice[0]), .choice1(choice[1]),
                                .choice2(choice[2]), .choice3(choice[3]), .choice4(choice[4]),
                                .choice5(choice[5]), .choice6(choice[6]), .choice7(choice[7]),
                                .four(four_mapped), .eight(eight_mapped));

  integer step, mismatches = 0;

  initial begin
    for (step = 0; step < 4000; step = step + 1) begin
      select = 3'(step);
      for (int index = 0; index < 8; index++)
        choice[index] = 8'($urandom);
      #1;
      if (four_model !== four_mapped || eight_model !== eight_mapped)
        mismatches = mismatches + 1;
    end
    $display("LUT selections: %0d mismatches in %0d sets", mismatches, step);
    if (mismatches == 0)
      $display("PASS select_lut");
    else
      $display("FAIL select_lut");
    $finish;
  end

endmodule
