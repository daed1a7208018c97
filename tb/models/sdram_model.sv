// ============================================================================
// sdram_model.sv : SDR SDRAM behavioral model with timing checks
// ============================================================================

`timescale 1ns/1ps

/* verilator lint_off BLKSEQ */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off SYNCASYNCNET */
module sdram_model #(
    // Assumed datasheet figures, ns, for a 256 Mbit x32 part of grade -7
    parameter real T_RCD          = 20.0,
    parameter real T_RP           = 20.0,
    parameter real T_RAS          = 42.0,
    parameter real T_RAS_MAX      = 100000.0,
    parameter real T_RC           = 70.0,
    parameter real T_RFC          = 70.0,
    parameter real T_WR           = 15.0,
    parameter real T_RRD          = 14.0,
    parameter real T_CK_CL2       = 10.0,
    parameter real T_CK_CL3       = 7.0,
    parameter real T_AC           = 6.0,
    parameter real T_SETUP        = 1.5,
    parameter real T_HOLD         = 0.8,
    parameter real T_INIT         = 200000.0,
    parameter real T_REFRESH      = 7812.5,
    parameter int  T_MRD_CYCLES   = 2,
    parameter int  INIT_REFRESHES = 2,
    parameter int  ROW_BITS       = 12,
    parameter int  REPORT_LIMIT   = 20
) (
    input  logic        clock,
    input  logic        cke,
    input  logic        cs_n,
    input  logic        ras_n,
    input  logic        cas_n,
    input  logic        we_n,
    input  logic [1:0]  ba,
    input  logic [11:0] address,
    input  logic [3:0]  dqm,
    input  logic [31:0] dq_in,
    input  logic        dq_in_enable,
    output logic [31:0] dq_out,
    output logic        dq_out_enable
);

    localparam int WORDS = 4 << (ROW_BITS + 9);

    bit [31:0] memory [0:WORDS-1];

    int  errors;
    int  refreshes;
    int  activates;
    int  reads;
    int  writes;
    real refresh_gap_max;

    task automatic violation(input string message);
        errors++;
        if (errors <= REPORT_LIMIT)
            $error("sdram_model %0t ns: %s", $realtime, message);
    endtask

    // ========================================================================
    // Input timing
    // ========================================================================

    real last_input_change;
    real last_edge;
    real clock_period;

    initial begin
        errors            = 0;
        refreshes         = 0;
        activates         = 0;
        reads             = 0;
        writes            = 0;
        refresh_gap_max   = 0.0;
        last_input_change = 0.0;
        last_edge         = -1.0;
        clock_period      = 0.0;
        dq_out            = '0;
        dq_out_enable     = 1'b0;
    end

    logic [54:0] inputs_seen;

    initial inputs_seen = '0;

    always @(cke or cs_n or ras_n or cas_n or we_n or ba or address or dqm or dq_in) begin
        logic [54:0] inputs;
        logic [54:0] changed;
        string       names;
        inputs  = {cke, cs_n, ras_n, cas_n, we_n, ba, address, dqm, dq_in};
        changed = inputs ^ inputs_seen;
        inputs_seen = inputs;
        last_input_change = $realtime;
        if (last_edge >= 0.0 && $realtime - last_edge < T_HOLD) begin
            names = "";
            if (changed[54])     names = {names, " cke"};
            if (changed[53])     names = {names, " cs_n"};
            if (changed[52])     names = {names, " ras_n"};
            if (changed[51])     names = {names, " cas_n"};
            if (changed[50])     names = {names, " we_n"};
            if (|changed[49:48]) names = {names, " ba"};
            if (|changed[47:36]) names = {names, " address"};
            if (|changed[35:32]) names = {names, " dqm"};
            if (|changed[31:0])  names = {names, " dq"};
            violation($sformatf("input hold time,%s", names));
        end
    end

    always @(dq_in_enable or dq_out_enable)
        if (dq_in_enable && dq_out_enable)
            violation("data bus driven from both sides");

    // ========================================================================
    // Command state
    // ========================================================================

    logic        bank_active [0:3];
    logic [11:0] bank_row    [0:3];
    real         time_activate [0:3];
    real         time_precharge [0:3];
    real         time_write [0:3];
    real         time_activate_any;
    real         time_refresh;
    real         time_refresh_counted;
    real         time_power;
    real         time_ready;
    int          cycle;
    int          cycle_mode;
    int          cycle_read;
    int          latency;
    logic        precharged;
    int          init_refreshes;
    logic        ready;
    logic        gap_reported;

    // read pipeline, one entry per cycle of CAS latency
    logic        pipe_valid [0:3];
    logic [31:0] pipe_data  [0:3];

    initial begin
        for (int b = 0; b < 4; b++) begin
            bank_active[b]    = 1'b0;
            bank_row[b]       = '0;
            time_activate[b]  = -1.0e9;
            time_precharge[b] = -1.0e9;
            time_write[b]     = -1.0e9;
        end
        for (int k = 0; k < 4; k++) begin
            pipe_valid[k] = 1'b0;
            pipe_data[k]  = '0;
        end
        time_activate_any = -1.0e9;
        time_refresh      = -1.0e9;
        time_refresh_counted = 0.0;
        time_power        = -1.0;
        time_ready        = 0.0;
        cycle             = 0;
        cycle_mode        = -100;
        cycle_read        = -100;
        latency           = 3;
        precharged        = 1'b0;
        init_refreshes    = 0;
        ready             = 1'b0;
        gap_reported      = 1'b0;
    end

    function automatic int word_index(input logic [1:0] bank, input logic [11:0] row,
                                      input logic [8:0] column);
        return (int'(bank) << (ROW_BITS + 9)) | (int'(row) << 9) | int'(column);
    endfunction

    always @(posedge clock) begin
        real now;
        logic [3:0] command;
        now = $realtime;
        cycle++;

        // clock and setup
        if (last_edge >= 0.0) begin
            clock_period = now - last_edge;
            if (clock_period < T_CK_CL3 - 0.001)
                violation($sformatf("clock period %0.3f ns", clock_period));
        end
        last_edge = now;
        if (time_power < 0.0)
            time_power = now;
        if (now - last_input_change < T_SETUP && last_input_change > 0.0)
            violation("input setup time");

        // read data out, tAC after the edge before the data edge
        for (int k = 3; k > 0; k--) begin
            pipe_valid[k] = pipe_valid[k-1];
            pipe_data[k]  = pipe_data[k-1];
        end
        pipe_valid[0] = 1'b0;

        // tRAS maximum
        for (int b = 0; b < 4; b++)
            if (bank_active[b] && now - time_activate[b] > T_RAS_MAX)
                violation($sformatf("bank %0d open beyond tRAS maximum", b));

        // refresh interval
        if (ready) begin
            if (now - time_refresh_counted > 2.0 * T_REFRESH && !gap_reported) begin
                violation("refresh gap beyond twice the refresh interval");
                gap_reported = 1'b1;
            end
            if (real'(refreshes) < $floor((now - time_ready) / T_REFRESH) - 1.0 && !gap_reported) begin
                violation("refresh count behind the refresh rate");
                gap_reported = 1'b1;
            end
        end

        command = {cs_n, ras_n, cas_n, we_n};
        if (!cke)
            begin
                if (ready)
                    violation("clock enable low, power-down is not modelled");
            end
        else if (!cs_n && command != 4'b0111) begin
            if (now - time_power < T_INIT)
                violation("command before the power-up wait");
            if (cycle - cycle_mode < T_MRD_CYCLES)
                violation("command within tMRD of mode register set");

            case (command)
                // ACTIVE
                4'b0011: begin
                    if (!ready)
                        violation("ACTIVE before initialization");
                    if (bank_active[ba])
                        violation($sformatf("ACTIVE to open bank %0d", ba));
                    if (now - time_precharge[ba] < T_RP - 0.001)
                        violation($sformatf("tRP, bank %0d", ba));
                    if (now - time_activate[ba] < T_RC - 0.001)
                        violation($sformatf("tRC, bank %0d", ba));
                    if (now - time_activate_any < T_RRD - 0.001)
                        violation("tRRD");
                    if (now - time_refresh < T_RFC - 0.001)
                        violation("tRFC before ACTIVE");
                    if (int'(address) >= (1 << ROW_BITS))
                        violation("row outside the modelled array");
                    bank_active[ba]   = 1'b1;
                    bank_row[ba]      = address;
                    time_activate[ba] = now;
                    time_activate_any = now;
                    activates++;
                end

                // READ
                4'b0101: begin
                    if (!bank_active[ba])
                        violation($sformatf("READ to closed bank %0d", ba));
                    if (now - time_activate[ba] < T_RCD - 0.001)
                        violation($sformatf("tRCD before READ, bank %0d", ba));
                    if (address[10])
                        violation("auto precharge is not modelled");
                    if (dqm != 4'b0000)
                        violation("read masking is not modelled");
                    if (clock_period < (latency == 2 ? T_CK_CL2 : T_CK_CL3) - 0.001)
                        violation("clock too fast for the CAS latency");
                    pipe_valid[0] = 1'b1;
                    pipe_data[0]  = memory[word_index(ba, bank_row[ba], address[8:0])];
                    cycle_read    = cycle;
                    reads++;
                end

                // WRITE
                4'b0100: begin
                    if (!bank_active[ba])
                        violation($sformatf("WRITE to closed bank %0d", ba));
                    if (now - time_activate[ba] < T_RCD - 0.001)
                        violation($sformatf("tRCD before WRITE, bank %0d", ba));
                    if (address[10])
                        violation("auto precharge is not modelled");
                    if (cycle - cycle_read < latency + 1)
                        violation("WRITE too soon after READ, data bus turnaround");
                    if (!dq_in_enable)
                        violation("WRITE without write data driven");
                    if ($isunknown(dq_in))
                        violation("WRITE data unknown");
                    begin
                        int index;
                        logic [31:0] word;
                        index = word_index(ba, bank_row[ba], address[8:0]);
                        word  = memory[index];
                        for (int lane = 0; lane < 4; lane++)
                            if (!dqm[lane])
                                word[8*lane +: 8] = dq_in[8*lane +: 8];
                        memory[index] = word;
                    end
                    time_write[ba] = now;
                    writes++;
                end

                // PRECHARGE
                4'b0010:
                    for (int b = 0; b < 4; b++)
                        if (address[10] || ba == 2'(b)) begin
                            if (bank_active[b]) begin
                                if (now - time_activate[b] < T_RAS - 0.001)
                                    violation($sformatf("tRAS, bank %0d", b));
                                if (now - time_write[b] < T_WR - 0.001)
                                    violation($sformatf("tWR, bank %0d", b));
                            end
                            bank_active[b]    = 1'b0;
                            time_precharge[b] = now;
                            if (address[10])
                                precharged = 1'b1;
                        end

                // AUTO REFRESH
                4'b0001: begin
                    for (int b = 0; b < 4; b++) begin
                        if (bank_active[b])
                            violation($sformatf("REFRESH with bank %0d open", b));
                        if (now - time_precharge[b] < T_RP - 0.001)
                            violation("tRP before REFRESH");
                    end
                    if (now - time_refresh < T_RFC - 0.001)
                        violation("tRFC between REFRESH commands");
                    if (!precharged)
                        violation("REFRESH before the first PRECHARGE ALL");
                    if (ready && now - time_refresh_counted > refresh_gap_max)
                        refresh_gap_max = now - time_refresh_counted;
                    time_refresh = now;
                    if (ready) begin
                        refreshes++;
                        time_refresh_counted = now;
                    end
                    else
                        init_refreshes++;
                end

                // LOAD MODE REGISTER
                4'b0000: begin
                    for (int b = 0; b < 4; b++)
                        if (bank_active[b])
                            violation("mode register set with a bank open");
                    if (now - time_refresh < T_RFC - 0.001)
                        violation("tRFC before mode register set");
                    if (address[2:0] != 3'b000)
                        violation("only burst length 1 is modelled");
                    if (address[3])
                        violation("interleaved bursts are not modelled");
                    if (address[6:4] != 3'd2 && address[6:4] != 3'd3)
                        violation("CAS latency must be 2 or 3");
                    if (address[8:7] != 2'b00 || address[9])
                        violation("operating mode not modelled");
                    if (!ready && init_refreshes < INIT_REFRESHES)
                        violation("too few refreshes before mode register set");
                    latency    = int'(address[6:4]);
                    cycle_mode = cycle;
                    if (!ready) begin
                        ready      = 1'b1;
                        time_ready = now;
                        time_refresh_counted = now;
                    end
                end

                default:
                    violation($sformatf("command %b is not modelled", command));
            endcase
        end

        // drive data tAC after the edge that precedes the data edge
        if (pipe_valid[latency-1]) begin
            dq_out        <= #(T_AC) pipe_data[latency-1];
            dq_out_enable <= #(T_AC) 1'b1;
        end else
            dq_out_enable <= #(T_AC) 1'b0;
    end

    // Final refresh check for the end of a run
    task automatic final_check();
        real now;
        now = $realtime;
        if (ready && now - time_refresh_counted > 2.0 * T_REFRESH)
            violation("refresh gap at the end of the run");
    endtask

    // Tests use this to plant a fault in the array.
    task automatic corrupt(input int index, input logic [31:0] value);
        memory[index] = value;
    endtask

endmodule
