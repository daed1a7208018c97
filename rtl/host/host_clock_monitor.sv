// ============================================================================
// host_clock_monitor.sv : clock presence and rate of the far clocks
// ============================================================================

module host_clock_monitor #(
    parameter int PROBES       = 6,
    parameter int RATE_PROBES  = 4,
    parameter int WIDTH        = 18,
    parameter int GRAY_BITS    = 5,
    parameter int WINDOW       = 25000,
    parameter int TICK         = 32,
    parameter int STOP_TICKS   = 8,
    parameter int START_TICKS  = 8
) (
    input  logic                           clock,
    input  logic                           reset,
    input  logic [PROBES*GRAY_BITS-1:0]    probe_gray,
    output logic [PROBES-1:0]              present,
    input  logic [$clog2(RATE_PROBES)-1:0] rate_select,
    output logic [WIDTH-1:0]               rate
);

    localparam int WINDOW_BITS = $clog2(WINDOW);
    localparam int TICK_BITS   = $clog2(TICK);
    localparam int TIMER_BITS  = $clog2((STOP_TICKS > START_TICKS ? STOP_TICKS : START_TICKS) + 1);
    localparam int SELECT_BITS = $clog2(RATE_PROBES);

    // ------------------------------------------------------------------------
    // host time base
    // ------------------------------------------------------------------------
    logic [WINDOW_BITS-1:0] window_count;
    logic [TICK_BITS-1:0]   tick_count;
    logic                   window_end;

    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            window_count <= '0;
            window_end   <= 1'b0;
            tick_count   <= '0;
        end else begin
            window_end   <= window_count == WINDOW_BITS'(WINDOW - 1);
            window_count <= window_count == WINDOW_BITS'(WINDOW - 1) ? '0 : window_count + 1'b1;
            tick_count   <= tick_count + 1'b1;
        end

    // ------------------------------------------------------------------------
    // presence
    // ------------------------------------------------------------------------
    // The presence probes are synchronized on their low four bits only.
    localparam int PRESENCE_PROBES = PROBES - RATE_PROBES;

    logic [RATE_PROBES*GRAY_BITS-1:0] rate_gray_now;
    logic [PRESENCE_PROBES*4-1:0]     presence_gray;
    logic [PRESENCE_PROBES*4-1:0]     presence_now;
    logic [PROBES*GRAY_BITS-1:0]      gray_now;

    always_comb
        for (int q = 0; q < PRESENCE_PROBES; q++)
            presence_gray[4*q +: 4] = probe_gray[GRAY_BITS*(RATE_PROBES+q) +: 4];

    host_synchronizer #(.WIDTH(RATE_PROBES*GRAY_BITS)) sync (
        .clock (clock),
        .reset (reset),
        .in    (probe_gray[RATE_PROBES*GRAY_BITS-1:0]),
        .out   (rate_gray_now)
    );

    host_synchronizer #(.WIDTH(PRESENCE_PROBES*4)) presence_sync (
        .clock (clock),
        .reset (reset),
        .in    (presence_gray),
        .out   (presence_now)
    );

    always_comb begin
        gray_now = '0;
        gray_now[RATE_PROBES*GRAY_BITS-1:0] = rate_gray_now;
        for (int q = 0; q < PRESENCE_PROBES; q++)
            gray_now[GRAY_BITS*(RATE_PROBES+q) +: 4] = presence_now[4*q +: 4];
    end

    // The low four Gray bits differ for any count step below 16, so a running
    // 100 or 125 MHz clock changes them between two host samples. A clock is
    // stopped after STOP_TICKS ticks without a change, and present again after
    // START_TICKS ticks with changes. Each probe takes its tick in its own
    // cycle (probe p when the tick count is p), so one timer update serves
    // all six, with the timers in distributed memory.
    logic [PROBES*4-1:0]   low_last;
    logic [PROBES-1:0]     moved;
    logic [TIMER_BITS-1:0] quiet_memory   [0:7];
    logic [TIMER_BITS-1:0] running_memory [0:7];
    logic [2:0]            turn;
    logic                  turn_valid;
    logic                  timers_clearing;
    logic                  turn_moved;
    logic [TIMER_BITS-1:0] quiet, running;
    logic [TIMER_BITS-1:0] quiet_next, running_next;

    assign turn       = tick_count[2:0];
    assign turn_moved = moved[turn];
    assign quiet      = quiet_memory[turn];
    assign running    = running_memory[turn];

    // quiet and running saturate at their limits, so equality marks the limit
    always_comb begin
        quiet_next   = turn_moved ? '0 :
                       quiet == TIMER_BITS'(STOP_TICKS) ? quiet : quiet + 1'b1;
        running_next = quiet == TIMER_BITS'(STOP_TICKS) ? '0 :
                       running == TIMER_BITS'(START_TICKS) ? running : running + 1'b1;
        if (timers_clearing) begin
            quiet_next   = '0;
            running_next = '0;
        end
    end

    always_ff @(posedge clock)
        if (turn_valid) begin
            quiet_memory[turn]   <= quiet_next;
            running_memory[turn] <= running_next;
        end

    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            low_last        <= '0;
            moved           <= '0;
            present         <= '0;
            timers_clearing <= 1'b1;
            turn_valid      <= 1'b1;
        end else begin
            if (tick_count == '1)
                turn_valid <= 1'b1;
            else if (tick_count == TICK_BITS'(PROBES - 1)) begin
                turn_valid      <= 1'b0;
                timers_clearing <= 1'b0;
            end
            for (int q = 0; q < PROBES; q++) begin
                low_last[4*q +: 4] <= gray_now[GRAY_BITS*q +: 4];
                if (gray_now[GRAY_BITS*q +: 4] != low_last[4*q +: 4])
                    moved[q] <= 1'b1;
                if (turn_valid && turn == 3'(q)) begin
                    moved[q] <= 1'b0;
                    if (timers_clearing || quiet == TIMER_BITS'(STOP_TICKS))
                        present[q] <= 1'b0;
                    else if (running == TIMER_BITS'(START_TICKS))
                        present[q] <= 1'b1;
                end
            end
        end

    // ------------------------------------------------------------------------
    // rate, one probe a cycle in turn
    // ------------------------------------------------------------------------
    // The rate probes count modulo 2^GRAY_BITS only. Each one is visited every
    // RATE_PROBES host cycles, and the step since its last visit is added to
    // its window count. WINDOW is a multiple of RATE_PROBES, so the visit that
    // closes a probe's window falls the same number of cycles after every
    // window end.
    if (WINDOW % RATE_PROBES != 0) begin : window_check
        $error("host_clock_monitor: WINDOW must be a multiple of RATE_PROBES");
    end

    logic [SELECT_BITS-1:0] visit;
    logic [RATE_PROBES-1:0] closing;
    logic                   visit_closing;
    logic [GRAY_BITS-1:0]   gray_pick;
    logic [GRAY_BITS-1:0]   count_pick;
    logic [GRAY_BITS-1:0]   step;
    logic [WIDTH-1:0]       total;
    logic [GRAY_BITS-1:0]   last  [0:RATE_PROBES-1];
    logic [WIDTH-1:0]       sum   [0:RATE_PROBES-1];
    logic [WIDTH-1:0]       rate_memory [0:RATE_PROBES-1];

    assign visit         = tick_count[SELECT_BITS-1:0];
    assign visit_closing = closing[visit];

    always_comb begin
        gray_pick = '0;
        for (int q = 0; q < RATE_PROBES; q++)
            if (visit == SELECT_BITS'(q))
                gray_pick = gray_now[GRAY_BITS*q +: GRAY_BITS];
        count_pick[GRAY_BITS-1] = gray_pick[GRAY_BITS-1];
        for (int i = GRAY_BITS - 2; i >= 0; i--)
            count_pick[i] = count_pick[i+1] ^ gray_pick[i];
    end

    // The last counts and the window sums rotate through queues of
    // RATE_PROBES, so the head always belongs to the probe visited.
    assign step  = count_pick - last[0];
    assign total = sum[0] + WIDTH'(step);

    // The rates are read through one port, so they are kept in distributed
    // memory, which is set only by configuration.
    initial
        for (int q = 0; q < RATE_PROBES; q++)
            rate_memory[q] = '0;

    always_ff @(posedge clock)
        if (visit_closing)
            rate_memory[visit] <= total;

    assign rate = rate_memory[rate_select];

    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            closing <= '0;
            for (int q = 0; q < RATE_PROBES; q++) begin
                last[q] <= '0;
                sum[q]  <= '0;
            end
        end else begin
            if (window_end)
                closing <= '1;
            else
                closing[visit] <= 1'b0;
            for (int q = 0; q < RATE_PROBES - 1; q++) begin
                last[q] <= last[q+1];
                sum[q]  <= sum[q+1];
            end
            last[RATE_PROBES-1] <= count_pick;
            sum[RATE_PROBES-1]  <= visit_closing ? '0 : total;
        end

endmodule
