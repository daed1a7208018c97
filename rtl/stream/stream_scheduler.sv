// ============================================================================
// stream_scheduler.sv : per-channel pacing and datagram stream to both MACs
// ============================================================================

module stream_scheduler #(
    parameter int PACE_WINDOW = 3_500_000,
    parameter int DEADLINE    = 3_750_000,
    parameter int TIME_BITS   = 24
) (
    input  logic         clock,
    input  logic         reset,

    // crossing end
    input  logic         freeze,
    input  logic         clear,
    output logic         frozen,
    output logic         cleared,
    output logic         fifo_flush,

    // datagram FIFOs
    input  logic [127:0] head,
    input  logic [11:0]  committed,
    input  logic [11:0]  announced,
    input  logic [3:0]   fifo_clear,
    output logic [3:0]   advance,
    output logic [3:0]   sent,

    // MACs
    output logic         dg_valid,
    input  logic [1:0]   dg_ready,
    output logic         dg_first,
    output logic         dg_last,
    output logic [7:0]   dg_data,

    // counter pulses and status
    output logic [3:0]   frames_sent,
    output logic [3:0]   deadline_missed,
    output logic         pacing_overrun
);

    localparam int SPAN_BITS  = $clog2(PACE_WINDOW + 1);
    localparam int WIRE_EXTRA = 86;   // preamble, Ethernet to payload header, FCS and gap
    localparam int MARGIN     = DEADLINE - PACE_WINDOW;

    typedef logic [TIME_BITS-1:0] time_t;

    // Times wrap, so they are compared by the sign of their difference.
    function automatic logic later_or_equal(input logic [TIME_BITS-1:0] a,
                                            input logic [TIME_BITS-1:0] b);
        logic [TIME_BITS-1:0] difference;
        difference = a - b;
        return !difference[TIME_BITS-1];
    endfunction

    // a wins over b on an earlier or equal release
    function automatic logic wins(input logic a_ok, input logic b_ok,
                                  input logic [TIME_BITS-1:0] a, input logic [TIME_BITS-1:0] b);
        return a_ok && (!b_ok || later_or_equal(b, a));
    endfunction

    // ========================================================================
    // Declarations
    // ========================================================================

    typedef enum logic [1:0] { END_ACTIVE, END_DRAIN, END_FROZEN, END_CLEARED } end_t;
    typedef enum logic [1:0] { S_IDLE, S_PRESENT, S_STREAM } stream_t;

    end_t    end_state;
    stream_t state;
    logic    running;

    assign running    = end_state == END_ACTIVE;
    assign fifo_flush = end_state == END_FROZEN && clear;

    time_t      now;
    logic [2:0] seen        [0:3];
    logic [2:0] taken       [0:3];
    logic [1:0] origin_write[0:3];
    logic [1:0] origin_read [0:3];
    logic [2:0] origins     [0:3];
    logic [3:0] active, released, waiting;
    time_t      release_at  [0:3];

    logic [1:0]  current;
    logic [10:0] index;        // byte in the output register
    logic [10:0] bytes_left;   // bytes after the one in the output register, less 23
    logic        at_final, near_final;
    logic [10:0] size;         // codestream bytes of the datagram
    logic [10:0] length;       // UDP payload bytes of the datagram
    logic        last;
    logic [21:0] remaining;
    time_t       started;

    logic [3:0]  eligible;
    logic [1:0]  pick;
    logic        pick_valid;
    logic        starting, finishing, crossing_clear;

    // ========================================================================
    // Frame origins: the times the packet streams were announced complete
    // ========================================================================

    time_t      origin [0:15];
    logic       push, pop;
    logic [1:0] push_channel, pop_channel;
    logic [1:0] pop_slot;
    time_t      popped;

    logic [3:0] push_wanted, pop_wanted;

    for (genvar c = 0; c < 4; c++) begin : origin_requests
        assign push_wanted[c] = running && announced[3*c +: 3] != seen[c] && origins[c] != 3'd4;
        assign pop_wanted[c]  = running && !active[c] && origins[c] != 3'd0;
    end

    // One push and one pop at most every other cycle, lowest channel first. The
    // choice is registered, and the counters it changes settle before the next.
    // The read place of the popped origin is registered with the choice, so the
    // pop reads the LUT RAM at a register address.
    logic [1:0] pop_choice;

    assign pop_choice = pop_wanted[0] ? 2'd0 : pop_wanted[1] ? 2'd1 : pop_wanted[2] ? 2'd2 : 2'd3;

    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            push         <= 1'b0;
            pop          <= 1'b0;
            push_channel <= '0;
            pop_channel  <= '0;
            pop_slot     <= '0;
        end else begin
            push         <= push_wanted != 4'd0 && !push;
            pop          <= pop_wanted != 4'd0 && !pop;
            push_channel <= push_wanted[0] ? 2'd0 : push_wanted[1] ? 2'd1 : push_wanted[2] ? 2'd2 : 2'd3;
            pop_channel  <= pop_choice;
            pop_slot     <= origin_read[pop_choice];
        end

    always_ff @(posedge clock)
        if (push)
            origin[{push_channel, origin_write[push_channel]}] <= now;

    assign popped = origin[{pop_channel, pop_slot}];

    // pacing end of the popped origin, one adder for the four channels
    time_t origin_end;

    always_ff @(posedge clock or posedge reset)
        if (reset)
            origin_end <= '0;
        else
            origin_end <= popped + time_t'(PACE_WINDOW);

    // Pacing ends are kept in LUT RAM, written a cycle after the pop, so that
    // the read by the current channel needs no multiplexer.
    (* ram_style = "distributed" *)
    time_t      pace_end [0:3];
    time_t      current_end;
    logic       opened;
    logic [1:0] opened_channel;

    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            opened         <= 1'b0;
            opened_channel <= '0;
        end else begin
            opened         <= pop;
            opened_channel <= pop_channel;
        end

    always_ff @(posedge clock)
        if (opened && !crossing_clear)
            pace_end[opened_channel] <= origin_end;

    assign current_end = pace_end[current];

    // ========================================================================
    // Output bytes
    // ========================================================================

    logic [31:8] word;         // bytes 1 to 3 of the word in the output register
    logic [31:0] fresh_word;   // the FIFO head, the next word
    logic        ports_ready;
    logic        load_next;
    logic [10:0] next_index;
    logic [7:0]  next_byte;

    // One choice of head word serves both the start, by the pick, and the
    // stream, by the current channel, because a start happens only while idle.
    logic [1:0]  head_channel;
    logic [31:0] chosen;

    assign ports_ready  = &dg_ready;
    assign head_channel = state == S_IDLE ? pick : current;
    assign chosen       = head[32*head_channel +: 32];
    assign fresh_word   = chosen;
    assign next_index  = index + 11'd1;
    assign load_next   = (state == S_PRESENT && ports_ready) || (state == S_STREAM && !at_final);

    // The byte after index is chosen from index itself, so the increment
    // stays out of the byte path.
    always_comb begin
        case (index[1:0])
            2'd3:    next_byte = fresh_word[7:0];
            2'd0:    next_byte = word[15:8];
            2'd1:    next_byte = word[23:16];
            default: next_byte = word[31:24];
        endcase
        // reserved bytes carry internal fields inside the FIFO only
        if (index == 11'd0 || index == 11'd21 || index == 11'd22)
            next_byte = 8'd0;
    end

    // The head word moves on in the cycle its last byte is loaded.
    // The FIFO head takes three cycles to follow its pointer, so the pointer
    // moves when byte 1 of a word is loaded, three cycles before byte 4 needs
    // the next word, or at a final byte that opens a word.
    logic word_done;
    assign word_done = (state == S_PRESENT && ports_ready) ||
                       (state == S_STREAM && !at_final &&
                        (index[1:0] == 2'd0 || (near_final && index[1:0] == 2'd3)));

    // Eligibility is registered. Only a start clears it, and a start leaves the
    // idle state for at least 45 cycles.
    for (genvar c = 0; c < 4; c++) begin : channel_flags
        assign advance[c] = word_done && current == 2'(c);
        always_ff @(posedge clock or posedge reset)
            if (reset)
                eligible[c] <= 1'b0;
            else
                eligible[c] <= running && active[c] && released[c] && !waiting[c] &&
                               committed[3*c +: 3] != taken[c] && state == S_IDLE && !starting;
    end

    // ========================================================================
    // Divider, started once the datagram's header is out
    // ========================================================================

    logic                 pace_point, divide_start, divide_busy, divide_done;
    logic [1:0]           divide_channel;
    time_t                divide_sent;
    logic [SPAN_BITS-1:0] quotient;
    logic [SPAN_BITS-1:0] span;

    // Span, lateness and the deadline margin all come from one difference,
    // taken while the header bytes go out. The send is late when the
    // difference, negated, has a clear sign bit. Lateness and the margin are
    // a clock behind the span, long before the pacing point at byte 24.
    time_t ahead, deadline_gap;
    logic  late;

    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            ahead        <= '0;
            deadline_gap <= '0;
            late         <= 1'b0;
        end else begin
            ahead        <= current_end - started;
            deadline_gap <= ahead + time_t'(MARGIN - WIRE_EXTRA);
            late         <= ahead == '0 || (ahead[TIME_BITS-1] && ahead[TIME_BITS-2:0] != '0);
        end

    assign span = SPAN_BITS'(ahead);

    // The datagram's byte 24 is the pacing point, flagged a cycle ahead.
    always_ff @(posedge clock or posedge reset)
        if (reset)
            pace_point <= 1'b0;
        else
            pace_point <= load_next && index == 11'd23 && !last;

    assign divide_start = pace_point && !late && !divide_busy;

    stream_divider #(.SIZE_BITS(11), .SPAN_BITS(SPAN_BITS), .DIVIDE_BITS(22)) divider (
        .clock   (clock),
        .reset   (reset),
        .start   (divide_start),
        .size    (size),
        .span    (span),
        .divisor (remaining),
        .busy    (divide_busy),
        .done    (divide_done),
        .quotient(quotient)
    );

    // ========================================================================
    // Per-channel pacing state
    // ========================================================================

    logic [10:0] start_length;
    logic [6:0]  start_flags;
    logic [1:0]  low, high, low_held, high_held;
    logic        low_ok, high_ok, low_ok_held, high_ok_held;
    time_t       low_release, high_release;

    assign starting       = state == S_IDLE && pick_valid && eligible[pick] && ports_ready;
    assign finishing      = state == S_STREAM && at_final;
    assign crossing_clear = end_state == END_FROZEN && clear;
    assign start_length   = {chosen[18:16], chosen[31:24]};
    assign start_flags    = chosen[14:8];
    assign low            = wins(eligible[0], eligible[1], release_at[0], release_at[1]) ? 2'd0 : 2'd1;
    assign high           = wins(eligible[2], eligible[3], release_at[2], release_at[3]) ? 2'd2 : 2'd3;
    assign low_ok         = eligible[0] || eligible[1];
    assign high_ok        = eligible[2] || eligible[3];

    // Past the pacing end, or with the divider still busy, the release is at
    // once. A pacing point and a division never fall in one cycle, so one
    // choice serves every channel.
    time_t paced_release;

    assign paced_release = divide_done ? divide_sent + time_t'(quotient) : started;

    for (genvar c = 0; c < 4; c++) begin : channels
        logic pushed, popping, opening, closing, pacing, divided;

        assign pushed  = push && push_channel == 2'(c);
        assign popping = pop && pop_channel == 2'(c);
        assign opening = starting && pick == 2'(c);
        assign closing = finishing && last && current == 2'(c);
        assign pacing  = pace_point && current == 2'(c);
        assign divided = divide_done && divide_channel == 2'(c);

        always_ff @(posedge clock or posedge reset)
            if (reset) begin
                seen[c]         <= '0;
                taken[c]        <= '0;
                origin_write[c] <= '0;
                origin_read[c]  <= '0;
                origins[c]      <= '0;
                active[c]       <= 1'b0;
                released[c]     <= 1'b0;
                waiting[c]      <= 1'b0;
                release_at[c]   <= '0;
            end else if (crossing_clear) begin
                seen[c]         <= '0;
                taken[c]        <= '0;
                origin_write[c] <= '0;
                origin_read[c]  <= '0;
                origins[c]      <= '0;
                active[c]       <= 1'b0;
                released[c]     <= 1'b0;
                waiting[c]      <= 1'b0;
            end else begin
                if (pushed) begin
                    seen[c]         <= seen[c] + 1'b1;
                    origin_write[c] <= origin_write[c] + 1'b1;
                end
                if (popping)
                    origin_read[c] <= origin_read[c] + 1'b1;
                origins[c] <= origins[c] + 3'(pushed) - 3'(popping);
                if (opening)
                    taken[c] <= taken[c] + 1'b1;

                if (popping) begin
                    active[c]     <= 1'b1;
                    release_at[c] <= popped;
                end else if (closing)
                    active[c] <= 1'b0;

                // Each new release is checked against the time afresh.
                if (popping || opening || pacing || divided)
                    released[c] <= 1'b0;
                else if (active[c] && !waiting[c] && later_or_equal(now, release_at[c]))
                    released[c] <= 1'b1;

                if (pacing && divide_start)
                    waiting[c] <= 1'b1;
                else if (divided)
                    waiting[c] <= 1'b0;

                if ((pacing && !divide_start) || divided)
                    release_at[c] <= paced_release;
            end
    end

    // ========================================================================
    // Datagram stream
    // ========================================================================

    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            end_state       <= END_CLEARED;
            frozen          <= 1'b1;
            cleared         <= 1'b1;
            state           <= S_IDLE;
            now             <= '0;
            current         <= '0;
            word            <= '0;
            index           <= '0;
            bytes_left      <= '0;
            at_final        <= 1'b0;
            near_final      <= 1'b0;
            size            <= '0;
            length          <= '0;
            last            <= 1'b0;
            remaining       <= '0;
            started         <= '0;
            pick            <= '0;
            pick_valid      <= 1'b0;
            low_held        <= '0;
            high_held       <= '0;
            low_ok_held     <= 1'b0;
            high_ok_held    <= 1'b0;
            low_release     <= '0;
            high_release    <= '0;
            dg_valid        <= 1'b0;
            dg_first        <= 1'b0;
            dg_last         <= 1'b0;
            dg_data         <= '0;
            sent            <= '0;
            frames_sent     <= '0;
            deadline_missed <= '0;
            pacing_overrun  <= 1'b0;
            divide_channel  <= '0;
            divide_sent     <= '0;
        end else begin
            now             <= now + 1'b1;
            sent            <= '0;

            // The size is read at the pacing point and at the end, so it
            // follows the length a cycle later, off the start path.
            size            <= length - 11'd20;
            frames_sent     <= '0;
            deadline_missed <= '0;

            // choice in two stages: earliest release, lower channel on a tie
            low_held     <= low;
            high_held    <= high;
            low_ok_held  <= low_ok;
            high_ok_held <= high_ok;
            low_release  <= release_at[low];
            high_release <= release_at[high];
            pick       <= wins(low_ok_held, high_ok_held, low_release, high_release) ? low_held : high_held;
            pick_valid <= (low_ok_held || high_ok_held) && !starting && !crossing_clear;

            if (starting) begin
                current     <= pick;
                last        <= start_flags[6];
                remaining   <= {start_flags[5:0], 16'd0};
                length      <= start_length;
                bytes_left  <= start_length;
                at_final    <= 1'b0;
                near_final  <= 1'b0;
                index       <= 11'd0;
                dg_valid    <= 1'b1;
                dg_first    <= 1'b1;
                dg_last     <= 1'b0;
                dg_data     <= chosen[7:0];
                word        <= chosen[31:8];
                state       <= S_PRESENT;
            end

            // The first byte is taken in the cycle in which both ports are ready.
            if (state == S_PRESENT && ports_ready)
                started <= now;

            if (load_next) begin
                index      <= next_index;
                bytes_left <= bytes_left - 1'b1;
                at_final   <= near_final;
                near_final <= bytes_left == 11'(2 - 23);
                dg_data    <= next_byte;
                dg_first   <= 1'b0;
                dg_last    <= near_final;
                if (index[1:0] == 2'd3)
                    word <= fresh_word[31:8];
                if (index == 11'd21)
                    remaining[15:8] <= word[23:16];
                if (index == 11'd22)
                    remaining[7:0] <= word[31:24];
                state <= S_STREAM;
            end

            if (finishing) begin
                dg_valid      <= 1'b0;
                dg_last       <= 1'b0;
                sent[current] <= 1'b1;
                state         <= S_IDLE;
                if (last) begin
                    frames_sent[current] <= 1'b1;
                    if (!later_or_equal(deadline_gap, time_t'(size)))
                        deadline_missed[current] <= 1'b1;
                end
            end

            if (divide_start) begin
                divide_channel <= current;
                divide_sent    <= started;
            end
            if (pace_point && divide_busy && !late)
                pacing_overrun <= 1'b1;

            // crossing end
            // The flags are registers of their own, because the host
            // synchronizes them and a decode of the state could glitch.
            case (end_state)
                END_ACTIVE:
                    if (freeze)
                        end_state <= END_DRAIN;
                // A MAC still sends its delayed payload, FCS and gap after the
                // last byte is taken, so frozen waits until both ports are ready.
                END_DRAIN:
                    if (state == S_IDLE && !starting && ports_ready) begin
                        end_state <= END_FROZEN;
                        frozen    <= 1'b1;
                    end
                END_FROZEN:
                    if (clear && fifo_clear == 4'hF && !divide_busy) begin
                        end_state <= END_CLEARED;
                        cleared   <= 1'b1;
                    end
                default:
                    if (!freeze && !clear) begin
                        end_state <= END_ACTIVE;
                        frozen    <= 1'b0;
                        cleared   <= 1'b0;
                    end
            endcase
        end

endmodule
