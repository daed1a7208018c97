// ============================================================================
// slot_packet_writer.sv : packet stream and length table into the slot
// ============================================================================

module slot_packet_writer #(
    parameter int BURST_LOG2 = 7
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

    typedef enum logic [1:0] { IDLE, REQUEST, SEND } phase_t;
    typedef logic [BURST_LOG2:0] length_t;

    phase_t phase;

    // collecting run
    logic        collecting;
    logic        run_table;
    logic        in_table;
    logic [18:0] cursor;
    logic [18:BURST_LOG2] run_start;

    // closed run waiting for the port
    logic        closed;
    length_t     closed_length;
    logic [18:BURST_LOG2] closed_start;

    // burst on the port
    length_t     send_left;

    logic        take, close, frame_end;
    logic        same_kind, boundary, ending, switch_table;
    logic        send, staged_valid, staging_clear;

    // The stream comes before the table, so one cursor walks both regions
    // and moves to the table with its first word. A run ends at a boundary
    // of 2^BURST_LOG2 words, which never lies inside a row, at a change of
    // kind, or at the frame end. Both regions start on a boundary, so every
    // run does, and the cursor's low bits count the run's words.
    assign same_kind    = fifo_data[32] == run_table;
    assign boundary     = collecting && cursor[BURST_LOG2-1:0] == '0;
    assign ending       = fifo_valid && (!same_kind || fifo_data[33]);
    assign switch_table = fifo_data[33:32] == WORD_TABLE && !in_table;

    assign take      = run && fifo_valid && !fifo_data[33] && (!collecting || same_kind) && !boundary;
    assign close     = run && collecting && !closed && (boundary || ending);
    assign frame_end = run && fifo_valid && fifo_data[33:32] == WORD_DONE && !collecting &&
                       !closed && phase == IDLE;

    assign fifo_ready = take || frame_end;

    assign request_address = {slot, closed_start, (BURST_LOG2)'(0)};
    assign request_length  = 10'(closed_length);

    // Words of the runs wait in one block RAM, so the next run collects while
    // the last one is sent.
    assign send          = phase == SEND && staged_valid && write_ready;
    assign write_valid   = phase == SEND && staged_valid;
    assign staging_clear = !run && phase == IDLE;

    logic [9:0]  stage_write, stage_visible, stage_fetch;
    logic [31:0] fetched;
    logic [1:0]  arriving;
    logic        fetch;

    // The block RAM output arrives two clocks after its fetch and waits in a
    // four-word ring of distributed RAM until sent. Fetches are decided from
    // registers only, and four words cover the clocks from a send to the
    // refill of its place.
    logic [31:0] head_ring [0:3];
    logic [2:0]  ring_write, ring_read, ring_count;

    assign ring_count   = ring_write - ring_read;
    assign staged_valid = ring_write != ring_read;
    assign fetch        = stage_fetch != stage_visible &&
                          ring_count + 3'(arriving[0]) + 3'(arriving[1]) < 3'd4;
    assign write_data   = head_ring[ring_read[1:0]];
    assign busy         = phase != IDLE || collecting || closed || staged_valid ||
                          arriving != 2'd0 || stage_fetch != stage_write;

    ram_registered #(.WIDTH(32), .DEPTH_LOG2(9)) staging (
        .write_clock  (clock),
        .write_enable (take),
        .write_address(stage_write[8:0]),
        .write_data   (fifo_data[31:0]),
        .read_clock   (clock),
        .read_enable  (fetch),
        .read_address (stage_fetch[8:0]),
        .read_data    (fetched)
    );

    always_ff @(posedge clock)
        if (arriving[1])
            head_ring[ring_write[1:0]] <= fetched;

    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            stage_write   <= '0;
            stage_visible <= '0;
            stage_fetch   <= '0;
            arriving      <= '0;
            ring_write    <= '0;
            ring_read     <= '0;
        end else if (staging_clear) begin
            stage_write   <= '0;
            stage_visible <= '0;
            stage_fetch   <= '0;
            arriving      <= '0;
            ring_write    <= '0;
            ring_read     <= '0;
        end else begin
            if (take)
                stage_write <= stage_write + 1'b1;
            // a word is fetched no earlier than the clock after its write
            stage_visible <= stage_write;
            if (fetch)
                stage_fetch <= stage_fetch + 1'b1;
            arriving <= {arriving[0], fetch};
            if (arriving[1])
                ring_write <= ring_write + 1'b1;
            if (send)
                ring_read <= ring_read + 1'b1;
        end

    always_ff @(posedge clock)
        if (reset || !run || frame_end)
            cursor <= STREAM_BASE;
        else if (take)
            cursor <= (switch_table ? TABLE_BASE : cursor) + 19'd1;

    always_ff @(posedge clock)
        if (take && !collecting) begin
            run_start <= switch_table ? TABLE_BASE[18:BURST_LOG2] : cursor[18:BURST_LOG2];
            run_table <= fifo_data[32];
        end

    always_ff @(posedge clock)
        if (close) begin
            closed_start  <= run_start;
            closed_length <= {boundary, cursor[BURST_LOG2-1:0]};
        end

    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            phase         <= IDLE;
            collecting    <= 1'b0;
            closed        <= 1'b0;
            in_table      <= 1'b0;
            done          <= 1'b0;
            request_valid <= 1'b0;
            send_left     <= '0;
        end else begin
            done <= frame_end;

            // collect
            if (!run) begin
                collecting <= 1'b0;
                in_table   <= 1'b0;
            end else if (take) begin
                collecting <= 1'b1;
                if (switch_table)
                    in_table <= 1'b1;
            end else if (close)
                collecting <= 1'b0;
            else if (frame_end)
                in_table <= 1'b0;

            // port
            case (phase)
                IDLE:
                    if (closed && run) begin
                        request_valid <= 1'b1;
                        phase         <= REQUEST;
                    end
                REQUEST:
                    if (request_ready) begin
                        request_valid <= 1'b0;
                        send_left     <= closed_length;
                        phase         <= SEND;
                    end
                default:
                    if (send) begin
                        send_left <= send_left - 1'b1;
                        if (send_left == length_t'(1))
                            phase <= IDLE;
                    end
            endcase

            // the closed run is freed once its burst is accepted
            if (!run)
                closed <= 1'b0;
            else if (close)
                closed <= 1'b1;
            else if (phase == REQUEST && request_ready)
                closed <= 1'b0;
        end

endmodule
