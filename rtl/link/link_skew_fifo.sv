// ============================================================================
// link_skew_fifo.sv : lane deskew queue
// ============================================================================

module link_skew_fifo #(
    parameter int WIDTH = 11,
    parameter int DEPTH_LOG2 = 3
) (
    input  logic             clock,
    input  logic             reset,
    input  logic             flush,
    input  logic             push,
    input  logic [WIDTH-1:0] data,
    input  logic             pop,
    output logic [WIDTH-1:0] head,
    output logic             empty,
    output logic             full
);

    // The head entry and the empty flag are kept in registers, so the deskew
    // decision starts from flip-flops rather than from a RAM read. The head is
    // read from the RAM at the next read pointer, so an entry written to an
    // empty queue reaches the head one cycle after its write.
    logic [WIDTH-1:0]      entries [0:(1 << DEPTH_LOG2) - 1];
    logic [DEPTH_LOG2-1:0] write_pointer;
    logic [DEPTH_LOG2-1:0] read_pointer;
    logic [DEPTH_LOG2-1:0] read_pointer_next;
    logic [DEPTH_LOG2:0]   level;
    logic                  write;
    logic                  read;

    assign full              = level[DEPTH_LOG2];
    assign write             = push && !full && !flush;
    assign read              = pop && !empty;
    assign read_pointer_next = read_pointer + {{(DEPTH_LOG2-1){1'b0}}, read};

    always_ff @(posedge clock) begin
        if (write)
            entries[write_pointer] <= data;
        head <= entries[read_pointer_next];
    end

    always_ff @(posedge clock) begin
        if (reset || flush) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            level         <= '0;
            empty         <= 1'b1;
        end else begin
            if (write)
                write_pointer <= write_pointer + 1'b1;
            read_pointer <= read_pointer_next;
            level <= level + {{DEPTH_LOG2{1'b0}}, write} - {{DEPTH_LOG2{1'b0}}, read};
            empty <= (level == '0) || (level == {{DEPTH_LOG2{1'b0}}, 1'b1} && read);
        end
    end

endmodule
