// ============================================================================
// mem_occupancy.sv : SDRAM bus busy cycles per window
// ============================================================================

module mem_occupancy #(
    parameter int WINDOW     = 1048576,
    parameter int COUNT_BITS = $clog2(WINDOW + 1)
) (
    input  logic                  clock,
    input  logic                  reset,
    input  logic                  busy,
    input  logic                  restart,
    input  logic                  peak_clear,
    output logic [COUNT_BITS-1:0] busy_last,
    output logic [COUNT_BITS-1:0] busy_peak,
    output logic [15:0]           window_count
);

    logic [COUNT_BITS-1:0] cycle_count, busy_count;
    logic                  window_end, compare, compared, higher;

    logic [COUNT_BITS-1:0] total;

    assign window_end = cycle_count == COUNT_BITS'(WINDOW - 1);
    assign total      = busy_count + {{(COUNT_BITS-1){1'b0}}, busy};

    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            cycle_count  <= '0;
            busy_count   <= '0;
            busy_last    <= '0;
            busy_peak    <= '0;
            window_count <= '0;
            compare      <= 1'b0;
            compared     <= 1'b0;
            higher       <= 1'b0;
        end else if (restart) begin
            cycle_count <= '0;
            busy_count  <= '0;
        end else begin
            cycle_count <= window_end ? '0 : cycle_count + 1'b1;
            compare     <= window_end;
            compared    <= compare;
            higher      <= busy_last > busy_peak;
            if (window_end) begin
                busy_count   <= '0;
                busy_last    <= total;
                window_count <= window_count + 1'b1;
            end else
                busy_count <= total;

            // peak two cycles after the window closes
            if (peak_clear)
                busy_peak <= '0;
            else if (compared && higher)
                busy_peak <= busy_last;
        end

endmodule
