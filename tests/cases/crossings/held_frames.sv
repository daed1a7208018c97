// ============================================================================
// held_frames.sv : mem held-frame count read before the mem reset
// ============================================================================

module held_frames_case #(
    parameter bit DIRECT = 1'b0
) (
    input  logic        host_clock,
    input  logic        mem_clock,
    input  logic        link_clock,
    input  logic        power_reset,
    input  logic [1:0]  hold,
    input  logic [1:0]  clock_ok,
    input  logic [11:0] occupied,
    input  logic [3:0]  frame_left,
    output logic [7:0]  losses
);

    // domain 0 is mem and domain 1 a link, with two crossings between them
    localparam logic [15:0] ENDS = {8'h10, 8'h10};

    logic [1:0] domain_clock;
    logic [1:0] reset_request, reset_feedback, domain_reset, reset_start;
    logic [3:0] crossing_request, end0_status, end1_status;

    assign domain_clock = {link_clock, mem_clock};

    // a count read every eighth host cycle stands for the counter sweep
    logic [2:0] sweep_step;

    always_ff @(posedge host_clock or posedge power_reset)
        if (power_reset)
            sweep_step <= '0;
        else
            sweep_step <= sweep_step + 3'd1;

    host_reset_control #(.DOMAINS(2), .CROSSINGS(2), .ENDS(ENDS), .COUNTED(2'b01)) control (
        .clock            (host_clock),
        .reset            (power_reset),
        .hold             (hold),
        .clock_ok         (clock_ok),
        .reset_feedback   (reset_feedback),
        .count_taken      (sweep_step == 3'd0),
        .reset_request    (reset_request),
        .far_open         (),
        .far_in_reset     (),
        .far_resetting    (),
        .not_running      (),
        .reset_start      (reset_start),
        .crossing_request (crossing_request),
        .end0_status      (end0_status),
        .end1_status      (end1_status)
    );

    for (genvar d = 0; d < 2; d++) begin : resets
        host_reset_synchronizer release_sync (
            .clock      (domain_clock[d]),
            .request    (reset_request[d]),
            .reset      (domain_reset[d]),
            .released_n (reset_feedback[d])
        );
    end

    for (genvar k = 0; k < 2; k++) begin : ends
        host_crossing_end mem_end (
            .clock   (mem_clock),
            .reset   (domain_reset[0]),
            .request (crossing_request[2*k +: 2]),
            .status  (end0_status[2*k +: 2]),
            .run     (),
            .freeze  (),
            .clear   (),
            .frozen  (1'b1),
            .cleared (1'b1)
        );
        host_crossing_end link_end (
            .clock   (link_clock),
            .reset   (domain_reset[1]),
            .request (crossing_request[2*k +: 2]),
            .status  (end1_status[2*k +: 2]),
            .run     (),
            .freeze  (),
            .clear   (),
            .frozen  (1'b1),
            .cleared (1'b1)
        );
    end

    logic [7:0] held;

    mem_held_frames count (
        .clock      (mem_clock),
        .reset      (domain_reset[0]),
        .occupied   (occupied),
        .frame_left (frame_left),
        .held       (held)
    );

    // DIRECT takes the count in every host cycle, which the check must report
    always_ff @(posedge host_clock or posedge power_reset)
        if (power_reset)
            losses <= '0;
        else if (DIRECT || reset_start[0])
            losses <= held;

endmodule
