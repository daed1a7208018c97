// ============================================================================
// host_crossing_end.sv : one end of a flushed crossing, in its own domain
// ============================================================================

module host_crossing_end (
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

    logic [1:0] view_next;
    logic [1:0] status_next;

    always_comb begin
        view_next = request_view;
        if (request_sync == request_last)
            view_next = request_sync[1] ? request_sync : REQUEST_RUN;

        status_next = status;
        case (status)
            END_ACTIVE:
                if (request_view == REQUEST_FREEZE && frozen)
                    status_next = END_FROZEN;
            END_FROZEN:
                if (request_view == REQUEST_CLEAR && cleared)
                    status_next = END_CLEARED;
            default:
                if (request_view == REQUEST_RUN)
                    status_next = END_ACTIVE;
        endcase
    end

    // The unit controls leave registers of their own, computed from the next
    // state, because run reaches every unit of the crossing across the device.
    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            request_last <= REQUEST_FREEZE;
            request_view <= REQUEST_FREEZE;
            status       <= END_CLEARED;
            run          <= 1'b0;
            freeze       <= 1'b0;
            clear        <= 1'b0;
        end else begin
            request_last <= request_sync;
            request_view <= view_next;
            status       <= status_next;
            run          <= status_next == END_ACTIVE && view_next == REQUEST_RUN;
            freeze       <= status_next == END_ACTIVE && view_next != REQUEST_RUN;
            clear        <= status_next == END_FROZEN && view_next == REQUEST_CLEAR;
        end

endmodule
