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

    logic [9:0] stage_write, stage_visible, stage_fetch;
    logic       fetch, advance, fetched_valid;

    // The block RAM's array latch and output register form a two-stage
    // pipeline in front of the port. Both stages hold while the port does
    // not take the output word, so the RAM needs no head buffer behind it.
    assign advance      = !staged_valid || send;
    assign fetch        = stage_fetch != stage_visible && (!fetched_valid || advance);
    assign busy         = phase != IDLE || collecting || closed || staged_valid ||
                          fetched_valid || stage_fetch != stage_write;

`ifdef SYNTHESIS

    logic [35:0] stage_in, stage_out;

    assign stage_in   = {4'd0, fifo_data[31:0]};
    assign write_data = stage_out[31:0];

    // 512 x 36 pseudo dual port, written on A and read on B
    DP16KD #(
        .DATA_WIDTH_A       (36),
        .DATA_WIDTH_B       (36),
        .REGMODE_A          ("OUTREG"),
        .REGMODE_B          ("OUTREG"),
        .RESETMODE          ("ASYNC"),
        .ASYNC_RESET_RELEASE("ASYNC"),
        .CSDECODE_A         ("0b000"),
        .CSDECODE_B         ("0b000"),
        .CLKAMUX            ("CLKA"),
        .CLKBMUX            ("CLKB"),
        .GSR                ("DISABLED")
    ) staging (
        .CLKA (clock), .CEA(1'b1), .OCEA(1'b1), .WEA(1'b1), .RSTA(1'b0),
        .CSA2 (1'b0), .CSA1(1'b0), .CSA0(1'b0),
        .ADA13(stage_write[8]), .ADA12(stage_write[7]), .ADA11(stage_write[6]),
        .ADA10(stage_write[5]), .ADA9(stage_write[4]), .ADA8(stage_write[3]),
        .ADA7 (stage_write[2]), .ADA6(stage_write[1]), .ADA5(stage_write[0]),
        .ADA4 (1'b0), .ADA3(take), .ADA2(take), .ADA1(take), .ADA0(take),
        .DIA17(stage_in[17]), .DIA16(stage_in[16]), .DIA15(stage_in[15]), .DIA14(stage_in[14]),
        .DIA13(stage_in[13]), .DIA12(stage_in[12]), .DIA11(stage_in[11]), .DIA10(stage_in[10]),
        .DIA9 (stage_in[9]), .DIA8(stage_in[8]), .DIA7(stage_in[7]), .DIA6(stage_in[6]), .DIA5(stage_in[5]),
        .DIA4 (stage_in[4]), .DIA3(stage_in[3]), .DIA2(stage_in[2]), .DIA1(stage_in[1]), .DIA0(stage_in[0]),
        .DIB17(stage_in[35]), .DIB16(stage_in[34]), .DIB15(stage_in[33]), .DIB14(stage_in[32]),
        .DIB13(stage_in[31]), .DIB12(stage_in[30]), .DIB11(stage_in[29]), .DIB10(stage_in[28]),
        .DIB9 (stage_in[27]), .DIB8(stage_in[26]), .DIB7(stage_in[25]), .DIB6(stage_in[24]),
        .DIB5 (stage_in[23]), .DIB4(stage_in[22]), .DIB3(stage_in[21]), .DIB2(stage_in[20]),
        .DIB1 (stage_in[19]), .DIB0(stage_in[18]),
        .CLKB (clock), .CEB(fetch), .OCEB(advance), .WEB(1'b0), .RSTB(1'b0),
        .CSB2 (1'b0), .CSB1(1'b0), .CSB0(1'b0),
        .ADB13(stage_fetch[8]), .ADB12(stage_fetch[7]), .ADB11(stage_fetch[6]),
        .ADB10(stage_fetch[5]), .ADB9(stage_fetch[4]), .ADB8(stage_fetch[3]),
        .ADB7 (stage_fetch[2]), .ADB6(stage_fetch[1]), .ADB5(stage_fetch[0]),
        .ADB4 (1'b0), .ADB3(1'b0), .ADB2(1'b0), .ADB1(1'b0), .ADB0(1'b0),
        .DOA17(stage_out[17]), .DOA16(stage_out[16]), .DOA15(stage_out[15]), .DOA14(stage_out[14]),
        .DOA13(stage_out[13]), .DOA12(stage_out[12]), .DOA11(stage_out[11]), .DOA10(stage_out[10]),
        .DOA9 (stage_out[9]), .DOA8(stage_out[8]), .DOA7(stage_out[7]), .DOA6(stage_out[6]), .DOA5(stage_out[5]),
        .DOA4 (stage_out[4]), .DOA3(stage_out[3]), .DOA2(stage_out[2]), .DOA1(stage_out[1]), .DOA0(stage_out[0]),
        .DOB17(stage_out[35]), .DOB16(stage_out[34]), .DOB15(stage_out[33]), .DOB14(stage_out[32]),
        .DOB13(stage_out[31]), .DOB12(stage_out[30]), .DOB11(stage_out[29]), .DOB10(stage_out[28]),
        .DOB9 (stage_out[27]), .DOB8(stage_out[26]), .DOB7(stage_out[25]), .DOB6(stage_out[24]),
        .DOB5 (stage_out[23]), .DOB4(stage_out[22]), .DOB3(stage_out[21]), .DOB2(stage_out[20]),
        .DOB1 (stage_out[19]), .DOB0(stage_out[18])
    );

`else

    logic [31:0] stage_words [0:511];
    logic [31:0] stage_latch;

    always_ff @(posedge clock) begin
        if (take)
            stage_words[stage_write[8:0]] <= fifo_data[31:0];
        if (fetch)
            stage_latch <= stage_words[stage_fetch[8:0]];
        if (advance)
            write_data <= stage_latch;
    end

`endif

    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            stage_write   <= '0;
            stage_visible <= '0;
            stage_fetch   <= '0;
            fetched_valid <= 1'b0;
            staged_valid  <= 1'b0;
        end else if (staging_clear) begin
            stage_write   <= '0;
            stage_visible <= '0;
            stage_fetch   <= '0;
            fetched_valid <= 1'b0;
            staged_valid  <= 1'b0;
        end else begin
            if (take)
                stage_write <= stage_write + 1'b1;
            // a word is fetched no earlier than the clock after its write
            stage_visible <= stage_write;
            if (fetch)
                stage_fetch <= stage_fetch + 1'b1;
            if (fetch)
                fetched_valid <= 1'b1;
            else if (advance)
                fetched_valid <= 1'b0;
            if (advance)
                staged_valid <= fetched_valid;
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
