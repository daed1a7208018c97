// ============================================================================
// crossing_end_reference.sv : crossing end with decoded outputs, for equivalence
// ============================================================================

module crossing_end_reference (
    input  logic       clock,
    input  logic       reset,

    // host side, asynchronous
    input  logic [1:0] request,
    output logic [1:0] status,

    // unit side
    output logic       run,
    output logic       freeze,
    output logic       clear,
    input  logic       frozen,
    input  logic       cleared
);

    localparam logic [1:0] REQUEST_RUN    = 2'b00;
    localparam logic [1:0] REQUEST_FREEZE = 2'b10;
    localparam logic [1:0] REQUEST_CLEAR  = 2'b11;
    localparam logic [1:0] END_ACTIVE     = 2'b00;
    localparam logic [1:0] END_FROZEN     = 2'b10;
    localparam logic [1:0] END_CLEARED    = 2'b11;

    // The request is taken only when two successive samples agree. A hold bit
    // of zero means run whatever the clear bit shows.
    logic [1:0] request_sync;
    logic [1:0] request_last;
    logic [1:0] request_view;

    host_synchronizer #(.WIDTH(2), .RESET_VALUE(REQUEST_FREEZE)) request_synchronizer (
        .clock (clock),
        .reset (reset),
        .in    (request),
        .out   (request_sync)
    );

    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            request_last <= REQUEST_FREEZE;
            request_view <= REQUEST_FREEZE;
            status       <= END_CLEARED;
        end else begin
            request_last <= request_sync;
            if (request_sync == request_last)
                request_view <= request_sync[1] ? request_sync : REQUEST_RUN;

            case (status)
                END_ACTIVE:
                    if (request_view == REQUEST_FREEZE && frozen)
                        status <= END_FROZEN;
                END_FROZEN:
                    if (request_view == REQUEST_CLEAR && cleared)
                        status <= END_CLEARED;
                default:
                    if (request_view == REQUEST_RUN)
                        status <= END_ACTIVE;
            endcase
        end

    // The unit runs only while its end is active and the host asks it to run.
    assign run    = status == END_ACTIVE && request_view == REQUEST_RUN;
    assign freeze = status == END_ACTIVE && request_view != REQUEST_RUN;
    assign clear  = status == END_FROZEN && request_view == REQUEST_CLEAR;

endmodule
