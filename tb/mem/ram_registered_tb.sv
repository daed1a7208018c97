// ============================================================================
// ram_registered_tb.sv : registered block RAM against a latency model
// ============================================================================

`timescale 1ns/1ps

module ram_registered_tb;

    localparam int WIDTH      = 40;
    localparam int DEPTH_LOG2 = 9;
    localparam int DEPTH      = 1 << DEPTH_LOG2;
    localparam int CYCLES     = 4000;

    logic                  write_clock = 1'b0;
    logic                  read_clock  = 1'b0;
    logic                  write_enable = 1'b0;
    logic [DEPTH_LOG2-1:0] write_address = '0;
    logic [WIDTH-1:0]      write_data = '0;
    logic                  read_enable = 1'b0;
    logic [DEPTH_LOG2-1:0] read_address = '0;
    logic [WIDTH-1:0]      read_data;

    always #4.0 write_clock = !write_clock;
    always #3.5 read_clock  = !read_clock;

    ram_registered #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) ram (
        .write_clock  (write_clock),
        .write_enable (write_enable),
        .write_address(write_address),
        .write_data   (write_data),
        .read_clock   (read_clock),
        .read_enable  (read_enable),
        .read_address (read_address),
        .read_data    (read_data)
    );

    // Shadow contents and the expected two-clock read pipeline
    logic [WIDTH-1:0] shadow [0:DEPTH-1];
    logic [WIDTH-1:0] expected_latch, expected;
    logic [1:0]       known = '0;
    logic             read_high = 1'b0;
    logic             writing = 1'b0;
    int               checks = 0;
    int               errors = 0;

    function automatic logic [WIDTH-1:0] random_word();
        return {$urandom, $urandom};
    endfunction

    always @(posedge write_clock)
        if (write_enable)
            shadow[write_address] <= write_data;

    // Reads and writes stay in opposite halves, so a read never meets a write.
    logic             filling = 1'b0;
    int               filled = 0;

    always @(posedge write_clock)
        if (filling) begin
            write_enable  <= 1'b1;
            write_address <= DEPTH_LOG2'(filled);
            write_data    <= random_word();
            filled        <= filled + 1;
        end else if (writing) begin
            write_enable  <= ($urandom % 3) != 0;
            write_address <= {!read_high, (DEPTH_LOG2-1)'($urandom)};
            write_data    <= random_word();
        end else
            write_enable <= 1'b0;

    always @(posedge read_clock) begin
        if (known[1]) begin
            checks = checks + 1;
            if (read_data !== expected) begin
                errors = errors + 1;
                if (errors <= 5)
                    $display("ram_registered_tb: read %h, expected %h at %0t", read_data, expected, $time);
            end
        end
        if (read_enable) begin
            expected_latch <= shadow[read_address];
            known[0]       <= 1'b1;
        end
        expected <= expected_latch;
        known[1] <= known[0];
        if (writing) begin
            read_enable  <= ($urandom % 4) != 0;
            read_address <= {read_high, (DEPTH_LOG2-1)'($urandom)};
        end else
            read_enable <= 1'b0;
    end

    initial begin
        int seed;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));

        // fill
        @(negedge write_clock);
        filling = 1'b1;
        wait (filled == DEPTH);
        @(negedge write_clock);
        filling = 1'b0;
        repeat (4) @(negedge write_clock);

        // traffic on both halves in turn
        for (int phase = 0; phase < 4; phase++) begin
            @(negedge read_clock);
            read_high = phase[0];
            writing   = 1'b1;
            repeat (CYCLES) @(negedge read_clock);
            writing = 1'b0;
            repeat (8) @(negedge read_clock);
        end

        $display("ram_registered_tb: checks %0d errors %0d", checks, errors);
        if (errors == 0 && checks > CYCLES)
            $display("ram_registered_tb: PASS");
        else
            $display("ram_registered_tb: FAIL");
        $finish;
    end

endmodule
