// ============================================================================
// slot_manager.sv : frame slot ownership of the four channels
// ============================================================================

module slot_manager (
    input  logic         clock,
    input  logic         reset,

    // link FIFO markers and the slot of each link's runs
    input  logic [3:0]   marker_valid,
    input  logic [127:0] marker_data,
    output logic [15:0]  link_slot,
    input  logic [3:0]   link_run,
    output logic [3:0]   link_frozen,

    // grants to the pass-entry readers
    output logic [3:0]   grant_valid,
    input  logic [3:0]   grant_ready,
    output logic [15:0]  grant_slot,
    output logic [43:0]  grant_blocks,
    input  logic [3:0]   done_valid,
    input  logic         alloc_run,
    output logic         alloc_frozen,

    // assembler
    output logic [3:0]   frame_valid,
    input  logic [3:0]   frame_ready,
    output logic [15:0]  frame_slot,
    output logic [3:0]   frame_restart,
    input  logic [3:0]   frame_done,
    input  logic [15:0]  done_slot,
    input  logic [3:0]   restart_held,

    // slots not free, 3 a channel
    output logic [11:0]  occupied,

    output logic [3:0]   dropped
);

    localparam logic [3:0] MARK_START    = 4'd1;
    localparam logic [3:0] MARK_COMPLETE = 4'd2;

    // slot 12 + c is the unused area that takes a frame with no free slot
    localparam logic [3:0] DISCARD_BASE = 4'd12;

    // frame number bits of a start marker, waiting gap count
    localparam int NUMBER_BITS = 28;
    localparam int GAP_BITS    = 12;

    // The reader takes the block count from word 2 of the slot descriptor,
    // so no count is kept here.
    assign grant_blocks = 44'd0;

    // ========================================================================
    // Slot table
    // ========================================================================

    // Each slot state is one-hot, and each channel keeps the claim order of
    // its three slots as three bits, slot a claimed before slot b, for the
    // pairs 0-1, 0-2 and 1-2. A claimed slot becomes the youngest.
    logic [2:0] free  [0:3];
    logic [2:0] fill  [0:3];
    logic [2:0] full  [0:3];
    logic [2:0] alloc [0:3];
    logic [2:0] ready [0:3];
    logic [2:0] send  [0:3];
    logic [2:0] claim_order [0:3];

    function automatic logic [2:0] oldest(input logic [2:0] member, input logic [2:0] order);
        oldest[0] = member[0] && (!member[1] || order[0]) && (!member[2] || order[1]);
        oldest[1] = member[1] && (!member[0] || !order[0]) && (!member[2] || order[2]);
        oldest[2] = member[2] && (!member[0] || !order[1]) && (!member[1] || !order[2]);
    endfunction

    /* verilator lint_off UNUSEDSIGNAL */
    function automatic logic [1:0] index_of(input logic [2:0] one_hot);
        return {one_hot[2], one_hot[1]};
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    // ========================================================================
    // Per-channel choices
    // ========================================================================

    logic [2:0] free_pick  [0:3];
    logic [2:0] full_pick  [0:3];
    logic [2:0] ready_pick [0:3];
    logic [3:0] free_found;
    logic [2:0] slot_restart [0:3];

    always_comb
        for (int c = 0; c < 4; c++) begin
            free_found[c] = free[c] != 3'd0;
            free_pick[c]  = {free[c][2] && !free[c][1] && !free[c][0], free[c][1] && !free[c][0], free[c][0]};
            full_pick[c]  = oldest(full[c], claim_order[c]);
            ready_pick[c] = oldest(ready[c], claim_order[c]);

            grant_valid[c]       = alloc_run && alloc[c] == 3'd0 && full[c] != 3'd0;
            grant_slot[4*c +: 4] = 4'(3 * c) + {2'd0, index_of(full_pick[c])};
            frame_valid[c]       = ready[c] != 3'd0;
            frame_slot[4*c +: 4] = 4'(3 * c) + {2'd0, index_of(ready_pick[c])};
            frame_restart[c]     = (ready_pick[c] & slot_restart[c]) != 3'd0;
        end

    always_comb
        for (int c = 0; c < 4; c++)
            occupied[3*c +: 3] = ~free[c];

    logic any_alloc;
    always_comb begin
        any_alloc = 1'b0;
        for (int c = 0; c < 4; c++)
            any_alloc = any_alloc || alloc[c] != 3'd0;
    end
    assign alloc_frozen = !alloc_run && !any_alloc;

    // ========================================================================
    // Transitions
    // ========================================================================

    logic [3:0] stop, start, finish, complete, filling, release_fill;
    logic [2:0] done_hit [0:3];

    always_comb
        for (int c = 0; c < 4; c++) begin
            stop[c]         = !link_run[c];
            start[c]        = link_run[c] && marker_valid[c] && marker_data[32*c+28 +: 4] == MARK_START;
            finish[c]       = link_run[c] && marker_valid[c] && marker_data[32*c+28 +: 4] != MARK_START;
            complete[c]     = marker_data[32*c+28 +: 4] == MARK_COMPLETE && marker_data[32*c+27];
            filling[c]      = fill[c] != 3'd0;
            release_fill[c] = stop[c] || start[c] || (finish[c] && !complete[c]);
            for (int k = 0; k < 3; k++)
                done_hit[c][k] = frame_done[c] && done_slot[4*c +: 4] == 4'(3*c+k);
        end

    always_ff @(posedge clock or posedge reset)
        if (reset)
            for (int c = 0; c < 4; c++) begin
                free[c]  <= 3'b111;
                fill[c]  <= 3'b000;
                full[c]  <= 3'b000;
                alloc[c] <= 3'b000;
                ready[c] <= 3'b000;
                send[c]  <= 3'b000;
            end
        else
            for (int c = 0; c < 4; c++) begin
                logic [2:0] claimed, freed, completed, granted, readied, taken;
                claimed   = start[c] ? free_pick[c] : 3'b000;
                completed = finish[c] && complete[c] ? fill[c] : 3'b000;
                granted   = grant_valid[c] && grant_ready[c] ? full_pick[c] : 3'b000;
                readied   = alloc_run && done_valid[c] ? alloc[c] : 3'b000;
                taken     = frame_ready[c] ? ready_pick[c] : 3'b000;
                freed     = (release_fill[c] ? fill[c] : 3'b000) | (alloc_run ? 3'b000 : alloc[c]);

                // the assembler's frame done frees its slot whatever it holds
                free[c]  <= (free[c] & ~claimed) | freed | done_hit[c];
                fill[c]  <= ((fill[c] & ~(release_fill[c] ? 3'b111 : completed)) | claimed) & ~done_hit[c];
                full[c]  <= ((full[c] & ~granted) | completed) & ~done_hit[c];
                alloc[c] <= ((alloc[c] & ~(alloc_run ? readied : 3'b111)) | granted) & ~done_hit[c];
                ready[c] <= ((ready[c] & ~taken) | readied) & ~done_hit[c];
                send[c]  <= (send[c] | taken) & ~done_hit[c];
            end

    // ========================================================================
    // Frame-number gaps
    // ========================================================================

    // frames lost at the slot table
    logic [3:0] lost;

    always_comb
        for (int c = 0; c < 4; c++)
            lost[c] = (filling[c] && release_fill[c] &&
                       !(finish[c] && marker_data[32*c+28 +: 4] == MARK_COMPLETE)) ||
                      (start[c] && !free_found[c]) || (!alloc_run && alloc[c] != 3'd0);

    // The gap is the frame number less the reference less one, modulo
    // 2^NUMBER_BITS. A top bit of zero means a rise of 1 to 2^(NUMBER_BITS-1).
    logic [NUMBER_BITS-1:0] reference [0:3];
    logic [3:0]             reference_valid;
    logic [GAP_BITS-1:0]    gap [0:3];
    logic [NUMBER_BITS-1:0] missing [0:3];
    logic [GAP_BITS:0]      gap_sum [0:3];
    logic [3:0]             rising, gap_full, announce;
    logic [9:0]             announce_timer;

    always_comb
        for (int c = 0; c < 4; c++) begin
            missing[c]  = marker_data[32*c +: NUMBER_BITS] + ~reference[c];
            rising[c]   = start[c] && reference_valid[c] && !missing[c][NUMBER_BITS-1];
            gap_sum[c]  = {1'b0, gap[c]} + {1'b0, missing[c][GAP_BITS-1:0]};
            gap_full[c] = gap_sum[c][GAP_BITS] || missing[c][NUMBER_BITS-2:GAP_BITS] != '0;

            // One gap frame every 1,024 clocks keeps the event count within
            // what the host sweep can take. A clock with another drop waits.
            announce[c] = announce_timer == 10'd0 && gap[c] != '0 && !lost[c] && !start[c];
        end

    always_ff @(posedge clock)
        for (int c = 0; c < 4; c++)
            if (start[c])
                reference[c] <= marker_data[32*c +: NUMBER_BITS];

    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            reference_valid <= 4'd0;
            announce_timer  <= 10'd0;
            for (int c = 0; c < 4; c++)
                gap[c] <= '0;
        end else begin
            announce_timer <= announce_timer + 10'd1;
            for (int c = 0; c < 4; c++) begin
                if (start[c])
                    reference_valid[c] <= 1'b1;
                if (rising[c])
                    gap[c] <= gap_full[c] ? '1 : gap_sum[c][GAP_BITS-1:0];
                else if (announce[c])
                    gap[c] <= gap[c] - 1'b1;
            end
        end

    // ========================================================================
    // Channel registers
    // ========================================================================

    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            for (int c = 0; c < 4; c++) begin
                claim_order[c] <= 3'b000;
                link_slot[4*c +: 4] <= DISCARD_BASE + 4'(c);
            end
            link_frozen <= 4'd0;
            dropped     <= 4'd0;
        end else
            for (int c = 0; c < 4; c++) begin
                link_frozen[c] <= stop[c];
                dropped[c]     <= lost[c] || announce[c];

                // link side: markers in the order of the frame's runs
                if (stop[c] || finish[c] || (start[c] && !free_found[c]))
                    link_slot[4*c +: 4] <= DISCARD_BASE + 4'(c);
                else if (start[c]) begin
                    link_slot[4*c +: 4] <= 4'(3 * c) + {2'd0, index_of(free_pick[c])};
                    if (free_pick[c][0])
                        claim_order[c] <= {claim_order[c][2], 2'b00};
                    else if (free_pick[c][1])
                        claim_order[c] <= {1'b0, claim_order[c][1], 1'b1};
                    else
                        claim_order[c] <= {2'b11, claim_order[c][0]};
                end
            end

    // ========================================================================
    // RTP restart
    // ========================================================================

    // An end marker carries the count of enabling commits that its frame's
    // snapshot follows, and the host raises the count only after a snapshot
    // has taken it, so consecutive markers of a channel differ by at most
    // one step and a change is never lost to the wrap. A frame that is not
    // kept passes its flag on to the next kept frame of the channel.
    logic [9:0] last_enablings [0:3];
    logic [3:0] marker_seen;
    logic [3:0] carry, carry_next;
    logic [2:0] slot_restart_next [0:3];

    // The flags held before a mem reset, the walker's among them, are kept
    // through it and become the carry in the first cycle after it.
    logic [3:0] restart_kept;
    logic       reset_left;

    /* verilator lint_off PROCASSINIT */
    initial begin
        marker_seen  = '0;
        restart_kept = '0;
    end
    /* verilator lint_on PROCASSINIT */

    always_comb
        for (int c = 0; c < 4; c++) begin
            logic carried, changed;
            carried = carry[c] || (reset_left && restart_kept[c]);
            changed = finish[c] &&
                      (!marker_seen[c] || marker_data[32*c+17 +: 10] != last_enablings[c]);

            slot_restart_next[c] = slot_restart[c] & ~(frame_ready[c] ? ready_pick[c] : 3'b000) &
                                   ~done_hit[c];

            // a frame dropped in ALLOC hands its flag to the oldest full slot,
            // which is the next frame of the channel
            if (!alloc_run) begin
                slot_restart_next[c] = slot_restart_next[c] & ~alloc[c];
                if ((alloc[c] & slot_restart[c]) != 3'd0) begin
                    if (full[c] != 3'd0)
                        slot_restart_next[c] = slot_restart_next[c] | full_pick[c];
                    else
                        carried = 1'b1;
                end
            end

            carry_next[c] = carried || changed;
            if (finish[c] && complete[c] && filling[c]) begin
                if (carried || changed)
                    slot_restart_next[c] = slot_restart_next[c] | fill[c];
                carry_next[c] = 1'b0;
            end
        end

    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            carry      <= '0;
            reset_left <= 1'b1;
            for (int c = 0; c < 4; c++)
                slot_restart[c] <= '0;
        end else begin
            carry      <= carry_next;
            reset_left <= 1'b0;
            for (int c = 0; c < 4; c++)
                slot_restart[c] <= slot_restart_next[c];
        end

    always_ff @(posedge clock)
        if (!reset)
            for (int c = 0; c < 4; c++) begin
                restart_kept[c] <= slot_restart_next[c] != 3'd0 || carry_next[c] || restart_held[c];
                if (finish[c]) begin
                    marker_seen[c]    <= 1'b1;
                    last_enablings[c] <= marker_data[32*c+17 +: 10];
                end
            end

endmodule
