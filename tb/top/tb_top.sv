// ============================================================================
// tb_top.sv : top-level testbench of the whole device
// ============================================================================

`timescale 1ns/1ps

/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off BLKSEQ */

// ----------------------------------------------------------------------------
// Tier-1 link transmitter
// ----------------------------------------------------------------------------
module tb_link_transmitter (
    output logic       clock,
    output logic [2:0] data
);
    int lines;
    int stored;
    int repeats;

    initial begin
        clock   = 1'b0;
        data    = 3'b000;
        lines   = 0;
        stored  = 0;
        repeats = 0;
    end

    // One line a cycle: lanes (rise 2:0, fall 5:3), period in ps, gate. A gated
    // line holds the clock low for its period, as an unplugged transmitter.
    task automatic play(input string path);
        int   handle;
        int   count;
        int   lanes;
        int   period;
        int   gate;
        int   ring [0:9];
        real  quarter;
        handle = $fopen(path, "r");
        if (handle == 0) begin
            $display("TB_TOP ERROR link file %s missing", path);
            return;
        end
        for (int k = 0; k < 10; k++)
            ring[k] = 0;
        forever begin
            count = $fscanf(handle, "%h %d %d\n", lanes, period, gate);
            if (count != 3) begin
                // past the end of the file: repeat the last two idle symbols
                lanes  = ring[(stored + repeats) % 10];
                period = 10000;
                gate   = 0;
                repeats++;
            end
            else begin
                if (gate == 0) begin
                    ring[stored % 10] = lanes;
                    stored++;
                end
                lines++;
            end
            quarter = real'(period) / 4000.0;
            if (gate != 0) begin
                clock = 1'b0;
                #(4.0 * quarter);
            end
            else begin
                data  = lanes[2:0];
                #(quarter);
                clock = 1'b1;
                #(quarter);
                data  = lanes[5:3];
                #(quarter);
                clock = 1'b0;
                #(quarter);
            end
        end
    endtask
endmodule

// ----------------------------------------------------------------------------
// RGMII PHY
// ----------------------------------------------------------------------------
module tb_rgmii_phy #(
    parameter int PORT = 0
) (
    input  logic       txc,
    input  logic       tx_ctl,
    input  logic [3:0] txd,
    output logic       rxc,
    output logic       rx_ctl,
    output logic [3:0] rxd
);
    int   errors;
    int   frames;
    int   capture;
    real  xcheck_ns;
    real  txc_period_min;
    real  txc_period_max;

    initial begin
        errors         = 0;
        frames         = 0;
        capture        = 0;
        xcheck_ns      = 1.0e12;
        txc_period_min = 1.0e9;
        txc_period_max = 0.0;
    end

    function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] value);
        logic [31:0] next;
        next = crc ^ {24'h0, value};
        for (int k = 0; k < 8; k++)
            next = next[0] ? (next >> 1) ^ 32'hEDB88320 : next >> 1;
        return next;
    endfunction

    // ========================================================================
    // Transmit capture
    // ========================================================================

    // The PHY adds the 2 ns clock delay, so each half of a TXC cycle is
    // sampled 2 ns after its edge.
    logic [7:0] frame_bytes [0:16383];
    int         length;
    logic       in_frame;
    logic       enable_rise;
    logic       error_seen;
    logic [3:0] low_nibble;
    real        frame_start;
    real        last_rise;

    initial begin
        length     = 0;
        in_frame   = 1'b0;
        error_seen = 1'b0;
        last_rise  = -1.0;
    end

    task automatic finish_frame();
        int          flags;
        logic [31:0] crc;
        flags = 0;
        for (int k = 0; k < 7; k++)
            if (k >= length || frame_bytes[k] !== 8'h55)
                flags |= 1;
        if (length < 8 || frame_bytes[7] !== 8'hD5)
            flags |= 2;
        crc = 32'hFFFFFFFF;
        for (int k = 8; k < length; k++)
            crc = crc_byte(crc, frame_bytes[k]);
        if (length < 8 + 64 || crc !== 32'hDEBB20E3)
            flags |= 4;
        if (error_seen)
            flags |= 8;
        frames++;
        if (flags != 0) begin
            errors++;
            $display("TB_TOP ERROR port %0d frame %0d at %0.1f ns: flags %0d length %0d",
                     PORT, frames, frame_start, flags, length);
        end
        if (capture != 0) begin
            $fwrite(capture, "%0d %0d %0d %0d ", longint'(frame_start), longint'($realtime),
                    flags, length < 8 ? 0 : length - 8);
            for (int k = 8; k < length; k++)
                $fwrite(capture, "%02x", frame_bytes[k]);
            $fwrite(capture, "\n");
        end
        length     = 0;
        error_seen = 1'b0;
    endtask

    always @(posedge txc) begin
        if (last_rise >= 0.0) begin
            if ($realtime - last_rise < txc_period_min)
                txc_period_min = $realtime - last_rise;
            if ($realtime - last_rise > txc_period_max)
                txc_period_max = $realtime - last_rise;
        end
        last_rise = $realtime;
        #2.0;
        enable_rise = tx_ctl;
        low_nibble  = txd;
        if ($realtime > xcheck_ns && $isunknown(tx_ctl)) begin
            errors++;
            $display("TB_TOP ERROR port %0d TX_CTL unknown at %0.1f ns", PORT, $realtime);
        end
    end

    always @(negedge txc) begin
        #2.0;
        if (enable_rise === 1'b1) begin
            if (!in_frame) begin
                in_frame    = 1'b1;
                frame_start = $realtime;
                length      = 0;
            end
            if (tx_ctl !== 1'b1)
                error_seen = 1'b1;
            if (length < 16384)
                frame_bytes[length] = {txd, low_nibble};
            length++;
        end
        else if (in_frame) begin
            in_frame = 1'b0;
            finish_frame();
        end
    end

    // ========================================================================
    // Receive side
    // ========================================================================

    // RXC is delayed by 2 ns inside the PHY, so it is centred on the data.
    int         queue [$];
    logic [3:0] status;
    real        rx_half;
    logic       rx_clock;

    initial begin
        status   = 4'hD;
        rx_half  = 4.0;
        rx_clock = 1'b0;
        rx_ctl   = 1'b0;
        rxd      = 4'hD;
    end

    always #(rx_half) rx_clock = ~rx_clock;

    assign #2.0 rxc = rx_clock;

    int current;

    always @(posedge rx_clock) begin
        current = queue.size() != 0 ? queue.pop_front() : -1;
        if (current >= 0 && current[8]) begin
            rx_ctl = 1'b1;
            rxd    = current[3:0];
        end
        else begin
            rx_ctl = 1'b0;
            rxd    = status;
        end
    end

    always @(negedge rx_clock) begin
        if (current >= 0 && current[8])
            rxd = current[7:4];
        else
            rxd = status;
    end

    task automatic set_clock(input int ppb);
        rx_half = 4.0 / (1.0 + real'(ppb) * 1.0e-9);
    endtask

    // Script lines: time in ns, kind, count. Kind 0 sends a frame of count
    // bytes (given on the next lines, FCS included), kind 1 sets the in-band
    // status nibble to count.
    task automatic play(input string path);
        int   handle;
        int   count;
        longint at;
        int   kind;
        int   value;
        int   data;
        handle = $fopen(path, "r");
        if (handle == 0)
            return;
        forever begin
            count = $fscanf(handle, "%d %d %d\n", at, kind, value);
            if (count != 3)
                break;
            if (real'(at) > $realtime)
                #(real'(at) - $realtime);
            if (kind == 1)
                status = value[3:0];
            else begin
                for (int k = 0; k < 7; k++)
                    queue.push_back(9'h155);
                queue.push_back(9'h1D5);
                for (int k = 0; k < value; k++) begin
                    count = $fscanf(handle, "%h\n", data);
                    queue.push_back(9'h100 | data);
                end
                for (int k = 0; k < 12; k++)
                    queue.push_back(9'h000);
            end
        end
        $fclose(handle);
    endtask
endmodule

// ----------------------------------------------------------------------------
// Top
// ----------------------------------------------------------------------------
module tb_top #(
    // Pin to SDRAM and SDRAM to pin delays in ns, the assumed figures of the
    // pin timing budget (output register 4.5 ns plus 0.5 ns of trace)
    parameter real SDRAM_CLOCK_NS  = 5.0,
    parameter real SDRAM_OUTPUT_NS = 5.0,
    parameter real SDRAM_INPUT_NS  = 0.5
);
    // ========================================================================
    // Case settings
    // ========================================================================

    string  case_path;
    longint run_ns;
    longint xcheck_ns;
    longint spi_period_ns;
    longint spi_gap_ns;
    longint oscillator_ppb;
    longint phy0_ppb;
    longint phy1_ppb;
    int     tb_errors;
    int     x_errors;
    int     host_log;

    task automatic read_case();
        int     handle;
        int     count;
        string  key;
        longint value;
        run_ns         = 1000000;
        xcheck_ns      = 20000;
        spi_period_ns  = 160;
        spi_gap_ns     = 320;
        oscillator_ppb = 0;
        phy0_ppb       = 0;
        phy1_ppb       = 0;
        handle = $fopen({case_path, "/case.txt"}, "r");
        if (handle == 0)
            $fatal(1, "TB_TOP ERROR case file %s/case.txt missing", case_path);
        while (!$feof(handle)) begin
            count = $fscanf(handle, "%s %d\n", key, value);
            if (count != 2)
                break;
            if (key == "run_ns")
                run_ns = value;
            else if (key == "xcheck_ns")
                xcheck_ns = value;
            else if (key == "spi_period_ns")
                spi_period_ns = value;
            else if (key == "spi_gap_ns")
                spi_gap_ns = value;
            else if (key == "oscillator_ppb")
                oscillator_ppb = value;
            else if (key == "phy0_ppb")
                phy0_ppb = value;
            else if (key == "phy1_ppb")
                phy1_ppb = value;
            else
                $display("TB_TOP note: unknown case key %s", key);
        end
        $fclose(handle);
    endtask

    // ========================================================================
    // Pins
    // ========================================================================

    logic        clk_25m;
    wire  [3:0]  link_clock;
    wire  [2:0]  link_data [0:3];
    logic        spi_sck;
    logic        spi_mosi;
    logic        spi_cs_n;
    wire         spi_miso;
    wire         host_irq_n;
    wire         rgmii0_rxc;
    wire         rgmii0_rx_ctl;
    wire  [3:0]  rgmii0_rxd;
    wire         rgmii1_rxc;
    wire         rgmii1_rx_ctl;
    wire  [3:0]  rgmii1_rxd;
    wire         rgmii0_txc;
    wire         rgmii0_tx_ctl;
    wire  [3:0]  rgmii0_txd;
    wire         rgmii1_txc;
    wire         rgmii1_tx_ctl;
    wire  [3:0]  rgmii1_txd;
    wire         phy_mdc;
    wire         phy_mdio;
    wire         phy_reset_n;
    wire  [31:0] sdram_dq;
    wire  [3:0]  sdram_dqm;
    wire  [11:0] sdram_a;
    wire  [1:0]  sdram_ba;
    wire         sdram_cs_n;
    wire         sdram_ras_n;
    wire         sdram_cas_n;
    wire         sdram_we_n;
    wire         sdram_cke;
    wire         sdram_clk;

    pullup (host_irq_n);
    pullup (phy_mdio);

    // ========================================================================
    // Device
    // ========================================================================

`ifdef TOP_PARAMETERS
    pcrd_top #(`TOP_PARAMETERS) dut (
