// ============================================================================
// mac_tb.sv : both MAC ports against the datagram model
// ============================================================================

`timescale 1ps/1ps

module mac_tb;

    localparam int MAX_STREAM    = 1 << 16;
    localparam int MAX_DATAGRAMS = 64;
    localparam int TX_PERIOD     = 8000;
    localparam int HOST_PERIOD   = 40000;
    localparam int PORT1_DOWN    = 1;
    localparam int TX_RESET      = 2;
    localparam int HOLE          = 4;
    localparam logic [3:0] LINK_1000 = 4'b1101;
    localparam logic [3:0] LINK_100  = 4'b1011;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    logic       tx_clock = 1'b0;
    logic       host_clock = 1'b0;
    logic [1:0] rx_clock = 2'b00;
    logic       tx_reset = 1'b1;
    logic       host_reset = 1'b1;
    logic       start_reset = 1'b1;
    logic [1:0] phy_reset;
    logic [1:0] rx_reset;

    // receive clocks drift against eth_tx by +250 and -250 ppm
    always #(TX_PERIOD / 2) tx_clock = !tx_clock;
    always #(HOST_PERIOD / 2) host_clock = !host_clock;
    always #4001 rx_clock[0] = !rx_clock[0];
    always #3999 rx_clock[1] = !rx_clock[1];

    assign rx_reset = phy_reset | {2{start_reset}};

    // ------------------------------------------------------------------------
    // Ports under test
    // ------------------------------------------------------------------------

    logic        dg_valid = 1'b0;
    logic        dg_first = 1'b0;
    logic        dg_last = 1'b0;
    logic [7:0]  dg_data = 8'd0;
    logic [1:0]  dg_ready;
    logic        dg_ready_all;
    logic        port_load = 1'b0;
    logic [47:0] port_mac [0:1];
    logic [31:0] port_ip [0:1];

    logic [3:0]  txd_rise [0:1];
    logic [3:0]  txd_fall [0:1];
    logic [1:0]  tx_ctl_rise;
    logic [1:0]  tx_ctl_fall;
    logic [3:0]  rxd_rise [0:1];
    logic [3:0]  rxd_fall [0:1];
    logic [1:0]  rx_ctl_rise;
    logic [1:0]  rx_ctl_fall;
    logic [1:0]  link_good_tx;
    logic [1:0]  link_good_host;
    logic [3:0]  link_status [0:1];
    logic [15:0] identification [0:1];
    logic [31:0] datagrams_sent [0:1];
    logic [31:0] datagrams_dropped [0:1];
    logic [31:0] arp_replies [0:1];
    logic [31:0] stream_errors [0:1];
    logic [31:0] frames_good [0:1];
    logic [31:0] frames_bad [0:1];
    logic [31:0] arp_requests [0:1];

    // pins
    logic [3:0]  txd_pin [0:1];
    logic [1:0]  tx_ctl_pin;
    logic [1:0]  txc_pin;
    logic [3:0]  rxd_pin [0:1];
    logic [1:0]  rx_ctl_pin;

    // phy model
    logic [3:0]  status [0:1];
    logic [31:0] taken = 32'd0;
    logic        abort_window = 1'b0;
    int          failures [0:1];
    int          frames_seen [0:1];
    int          replies_seen [0:1];
    int          aborted [0:1];
    int          gap_minimum [0:1];
    int          gaps_exact [0:1];
    int          receive_done [0:1];

    assign dg_ready_all = dg_ready[0] & dg_ready[1];

    genvar port;
    generate
        for (port = 0; port < 2; port++) begin : ports
            mac_port dut (
                .tx_clock          (tx_clock),
                .tx_reset          (tx_reset),
                .rx_clock          (rx_clock[port]),
                .rx_reset          (rx_reset[port]),
                .host_clock        (host_clock),
                .host_reset        (host_reset),
                .dg_valid          (dg_valid),
                .dg_first          (dg_first),
                .dg_last           (dg_last),
                .dg_data           (dg_data),
                .dg_ready          (dg_ready[port]),
                .dg_ready_all      (dg_ready_all),
                .port_load         (port_load),
                .port_mac          (port_mac[port]),
                .port_ip           (port_ip[port]),
                .txd_rise          (txd_rise[port]),
                .txd_fall          (txd_fall[port]),
                .tx_ctl_rise       (tx_ctl_rise[port]),
                .tx_ctl_fall       (tx_ctl_fall[port]),
                .rxd_rise          (rxd_rise[port]),
                .rxd_fall          (rxd_fall[port]),
                .rx_ctl_rise       (rx_ctl_rise[port]),
                .rx_ctl_fall       (rx_ctl_fall[port]),
                .link_good_tx      (link_good_tx[port]),
                .link_good_host    (link_good_host[port]),
                .link_status       (link_status[port]),
                .identification    (identification[port]),
                .datagrams_sent    (datagrams_sent[port]),
                .datagrams_dropped (datagrams_dropped[port]),
                .arp_replies       (arp_replies[port]),
                .stream_errors     (stream_errors[port]),
                .frames_good       (frames_good[port]),
                .frames_bad        (frames_bad[port]),
                .arp_requests      (arp_requests[port])
            );

            // I/O ring as the top level builds it
            for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : data_pins
                ODDRX1F transmit (
                    .SCLK (tx_clock),
                    .RST  (1'b0),
                    .D0   (txd_rise[port][bit_index]),
                    .D1   (txd_fall[port][bit_index]),
                    .Q    (txd_pin[port][bit_index])
                );
                IDDRX1F receive (
                    .D    (rxd_pin[port][bit_index]),
                    .SCLK (rx_clock[port]),
                    .RST  (1'b0),
                    .Q0   (rxd_rise[port][bit_index]),
                    .Q1   (rxd_fall[port][bit_index])
                );
            end
            ODDRX1F transmit_control (
                .SCLK (tx_clock),
                .RST  (1'b0),
                .D0   (tx_ctl_rise[port]),
                .D1   (tx_ctl_fall[port]),
                .Q    (tx_ctl_pin[port])
            );
            ODDRX1F transmit_clock (
                .SCLK (tx_clock),
                .RST  (1'b0),
                .D0   (1'b1),
                .D1   (1'b0),
                .Q    (txc_pin[port])
            );
            IDDRX1F receive_control (
                .D    (rx_ctl_pin[port]),
                .SCLK (rx_clock[port]),
                .RST  (1'b0),
                .Q0   (rx_ctl_rise[port]),
                .Q1   (rx_ctl_fall[port])
            );

            mac_tb_phy #(.PORT(port)) phy (
                .txc          (txc_pin[port]),
                .txd          (txd_pin[port]),
                .tx_ctl       (tx_ctl_pin[port]),
                .rxc          (rx_clock[port]),
                .rxd          (rxd_pin[port]),
                .rx_ctl       (rx_ctl_pin[port]),
                .rx_reset     (phy_reset[port]),
                .status       (status[port]),
                .taken        (taken),
                .abort_window (abort_window),
                .failures     (failures[port]),
                .frames_seen  (frames_seen[port]),
                .replies_seen (replies_seen[port]),
                .aborted      (aborted[port]),
                .gap_minimum  (gap_minimum[port]),
                .gaps_exact   (gaps_exact[port]),
                .receive_done (receive_done[port])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Scheduler model
    // ------------------------------------------------------------------------

    logic [7:0]  stream [0:MAX_STREAM-1];
    logic [31:0] table_words [0:4*MAX_DATAGRAMS-1];
    logic [31:0] summary [0:63];
    string       directory;
    int          errors = 0;
    int          stream_gaps = 0;
    logic        streaming = 1'b0;

    task automatic fail(input string text);
        errors = errors + 1;
        if (errors <= 12)
            $display("mac tb: %s", text);
    endtask

    task automatic tx_cycles(input int cycles);
        for (int i = 0; i < cycles; i++)
            @(negedge tx_clock);
    endtask

    task automatic load_port_set();
        port_load = 1'b1;
        @(negedge tx_clock);
        port_load = 1'b0;
    endtask

    task automatic check_counters(input int base, input string when);
        for (int p = 0; p < 2; p++) begin
            if (datagrams_sent[p] != summary[base + 4 * p] ||
                datagrams_dropped[p] != summary[base + 4 * p + 1] ||
                arp_replies[p] != summary[base + 4 * p + 2] ||
                stream_errors[p] != summary[base + 4 * p + 3])
                fail({$sformatf("port %0d %s: sent %0d dropped %0d replies %0d errors %0d, ",
                                p, when, datagrams_sent[p], datagrams_dropped[p], arp_replies[p],
                                stream_errors[p]),
                      $sformatf("expected %0d %0d %0d %0d", summary[base + 4 * p],
                                summary[base + 4 * p + 1], summary[base + 4 * p + 2],
                                summary[base + 4 * p + 3])});
        end
    endtask

    // no unknown control output once the first reset is over
    logic checked = 1'b0;

    always @(negedge tx_clock)
        if (checked && !tx_reset &&
            ((^{dg_ready, tx_ctl_rise, tx_ctl_fall, link_good_tx}) === 1'bx ||
             (tx_ctl_rise[0] && (^txd_rise[0]) === 1'bx) ||
             (tx_ctl_rise[1] && (^txd_rise[1]) === 1'bx)))
            fail($sformatf("unknown control output at %0t: %b %b %b %b %h %h", $time, dg_ready,
                           tx_ctl_rise, tx_ctl_fall, link_good_tx, txd_rise[0], txd_rise[1]));

    // the ports never drop dg_ready between the first and the last byte
    always @(negedge tx_clock)
        if (streaming && !dg_ready_all) begin
            stream_gaps = stream_gaps + 1;
            fail("dg_ready fell inside a datagram");
        end

    initial begin
        int count;
        int offset;
        int size;
        int flags;
        int pause;
        int reset_at;
        int timeout;
        status[0] = LINK_1000;
        status[1] = LINK_1000;

        if (!$value$plusargs("vectors=%s", directory)) begin
            $display("mac tb: FAIL, +vectors is required");
            $finish;
        end
        $readmemh($sformatf("%s/summary.hex", directory), summary);
        $readmemh($sformatf("%s/stream.hex", directory), stream);
        $readmemh($sformatf("%s/datagrams.hex", directory), table_words);
        count = summary[0];
        for (int p = 0; p < 2; p++) begin
            port_mac[p] = {summary[31 + 3 * p][15:0], summary[32 + 3 * p]};
            port_ip[p]  = summary[33 + 3 * p];
        end

        // reset of every domain, then the committed port set
        tx_cycles(8);
        tx_reset    = 1'b0;
        host_reset  = 1'b0;
        start_reset = 1'b0;
        load_port_set();
        checked = 1'b1;

        timeout = 0;
        while (link_good_tx != 2'b11 && timeout < 2000) begin
            tx_cycles(1);
            timeout = timeout + 1;
        end
        if (link_good_tx != 2'b11)
            fail("link status never reached 1,000 Mb/s full duplex");

        for (int number = 0; number < count; number++) begin
            offset   = table_words[4 * number];
            size     = table_words[4 * number + 1];
            flags    = table_words[4 * number + 2] & 16'hFFFF;
            reset_at = table_words[4 * number + 2] >> 16;
            pause    = table_words[4 * number + 3];
            tx_cycles(pause);

            // port 1 link state for this datagram
            if ((flags & PORT1_DOWN) != 0 && status[1] != LINK_100) begin
                status[1] = LINK_100;
                wait (link_good_tx[1] == 1'b0);
                repeat (4) @(posedge host_clock);
                if (link_good_host[1] != 1'b0)
                    fail("host status still shows port 1 up");
                @(negedge tx_clock);
            end else if ((flags & PORT1_DOWN) == 0 && status[1] != LINK_1000) begin
                status[1] = LINK_1000;
                wait (link_good_tx[1] == 1'b1);
                @(negedge tx_clock);
            end

            // offer the first byte and hold it until both ports take it
            dg_valid = 1'b1;
            dg_first = 1'b1;
            dg_last  = 1'b0;
            dg_data  = stream[offset];
            while (!dg_ready_all)
                @(negedge tx_clock);
            @(posedge tx_clock);
            taken        = taken + 1;
            streaming    = 1'b1;
            abort_window = (flags & HOLE) != 0;
            for (int i = 1; i < size; i++) begin
                @(negedge tx_clock);
                if ((flags & HOLE) != 0 && i == reset_at) begin
                    // one idle cycle inside the payload, the port ends the
                    // datagram by its count and flags the frame
                    streaming = 1'b0;
                    dg_valid  = 1'b0;
                    dg_first  = 1'b0;
                    @(negedge tx_clock);
                    dg_valid  = 1'b1;
                end
                if ((flags & TX_RESET) != 0 && i == reset_at) begin
                    // eth_tx reset in mid-datagram, the datagram is abandoned
                    check_counters(14, "before the eth_tx reset");
                    streaming    = 1'b0;
                    abort_window = 1'b1;
                    tx_reset     = 1'b1;
                    dg_valid     = 1'b0;
                    tx_cycles(6);
                    // the next datagram is offered from inside the reset on
                    dg_valid = 1'b1;
                    dg_first = 1'b1;
                    dg_last  = 1'b0;
                    dg_data  = stream[table_words[4 * (number + 1)]];
                    tx_cycles(4);
                    tx_reset = 1'b0;
                    if (dg_ready != 2'b00)
                        fail("dg_ready high in the first cycle after reset");
                    load_port_set();
                    break;
                end
                dg_first = 1'b0;
                dg_last  = i == size - 1;
                dg_data  = stream[offset + i];
            end
            if ((flags & TX_RESET) != 0)
                continue;
            @(negedge tx_clock);
            streaming = 1'b0;
            dg_valid  = 1'b0;
            dg_first  = 1'b0;
            dg_last   = 1'b0;
        end

        // drain
        timeout = 0;
        while ((frames_seen[0] < summary[2] || frames_seen[1] < summary[3] ||
                replies_seen[0] < summary[4] || replies_seen[1] < summary[5] ||
                receive_done[0] == 0 || receive_done[1] == 0) && timeout < 20000) begin
            tx_cycles(1);
            timeout = timeout + 1;
        end
        tx_cycles(200);

        check_counters(22, "at the end");
        for (int p = 0; p < 2; p++) begin
            if (frames_good[p] != summary[8 + 3 * p] || frames_bad[p] != summary[9 + 3 * p] ||
                arp_requests[p] != summary[10 + 3 * p])
                fail({$sformatf("port %0d receive counters good %0d bad %0d requests %0d, ",
                                p, frames_good[p], frames_bad[p], arp_requests[p]),
                      $sformatf("expected %0d %0d %0d", summary[8 + 3 * p], summary[9 + 3 * p],
                                summary[10 + 3 * p])});
            if (frames_seen[p] != summary[2 + p])
                fail($sformatf("port %0d sent %0d datagram frames, expected %0d", p,
                               frames_seen[p], summary[2 + p]));
            if (replies_seen[p] != summary[4 + p])
                fail($sformatf("port %0d sent %0d ARP replies, expected %0d", p,
                               replies_seen[p], summary[4 + p]));
            if (aborted[p] != summary[30])
                fail($sformatf("port %0d shows %0d cut frames, expected %0d", p, aborted[p],
                               summary[30]));
            if (gap_minimum[p] < 12)
                fail($sformatf("port %0d inter-frame gap of %0d bytes", p, gap_minimum[p]));
            if (gaps_exact[p] == 0)
                fail($sformatf("port %0d never sent back to back", p));
            if (link_good_host[p] != 1'b1)
                fail($sformatf("port %0d host link status low", p));
        end

        $display("mac tb: datagrams %0d, frames %0d and %0d, ARP replies %0d and %0d, %s",
                 taken, frames_seen[0], frames_seen[1], replies_seen[0], replies_seen[1],
                 $sformatf("gaps %0d and %0d at 12 bytes", gaps_exact[0], gaps_exact[1]));
        $display("mac tb: receive good %0d %0d, bad %0d %0d, requests %0d %0d",
                 frames_good[0], frames_good[1], frames_bad[0], frames_bad[1],
                 arp_requests[0], arp_requests[1]);
        if (errors == 0 && failures[0] == 0 && failures[1] == 0)
            $display("mac tb: PASS");
        else
            $display("mac tb: FAIL, %0d testbench and %0d %0d port mismatches", errors,
                     failures[0], failures[1]);
        $finish;
    end

    // watchdog
    initial begin
        #(64'd4_000_000_000);
        $display("mac tb: FAIL, time-out");
        $finish;
    end

endmodule
