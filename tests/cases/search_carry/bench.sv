// ============================================================================
// bench.sv : carry-cell accumulator against its behavioural form
// ============================================================================
module bench #(
  parameter int WIDTH  = 27,
  parameter int ADDEND = 19
);

  logic              clk = 1'b0;
  logic              clear, add, compare;
  logic [ADDEND-1:0] addend;
  logic [WIDTH-1:0]  limit;
  logic [WIDTH:0]    gate_total, model_total;
  int                checks = 0;
  int                errors = 0;

  gate_accumulator #(.WIDTH(WIDTH), .ADDEND(ADDEND)) gate (
    .clk(clk), .clear(clear), .add(add), .compare(compare),
    .addend(addend), .inverted_limit(limit), .total(gate_total));

  model_accumulator #(.WIDTH(WIDTH), .ADDEND(ADDEND)) model (
    .clk(clk), .clear(clear), .add(add), .compare(compare),
    .addend(addend), .inverted_limit(limit), .total(model_total));

  initial begin
    clear   = 1'b1;
    add     = 1'b0;
    compare = 1'b0;
    addend  = '0;
    limit   = '0;
    repeat (2) begin
      #1 clk = 1'b1;
      #1 clk = 1'b0;
    end

    // runs of additions, some compare steps, a clear now and then
    repeat (40000) begin
      clear   = $urandom_range(0, 63) == 0;
      add     = $urandom_range(0, 1) == 1;
      compare = !add && $urandom_range(0, 3) == 0;
      addend  = ADDEND'($urandom);
      limit   = WIDTH'($urandom);
      #1 clk = 1'b1;
      #1 clk = 1'b0;
      checks++;
      if (gate_total !== model_total) begin
        errors++;
        if (errors <= 4)
          $display("mismatch: gate %h model %h", gate_total, model_total);
      end
    end
    $display("checks %0d errors %0d", checks, errors);
    $finish;
  end

endmodule
