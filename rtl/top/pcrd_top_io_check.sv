// ============================================================================
// pcrd_top_io_check.sv : I/O ring, clocks and host unit on every pin
// ============================================================================

// Stand-ins in the other domains give every captured input a load and every
// output a driver, so that the ring can be packed, placed and timed before
// the units are joined.
module pcrd_top_io_check (
    input  logic        clk_25m,

    input  logic        link0_clk_p,
    input  logic [2:0]  link0_data_p,
    input  logic        link1_clk_p,
    input  logic [2:0]  link1_data_p,
    input  logic        link2_clk_p,
    input  logic [2:0]  link2_data_p,
    input  logic        link3_clk_p,
    input  logic [2:0]  link3_data_p,

    input  logic        rgmii0_rxc,
    input  logic        rgmii0_rx_ctl,
    input  logic [3:0]  rgmii0_rxd,
    input  logic        rgmii1_rxc,
    input  logic        rgmii1_rx_ctl,
    input  logic [3:0]  rgmii1_rxd,
    output logic        rgmii0_txc,
    output logic        rgmii0_tx_ctl,
    output logic [3:0]  rgmii0_txd,
    output logic        rgmii1_txc,
    output logic        rgmii1_tx_ctl,
    output logic [3:0]  rgmii1_txd,
    output logic        phy_mdc,
    inout  wire         phy_mdio,
    output logic        phy_reset_n,

    output logic        sdram_clk,
    output logic        sdram_cke,
    output logic        sdram_cs_n,
    output logic        sdram_ras_n,
    output logic        sdram_cas_n,
    output logic        sdram_we_n,
    output logic [1:0]  sdram_ba,
    output logic [11:0] sdram_a,
    output logic [3:0]  sdram_dqm,
    inout  wire  [31:0] sdram_dq,

    input  logic        spi_sck,
    input  logic        spi_mosi,
    input  logic        spi_cs_n,
    output logic        spi_miso,
    output wire         host_irq_n
);

    localparam int WATER_BITS     = 10;
    localparam int OCCUPANCY_BITS = 23;
    localparam int EVENT_BITS     = 4;

    // ========================================================================
    // Clocks; the PLL outputs keep their names for the LPF
    // ========================================================================

    logic clk_mem;
    logic clk_mem_capture;
    logic clk_eth_tx;
    logic clk_alloc;
    logic pll_locked;

    pcrd_clocks clocks (
        .clk_25m         (clk_25m),
        .clk_mem         (clk_mem),
        .clk_mem_capture (clk_mem_capture),
        .clk_eth_tx      (clk_eth_tx),
        .clk_alloc       (clk_alloc),
        .locked          (pll_locked)
    );

    // ========================================================================
    // I/O ring
    // ========================================================================

    logic [3:0]  link_clock;
    logic [11:0] link_rise, link_fall;
    logic [1:0]  eth_rx_clock;
    logic [9:0]  rx_rise, rx_fall;
    logic [9:0]  tx_first, tx_second;
    logic [31:0] dq_capture;
    logic [8:0]  domain_reset;
    logic        mdc, mdio_out, mdio_enable, mdio_in, phy_reset_n_core;
    logic        sck, mosi, cs_n, miso, irq;

    logic        command_cke, command_cs_n, command_ras_n, command_cas_n, command_we_n;
    logic [1:0]  command_ba;
    logic [11:0] command_address;
    logic [3:0]  command_dqm;
    logic [31:0] dq_out;
    logic        dq_release;

    pcrd_io ring (
        .link0_clk_p      (link0_clk_p),
        .link0_data_p     (link0_data_p),
        .link1_clk_p      (link1_clk_p),
        .link1_data_p     (link1_data_p),
        .link2_clk_p      (link2_clk_p),
        .link2_data_p     (link2_data_p),
        .link3_clk_p      (link3_clk_p),
        .link3_data_p     (link3_data_p),
        .rgmii0_rxc       (rgmii0_rxc),
        .rgmii0_rx_ctl    (rgmii0_rx_ctl),
        .rgmii0_rxd       (rgmii0_rxd),
        .rgmii1_rxc       (rgmii1_rxc),
        .rgmii1_rx_ctl    (rgmii1_rx_ctl),
        .rgmii1_rxd       (rgmii1_rxd),
        .rgmii0_txc       (rgmii0_txc),
        .rgmii0_tx_ctl    (rgmii0_tx_ctl),
        .rgmii0_txd       (rgmii0_txd),
        .rgmii1_txc       (rgmii1_txc),
        .rgmii1_tx_ctl    (rgmii1_tx_ctl),
        .rgmii1_txd       (rgmii1_txd),
        .phy_mdc          (phy_mdc),
        .phy_mdio         (phy_mdio),
        .phy_reset_n      (phy_reset_n),
        .sdram_clk        (sdram_clk),
        .sdram_cke        (sdram_cke),
        .sdram_cs_n       (sdram_cs_n),
        .sdram_ras_n      (sdram_ras_n),
        .sdram_cas_n      (sdram_cas_n),
        .sdram_we_n       (sdram_we_n),
        .sdram_ba         (sdram_ba),
        .sdram_a          (sdram_a),
        .sdram_dqm        (sdram_dqm),
        .sdram_dq         (sdram_dq),
        .spi_sck          (spi_sck),
        .spi_mosi         (spi_mosi),
        .spi_cs_n         (spi_cs_n),
        .spi_miso         (spi_miso),
        .host_irq_n       (host_irq_n),
        .link_clock       (link_clock),
        .link_rise        (link_rise),
        .link_fall        (link_fall),
        .eth_rx_clock     (eth_rx_clock),
        .rx_rise          (rx_rise),
        .rx_fall          (rx_fall),
        .clk_eth_tx       (clk_eth_tx),
        .tx_first         (tx_first),
        .tx_second        (tx_second),
        .clk_mem          (clk_mem),
        .clk_mem_capture  (clk_mem_capture),
        .command_cke      (command_cke),
        .command_cs_n     (command_cs_n),
        .command_ras_n    (command_ras_n),
        .command_cas_n    (command_cas_n),
        .command_we_n     (command_we_n),
        .command_ba       (command_ba),
        .command_address  (command_address),
        .command_dqm      (command_dqm),
        .dq_out           (dq_out),
        .dq_release       (dq_release),
        .dq_capture       (dq_capture),
        .mdc              (mdc),
        .mdio_out         (mdio_out),
        .mdio_enable      (mdio_enable),
        .mdio_in          (mdio_in),
        .phy_reset_n_core (phy_reset_n_core),
        .sck              (sck),
        .mosi             (mosi),
        .cs_n             (cs_n),
        .miso             (miso),
        .irq              (irq)
    );

    // ========================================================================
    // Host unit
    // ========================================================================

    logic [15:0]  crossing_request, end0_status, end1_status;
    logic [3:0]   link_aligned;
    logic [1:0]   phy_link_up;
    logic [4:0]   set_request_toggle, set_word_toggle, set_last, set_acknowledge_toggle;
    logic [159:0] set_data;
    logic [29:0]  set_index;
    logic [3:0]   link_sample_request, link_sample_acknowledge;
    logic [4*(WATER_BITS+48)-1:0] link_sample_held;
    logic         alloc_sample_request, alloc_sample_acknowledge;
    logic [127:0] alloc_sample_held;
    logic         mem_sample_request, mem_sample_acknowledge;
    logic [2*OCCUPANCY_BITS-1:0] mem_sample_held;
    logic [16*EVENT_BITS-1:0] event_gray;

    host_top host (
        .clock                           (clk_25m),
        .power_on_request                (1'b0),
        .host_reset                      (),
        .spi_sck                         (sck),
        .spi_mosi                        (mosi),
        .spi_cs_n                        (cs_n),
        .spi_miso                        (miso),
        .irq                             (irq),
        .mdc                             (mdc),
        .mdio_out                        (mdio_out),
        .mdio_enable                     (mdio_enable),
        .mdio_in                         (mdio_in),
        .phy_reset_n                     (phy_reset_n_core),
        .pll_locked                      (pll_locked),
        .link_clock                      (link_clock),
        .mem_clock                       (clk_mem),
        .alloc_clock                     (clk_alloc),
        .eth_tx_clock                    (clk_eth_tx),
        .eth_rx_clock                    (eth_rx_clock),
        .domain_reset                    (domain_reset),
        .crossing_request                (crossing_request),
        .crossing_end0_status            (end0_status),
        .crossing_end1_status            (end1_status),
        .link_aligned                    (link_aligned),
        .phy_link_up                     (phy_link_up),
        .set_request_toggle              (set_request_toggle),
        .set_word_toggle                 (set_word_toggle),
        .set_data                        (set_data),
        .set_index                       (set_index),
        .set_last                        (set_last),
        .set_acknowledge_toggle          (set_acknowledge_toggle),
        .link_sample_request_toggle      (link_sample_request),
        .link_sample_acknowledge_toggle  (link_sample_acknowledge),
        .link_sample_held                (link_sample_held),
        .alloc_sample_request_toggle     (alloc_sample_request),
        .alloc_sample_acknowledge_toggle (alloc_sample_acknowledge),
        .alloc_sample_held               (alloc_sample_held),
        .mem_sample_request_toggle       (mem_sample_request),
        .mem_sample_acknowledge_toggle   (mem_sample_acknowledge),
        .mem_sample_held                 (mem_sample_held),
        .event_gray                      (event_gray),
        .mem_held_frames                 (8'd0),
        .register_error                  ()
    );

    // ========================================================================
    // Crossing ends, frozen and cleared at once
    // ========================================================================

    localparam logic [63:0] ENDS = {8'h86, 8'h76, 8'h64, 8'h54, 8'h43, 8'h42, 8'h41, 8'h40};

    logic [8:0] domain_clock;
    assign domain_clock = {eth_rx_clock, clk_eth_tx, clk_alloc, clk_mem, link_clock};

    genvar g;
    generate
        for (g = 0; g < 8; g++) begin : crossings
            localparam int D0 = int'(ENDS[8*g +: 4]);
            localparam int D1 = int'(ENDS[8*g + 4 +: 4]);
            host_crossing_end end0 (
                .clock (domain_clock[D0]), .reset (domain_reset[D0]),
                .request (crossing_request[2*g +: 2]), .status (end0_status[2*g +: 2]),
                .run (), .freeze (), .clear (), .frozen (1'b1), .cleared (1'b1));
            host_crossing_end end1 (
                .clock (domain_clock[D1]), .reset (domain_reset[D1]),
                .request (crossing_request[2*g +: 2]), .status (end1_status[2*g +: 2]),
                .run (), .freeze (), .clear (), .frozen (1'b1), .cleared (1'b1));
        end
    endgenerate

    // ========================================================================
    // Link stand-ins: lane activity, snapshot consumer, counters
    // ========================================================================

    generate
        for (g = 0; g < 4; g++) begin : links
            logic        word_valid, word_last;
            logic [31:0] word_data;
            logic [5:0]  word_index;
            logic [31:0] word_sum;
            logic [15:0] disagreements;
            logic [2:0]  lanes;
            logic        aligned;

            assign link_aligned[g] = aligned;

            always_ff @(posedge link_clock[g] or posedge domain_reset[g])
                if (domain_reset[g]) begin
                    lanes           <= '0;
                    aligned         <= 1'b0;
                    disagreements   <= '0;
                    word_sum        <= '0;
                end else begin
                    lanes           <= link_rise[3*g +: 3] ^ link_fall[3*g +: 3];
                    aligned         <= ^lanes;
                    disagreements   <= disagreements + {15'd0, lanes[0]};
                    if (word_valid)
                        word_sum <= word_sum + word_data + {26'd0, word_index};
                end

            host_set_receiver receiver (
                .clock              (link_clock[g]),
                .reset              (domain_reset[g]),
                .snapshot_request   (lanes == 3'b111),
                .word_valid         (word_valid),
                .word_ready         (1'b1),
                .word_data          (word_data),
                .word_index         (word_index),
                .word_last          (word_last),
                .busy               (),
                .request_toggle     (set_request_toggle[g]),
                .word_toggle        (set_word_toggle[g]),
                .host_data          (set_data[32*g +: 32]),
                .host_index         (set_index[6*g +: 6]),
                .host_last          (set_last[g]),
                .acknowledge_toggle (set_acknowledge_toggle[g])
            );

            host_sample_source #(.WIDTH(WATER_BITS + 48)) counts (
                .clock              (link_clock[g]),
                .reset              (domain_reset[g]),
                .request_toggle     (link_sample_request[g]),
                .value              ({word_sum[WATER_BITS-1:0], word_sum[31:16],
                                      word_sum[15:0] ^ {15'd0, word_last}, disagreements}),
                .held               (link_sample_held[(WATER_BITS+48)*g +: WATER_BITS+48]),
                .acknowledge_toggle (link_sample_acknowledge[g]),
                .sampled            ()
            );
        end
    endgenerate

    // ========================================================================
    // mem stand-in: command pattern and read-back
    // ========================================================================

    logic [31:0] mem_pattern;
    logic [31:0] dq_mem;
    logic [OCCUPANCY_BITS-1:0] occupancy;

    always_ff @(posedge clk_mem or posedge domain_reset[4])
        if (domain_reset[4]) begin
            mem_pattern <= 32'h1;
            dq_mem      <= '0;
            occupancy   <= '0;
        end else begin
            mem_pattern <= {mem_pattern[30:0], mem_pattern[31] ^ mem_pattern[21] ^
                            mem_pattern[1] ^ mem_pattern[0]};
            dq_mem      <= dq_capture;
            occupancy   <= occupancy + {{(OCCUPANCY_BITS-1){1'b0}}, ^dq_mem};
        end

    assign {command_cke, command_cs_n, command_ras_n, command_cas_n, command_we_n} = mem_pattern[4:0];
    assign command_ba      = mem_pattern[6:5];
    assign command_address = mem_pattern[18:7];
    assign command_dqm     = mem_pattern[22:19];
    assign dq_out          = mem_pattern ^ dq_mem;
    assign dq_release      = mem_pattern[23];

    host_sample_source #(.WIDTH(2*OCCUPANCY_BITS)) mem_counts (
        .clock              (clk_mem),
        .reset              (domain_reset[4]),
        .request_toggle     (mem_sample_request),
        .value              ({dq_mem[OCCUPANCY_BITS-1:0], occupancy}),
        .held               (mem_sample_held),
        .acknowledge_toggle (mem_sample_acknowledge),
        .sampled            ()
    );

    // ========================================================================
    // alloc and eth stand-ins
    // ========================================================================

    logic [31:0] alloc_count;

    always_ff @(posedge clk_alloc or posedge domain_reset[5])
        if (domain_reset[5])
            alloc_count <= '0;
        else
            alloc_count <= alloc_count + 1'b1;

    host_sample_source #(.WIDTH(128)) alloc_counts (
        .clock              (clk_alloc),
        .reset              (domain_reset[5]),
        .request_toggle     (alloc_sample_request),
        .value              ({alloc_count, ~alloc_count, {alloc_count[15:0], alloc_count[31:16]},
                              alloc_count ^ 32'h5A5A_5A5A}),
        .held               (alloc_sample_held),
        .acknowledge_toggle (alloc_sample_acknowledge),
        .sampled            ()
    );

    logic [19:0] tx_pattern;
    logic        port_word_valid;
    logic [31:0] port_word;
    logic [1:0]  rx_activity;

    always_ff @(posedge clk_eth_tx or posedge domain_reset[6])
        if (domain_reset[6])
            tx_pattern <= 20'h1;
        else
            tx_pattern <= {tx_pattern[18:0], tx_pattern[19] ^ tx_pattern[16]} ^
                          (port_word_valid ? (port_word[19:0] ^ {8'd0, port_word[31:20]}) : 20'd0);

    assign tx_first  = tx_pattern[9:0];
    assign tx_second = tx_pattern[19:10];

    host_set_receiver port_receiver (
        .clock              (clk_eth_tx),
        .reset              (domain_reset[6]),
        .snapshot_request   (tx_pattern[0] && tx_pattern[5]),
        .word_valid         (port_word_valid),
        .word_ready         (1'b1),
        .word_data          (port_word),
        .word_index         (),
        .word_last          (),
        .busy               (),
        .request_toggle     (set_request_toggle[4]),
        .word_toggle        (set_word_toggle[4]),
        .host_data          (set_data[128 +: 32]),
        .host_index         (set_index[24 +: 6]),
        .host_last          (set_last[4]),
        .acknowledge_toggle (set_acknowledge_toggle[4])
    );

    generate
        for (g = 0; g < 2; g++) begin : receivers
            logic activity;

            assign rx_activity[g] = activity;

            always_ff @(posedge eth_rx_clock[g] or posedge domain_reset[7 + g])
                if (domain_reset[7 + g])
                    activity <= 1'b0;
                else
                    activity <= ^{rx_rise[5*g +: 5], rx_fall[5*g +: 5]};
        end
    endgenerate

    assign phy_link_up = rx_activity;

    // event counts from the stand-in patterns
    logic [15:0] event_clock;
    logic [15:0] event_reset;
    logic [15:0] event_pulse;

    assign event_clock = {{4{clk_eth_tx}}, {4{clk_alloc}}, {4{clk_mem}}, {4{clk_eth_tx}}};
    assign event_reset = {{4{domain_reset[6]}}, {4{domain_reset[5]}}, {4{domain_reset[4]}},
                          {4{domain_reset[6]}}};
    assign event_pulse = {tx_pattern[3:0], alloc_count[7:4], mem_pattern[27:24], tx_pattern[7:4]};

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

endmodule
