// ============================================================================
// slot_fifo.sv : Gray-pointer FIFO between two clocks, with side clears
// ============================================================================

module slot_fifo #(
    parameter int WIDTH      = 34,
    parameter int DEPTH_LOG2 = 9
) (
    // write side
    input  logic                  write_clock,
    input  logic                  write_reset,
    input  logic                  write_clear,
    input  logic                  write_valid,
    output logic                  write_ready,
    input  logic [WIDTH-1:0]      write_data,
    output logic [DEPTH_LOG2:0]   write_fill,
    output logic                  write_cleared,

    // read side
    input  logic                  read_clock,
    input  logic                  read_reset,
    input  logic                  read_clear,
    output logic                  read_valid,
    input  logic                  read_ready,
    output logic [WIDTH-1:0]      read_data,
    output logic                  read_cleared
);

    localparam int POINTER_BITS = DEPTH_LOG2 + 1;

    typedef logic [POINTER_BITS-1:0] pointer_t;

    function automatic pointer_t to_gray(input pointer_t value);
        return value ^ (value >> 1);
    endfunction

    // each bit is its own reduction, so no bit waits for the one above it
    function automatic pointer_t from_gray(input pointer_t value);
        pointer_t result;
        for (int i = 0; i < POINTER_BITS; i++)
            result[i] = ^(value >> i);
        return result;
    endfunction

    logic [WIDTH-1:0] storage [0:(1<<DEPTH_LOG2)-1];

    pointer_t write_pointer, write_gray;
    pointer_t read_pointer, read_gray;

    // ========================================================================
    // Write side
    // ========================================================================

    pointer_t read_gray_meta, read_gray_sync, read_pointer_w;
    logic     push, write_clearing;

    // the fill never exceeds the depth, so its top bit alone marks full
    assign write_fill  = write_pointer - read_pointer_w;
    assign write_ready = !write_clear && !write_fill[DEPTH_LOG2];
    assign push        = write_valid && write_ready;

    always_ff @(posedge write_clock)
        if (push)
            storage[write_pointer[DEPTH_LOG2-1:0]] <= write_data;

    always_ff @(posedge write_clock)
        if (write_reset || write_clear)
            write_pointer <= '0;
        else if (push)
            write_pointer <= write_pointer + 1'b1;

    // The Gray copy follows the pointer a clock later, which only delays
    // the far side's view of new words.
    always_ff @(posedge write_clock or posedge write_reset)
        if (write_reset) begin
            write_gray     <= '0;
            read_gray_meta <= '0;
            read_gray_sync <= '0;
            read_pointer_w <= '0;
            write_cleared  <= 1'b0;
            write_clearing <= 1'b0;
        end else begin
            write_gray     <= to_gray(write_pointer);
            read_gray_meta <= read_gray;
            read_gray_sync <= read_gray_meta;
            read_pointer_w <= from_gray(read_gray_sync);
            // A clear held for a clock has zeroed the binary pointer, so
            // only the far side's Gray pointer is compared.
            write_clearing <= write_clear;
            write_cleared  <= write_clear && write_clearing && read_gray_sync == '0;
        end

    // ========================================================================
    // Read side
    // ========================================================================

    pointer_t write_gray_meta, write_gray_sync;
    logic     available, load, read_clearing;

    assign available = write_gray_sync != read_gray;
    assign load      = available && !read_clear && (!read_valid || read_ready);

    // The word goes from the block RAM straight into the output register.
    always_ff @(posedge read_clock)
        if (load)
            read_data <= storage[read_pointer[DEPTH_LOG2-1:0]];

    always_ff @(posedge read_clock)
        if (read_reset || read_clear)
            read_pointer <= '0;
        else if (load)
            read_pointer <= read_pointer + 1'b1;

    always_ff @(posedge read_clock or posedge read_reset)
        if (read_reset) begin
            read_gray       <= '0;
            write_gray_meta <= '0;
            write_gray_sync <= '0;
            read_valid      <= 1'b0;
            read_cleared    <= 1'b0;
            read_clearing   <= 1'b0;
        end else begin
            write_gray_meta <= write_gray;
            write_gray_sync <= write_gray_meta;
            read_clearing   <= read_clear;
            read_cleared    <= read_clear && read_clearing && write_gray_sync == '0;
            if (read_clear) begin
                read_gray  <= '0;
                read_valid <= 1'b0;
            end else if (load) begin
                read_gray  <= to_gray(read_pointer + 1'b1);
                read_valid <= 1'b1;
            end else if (read_ready)
                read_valid <= 1'b0;
        end

endmodule
