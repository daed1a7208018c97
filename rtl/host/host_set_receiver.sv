// ============================================================================
// host_set_receiver.sv : far end of a committed-set snapshot stream
// ============================================================================

module host_set_receiver (
    input  logic        clock,
    input  logic        reset,

    // unit side
    input  logic        snapshot_request,
    output logic        word_valid,
    input  logic        word_ready,
    output logic [31:0] word_data,
    output logic [5:0]  word_index,
    output logic        word_last,
    output logic        busy,

    // host side
    output logic        request_toggle,
    input  logic        word_toggle,
    input  logic [31:0] host_data,
    input  logic [5:0]  host_index,
    input  logic        host_last,
    output logic        acknowledge_toggle
);

    logic word_meta, word_sync;

    // A word is taken into a register of this clock as soon as its toggle has
    // passed the synchronizer, so the held bus ends here and not in the units.
    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            word_meta          <= 1'b0;
            word_sync          <= 1'b0;
            word_valid         <= 1'b0;
            request_toggle     <= 1'b0;
            acknowledge_toggle <= 1'b0;
            busy               <= 1'b0;
        end else begin
            word_meta <= word_toggle;
            word_sync <= word_meta;

            if (snapshot_request && !busy) begin
                busy           <= 1'b1;
                request_toggle <= !request_toggle;
            end

            if (word_valid && word_ready) begin
                word_valid         <= 1'b0;
                acknowledge_toggle <= !acknowledge_toggle;
                if (word_last)
                    busy <= 1'b0;
            end else if (!word_valid && word_sync != acknowledge_toggle)
                word_valid <= 1'b1;
        end

    always_ff @(posedge clock)
        if (!word_valid && word_sync != acknowledge_toggle) begin
            word_data  <= host_data;
            word_index <= host_index;
            word_last  <= host_last;
        end

endmodule
