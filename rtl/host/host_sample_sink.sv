// ============================================================================
// host_sample_sink.sv : host end of a value-sampling handshake
// ============================================================================

module host_sample_sink #(
    parameter int WIDTH = 32
) (
    input  logic             clock,
    input  logic             reset,
    input  logic             tick,
    input  logic             far_open,
    input  logic             far_in_reset,
    output logic             request_toggle,
    input  logic             acknowledge_toggle,
    input  logic [WIDTH-1:0] held,
    output logic             strobe,
    output logic [WIDTH-1:0] value
);

    logic acknowledge_sync;
    logic waiting;

    host_synchronizer acknowledge_synchronizer (
        .clock (clock),
        .reset (reset),
        .in    (acknowledge_toggle),
        .out   (acknowledge_sync)
    );

    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            request_toggle <= 1'b0;
            waiting        <= 1'b0;
            strobe         <= 1'b0;
            value          <= '0;
        end else begin
            strobe <= 1'b0;
            if (far_in_reset) begin
                // both toggles restart from zero with the far end
                request_toggle <= 1'b0;
                waiting        <= 1'b0;
            end else if (far_open) begin
                if (waiting) begin
                    if (acknowledge_sync == request_toggle) begin
                        waiting <= 1'b0;
                        strobe  <= 1'b1;
                        value   <= held;
                    end
                end else if (tick) begin
                    waiting        <= 1'b1;
                    request_toggle <= !request_toggle;
                end
            end
        end

endmodule
