// ============================================================================
// stream_tb.sv : assembler and scheduler against the model's datagrams
// ============================================================================

`timescale 1ns/1ps

/* verilator lint_off BLKSEQ */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off WIDTHEXPAND */
module stream_tb;

    parameter int          EXPECT_WORDS     = 65536;
    parameter int          EXPECT_DATAGRAMS = 4096;
    parameter int          MAX_FRAMES       = 64;
    parameter int          PACE_WINDOW      = 60000;
    parameter int          DEADLINE         = 64000;
    parameter logic [18:0] DESCRIPTOR_OFFSET  = 19'h00000;
    parameter logic [18:0] TABLE_OFFSET     = 19'h00080;
    parameter logic [18:0] STREAM_OFFSET    = 19'h64C00;
    parameter logic [18:0] CODED_OFFSET     = 19'h14C00;

    // ========================================================================
    // Run settings
    // ========================================================================

    string directory;
    int    seed;
    int    stall_percent, stall_max, drop_percent;
    int    disturb_pass, disturb_packet;
    int    timeout;
    int    tx_reset_at;
    int    tx_reset_planned;
    int    mem_reset_frame, mem_reset_delay, mem_reset_on_last;
    int    both_order, both_when, both_delay, both_gap;
    int    held_plant;
    int    log_file;
    string log_name;

    initial begin
        if (!$value$plusargs("dir=%s", directory))              directory = "build/stream-rtl/try";
        if (!$value$plusargs("seed=%d", seed))                  seed = 1;
        if (!$value$plusargs("stall_percent=%d", stall_percent)) stall_percent = 30;
        if (!$value$plusargs("stall_max=%d", stall_max))        stall_max = 400;
        if (!$value$plusargs("drop_percent=%d", drop_percent))  drop_percent = 2;
        if (!$value$plusargs("disturb_pass=%d", disturb_pass))  disturb_pass = 0;
        if (!$value$plusargs("disturb_packet=%d", disturb_packet)) disturb_packet = 0;
        if (!$value$plusargs("timeout=%d", timeout))            timeout = 2000000;
        if (!$value$plusargs("tx_reset_at=%d", tx_reset_at))    tx_reset_at = -1;
        if (!$value$plusargs("tx_reset_planned=%d", tx_reset_planned)) tx_reset_planned = -1;
        if (!$value$plusargs("mem_reset_frame=%d", mem_reset_frame)) mem_reset_frame = -1;
        if (!$value$plusargs("mem_reset_delay=%d", mem_reset_delay)) mem_reset_delay = 3000;
        if (!$value$plusargs("mem_reset_on_last=%d", mem_reset_on_last)) mem_reset_on_last = 0;
        if (!$value$plusargs("both_order=%d", both_order))      both_order = 0;
        if (!$value$plusargs("both_when=%d", both_when))        both_when = 0;
        if (!$value$plusargs("both_delay=%d", both_delay))      both_delay = 250;
        if (!$value$plusargs("both_gap=%d", both_gap))          both_gap = 750;
        if (!$value$plusargs("held_plant=%d", held_plant))      held_plant = 0;
        if (!$value$plusargs("log=%s", log_name))               log_name = {directory, "/events.log"};
        log_file = $fopen(log_name, "w");
    end

    function logic [31:0] xorshift(input logic [31:0] value);
        logic [31:0] x;
        x = value;
        x = x ^ (x << 13);
        x = x ^ (x >> 17);
        x = x ^ (x << 5);
        return x;
    endfunction

    function int model_index(input logic [22:0] address);
        logic [1:0] bank;
        bank = address[10:9] ^ address[20:19];
        return (int'(bank) << 21) | (int'(address[22:11]) << 9) | int'(address[8:0]);
    endfunction

    // ========================================================================
    // Clocks and board
    // ========================================================================

    logic mem_clock = 1'b0;
    logic tx_clock  = 1'b0;
    // The link side of the memory unit stays in reset, so its clocks do not run.
    logic [3:0] link_clock = 4'b0000;

    always #4.0    mem_clock  = ~mem_clock;
    always #4.0013 tx_clock   = ~tx_clock;

    wire  capture_clock;
    logic sdram_clock = 1'b1;
    assign #2.0 capture_clock = mem_clock;
    always @(negedge mem_clock) sdram_clock <= #5.0 1'b1;
    always @(posedge mem_clock) sdram_clock <= #5.0 1'b0;

    logic mem_reset = 1'b1;
    logic tx_reset  = 1'b1;

`ifdef STREAM_MEMORY_MODEL
    // ========================================================================
    // Behavioural slot memory on the assembler's two ports
    // ========================================================================

    localparam int GENERIC = 4;

    logic [GENERIC-1:0]    request_valid, request_ready, request_write;
    logic [GENERIC*23-1:0] request_address;
    logic [GENERIC*10-1:0] request_length;
    logic [GENERIC-1:0]    read_valid;
    logic [31:0]           read_data;
    logic                  initialized, request_error;
    int                    memory_errors;
    int                    hold_percent, gap_percent;

    initial begin
        if (!$value$plusargs("hold_percent=%d", hold_percent)) hold_percent = 40;
        if (!$value$plusargs("gap_percent=%d", gap_percent))   gap_percent = 20;
    end

    assign initialized        = !mem_reset;
    assign request_error      = 1'b0;
    assign request_valid[1:0] = 2'b00;
    assign request_ready[1:0] = 2'b00;
    assign read_valid[1:0]    = 2'b00;

    stream_memory_model #(.PORTS(2)) memory_model (
        .clock          (mem_clock),
        .reset          (mem_reset),
        .seed           (seed),
        .hold_percent   (hold_percent),
        .gap_percent    (gap_percent),
        .request_valid  (request_valid[3:2]),
        .request_ready  (request_ready[3:2]),
        .request_address(request_address[2*23 +: 46]),
        .request_length (request_length[2*10 +: 20]),
        .read_valid     (read_valid[3:2]),
        .read_data      (read_data),
        .errors         (memory_errors)
    );

    task automatic poke(input logic [22:0] word_address, input logic [31:0] value);
        memory_model.storage[word_address] = value;
    endtask
