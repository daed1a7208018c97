// ============================================================================
// pcrd_top.sv : rate-allocation and codestream FPGA, LFE5U-85F
// ============================================================================

module pcrd_top #(
    parameter int PACE_WINDOW   = 3_500_000,
    parameter int DEADLINE      = 3_750_000,
    parameter int POOL_CAPACITY = 16384
) (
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
    localparam int OCCUPANCY_BITS = 21;
    localparam int EVENT_BITS     = 4;
    localparam int PORT_REFRESH   = 17;

    // domain numbers of domain_reset
    localparam int MEM    = 4;
    localparam int ALLOC  = 5;
    localparam int ETH_TX = 6;

    genvar g;

    // ========================================================================
    // Clocks, the PLL outputs keep their names for the LPF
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

    logic         host_reset;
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
    logic [7:0]   held_frames;

    host_top #(
        .WATER_BITS     (WATER_BITS),
        .OCCUPANCY_BITS (OCCUPANCY_BITS),
        .EVENT_BITS     (EVENT_BITS)
    ) host (
        .clock                           (clk_25m),
        .power_on_request                (1'b0),
        .host_reset                      (host_reset),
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
        .mem_held_frames                 (held_frames),
        .register_error                  ()
    );

    // ========================================================================
    // Links, one deframer and slot writer a link clock
    // ========================================================================

    logic [3:0]   link_write_valid, link_write_ready, link_write_marker, link_write_end;
    logic [91:0]  link_write_address;
    logic [127:0] link_write_data;
    logic [3:0]   link_write_flush_request, link_write_flush_acknowledge;
    logic [3:0]   link_high_water_clear;
    logic [39:0]  link_high_water;

    generate
        for (g = 0; g < 4; g++) begin : links
            logic        word_valid, word_ready;
            logic [2:0]  word_kind;
            logic [31:0] word_data;
            logic [15:0] crc_errors, code_errors, record_errors;
            logic        run, frozen;
            logic        snapshot_request, set_valid, set_ready, set_word_last;
            logic [31:0] set_word;
            logic [5:0]  set_word_index;
            logic        receiver_reset, writer_reset, end_reset;

            // local copies of the link reset
            reset_stage receiver_stage (
                .clock       (link_clock[g]),
                .reset       (domain_reset[g]),
                .stage_reset (receiver_reset)
            );
            reset_stage writer_stage (
                .clock       (link_clock[g]),
                .reset       (domain_reset[g]),
                .stage_reset (writer_reset)
            );
            reset_stage end_stage (
                .clock       (link_clock[g]),
                .reset       (domain_reset[g]),
                .stage_reset (end_reset)
            );

            // nothing here reads the receiver's frame and loss counts
            link_receiver #(.FRAME_COUNTERS(1'b0)) receiver (
                .clock          (link_clock[g]),
                .reset          (receiver_reset),
                .rise           (link_rise[3*g +: 3]),
                .fall           (link_fall[3*g +: 3]),
                .out_valid      (word_valid),
                .out_ready      (word_ready),
                .out_kind       (word_kind),
                .out_data       (word_data),
                .aligned        (link_aligned[g]),
                .frames_good    (),
                .frames_dropped (),
                .crc_errors     (crc_errors),
                .code_errors    (code_errors),
                .record_errors  (record_errors),
                .link_losses    ()
            );

            host_set_receiver snapshot (
                .clock              (link_clock[g]),
                .reset              (writer_reset),
                .snapshot_request   (snapshot_request),
                .word_valid         (set_valid),
                .word_ready         (set_ready),
                .word_data          (set_word),
                .word_index         (set_word_index),
                .word_last          (set_word_last),
                .busy               (),
                .request_toggle     (set_request_toggle[g]),
                .word_toggle        (set_word_toggle[g]),
                .host_data          (set_data[32*g +: 32]),
                .host_index         (set_index[6*g +: 6]),
                .host_last          (set_last[g]),
                .acknowledge_toggle (set_acknowledge_toggle[g])
            );

            slot_writer writer (
                .clock            (link_clock[g]),
                .reset            (writer_reset),
                .run              (run),
                .frozen           (frozen),
                .in_valid         (word_valid),
                .in_ready         (word_ready),
                .in_kind          (word_kind),
                .in_data          (word_data),
                .snapshot_request (snapshot_request),
                .set_valid        (set_valid),
                .set_ready        (set_ready),
                .set_data         (set_word),
                .set_index        (set_word_index),
                .set_last         (set_word_last),
                .write_valid      (link_write_valid[g]),
                .write_ready      (link_write_ready[g]),
                .write_address    (link_write_address[23*g +: 23]),
                .write_data       (link_write_data[32*g +: 32]),
                .write_marker     (link_write_marker[g]),
                .write_end        (link_write_end[g])
            );

            // link end of the link FIFO crossing
            host_crossing_end link_end (
                .clock   (link_clock[g]),
                .reset   (end_reset),
                .request (crossing_request[2*g +: 2]),
                .status  (end0_status[2*g +: 2]),
                .run     (run),
                .freeze  (),
                .clear   (),
                .frozen  (frozen),
                .cleared (link_write_flush_acknowledge[g])
            );

            // An end that is not running keeps its side of the FIFO flushed, so
            // a side just out of reset never reads the stale pointers of the far
            // side before the crossing is cleared.
            assign link_write_flush_request[g] = !run;

            host_sample_source #(.WIDTH(WATER_BITS + 48)) counts (
                .clock              (link_clock[g]),
                .reset              (end_reset),
                .request_toggle     (link_sample_request[g]),
                .value              ({link_high_water[10*g +: WATER_BITS], record_errors,
                                      code_errors, crc_errors}),
                .held               (link_sample_held[(WATER_BITS+48)*g +: WATER_BITS+48]),
                .acknowledge_toggle (link_sample_acknowledge[g]),
                .sampled            (link_high_water_clear[g])
            );
        end
    endgenerate

    // ========================================================================
    // SDRAM controller, arbiter and link FIFOs
    // ========================================================================

    // ports 0-3 pass-entry readers, 4-7 packet-stream writers, 8 assembler
    // packet reader, 9 assembler body reader
    logic [9:0]   request_valid, request_ready, request_write;
    logic [229:0] request_address;
    logic [99:0]  request_length;
    logic [9:0]   write_valid;
    // readers take no write handshake, writers no read data
    /* verilator lint_off UNUSEDSIGNAL */
    logic [9:0]   write_ready, read_valid;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [319:0] write_data;
    logic [31:0]  read_data;
    logic [31:0]  capture_data;

    logic [3:0]   marker_valid;
    logic [127:0] marker_data;
    logic [15:0]  link_slot;
    logic [3:0]   link_read_flush_request, link_read_flush_acknowledge;
    logic [OCCUPANCY_BITS-1:0] occupancy_last, occupancy_peak;

    // The I/O cell register on mem_capture is the first capture stage and the
    // controller's read register the second, and the command registers in
    // the I/O cells add the cycle that the controller's latency expects.
    assign capture_data = dq_capture;

    logic [3:0] memory_link_reset;

    generate
        for (g = 0; g < 4; g++) begin : memory_link_stages
            reset_stage stage (
                .clock       (link_clock[g]),
                .reset       (domain_reset[g]),
                .stage_reset (memory_link_reset[g])
            );
        end
    endgenerate

    mem_top #(.LINK_SLOTS(1'b1)) memory (
        .mem_clock                    (clk_mem),
        .mem_reset                    (domain_reset[MEM]),
        .link_clock                   (link_clock),
        .link_reset                   (memory_link_reset),
        .link_write_valid             (link_write_valid),
        .link_write_ready             (link_write_ready),
        .link_write_address           (link_write_address),
        .link_write_data              (link_write_data),
        .link_write_marker            (link_write_marker),
        .link_write_end               (link_write_end),
        .link_write_flush_request     (link_write_flush_request),
        .link_slot                    (link_slot),
        .link_write_flush_acknowledge (link_write_flush_acknowledge),
        .link_high_water_clear        (link_high_water_clear),
        .link_high_water              (link_high_water),
        .link_marker_valid            (marker_valid),
        .link_marker_data             (marker_data),
        .link_frame_error             (),
        .link_read_flush_request      (link_read_flush_request),
        .link_read_flush_acknowledge  (link_read_flush_acknowledge),
        .request_valid                (request_valid),
        .request_ready                (request_ready),
        .request_write                (request_write),
        .request_address              (request_address),
        .request_length               (request_length),
        .write_valid                  (write_valid),
        .write_ready                  (write_ready),
        .write_data                   (write_data),
        .read_valid                   (read_valid),
        .read_data                    (read_data),
        .sdram_cke                    (command_cke),
        .sdram_cs_n                   (command_cs_n),
        .sdram_ras_n                  (command_ras_n),
        .sdram_cas_n                  (command_cas_n),
        .sdram_we_n                   (command_we_n),
        .sdram_ba                     (command_ba),
        .sdram_address                (command_address),
        .sdram_dqm                    (command_dqm),
        .sdram_dq_out                 (dq_out),
        .sdram_dq_oe                  (),
        .sdram_dq_release             (dq_release),
        .capture_data                 (capture_data),
        .initialized                  (),
        .request_error                (),
        .refresh_waiting              (),
        .occupancy_restart            (1'b0),
        .occupancy_peak_clear         (1'b0),
        .occupancy_last               (occupancy_last),
        .occupancy_peak               (occupancy_peak),
        .occupancy_windows            ()
    );

    host_sample_source #(.WIDTH(2*OCCUPANCY_BITS)) mem_counts (
        .clock              (clk_mem),
        .reset              (domain_reset[MEM]),
        .request_toggle     (mem_sample_request),
        .value              ({occupancy_peak, occupancy_last}),
        .held               (mem_sample_held),
        .acknowledge_toggle (mem_sample_acknowledge),
        .sampled            ()
    );

    // mem ends of the link FIFO crossings
    logic [3:0] link_run, link_frozen;

    generate
        for (g = 0; g < 4; g++) begin : link_mem_ends
            host_crossing_end mem_end (
                .clock   (clk_mem),
                .reset   (domain_reset[MEM]),
                .request (crossing_request[2*g +: 2]),
                .status  (end1_status[2*g +: 2]),
                .run     (link_run[g]),
                .freeze  (),
                .clear   (),
                .frozen  (link_frozen[g]),
                .cleared (link_read_flush_acknowledge[g])
            );
            assign link_read_flush_request[g] = !link_run[g];
        end
    endgenerate

    // ========================================================================
    // Slot ownership
    // ========================================================================

    logic [3:0]  grant_valid, grant_ready, done_valid;
    logic [15:0] grant_slot;
    logic [43:0] grant_blocks;
    logic        alloc_run, alloc_frozen;
    logic [3:0]  frame_valid, frame_ready, frame_restart, frame_done;
    logic [15:0] frame_slot, done_slot;
    logic [11:0] occupied;
    logic [3:0]  frame_left, restart_held;
    logic [3:0]  dropped;

    slot_manager slots (
        .clock         (clk_mem),
        .reset         (domain_reset[MEM]),
        .marker_valid  (marker_valid),
        .marker_data   (marker_data),
        .link_slot     (link_slot),
        .link_run      (link_run),
        .link_frozen   (link_frozen),
        .grant_valid   (grant_valid),
        .grant_ready   (grant_ready),
        .grant_slot    (grant_slot),
        .grant_blocks  (grant_blocks),
        .done_valid    (done_valid),
        .alloc_run     (alloc_run),
        .alloc_frozen  (alloc_frozen),
        .frame_valid   (frame_valid),
        .frame_ready   (frame_ready),
        .frame_slot    (frame_slot),
        .frame_restart (frame_restart),
        .frame_done    (frame_done),
        .done_slot     (done_slot),
        .restart_held  (restart_held),
        .occupied      (occupied),
        .dropped       (dropped)
    );

    mem_held_frames held_count (
        .clock      (clk_mem),
        .reset      (domain_reset[MEM]),
        .occupied   (occupied),
        .frame_left (frame_left),
        .held       (held_frames)
    );

    generate
        for (g = 0; g < 4; g++) begin : drop_events
            host_event_source #(.WIDTH(EVENT_BITS)) drops (
                .clock       (clk_mem),
                .reset       (domain_reset[MEM]),
                .event_pulse (dropped[g]),
                .gray        (event_gray[EVENT_BITS*(4+g) +: EVENT_BITS])
            );
        end
    endgenerate

    // ========================================================================
    // Allocation crossing: pass entries to alloc, packet streams back
    // ========================================================================

    logic       alloc_side_run;
    logic [3:0] reader_busy, writer_busy;
    logic [3:0] mem_cleared, alloc_cleared;

    // The readers and writers of four quadrants report idle through one
    // register. It takes only cycles in which run was already low, so a unit
    // that started in the last cycle of run is seen busy.
    logic alloc_mem_idle;

    always_ff @(posedge clk_mem or posedge domain_reset[MEM])
        if (domain_reset[MEM])
            alloc_mem_idle <= 1'b0;
        else
            alloc_mem_idle <= alloc_frozen && reader_busy == 4'd0 && writer_busy == 4'd0 && !alloc_run;

    host_crossing_end alloc_mem_end (
        .clock   (clk_mem),
        .reset   (domain_reset[MEM]),
        .request (crossing_request[9:8]),
        .status  (end0_status[9:8]),
        .run     (alloc_run),
        .freeze  (),
        .clear   (),
        .frozen  (alloc_mem_idle),
        .cleared (&mem_cleared)
    );

    host_crossing_end alloc_end (
        .clock   (clk_alloc),
        .reset   (domain_reset[ALLOC]),
        .request (crossing_request[9:8]),
        .status  (end1_status[9:8]),
        .run     (alloc_side_run),
        .freeze  (),
        .clear   (),
        .frozen  (1'b1),
        .cleared (&alloc_cleared)
    );

    logic [127:0] alloc_cycles;
    logic [3:0]   raise_seen;

    generate
        for (g = 0; g < 4; g++) begin : channels
            // mem side
            logic        fifo_push;
            logic [33:0] fifo_push_data;
            logic [9:0]  fifo_fill;
            logic        reader_cleared, writer_cleared;
            logic        packet_valid, packet_ready;
            logic [33:0] packet_word;
            logic [3:0]  granted_slot;

            // alloc side
            logic        in_valid, in_ready;
            logic [33:0] in_word;
            logic        out_valid, out_ready;
            logic [1:0]  out_kind;
            logic [31:0] out_data;
            logic        in_cleared, out_cleared;
            logic [15:0] lossy_raises, raises_seen;
            logic        side_reset;

            reset_stage side_stage (
                .clock       (clk_alloc),
                .reset       (domain_reset[ALLOC]),
                .stage_reset (side_reset)
            );

            slot_reader reader (
                .clock           (clk_mem),
                .reset           (domain_reset[MEM]),
                .run             (alloc_run),
                .busy            (reader_busy[g]),
                .grant_valid     (grant_valid[g]),
                .grant_ready     (grant_ready[g]),
                .grant_slot      (grant_slot[4*g +: 4]),
                .grant_blocks    (grant_blocks[11*g +: 11]),
                .request_valid   (request_valid[g]),
                .request_ready   (request_ready[g]),
                .request_address (request_address[23*g +: 23]),
                .request_length  (request_length[10*g +: 10]),
                .read_valid      (read_valid[g]),
                .read_data       (read_data),
                .fifo_valid      (fifo_push),
                .fifo_data       (fifo_push_data),
                .fifo_fill       (fifo_fill)
            );

            assign request_write[g] = 1'b0;
            assign write_valid[g]   = 1'b0;
            assign write_data[32*g +: 32] = 32'd0;

            slot_fifo #(.WIDTH(34), .DEPTH_LOG2(9)) entries (
                .write_clock   (clk_mem),
                .write_reset   (domain_reset[MEM]),
                .write_clear   (!alloc_run),
                .write_valid   (fifo_push),
                .write_ready   (),
                .write_data    (fifo_push_data),
                .write_fill    (fifo_fill),
                .write_cleared (reader_cleared),
                .read_clock    (clk_alloc),
                .read_reset    (side_reset),
                .read_clear    (!alloc_side_run),
                .read_valid    (in_valid),
                .read_ready    (in_ready),
                .read_data     (in_word),
                .read_cleared  (in_cleared)
            );

            // The channel's reset reaches a whole quadrant, so it leaves a
            // register of its own rather than a gate at the crossing end.
            logic channel_reset;
            always_ff @(posedge clk_alloc or posedge domain_reset[ALLOC])
                if (domain_reset[ALLOC])
                    channel_reset <= 1'b1;
                else
                    channel_reset <= !alloc_side_run;

            alloc_channel #(.CAPACITY(POOL_CAPACITY)) allocation (
                .clk          (clk_alloc),
                .reset        (channel_reset),
                .in_valid     (in_valid),
                .in_ready     (in_ready),
                .in_kind      (in_word[33:32]),
                .in_data      (in_word[31:0]),
                .out_valid    (out_valid),
                .out_ready    (out_ready),
                .out_kind     (out_kind),
                .out_address  (),
                .out_data     (out_data),
                .lossy_raises (lossy_raises),
                .alloc_cycles (alloc_cycles[32*g +: 32]),
                .error        ()
            );

            slot_fifo #(.WIDTH(34), .DEPTH_LOG2(4)) stream (
                .write_clock   (clk_alloc),
                .write_reset   (side_reset),
                .write_clear   (!alloc_side_run),
                .write_valid   (out_valid),
                .write_ready   (out_ready),
                .write_data    ({out_kind, out_data}),
                .write_fill    (),
                .write_cleared (out_cleared),
                .read_clock    (clk_mem),
                .read_reset    (domain_reset[MEM]),
                .read_clear    (!alloc_run),
                .read_valid    (packet_valid),
                .read_ready    (packet_ready),
                .read_data     (packet_word),
                .read_cleared  (writer_cleared)
            );

            // the writer fills the slot the reader was granted
            always_ff @(posedge clk_mem)
                if (grant_valid[g] && grant_ready[g])
                    granted_slot <= grant_slot[4*g +: 4];

            slot_packet_writer writer (
                .clock           (clk_mem),
                .reset           (domain_reset[MEM]),
                .run             (alloc_run),
                .busy            (writer_busy[g]),
                .slot            (granted_slot),
                .done            (done_valid[g]),
                .fifo_valid      (packet_valid),
                .fifo_ready      (packet_ready),
                .fifo_data       (packet_word),
                .request_valid   (request_valid[4+g]),
                .request_ready   (request_ready[4+g]),
                .request_address (request_address[23*(4+g) +: 23]),
                .request_length  (request_length[10*(4+g) +: 10]),
                .write_valid     (write_valid[4+g]),
                .write_ready     (write_ready[4+g]),
                .write_data      (write_data[32*(4+g) +: 32])
            );

            assign request_write[4+g] = 1'b1;
            assign mem_cleared[g]     = reader_cleared && writer_cleared;
            assign alloc_cleared[g]   = in_cleared && out_cleared;

            // one lossy raise at a time, so the count moves by one
            always_ff @(posedge clk_alloc or posedge side_reset)
                if (side_reset) begin
                    raises_seen   <= 16'd0;
                    raise_seen[g] <= 1'b0;
                end else begin
                    raise_seen[g] <= raises_seen != lossy_raises;
                    raises_seen   <= lossy_raises;
                end

            host_event_source #(.WIDTH(EVENT_BITS)) raises (
                .clock       (clk_alloc),
                .reset       (side_reset),
                .event_pulse (raise_seen[g]),
                .gray        (event_gray[EVENT_BITS*(8+g) +: EVENT_BITS])
            );
        end
    endgenerate

    host_sample_source #(.WIDTH(128)) alloc_counts (
        .clock              (clk_alloc),
        .reset              (domain_reset[ALLOC]),
        .request_toggle     (alloc_sample_request),
        .value              (alloc_cycles),
        .held               (alloc_sample_held),
        .acknowledge_toggle (alloc_sample_acknowledge),
        .sampled            ()
    );

    // ========================================================================
    // Codestream assembler and scheduler
    // ========================================================================

    logic       dg_valid, dg_first, dg_last;
    logic [7:0] dg_data;
    logic [1:0] dg_ready;
    logic [3:0] frames_sent, deadline_missed;

    logic assembler_tx_reset;

    reset_stage assembler_tx_stage (
        .clock       (clk_eth_tx),
        .reset       (domain_reset[ETH_TX]),
        .stage_reset (assembler_tx_reset)
    );

    stream_top #(
        .PACE_WINDOW (PACE_WINDOW),
        .DEADLINE    (DEADLINE)
    ) assembler (
        .mem_clock              (clk_mem),
        .mem_reset              (domain_reset[MEM]),
        .frame_valid            (frame_valid),
        .frame_ready            (frame_ready),
        .frame_slot             (frame_slot),
        .frame_restart          (frame_restart),
        .frame_done             (frame_done),
        .done_slot              (done_slot),
        .frame_left             (frame_left),
        .restart_held           (restart_held),
        .packet_request_valid   (request_valid[8]),
        .packet_request_ready   (request_ready[8]),
        .packet_request_address (request_address[23*8 +: 23]),
        .packet_request_length  (request_length[10*8 +: 10]),
        .packet_read_valid      (read_valid[8]),
        .body_request_valid     (request_valid[9]),
        .body_request_ready     (request_ready[9]),
        .body_request_address   (request_address[23*9 +: 23]),
        .body_request_length    (request_length[10*9 +: 10]),
        .body_read_valid        (read_valid[9]),
        .read_data              (read_data),
        .mem_freeze             (crossing_request[11]),
        .mem_clear              (crossing_request[10]),
        .mem_frozen             (end0_status[11]),
        .mem_cleared            (end0_status[10]),
        .format_error           (),
        .tx_clock               (clk_eth_tx),
        .tx_reset               (assembler_tx_reset),
        .dg_valid               (dg_valid),
        .dg_ready               (dg_ready),
        .dg_first               (dg_first),
        .dg_last                (dg_last),
        .dg_data                (dg_data),
        .frames_sent            (frames_sent),
        .deadline_missed        (deadline_missed),
        .pacing_overrun         (),
        .tx_freeze              (crossing_request[11]),
        .tx_clear               (crossing_request[10]),
        .tx_frozen              (end1_status[11]),
        .tx_cleared             (end1_status[10])
    );

    assign request_write[9:8] = 2'b00;
    assign write_valid[9:8]   = 2'b00;
    assign write_data[319:256] = 64'd0;

    generate
        for (g = 0; g < 4; g++) begin : send_events
            host_event_source #(.WIDTH(EVENT_BITS)) sent (
                .clock       (clk_eth_tx),
                .reset       (domain_reset[ETH_TX]),
                .event_pulse (frames_sent[g]),
                .gray        (event_gray[EVENT_BITS*g +: EVENT_BITS])
            );
            host_event_source #(.WIDTH(EVENT_BITS)) misses (
                .clock       (clk_eth_tx),
                .reset       (domain_reset[ETH_TX]),
                .event_pulse (deadline_missed[g]),
                .gray        (event_gray[EVENT_BITS*(12+g) +: EVENT_BITS])
            );
        end
    endgenerate

    // ========================================================================
    // Port set: loaded after every eth_tx reset and refreshed every 2^17 cycles
    // ========================================================================

    logic        port_request;
    logic        port_word_valid, port_word_last;
    logic [31:0] port_word;
    logic [5:0]  port_word_index;
    logic [PORT_REFRESH-1:0] port_timer;
    logic [47:0] port_mac [0:1];
    logic [31:0] port_ip  [0:1];
    logic        port_load;

    always_ff @(posedge clk_eth_tx or posedge domain_reset[ETH_TX])
        if (domain_reset[ETH_TX]) begin
            port_timer   <= '0;
            port_request <= 1'b0;
            port_load    <= 1'b0;
        end else begin
            port_timer   <= port_timer + 1'b1;
            port_request <= port_timer == '0;
            port_load    <= port_word_valid && port_word_last;
        end

    always_ff @(posedge clk_eth_tx)
        if (port_word_valid)
            case (port_word_index)
                6'd0: port_mac[0][47:32] <= port_word[15:0];
                6'd1: port_mac[0][31:0]  <= port_word;
                6'd2: port_ip[0]         <= port_word;
                6'd3: port_mac[1][47:32] <= port_word[15:0];
                6'd4: port_mac[1][31:0]  <= port_word;
                6'd5: port_ip[1]         <= port_word;
                default: ;
            endcase

    host_set_receiver port_receiver (
        .clock              (clk_eth_tx),
        .reset              (domain_reset[ETH_TX]),
        .snapshot_request   (port_request),
        .word_valid         (port_word_valid),
        .word_ready         (1'b1),
        .word_data          (port_word),
        .word_index         (port_word_index),
        .word_last          (port_word_last),
        .busy               (),
        .request_toggle     (set_request_toggle[4]),
        .word_toggle        (set_word_toggle[4]),
        .host_data          (set_data[128 +: 32]),
        .host_index         (set_index[24 +: 6]),
        .host_last          (set_last[4]),
        .acknowledge_toggle (set_acknowledge_toggle[4])
    );

    // ========================================================================
    // Ethernet ports
    // ========================================================================

    generate
        for (g = 0; g < 2; g++) begin : ports
            logic [3:0] txd_rise, txd_fall;
            logic       tx_ctl_rise, tx_ctl_fall;
            logic       port_tx_reset;

            reset_stage tx_stage (
                .clock       (clk_eth_tx),
                .reset       (domain_reset[ETH_TX]),
                .stage_reset (port_tx_reset)
            );

            mac_port mac (
                .tx_clock          (clk_eth_tx),
                .tx_reset          (port_tx_reset),
                .rx_clock          (eth_rx_clock[g]),
                .rx_reset          (domain_reset[7 + g]),
                .host_clock        (clk_25m),
                .host_reset        (host_reset),
                .dg_valid          (dg_valid),
                .dg_first          (dg_first),
                .dg_last           (dg_last),
                .dg_data           (dg_data),
                .dg_ready          (dg_ready[g]),
                .dg_ready_all      (&dg_ready),
                .port_load         (port_load),
                .port_mac          (port_mac[g]),
                .port_ip           (port_ip[g]),
                .txd_rise          (txd_rise),
                .txd_fall          (txd_fall),
                .tx_ctl_rise       (tx_ctl_rise),
                .tx_ctl_fall       (tx_ctl_fall),
                .rxd_rise          (rx_rise[5*g +: 4]),
                .rxd_fall          (rx_fall[5*g +: 4]),
                .rx_ctl_rise       (rx_rise[5*g + 4]),
                .rx_ctl_fall       (rx_fall[5*g + 4]),
                .link_good_tx      (),
                .link_good_host    (phy_link_up[g]),
                .link_status       (),
                .identification    (),
                .datagrams_sent    (),
                .datagrams_dropped (),
                .arp_replies       (),
                .stream_errors     (),
                .frames_good       (),
                .frames_bad        (),
                .arp_requests      ()
            );

            assign tx_first[5*g +: 5]  = {tx_ctl_rise, txd_rise};
            assign tx_second[5*g +: 5] = {tx_ctl_fall, txd_fall};

            // The MAC keeps its own receive crossing safe through resets, so
            // its ends report frozen and cleared at once.
            host_crossing_end tx_end (
                .clock   (clk_eth_tx),
                .reset   (port_tx_reset),
                .request (crossing_request[12 + 2*g +: 2]),
                .status  (end0_status[12 + 2*g +: 2]),
                .run     (), .freeze (), .clear (),
                .frozen  (1'b1),
                .cleared (1'b1)
            );
            host_crossing_end rx_end (
                .clock   (eth_rx_clock[g]),
                .reset   (domain_reset[7 + g]),
                .request (crossing_request[12 + 2*g +: 2]),
                .status  (end1_status[12 + 2*g +: 2]),
                .run     (), .freeze (), .clear (),
                .frozen  (1'b1),
                .cleared (1'b1)
            );
        end
    endgenerate

endmodule