`else
    pcrd_top dut (
`endif
        .clk_25m         (clk_25m),
        .link0_clk_p     (link_clock[0]),
        .link0_data_p    (link_data[0]),
        .link1_clk_p     (link_clock[1]),
        .link1_data_p    (link_data[1]),
        .link2_clk_p     (link_clock[2]),
        .link2_data_p    (link_data[2]),
        .link3_clk_p     (link_clock[3]),
        .link3_data_p    (link_data[3]),
        .spi_sck         (spi_sck),
        .spi_mosi        (spi_mosi),
        .spi_cs_n        (spi_cs_n),
        .spi_miso        (spi_miso),
        .host_irq_n      (host_irq_n),
        .rgmii0_rxc      (rgmii0_rxc),
        .rgmii0_rx_ctl   (rgmii0_rx_ctl),
        .rgmii0_rxd      (rgmii0_rxd),
        .rgmii1_rxc      (rgmii1_rxc),
        .rgmii1_rx_ctl   (rgmii1_rx_ctl),
        .rgmii1_rxd      (rgmii1_rxd),
        .phy_mdc         (phy_mdc),
        .phy_mdio        (phy_mdio),
        .rgmii0_txc      (rgmii0_txc),
        .rgmii0_tx_ctl   (rgmii0_tx_ctl),
        .rgmii0_txd      (rgmii0_txd),
        .rgmii1_txc      (rgmii1_txc),
        .rgmii1_tx_ctl   (rgmii1_tx_ctl),
        .rgmii1_txd      (rgmii1_txd),
        .phy_reset_n     (phy_reset_n),
        .sdram_dq        (sdram_dq),
        .sdram_dqm       (sdram_dqm),
        .sdram_a         (sdram_a),
        .sdram_ba        (sdram_ba),
        .sdram_cs_n      (sdram_cs_n),
        .sdram_ras_n     (sdram_ras_n),
        .sdram_cas_n     (sdram_cas_n),
        .sdram_we_n      (sdram_we_n),
        .sdram_cke       (sdram_cke),
        .sdram_clk       (sdram_clk)
    );

    // ========================================================================
    // Oscillator
    // ========================================================================

    real oscillator_half;

    initial begin
        clk_25m         = 1'b0;
        oscillator_half = 20.0;
    end

    always #(oscillator_half) clk_25m = ~clk_25m;

    // ========================================================================
    // Links
    // ========================================================================

    for (genvar n = 0; n < 4; n++) begin : links
        tb_link_transmitter transmitter (
            .clock (link_clock[n]),
            .data  (link_data[n])
        );
    end

    // ========================================================================
    // PHYs
    // ========================================================================

    tb_rgmii_phy #(.PORT(0)) phy0 (
        .txc    (rgmii0_txc),
        .tx_ctl (rgmii0_tx_ctl),
        .txd    (rgmii0_txd),
        .rxc    (rgmii0_rxc),
        .rx_ctl (rgmii0_rx_ctl),
        .rxd    (rgmii0_rxd)
    );

    tb_rgmii_phy #(.PORT(1)) phy1 (
        .txc    (rgmii1_txc),
        .tx_ctl (rgmii1_tx_ctl),
        .txd    (rgmii1_txd),
        .rxc    (rgmii1_rxc),
        .rx_ctl (rgmii1_rx_ctl),
        .rxd    (rgmii1_rxd)
    );

    // ========================================================================
    // SDRAM
    // ========================================================================

    wire         memory_clock;
    wire         memory_cke;
    wire         memory_cs_n;
    wire         memory_ras_n;
    wire         memory_cas_n;
    wire         memory_we_n;
    wire  [1:0]  memory_ba;
    wire  [11:0] memory_address;
    wire  [3:0]  memory_dqm;
    wire  [31:0] memory_dq_in;
    wire         memory_dq_in_enable;
    wire  [31:0] memory_dq_out;
    wire         memory_dq_out_enable;
    wire  [31:0] board_dq;
    wire         board_dq_enable;
    wire         fpga_dq_enable;

    // The clock delay is longer than a clock phase, so it is built from four
    // short stages that each pass a 4 ns pulse.
    wire [4:0] clock_stage;

    assign clock_stage[0] = sdram_clk;
    for (genvar k = 0; k < 4; k++) begin : clock_delay
        assign #(SDRAM_CLOCK_NS / 4.0) clock_stage[k + 1] = clock_stage[k];
    end

    // The SDRAM sees its clock from the first falling edge after 100 ns, so the
    // values that every output takes at time 0 are not judged as a hold fault.
    logic clock_enable;

    initial clock_enable = 1'b0;

    always @(negedge clock_stage[4])
        if ($realtime > 100.0)
            clock_enable = 1'b1;

    assign memory_clock = clock_stage[4] & clock_enable;
    assign #(SDRAM_OUTPUT_NS) memory_cke     = sdram_cke;
    assign #(SDRAM_OUTPUT_NS) memory_cs_n    = sdram_cs_n;
    assign #(SDRAM_OUTPUT_NS) memory_ras_n   = sdram_ras_n;
    assign #(SDRAM_OUTPUT_NS) memory_cas_n   = sdram_cas_n;
    assign #(SDRAM_OUTPUT_NS) memory_we_n    = sdram_we_n;
    assign #(SDRAM_OUTPUT_NS) memory_ba      = sdram_ba;
    assign #(SDRAM_OUTPUT_NS) memory_address = sdram_a;
    assign #(SDRAM_OUTPUT_NS) memory_dqm     = sdram_dqm;
    assign #(SDRAM_OUTPUT_NS) memory_dq_in   = sdram_dq;
    assign #(SDRAM_OUTPUT_NS) memory_dq_in_enable = fpga_dq_enable;
    assign #(SDRAM_INPUT_NS)  board_dq        = memory_dq_out;
    assign #(SDRAM_INPUT_NS)  board_dq_enable = memory_dq_out_enable;

    assign sdram_dq = board_dq_enable ? board_dq : 32'bz;

    // The drive is taken from the output enable of the DQ pads, whose 32 bits
    // are equal. Verilator resolves the bus in two states, so a driven 0 cannot
    // be told from a floating bus by its value. The flattened netlist keeps the
    // enable under its hierarchical name.
