// ============================================================================
// hull_fifo.sv : small first-word-fall-through FIFO in distributed RAM
// ============================================================================

module hull_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic             clk,
  input  logic             reset,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty,
  output logic             full
);

  // The pointers carry one bit more than the address, so equal pointers
  // mean empty and pointers one turn apart mean full.
  logic [WIDTH-1:0]    storage [0:(1 << DEPTH_LOG2)-1];
  logic [DEPTH_LOG2:0] write_pointer;
  logic [DEPTH_LOG2:0] read_pointer;

  logic do_push, do_pop;

  assign do_push = push && !full;
  assign do_pop  = pop && !empty;
  assign head    = storage[read_pointer[DEPTH_LOG2-1:0]];
  assign empty   = write_pointer == read_pointer;
  assign full    = write_pointer == {!read_pointer[DEPTH_LOG2], read_pointer[DEPTH_LOG2-1:0]};

  always_ff @(posedge clk)
    if (do_push)
      storage[write_pointer[DEPTH_LOG2-1:0]] <= push_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (do_push)
        write_pointer <= write_pointer + 1'b1;
      if (do_pop)
        read_pointer <= read_pointer + 1'b1;
    end
  end

endmodule
