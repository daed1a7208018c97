// ============================================================================
// slot_writer.sv : deframer words to slot-relative link FIFO writes
// ============================================================================

module slot_writer (
    input  logic        clock,
    input  logic        reset,

    // crossing end, link side of the link FIFO
    input  logic        run,
    output logic        frozen,

    // deframer stream
    input  logic        in_valid,
    output logic        in_ready,
    input  logic [2:0]  in_kind,
    input  logic [31:0] in_data,

    // committed set snapshot
    output logic        snapshot_request,
    input  logic        set_valid,
    output logic        set_ready,
    input  logic [31:0] set_data,
    input  logic [5:0]  set_index,
    input  logic        set_last,

    // link FIFO write port, slot-relative word addresses
    output logic        write_valid,
    input  logic        write_ready,
    output logic [22:0] write_address,
    output logic [31:0] write_data,
    output logic        write_marker,
    output logic        write_end
);

    // deframer word kinds
    localparam logic [2:0] KIND_START      = 3'd1;
    localparam logic [2:0] KIND_DESCRIPTOR = 3'd2;
    localparam logic [2:0] KIND_PASS       = 3'd3;
    localparam logic [2:0] KIND_CODED      = 3'd4;
    localparam logic [2:0] KIND_END        = 3'd5;
    localparam logic [2:0] KIND_ABORT      = 3'd6;

    // slot regions, in halves of 64 words
    localparam logic [5:0]  DESCRIPTOR_BASE = 6'd8;
    localparam logic [5:0]  DESCRIPTOR_END  = 6'd48;
    localparam logic [10:0] PASS_BASE       = 11'd48;
    localparam logic [10:0] PASS_END        = 11'd1328;
    localparam logic [12:0] CODED_BASE      = 13'd1328;
    localparam logic [12:0] CODED_END       = 13'd6448;
    localparam logic [8:0]  CODED_BASE_HIGH = 9'd83;
    localparam logic [6:0]  SLOT_WORDS      = 7'd65;

    // buffer words of the two markers, after the slot descriptor image
    localparam logic [8:0] START_WORD = 9'd126;
    localparam logic [8:0] END_WORD   = 9'd127;

    // markers
    localparam logic [3:0] MARK_START    = 4'd1;
    localparam logic [3:0] MARK_COMPLETE = 4'd2;
    localparam logic [3:0] MARK_ABORT    = 4'd3;

    // run kinds, the three regions first
    localparam logic [1:0] RUN_DESCRIPTOR = 2'd0;
    localparam logic [1:0] RUN_PASS       = 2'd1;
    localparam logic [1:0] RUN_CODED      = 2'd2;
    localparam logic [1:0] RUN_SLOT       = 2'd3;

    typedef enum logic [2:0] { WAIT_START, MARK, OPEN, DRAIN, TAIL, CLOSE } phase_t;

    phase_t phase;

    // ========================================================================
    // Buffer
    // ========================================================================

    // One block RAM in four areas of 128 words: the slot descriptor image
    // with both markers, then descriptor, pass and coded words in halves of
    // 64. Its output register is the write data register. A half is read
    // only while no word is written into it, so reads and writes never meet
    // on one address and the RAM needs no collision logic.
    (* no_rw_check *)
    logic [31:0] buffer [0:511];
    logic        buffer_write;
    logic [8:0]  buffer_write_address;
    logic [31:0] buffer_write_data;
    logic        buffer_read;
    logic [8:0]  run_read;

    // Writes reach the block RAM a clock after they are chosen, through the
    // registers below. A half is read at least two clocks after its last
    // word is taken and the slot words at least two clocks after the last
    // set word, so every read sees the word written before it.
    logic        store;
    logic [8:0]  store_address;
    logic [31:0] store_data;

    always_ff @(posedge clock) begin
        store         <= buffer_write;
        store_address <= buffer_write_address;
        store_data    <= buffer_write_data;
        if (store)
            buffer[store_address] <= store_data;
        if (buffer_read)
            write_data <= buffer[run_read];
    end

