// ============================================================================
// host_tb.sv : host unit registers, snapshots, counters and resets
// ============================================================================

`timescale 1ps / 1ps

module host_tb #(
    // the far clocks run this many times slower, to shorten four-state runs
    parameter int FAR_SCALE = 1
);

    localparam int WATER_BITS     = 10;
    localparam int OCCUPANCY_BITS = 23;
    localparam int EVENT_BITS     = 4;
    localparam int RATE_WINDOW    = 2500;
    localparam int CROSSINGS      = 8;
    localparam logic [CROSSINGS*8-1:0] ENDS = {
        8'h86, 8'h76, 8'h64, 8'h54, 8'h43, 8'h42, 8'h41, 8'h40
    };

    localparam int DOMAIN_MEM    = 4;
    localparam int DOMAIN_ALLOC  = 5;
    localparam int DOMAIN_ETH_TX = 6;

    // ========================================================================
    // Clocks
    // ========================================================================

    logic       host_clock = 1'b0;
    logic [3:0] link_clock_raw = '0;
    logic [3:0] link_running = 4'hF;
    logic [1:0] rx_clock_raw = '0;
    logic [1:0] rx_running = 2'h3;
    logic       mem_clock = 1'b0;
    logic       alloc_clock = 1'b0;
    logic       eth_tx_clock = 1'b0;
    logic [3:0] link_clock;
    logic [1:0] eth_rx_clock;

    always #20000 host_clock = !host_clock;
    always #(5000 * FAR_SCALE) link_clock_raw[0] = !link_clock_raw[0];
    always #(5003 * FAR_SCALE) link_clock_raw[1] = !link_clock_raw[1];
    always #(4997 * FAR_SCALE) link_clock_raw[2] = !link_clock_raw[2];
    always #(5001 * FAR_SCALE) link_clock_raw[3] = !link_clock_raw[3];
    always #(4000 * FAR_SCALE) mem_clock = !mem_clock;
    always #(5000 * FAR_SCALE) alloc_clock = !alloc_clock;
    always #(4000 * FAR_SCALE) eth_tx_clock = !eth_tx_clock;
    always #(4001 * FAR_SCALE) rx_clock_raw[0] = !rx_clock_raw[0];
    always #(3999 * FAR_SCALE) rx_clock_raw[1] = !rx_clock_raw[1];

    assign link_clock   = link_clock_raw & link_running;
    assign eth_rx_clock = rx_clock_raw & rx_running;

    logic [8:0] domain_clock;
    assign domain_clock = {eth_rx_clock, eth_tx_clock, alloc_clock, mem_clock, link_clock};

    // ========================================================================
    // Device under test
    // ========================================================================

    logic        power_on_request = 1'b0;
    logic        host_reset;
    logic        spi_sck = 1'b0;
    logic        spi_mosi = 1'b0;
    logic        spi_cs_n = 1'b1;
    logic        spi_miso;
    logic        irq;
    logic        mdc, mdio_out, mdio_enable, mdio_in, phy_reset_n;
    logic        pll_locked = 1'b1;
    logic [8:0]  domain_reset;
    logic [15:0] crossing_request;
    logic [15:0] crossing_end0_status, crossing_end1_status;
    logic [3:0]  link_aligned = 4'b0000;
    logic [1:0]  phy_link_up = 2'b00;
    logic [4:0]  set_request_toggle, set_word_toggle, set_last, set_acknowledge_toggle;
    logic [159:0] set_data;
    logic [29:0] set_index;
    logic [3:0]  link_sample_request_toggle, link_sample_acknowledge_toggle;
    logic [4*(WATER_BITS+48)-1:0] link_sample_held;
    logic        alloc_sample_request_toggle, alloc_sample_acknowledge_toggle;
    logic [127:0] alloc_sample_held;
    logic        mem_sample_request_toggle, mem_sample_acknowledge_toggle;
    logic [2*OCCUPANCY_BITS-1:0] mem_sample_held;
    logic [16*EVENT_BITS-1:0] event_gray;
    logic [7:0]  mem_held_frames;
    logic        register_error;

    host_top #(
        .SAMPLE_PERIOD (16),
        .RATE_WINDOW   (RATE_WINDOW)
    ) dut (
        .clock                           (host_clock),
        .power_on_request                (power_on_request),
        .host_reset                      (host_reset),
        .spi_sck                         (spi_sck),
        .spi_mosi                        (spi_mosi),
        .spi_cs_n                        (spi_cs_n),
        .spi_miso                        (spi_miso),
        .irq                             (irq),
        .mdc                             (mdc),
        .mdio_out                        (mdio_out),
        .mdio_enable                     (mdio_enable),
        .mdio_in                         (mdio_in),
        .phy_reset_n                     (phy_reset_n),
        .pll_locked                      (pll_locked),
        .link_clock                      (link_clock),
        .mem_clock                       (mem_clock),
        .alloc_clock                     (alloc_clock),
        .eth_tx_clock                    (eth_tx_clock),
        .eth_rx_clock                    (eth_rx_clock),
        .domain_reset                    (domain_reset),
        .crossing_request                (crossing_request),
        .crossing_end0_status            (crossing_end0_status),
        .crossing_end1_status            (crossing_end1_status),
        .link_aligned                    (link_aligned),
        .phy_link_up                     (phy_link_up),
        .set_request_toggle              (set_request_toggle),
        .set_word_toggle                 (set_word_toggle),
        .set_data                        (set_data),
        .set_index                       (set_index),
        .set_last                        (set_last),
        .set_acknowledge_toggle          (set_acknowledge_toggle),
        .link_sample_request_toggle      (link_sample_request_toggle),
        .link_sample_acknowledge_toggle  (link_sample_acknowledge_toggle),
        .link_sample_held                (link_sample_held),
        .alloc_sample_request_toggle     (alloc_sample_request_toggle),
        .alloc_sample_acknowledge_toggle (alloc_sample_acknowledge_toggle),
        .alloc_sample_held               (alloc_sample_held),
        .mem_sample_request_toggle       (mem_sample_request_toggle),
        .mem_sample_acknowledge_toggle   (mem_sample_acknowledge_toggle),
        .mem_sample_held                 (mem_sample_held),
        .event_gray                      (event_gray),
        .mem_held_frames                 (mem_held_frames),
        .register_error                  (register_error)
    );

    // ========================================================================
    // Far ends of the flushed crossings
    // ========================================================================

    logic [15:0] end_frozen_ready = '1;
    logic [15:0] end_cleared_ready = '1;
    logic [15:0] end_run;

    genvar g;
    generate
        for (g = 0; g < CROSSINGS; g++) begin : crossings
            localparam int D0 = int'(ENDS[8*g +: 4]);
            localparam int D1 = int'(ENDS[8*g + 4 +: 4]);
            host_crossing_end end0 (
                .clock   (domain_clock[D0]),
                .reset   (domain_reset[D0]),
                .request (crossing_request[2*g +: 2]),
                .status  (crossing_end0_status[2*g +: 2]),
                .run     (end_run[2*g]),
                .freeze  (),
                .clear   (),
                .frozen  (end_frozen_ready[2*g]),
                .cleared (end_cleared_ready[2*g])
            );
            host_crossing_end end1 (
                .clock   (domain_clock[D1]),
                .reset   (domain_reset[D1]),
                .request (crossing_request[2*g +: 2]),
                .status  (crossing_end1_status[2*g +: 2]),
                .run     (end_run[2*g+1]),
                .freeze  (),
                .clear   (),
                .frozen  (end_frozen_ready[2*g+1]),
                .cleared (end_cleared_ready[2*g+1])
            );
        end
    endgenerate

    // A reset must never reach a far end that is still active, unless that far
    // domain is itself in reset or has lost its clock.
    logic [8:0] clock_stopped;
    assign clock_stopped = {~rx_running, {3{!pll_locked}}, ~link_running};

    integer violations = 0;
    logic [8:0] reset_last = '1;

    always @(posedge host_clock) begin
        reset_last <= domain_reset;
        for (int c = 0; c < CROSSINGS; c++)
            for (int side = 0; side < 2; side++) begin
                int near, far;
                logic [1:0] far_status;
                near = int'(ENDS[8*c + 4*side +: 4]);
                far  = int'(ENDS[8*c + 4*(1-side) +: 4]);
                far_status = side == 0 ? crossing_end1_status[2*c +: 2] : crossing_end0_status[2*c +: 2];
                if (domain_reset[near] && !reset_last[near] && far_status == 2'b00 &&
                    !domain_reset[far] && !clock_stopped[far]) begin
                    $display("FAIL reset of domain %0d reached active far end of crossing %0d", near, c);
                    violations = violations + 1;
                end
            end
    end

    // ========================================================================
    // Link, eth_tx, alloc and mem side models
    // ========================================================================

    logic [4:0]  snapshot_request;
    logic [4:0]  request_armed = '0;
    logic [4:0]  word_valid, word_last, receiver_busy;
    logic [4:0]  word_ready = '1;
    logic [31:0] word_data [0:4];
    logic [5:0]  word_index [0:4];
    logic [31:0] received [0:4][0:63];
    integer      received_count [0:4];
    logic [4:0]  received_done = '0;
    logic [4:0]  set_clock;
    logic [4:0]  set_reset;

    assign set_clock = {eth_tx_clock, link_clock};
    assign set_reset = {domain_reset[DOMAIN_ETH_TX], domain_reset[3:0]};

    generate
        for (g = 0; g < 5; g++) begin : receivers
            host_set_receiver receiver (
                .clock              (set_clock[g]),
                .reset              (set_reset[g]),
                .snapshot_request   (snapshot_request[g]),
                .word_valid         (word_valid[g]),
                .word_ready         (word_ready[g]),
                .word_data          (word_data[g]),
                .word_index         (word_index[g]),
                .word_last          (word_last[g]),
                .busy               (receiver_busy[g]),
                .request_toggle     (set_request_toggle[g]),
                .word_toggle        (set_word_toggle[g]),
                .host_data          (set_data[32*g +: 32]),
                .host_index         (set_index[6*g +: 6]),
                .host_last          (set_last[g]),
                .acknowledge_toggle (set_acknowledge_toggle[g])
            );

            // An armed request is raised in the first cycle out of reset.
            assign snapshot_request[g] = request_armed[g] && !set_reset[g];

            always @(posedge set_clock[g])
                if (snapshot_request[g])
                    request_armed[g] <= 1'b0;

            always @(posedge set_clock[g])
                if (word_valid[g] && word_ready[g]) begin
                    if (word_index[g] != 6'(received_count[g])) begin
                        $display("FAIL set %0d word %0d arrived as index %0d", g,
                                 received_count[g], word_index[g]);
                        violations = violations + 1;
                    end
                    received[g][word_index[g]] = word_data[g];
                    received_count[g] = received_count[g] + 1;
                    if (word_last[g])
                        received_done[g] = 1'b1;
                end
        end
    endgenerate

    // link counters and FIFO high water
    logic [15:0] crc_count [0:3];
    logic [15:0] code_count [0:3];
    logic [15:0] record_count [0:3];
    logic [WATER_BITS-1:0] water [0:3];

    generate
        for (g = 0; g < 4; g++) begin : link_sources
            host_sample_source #(.WIDTH(WATER_BITS + 48)) source (
                .clock              (link_clock[g]),
                .reset              (domain_reset[g]),
                .request_toggle     (link_sample_request_toggle[g]),
                .value              ({water[g], record_count[g], code_count[g], crc_count[g]}),
                .held               (link_sample_held[(WATER_BITS+48)*g +: WATER_BITS+48]),
                .acknowledge_toggle (link_sample_acknowledge_toggle[g]),
                .sampled            ()
            );

            initial begin
                crc_count[g] = '0;
                code_count[g] = '0;
                record_count[g] = '0;
                water[g] = '0;
            end

            // the link unit restarts its counts with its reset
            always @(posedge link_clock[g])
                if (domain_reset[g]) begin
                    crc_count[g] = '0;
                    code_count[g] = '0;
                    record_count[g] = '0;
                end
        end
    endgenerate

    logic [31:0] alloc_cycles [0:3];
    logic [OCCUPANCY_BITS-1:0] occupancy_last = '0;
    logic [OCCUPANCY_BITS-1:0] occupancy_peak = '0;

    initial
        for (int c = 0; c < 4; c++)
            alloc_cycles[c] = '0;

    host_sample_source #(.WIDTH(128)) alloc_source (
        .clock              (alloc_clock),
        .reset              (domain_reset[DOMAIN_ALLOC]),
        .request_toggle     (alloc_sample_request_toggle),
        .value              ({alloc_cycles[3], alloc_cycles[2], alloc_cycles[1], alloc_cycles[0]}),
        .held               (alloc_sample_held),
        .acknowledge_toggle (alloc_sample_acknowledge_toggle),
        .sampled            ()
    );

    host_sample_source #(.WIDTH(2*OCCUPANCY_BITS)) mem_source (
        .clock              (mem_clock),
        .reset              (domain_reset[DOMAIN_MEM]),
        .request_toggle     (mem_sample_request_toggle),
        .value              ({occupancy_peak, occupancy_last}),
        .held               (mem_sample_held),
        .acknowledge_toggle (mem_sample_acknowledge_toggle),
        .sampled            ()
    );

    // event inputs: frames sent, frames dropped, lossy raises, deadline misses
    logic [15:0] event_pulse = '0;
    logic [15:0] event_clock;
    logic [15:0] event_reset;

    assign event_clock = {{4{eth_tx_clock}}, {4{alloc_clock}}, {4{mem_clock}}, {4{eth_tx_clock}}};
    assign event_reset = {{4{domain_reset[DOMAIN_ETH_TX]}}, {4{domain_reset[DOMAIN_ALLOC]}},
                          {4{domain_reset[DOMAIN_MEM]}}, {4{domain_reset[DOMAIN_ETH_TX]}}};

    generate
        for (g = 0; g < 16; g++) begin : events
            host_event_source #(.WIDTH(EVENT_BITS)) source (
                .clock       (event_clock[g]),
                .reset       (event_reset[g]),
                .event_pulse (event_pulse[g]),
                .gray        (event_gray[EVENT_BITS*g +: EVENT_BITS])
            );
        end
    endgenerate

    // Frames held in mem, 2 bits a channel. The count is a mem register that
    // the mem reset clears, so a host that read it after the assertion would
    // find zero.
    logic [7:0] held_value = '0;

    always @(posedge mem_clock or posedge domain_reset[DOMAIN_MEM])
        if (domain_reset[DOMAIN_MEM])
            mem_held_frames <= '0;
        else
            mem_held_frames <= held_value;

    // Events armed for a domain come in the first cycle after its release, a
    // CRC count step for a link and event pulses for mem, alloc and eth_tx.
    integer      release_domain = -1;
    logic [15:0] release_pulses = '0;

    generate
        for (g = 0; g < 7; g++) begin : release_events
            always @(negedge domain_reset[g])
                if (release_domain == g) begin
                    @(posedge domain_clock[g]);
                    if (g < 4)
                        crc_count[g] = crc_count[g] + 16'd5;
                    else begin
                        event_pulse <= release_pulses;
                        @(posedge domain_clock[g]);
                        event_pulse <= '0;
                    end
                end
        end
    endgenerate

    // ========================================================================
    // PHY management model
    // ========================================================================

    logic [63:0] mdio_bits = '0;
    logic [15:0] phy_register = 16'hA5C3;
    logic        phy_drive = 1'b0;
    logic        phy_bit = 1'b1;
    integer      mdio_count = 0;

    assign mdio_in = mdio_enable ? mdio_out : (phy_drive ? phy_bit : 1'b1);

    // The PHY counts the rising edges of a frame, and for a read (opcode 10)
    // drives the second turnaround bit low and then the register, MSB first.
    always @(posedge dut.registers.mdio_start)
        mdio_count = 0;

    always @(posedge mdc) begin
        mdio_bits  = {mdio_bits[62:0], mdio_in};
        mdio_count = mdio_count + 1;
        phy_drive  = 1'b0;
        if (mdio_count >= 36 && mdio_count < 64 && mdio_bits[mdio_count - 36 +: 2] == 2'b10) begin
            if (mdio_count == 47) begin
                phy_drive = 1'b1;
                phy_bit   = 1'b0;
            end else if (mdio_count >= 48) begin
                phy_drive = 1'b1;
                phy_bit   = phy_register[15 - (mdio_count - 48)];
            end
        end
    end

    // ========================================================================
    // SPI master
    // ========================================================================

    logic [31:0] spi_buffer [0:255];
    integer      spi_half = 2;

    task automatic spi_edge_wait(input integer cycles);
        repeat (cycles) @(negedge host_clock);
    endtask

    task automatic spi_byte(input logic [7:0] value, output logic [7:0] received_byte);
        for (int b = 7; b >= 0; b--) begin
            spi_mosi = value[b];
            spi_edge_wait(spi_half);
            received_byte[b] = spi_miso;
            spi_sck = 1'b1;
            spi_edge_wait(spi_half);
            spi_sck = 1'b0;
        end
    endtask

    task automatic spi_word(input logic [31:0] value, output logic [31:0] received_word);
        logic [7:0] part;
        for (int k = 3; k >= 0; k--) begin
            spi_byte(value[8*k +: 8], part);
            received_word[8*k +: 8] = part;
        end
    endtask

    task automatic spi_write(input logic [15:0] address, input integer count);
        logic [7:0]  unused_byte;
        logic [31:0] unused_word;
        spi_cs_n = 1'b0;
        spi_edge_wait(spi_half);
        spi_byte(8'h02, unused_byte);
        spi_byte(address[15:8], unused_byte);
        spi_byte(address[7:0], unused_byte);
        for (int k = 0; k < count; k++)
            spi_word(spi_buffer[k], unused_word);
        spi_edge_wait(spi_half);
        spi_cs_n = 1'b1;
        spi_edge_wait(2 * spi_half);
    endtask

    task automatic spi_read(input logic [15:0] address, input integer count);
        logic [7:0]  unused_byte;
        logic [31:0] word;
        spi_cs_n = 1'b0;
        spi_edge_wait(spi_half);
        spi_byte(8'h03, unused_byte);
        spi_byte(address[15:8], unused_byte);
        spi_byte(address[7:0], unused_byte);
        spi_byte(8'h00, unused_byte);
        for (int k = 0; k < count; k++) begin
            spi_word(32'd0, word);
            spi_buffer[k] = word;
        end
        spi_edge_wait(spi_half);
        spi_cs_n = 1'b1;
        spi_edge_wait(2 * spi_half);
    endtask

    task automatic write_register(input logic [15:0] address, input logic [31:0] value);
        spi_buffer[0] = value;
        spi_write(address, 1);
    endtask

    task automatic read_register(input logic [15:0] address, output logic [31:0] value);
        spi_read(address, 1);
        value = spi_buffer[0];
    endtask

    // ========================================================================
    // Checking tasks
    // ========================================================================

    integer checks = 0;
    integer failures = 0;

    task automatic expect_value(input string what, input logic [31:0] got, input logic [31:0] want);
        checks = checks + 1;
        if (got !== want) begin
            failures = failures + 1;
            $display("FAIL %s: got %08h, expected %08h", what, got, want);
        end
    endtask

    task automatic expect_true(input string what, input logic condition);
        checks = checks + 1;
        if (condition !== 1'b1) begin
            failures = failures + 1;
            $display("FAIL %s", what);
        end
    endtask

    task automatic expect_register(input logic [15:0] address, input logic [31:0] want);
        logic [31:0] value;
        read_register(address, value);
        expect_value($sformatf("register %04h", address), value, want);
    endtask

    function automatic logic [15:0] channel_address(input integer channel, input logic [7:0] offset);
        return 16'h0100 + 16'h0100 * 16'(channel) + {8'd0, offset};
    endfunction

    // reset value of a staged channel register, zero where no register exists
    function automatic logic [31:0] staged_reset(input integer channel, input logic [7:0] offset);
        if (offset == 8'h00) return 32'h0005_0040;
        if (offset == 8'h01) return 32'h0438_0780;
        if (offset >= 8'h10 && offset <= 8'h12) return 32'd78125;
        if (offset == 8'h13) return 32'd390625;
        if (offset >= 8'h14 && offset <= 8'h1F) return 32'd18;
        if (offset >= 8'h20 && offset <= 8'h4F) return 32'h0000_1000;
        if (offset >= 8'h50 && offset <= 8'h5F) return 32'h0000_0048;
        if (offset == 8'h60) return 32'h4C41_4F00 + 32'(channel);
        if (offset == 8'h61) return 32'd98;
        if (offset == 8'h62) return 32'h0000_0100;
        if (offset == 8'h63) return 32'h5E00_0001 + 32'(channel);
        if (offset == 8'h64) return 32'hEF00_0001 + 32'(channel);
        if (offset == 8'h65) return 32'h138C_138C;
        if (offset == 8'h66) return 32'h0000_2210;
        return 32'd0;
    endfunction

    // packed committed word j of the staging image, and the enabling commits
    // of each channel that word 0 carries in bits 31:22
    logic [31:0] image [0:127];
    logic [9:0]  image_enablings;
    logic [9:0]  enablings [0:3];

    function automatic logic [31:0] packed_word(input integer j);
        if (j == 0) return {image_enablings, image[0][21:0]};
        if (j < 2) return image[j];
        if (j < 18) return image[8'h10 + j - 2];
        if (j < 42) return {image[8'h20 + 2*(j-18) + 1][15:0], image[8'h20 + 2*(j-18)][15:0]};
        if (j < 50) return {image[8'h50 + 2*(j-42) + 1][15:0], image[8'h50 + 2*(j-42)][15:0]};
        return image[8'h60 + j - 50];
    endfunction

    // the sweep at the count word of channel 1 frames sent
    function automatic logic sweep_at_counter();
        return dut.registers.sweep_state == 3'd4 && dut.registers.sweep_slot == 5'd8;
    endfunction

    function automatic logic sweep_visit();
        return sweep_at_counter() && dut.registers.sweep_write_grant;
    endfunction

    task automatic wait_sweep_visit();
        do @(posedge host_clock); while (!sweep_visit());
    endtask

    task automatic wait_host(input integer cycles);
        repeat (cycles) @(posedge host_clock);
    endtask

    task automatic wait_reset(input logic [8:0] domains);
        integer guard;
        guard = 0;
        while ((domain_reset & domains) != domains && guard < 2000) begin
            @(posedge host_clock);
            guard = guard + 1;
        end
    endtask

    task automatic wait_settled();
        // every domain running and every crossing open
        integer guard;
        guard = 0;
        while ((dut.not_running != '0 || crossing_request != '0) && guard < 200000) begin
            @(posedge host_clock);
            guard = guard + 1;
        end
        expect_true("domains settle", guard < 200000);
    endtask

    task automatic take_snapshot(input integer set);
        integer guard;
        received_count[set] = 0;
        received_done[set] = 1'b0;
        request_armed[set] = 1'b1;
        guard = 0;
        while (!received_done[set] && guard < 20000) begin
            @(posedge host_clock);
            guard = guard + 1;
        end
        expect_true($sformatf("snapshot of set %0d completes", set), received_done[set]);
    endtask

    // staging image of one channel, kept by the test
    logic [31:0] staged [0:3][0:127];

    task automatic check_snapshot(input integer channel, input string what);
        for (int k = 0; k < 128; k++)
            image[k] = staged[channel][k];
        image_enablings = enablings[channel];
        take_snapshot(channel);
        expect_value($sformatf("%s word count", what), 32'(received_count[channel]), 32'd57);
        for (int j = 0; j < 57; j++)
            expect_value($sformatf("%s channel %0d word %0d", what, channel, j),
                         received[channel][j], packed_word(j));
    endtask

    // counters of every channel before and after events that come in the
    // first cycle after the release of domain d
    logic [31:0] start_count [0:3][0:7];
    logic [31:0] end_count [0:3][0:7];
    logic [31:0] increase [0:3][0:7];

    task automatic check_release_events(input integer d);
        logic [15:0] pulses;
        logic [31:0] deadline_misses;

        // event inputs of the domain, or the CRC count of a link
        pulses = d == DOMAIN_MEM ? 16'h00F0 : d == DOMAIN_ALLOC ? 16'h0F00 :
                 d == DOMAIN_ETH_TX ? 16'hF00F : 16'h0000;
        for (int c = 0; c < 4; c++)
            for (int j = 0; j < 8; j++)
                increase[c][j] = 32'd0;
        for (int c = 0; c < 4; c++) begin
            increase[c][0] = 32'(pulses[c]);
            increase[c][1] = 32'(pulses[4 + c]);
            increase[c][5] = 32'(pulses[8 + c]);
            increase[c][7] = 32'(pulses[12 + c]);
        end
        if (d < 4)
            increase[d][2] = 32'd5;
        if (d == DOMAIN_MEM)
            for (int c = 0; c < 4; c++)
                increase[c][1] = increase[c][1] + 32'(held_value[2*c +: 2]);

        for (int c = 0; c < 4; c++) begin
            spi_read(channel_address(c, 8'h80), 7);
            for (int j = 0; j < 7; j++)
                start_count[c][j] = spi_buffer[j];
            read_register(channel_address(c, 8'h8A), deadline_misses);
            start_count[c][7] = deadline_misses;
        end

        write_register(16'h0003, 32'(1) << d);
        wait_reset(9'(1) << d);
        expect_true($sformatf("domain %0d in reset before its events", d), domain_reset[d] === 1'b1);
        release_domain = d;
        release_pulses = pulses;
        write_register(16'h0003, 32'd0);
        wait_settled();
        release_domain = -1;
        wait_host(1000);

        for (int c = 0; c < 4; c++) begin
            spi_read(channel_address(c, 8'h80), 7);
            for (int j = 0; j < 7; j++)
                end_count[c][j] = spi_buffer[j];
            read_register(channel_address(c, 8'h8A), deadline_misses);
            end_count[c][7] = deadline_misses;
        end
        for (int c = 0; c < 4; c++)
            for (int j = 0; j < 8; j++)
                expect_value($sformatf("domain %0d release, channel %0d counter %0d", d, c, j),
                             end_count[c][j], start_count[c][j] + increase[c][j]);
    endtask

    // Events of domain d that come with the freeze of one of its crossing
    // ends, as the slot manager drops its frames in FILL and ALLOC, must be
    // counted before the reset clears their source.
    task automatic check_close_events(input integer d, input integer end_index,
                                      input logic [15:0] pulses);
        integer      crossing;
        integer      guard;
        logic [31:0] deadline_misses;

        crossing = end_index / 2;
        for (int c = 0; c < 4; c++) begin
            increase[c][0] = 32'(pulses[c]);
            increase[c][1] = 32'(pulses[4 + c]);
            increase[c][2] = 32'd0;
            increase[c][3] = 32'd0;
            increase[c][4] = 32'd0;
            increase[c][5] = 32'(pulses[8 + c]);
            increase[c][6] = 32'd0;
            increase[c][7] = 32'(pulses[12 + c]);
        end

        for (int c = 0; c < 4; c++) begin
            spi_read(channel_address(c, 8'h80), 7);
            for (int j = 0; j < 7; j++)
                start_count[c][j] = spi_buffer[j];
            read_register(channel_address(c, 8'h8A), deadline_misses);
            start_count[c][7] = deadline_misses;
        end

        // the end freezes in the mem clock of the events
        end_frozen_ready[end_index] = 1'b0;
        write_register(16'h0003, 32'(1) << d);
        guard = 0;
        while (crossing_request[2*crossing +: 2] != 2'b10 && guard < 2000) begin
            @(posedge host_clock);
            guard = guard + 1;
        end
        wait_host(20);
        expect_true($sformatf("domain %0d waits for its end of crossing %0d", d, crossing),
                    domain_reset[d] === 1'b0);
        @(posedge domain_clock[d]);
        end_frozen_ready[end_index] <= 1'b1;
        event_pulse <= pulses;
        @(posedge domain_clock[d]);
        event_pulse <= '0;

        wait_reset(9'(1) << d);
        write_register(16'h0003, 32'd0);
        wait_settled();
        wait_host(1000);

        for (int c = 0; c < 4; c++) begin
            spi_read(channel_address(c, 8'h80), 7);
            for (int j = 0; j < 7; j++)
                end_count[c][j] = spi_buffer[j];
            read_register(channel_address(c, 8'h8A), deadline_misses);
            end_count[c][7] = deadline_misses;
        end
        for (int c = 0; c < 4; c++)
            for (int j = 0; j < 8; j++)
                expect_value($sformatf("domain %0d close, channel %0d counter %0d", d, c, j),
                             end_count[c][j], start_count[c][j] + increase[c][j]);
    endtask

    // ========================================================================
    // Test sequence
    // ========================================================================

    logic [31:0] value;
    integer      offset_hit;
    logic        request_busy;

    initial begin
        for (int s = 0; s < 5; s++)
            received_count[s] = 0;
        for (int c = 0; c < 4; c++) begin
            enablings[c] = 10'd0;
            for (int k = 0; k < 128; k++)
                staged[c][k] = staged_reset(c, 8'(k));
        end

        // --------------------------------------------------------------------
        // first transaction after the host reset ends
        // --------------------------------------------------------------------
        $display("host_tb: %0t ns %s", $time / 1000, "first transaction after the host reset ends");
        @(negedge host_reset);
        @(negedge host_clock);
        expect_register(16'h0000, 32'h5043_5244);

        // --------------------------------------------------------------------
        // reset values
        // --------------------------------------------------------------------
        $display("host_tb: %0t ns %s", $time / 1000, "reset values");
        expect_register(16'h0001, 32'h0001_0000);
        expect_register(16'h0002, 32'h0000_0000);
        expect_register(16'h0003, 32'h0000_0200);
        expect_register(16'h0005, 32'h0000_0000);
        expect_register(16'h0006, 32'h0000_0000);
        expect_register(16'h000C, 32'h0000_0000);
        expect_register(16'h000D, 32'h0000_0000);
        expect_register(16'h0007, 32'h0000_0000);
        spi_read(16'h0010, 3);
        expect_value("PORT0_MAC_HIGH reset", spi_buffer[0], 32'h0000_0200);
        expect_value("PORT0_MAC_LOW reset", spi_buffer[1], 32'h4C41_4F00);
        expect_value("PORT0_IP reset", spi_buffer[2], 32'hC0A8_0A0A);
        spi_read(16'h0018, 3);
        expect_value("PORT1_MAC_HIGH reset", spi_buffer[0], 32'h0000_0200);
        expect_value("PORT1_MAC_LOW reset", spi_buffer[1], 32'h4C41_4F01);
        expect_value("PORT1_IP reset", spi_buffer[2], 32'hC0A8_0A0B);
        // +quick reads the full reset image of channel 0 only
        for (int c = 0; c < ($test$plusargs("quick") ? 1 : 4); c++) begin
            spi_read(channel_address(c, 8'h00), 140);
            for (int k = 0; k < 128; k++)
                expect_value($sformatf("channel %0d offset %02h reset", c, k),
                             spi_buffer[k], staged_reset(c, 8'(k)));
            for (int k = 128; k < 140; k++)
                if (k != 8'h89 && k != 8'h8B)
                    expect_value($sformatf("channel %0d offset %02h reset", c, k), spi_buffer[k], 32'd0);
        end

        wait_settled();
        expect_true("no domain in reset after power-up", domain_reset == '0);
        expect_register(16'h0004, 32'h0000_0001);

        // --------------------------------------------------------------------
        // committed reset set reaches each link and the port set reaches eth_tx
        // --------------------------------------------------------------------
        $display("host_tb: %0t ns %s", $time / 1000, "committed reset set reaches each link and the port set reaches eth_tx");
        for (int c = 0; c < 4; c++)
            check_snapshot(c, "reset set");
        take_snapshot(4);
        expect_value("port set word count", 32'(received_count[4]), 32'd6);
        expect_value("port set word 0", received[4][0], 32'h0000_0200);
        expect_value("port set word 5", received[4][5], 32'hC0A8_0A0B);

        // --------------------------------------------------------------------
        // staging against committed, burst writes, commit
        // --------------------------------------------------------------------
        $display("host_tb: %0t ns %s", $time / 1000, "staging against committed, burst writes, commit");
        for (int k = 0; k < 16; k++)
            spi_buffer[k] = 32'd1000 + 32'(k) * 7;
        spi_write(channel_address(1, 8'h10), 16);
        for (int k = 0; k < 16; k++)
            staged[1][8'h10 + k] = 32'd1000 + 32'(k) * 7;
        for (int k = 0; k < 48; k++)
            spi_buffer[k] = 32'h0001_0000 | (32'h0800 + 32'(k));
        spi_write(channel_address(1, 8'h20), 48);
        for (int k = 0; k < 48; k++)
            staged[1][8'h20 + k] = 32'h0800 + 32'(k);
        write_register(channel_address(1, 8'h61), 32'hABCD_FFFF);
        staged[1][8'h61] = 32'hABCD_007F;
        write_register(channel_address(1, 8'h00), 32'hFFE62081);
        staged[1][8'h00] = 32'h00262081;

        spi_read(channel_address(1, 8'h10), 16);
        for (int k = 0; k < 16; k++)
            expect_value("staged budget readback", spi_buffer[k], staged[1][8'h10 + k]);
        spi_read(channel_address(1, 8'h20), 48);
        for (int k = 0; k < 48; k++)
            expect_value("staged weight readback", spi_buffer[k], staged[1][8'h20 + k]);
        expect_register(channel_address(1, 8'h61), 32'hABCD_007F);

        // the snapshot still carries the reset set until the commit
        for (int k = 0; k < 128; k++)
            image[k] = staged_reset(1, 8'(k));
        image_enablings = 10'd0;
        take_snapshot(1);
        for (int j = 0; j < 57; j++)
            expect_value($sformatf("uncommitted channel 1 word %0d", j), received[1][j], packed_word(j));

        write_register(16'h0002, 32'h0000_0002);
        enablings[1] = 10'd1;
        wait_host(400);
        check_snapshot(1, "committed");
        check_snapshot(0, "other channel unchanged");

        // port set
        write_register(16'h0019, 32'h1122_3344);
        write_register(16'h0018, 32'hFFFF_5566);
        expect_register(16'h0018, 32'h0000_5566);
        take_snapshot(4);
        expect_value("port set before commit", received[4][4], 32'h4C41_4F01);
        write_register(16'h0002, 32'h0000_0100);
        wait_host(50);
        take_snapshot(4);
        expect_value("port set MAC high after commit", received[4][3], 32'h0000_5566);
        expect_value("port set MAC low after commit", received[4][4], 32'h1122_3344);

        // --------------------------------------------------------------------
        // refusal
        // --------------------------------------------------------------------
        $display("host_tb: %0t ns %s", $time / 1000, "refusal");
        write_register(channel_address(2, 8'h13), 32'd17);
        expect_register(channel_address(2, 8'h13), 32'd390625);
        read_register(channel_address(2, 8'h8B), value);
        expect_value("budget refused flag", value & 32'h4, 32'h4);
        write_register(channel_address(2, 8'h13), 32'd18);
        expect_register(channel_address(2, 8'h13), 32'd18);
        staged[2][8'h13] = 32'd18;
        write_register(channel_address(2, 8'h00), 32'h0005_0000);
        write_register(channel_address(2, 8'h00), 32'h0005_0110);
        write_register(channel_address(2, 8'h00), 32'h0005_5040);
        expect_register(channel_address(2, 8'h00), 32'h0005_0040);
        write_register(channel_address(2, 8'h00), 32'h0005_4101);
        expect_register(channel_address(2, 8'h00), 32'h0005_4101);
        staged[2][8'h00] = 32'h0005_4101;
        read_register(channel_address(2, 8'h8B), value);
        expect_value("refused flag holds until commit", value & 32'h4, 32'h4);
        write_register(16'h0002, 32'h0000_0004);
        enablings[2] = 10'd1;
        wait_host(400);
        read_register(channel_address(2, 8'h8B), value);
        expect_value("refused flag cleared by commit", value & 32'h4, 32'h0);
        check_snapshot(2, "after refusals");

        // --------------------------------------------------------------------
        // write that lands while the commit of its set is copied
        // --------------------------------------------------------------------
        $display("host_tb: %0t ns %s", $time / 1000, "write that lands while the commit of its set is copied");
        write_register(16'h0002, 32'h0000_010F);
        write_register(channel_address(3, 8'h1F), 32'd4321);
        expect_register(channel_address(3, 8'h1F), 32'd4321);
        wait_host(600);
        check_snapshot(3, "commit before the write");
        staged[3][8'h1F] = 32'd4321;
        write_register(16'h0002, 32'h0000_0008);
        wait_host(400);
        check_snapshot(3, "commit after the write");

        // --------------------------------------------------------------------
        // enabling commits counted in set word 0
        // --------------------------------------------------------------------
        $display("host_tb: %0t ns %s", $time / 1000, "enabling commits counted in set word 0");
        for (int step = 0; step < 6; step++) begin
            // enable, enable kept, disable, and again
            logic on;
            on = step % 3 != 2;
            write_register(channel_address(3, 8'h00), {31'h0002_8020, on});
            staged[3][8'h00] = {31'h0002_8020, on};
            if (step % 3 == 0)
                enablings[3] = enablings[3] + 10'd1;
            write_register(16'h0002, 32'h0000_0008);
            wait_host(400);
            check_snapshot(3, $sformatf("enabling step %0d", step));
        end

        // A request taken while an enabling commit is copied waits for the
        // copy, and its snapshot carries the new count.
        write_register(channel_address(3, 8'h00), 32'h0005_0040);
        write_register(16'h0002, 32'h0000_0008);
        wait_host(400);
        write_register(channel_address(3, 8'h00), 32'h0005_0041);
        staged[3][8'h00] = 32'h0005_0041;
        enablings[3] = enablings[3] + 10'd1;
        for (int k = 0; k < 128; k++)
            image[k] = staged[3][k];
        image_enablings = enablings[3];
        received_count[3] = 0;
        received_done[3] = 1'b0;
        request_busy = 1'b0;
        fork
            write_register(16'h0002, 32'h0000_0008);
            begin
                while (!(dut.registers.copying && dut.registers.copy_set == 3'd3))
                    @(posedge host_clock);
                request_armed[3] = 1'b1;
                while (!dut.registers.stream_request[3])
                    @(posedge host_clock);
                request_busy = dut.registers.set_busy[3];
            end
        join
        while (!received_done[3])
            @(posedge host_clock);
        expect_true("request taken during the enabling copy", request_busy);
        for (int j = 0; j < 57; j++)
            expect_value($sformatf("snapshot during the enabling copy word %0d", j),
                         received[3][j], packed_word(j));
        wait_host(200);

        // --------------------------------------------------------------------
        // enabling count rises once between two snapshots
        // --------------------------------------------------------------------
        $display("host_tb: %0t ns %s", $time / 1000, "enabling count rises once between two snapshots");
        for (int k = 0; k < 16; k++) begin
            write_register(channel_address(2, 8'h00), 32'h0005_4100);
            write_register(16'h0002, 32'h0000_0004);
            write_register(channel_address(2, 8'h00), 32'h0005_4101);
            write_register(16'h0002, 32'h0000_0004);
        end
        wait_host(400);
        enablings[2] = enablings[2] + 10'd1;
        check_snapshot(2, "sixteen enabling commits");
        write_register(channel_address(2, 8'h00), 32'h0005_4100);
        write_register(16'h0002, 32'h0000_0004);
        write_register(channel_address(2, 8'h00), 32'h0005_4101);
        write_register(16'h0002, 32'h0000_0004);
        wait_host(400);
        enablings[2] = enablings[2] + 10'd1;
        check_snapshot(2, "enabling commit after a snapshot");

        // A request taken in the cycle that an enabling commit is applied
        // holds the set before the commit, and the copy then raises the count.
        // A later request waits for the copy, which finds no snapshot since
        // the last rise and keeps the count.
        offset_hit = 0;
        for (int trial = 0; trial < 14; trial++) begin
            integer commit_cycle, request_cycle, cycle;
            logic   old_seen;
            write_register(channel_address(2, 8'h00), 32'h0005_4100);
            write_register(16'h0002, 32'h0000_0004);
            write_register(channel_address(2, 8'h00), 32'h0005_4101);
            write_register(16'h0002, 32'h0000_0004);
            enablings[2] = enablings[2] + 10'd1;
            write_register(channel_address(2, 8'h00), 32'h0005_4100);
            write_register(16'h0002, 32'h0000_0004);
            write_register(channel_address(2, 8'h00), 32'h0005_4101);
            wait_host(200);
            received_count[2] = 0;
            received_done[2] = 1'b0;
            commit_cycle = -1;
            request_cycle = -1;
            cycle = 0;
            fork
                write_register(16'h0002, 32'h0000_0004);
                begin
                    repeat (220 + trial) @(posedge host_clock);
                    request_armed[2] = 1'b1;
                end
                begin
                    while (commit_cycle < 0 || request_cycle < 0) begin
                        @(posedge host_clock);
                        if (dut.registers.commit_apply && commit_cycle < 0)
                            commit_cycle = cycle;
                        if (dut.registers.stream_request[2] && request_cycle < 0)
                            request_cycle = cycle;
                        cycle = cycle + 1;
                    end
                end
            join
            while (!received_done[2])
                @(posedge host_clock);
            old_seen = !received[2][0][0];
            if (request_cycle == commit_cycle)
                offset_hit = offset_hit + 1;
            expect_true($sformatf("enabling trial %0d request %0d commit %0d", trial, request_cycle,
                                  commit_cycle), old_seen == (request_cycle <= commit_cycle));
            expect_value($sformatf("enabling trial %0d count", trial), 32'(received[2][0][31:22]),
                         32'(enablings[2]));
            if (old_seen)
                enablings[2] = enablings[2] + 10'd1;
            wait_host(400);
            check_snapshot(2, $sformatf("after enabling trial %0d", trial));
        end
        expect_true("a request met an enabling commit in the same host cycle", offset_hit > 0);

        // --------------------------------------------------------------------
        // enabling count passes 16 without wrapping
        // --------------------------------------------------------------------
        $display("host_tb: %0t ns %s", $time / 1000, "enabling count passes 16 without wrapping");
        while (enablings[1] < 10'd17) begin
            write_register(channel_address(1, 8'h00), 32'h0026_2080);
            write_register(16'h0002, 32'h0000_0002);
            write_register(channel_address(1, 8'h00), 32'h0026_2081);
            write_register(16'h0002, 32'h0000_0002);
            wait_host(400);
            enablings[1] = enablings[1] + 10'd1;
            check_snapshot(1, $sformatf("enabling count %0d", enablings[1]));
            if (enablings[1] == 10'd16)
                expect_value("enabling count 16 in set word 0", 32'(received[1][0][31:22]), 32'd16);
        end

        // --------------------------------------------------------------------
        // commit in the cycle of a snapshot request
        // --------------------------------------------------------------------
        $display("host_tb: %0t ns %s", $time / 1000, "commit in the cycle of a snapshot request");
        offset_hit = 0;
        for (int trial = 0; trial < 14; trial++) begin
            integer commit_cycle, request_cycle, cycle;
            logic   old_seen;
            write_register(channel_address(0, 8'h10), 32'd5000 + 32'(trial));
            write_register(16'h0002, 32'h0000_0001);
            wait_host(200);
            write_register(channel_address(0, 8'h10), 32'd9000 + 32'(trial));
            received_count[0] = 0;
            received_done[0] = 1'b0;
            commit_cycle = -1;
            request_cycle = -1;
            cycle = 0;
            fork
                begin
                    write_register(16'h0002, 32'h0000_0001);
                end
                begin
                    // the link requests a snapshot a varying time into the write
                    repeat (220 + trial) @(posedge host_clock);
                    request_armed[0] = 1'b1;
                end
                begin
                    while (commit_cycle < 0 || request_cycle < 0) begin
                        @(posedge host_clock);
                        if (dut.registers.commit_apply && commit_cycle < 0)
                            commit_cycle = cycle;
                        if (dut.registers.stream_request[0] && request_cycle < 0)
                            request_cycle = cycle;
                        cycle = cycle + 1;
                    end
                end
            join
            while (!received_done[0])
                @(posedge host_clock);
            old_seen = received[0][2] == 32'd5000 + 32'(trial);
            if (request_cycle == commit_cycle)
                offset_hit = offset_hit + 1;
            expect_true($sformatf("collision trial %0d request %0d commit %0d", trial, request_cycle, commit_cycle),
                        old_seen == (request_cycle <= commit_cycle) &&
                        (old_seen || received[0][2] == 32'd9000 + 32'(trial)));
        end
        expect_true("a request met a commit in the same host cycle", offset_hit > 0);
        staged[0][8'h10] = 32'd9013;
        write_register(16'h0002, 32'h0000_0001);
        wait_host(200);

        // --------------------------------------------------------------------
        // counters, clear, saturation and interrupts
        // --------------------------------------------------------------------
        $display("host_tb: %0t ns %s", $time / 1000, "counters, clear, saturation and interrupts");
        write_register(16'h0006, 32'h0000_0FFF);

        // the code error count of link 2 is taken close to its wrap
        @(posedge link_clock[2]);
        code_count[2] = 16'd65000;
        wait_host(600);
        write_register(channel_address(2, 8'h83), 32'd1);
        expect_register(channel_address(2, 8'h83), 32'd0);

        for (int k = 0; k < 5; k++) begin
            @(posedge eth_tx_clock); event_pulse[1] <= 1'b1;   // frames sent, channel 1
            @(posedge eth_tx_clock); event_pulse[1] <= 1'b0;
        end
        for (int k = 0; k < 3; k++) begin
            @(posedge mem_clock); event_pulse[6] <= 1'b1;      // frames dropped, channel 2
            @(posedge mem_clock); event_pulse[6] <= 1'b0;
        end
        @(posedge alloc_clock); event_pulse[11] <= 1'b1;       // lossy raise, channel 3
        @(posedge alloc_clock); event_pulse[11] <= 1'b0;
        @(posedge eth_tx_clock); event_pulse[12] <= 1'b1;      // deadline miss, channel 0
        @(posedge eth_tx_clock); event_pulse[12] <= 1'b0;
        @(posedge link_clock[2]);
        crc_count[2] = 16'd40;
        code_count[2] = 16'd65000 + 16'd1234;
        record_count[2] = 16'd2;
        wait_host(600);
        expect_register(channel_address(1, 8'h80), 32'd5);
        expect_register(channel_address(2, 8'h81), 32'd3);
        expect_register(channel_address(3, 8'h85), 32'd1);
        expect_register(channel_address(0, 8'h8A), 32'd1);
        expect_register(channel_address(2, 8'h82), 32'd40);
        expect_register(channel_address(2, 8'h83), 32'd1234);
        expect_register(channel_address(2, 8'h84), 32'd2);
        expect_register(16'h0005, 32'h0000_0184);
        expect_true("interrupt asserted", irq === 1'b1);
        write_register(16'h0005, 32'h0000_0004);
        expect_register(16'h0005, 32'h0000_0180);
        write_register(16'h0006, 32'h0000_0004);
        expect_true("interrupt masked", irq === 1'b0);
        write_register(16'h0005, 32'h0000_0FFF);

        // the 16-bit link count has wrapped, and the host counts on
        for (int k = 0; k < 2; k++) begin
            @(posedge link_clock[2]);
            code_count[2] = code_count[2] + 16'd3000;
            wait_host(400);
        end
        expect_register(channel_address(2, 8'h83), 32'd1234 + 32'd6000);

        write_register(channel_address(2, 8'h83), 32'd1);
        expect_register(channel_address(2, 8'h83), 32'd0);
        write_register(channel_address(2, 8'h83), 32'd0);
        @(posedge link_clock[2]);
        code_count[2] = code_count[2] + 16'd10;
        wait_host(600);
        expect_register(channel_address(2, 8'h83), 32'd10);

        // saturation
        // the count word is set while the sweep is away from its slot
        do @(posedge host_clock); while (dut.registers.sweep_slot != 5'd20);
        dut.registers.staging_memory[{2'd1, 7'h70}] = 32'hFFFF_FFFD;
        for (int k = 0; k < 6; k++) begin
            @(posedge eth_tx_clock); event_pulse[1] <= 1'b1;
            @(posedge eth_tx_clock); event_pulse[1] <= 1'b0;
        end
        wait_host(600);
        expect_register(channel_address(1, 8'h80), 32'hFFFF_FFFF);

        // A clear that meets the update of the same counter keeps the event.
        // The sweep period and the write latency are measured first, and the
        // clear is then aimed at the update of the counter.
        begin
            integer period, latency, count;
            wait_sweep_visit();
            count = 0;
            do begin
                @(posedge host_clock);
                count = count + 1;
            end while (!sweep_visit());
            period = count;
            @(negedge host_clock);
            count = 0;
            fork
                write_register(channel_address(1, 8'h80), 32'd1);
                begin
                    do begin
                        @(posedge host_clock);
                        count = count + 1;
                    end while (!dut.registers.clear_write);
                end
            join
            latency = count;
            offset_hit = 0;
            for (int trial = -3; trial <= 3; trial++) begin
                logic hit;
                hit = 1'b0;
                write_register(channel_address(1, 8'h80), 32'd1);
                wait_host(300);
                wait_sweep_visit();
                @(negedge host_clock);
                fork
                    begin
                        repeat (period + 5) @(posedge host_clock);
                        @(posedge eth_tx_clock); event_pulse[1] <= 1'b1;
                        @(posedge eth_tx_clock); event_pulse[1] <= 1'b0;
                    end
                    begin
                        repeat (2 * period + trial - latency) @(negedge host_clock);
                        write_register(channel_address(1, 8'h80), 32'd1);
                    end
                    begin
                        repeat (3 * period) begin
                            @(posedge host_clock);
                            if (dut.registers.clear_write && sweep_at_counter() &&
                                dut.registers.sweep_delta != '0)
                                hit = 1'b1;
                        end
                    end
                join
                wait_host(300);
                read_register(channel_address(1, 8'h80), value);
                if (hit) begin
                    offset_hit = offset_hit + 1;
                    expect_value("clear in the cycle of an increment restarts at 1", value, 32'd1);
                end else
                    expect_true("clear leaves 0 or 1", value == 32'd0 || value == 32'd1);
            end
        end
        expect_true("a clear met an increment in the same cycle", offset_hit > 0);

        // --------------------------------------------------------------------
        // sampled values and status
        // --------------------------------------------------------------------
        $display("host_tb: %0t ns %s", $time / 1000, "sampled values and status");
        @(posedge alloc_clock);
        alloc_cycles[1] = 32'd1_234_567;
        @(posedge mem_clock);
        occupancy_last = 23'd700;
        occupancy_peak = 23'd900;
        @(posedge link_clock[3]);
        water[3] = 10'd300;
        wait_host(200);
        expect_register(channel_address(1, 8'h88), 32'd1_234_567);
        expect_register(16'h0008, 32'd700);
        @(posedge mem_clock);
        occupancy_peak = 23'd100;
        @(posedge link_clock[3]);
        water[3] = 10'd20;
        wait_host(200);
        expect_register(16'h0009, 32'd900);
        expect_register(16'h0009, 32'd100);
        expect_register(channel_address(3, 8'h87), 32'd300);
        expect_register(channel_address(3, 8'h87), 32'd20);

        // 2,500 host cycles of 40 ns against link periods of 10 and 10.006 ns
        read_register(channel_address(0, 8'h89), value);
        expect_true($sformatf("link 0 clock rate %0d", value),
                    value >= 32'(10000 / FAR_SCALE - 2) && value <= 32'(10000 / FAR_SCALE + 2));
        read_register(channel_address(1, 8'h89), value);
        expect_true($sformatf("link 1 clock rate %0d", value),
                    value >= 32'(9994 / FAR_SCALE - 3) && value <= 32'(9994 / FAR_SCALE + 2));

        link_aligned = 4'b0101;
        phy_link_up = 2'b10;
        wait_host(10);
        expect_register(16'h0004, 32'h0004_000B);
        write_register(channel_address(0, 8'h00), 32'h0005_0041);
        write_register(16'h0002, 32'h0000_0001);
        staged[0][8'h00] = 32'h0005_0041;
        enablings[0] = 10'd1;
        wait_host(200);
        expect_register(channel_address(0, 8'h8B), 32'h0000_0003);
        expect_register(channel_address(1, 8'h8B), 32'h0000_0000);

        // link loss counted on the falling edge of alignment
        link_aligned = 4'b0100;
        wait_host(400);
        expect_register(channel_address(0, 8'h86), 32'd1);

        // --------------------------------------------------------------------
        // PHY management
        // --------------------------------------------------------------------
        $display("host_tb: %0t ns %s", $time / 1000, "PHY management");
        write_register(16'h0003, 32'h0000_0000);
        expect_true("PHY reset released", phy_reset_n === 1'b1);
        write_register(16'h000C, 32'hBEEF_0000 | (32'd5 << 5) | 32'd9);
        read_register(16'h000D, value);
        expect_value("MDIO busy", value & 32'h0001_0000, 32'h0001_0000);
        wait_host(1600);
        expect_value("MDIO write frame", mdio_bits[63:0],
                     {32'hFFFF_FFFF, 2'b01, 2'b01, 5'd5, 5'd9, 2'b10, 16'hBEEF});
        read_register(16'h000D, value);
        expect_value("MDIO idle", value & 32'h0001_0000, 32'd0);
        write_register(16'h000C, 32'h0000_0400 | (32'd3 << 5) | 32'd1);
        wait_host(1600);
        expect_register(16'h000D, {16'd0, phy_register});

        // --------------------------------------------------------------------
        // resets of each domain alone, with traffic on the snapshot path
        // --------------------------------------------------------------------
        $display("host_tb: %0t ns %s", $time / 1000, "resets of each domain alone, with traffic on the snapshot path");
        for (int d = 0; d < 9; d++) begin
            integer guard;
            write_register(16'h0003, 32'(1) << d);
            guard = 0;
            while (!domain_reset[d] && guard < 5000) begin
                @(posedge host_clock);
                guard = guard + 1;
            end
            expect_true($sformatf("domain %0d enters reset", d), domain_reset[d] === 1'b1);
            expect_true($sformatf("domain %0d reset alone", d), (domain_reset & ~(9'd1 << d)) == '0);
            read_register(16'h0004, value);
            expect_value($sformatf("STATUS shows domain %0d in reset", d), value[16:8], 9'd1 << d);
            // first snapshot request in the first cycle after a link or eth_tx
            // reset ends
            if (d < 4 || d == DOMAIN_ETH_TX) begin
                integer set;
                set = d < 4 ? d : 4;
                received_count[set] = 0;
                received_done[set] = 1'b0;
                request_armed[set] = 1'b1;
                write_register(16'h0003, 32'd0);
                guard = 0;
                while (!received_done[set] && guard < 20000) begin
                    @(posedge host_clock);
                    guard = guard + 1;
                end
                expect_true($sformatf("snapshot right after domain %0d reset", d), received_done[set]);
                if (d < 4)
                    expect_value("snapshot after reset word 2", received[set][2], staged[d][8'h10]);
            end else
                write_register(16'h0003, 32'd0);
            wait_settled();
            expect_true($sformatf("crossings open after domain %0d reset", d), crossing_request == '0);
        end

        // --------------------------------------------------------------------
        // events in the first cycle after a domain's release
        // --------------------------------------------------------------------
        $display("host_tb: %0t ns %s", $time / 1000, "events in the first cycle after a domain's release");
        for (int d = 0; d < 7; d++)
            check_release_events(d);

        // --------------------------------------------------------------------
        // frames held in mem at its reset count as dropped, once
        // --------------------------------------------------------------------
        $display("host_tb: %0t ns %s", $time / 1000, "frames held in mem at its reset count as dropped, once");
        held_value = 8'b11_10_01_00;
        check_release_events(DOMAIN_MEM);
        held_value = 8'b00_01_10_11;
        check_release_events(DOMAIN_MEM);
        held_value = 8'b00_00_00_00;
        check_release_events(DOMAIN_MEM);
        check_release_events(DOMAIN_ALLOC);

        // --------------------------------------------------------------------
        // events that come as a domain's crossings freeze are counted
        // --------------------------------------------------------------------
        $display("host_tb: %0t ns %s", $time / 1000, "events that come as a domain's crossings freeze are counted");
        check_close_events(DOMAIN_MEM, 8, 16'h00F0);
        check_close_events(DOMAIN_ETH_TX, 11, 16'hF00F);
        check_close_events(DOMAIN_ALLOC, 9, 16'h0F00);

        // mem and alloc together, then all
        write_register(16'h0003, 32'h0000_0030);
        wait_reset(9'h030);
        expect_true("mem and alloc in reset together", domain_reset == 9'h030);
        write_register(16'h0003, 32'h0000_0000);
        wait_settled();
        write_register(16'h0003, 32'h0000_01FF);
        wait_reset(9'h1FF);
        expect_true("every domain in reset", domain_reset == 9'h1FF);
        write_register(16'h0003, 32'h0000_0000);
        wait_settled();

        // --------------------------------------------------------------------
        // stopped link clock: the host answers for it and mem keeps running
        // --------------------------------------------------------------------
        $display("host_tb: %0t ns %s", $time / 1000, "stopped link clock: the host answers for it and mem keeps running");
        fork
            begin
                for (int k = 0; k < 200; k++) begin
                    @(posedge mem_clock);
                    expect_true("mem never reset by a stopped link", domain_reset[DOMAIN_MEM] === 1'b0);
                end
            end
            begin
                @(negedge link_clock_raw[1]);
                link_running[1] = 1'b0;
            end
        join
        wait_host(600);
        expect_true("stopped link 1 held in reset", domain_reset[1] === 1'b1);
        expect_true("mem running with link 1 stopped", domain_reset[DOMAIN_MEM] === 1'b0);
        expect_true("link 1 crossing closed, mem end frozen", crossing_end1_status[3:2] == 2'b10);
        expect_true("other links open", crossing_request[1:0] == 2'b00 && crossing_request[7:4] == 4'b0000);
        read_register(channel_address(1, 8'h89), value);
        wait_host(2 * RATE_WINDOW + 10);
        read_register(channel_address(1, 8'h89), value);
        expect_value("stopped link rate", value, 32'd0);
        check_snapshot(0, "link 0 while link 1 is stopped");
        @(negedge link_clock_raw[1]);
        link_running[1] = 1'b1;
        wait_settled();
        expect_true("link 1 back after its clock returns", domain_reset[1] === 1'b0);
        check_snapshot(1, "link 1 after its clock returned");

        // a stopped PHY receive clock holds only its own domain
        rx_running[0] = 1'b0;
        wait_host(600);
        expect_true("eth_rx0 held in reset", domain_reset[7] === 1'b1);
        expect_true("eth_tx running with eth_rx0 stopped", domain_reset[DOMAIN_ETH_TX] === 1'b0);
        take_snapshot(4);
        rx_running[0] = 1'b1;
        wait_settled();

        // a clock that returns while its crossings close still leads to a reset
        begin
            integer guard;
            logic   seen;
            end_frozen_ready[7] = 1'b0;
            @(negedge link_clock_raw[3]);
            link_running[3] = 1'b0;
            wait_host(400);
            expect_true("link 3 waits for the mem end while its clock is stopped",
                        domain_reset[3] === 1'b0 && dut.reset_control.phase[3] == 2'd1);
            @(negedge link_clock_raw[3]);
            link_running[3] = 1'b1;
            wait_host(400);
            end_frozen_ready[7] = 1'b1;
            seen = 1'b0;
            guard = 0;
            while (!seen && guard < 2000) begin
                @(posedge host_clock);
                seen = domain_reset[3];
                guard = guard + 1;
            end
            expect_true("link 3 reset after its clock came back during the close", seen);
            wait_settled();
        end

        // PLL loss resets the PLL domains only
        pll_locked = 1'b0;
        wait_reset(9'h070);
        expect_true("PLL domains in reset", domain_reset[6:4] == 3'b111 && domain_reset[3:0] == 4'b0000);
        pll_locked = 1'b1;
        wait_settled();

        // a slow freeze and clear at the mem end of link 2
        end_frozen_ready[5] = 1'b0;
        write_register(16'h0003, 32'h0000_0004);
        wait_host(200);
        expect_true("link 2 waits for the mem end to freeze", domain_reset[2] === 1'b0);
        end_frozen_ready[5] = 1'b1;
        wait_host(200);
        expect_true("link 2 reset after the freeze", domain_reset[2] === 1'b1);
        write_register(16'h0003, 32'h0000_0000);
        wait_settled();

        // --------------------------------------------------------------------
        // host reset again, and the first transaction right after it
        // --------------------------------------------------------------------
        $display("host_tb: %0t ns %s", $time / 1000, "host reset again, and the first transaction right after it");
        @(negedge host_clock);
        power_on_request = 1'b1;
        @(negedge host_clock);
        power_on_request = 1'b0;
        @(negedge host_reset);
        expect_register(16'h0000, 32'h5043_5244);
        expect_register(16'h0003, 32'h0000_0200);
        wait_settled();

        // --------------------------------------------------------------------
        // same checks at a slower SPI clock
        // --------------------------------------------------------------------
        $display("host_tb: %0t ns %s", $time / 1000, "same checks at a slower SPI clock");
        spi_half = 7;
        expect_register(16'h0001, 32'h0001_0000);
        write_register(channel_address(3, 8'h50), 32'h0001_2345);
        expect_register(channel_address(3, 8'h50), 32'h0000_2345);

        expect_true("write queue never overflowed", register_error === 1'b0);
        expect_true("no reset reached an active far end", violations == 0);

        $display("host_tb: %0d checks, %0d failures", checks, failures + violations);
        if (failures + violations == 0)
            $display("TESTS PASSED");
        else
            $display("TESTS FAILED");
        $finish;
    end

    initial begin
        #200_000_000_000;
        $display("FAIL time-out");
        $display("TESTS FAILED");
        $finish;
    end

endmodule
