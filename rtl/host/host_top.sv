// ============================================================================
// host_top.sv : host unit, registers, monitors and reset control
// ============================================================================

module host_top
    import pcrd_regs_pkg::*;
#(
    parameter int COUNT_BITS       = 12,
    parameter int WATER_BITS       = 10,
    parameter int OCCUPANCY_BITS   = 23,
    parameter int EVENT_BITS       = 4,
    parameter int PROBE_BITS       = 18,
    parameter int PROBE_GRAY_BITS  = 5,
    parameter int CROSSINGS        = 8,
    parameter int SAMPLE_PERIOD    = 64,
    parameter int RATE_WINDOW      = 25000,
    parameter int MONITOR_TICK     = 32,
    parameter int STOP_TICKS       = 8,
    parameter int START_TICKS      = 8,
    parameter int POWER_ON_CYCLES  = 16,
    parameter int MDIO_HALF_PERIOD = 6,
    // far domain of each set stream and event input, as domain numbers
    parameter logic [5*4-1:0]  SET_DOMAIN   = {4'd6, 4'd3, 4'd2, 4'd1, 4'd0},
    parameter logic [16*4-1:0] EVENT_DOMAIN = {{4{4'd6}}, {4{4'd5}}, {4{4'd4}}, {4{4'd6}}},
    parameter logic [CROSSINGS*8-1:0] CROSSING_ENDS = {
        8'h86, 8'h76, 8'h64, 8'h54, 8'h43, 8'h42, 8'h41, 8'h40
    }
) (
    input  logic                          clock,
    input  logic                          power_on_request,
    output logic                          host_reset,

    // SPI and interrupt
    input  logic                          spi_sck,
    input  logic                          spi_mosi,
    input  logic                          spi_cs_n,
    output logic                          spi_miso,
    output logic                          irq,

    // PHY management
    output logic                          mdc,
    output logic                          mdio_out,
    output logic                          mdio_enable,
    input  logic                          mdio_in,
    output logic                          phy_reset_n,

    // clocks of the other domains, and their resets
    input  logic                          pll_locked,
    input  logic [3:0]                    link_clock,
    input  logic                          mem_clock,
    input  logic                          alloc_clock,
    input  logic                          eth_tx_clock,
    input  logic [1:0]                    eth_rx_clock,
    output logic [DOMAINS-1:0]            domain_reset,

    // crossing flush handshake, one request and two end states a crossing
    output logic [CROSSINGS*2-1:0]        crossing_request,
    input  logic [CROSSINGS*2-1:0]        crossing_end0_status,
    input  logic [CROSSINGS*2-1:0]        crossing_end1_status,

    // status from other domains
    input  logic [3:0]                    link_aligned,
    input  logic [1:0]                    phy_link_up,

    // committed-set snapshot streams, sets 0 to 3 to the links, set 4 to eth_tx
    input  logic [4:0]                    set_request_toggle,
    output logic [4:0]                    set_word_toggle,
    output logic [5*32-1:0]               set_data,
    output logic [5*6-1:0]                set_index,
    output logic [4:0]                    set_last,
    input  logic [4:0]                    set_acknowledge_toggle,

    // link counters, {high water, record errors, code errors, CRC errors} a link
    output logic [3:0]                    link_sample_request_toggle,
    input  logic [3:0]                    link_sample_acknowledge_toggle,
    input  logic [4*(WATER_BITS+48)-1:0]  link_sample_held,

    // alloc cycles of channels 0 to 3
    output logic                          alloc_sample_request_toggle,
    input  logic                          alloc_sample_acknowledge_toggle,
    input  logic [4*32-1:0]               alloc_sample_held,

    // bus occupancy {peak, last}
    output logic                          mem_sample_request_toggle,
    input  logic                          mem_sample_acknowledge_toggle,
    input  logic [2*OCCUPANCY_BITS-1:0]   mem_sample_held,

    // event counts: frames sent, frames dropped, lossy raises, deadline misses,
    // each for channels 0 to 3
    input  logic [16*EVENT_BITS-1:0]      event_gray,

    // frames held in mem, 2 bits a channel, read before a mem reset
    input  logic [7:0]                    mem_held_frames,

    output logic                          register_error
);

    localparam int LINK_SAMPLE_BITS = WATER_BITS + 48;

    // ========================================================================
    // Host reset
    // ========================================================================

    logic reset;

    host_power_on #(.CYCLES(POWER_ON_CYCLES)) power_on (
        .clock   (clock),
        .request (power_on_request),
        .reset   (reset)
    );

    assign host_reset = reset;

    // ========================================================================
    // Clock monitors
    // ========================================================================

    logic [6*PROBE_GRAY_BITS-1:0] probe_gray;
    logic [5:0]                   clock_present;
    logic [1:0]                   rate_select;
    logic [PROBE_BITS-1:0]        link_rate;
    logic [5:0]                   probe_clock;

    assign probe_clock = {eth_rx_clock, link_clock};

    // The PHY receive clocks are watched for presence only, which reads the
    // low four Gray bits, so their probes count modulo 16. The link probes
    // count modulo 32, and the monitor sums their steps into the rate.
    genvar g;
    generate
        for (g = 0; g < 6; g++) begin : probes
            localparam int WIDTH = g < 4 ? PROBE_GRAY_BITS : 4;

            host_clock_probe #(.WIDTH(WIDTH)) probe (
                .clock          (probe_clock[g]),
                .power_on_reset (reset),
                .gray           (probe_gray[PROBE_GRAY_BITS*g +: WIDTH])
            );

            if (WIDTH < PROBE_GRAY_BITS) begin : unused
                assign probe_gray[PROBE_GRAY_BITS*g + WIDTH +: PROBE_GRAY_BITS - WIDTH] = '0;
            end
        end
    endgenerate

    host_clock_monitor #(
        .PROBES       (6),
        .RATE_PROBES  (4),
        .WIDTH        (PROBE_BITS),
        .GRAY_BITS    (PROBE_GRAY_BITS),
        .WINDOW       (RATE_WINDOW),
        .TICK         (MONITOR_TICK),
        .STOP_TICKS   (STOP_TICKS),
        .START_TICKS  (START_TICKS)
    ) monitor (
        .clock       (clock),
        .reset       (reset),
        .probe_gray  (probe_gray),
        .present     (clock_present),
        .rate_select (rate_select),
        .rate        (link_rate)
    );

    // ========================================================================
    // Status synchronizers
    // ========================================================================

    logic       pll_locked_sync;
    logic [3:0] aligned_sync;
    logic [1:0] phy_link_up_sync;

    host_synchronizer #(.WIDTH(7)) status_sync (
        .clock (clock),
        .reset (reset),
        .in    ({phy_link_up, link_aligned, pll_locked}),
        .out   ({phy_link_up_sync, aligned_sync, pll_locked_sync})
    );

    // ========================================================================
    // Reset control
    // ========================================================================

    logic [DOMAINS-1:0] clock_ok;
    logic [DOMAINS-1:0] reset_request;
    logic [DOMAINS-1:0] far_open;
    logic [DOMAINS-1:0] far_in_reset;
    logic [DOMAINS-1:0] far_resetting;
    logic [DOMAINS-1:0] not_running;
    logic [DOMAINS-1:0] reset_start;
    logic [DOMAINS:0]   domain_control;
    logic [DOMAINS-1:0] domain_clock;
    logic [DOMAINS-1:0] reset_feedback;

    assign clock_ok = {clock_present[5:4], {3{pll_locked_sync}}, clock_present[3:0]};
    assign domain_clock = {eth_rx_clock, eth_tx_clock, alloc_clock, mem_clock, link_clock};

    function automatic logic [DOMAINS-1:0] event_domains();
        logic [DOMAINS-1:0] domains;
        domains = '0;
        for (int k = 0; k < 16; k++)
            domains[EVENT_DOMAIN[4*k +: 4]] = 1'b1;
        return domains;
    endfunction

    logic count_taken;

    host_reset_control #(
        .DOMAINS   (DOMAINS),
        .CROSSINGS (CROSSINGS),
        .ENDS      (CROSSING_ENDS),
        .COUNTED   (event_domains())
    ) reset_control (
        .clock            (clock),
        .reset            (reset),
        .hold             (domain_control[DOMAINS-1:0]),
        .clock_ok         (clock_ok),
        .reset_feedback   (reset_feedback),
        .count_taken      (count_taken),
        .reset_request    (reset_request),
        .far_open         (far_open),
        .far_in_reset     (far_in_reset),
        .far_resetting    (far_resetting),
        .not_running      (not_running),
        .reset_start      (reset_start),
        .crossing_request (crossing_request),
        .end0_status      (crossing_end0_status),
        .end1_status      (crossing_end1_status)
    );

    generate
        for (g = 0; g < DOMAINS; g++) begin : resets
            host_reset_synchronizer release_sync (
                .clock      (domain_clock[g]),
                .request    (reset_request[g]),
                .reset      (domain_reset[g]),
                .released_n (reset_feedback[g])
            );
        end
    endgenerate

    assign phy_reset_n = !domain_control[PHY_RESET_BIT];

    // ========================================================================
    // SPI slave
    // ========================================================================

    logic        registers_ready;
    logic [15:0] register_address;
    logic        write_valid;
    logic [31:0] write_data;
    logic        read_request;
    logic [31:0] read_data;
    logic        read_consume;

    host_spi_slave spi (
        .clock           (clock),
        .reset           (reset),
        .enable          (registers_ready),
        .sck             (spi_sck),
        .mosi            (spi_mosi),
        .cs_n            (spi_cs_n),
        .miso            (spi_miso),
        .address         (register_address),
        .write_valid     (write_valid),
        .write_data      (write_data),
        .read_request    (read_request),
        .read_data       (read_data),
        .read_consume    (read_consume)
    );

    // ========================================================================
    // Snapshot stream ends
    // ========================================================================

    logic [4:0] set_request_sync, set_request_seen, stream_request;
    logic [4:0] set_acknowledge_sync, set_acknowledge_seen, stream_acknowledge;
    logic [4:0] stream_send, stream_flush, stream_clear;

    host_synchronizer #(.WIDTH(10)) set_sync (
        .clock (clock),
        .reset (reset),
        .in    ({set_acknowledge_toggle, set_request_toggle}),
        .out   ({set_acknowledge_sync, set_request_sync})
    );

    always_comb
        for (int s = 0; s < 5; s++) begin
            stream_flush[s] = !far_open[SET_DOMAIN[4*s +: 4]];
            stream_clear[s] = far_in_reset[SET_DOMAIN[4*s +: 4]];
        end

    assign stream_request     = (set_request_sync ^ set_request_seen) & ~stream_flush;
    assign stream_acknowledge = (set_acknowledge_sync ^ set_acknowledge_seen) & ~stream_flush;

    // A far end in reset restarts its toggles at zero, and so do these. A
    // request made while the crossing is not yet open stays pending until it
    // opens, so a request in the first cycle after a link reset is served.
    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            set_request_seen     <= '0;
            set_acknowledge_seen <= '0;
            set_word_toggle      <= '0;
        end else
            for (int s = 0; s < 5; s++)
                if (stream_clear[s]) begin
                    set_request_seen[s]     <= 1'b0;
                    set_acknowledge_seen[s] <= 1'b0;
                    set_word_toggle[s]      <= 1'b0;
                end else if (!stream_flush[s]) begin
                    set_request_seen[s]     <= set_request_sync[s];
                    set_acknowledge_seen[s] <= set_acknowledge_sync[s];
                    if (stream_send[s])
                        set_word_toggle[s] <= !set_word_toggle[s];
                end

    // ========================================================================
    // Value sampling
    // ========================================================================

    // one request tick for every sink, SAMPLE_PERIOD host cycles apart
    localparam int TICK_BITS = $clog2(SAMPLE_PERIOD);

    logic [TICK_BITS-1:0] sample_count;
    logic                 sample_tick;

    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            sample_count <= '0;
            sample_tick  <= 1'b0;
        end else begin
            sample_count <= sample_count == TICK_BITS'(SAMPLE_PERIOD - 1) ? '0 : sample_count + 1'b1;
            sample_tick  <= sample_count == TICK_BITS'(SAMPLE_PERIOD - 1);
        end

    logic [3:0]                    link_strobe;
    logic [3:0]                    link_fresh;
    logic [4*LINK_SAMPLE_BITS-1:0] link_value;
    logic [4*32-1:0]               alloc_value;
    logic                          mem_strobe;
    logic [2*OCCUPANCY_BITS-1:0]   mem_value;

    generate
        for (g = 0; g < 4; g++) begin : link_samples
            host_sample_sink #(.WIDTH(LINK_SAMPLE_BITS)) sink (
                .clock              (clock),
                .reset              (reset),
                .tick               (sample_tick),
                .far_open           (far_open[g]),
                .far_in_reset       (far_in_reset[g]),
                .request_toggle     (link_sample_request_toggle[g]),
                .acknowledge_toggle (link_sample_acknowledge_toggle[g]),
                .held               (link_sample_held[LINK_SAMPLE_BITS*g +: LINK_SAMPLE_BITS]),
                .strobe             (link_strobe[g]),
                .value              (link_value[LINK_SAMPLE_BITS*g +: LINK_SAMPLE_BITS])
            );

            // counts are taken only from samples made since the link opened
            always_ff @(posedge clock or posedge reset)
                if (reset)
                    link_fresh[g] <= 1'b0;
                else if (!far_open[g])
                    link_fresh[g] <= 1'b0;
                else if (link_strobe[g])
                    link_fresh[g] <= 1'b1;
        end
    endgenerate

    host_sample_sink #(.WIDTH(4*32)) alloc_sink (
        .clock              (clock),
        .reset              (reset),
        .tick               (sample_tick),
        .far_open           (far_open[DOMAIN_ALLOC]),
        .far_in_reset       (far_in_reset[DOMAIN_ALLOC]),
        .request_toggle     (alloc_sample_request_toggle),
        .acknowledge_toggle (alloc_sample_acknowledge_toggle),
        .held               (alloc_sample_held),
        .strobe             (),
        .value              (alloc_value)
    );

    host_sample_sink #(.WIDTH(2*OCCUPANCY_BITS)) mem_sink (
        .clock              (clock),
        .reset              (reset),
        .tick               (sample_tick),
        .far_open           (far_open[DOMAIN_MEM]),
        .far_in_reset       (far_in_reset[DOMAIN_MEM]),
        .request_toggle     (mem_sample_request_toggle),
        .acknowledge_toggle (mem_sample_acknowledge_toggle),
        .held               (mem_sample_held),
        .strobe             (mem_strobe),
        .value              (mem_value)
    );

    // ========================================================================
    // Event counts and link losses
    // ========================================================================

    // The event counts stay in Gray code up to the counter sweep, which takes
    // them to binary after its slot multiplexer.
    logic [16*EVENT_BITS-1:0] event_gray_now;
    logic [3:0]               link_up, link_up_last;
    logic [4*EVENT_BITS-1:0]  link_losses;

    host_synchronizer #(.WIDTH(16*EVENT_BITS)) event_sync (
        .clock (clock),
        .reset (reset),
        .in    (event_gray),
        .out   (event_gray_now)
    );

    assign link_up = aligned_sync & clock_present[3:0];

    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            link_up_last <= '0;
            link_losses  <= '0;
        end else begin
            link_up_last <= link_up;
            for (int c = 0; c < 4; c++)
                if (link_up_last[c] && !link_up[c])
                    link_losses[EVENT_BITS*c +: EVENT_BITS] <=
                        link_losses[EVENT_BITS*c +: EVENT_BITS] + 1'b1;
        end

    // The mem count is read in the cycle that asserts the mem reset, when
    // every crossing of mem is closed and the count no longer changes. The
    // frames dropped input of each channel restarts from it after the reset.
    logic [7:0] mem_losses;

    always_ff @(posedge clock or posedge reset)
        if (reset)
            mem_losses <= '0;
        else if (reset_start[DOMAIN_MEM])
            mem_losses <= mem_held_frames;

    // counter slots, channel * 8 + counter
    logic [32*COUNT_BITS-1:0] count_value;
    logic [31:0]              count_valid;

    function automatic logic [COUNT_BITS-1:0] widen(input logic [EVENT_BITS-1:0] count);
        return {{(COUNT_BITS-EVENT_BITS){1'b0}}, count};
    endfunction

    always_comb
        for (int c = 0; c < 4; c++) begin
            for (int j = 0; j < 8; j++) begin
                count_value[COUNT_BITS*(8*c+j) +: COUNT_BITS] = '0;
                count_valid[8*c+j] = 1'b0;
            end

            // frames sent, frames dropped, lossy raises, deadline misses
            count_value[COUNT_BITS*(8*c+0) +: COUNT_BITS] = widen(event_gray_now[EVENT_BITS*(c+0) +: EVENT_BITS]);
            count_value[COUNT_BITS*(8*c+1) +: COUNT_BITS] = widen(event_gray_now[EVENT_BITS*(c+4) +: EVENT_BITS]);
            count_value[COUNT_BITS*(8*c+5) +: COUNT_BITS] = widen(event_gray_now[EVENT_BITS*(c+8) +: EVENT_BITS]);
            count_value[COUNT_BITS*(8*c+7) +: COUNT_BITS] = widen(event_gray_now[EVENT_BITS*(c+12) +: EVENT_BITS]);
            // An event count is not used from its domain's reset until the
            // release has come back, by which time the synchronizer holds the
            // zero of the reset or events that came after it.
            count_valid[8*c+0] = !far_resetting[EVENT_DOMAIN[4*(c+0) +: 4]];
            count_valid[8*c+1] = !far_resetting[EVENT_DOMAIN[4*(c+4) +: 4]];
            count_valid[8*c+5] = !far_resetting[EVENT_DOMAIN[4*(c+8) +: 4]];
            count_valid[8*c+7] = !far_resetting[EVENT_DOMAIN[4*(c+12) +: 4]];

            // CRC, code and record errors
            count_value[COUNT_BITS*(8*c+2) +: COUNT_BITS] = link_value[LINK_SAMPLE_BITS*c +  0 +: COUNT_BITS];
            count_value[COUNT_BITS*(8*c+3) +: COUNT_BITS] = link_value[LINK_SAMPLE_BITS*c + 16 +: COUNT_BITS];
            count_value[COUNT_BITS*(8*c+4) +: COUNT_BITS] = link_value[LINK_SAMPLE_BITS*c + 32 +: COUNT_BITS];
            count_valid[8*c+2] = link_fresh[c];
            count_valid[8*c+3] = link_fresh[c];
            count_valid[8*c+4] = link_fresh[c];

            count_value[COUNT_BITS*(8*c+6) +: COUNT_BITS] = widen(link_losses[EVENT_BITS*c +: EVENT_BITS]);
            count_valid[8*c+6] = 1'b1;
        end

    logic [4*WATER_BITS-1:0] water_sample;
    always_comb
        for (int c = 0; c < 4; c++)
            water_sample[WATER_BITS*c +: WATER_BITS] = link_value[LINK_SAMPLE_BITS*c + 48 +: WATER_BITS];

    // ========================================================================
    // Registers
    // ========================================================================

    logic [3:0]  link_running;
    logic [3:0]  committed_enable;
    logic        mdio_start;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] mdio_command;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        mdio_busy;
    logic [15:0] mdio_read_data;

    assign link_running = committed_enable & link_up & ~not_running[3:0];

    host_registers #(
        .COUNT_BITS     (COUNT_BITS),
        .WATER_BITS     (WATER_BITS),
        .OCCUPANCY_BITS (OCCUPANCY_BITS),
        .RATE_BITS      (PROBE_BITS),
        .EVENT_BITS     (EVENT_BITS),
        .EVENT_SLOTS    (32'hE3E3_E3E3),
        .GRAY_SLOTS     (32'hA3A3_A3A3)
    ) registers (
        .clock              (clock),
        .reset              (reset),
        .ready              (registers_ready),
        .register_address   (register_address),
        .write_valid        (write_valid),
        .write_data         (write_data),
        .read_request       (read_request),
        .read_data          (read_data),
        .read_consume       (read_consume),
        .stream_request     (stream_request),
        .stream_acknowledge (stream_acknowledge),
        .stream_flush       (stream_flush),
        .stream_send        (stream_send),
        .stream_data        (set_data),
        .stream_index       (set_index),
        .stream_last        (set_last),
        .count_value        (count_value),
        .count_valid        (count_valid),
        .dropped_offset     (mem_losses),
        .count_taken        (count_taken),
        .water_strobe       (link_strobe),
        .water_sample       (water_sample),
        .occupancy_strobe   (mem_strobe),
        .occupancy_last     (mem_value[OCCUPANCY_BITS-1:0]),
        .occupancy_peak     (mem_value[OCCUPANCY_BITS +: OCCUPANCY_BITS]),
        .alloc_cycles       (alloc_value),
        .rate_select        (rate_select),
        .link_clock_rate    (link_rate),
        .pll_locked         (pll_locked_sync),
        .link_aligned       (aligned_sync),
        .link_running       (link_running),
        .domain_in_reset    (not_running),
        .phy_link_up        (phy_link_up_sync),
        .domain_reset       (domain_control),
        .queue_overflow     (register_error),
        .committed_enable   (committed_enable),
        .irq                (irq),
        .mdio_start         (mdio_start),
        .mdio_command       (mdio_command),
        .mdio_busy          (mdio_busy),
        .mdio_read_data     (mdio_read_data)
    );

    // ========================================================================
    // PHY management
    // ========================================================================

    host_mdio #(.HALF_PERIOD(MDIO_HALF_PERIOD)) mdio (
        .clock           (clock),
        .reset           (reset),
        .start           (mdio_start),
        .command_read    (mdio_command[10]),
        .command_address (mdio_command[9:0]),
        .command_data    (mdio_command[31:16]),
        .busy            (mdio_busy),
        .read_data       (mdio_read_data),
        .mdc             (mdc),
        .mdio_out        (mdio_out),
        .mdio_enable     (mdio_enable),
        .mdio_in         (mdio_in)
    );

endmodule
