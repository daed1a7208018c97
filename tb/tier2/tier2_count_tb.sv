// ============================================================================
// tier2_count_tb.sv : header byte count against stuffed model bytes
// ============================================================================

`timescale 1ns/1ps

module tier2_count_tb;

  localparam int MAX_OPS     = 1 << 15;
  localparam int MAX_PACKETS = 1 << 13;

  // ------------------------------------------------------------------
  // Clock, reset and run options
  // ------------------------------------------------------------------
  logic clk = 1'b0;
  logic reset = 1'b1;
  always #5 clk = !clk;

  string  vectors;
  integer stall;
  logic [31:0] random_state;

  function automatic logic [31:0] next_random(input logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  // ------------------------------------------------------------------
  // Unit under test
  // ------------------------------------------------------------------
  logic        op_valid = 1'b0;
  logic [31:0] op_literal = 32'd0;
  logic [5:0]  op_width = 6'd0;
  logic        op_first = 1'b0;
  logic        op_last = 1'b0;
  logic        op_nonempty = 1'b0;
  logic        op_final = 1'b0;
  logic        packet_valid;
  logic [15:0] packet_bytes;
  logic        packet_final;

  tier2_count dut (
    .clk(clk), .reset(reset),
    .op_valid(op_valid), .op_literal(op_literal), .op_width(op_width),
    .op_last(op_last), .op_nonempty(op_nonempty), .op_final(op_final),
    .packet_valid(packet_valid), .packet_bytes(packet_bytes), .packet_final(packet_final));

  // ------------------------------------------------------------------
  // Vectors
  // ------------------------------------------------------------------
  logic [31:0] literals [0:MAX_OPS-1];
  integer      widths   [0:MAX_OPS-1];
  logic [2:0]  flags    [0:MAX_OPS-1];
  integer      expected [0:MAX_PACKETS-1];
  integer      op_total, packet_total;

  task automatic load();
    integer file, width, first, last, nonempty, size;
    logic [31:0] literal;
    file = $fopen(vectors, "r");
    if (file == 0) begin
      $display("tier2_count_tb: FAIL cannot open %s", vectors);
      $finish;
    end
    void'($fscanf(file, "%d %d", op_total, packet_total));
    for (int i = 0; i < op_total; i++) begin
      void'($fscanf(file, "%h %d %d %d %d", literal, width, first, last, nonempty));
      literals[i] = literal;
      widths[i]   = width;
      flags[i]    = {first[0], last[0], nonempty[0]};
    end
    for (int i = 0; i < packet_total; i++) begin
      void'($fscanf(file, "%d", size));
      expected[i] = size;
    end
    $fclose(file);
  endtask

  // ------------------------------------------------------------------
  // Packet checker
  // ------------------------------------------------------------------
  integer seen = 0;
  integer errors = 0;

  always @(posedge clk)
    if (packet_valid) begin
      if (seen >= packet_total) begin
        errors <= errors + 1;
        $display("tier2_count_tb: MISMATCH extra packet %0d", seen);
      end else if (packet_final != (seen == packet_total - 1)) begin
        errors <= errors + 1;
        $display("tier2_count_tb: MISMATCH packet %0d final flag %0d", seen, packet_final);
      end else if (packet_bytes != 16'(expected[seen])) begin
        errors <= errors + 1;
        if (errors < 10)
          $display("tier2_count_tb: MISMATCH packet %0d is %0d bytes, model %0d", seen,
                   packet_bytes, expected[seen]);
      end
      seen <= seen + 1;
    end

  // ------------------------------------------------------------------
  // Op stream with random gaps
  // ------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $display("tier2_count_tb: FAIL no +vectors");
      $finish;
    end
    if (!$value$plusargs("stall=%d", stall))
      stall = 0;
    random_state = 32'h1234_5678;
    load();
    repeat (3) @(negedge clk);
    reset = 1'b0;
    for (int i = 0; i < op_total; i++) begin
      @(negedge clk);
      random_state = next_random(random_state);
      while (stall != 0 && random_state[15:0] % 100 < stall[15:0]) begin
        op_valid = 1'b0;
        @(negedge clk);
        random_state = next_random(random_state);
      end
      op_valid    = 1'b1;
      op_literal  = literals[i];
      op_width    = 6'(widths[i]);
      {op_first, op_last, op_nonempty} = flags[i];
      op_final    = i == op_total - 1;
    end
    @(negedge clk);
    op_valid = 1'b0;
    repeat (20) @(negedge clk);
    if (seen == packet_total && errors == 0)
      $display("tier2_count_tb: PASS %0d packets", seen);
    else
      $display("tier2_count_tb: FAIL %0d of %0d packets, %0d wrong", seen, packet_total, errors);
    $finish;
  end

endmodule