`ifdef TB_GATE_LEVEL
    assign fpga_dq_enable = !dut.\ring.dq_tristate [0];
`else
    assign fpga_dq_enable = !dut.ring.dq_tristate[0];
`endif

    sdram_model memory (
        .clock         (memory_clock),
        .cke           (memory_cke),
        .cs_n          (memory_cs_n),
        .ras_n         (memory_ras_n),
        .cas_n         (memory_cas_n),
        .we_n          (memory_we_n),
        .ba            (memory_ba),
        .address       (memory_address),
        .dqm           (memory_dqm),
        .dq_in         (memory_dq_in),
        .dq_in_enable  (memory_dq_in_enable),
        .dq_out        (memory_dq_out),
        .dq_out_enable (memory_dq_out_enable)
    );

    // ========================================================================
    // SDRAM errors after a mem reset
    // ========================================================================

    // A mem domain reset abandons the SDRAM contents and restarts the power-up
    // wait, so the model's refresh and tRAS maximum checks fire until the
    // controller precharges all banks again. Errors from the reset to that
    // PRECHARGE ALL are counted apart; the checker accepts only those kinds.
    int   sdram_excused;
    int   excuse_errors;
    logic excuse_open;
    logic excuse_released;
    real  excuse_start;

    initial begin
        sdram_excused   = 0;
        excuse_open     = 1'b0;
        excuse_released = 1'b0;
    end

    task automatic mem_reset_write(input logic bit_set);
        if (bit_set && !excuse_open) begin
            excuse_open     = 1'b1;
            excuse_released = 1'b0;
            excuse_start    = $realtime;
            excuse_errors   = memory.errors;
        end
        else if (!bit_set && excuse_open)
            excuse_released = 1'b1;
    endtask

    always @(posedge memory_clock)
        if (excuse_open && excuse_released && memory_cs_n === 1'b0 && memory_ras_n === 1'b0
            && memory_cas_n === 1'b1 && memory_we_n === 1'b0 && memory_address[10] === 1'b1) begin
            // after the model has judged this edge
            #1.0;
            excuse_open   = 1'b0;
            sdram_excused = sdram_excused + memory.errors - excuse_errors;
            $display("TB_TOP sdram excuse from %0t to %0t, %0d errors", excuse_start, $realtime,
                     memory.errors - excuse_errors);
        end

    // ========================================================================
    // Counter clears met by the sweep
    // ========================================================================

    // The sweep's count read of a counter granted in the cycle that a host
    // write clears the same counter. The gate-level netlist has no such names.
`ifndef TB_GATE_LEVEL
    int sweep_clear_collisions;

    initial sweep_clear_collisions = 0;

    always @(posedge dut.host.registers.clock)
        if (dut.host.registers.sweep_read_grant
            && dut.host.registers.sweep_state == dut.host.registers.SWEEP_READ_COUNT
            && dut.host.registers.clear_write
            && dut.host.registers.clear_address == dut.host.registers.sweep_count_address) begin
            sweep_clear_collisions++;
            $display("TB_TOP sweep count read of staging word %0d met by its clear at %0.1f ns",
                     dut.host.registers.sweep_count_address, $realtime);
        end