`ifndef SYNTHESIS
    always @(posedge clock)
        if (store && buffer_read && store_address == run_read)
            $error("slot_writer: buffer word %0d read as it is written", run_read);
`endif

    // ========================================================================
    // Frame state
    // ========================================================================

    logic [5:0]  fill     [0:2];
    logic [2:0]  half, out_half;
    logic [1:0]  full     [0:2];
    logic [2:0]  accepting, waiting, partial;
    logic [5:0]  descriptor_halves;
    logic [10:0] pass_halves;
    logic [12:0] coded_halves;
    logic        coded_closed;
    logic [15:0] pass_entries;
    logic [10:0] block_count;
    logic [1:0]  sequence_step;
    logic        word_half;
    logic        overrun;
    logic        aborted;
    logic        enabled;
    logic [9:0]  enabling_count;
    logic [6:0]  payload_type;
    logic        snapshot_busy;
    logic        start_pending;
    logic        slot_sent;
    logic [2:0]  tail;
    logic        frame_start;

    always_comb begin
        for (int r = 0; r < 3; r++) begin
            accepting[r] = !full[r][half[r]];
            waiting[r]   = full[r][out_half[r]];
            partial[r]   = fill[r] != 6'd0;
        end
        partial[2] = fill[2] != 6'd0 && !coded_closed;
    end

    // ========================================================================
    // Input
    // ========================================================================

    logic [2:0] region_take;
    logic       region_word;
    logic [1:0] region;

    always_comb begin
        region_word = 1'b1;
        region      = RUN_CODED;
        case (in_kind)
            KIND_DESCRIPTOR: region = RUN_DESCRIPTOR;
            KIND_PASS:       region = RUN_PASS;
            KIND_CODED:      region = RUN_CODED;
            default:         region_word = 1'b0;
        endcase
    end

    always_comb begin
        in_ready = 1'b0;
        if (!run || phase == WAIT_START)
            in_ready = 1'b1;
        else if (phase == OPEN)
            in_ready = !region_word || accepting[region];
    end

    // The takes are decoded kind by kind, so that no internal step waits for
    // the multiplexed ready.
    logic open_word;
    assign open_word   = in_valid && run && phase == OPEN;
    assign frame_start = in_valid && run && phase == WAIT_START && in_kind == KIND_START;

    always_comb begin
        region_take[0] = open_word && in_kind == KIND_DESCRIPTOR && accepting[0];
        region_take[1] = open_word && in_kind == KIND_PASS && accepting[1];
        region_take[2] = open_word && in_kind == KIND_CODED && accepting[2];
    end

    // Deframer words that land in the buffer. The write port is steered by
    // an offered word, not a taken one, to keep the ready out of the data
    // path, so a set word waits while a deframer word is offered.
    logic deframer_offer;
    logic deframer_write;
    assign deframer_offer = in_valid && run &&
                            ((phase == OPEN && (region_word || in_kind == KIND_START)) ||
                             (phase == WAIT_START && in_kind == KIND_START));
    assign deframer_write = frame_start ||
                            (!overrun && (region_take != 3'd0 || (open_word && in_kind == KIND_START)));

    // internal words: totals, zero words and both markers
    logic internal_write;
    assign internal_write = phase == MARK || phase == TAIL;
    assign set_ready      = !deframer_offer && !internal_write;

    // ========================================================================
    // Buffer writes
    // ========================================================================

    logic        set_write;
    logic [6:0]  set_word;

    always_comb begin
        set_write = set_valid && set_ready && run && phase != WAIT_START;
        // index + 8 without a carry chain
        set_word  = {set_index[5] && set_index[4] && set_index[3],
                     set_index[5] ^ (set_index[4] && set_index[3]),
                     set_index[4] ^ set_index[3], !set_index[3], set_index[2:0]};
        case (set_index)
            6'd0:  set_word  = 7'd9;
            6'd1:  set_write = 1'b0;
            6'd51: set_word  = 7'd60;
            6'd52: set_word  = 7'd62;
            6'd53: set_word  = 7'd61;
            6'd54: set_word  = 7'd63;
            6'd55: set_word  = 7'd64;
            6'd56: set_word  = 7'd59;
            default: ;
        endcase
    end

    // tail 0 to 5 are slot words 2 to 7, then the end and the start marker
    logic [8:0] internal_address;

    always_comb
        case (tail)
            3'd6:    internal_address = END_WORD;
            3'd7:    internal_address = START_WORD;
            default: internal_address = {2'd0, 7'd2 + {4'd0, tail}};
        endcase

    // The write data are an OR of gated sources, one select each, because a
    // set word moves its halves and fields by index.
    logic        from_input, from_set, low_low, high_high, low_high, high_low;
    logic        from_control, from_network, from_count, from_coded, from_entries;
    logic [3:0]  mark;
    logic [31:0] set_moved, internal_value;

    always_comb begin
        from_input   = !internal_write && deframer_offer;
        from_set     = !internal_write && !deframer_offer;
        from_control = from_set && set_index == 6'd0;
        from_network = from_set && set_index == 6'd56;
        low_high     = from_set && (set_index == 6'd51 || set_index == 6'd55);
        high_low     = from_set && set_index == 6'd55;
        low_low      = from_set && set_index != 6'd0 && set_index != 6'd51 &&
                       set_index != 6'd55 && set_index != 6'd56;
        high_high    = low_low && set_index != 6'd52;
        from_count   = internal_write && (tail == 3'd0 || tail == 3'd6);
        from_coded   = internal_write && tail == 3'd1;
        from_entries = internal_write && tail == 3'd2;

        mark = 4'd0;
        if (internal_write && tail == 3'd0)
            mark = 4'b0100;                                  // block count flag of word 2
        if (internal_write && tail == 3'd6)
            mark = aborted || overrun ? MARK_ABORT : MARK_COMPLETE;
        if (internal_write && tail == 3'd7)
            mark = MARK_START;

        set_moved = {{16{high_high}} & set_data[31:16], {16{low_low}} & set_data[15:0]} |
                    {{16{high_low}} & set_data[15:0], {16{low_high}} & set_data[31:16]} |
                    ({32{from_control}} & {18'd0, set_data[21:20], set_data[19:17], set_data[16],
                                            set_data[14:12], set_data[8:4]}) |
                    ({32{from_network}} & {10'd0, set_data[13:8], set_data[7:0], 1'b0, payload_type});

        // The start marker takes bits 27:0 of the frame number from the
        // write register, which still holds the frame start word.
        internal_value = {mark, internal_write && tail == 3'd6 && enabled, 27'd0} |
                         ({32{internal_write && tail == 3'd6}} & {5'd0, enabling_count, 17'd0}) |
                         ({32{phase == MARK}} & {4'd0, store_data[27:0]}) |
                         ({32{from_count}} & {21'd0, block_count}) |
                         ({32{from_coded}} & {13'd0, coded_halves[12:4] - CODED_BASE_HIGH,
                                              coded_halves[3:0], fill[2]}) |
                         ({32{from_entries}} & {16'd0, pass_entries});
    end

    always_comb begin
        buffer_write         = deframer_write || internal_write || set_write;
        buffer_write_address = {2'd0, set_word};
        buffer_write_data    = ({32{from_input}} & in_data) | set_moved | internal_value;
        if (internal_write)
            buffer_write_address = internal_address;
        else if (deframer_offer) begin
            if (region_word)
                buffer_write_address = {region + 2'd1, half[region], fill[region]};
            else
                buffer_write_address = {5'd0, phase == OPEN && sequence_step != 2'd1, 2'd0,
                                        phase == OPEN && sequence_step == 2'd1};
        end
    end

    // ========================================================================
    // Output runs
    // ========================================================================

    logic        run_active;
    logic        run_gap;
    logic        run_marker;
    logic [1:0]  run_kind;
    logic [6:0]  run_left;
    logic        issue;
    logic        last;
    logic [12:0] region_halves;

    assign issue       = run && run_active && (!write_valid || write_ready);
    assign last        = run_left == 7'd1;
    assign buffer_read = issue;

    // Every run of a region starts on a multiple of 64 words, so a region
    // keeps the count of its written halves and the run's buffer offset
    // gives the low address bits. Only a partial half, the last run of its
    // region, ends elsewhere.
    always_comb
        case (run_kind)
            RUN_DESCRIPTOR: region_halves = {7'd0, descriptor_halves};
            RUN_PASS:       region_halves = {2'd0, pass_halves};
            RUN_CODED:      region_halves = coded_halves;
            default:        region_halves = {12'd0, !run_marker && run_read[6]};
        endcase

    assign write_address[22:19] = 4'd0;

    always_ff @(posedge clock or posedge reset)
        if (reset)
            write_valid <= 1'b0;
        else if (!run)
            write_valid <= 1'b0;
        else if (issue)
            write_valid <= 1'b1;
        else if (write_ready)
            write_valid <= 1'b0;

    always_ff @(posedge clock)
        if (issue) begin
            write_marker        <= run_marker;
            write_end           <= !run_marker && last;
            write_address[18:0] <= {region_halves, run_marker ? 6'd0 : run_read[5:0]};
        end

    // A half count moves with the last word of a full half. A partial half
    // has fewer than 64 words, so its offset never reaches 63.
    logic [12:0] halves_next;
    assign halves_next = region_halves + 13'd1;

    always_ff @(posedge clock)
        if (frame_start) begin
            descriptor_halves <= DESCRIPTOR_BASE;
            pass_halves       <= PASS_BASE;
            coded_halves      <= CODED_BASE;
        end else if (issue && run_read[5:0] == 6'd63) begin
            if (run_kind == RUN_DESCRIPTOR)
                descriptor_halves <= halves_next[5:0];
            if (run_kind == RUN_PASS)
                pass_halves <= halves_next[10:0];
            if (run_kind == RUN_CODED)
                coded_halves <= halves_next;
        end

    // ========================================================================
    // Run choice
    // ========================================================================

    logic       discard;
    logic       found;
    logic [1:0] chosen;
    logic       chosen_full;
    logic       chosen_overrun;
    logic [2:0] at_end;

    assign discard = (phase == DRAIN && aborted) || overrun;

    // full halves in region order, then at the frame end the partial halves,
    // coded words first
    always_comb begin
        found       = 1'b1;
        chosen_full = 1'b1;
        if (waiting[0])
            chosen = RUN_DESCRIPTOR;
        else if (waiting[1])
            chosen = RUN_PASS;
        else if (waiting[2])
            chosen = RUN_CODED;
        else begin
            chosen_full = 1'b0;
            found       = phase == DRAIN && partial != 3'd0;
            if (partial[2])
                chosen = RUN_CODED;
            else if (partial[0])
                chosen = RUN_DESCRIPTOR;
            else
                chosen = RUN_PASS;
        end
        case (chosen)
            RUN_DESCRIPTOR: chosen_overrun = at_end[0];
            RUN_PASS:       chosen_overrun = at_end[1];
            default:        chosen_overrun = at_end[2];
        endcase
    end

    // The region end flags are a clock late, and a run ends with a clock in
    // which no new run starts, so a run never starts from a stale flag.
    always_ff @(posedge clock) begin
        at_end[0] <= descriptor_halves == DESCRIPTOR_END;
        at_end[1] <= pass_halves == PASS_END;
        at_end[2] <= coded_halves == CODED_END;
    end

    // ========================================================================
    // Region halves
    // ========================================================================

    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            for (int r = 0; r < 3; r++) begin
                fill[r] <= 6'd0;
                full[r] <= 2'b00;
            end
            half         <= 3'b000;
            out_half     <= 3'b000;
            coded_closed <= 1'b0;
        end else begin
            if (frame_start)
                coded_closed <= 1'b0;
            else if (!run_active && !run_gap && !start_pending && found && !chosen_full &&
                     !chosen_overrun && chosen == RUN_CODED)
                coded_closed <= 1'b1;

            for (int r = 0; r < 3; r++) begin
                if (!run || (discard && !run_active && !run_gap && !start_pending)) begin
                    // An aborted frame leaves its buffered words unwritten. The
                    // overrun flag of a frame lasts until the next frame start,
                    // which must still reset the halves.
                    full[r] <= 2'b00;
                    fill[r] <= 6'd0;
                    if (frame_start) begin
                        half[r]     <= 1'b0;
                        out_half[r] <= 1'b0;
                    end
                end else if (frame_start) begin
                    fill[r]     <= 6'd0;
                    half[r]     <= 1'b0;
                    out_half[r] <= 1'b0;
                end else begin
                    if (region_take[r]) begin
                        fill[r] <= fill[r] + 6'd1;
                        if (fill[r] == 6'd63) begin
                            full[r][half[r]] <= 1'b1;
                            half[r]          <= !half[r];
                        end
                    end

                    // The partial half closes its region. The coded fill stays
                    // as the low bits of the coded word count.
                    if (!run_active && !run_gap && !start_pending && found && !chosen_full &&
                        !chosen_overrun && chosen == 2'(r)) begin
                        if (r != 2)
                            fill[r] <= 6'd0;
                        half[r] <= !half[r];
                    end

                    if (issue && last && run_kind == 2'(r)) begin
                        full[r][out_half[r]] <= 1'b0;
                        out_half[r]          <= !out_half[r];
                    end
                end
            end
        end

    // ========================================================================
    // Sequence
    // ========================================================================

    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            phase            <= WAIT_START;
            tail             <= 3'd7;
            overrun          <= 1'b0;
            aborted          <= 1'b0;
            snapshot_busy    <= 1'b0;
            snapshot_request <= 1'b0;
            start_pending    <= 1'b0;
            slot_sent        <= 1'b0;
            run_active       <= 1'b0;
            run_gap          <= 1'b0;
            run_marker       <= 1'b0;
            run_kind         <= RUN_SLOT;
            run_left         <= 7'd0;
            run_read         <= 9'd0;
        end else if (!run) begin
            // A frozen side drops its frame without a marker, and the far
            // side frees the slot when it freezes in turn.
            phase            <= WAIT_START;
            start_pending    <= 1'b0;
            run_active       <= 1'b0;
            snapshot_request <= 1'b0;
            if (set_valid && set_ready && set_last)
                snapshot_busy <= 1'b0;
        end else begin
            snapshot_request <= frame_start;
            if (set_valid && set_ready && set_last)
                snapshot_busy <= 1'b0;

            if (frame_start) begin
                phase         <= MARK;
                tail          <= 3'd7;
                start_pending <= 1'b1;
                snapshot_busy <= 1'b1;
                overrun       <= 1'b0;
                aborted       <= 1'b0;
                slot_sent     <= 1'b0;
            end else if (open_word) begin
                if (in_kind == KIND_END && sequence_step == 2'd3)
                    phase <= DRAIN;
                if (in_kind == KIND_ABORT) begin
                    aborted <= 1'b1;
                    phase   <= DRAIN;
                end
            end

            // internal words, one a clock
            if (phase == MARK)
                phase <= OPEN;
            if (phase == TAIL) begin
                tail <= tail + 3'd1;
                if (tail == 3'd6)
                    phase <= CLOSE;
            end

            // output runs
            if (issue) begin
                run_left      <= run_left - 7'd1;
                run_read[6:0] <= run_read[6:0] + 7'd1;
                if (last) begin
                    run_active <= 1'b0;
                    if (run_marker && start_pending)
                        start_pending <= 1'b0;
                    else if (run_marker)
                        phase <= WAIT_START;
                end
            end

            // new run
            run_gap <= issue && last;
            if (!run_active && !run_gap) begin
                run_marker <= 1'b0;
                if (start_pending) begin
                    // the marker word lands in the RAM at the end of the next clock
                    if (phase != MARK) begin
                        run_active <= 1'b1;
                        run_marker <= 1'b1;
                        run_kind   <= RUN_SLOT;
                        run_left   <= 7'd1;
                        run_read   <= START_WORD;
                    end
                end else if (discard) begin
                    if (phase == DRAIN && !snapshot_busy) begin
                        tail  <= 3'd6;
                        phase <= TAIL;
                    end
                end else if ((phase == OPEN || phase == DRAIN) && found) begin
                    if (chosen_overrun)
                        overrun <= 1'b1;
                    else begin
                        run_active <= 1'b1;
                        run_kind   <= chosen;
                        run_left   <= chosen_full ? 7'd64 : {1'b0, fill[chosen]};
                        run_read   <= {chosen + 2'd1, chosen_full ? out_half[chosen] : half[chosen], 6'd0};
                    end
                end else if (phase == DRAIN) begin
                    tail  <= 3'd0;
                    phase <= TAIL;
                end else if (phase == CLOSE && !snapshot_busy) begin
                    run_active <= 1'b1;
                    run_kind   <= RUN_SLOT;
                    if (!slot_sent && !aborted && !overrun) begin
                        slot_sent <= 1'b1;
                        run_left  <= SLOT_WORDS;
                        run_read  <= 9'd0;
                    end else begin
                        run_marker <= 1'b1;
                        run_left   <= 7'd1;
                        run_read   <= END_WORD;
                    end
                end
            end
        end

    // ========================================================================
    // Frame words
    // ========================================================================

    always_ff @(posedge clock) begin
        if (frame_start) begin
            sequence_step <= 2'd1;
            word_half     <= 1'b0;
            pass_entries  <= 16'd0;
        end else if (open_word)
            case (in_kind)
                KIND_START:
                    if (sequence_step != 2'd2)
                        sequence_step <= sequence_step + 2'd1;
                KIND_DESCRIPTOR:
                    if (accepting[0]) begin
                        if (!word_half)
                            pass_entries <= pass_entries + {8'd0, in_data[15:8]};
                        word_half <= !word_half;
                    end
                KIND_END:
                    if (sequence_step != 2'd3)
                        sequence_step <= 2'd3;
                default: ;
            endcase
    end

    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            block_count    <= 11'd0;
            enabled        <= 1'b0;
            enabling_count <= 10'd0;
            payload_type   <= 7'd0;
        end else begin
            if (open_word && in_kind == KIND_END && sequence_step == 2'd3)
                block_count <= in_data[10:0];
            if (run && set_valid && set_ready && set_index == 6'd0) begin
                enabled        <= set_data[0];
                enabling_count <= set_data[31:22];
            end
            if (run && set_valid && set_ready && set_index == 6'd51)
                payload_type <= set_data[6:0];
        end

    assign frozen = !run && !write_valid;

endmodule