`else
    // ========================================================================
    // Memory unit: disturbers on ports 0 and 1, assembler on ports 2 and 3
    // ========================================================================

    localparam int GENERIC = 4;
    localparam logic [2*GENERIC-1:0] CLASS = 8'b11_10_10_01;

    logic [GENERIC-1:0]    request_valid, request_ready, request_write;
    logic [GENERIC*23-1:0] request_address;
    logic [GENERIC*10-1:0] request_length;
    logic [GENERIC-1:0]    read_valid;
    logic [31:0]           read_data;
    logic                  cke, cs_n, ras_n, cas_n, we_n, dq_oe;
    logic [1:0]            ba;
    logic [11:0]           address;
    logic [3:0]            dqm;
    logic [31:0]           dq_out, capture_data;
    logic                  initialized, request_error, refresh_waiting;
    logic [3:0]            link_write_ready, link_write_flush_acknowledge, link_read_flush_acknowledge;
    logic [4*10-1:0]       link_high_water;
    logic [3:0]            link_marker_valid, link_frame_error;
    logic [4*32-1:0]       link_marker_data;
    logic [GENERIC-1:0]    write_ready;
    logic [22:0]           occupancy_last, occupancy_peak;
    logic [15:0]           occupancy_windows;

    mem_top #(
        .GENERIC_PORTS(GENERIC),
        .GENERIC_CLASS(CLASS),
        .INIT_WAIT    (100)
    ) memory (
        .mem_clock                   (mem_clock),
        .mem_reset                   (mem_reset),
        .link_clock                  (link_clock),
        .link_reset                  ({4{mem_reset}}),
        .link_write_valid            (4'b0000),
        .link_write_ready            (link_write_ready),
        .link_write_address          ('0),
        .link_write_data             ('0),
        .link_write_marker           (4'b0000),
        .link_write_end              (4'b0000),
        .link_write_flush_request    (4'b0000),
        .link_write_flush_acknowledge(link_write_flush_acknowledge),
        .link_high_water_clear       (4'b0000),
        .link_high_water             (link_high_water),
        .link_marker_valid           (link_marker_valid),
        .link_marker_data            (link_marker_data),
        .link_frame_error            (link_frame_error),
        .link_read_flush_request     (4'b0000),
        .link_read_flush_acknowledge (link_read_flush_acknowledge),
        .request_valid               (request_valid),
        .request_ready               (request_ready),
        .request_write               (request_write),
        .request_address             (request_address),
        .request_length              (request_length),
        .write_valid                 ('0),
        .write_ready                 (write_ready),
        .write_data                  ('0),
        .read_valid                  (read_valid),
        .read_data                   (read_data),
        .sdram_cke                   (cke),
        .sdram_cs_n                  (cs_n),
        .sdram_ras_n                 (ras_n),
        .sdram_cas_n                 (cas_n),
        .sdram_we_n                  (we_n),
        .sdram_ba                    (ba),
        .sdram_address               (address),
        .sdram_dqm                   (dqm),
        .sdram_dq_out                (dq_out),
        .sdram_dq_oe                 (dq_oe),
        .capture_data                (capture_data),
        .initialized                 (initialized),
        .request_error               (request_error),
        .refresh_waiting             (refresh_waiting),
        .occupancy_peak_clear        (1'b0),
        .occupancy_last              (occupancy_last),
        .occupancy_peak              (occupancy_peak),
        .occupancy_windows           (occupancy_windows)
    );

    wire        pin_cke, pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n, pin_dq_oe;
    wire [1:0]  pin_ba;
    wire [11:0] pin_address;
    wire [3:0]  pin_dqm;
    wire [31:0] pin_dq_in, model_dq, fpga_dq;
    wire        model_dq_enable;

    assign #5.0 pin_cke     = cke;
    assign #5.0 pin_cs_n    = cs_n;
    assign #5.0 pin_ras_n   = ras_n;
    assign #5.0 pin_cas_n   = cas_n;
    assign #5.0 pin_we_n    = we_n;
    assign #5.0 pin_ba      = ba;
    assign #5.0 pin_address = address;
    assign #5.0 pin_dqm     = dqm;
    assign #5.0 pin_dq_in   = dq_out;
    assign #5.0 pin_dq_oe   = dq_oe;
    assign #0.5 fpga_dq     = model_dq;

    sdram_model #(.T_INIT(500.0)) model (
        .clock        (sdram_clock),
        .cke          (pin_cke),
        .cs_n         (pin_cs_n),
        .ras_n        (pin_ras_n),
        .cas_n        (pin_cas_n),
        .we_n         (pin_we_n),
        .ba           (pin_ba),
        .address      (pin_address),
        .dqm          (pin_dqm),
        .dq_in        (pin_dq_in),
        .dq_in_enable (pin_dq_oe),
        .dq_out       (model_dq),
        .dq_out_enable(model_dq_enable)
    );

    sdram_capture capture (
        .capture_clock(capture_clock),
        .mem_clock    (mem_clock),
        .dq           (fpga_dq),
        .data         (capture_data)
    );

    // ========================================================================
    // Disturbing readers on the pass-entry and packet classes
    // ========================================================================

    logic [31:0] disturb_random = 32'h1234_5678;
    logic [1:0]  disturb_valid;
    logic [45:0] disturb_address;
    logic [19:0] disturb_length;

    assign request_valid[1:0]      = disturb_valid;
    assign request_write[1:0]      = 2'b00;
    assign request_address[0 +: 46] = disturb_address;
    assign request_length[0 +: 20]  = disturb_length;

    always @(posedge mem_clock)
        if (mem_reset) begin
            disturb_valid   <= 2'b00;
            disturb_address <= '0;
            disturb_length  <= '0;
        end else begin
            disturb_random = xorshift(disturb_random ^ seed);
            for (int p = 0; p < 2; p++) begin
                if (disturb_valid[p] && request_ready[p])
                    disturb_valid[p] <= 1'b0;
                else if (!disturb_valid[p] &&
                         int'(disturb_random[6:0]) < (p == 0 ? disturb_pass : disturb_packet)) begin
                    // 128-word reads in slots 12 to 15, which no frame uses
                    disturb_valid[p] <= 1'b1;
                    disturb_address[23*p +: 23] <= {2'b11, disturb_random[19:12], disturb_random[22:21], 7'd0, 4'd0};
                    disturb_length[10*p +: 10]  <= 10'd128;
                end
            end
        end

    int memory_errors;
    assign memory_errors = model.errors;

    task automatic poke(input logic [22:0] word_address, input logic [31:0] value);
        model.corrupt(model_index(word_address), value);
    endtask
`endif

    // ========================================================================
    // Unit under test
    // ========================================================================

    logic [3:0]  frame_valid, frame_ready, frame_restart, frame_done;
    logic [15:0] frame_slot, done_slot;
    logic [3:0]  frame_left, restart_held;
    logic        mem_freeze, mem_clear, mem_frozen, mem_cleared, format_error;
    logic        tx_freeze, tx_clear, tx_frozen, tx_cleared;
    logic        dg_valid, dg_first, dg_last;
    logic [1:0]  dg_ready;
    logic [7:0]  dg_data;
    logic [3:0]  frames_sent, deadline_missed;
    logic        pacing_overrun;

    stream_top #(
        .DESCRIPTOR_OFFSET(DESCRIPTOR_OFFSET),
        .TABLE_OFFSET   (TABLE_OFFSET),
        .STREAM_OFFSET  (STREAM_OFFSET),
        .CODED_OFFSET   (CODED_OFFSET),
        .PACE_WINDOW    (PACE_WINDOW),
        .DEADLINE       (DEADLINE)
    ) dut (
        .mem_clock             (mem_clock),
        .mem_reset             (mem_reset),
        .frame_valid           (frame_valid),
        .frame_ready           (frame_ready),
        .frame_slot            (frame_slot),
        .frame_restart         (frame_restart),
        .frame_done            (frame_done),
        .done_slot             (done_slot),
        .frame_left            (frame_left),
        .restart_held          (restart_held),
        .packet_request_valid  (request_valid[2]),
        .packet_request_ready  (request_ready[2]),
        .packet_request_address(request_address[2*23 +: 23]),
        .packet_request_length (request_length[2*10 +: 10]),
        .packet_read_valid     (read_valid[2]),
        .body_request_valid    (request_valid[3]),
        .body_request_ready    (request_ready[3]),
        .body_request_address  (request_address[3*23 +: 23]),
        .body_request_length   (request_length[3*10 +: 10]),
        .body_read_valid       (read_valid[3]),
        .read_data             (read_data),
        .mem_freeze            (mem_freeze),
        .mem_clear             (mem_clear),
        .mem_frozen            (mem_frozen),
        .mem_cleared           (mem_cleared),
        .format_error          (format_error),
        .tx_clock              (tx_clock),
        .tx_reset              (tx_reset),
        .dg_valid              (dg_valid),
        .dg_ready              (dg_ready),
        .dg_first              (dg_first),
        .dg_last               (dg_last),
        .dg_data               (dg_data),
        .frames_sent           (frames_sent),
        .deadline_missed       (deadline_missed),
        .pacing_overrun        (pacing_overrun),
        .tx_freeze             (tx_freeze),
        .tx_clear              (tx_clear),
        .tx_frozen             (tx_frozen),
        .tx_cleared            (tx_cleared)
    );

    assign request_write[3:2] = 2'b00;

    // ========================================================================
    // Frames and slots
    // ========================================================================

    int          frame_count;
    int          frame_channel   [0:MAX_FRAMES-1];
    int          frame_number    [0:MAX_FRAMES-1];
    int          frame_slot_of   [0:MAX_FRAMES-1];
    int          frame_ready_at  [0:MAX_FRAMES-1];
    int          frame_restart_of[0:MAX_FRAMES-1];
    logic [31:0] frame_timestamp [0:MAX_FRAMES-1];
    int          frame_datagrams [0:MAX_FRAMES-1];
    int          frame_received  [0:MAX_FRAMES-1];   // next datagram index expected
    int          frame_state     [0:MAX_FRAMES-1];   // 0 waiting, 1 presented, 2 done, 3 lost
    logic [11:0] slot_busy;
    int          slot_frame      [0:11];             // last frame presented in the slot
    int          next_frame      [0:3];
    int          presenting      [0:3];
    int          mem_cycle = 0;
    int          tx_cycle  = 0;
    int          mem_resets = 0, tx_resets = 0;
    logic        hold_frames = 1'b0;
    logic        reset_active = 1'b0;

    task automatic read_frames();
        int    fd, status, channel, number, slot, ready, restart, datagrams;
        logic [31:0] timestamp;
        string image;
        fd = $fopen({directory, "/frames.txt"}, "r");
        if (fd == 0) begin
            $display("FAIL cannot open %s/frames.txt", directory);
            $finish;
        end
        status = $fscanf(fd, "%d\n", frame_count);
        for (int f = 0; f < frame_count; f++) begin
            status = $fscanf(fd, "%d %d %d %d %d %h %d %s\n", channel, number, slot, ready, restart,
                             timestamp, datagrams, image);
            frame_channel[f]    = channel;
            frame_number[f]     = number;
            frame_slot_of[f]    = slot;
            frame_ready_at[f]   = ready;
            frame_restart_of[f] = restart;
            frame_timestamp[f]  = timestamp;
            frame_datagrams[f]  = datagrams;
            frame_received[f]   = 0;
            frame_state[f]      = 0;
        end
        $fclose(fd);
    endtask

    task automatic load_image(input int f);
        int          fd, status;
        logic [31:0] offset, value;
        logic [22:0] word_address;
        fd = $fopen($sformatf("%s/image_c%0d_f%0d.txt", directory, frame_channel[f], frame_number[f]), "r");
        if (fd == 0) begin
            $display("FAIL cannot open the image of frame %0d", f);
            $finish;
        end
        while (!$feof(fd)) begin
            status = $fscanf(fd, "%h %h\n", offset, value);
            if (status == 2) begin
                word_address = {4'(frame_slot_of[f]), offset[18:0]};
                poke(word_address, value);
            end
        end
        $fclose(fd);
    endtask

    // the frame that a channel presents next, or -1
    function int pending_frame(input int channel);
        for (int f = 0; f < frame_count; f++)
            if (frame_channel[f] == channel && frame_state[f] == 0)
                return f;
        return -1;
    endfunction

    always @(posedge mem_clock) begin
        mem_cycle <= mem_cycle + 1;
        if (mem_reset) begin
            frame_valid <= '0;
            for (int c = 0; c < 4; c++)
                presenting[c] = -1;
        end else begin
            for (int c = 0; c < 4; c++) begin
                if (frame_done[c]) begin
                    int s;
                    s = int'(done_slot[4*c +: 4]);
                    slot_busy[s] = 1'b0;
                    $fdisplay(log_file, "D %0d %0d %0d", tx_cycle, c, s);
                end
                if (presenting[c] >= 0 && frame_valid[c] && frame_ready[c]) begin
                    frame_valid[c] <= 1'b0;
                    presenting[c]  = -1;
                end else if (presenting[c] < 0 && !hold_frames && !reset_active && initialized) begin
                    int f;
                    f = pending_frame(c);
                    if (f >= 0 && mem_cycle >= frame_ready_at[f] && !slot_busy[frame_slot_of[f]] &&
                        !(mem_reset_frame >= 0 && frame_number[f] >= mem_reset_frame && mem_resets == 0)) begin
                        load_image(f);
                        slot_busy[frame_slot_of[f]] = 1'b1;
                        slot_frame[frame_slot_of[f]] = f;
                        frame_state[f] = 1;
                        presenting[c]  = f;
                        frame_valid[c]  <= 1'b1;
                        frame_slot[4*c +: 4] <= 4'(frame_slot_of[f]);
                        frame_restart[c] <= frame_restart_of[f] != 0;
                    end
                end
            end
        end
    end

    // ========================================================================
    // Restart flags held by the walker
    // ========================================================================

    // A queued frame holds its restart flag, and a taken frame holds it until
    // its first datagram is built. restart_held gives the value after the
    // clock edge. +held_plant=1 drops the flag at the take instead.
    logic [3:0] held_queue  [0:3];
    int         held_head   [0:3];
    int         held_tail   [0:3];
    logic [3:0] held_active;
    int         held_errors = 0;
    int         held_cycles = 0;
    int         held_at_reset = 0;

    always @(posedge mem_clock)
        if (mem_reset) begin
            held_active = '0;
            for (int c = 0; c < 4; c++) begin
                held_queue[c] = '0;
                held_head[c]  = 0;
                held_tail[c]  = 0;
            end
        end else
            for (int c = 0; c < 4; c++) begin
                logic want;
                if (frame_valid[c] && frame_ready[c]) begin
                    held_queue[c][held_tail[c] % 4] = frame_restart[c];
                    held_tail[c]++;
                end
                if (dut.walker.take_frame && dut.walker.pick == 2'(c)) begin
                    held_active[c] = held_queue[c][held_head[c] % 4] && held_plant == 0;
                    held_queue[c][held_head[c] % 4] = 1'b0;
                    held_head[c]++;
                end else if (dut.walker.close_datagram && dut.walker.channel == 2'(c))
                    held_active[c] = 1'b0;
                want = held_queue[c] != '0 || held_active[c];
                if (held_active[c] && held_queue[c] == '0)
                    held_cycles++;
                if (restart_held[c] !== want) begin
                    if (held_errors < 10)
                        $display("FAIL channel %0d restart_held %b at mem cycle %0d, expected %b",
                                 c, restart_held[c], mem_cycle, want);
                    held_errors++;
                end
            end

    // ========================================================================
    // Expected datagrams
    // ========================================================================

    logic [31:0] expected_word [0:EXPECT_WORDS-1];
    int          expected_count;
    int          expected_start [0:EXPECT_DATAGRAMS-1];
    int          expected_bytes [0:EXPECT_DATAGRAMS-1];
    int          expected_frame [0:EXPECT_DATAGRAMS-1];
    int          expected_index [0:EXPECT_DATAGRAMS-1];

    task automatic read_expected();
        int fd, status, channel, number, index, bytes, words, position;
        logic [31:0] value;
        fd = $fopen({directory, "/expected.txt"}, "r");
        status = $fscanf(fd, "%d\n", expected_count);
        position = 0;
        for (int d = 0; d < expected_count; d++) begin
            status = $fscanf(fd, "%d %d %d %d\n", channel, number, index, bytes);
            expected_start[d] = position;
            expected_bytes[d] = bytes;
            expected_index[d] = index;
            expected_frame[d] = -1;
            for (int f = 0; f < frame_count; f++)
                if (frame_channel[f] == channel && frame_number[f] == number)
                    expected_frame[d] = f;
            words = (bytes + 3) / 4;
            for (int w = 0; w < words; w++) begin
                status = $fscanf(fd, "%h", value);
                expected_word[position + w] = value;
            end
            position += words;
        end
        $fclose(fd);
    endtask

    function int find_expected(input int f, input int index);
        for (int d = 0; d < expected_count; d++)
            if (expected_frame[d] == f && expected_index[d] == index)
                return d;
        return -1;
    endfunction

    function logic [7:0] expected_byte(input int d, input int position);
        logic [31:0] word;
        word = expected_word[expected_start[d] + position / 4];
        return word[31 - 8 * (position % 4) -: 8];
    endfunction

    // ========================================================================
    // MAC models: ready, busy for the wire time, random holds
    // ========================================================================

    int          busy_until [0:1];
    logic [31:0] mac_random = 32'h9E37_79B9;
    logic        in_datagram;
    int          datagram_started;

    // ========================================================================
    // Capture and compare
    // ========================================================================

    logic [7:0] received [0:2047];
    int         stream_count;
    int         mismatches = 0, order_errors = 0, protocol_errors = 0, datagrams_seen = 0;
    int         sent_count [0:3];
    int         missed_count [0:3];
    int         repeats = 0, cuts = 0, presented_waits = 0, left_whole = 0;

    initial
        for (int c = 0; c < 4; c++) begin
            sent_count[c]   = 0;
            missed_count[c] = 0;
        end

    task automatic close_datagram();
        int channel, f, index, d, offset;
        logic [31:0] timestamp;
        channel   = int'(received[0]);
        timestamp = {received[28], received[29], received[30], received[31]};
        offset    = int'({received[41], received[42], received[43]});
        index     = offset / 1400;
        f = -1;
        for (int g = 0; g < frame_count; g++)
            if (frame_channel[g] == channel && frame_timestamp[g] == timestamp)
                f = g;
        d = f >= 0 ? find_expected(f, index) : -1;
        datagrams_seen++;
        if (d < 0) begin
            mismatches++;
            $display("FAIL datagram with channel %0d timestamp %h offset %0d matches no frame",
                     channel, timestamp, offset);
            return;
        end
        if (stream_count != expected_bytes[d]) begin
            mismatches++;
            $display("FAIL frame %0d datagram %0d has %0d bytes, expected %0d", f, index,
                     stream_count, expected_bytes[d]);
        end else
            for (int b = 0; b < stream_count; b++)
                if (received[b] !== expected_byte(d, b)) begin
                    mismatches++;
                    if (mismatches < 20)
                        $display("FAIL frame %0d datagram %0d byte %0d is %h, expected %h", f, index,
                                 b, received[b], expected_byte(d, b));
                end

        // order within the channel
        if (index == frame_received[f]) begin
            frame_received[f]++;
        end else if (index < frame_received[f] && tx_resets > 0 && index >= frame_received[f] - 3) begin
            repeats++;
            frame_received[f] = index + 1;
        end else begin
            order_errors++;
            $display("FAIL frame %0d datagram %0d out of order, expected %0d", f, index,
                     frame_received[f]);
        end
        for (int g = 0; g < f; g++)
            if (frame_channel[g] == channel && frame_state[g] != 2 && frame_state[g] != 3) begin
                order_errors++;
                $display("FAIL frame %0d sent while frame %0d of the channel is open", f, g);
            end
        if (frame_received[f] == frame_datagrams[f])
            frame_state[f] = 2;
        $fdisplay(log_file, "S %0d %0d %0d %0d %0d", datagram_started, channel, frame_number[f],
                  index, stream_count);
    endtask

    always @(posedge tx_clock) begin
        tx_cycle     <= tx_cycle + 1;
        if (tx_reset) begin
            in_datagram   = 1'b0;
            stream_count  = 0;
            busy_until[0] = 0;
            busy_until[1] = 0;
            dg_ready     <= 2'b00;
        end else begin
            // capture: a datagram starts where valid, first and both readies meet
            if (dg_valid && dg_first && dg_ready == 2'b11) begin
                if (in_datagram) begin
                    protocol_errors++;
                    $display("FAIL dg_first inside a datagram");
                end
                in_datagram      = 1'b1;
                stream_count     = 0;
                datagram_started = tx_cycle;
                busy_until[0]    = tx_cycle + 100000;
                busy_until[1]    = tx_cycle + 100000;
            end else if (dg_valid && !in_datagram) begin
                if (!dg_first) begin
                    protocol_errors++;
                    $display("FAIL byte outside a datagram");
                end
                presented_waits++;
            end
            if (in_datagram && !dg_valid) begin
                protocol_errors++;
                $display("FAIL gap inside a datagram at byte %0d", stream_count);
                in_datagram = 1'b0;
            end
            if (dg_valid && in_datagram) begin
                if (stream_count > 0 && dg_first) begin
                    protocol_errors++;
                    $display("FAIL dg_first inside a datagram");
                end
                if (stream_count < 2048)
                    received[stream_count] = dg_data;
                stream_count++;
                if (stream_count == 4) begin
                    // each port is busy for its wire time, sometimes longer
                    mac_random = xorshift(mac_random ^ seed);
                    for (int m = 0; m < 2; m++) begin
                        busy_until[m] = datagram_started + 86 + int'({received[2], received[3]}) - 20;
                        if (int'(mac_random[8*m +: 7]) < stall_percent)
                            busy_until[m] += int'(mac_random[16 +: 12]) % (stall_max + 1);
                    end
                end
                if (dg_last) begin
                    in_datagram = 1'b0;
                    close_datagram();
                end
            end
            if (!dg_valid && (dg_first || dg_last)) begin
                protocol_errors++;
                $display("FAIL first or last without valid");
            end

            // a hold while idle, as an ARP reply in a gap would cause, even with a first byte waiting
            mac_random = xorshift(mac_random ^ 32'h5bd1e995);
            for (int m = 0; m < 2; m++) begin
                if (!in_datagram && dg_ready[m] && int'(mac_random[8*m +: 7]) < drop_percent)
                    busy_until[m] = tx_cycle + 84;
                dg_ready[m] <= in_datagram ? !(dg_valid && dg_last) : tx_cycle >= busy_until[m];
            end

            for (int c = 0; c < 4; c++) begin
                if (frames_sent[c]) begin
                    sent_count[c]++;
                    $fdisplay(log_file, "F %0d %0d", tx_cycle, c);
                end
                if (deadline_missed[c]) begin
                    missed_count[c]++;
                    $fdisplay(log_file, "M %0d %0d", tx_cycle, c);
                end
            end
        end
    end

    // pacing trace: frame origins, visible datagrams, free ports
    logic [11:0] committed_before;
    logic        ports_before;

    always @(posedge tx_clock)
        if (!tx_reset) begin
            if (dut.scheduler.push)
                $fdisplay(log_file, "A %0d %0d", tx_cycle, dut.scheduler.push_channel);
            for (int c = 0; c < 4; c++)
                if (dut.scheduler.committed[3*c +: 3] != committed_before[3*c +: 3])
                    $fdisplay(log_file, "V %0d %0d", tx_cycle, c);
            if (&dg_ready && !ports_before)
                $fdisplay(log_file, "R %0d", tx_cycle);
            committed_before <= dut.scheduler.committed;
            ports_before     <= &dg_ready;
        end

    // ========================================================================
    // Domain resets, in the order the host controller uses
    // ========================================================================

    // A frame seen whole on the wire whose slot is still held must show
    // frame_left, and no other, once the sent counts have crossed.
    task automatic check_frame_left();
        for (int c = 0; c < 4; c++) begin
            logic whole;
            whole = 1'b0;
            for (int f = 0; f < frame_count; f++)
                if (frame_channel[f] == c && frame_state[f] == 2 && slot_busy[frame_slot_of[f]] &&
                    slot_frame[frame_slot_of[f]] == f)
                    whole = 1'b1;
            if (frame_left[c] !== whole) begin
                protocol_errors++;
                $display("FAIL channel %0d frame_left %b at the mem reset, expected %b", c,
                         frame_left[c], whole);
            end
            if (whole)
                left_whole++;
        end
    endtask

    // the slot manager frees every slot the assembler held
    task automatic release_slots();
        for (int f = 0; f < frame_count; f++)
            if (frame_state[f] == 1) begin
                frame_state[f] = 3;
                slot_busy[frame_slot_of[f]] = 1'b0;
                cuts++;
            end else if (frame_state[f] == 2)
                slot_busy[frame_slot_of[f]] = 1'b0;
    endtask

    task automatic domain_reset(input logic of_mem);
        reset_active = 1'b1;
        mem_freeze = 1'b1;
        tx_freeze  = 1'b1;
        wait (mem_frozen && tx_frozen);
        if (of_mem) begin
            repeat (16) @(posedge mem_clock);
            check_frame_left();
            @(posedge mem_clock);
            for (int c = 0; c < 4; c++)
                if (restart_held[c])
                    held_at_reset++;
            mem_reset = 1'b1;
            release_slots();
            repeat (20) @(posedge mem_clock);
            mem_reset = 1'b0;
            mem_resets++;
            wait (initialized);
        end else begin
            @(posedge tx_clock);
            tx_reset = 1'b1;
            repeat (20) @(posedge tx_clock);
            tx_reset = 1'b0;
            tx_resets++;
        end
        $fdisplay(log_file, "X %0d %0d", tx_cycle, of_mem);
        mem_clear = 1'b1;
        tx_clear  = 1'b1;
        wait (mem_cleared && tx_cleared);
        repeat (4) @(posedge mem_clock);
        mem_freeze = 1'b0;
        tx_freeze  = 1'b0;
        mem_clear  = 1'b0;
        tx_clear   = 1'b0;
        reset_active = 1'b0;
    endtask

    // Both domains closed together and reset in the given order: 1 eth_tx
    // first, 2 mem first, 3 in the same cycle, 4 eth_tx alone and then mem
    // once the crossing has cleared but before it opens. The frame_left check
    // stands for the held count that the host takes as mem's reset is asserted.
    task automatic both_reset(input int order);
        reset_active = 1'b1;
        mem_freeze = 1'b1;
        tx_freeze  = 1'b1;
        wait (mem_frozen && tx_frozen);
        @(posedge tx_clock);
        if (order == 1) begin
            tx_reset = 1'b1;
            repeat (both_gap) @(posedge mem_clock);
        end else if (order == 4) begin
            tx_reset = 1'b1;
            repeat (20) @(posedge tx_clock);
            tx_reset = 1'b0;
            mem_clear = 1'b1;
            tx_clear  = 1'b1;
            wait (mem_cleared && tx_cleared);
            repeat (4) @(posedge mem_clock);
            mem_clear = 1'b0;
            tx_clear  = 1'b0;
            repeat (both_gap) @(posedge mem_clock);
        end else
            repeat (16) @(posedge mem_clock);
        check_frame_left();
        @(posedge mem_clock);
        mem_reset = 1'b1;
        if (order == 3)
            tx_reset = 1'b1;
        release_slots();
        if (order == 2) begin
            repeat (both_gap) @(posedge tx_clock);
            tx_reset = 1'b1;
        end
        repeat (20) @(posedge mem_clock);
        mem_reset = 1'b0;
        tx_reset  = 1'b0;
        mem_resets++;
        tx_resets++;
        wait (initialized);
        $fdisplay(log_file, "X %0d 1", tx_cycle);
        mem_clear = 1'b1;
        tx_clear  = 1'b1;
        wait (mem_cleared && tx_cleared);
        repeat (4) @(posedge mem_clock);
        mem_freeze = 1'b0;
        tx_freeze  = 1'b0;
        mem_clear  = 1'b0;
        tx_clear   = 1'b0;
        reset_active = 1'b0;
    endtask

    // walker halted while a planned header word waited
    logic running_before = 1'b0;
    int   planned_halts  = 0;

    always @(posedge mem_clock) begin
        running_before <= dut.walker.running;
        if (running_before && !dut.walker.running && dut.walker.header_planned)
            planned_halts++;
    end

    // ========================================================================
    // Run
    // ========================================================================

    // last grant on each memory port
    int last_grant [0:3];
    initial for (int p = 0; p < 4; p++) last_grant[p] = 0;
    always @(posedge mem_clock)
        for (int p = 0; p < 4; p++)
            if (request_valid[p] && request_ready[p])
                last_grant[p] = mem_cycle;

    // state of the unit when a run times out
    task automatic report_state();
        $display("timeout: mem cycle %0d, last grants %0d %0d %0d %0d, requests %b", mem_cycle,
                 last_grant[0], last_grant[1], last_grant[2], last_grant[3], request_valid);
        $display("timeout: walker state %0d phase %0d plan %0d channel %0d left %0d active %b complete %b",
                 dut.walker.state, dut.walker.current.phase, dut.walker.plan, dut.walker.channel,
                 dut.walker.datagram_left, dut.walker.active, dut.walker.complete);
        $display("timeout: packet valid %b body valid %b stream reserved %0d count %0d body reserved %0d count %0d",
                 dut.packet_request_valid, dut.body_request_valid, dut.walker.stream_reserved,
                 dut.walker.stream_count, dut.walker.body_reserved, dut.body_count);
        $display("timeout: packer state %0d runs %0d, scheduler state %0d active %b released %b waiting %b",
                 dut.packer.state, dut.run_count, dut.scheduler.state, dut.scheduler.active,
                 dut.scheduler.released, dut.scheduler.waiting);
        for (int c = 0; c < 4; c++)
            $display("timeout: channel %0d walked %0d confirmed %0d room %b queue %0d committed %0d taken %0d",
                     c, dut.walker.walked[c], dut.walker.confirmed[c], dut.walker.room_ok[c],
                     dut.walker.queue_count[c], dut.scheduler.committed[3*c +: 3], dut.scheduler.taken[c]);
    endtask

    function logic all_resolved();
        for (int f = 0; f < frame_count; f++)
            if (frame_state[f] != 2 && frame_state[f] != 3)
                return 1'b0;
        return 1'b1;
    endfunction

    initial begin
        int failures, lost;
        frame_valid   = '0;
        frame_slot    = '0;
        frame_restart = '0;
        mem_freeze    = 1'b0;
        mem_clear     = 1'b0;
        tx_freeze     = 1'b0;
        tx_clear      = 1'b0;
        slot_busy     = '0;
        committed_before = '0;
        ports_before  = 1'b0;
        for (int c = 0; c < 4; c++)
            presenting[c] = -1;
        read_frames();
        read_expected();
        $display("stream_tb: %0d frames, %0d datagrams from %s", frame_count, expected_count, directory);

        repeat (10) @(posedge mem_clock);
        mem_reset = 1'b0;
        tx_reset  = 1'b0;

        fork
            begin
                if (tx_reset_at >= 0) begin
                    wait (tx_cycle >= tx_reset_at);
                    domain_reset(1'b0);
                end
            end
            begin
                // an eth_tx reset while a planned header word waits
                if (tx_reset_planned >= 0) begin
                    wait (tx_cycle >= tx_reset_planned);
                    do
                        @(posedge mem_clock);
                    while (!(dut.walker.header_planned &&
                             !(dut.walker.room && dut.walker.head_ready)) &&
                           !all_resolved() && tx_cycle < timeout);
                    if (!all_resolved() && tx_cycle < timeout)
                        domain_reset(1'b0);
                    if (planned_halts == 0) begin
                        protocol_errors++;
                        $display("FAIL the eth_tx reset found no planned header word at the halt");
                    end
                end
            end
            begin
                if (mem_reset_frame >= 0 && both_order != 0) begin
                    // The last frame of channel 0 ahead of the reset frame is the
                    // victim. At 0 its first datagram has left and the others wait
                    // for their release, at 1 its last datagram is not yet built,
                    // and at 2 its last datagram is on the wire.
                    int victim;
                    victim = -1;
                    for (int f = 0; f < frame_count; f++)
                        if (frame_channel[f] == 0 && frame_number[f] < mem_reset_frame)
                            victim = f;
                    if (both_when == 1)
                        do
                            @(posedge mem_clock);
                        while (!(frame_state[victim] == 1 && dut.walker.active[0] &&
                                 !dut.walker.complete[0]) && tx_cycle < timeout);
                    else begin
                        wait (frame_received[victim] >= 1 || tx_cycle >= timeout);
                        if (both_when == 2)
                            do
                                @(posedge tx_clock);
                            while (!(dut.scheduler.state == 2'd2 && dut.scheduler.last) &&
                                   tx_cycle < timeout);
                        else
                            repeat (both_delay) @(posedge tx_clock);
                    end
                    if (frame_state[victim] != 1) begin
                        protocol_errors++;
                        $display("FAIL frame %0d was not in flight when the resets began", victim);
                    end
                    both_reset(both_order);
                end else if (mem_reset_frame >= 0) begin
                    // every frame before the reset frame presented, then reset mid-traffic
                    wait (initialized);
                    for (int f = 0; f < frame_count; f++)
                        if (frame_number[f] < mem_reset_frame)
                            wait (frame_state[f] != 0);
                    repeat (mem_reset_delay) @(posedge mem_clock);
                    // optionally while the last datagram of a frame is on the wire
                    if (mem_reset_on_last != 0)
                        do
                            @(posedge tx_clock);
                        while (!(dut.scheduler.state == 2'd2 && dut.scheduler.last) && tx_cycle < timeout);
                    domain_reset(1'b1);
                end
            end
            begin
                wait (all_resolved() || tx_cycle >= timeout);
            end
        join

        repeat (2000) @(posedge tx_clock);
        if (!all_resolved())
            report_state();
        lost = 0;
        for (int f = 0; f < frame_count; f++)
            if (frame_state[f] != 2) begin
                if (frame_state[f] == 3 && mem_resets > 0 && frame_number[f] < mem_reset_frame)
                    lost++;
                else begin
                    order_errors++;
                    $display("FAIL frame %0d (channel %0d number %0d) has %0d of %0d datagrams",
                             f, frame_channel[f], frame_number[f], frame_received[f],
                             frame_datagrams[f]);
                end
            end
`ifndef STREAM_MEMORY_MODEL
        model.final_check();
`endif
        failures = mismatches + order_errors + protocol_errors + memory_errors + int'(request_error) +
                   int'(format_error) + int'(pacing_overrun) + held_errors;
        for (int c = 0; c < 4; c++)
            $fdisplay(log_file, "C %0d %0d %0d", c, sent_count[c], missed_count[c]);
        $fdisplay(log_file, "E %0d", tx_cycle);
        $fclose(log_file);
        $display("stream_tb: %0d datagrams, %0d repeats, %0d frames lost, tx cycles %0d, first bytes held %0d cycles",
                 datagrams_seen, repeats, lost, tx_cycle, presented_waits);
        $display("stream_tb: %0d frames left whole with their slot held at a mem reset", left_whole);
        $display("stream_tb: restart flag of an active frame held %0d cycles, %0d flag errors",
                 held_cycles, held_errors);
        $display("stream_tb: %0d restart flags held at a mem reset", held_at_reset);
        $display("stream_tb: mismatches %0d order %0d protocol %0d memory %0d request_error %0d format %0d overrun %0d",
                 mismatches, order_errors, protocol_errors, memory_errors, request_error, format_error,
                 pacing_overrun);
        if (failures == 0)
            $display("PASS");
        else
            $display("FAIL %0d", failures);
        $finish;
    end

endmodule
