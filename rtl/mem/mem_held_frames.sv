// ============================================================================
// mem_held_frames.sv : frames a mem reset would lose, per channel
// ============================================================================

module mem_held_frames (
    input  logic        clock,
    input  logic        reset,
    input  logic [11:0] occupied,
    input  logic [3:0]  frame_left,
    output logic [7:0]  held
);

    // A slot that a frozen link or allocation crossing empties is freed and
    // counted as a drop at once, so only FULL, READY and SEND slots remain
    // here once every crossing of mem is closed. A frame that has left whole
    // is counted by FRAMES_SENT and is taken off.
    always_ff @(posedge clock or posedge reset)
        if (reset)
            held <= '0;
        else
            for (int c = 0; c < 4; c++) begin
                logic [1:0] count;
                count = 2'(occupied[3*c]) + 2'(occupied[3*c+1]) + 2'(occupied[3*c+2]);
                held[2*c +: 2] <= count - 2'(frame_left[c] && count != 2'd0);
            end

endmodule
