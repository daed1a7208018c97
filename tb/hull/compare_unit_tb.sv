// ============================================================================
// compare_unit_tb.sv : DSP-mapped compare unit against the RTL one
// ============================================================================

`timescale 1ns / 1ps

module compare_unit_tb;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic [53:0] rise_new = 54'd0, rise_top = 54'd0;
  logic [15:0] run_top = 16'd0, run_new = 16'd0;
  logic        pops_model, pops_mapped;

  compare_unit model (.clk(clk), .rise_new(rise_new), .run_top(run_top), .rise_top(rise_top),
                      .run_new(run_new), .pops(pops_model));
  compare_mapped mapped (.clk(clk), .rise_new(rise_new), .run_top(run_top), .rise_top(rise_top),
                         .run_new(run_new), .pops(pops_mapped));

  // ------------------------------------------------------------------
  // Stimulus and check
  // ------------------------------------------------------------------
  // Every seventh pair is a tie, so pops is high on equal products too.
  integer step, mismatches = 0, pops_seen = 0;

  initial begin
    for (step = 0; step < 20000; step = step + 1) begin
      @(negedge clk);
      if (step > 8) begin
        if (pops_model !== pops_mapped)
          mismatches = mismatches + 1;
        pops_seen = pops_seen + (pops_model ? 1 : 0);
      end
      rise_new = {$urandom, $urandom} >> ($urandom % 60);
      rise_top = {$urandom, $urandom} >> ($urandom % 60);
      run_top  = 16'($urandom);
      run_new  = 16'($urandom);
      if (step % 7 == 0) begin
        rise_top = rise_new;
        run_new  = run_top;
      end
    end
    $display("compare unit: %0d mismatches, %0d pops in %0d compares", mismatches, pops_seen, step - 9);
    if (mismatches == 0)
      $display("PASS compare_unit");
    else
      $display("FAIL compare_unit");
    $finish;
  end

endmodule
