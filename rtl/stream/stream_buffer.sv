// ============================================================================
// stream_buffer.sv : block RAM queue with a registered head
// ============================================================================

module stream_buffer #(
    parameter int WIDTH        = 32,
    parameter int DEPTH_LOG2   = 9,
    parameter int STORED_WIDTH = WIDTH,
    parameter bit HEAD_RING    = 1'b0
) (
    input  logic                clock,
    input  logic                reset,
    input  logic                clear,
    input  logic                push,
    input  logic [STORED_WIDTH-1:0] push_data,
    input  logic                pop,
    output logic [WIDTH-1:0]    head,
    output logic                head_valid,
    output logic [DEPTH_LOG2:0] count
);

    typedef logic [DEPTH_LOG2:0] pointer_t;

    pointer_t    write_pointer, visible_pointer, fetch_pointer, popped;
    logic [STORED_WIDTH-1:0] fetched;
    logic [WIDTH-1:0] arrived;
    logic        fetch;
    logic [1:0]  arriving;

    logic [2:0]  held_count;

    assign count = write_pointer - popped;

    // A fetched word arrives two cycles later from the block RAM output
    // register. Words are fetched ahead from registered counts only, and the
    // held words cover the cycles from a pop to the refill of its place.
    assign fetch = fetch_pointer != visible_pointer &&
                   held_count + 3'(arriving[0]) + 3'(arriving[1]) < (HEAD_RING ? 3'd5 : 3'd4);

    ram_registered #(.WIDTH(STORED_WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) storage (
        .write_clock  (clock),
        .write_enable (push),
        .write_address(write_pointer[DEPTH_LOG2-1:0]),
        .write_data   (push_data),
        .read_clock   (clock),
        .read_enable  (fetch),
        .read_address (fetch_pointer[DEPTH_LOG2-1:0]),
        .read_data    (fetched)
    );

    // Run entries are unpacked from 36 bits to {kind, skip, count, data} as
    // they arrive, so the reader of the head sees no decode.
    if (STORED_WIDTH == WIDTH) begin : plain
        assign arrived = fetched;
    end else begin : runs
        logic [3:0] code;
        logic [2:0] kind, number;
        logic [1:0] skip;

        assign code = fetched[35:32];

        always_comb begin
            kind   = 3'd2;
            skip   = code[3:2];
            number = {&code[1:0], ^code[1:0], !code[0]};
            case (code)
                4'b0111: begin kind = 3'd1; number = 3'd1; end
                4'b1010: begin kind = 3'd1; number = 3'd2; end
                4'b1011: begin kind = 3'd1; number = 3'd3; end
                4'b1101: begin kind = 3'd1; number = fetched[31] ? 3'd4 : 3'd0; end
                4'b1110: kind = 3'd0;
                4'b1111: begin
                    kind = fetched[31] ? 3'd4 : 3'd3;
                    skip = fetched[30:29];
                end
                default: ;
            endcase
        end

        assign arrived = WIDTH'({kind, skip, number, fetched[31:0]});
    end

    // ========================================================================
    // Held words
    // ========================================================================

    if (HEAD_RING) begin : ring
        // The words wait in a ring of LUT RAM and are read ahead into the head
        // register, so a pop moves an index instead of shifting the words. A
        // word reaches the head a cycle after its write, so five held words
        // cover the refill. The head address and load come from registers,
        // and a pop only enables the load.
        (* ram_style = "distributed" *)
        logic [WIDTH-1:0] held [0:7];
        logic [2:0]       held_write, held_read, head_address;
        logic             head_load;

        assign held_count   = held_write - held_read;
        assign head_address = held_read + 3'(head_valid);
        assign head_load    = !head_valid || pop;

        always_ff @(posedge clock) begin
            if (arriving[1])
                held[held_write] <= arrived;
            if (head_load)
                head <= held[head_address];
        end

        always_ff @(posedge clock or posedge reset)
            if (reset) begin
                held_write <= '0;
                held_read  <= '0;
                head_valid <= 1'b0;
            end else if (clear) begin
                held_write <= '0;
                held_read  <= '0;
                head_valid <= 1'b0;
            end else begin
                if (arriving[1])
                    held_write <= held_write + 1'b1;
                if (pop)
                    held_read <= held_read + 1'b1;
                if (head_load)
                    head_valid <= head_address != held_write;
            end
    end else begin : shift
        // four output words, the head first
        logic [WIDTH-1:0] held [0:3];
        logic [1:0]       slot;

        assign head       = held[0];
        assign head_valid = held_count != 3'd0;
        assign slot       = 2'(held_count - 3'(pop));

        always_ff @(posedge clock) begin
            if (pop) begin
                held[0] <= held[1];
                held[1] <= held[2];
                held[2] <= held[3];
            end
            if (arriving[1])
                held[slot] <= arrived;
        end

    end

    // ========================================================================
    // Pointers
    // ========================================================================

    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            write_pointer   <= '0;
            visible_pointer <= '0;
            fetch_pointer   <= '0;
            popped          <= '0;
            arriving        <= '0;
            if (!HEAD_RING)
                held_count  <= '0;
        end else if (clear) begin
            write_pointer   <= '0;
            visible_pointer <= '0;
            fetch_pointer   <= '0;
            popped          <= '0;
            arriving        <= '0;
            if (!HEAD_RING)
                held_count  <= '0;
        end else begin
            // push, fetch and pop are enables, not carry inputs
            if (push)
                write_pointer <= write_pointer + 1'b1;
            visible_pointer <= write_pointer;
            if (fetch)
                fetch_pointer <= fetch_pointer + 1'b1;
            if (pop)
                popped <= popped + 1'b1;
            arriving        <= {arriving[0], fetch};
            if (!HEAD_RING)
                held_count  <= held_count + 3'(arriving[1]) - 3'(pop);
        end

endmodule
