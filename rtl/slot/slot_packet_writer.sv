// ============================================================================
// slot_packet_writer.sv : packet stream and length table into the slot
// ============================================================================

module slot_packet_writer #(
    parameter int BURST_LOG2 = 5,
    parameter int IDLE_LIMIT = 64
) (
    input  logic        clock,
    input  logic        reset,
    input  logic        run,
    output logic        busy,

    input  logic [3:0]  slot,
    output logic        done,

    // FIFO from the alloc clock: {kind, word}
    input  logic        fifo_valid,
    output logic        fifo_ready,
    input  logic [33:0] fifo_data,

    // burst port, packet class
    output logic        request_valid,
    input  logic        request_ready,
    output logic [22:0] request_address,
    output logic [9:0]  request_length,
    output logic        write_valid,
    input  logic        write_ready,
    output logic [31:0] write_data
);

    localparam logic [1:0] WORD_TABLE  = 2'd1;
    localparam logic [1:0] WORD_DONE   = 2'd2;

    localparam logic [18:0] TABLE_BASE  = 19'd128;
    localparam logic [18:0] STREAM_BASE = 19'd412672;
    localparam int          BURST       = 1 << BURST_LOG2;

    typedef enum logic [1:0] { COLLECT, REQUEST, SEND } phase_t;

    phase_t phase;

    // Words of one run wait here, so a burst is asked for only once all of
    // its words are at hand.
    logic [31:0]         staging [0:BURST-1];
    logic [BURST_LOG2:0] count;
    logic [BURST_LOG2:0] sent;
    logic                run_table;
    logic                in_table;
    logic [18:0]         cursor;
    logic [18:0]         run_start;
    logic [7:0]          idle;
    logic                take;
    logic                flush;
    logic                same_kind;
    logic                boundary;
    logic                switch_table;

    // The stream comes before the table, so one cursor walks both regions
    // and moves to the table with its first word. A run ends at a boundary
    // of BURST words, which never lies inside a row.
    assign same_kind    = fifo_data[32] == run_table;
    assign boundary     = count != '0 && cursor[BURST_LOG2-1:0] == '0;
    assign switch_table = fifo_data[33:32] == WORD_TABLE && !in_table;
    assign take  = phase == COLLECT && run && fifo_valid && fifo_data[33:32] != WORD_DONE &&
                   (count == '0 || same_kind) && !boundary;
    assign flush = phase == COLLECT && count != '0 &&
                   (boundary || (fifo_valid && (!same_kind || fifo_data[33]))
                    || idle == 8'(IDLE_LIMIT));

    assign fifo_ready = take || (phase == COLLECT && run && count == '0 && fifo_valid &&
                                 fifo_data[33:32] == WORD_DONE);
    assign busy       = phase != COLLECT || count != '0;

    assign request_address = {slot, run_start};
    assign write_valid     = phase == SEND;
    assign write_data      = staging[sent[BURST_LOG2-1:0]];

    always_ff @(posedge clock)
        if (take)
            staging[count[BURST_LOG2-1:0]] <= fifo_data[31:0];

    always_ff @(posedge clock)
        if (reset || !run || (fifo_ready && !take))
            cursor <= STREAM_BASE;
        else if (take)
            cursor <= (switch_table ? TABLE_BASE : cursor) + 19'd1;

    always_ff @(posedge clock)
        if (take && count == '0) begin
            run_start <= switch_table ? TABLE_BASE : cursor;
            run_table <= fifo_data[32];
        end

    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            phase          <= COLLECT;
            count          <= '0;
            sent           <= '0;
            in_table       <= 1'b0;
            idle           <= 8'd0;
            done           <= 1'b0;
            request_valid  <= 1'b0;
            request_length <= '0;
        end else begin
            done <= 1'b0;
            case (phase)
                COLLECT: begin
                    if (!run)
                        count <= '0;
                    else if (take) begin
                        count <= count + 1'b1;
                        idle  <= 8'd0;
                        if (switch_table)
                            in_table <= 1'b1;
                    end else if (flush) begin
                        request_valid  <= 1'b1;
                        request_length <= 10'(count);
                        idle           <= 8'd0;
                        phase          <= REQUEST;
                    end else if (fifo_ready) begin
                        // the frame end follows every word of its stream
                        done     <= 1'b1;
                        in_table <= 1'b0;
                    end else if (count != '0 && idle != 8'(IDLE_LIMIT))
                        idle <= idle + 8'd1;
                    if (!run)
                        in_table <= 1'b0;
                end
                REQUEST:
                    if (request_ready) begin
                        request_valid <= 1'b0;
                        sent          <= '0;
                        phase         <= SEND;
                    end
                default:
                    if (write_ready) begin
                        sent <= sent + 1'b1;
                        if (sent + 1'b1 == count) begin
                            count <= '0;
                            phase <= COLLECT;
                        end
                    end
            endcase
        end

endmodule