`endif

    // ========================================================================
    // Domain resets and frame hand-offs
    // ========================================================================

    // Logged so that the checker can tell whether a reset met the state a case
    // was written for: every settled change of domain_reset, and every frame the
    // slot manager hands to the assembler. The netlist has no such names.
`ifndef TB_GATE_LEVEL
    always @(dut.domain_reset)
        if (host_log != 0 && !$isunknown(dut.domain_reset))
            $fwrite(host_log, "D %0d %03x\n", longint'($realtime), dut.domain_reset);

    always @(posedge dut.clk_mem)
        if (host_log != 0)
            for (int channel = 0; channel < 4; channel++)
                if (dut.frame_valid[channel] && dut.frame_ready[channel])
                    $fwrite(host_log, "H %0d %0d\n", longint'($realtime), channel);
`endif

    // ========================================================================
    // SPI master
    // ========================================================================

    int          spi_errors;
    logic [31:0] spi_word;

    task automatic spi_bit(input logic value, output logic sampled);
        real half;
        half     = real'(spi_period_ns) / 2.0;
        spi_mosi = value;
        #(half);
        spi_sck  = 1'b1;
        sampled  = spi_miso;
        if ($isunknown(spi_miso)) begin
            spi_errors++;
            x_errors++;
            $display("TB_TOP ERROR spi_miso unknown while selected at %0.1f ns", $realtime);
        end
        #(half);
        spi_sck  = 1'b0;
    endtask

    task automatic spi_byte(input logic [7:0] value);
        logic sampled;
        for (int k = 7; k >= 0; k--)
            spi_bit(value[k], sampled);
    endtask

    task automatic spi_write_word(input logic [31:0] value);
        logic sampled;
        for (int k = 31; k >= 0; k--)
            spi_bit(value[k], sampled);
    endtask

    task automatic spi_read_word(output logic [31:0] value);
        logic sampled;
        for (int k = 31; k >= 0; k--) begin
            spi_bit(1'b0, sampled);
            value[k] = sampled;
        end
    endtask

    // Script lines: op, time in ns, address, data. Op 0 starts a write and op 1
    // a read, op 2 and 3 add a word to the write or read before. Op 4 waits
    // until the PHY given as address has ended as many frames as data, and
    // moves every later line by the time that event was late against its own
    // time, so that host writes can follow a datagram whose send time only
    // the device decides.
    int          script_op [$];
    longint      script_time [$];
    int          script_address [$];
    logic [31:0] script_data [$];

    task automatic load_script();
        int          handle;
        int          count;
        int          op;
        longint      at;
        int          address;
        logic [31:0] data;
        handle = $fopen({case_path, "/script.txt"}, "r");
        if (handle == 0) begin
            $display("TB_TOP ERROR script %s/script.txt missing", case_path);
            tb_errors++;
            return;
        end
        forever begin
            count = $fscanf(handle, "%d %d %h %h\n", op, at, address, data);
            if (count != 4)
                break;
            script_op.push_back(op);
            script_time.push_back(at);
            script_address.push_back(address);
            script_data.push_back(data);
        end
        $fclose(handle);
    endtask

    longint trigger_shift;
    int     trigger_port;
    int     trigger_count;
    logic   trigger_waiting;

    initial begin
        trigger_shift   = 0;
        trigger_waiting = 1'b0;
    end

    function automatic int frames_ended(input int port);
        return port == 0 ? phy0.frames : phy1.frames;
    endfunction

    task automatic play_script();
        int          index;
        int          op;
        int          address;
        real         half;
        logic [31:0] value;
        index = 0;
        half  = real'(spi_period_ns) / 2.0;
        while (index < script_op.size()) begin
            op      = script_op[index];
            address = script_address[index];
            if (op == 4) begin
                trigger_port    = address;
                trigger_count   = int'(script_data[index]);
                trigger_waiting = 1'b1;
                while (frames_ended(trigger_port) < trigger_count)
                    #(20.0);
                trigger_waiting = 1'b0;
                trigger_shift   = longint'($realtime) - script_time[index];
                $fwrite(host_log, "T %0d %0d %0d\n", longint'($realtime), trigger_port,
                        trigger_count);
                index++;
                continue;
            end
            if (real'(script_time[index] + trigger_shift) > $realtime)
                #(real'(script_time[index] + trigger_shift) - $realtime);
            spi_cs_n = 1'b0;
            #(half);
            spi_byte(op == 0 ? 8'h02 : 8'h03);
            spi_byte(address[15:8]);
            spi_byte(address[7:0]);
            if (op == 1)
                spi_byte(8'h00);
            do begin
                if (op == 0 || op == 2) begin
                    value = script_data[index];
                    spi_write_word(value);
                    $fwrite(host_log, "W %0d %04x %08x\n", longint'($realtime),
                            script_address[index], value);
                    if (script_address[index] == 32'h0003)
                        mem_reset_write(value[4]);
                end
                else begin
                    spi_read_word(value);
                    $fwrite(host_log, "R %0d %04x %08x\n", longint'($realtime),
                            script_address[index], value);
                end
                index++;
            end while (index < script_op.size()
                       && (script_op[index] == 2 || script_op[index] == 3));
            #(half);
            spi_cs_n = 1'b1;
            spi_mosi = 1'b0;
            #(real'(spi_gap_ns));
        end
    endtask

    // ========================================================================
    // Four-state checks
    // ========================================================================

    task automatic x_report(input string name);
        x_errors++;
        if (x_errors <= 20)
            $display("TB_TOP ERROR %s unknown at %0.1f ns", name, $realtime);
    endtask

    task automatic x_check_all();
        if ($isunknown(sdram_cke))     x_report("sdram_cke");
        if ($isunknown(sdram_cs_n))    x_report("sdram_cs_n");
        if ($isunknown(sdram_ras_n))   x_report("sdram_ras_n");
        if ($isunknown(sdram_cas_n))   x_report("sdram_cas_n");
        if ($isunknown(sdram_we_n))    x_report("sdram_we_n");
        if ($isunknown(sdram_clk))     x_report("sdram_clk");
        if ($isunknown(rgmii0_tx_ctl)) x_report("rgmii0_tx_ctl");
        if ($isunknown(rgmii1_tx_ctl)) x_report("rgmii1_tx_ctl");
        if ($isunknown(rgmii0_txc))    x_report("rgmii0_txc");
        if ($isunknown(rgmii1_txc))    x_report("rgmii1_txc");
        if ($isunknown(host_irq_n))    x_report("host_irq_n");
        if ($isunknown(phy_reset_n))   x_report("phy_reset_n");
        if ($isunknown(phy_mdc))       x_report("phy_mdc");
        if (!spi_cs_n && $isunknown(spi_miso))
            x_report("spi_miso");
    endtask

    logic x_armed;

    initial x_armed = 1'b0;

    always @(sdram_cke or sdram_cs_n or sdram_ras_n or sdram_cas_n or sdram_we_n or sdram_clk
             or rgmii0_tx_ctl or rgmii1_tx_ctl or rgmii0_txc or rgmii1_txc or host_irq_n
             or phy_reset_n or phy_mdc or spi_miso or spi_cs_n)
        if (x_armed)
            x_check_all();

    // address, bank and mask must be known with every command
    always @(posedge memory_clock)
        if (x_armed && memory_cs_n === 1'b0
            && ($isunknown(memory_address) || $isunknown(memory_ba) || $isunknown(memory_dqm)))
            x_report("sdram address, bank or mask with a command");

    // ========================================================================
    // IRQ log
    // ========================================================================

    always @(host_irq_n)
        if (host_log != 0)
            $fwrite(host_log, "I %0d %0d\n", longint'($realtime), host_irq_n === 1'b0);

    // ========================================================================
    // Run
    // ========================================================================

    initial begin
        tb_errors  = 0;
        x_errors   = 0;
        spi_errors = 0;
        host_log   = 0;
        spi_sck    = 1'b0;
        spi_mosi   = 1'b0;
        spi_cs_n   = 1'b1;
        if (!$value$plusargs("case=%s", case_path))
            $fatal(1, "TB_TOP ERROR no +case=path given");
        read_case();
        oscillator_half = 20.0 / (1.0 + real'(oscillator_ppb) * 1.0e-9);
        phy0.set_clock(int'(phy0_ppb));
        phy1.set_clock(int'(phy1_ppb));
        phy0.xcheck_ns = real'(xcheck_ns);
        phy1.xcheck_ns = real'(xcheck_ns);
        phy0.capture = $fopen({case_path, "/capture0.txt"}, "w");
        phy1.capture = $fopen({case_path, "/capture1.txt"}, "w");
        host_log     = $fopen({case_path, "/host.txt"}, "w");
        load_script();
        $display("TB_TOP case %s, %0d script lines, run %0d ns", case_path, script_op.size(),
                 run_ns);
        fork
            links[0].transmitter.play({case_path, "/link0.txt"});
            links[1].transmitter.play({case_path, "/link1.txt"});
            links[2].transmitter.play({case_path, "/link2.txt"});
            links[3].transmitter.play({case_path, "/link3.txt"});
            phy0.play({case_path, "/phy0.txt"});
            phy1.play({case_path, "/phy1.txt"});
            play_script();
            begin
                #(real'(xcheck_ns));
                x_armed = 1'b1;
                x_check_all();
            end
        join_none
        #(real'(run_ns));
        end_run();
    end

    task automatic end_run();
        int total;
        memory.final_check();
        $fclose(phy0.capture);
        $fclose(phy1.capture);
        $fclose(host_log);
        $display("TB_TOP frames port0 %0d port1 %0d", phy0.frames, phy1.frames);
        $display("TB_TOP txc period port0 %0.3f to %0.3f ns, port1 %0.3f to %0.3f ns",
                 phy0.txc_period_min, phy0.txc_period_max, phy1.txc_period_min,
                 phy1.txc_period_max);
        $display("TB_TOP sdram refreshes %0d activates %0d reads %0d writes %0d",
                 memory.refreshes, memory.activates, memory.reads, memory.writes);
        if (excuse_open)
            sdram_excused = sdram_excused + memory.errors - excuse_errors;
        if (trigger_waiting) begin
            tb_errors++;
            $display("TB_TOP ERROR script still waits for frame %0d of port %0d", trigger_count,
                     trigger_port);
        end
        total = tb_errors + x_errors + spi_errors + phy0.errors + phy1.errors + memory.errors
                - sdram_excused;
        $display("TB_TOP errors: testbench %0d, unknown %0d, spi %0d, port0 %0d, port1 %0d",
                 tb_errors, x_errors, spi_errors, phy0.errors, phy1.errors);
        $display("TB_TOP errors: sdram %0d, of them %0d after a mem reset", memory.errors,
                 sdram_excused);
`ifndef TB_GATE_LEVEL
        $display("TB_TOP sweep count reads met by a counter clear: %0d", sweep_clear_collisions);
`endif
        if (total != 0)
            $fatal(1, "TB_TOP RESULT FAIL");
        $display("TB_TOP RESULT PASS");
        $finish;
    endtask
endmodule
