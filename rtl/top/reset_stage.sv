// ============================================================================
// reset_stage.sv : local copy of a domain reset
// ============================================================================

module reset_stage (
    input  logic clock,
    input  logic reset,
    output logic stage_reset
);

    // Kept, so that synthesis does not merge the copies of one domain reset
    // back into the one net that crosses the device.
    (* keep *)
    always_ff @(posedge clock or posedge reset)
        if (reset)
            stage_reset <= 1'b1;
        else
            stage_reset <= 1'b0;

endmodule
