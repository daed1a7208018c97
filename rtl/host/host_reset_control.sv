// ============================================================================
// host_reset_control.sv : domain resets and crossing flush sequencer
// ============================================================================

module host_reset_control #(
    parameter int DOMAINS   = 9,
    parameter int CROSSINGS = 8,
    // two 4-bit domain numbers a crossing, {end 1, end 0}, crossing 0 lowest
    parameter logic [CROSSINGS*8-1:0] ENDS = {
        8'h86, 8'h76,       // eth_rx1 and eth_rx0 to eth_tx
        8'h64,              // mem to eth_tx
        8'h54,              // mem to alloc
        8'h43, 8'h42, 8'h41, 8'h40  // link 3 to 0 to mem
    },
    // domains with event counts that restart with their reset
    parameter logic [DOMAINS-1:0] COUNTED = '0
) (
    input  logic                   clock,
    input  logic                   reset,

    input  logic [DOMAINS-1:0]     hold,
    input  logic [DOMAINS-1:0]     clock_ok,
    input  logic [DOMAINS-1:0]     reset_feedback,
    input  logic                   count_taken,

    output logic [DOMAINS-1:0]     reset_request,
    output logic [DOMAINS-1:0]     far_open,
    output logic [DOMAINS-1:0]     far_in_reset,
    output logic [DOMAINS-1:0]     far_resetting,
    output logic [DOMAINS-1:0]     not_running,
    output logic [DOMAINS-1:0]     reset_start,

    output logic [CROSSINGS*2-1:0] crossing_request,
    input  logic [CROSSINGS*2-1:0] end0_status,
    input  logic [CROSSINGS*2-1:0] end1_status
);

    // domain phases
    localparam logic [1:0] PHASE_RUN     = 2'd0;
    localparam logic [1:0] PHASE_CLOSE   = 2'd1;
    localparam logic [1:0] PHASE_RESET   = 2'd2;
    localparam logic [1:0] PHASE_RELEASE = 2'd3;

    // crossing states, whose upper two bits are the request {hold, clear}
    // they send: run 00, freeze 10, clear 11
    localparam logic [2:0] CROSS_OPEN     = 3'b000;
    localparam logic [2:0] CROSS_OPENING  = 3'b001;
    localparam logic [2:0] CROSS_CLOSING  = 3'b100;
    localparam logic [2:0] CROSS_CLOSED   = 3'b101;
    localparam logic [2:0] CROSS_CLEARING = 3'b110;

    // end states {stopped, cleared}
    localparam logic [1:0] END_ACTIVE     = 2'b00;
    localparam logic [1:0] END_FROZEN     = 2'b10;
    localparam logic [1:0] END_CLEARED    = 2'b11;

    function automatic int end_domain(input int crossing, input int side);
        return int'(ENDS[8*crossing + 4*side +: 4]);
    endfunction

    // ========================================================================
    // End states seen by the host
    // ========================================================================

    // An end state is taken only when two successive synchronized samples
    // agree, because its two bits cross on separate synchronizers.
    logic [CROSSINGS*4-1:0] status_sync;
    logic [CROSSINGS*4-1:0] status_last;
    logic [CROSSINGS*4-1:0] status_view;
    logic [DOMAINS-1:0]     feedback;

    host_synchronizer #(.WIDTH(CROSSINGS*4), .RESET_VALUE({(CROSSINGS*2){END_CLEARED}})) status_synchronizer (
        .clock (clock),
        .reset (reset),
        .in    ({end1_status, end0_status}),
        .out   (status_sync)
    );

    host_synchronizer #(.WIDTH(DOMAINS), .RESET_VALUE({DOMAINS{1'b1}})) feedback_synchronizer (
        .clock (clock),
        .reset (reset),
        .in    (reset_feedback),
        .out   (feedback)
    );

    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            status_last <= {(CROSSINGS*2){END_CLEARED}};
            status_view <= {(CROSSINGS*2){END_CLEARED}};
        end else begin
            status_last <= status_sync;
            for (int k = 0; k < CROSSINGS * 2; k++)
                if (status_sync[2*k +: 2] == status_last[2*k +: 2])
                    status_view[2*k +: 2] <= status_sync[2*k +: 2];
        end

    function automatic logic [1:0] view(input int crossing, input int side);
        return status_view[2*(CROSSINGS*side + crossing) +: 2];
    endfunction

    // ========================================================================
    // Domain and crossing state
    // ========================================================================

    logic [1:0] phase [0:DOMAINS-1];
    logic [2:0] crossing_state [0:CROSSINGS-1];

    logic [DOMAINS-1:0]   closing;
    logic [DOMAINS-1:0]   in_reset;
    logic [DOMAINS-1:0]   runs;
    logic [DOMAINS-1:0]   stands_for;
    logic [DOMAINS-1:0]   cause;
    logic [DOMAINS-1:0]   crossings_closed;

    // A domain that lost its clock stays gated until its reset is asserted, so
    // it cannot count as running again before the reset, even if the clock
    // comes back while its crossings close.
    logic [DOMAINS-1:0] gated;

    always_comb begin
        for (int d = 0; d < DOMAINS; d++) begin
            closing[d]    = phase[d] == PHASE_CLOSE;
            in_reset[d]   = phase[d] == PHASE_RESET || phase[d] == PHASE_RELEASE;
            runs[d]       = phase[d] == PHASE_RUN && clock_ok[d] && !gated[d];
            // the host answers for an end whose domain is in reset or gated
            stands_for[d] = in_reset[d] || gated[d] || !clock_ok[d];
            cause[d]      = hold[d] || !clock_ok[d] || gated[d];
        end

        for (int d = 0; d < DOMAINS; d++) begin
            crossings_closed[d] = 1'b1;
            for (int c = 0; c < CROSSINGS; c++)
                if ((end_domain(c, 0) == d || end_domain(c, 1) == d) && crossing_state[c] != CROSS_CLOSED)
                    crossings_closed[d] = 1'b0;
        end
    end

    // ========================================================================
    // Counter drain
    // ========================================================================

    // A counted domain is held closed until the counter sweep has read 33
    // counts since its crossings closed. The first read may still carry a
    // count from before the last events of the close reached the host
    // synchronizers, and the 32 reads that follow it, six or more cycles
    // later, take every counter once.
    localparam int DRAIN_READS = 33;

    logic [5:0]         drain_reads [0:DOMAINS-1];
    logic [DOMAINS-1:0] drained;
    logic [DOMAINS-1:0] starting;

    always_comb
        for (int d = 0; d < DOMAINS; d++) begin
            drained[d]  = !COUNTED[d] || drain_reads[d] == 6'(DRAIN_READS);
            starting[d] = closing[d] && crossings_closed[d] && drained[d];
        end

    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            for (int d = 0; d < DOMAINS; d++)
                drain_reads[d] <= '0;
        end else
            for (int d = 0; d < DOMAINS; d++)
                if (!COUNTED[d] || !(closing[d] && crossings_closed[d]))
                    drain_reads[d] <= '0;
                else if (count_taken && !drained[d])
                    drain_reads[d] <= drain_reads[d] + 6'd1;

    // ========================================================================
    // Crossing step
    // ========================================================================

    // One crossing takes a step a cycle, in turn, because the handshake with
    // its ends lasts many cycles anyway. The crossing on turn, its end states
    // and the flags of its two domains are picked through AND-OR trees, and
    // one transition function serves all of them. Every condition below holds
    // until the crossing acts on it, so none is missed between turns.
    logic [CROSSINGS-1:0] cross_turn;
    logic [2:0]           turn_state;
    logic [1:0]           turn_view     [0:1];
    logic [1:0]           turn_stands_for;
    logic [1:0]           turn_closing;
    logic [1:0]           turn_runs;
    logic                 frozen_both;
    logic                 cleared_both;
    logic                 active_both;
    logic                 close_wanted;
    logic                 clear_allowed;
    logic [2:0]           turn_next;

    always_comb begin
        turn_state      = '0;
        turn_view[0]    = '0;
        turn_view[1]    = '0;
        turn_stands_for = '0;
        turn_closing    = '0;
        turn_runs       = '0;
        for (int c = 0; c < CROSSINGS; c++)
            if (cross_turn[c]) begin
                turn_state = turn_state | crossing_state[c];
                for (int side = 0; side < 2; side++) begin
                    turn_view[side]       = turn_view[side] | view(c, side);
                    turn_stands_for[side] = turn_stands_for[side] | stands_for[end_domain(c, side)];
                    turn_closing[side]    = turn_closing[side] | closing[end_domain(c, side)];
                    turn_runs[side]       = turn_runs[side] | runs[end_domain(c, side)];
                end
            end

        // frozen and cleared are the two codes with the stopped bit set
        frozen_both   = (turn_view[0][1] || turn_stands_for[0]) &&
                        (turn_view[1][1] || turn_stands_for[1]);
        cleared_both  = turn_view[0] == END_CLEARED && turn_view[1] == END_CLEARED;
        active_both   = (turn_view[0] == END_ACTIVE || turn_stands_for[0]) &&
                        (turn_view[1] == END_ACTIVE || turn_stands_for[1]);
        close_wanted  = turn_closing != '0;
        clear_allowed = turn_runs == 2'b11;

        turn_next = turn_state;
        case (turn_state)
            CROSS_OPEN:
                if (close_wanted)
                    turn_next = CROSS_CLOSING;
            CROSS_CLOSING:
                if (frozen_both)
                    turn_next = CROSS_CLOSED;
            CROSS_CLOSED:
                if (clear_allowed && !close_wanted)
                    turn_next = CROSS_CLEARING;
            CROSS_CLEARING:
                if (close_wanted)
                    turn_next = CROSS_CLOSED;
                else if (cleared_both)
                    turn_next = CROSS_OPENING;
            default:
                if (active_both)
                    turn_next = CROSS_OPEN;
        endcase
    end

    // ========================================================================
    // Sequencer
    // ========================================================================

    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            for (int d = 0; d < DOMAINS; d++)
                phase[d] <= PHASE_RESET;
            for (int c = 0; c < CROSSINGS; c++)
                crossing_state[c] <= CROSS_CLOSED;
            cross_turn    <= CROSSINGS'(1);
            reset_request <= '1;
            gated         <= '0;
        end else begin
            for (int d = 0; d < DOMAINS; d++)
                if (starting[d])
                    gated[d] <= 1'b0;
                else if (!clock_ok[d] && !in_reset[d])
                    gated[d] <= 1'b1;

            for (int d = 0; d < DOMAINS; d++)
                case (phase[d])
                    PHASE_RUN:
                        if (cause[d])
                            phase[d] <= PHASE_CLOSE;
                    PHASE_CLOSE:
                        if (starting[d]) begin
                            phase[d]         <= PHASE_RESET;
                            reset_request[d] <= 1'b1;
                        end
                    PHASE_RESET:
                        if (!cause[d]) begin
                            phase[d]         <= PHASE_RELEASE;
                            reset_request[d] <= 1'b0;
                        end
                    default:
                        // the release has to come back through the domain's
                        // own clock before the domain counts as running
                        if (cause[d]) begin
                            phase[d]         <= PHASE_RESET;
                            reset_request[d] <= 1'b1;
                        end else if (!feedback[d])
                            phase[d] <= PHASE_RUN;
                endcase

            cross_turn <= {cross_turn[CROSSINGS-2:0], cross_turn[CROSSINGS-1]};
            for (int c = 0; c < CROSSINGS; c++)
                if (cross_turn[c])
                    crossing_state[c] <= turn_next;
        end

    // ========================================================================
    // Outputs
    // ========================================================================

    // The requests leave the host straight from the state registers, free
    // of decode glitches.
    always_comb begin
        for (int c = 0; c < CROSSINGS; c++)
            crossing_request[2*c +: 2] = crossing_state[c][2:1];
        for (int d = 0; d < DOMAINS; d++) begin
            far_open[d]     = runs[d];
            far_in_reset[d]  = phase[d] == PHASE_RESET;
            far_resetting[d] = in_reset[d];
            not_running[d]   = phase[d] != PHASE_RUN;
            reset_start[d]   = starting[d];
        end
    end

endmodule
