// ============================================================================
// subtract_bench.sv : carry-cell adder and subtracter against its model
// ============================================================================
module subtract_bench #(
  parameter int WIDTH = 15
);

  logic [WIDTH-1:0] a, b;
  logic             subtract;
  logic [WIDTH:0]   gate_sum, model_sum;
  int               checks = 0;
  int               errors = 0;

  gate_add_subtract #(.WIDTH(WIDTH)) gate (
    .a(a), .b(b), .subtract(subtract), .sum(gate_sum));

  model_add_subtract #(.WIDTH(WIDTH)) model (
    .a(a), .b(b), .subtract(subtract), .sum(model_sum));

  initial begin
    repeat (40000) begin
      a        = WIDTH'($urandom);
      b        = WIDTH'($urandom);
      subtract = $urandom_range(0, 1) == 1;
      #1;
      checks++;
      if (gate_sum !== model_sum) begin
        errors++;
        if (errors <= 4)
          $display("mismatch: gate %h model %h", gate_sum, model_sum);
      end
    end
    $display("checks %0d errors %0d", checks, errors);
    $finish;
  end

endmodule
