// ============================================================================
// host_registers.sv : register file, commit copy, snapshots and counters
// ============================================================================

module host_registers
    import pcrd_regs_pkg::*;
#(
    parameter int COUNT_BITS     = 12,
    parameter int WATER_BITS     = 10,
    parameter int OCCUPANCY_BITS = 23,
    parameter int RATE_BITS      = 18,
    parameter int EVENT_BITS     = 4,
    // counter slots fed by an event count of EVENT_BITS, slot k = channel * 8 + counter
    parameter logic [31:0] EVENT_SLOTS = 32'hA3A3_A3A3,
    // event slots whose count arrives in Gray code
    parameter logic [31:0] GRAY_SLOTS  = 32'hA3A3_A3A3
) (
    input  logic                        clock,
    input  logic                        reset,
    output logic                        ready,

    // SPI side
    input  logic [15:0]                 register_address,
    input  logic                        write_valid,
    input  logic [31:0]                 write_data,
    input  logic                        read_request,
    output logic [31:0]                 read_data,
    input  logic                        read_consume,

    // snapshot streams, sets 0 to 3 are the channels and set 4 the port set
    input  logic [4:0]                  stream_request,
    input  logic [4:0]                  stream_acknowledge,
    input  logic [4:0]                  stream_flush,
    output logic [4:0]                  stream_send,
    output logic [5*32-1:0]             stream_data,
    output logic [5*6-1:0]              stream_index,
    output logic [4:0]                  stream_last,

    // counters, slot k = channel * 8 + counter
    input  logic [32*COUNT_BITS-1:0]    count_value,
    input  logic [31:0]                 count_valid,
    input  logic [7:0]                  dropped_offset,
    output logic                        count_taken,

    // sampled values
    input  logic [3:0]                  water_strobe,
    input  logic [4*WATER_BITS-1:0]     water_sample,
    input  logic                        occupancy_strobe,
    input  logic [OCCUPANCY_BITS-1:0]   occupancy_last,
    input  logic [OCCUPANCY_BITS-1:0]   occupancy_peak,
    input  logic [4*32-1:0]             alloc_cycles,
    output logic [1:0]                  rate_select,
    input  logic [RATE_BITS-1:0]        link_clock_rate,

    // status
    input  logic                        pll_locked,
    input  logic [3:0]                  link_aligned,
    input  logic [3:0]                  link_running,
    input  logic [DOMAINS-1:0]          domain_in_reset,
    input  logic [1:0]                  phy_link_up,

    // controls
    output logic [DOMAINS:0]            domain_reset,
    output logic                        queue_overflow,
    output logic [3:0]                  committed_enable,
    output logic                        irq,
    output logic                        mdio_start,
    output logic [31:0]                 mdio_command,
    input  logic                        mdio_busy,
    input  logic [15:0]                 mdio_read_data
);

    localparam logic [DOMAINS:0] DOMAIN_RESET_INIT = 1 << PHY_RESET_BIT;

    // The SPI slave names the written and the fetched word on one address,
    // so both decode from the same bus.
    logic [15:0] write_address;
    logic [15:0] read_address;
    assign write_address = register_address;
    assign read_address  = register_address;

    localparam int SETS         = 5;
    localparam int PORT_SET     = 4;
    localparam int QUEUE_DEPTH  = 2;
    localparam int PORT_COPY    = 6;
    localparam int CHANNEL_SET_WORDS = 57;

    localparam logic [6:0] PORT_STAGING  = 7'h68;
    localparam logic [6:0] COUNTER_WORDS = 7'h70;
    localparam logic [6:0] PREVIOUS_WORDS = 7'h78;
    localparam logic [5:0] PORT_COMMITTED = 6'd57;

    localparam logic [1:0] ENTRY_STAGE  = 2'd0;
    localparam logic [1:0] ENTRY_COMMIT = 2'd1;
    localparam logic [1:0] ENTRY_REFUSE = 2'd2;

    // ========================================================================
    // Address functions
    // ========================================================================

    function automatic logic [31:0] staging_default(input logic [1:0] channel,
                                                    input logic [6:0] offset);
        logic [31:0] value;
        value = 32'd0;
        if (offset == OFFSET_CONTROL[6:0])
            value = 32'h0005_0040;
        else if (offset == OFFSET_GEOMETRY[6:0])
            value = 32'h0438_0780;
        else if (offset >= 7'h10 && offset <= 7'h12)
            value = 32'd78125;
        else if (offset == 7'h13)
            value = 32'd390625;
        else if (offset >= 7'h14 && offset <= 7'h1F)
            value = MIN_BUDGET;
        else if (offset >= 7'h20 && offset <= 7'h4F)
            value = 32'h0000_1000;
        else if (offset >= 7'h50 && offset <= 7'h5F)
            value = 32'h0000_0048;
        else if (offset == OFFSET_SSRC[6:0])
            value = 32'h4C41_4F00 | {30'd0, channel};
        else if (offset == OFFSET_RTP[6:0])
            value = 32'd98;
        else if (offset == OFFSET_DEST_MAC_HIGH[6:0])
            value = 32'h0000_0100;
        else if (offset == OFFSET_DEST_MAC_LOW[6:0])
            value = 32'h5E00_0001 + {30'd0, channel};
        else if (offset == OFFSET_DEST_IP[6:0])
            value = 32'hEF00_0001 + {30'd0, channel};
        else if (offset == OFFSET_UDP_PORTS[6:0])
            value = 32'h138C_138C;
        else if (offset == OFFSET_IP_FIELDS[6:0])
            value = 32'h0000_2210;
        else if (channel == 2'd0 && offset == PORT_STAGING + 7'd0)
            value = 32'h0000_0200;
        else if (channel == 2'd0 && offset == PORT_STAGING + 7'd1)
            value = 32'h4C41_4F00;
        else if (channel == 2'd0 && offset == PORT_STAGING + 7'd2)
            value = 32'hC0A8_0A0A;
        else if (channel == 2'd0 && offset == PORT_STAGING + 7'd3)
            value = 32'h0000_0200;
        else if (channel == 2'd0 && offset == PORT_STAGING + 7'd4)
            value = 32'h4C41_4F01;
        else if (channel == 2'd0 && offset == PORT_STAGING + 7'd5)
            value = 32'hC0A8_0A0B;
        return value;
    endfunction

    // staged channel offsets, 0x00, 0x01, 0x10 to 0x5F and 0x60 to 0x66
    function automatic logic staged_offset(input logic [6:0] offset);
        casez (offset)
            7'b000_000?, 7'b001_????, 7'b010_????, 7'b011_????, 7'b100_????,
            7'b101_????, 7'b110_0???: return offset != 7'h67;
            default:                  return 1'b0;
        endcase
    endfunction

    // write mask of a staged channel offset
    function automatic logic [31:0] staging_mask(input logic [6:0] offset);
        casez (offset)
            7'h00:                                          return 32'h003F_71F1;
            7'b010_????, 7'b011_????, 7'b100_????, 7'b101_????,
            7'h62:                                          return 32'h0000_FFFF;
            7'h61:                                          return 32'hFFFF_007F;
            7'h66:                                          return 32'h0000_3FFF;
            default:                                        return 32'hFFFF_FFFF;
        endcase
    endfunction

    // staging offset of the word packed into committed word i of a channel set
    function automatic logic [6:0] copy_offset(input logic [6:0] step);
        // offsets 0x10 to 0x66 follow each other, 14 above their step
        return step < 7'd2 ? step : step + 7'd14;
    endfunction

    // port staging words, 0x68 to 0x6D of channel 0, by their word pair
    function automatic logic [2:0] set_of(input logic [8:1] pair);
        if (pair[8:7] == 2'd0 && pair[6:3] == PORT_STAGING[6:3] && pair[2:1] != 2'b11)
            return 3'd4;
        return {1'b0, pair[8:7]};
    endfunction

    // packed committed default, bank 0
    function automatic logic [31:0] committed_default(input logic [1:0] channel,
                                                      input logic [5:0] word);
        logic [31:0] value;
        value = 32'd0;
        if (word < 6'd18)
            value = staging_default(channel, copy_offset({1'b0, word}));
        else if (word < 6'd42)
            value = 32'h1000_1000;
        else if (word < 6'd50)
            value = 32'h0048_0048;
        else if (word < PORT_COMMITTED)
            value = staging_default(channel, 7'h60 + {1'b0, word - 6'd50});
        else if (channel == 2'd0 && word < PORT_COMMITTED + 6'd6)
            value = staging_default(2'd0, PORT_STAGING + {1'b0, word - PORT_COMMITTED});
        return value;
    endfunction

    // ========================================================================
    // Memories
    // ========================================================================

    // staging sets, port staging and counters
    (* no_rw_check *) logic [31:0] staging_memory [0:511];
    logic        staging_write;
    logic [8:0]  staging_write_address;
    logic [31:0] staging_write_data;
    logic        staging_read;
    logic [8:0]  staging_read_address;
    logic [31:0] staging_read_data;

    always_ff @(posedge clock) begin
        if (staging_write)
            staging_memory[staging_write_address] <= staging_write_data;
        if (staging_read)
            staging_read_data <= staging_memory[staging_read_address];
    end

    // committed sets, two banks a set
    (* no_rw_check *) logic [31:0] committed_memory [0:511];
    logic [1:0]  committed_write;
    logic [8:0]  committed_write_address;
    logic [31:0] committed_write_data;
    logic        committed_read;
    logic [8:0]  committed_read_address;
    logic [31:0] committed_read_data;

    // halfword write enables
    always_ff @(posedge clock) begin
        if (committed_write[0])
            committed_memory[committed_write_address][15:0] <= committed_write_data[15:0];
        if (committed_write[1])
            committed_memory[committed_write_address][31:16] <= committed_write_data[31:16];
        if (committed_read)
            committed_read_data <= committed_memory[committed_read_address];
    end

`ifndef SYNTHESIS
    always @(posedge clock)
        if (|committed_write && committed_read && committed_write_address == committed_read_address)
            $error("host_registers: committed word %0d read as it is written",
                   committed_read_address);
`endif

    // ========================================================================
    // Reset values
    // ========================================================================

    // The host domain is reset only at configuration, so the reset values of
    // the sets are the initial contents of the two memories.
    initial
        for (int a = 0; a < 512; a++) begin
            staging_memory[a]   = a[6:4] == 3'b111 ? 32'd0 :
                                  staging_default(2'(a >> 7), 7'(a));
            committed_memory[a] = a[6] ? 32'd0 : committed_default(2'(a >> 7), 6'(a));
        end

    logic initializing;

    always_ff @(posedge clock or posedge reset)
        if (reset)
            initializing <= 1'b1;
        else
            initializing <= 1'b0;

    assign ready = !initializing;

    // ========================================================================
    // Request decode
    // ========================================================================

    localparam logic [3:0] KIND_NONE           = 4'd0;
    localparam logic [3:0] KIND_CONSTANT       = 4'd1;
    localparam logic [3:0] KIND_STAGED         = 4'd2;
    localparam logic [3:0] KIND_COMMIT         = 4'd3;
    localparam logic [3:0] KIND_COUNTER        = 4'd4;
    localparam logic [3:0] KIND_GLOBAL         = 4'd5;
    localparam logic [3:0] KIND_WATER          = 4'd6;
    localparam logic [3:0] KIND_ALLOC          = 4'd7;
    localparam logic [3:0] KIND_RATE           = 4'd8;
    localparam logic [3:0] KIND_CHANNEL_STATUS = 4'd9;

    function automatic logic [3:0] decode_kind(input logic [15:0] address);
        logic [3:0] kind;
        logic [7:0] offset;
        logic       channel_page;
        offset = address[7:0];
        // pages 1 to 4
        channel_page = address[15:11] == 5'd0 && address[10:8] != 3'd0 &&
                       (address[10:8] == 3'd4 || !address[10]);
        kind = KIND_NONE;
        if (address[15:8] == 8'd0) begin
            case (address)
                REG_ID, REG_VERSION:                     kind = KIND_CONSTANT;
                REG_COMMIT:                              kind = KIND_COMMIT;
                REG_DOMAIN_RESET, REG_STATUS, REG_IRQ_STATUS, REG_IRQ_ENABLE,
                REG_BUS_OCCUPANCY, REG_BUS_OCCUPANCY_PEAK,
                REG_MDIO_COMMAND, REG_MDIO_DATA:         kind = KIND_GLOBAL;
                REG_PORT0_MAC_HIGH, REG_PORT0_MAC_LOW, REG_PORT0_IP,
                REG_PORT1_MAC_HIGH, REG_PORT1_MAC_LOW, REG_PORT1_IP:
                                                         kind = KIND_STAGED;
                default:                                 kind = KIND_NONE;
            endcase
        end else if (channel_page) begin
            if (!offset[7])
                kind = staged_offset(offset[6:0]) ? KIND_STAGED : KIND_NONE;
            else
                case (offset)
                    OFFSET_FRAMES_SENT, OFFSET_FRAMES_DROPPED, OFFSET_CRC_ERRORS,
                    OFFSET_CODE_ERRORS, OFFSET_RECORD_ERRORS, OFFSET_LOSSY_RAISES,
                    OFFSET_LINK_LOSSES, OFFSET_DEADLINE_MISSES: kind = KIND_COUNTER;
                    OFFSET_FIFO_HIGH_WATER:                     kind = KIND_WATER;
                    OFFSET_ALLOC_CYCLES:                        kind = KIND_ALLOC;
                    OFFSET_LINK_CLOCK_RATE:                     kind = KIND_RATE;
                    OFFSET_CHANNEL_STATUS:                      kind = KIND_CHANNEL_STATUS;
                    default:                                    kind = KIND_NONE;
                endcase
        end
        return kind;
    endfunction

    function automatic logic [1:0] channel_of(input logic [1:0] page);
        return page - 2'd1;
    endfunction

    function automatic logic [2:0] counter_slot(input logic [7:0] offset);
        return offset == OFFSET_DEADLINE_MISSES ? 3'd7 : offset[2:0];
    endfunction

    // staging memory address of a staged or counter register
    function automatic logic [8:0] memory_address(input logic [15:0] address);
        logic [2:0] port_word;
        port_word = address[3] ? 3'd3 + {1'b0, address[1:0]} : {1'b0, address[1:0]};
        if (address[15:8] == 8'd0)
            return {2'd0, PORT_STAGING + {4'd0, port_word}};
        if (address[7])
            return {channel_of(address[9:8]), COUNTER_WORDS + {4'd0, counter_slot(address[7:0])}};
        return {channel_of(address[9:8]), address[6:0]};
    endfunction

    function automatic logic [31:0] register_mask(input logic [15:0] address);
        if (address[15:8] == 8'd0)
            return (address == REG_PORT0_MAC_HIGH || address == REG_PORT1_MAC_HIGH) ?
                   32'h0000_FFFF : 32'hFFFF_FFFF;
        return staging_mask(address[6:0]);
    endfunction

    function automatic logic refused_value(input logic [15:0] address, input logic [31:0] data);
        logic [7:0] offset;
        offset = address[7:0];
        if (address[15:8] == 8'd0)
            return 1'b0;
        // MIN_BUDGET fits in the low five bits
        if (offset[7:4] == OFFSET_BUDGET[7:4])
            return data[31:5] == '0 && data[4:0] < MIN_BUDGET[4:0];
        if (offset == OFFSET_CONTROL)
            return data[8:4] == 5'd0 || data[8:4] > 5'(MAX_LAYERS) ||
                   data[14:12] > 3'(MAX_PROGRESSION);
        return 1'b0;
    endfunction

    // ========================================================================
    // Write queue of staged writes and commits
    // ========================================================================

    logic [1:0]  queue_kind    [0:QUEUE_DEPTH-1];
    logic [8:0]  queue_address [0:QUEUE_DEPTH-1];
    logic [31:0] queue_data    [0:QUEUE_DEPTH-1];
    logic        queue_head, queue_tail;
    logic [1:0]  queue_count;
    logic        queue_push, queue_pop;
    logic [1:0]  push_kind;
    logic [8:0]  push_address;
    logic [31:0] push_data;


    logic [3:0]  write_kind;
    assign write_kind = decode_kind(write_address);

    always_comb begin
        queue_push   = 1'b0;
        push_kind    = ENTRY_STAGE;
        push_address = memory_address(write_address);
        push_data    = write_data & register_mask(write_address);
        if (write_valid && ready) begin
            if (write_kind == KIND_STAGED) begin
                queue_push = 1'b1;
                if (refused_value(write_address, write_data)) begin
                    push_kind = ENTRY_REFUSE;
                    push_data = {30'd0, channel_of(write_address[9:8])};
                end
            end else if (write_kind == KIND_COMMIT) begin
                queue_push = write_data[3:0] != 4'd0 || write_data[8];
                push_kind  = ENTRY_COMMIT;
                push_data  = {27'd0, write_data[8], write_data[3:0]};
            end
        end
    end

    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            queue_head     <= '0;
            queue_tail     <= '0;
            queue_count    <= '0;
            queue_overflow <= 1'b0;
        end else begin
            if (queue_push && queue_count != 2'(QUEUE_DEPTH)) begin
                queue_kind[queue_tail]    <= push_kind;
                queue_address[queue_tail] <= push_address;
                queue_data[queue_tail]    <= push_data;
                queue_tail <= queue_tail + 1'b1;
            end
            if (queue_push && queue_count == 2'(QUEUE_DEPTH))
                queue_overflow <= 1'b1;
            if (queue_pop)
                queue_head <= queue_head + 1'b1;
            queue_count <= queue_count + 2'(queue_push && queue_count != 2'(QUEUE_DEPTH))
                                       - 2'(queue_pop);
        end

    logic [1:0]  head_kind;
    logic [8:0]  head_address;
    logic [31:0] head_data;
    logic [2:0]  head_set;
    logic        head_valid;

    assign head_valid   = queue_count != 2'd0;
    assign head_kind    = queue_kind[queue_head];
    assign head_address = queue_address[queue_head];
    assign head_data    = queue_data[queue_head];
    assign head_set     = set_of(head_address[8:1]);

    // ========================================================================
    // Commit copy
    // ========================================================================

    logic [SETS-1:0] pending;
    logic [SETS-1:0] active_bank;
    logic [SETS-1:0] locked;
    logic [SETS-1:0] lock_bank;
    logic            copying;
    logic [2:0]      copy_set;
    logic            copy_bank;
    logic [6:0]      copy_step_offset;
    logic [5:0]      copy_step_word;
    logic            copy_issued;
    logic            copy_issue;
    logic            copy_issue_grant;
    logic            copy_return;
    logic [6:0]      copy_return_offset;
    logic [5:0]      copy_return_word;
    logic            copy_enable_bit;
    logic            copy_finish;
    logic [3:0]      refused;
    logic            commit_apply;
    logic [4:0]      commit_mask;

    logic [SETS-1:0] set_busy;
    always_comb
        for (int s = 0; s < SETS; s++)
            set_busy[s] = pending[s] || (copying && copy_set == 3'(s));

    // next set to copy, the set that holds the queue head back goes first
    logic [2:0] next_copy_set;
    always_comb begin
        next_copy_set = 3'd0;
        for (int s = SETS - 1; s >= 0; s--)
            if (pending[s])
                next_copy_set = 3'(s);
        if (head_valid && head_kind == ENTRY_STAGE && pending[head_set])
            next_copy_set = head_set;
    end

    // The copy walks the staging offsets and the committed words side by
    // side. The port set is set 4, so its low set bits name channel 0.
    logic [6:0] copy_last_offset;
    logic [8:0] copy_read_address;
    assign copy_last_offset  = copy_set == 3'(PORT_SET) ? PORT_STAGING + 7'(PORT_COPY - 1) :
                                                          OFFSET_IP_FIELDS[6:0];
    assign copy_read_address = {copy_set[1:0], copy_step_offset};
    assign copy_issue        = copying && !copy_issued;

    // ========================================================================
    // Counter sweep
    // ========================================================================

    localparam logic [2:0] SWEEP_READ_COUNT     = 3'd0;
    localparam logic [2:0] SWEEP_READ_PREVIOUS  = 3'd1;
    localparam logic [2:0] SWEEP_WAIT           = 3'd2;
    localparam logic [2:0] SWEEP_COMPUTE        = 3'd3;
    localparam logic [2:0] SWEEP_WRITE_COUNT    = 3'd4;
    localparam logic [2:0] SWEEP_WRITE_PREVIOUS = 3'd5;

    logic [2:0]            sweep_state;
    logic [4:0]            sweep_slot;
    logic [31:0]           sweep_turn;
    logic [COUNT_BITS-1:0] sweep_value;
    logic                  sweep_value_valid;
    logic [31:0]           sweep_count;
    logic [COUNT_BITS-1:0] sweep_previous;
    logic                  sweep_cleared;
    logic                  sweep_restart;
    logic [31:0]           restarted;
    logic [31:0]           sweep_result;
    logic                  sweep_event;
    logic                  sweep_read_issue;
    logic                  sweep_read_grant;
    logic                  sweep_write_issue;
    logic                  sweep_write_grant;
    logic [8:0]            sweep_count_address;
    logic [8:0]            sweep_previous_address;

    assign sweep_count_address    = {sweep_slot[4:3], COUNTER_WORDS + {4'd0, sweep_slot[2:0]}};
    assign sweep_previous_address = {sweep_slot[4:3], PREVIOUS_WORDS + {4'd0, sweep_slot[2:0]}};
    assign sweep_read_issue  = sweep_state == SWEEP_READ_COUNT || sweep_state == SWEEP_READ_PREVIOUS;
    assign sweep_write_issue = sweep_state == SWEEP_WRITE_COUNT || sweep_state == SWEEP_WRITE_PREVIOUS;

    // ========================================================================
    // Staging memory ports
    // ========================================================================

    // read port: SPI fetch, then copy, then sweep
    logic        fetch_staged;
    logic [8:0]  fetch_address;
    logic [3:0]  read_kind;

    assign read_kind     = decode_kind(read_address);
    assign fetch_address = memory_address(read_address);
    assign fetch_staged  = read_request && ready &&
                           (read_kind == KIND_STAGED || read_kind == KIND_COUNTER);

    assign copy_issue_grant = copy_issue && !fetch_staged;
    assign sweep_read_grant = sweep_read_issue && ready && !fetch_staged && !copy_issue;

    always_comb begin
        staging_read         = 1'b0;
        staging_read_address = fetch_address;
        if (fetch_staged) begin
            staging_read = 1'b1;
        end else if (copy_issue) begin
            staging_read         = 1'b1;
            staging_read_address = copy_read_address;
        end else if (sweep_read_grant) begin
            staging_read         = 1'b1;
            staging_read_address = sweep_state == SWEEP_READ_COUNT ?
                                   sweep_count_address : sweep_previous_address;
        end
    end

    // write port: initialization, counter clear, queue head, then sweep
    logic        clear_write;
    logic [8:0]  clear_address;
    logic        head_apply;

    assign clear_address = memory_address(write_address);
    assign clear_write   = write_valid && ready && write_kind == KIND_COUNTER && write_data[0];

    always_comb begin
        head_apply = 1'b0;
        if (head_valid && ready)
            case (head_kind)
                ENTRY_STAGE:  head_apply = !clear_write && !set_busy[head_set];
                default:      head_apply = 1'b1;
            endcase
    end
    assign queue_pop    = head_apply;
    assign commit_apply = head_apply && head_kind == ENTRY_COMMIT;
    assign commit_mask  = head_data[4:0];

    // A sweep write gives way to an SPI fetch of the same word, so that the
    // fetch returns the value before the update.
    logic [8:0] sweep_write_address;
    assign sweep_write_address = sweep_state == SWEEP_WRITE_COUNT ?
                                 sweep_count_address : sweep_previous_address;
    assign sweep_write_grant = sweep_write_issue && ready && !clear_write &&
                               !(head_apply && head_kind == ENTRY_STAGE) &&
                               !(fetch_staged && fetch_address == sweep_write_address);

    always_comb begin
        staging_write         = 1'b0;
        staging_write_address = sweep_write_address;
        staging_write_data    = sweep_state == SWEEP_WRITE_COUNT ? sweep_result :
                                32'(sweep_value);
        if (clear_write) begin
            staging_write         = 1'b1;
            staging_write_address = clear_address;
            staging_write_data    = 32'd0;
        end else if (head_apply && head_kind == ENTRY_STAGE) begin
            staging_write         = 1'b1;
            staging_write_address = head_address;
            staging_write_data    = head_data;
        end else if (sweep_write_grant) begin
            staging_write = 1'b1;
        end
    end

    // A sweep count read that meets a clear of its counter is not flagged,
    // because sweep_cleared makes the sweep drop the data it read.
`ifndef SYNTHESIS
    logic sweep_read_cleared;
    assign sweep_read_cleared = sweep_read_grant && sweep_state == SWEEP_READ_COUNT &&
                                clear_write && clear_address == sweep_count_address;

    always @(posedge clock)
        if (staging_write && staging_read && staging_write_address == staging_read_address &&
            !sweep_read_cleared)
            $error("host_registers: staging word %0d read as it is written", staging_read_address);
`endif

    // read data owner, one cycle after the read
    localparam logic [1:0] OWNER_NONE  = 2'd0;
    localparam logic [1:0] OWNER_FETCH = 2'd1;
    localparam logic [1:0] OWNER_COPY  = 2'd2;
    localparam logic [1:0] OWNER_SWEEP = 2'd3;

    logic [1:0] staging_owner;

    always_ff @(posedge clock or posedge reset)
        if (reset)
            staging_owner <= OWNER_NONE;
        else if (fetch_staged)
            staging_owner <= OWNER_FETCH;
        else if (copy_issue)
            staging_owner <= OWNER_COPY;
        else if (sweep_read_grant)
            staging_owner <= OWNER_SWEEP;
        else
            staging_owner <= OWNER_NONE;

    // ========================================================================
    // Copy sequencer
    // ========================================================================

    logic copy_target;
    always_comb begin
        // The target is the bank that no snapshot holds, which is the active
        // bank itself when an earlier commit moved away from the locked one.
        copy_target = !active_bank[next_copy_set];
        if (locked[next_copy_set])
            copy_target = !lock_bank[next_copy_set];
    end

    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            pending          <= '0;
            active_bank      <= '0;
            copying          <= 1'b0;
            copy_set         <= '0;
            copy_bank          <= 1'b0;
            copy_step_offset   <= '0;
            copy_step_word     <= '0;
            copy_issued        <= 1'b0;
            copy_return        <= 1'b0;
            copy_return_offset <= '0;
            copy_return_word   <= '0;
            copy_enable_bit  <= 1'b0;
            committed_enable <= '0;
            refused          <= '0;
        end else begin
            copy_return        <= copy_issue_grant;
            copy_return_offset <= copy_step_offset;
            copy_return_word   <= copy_step_word;

            // after offset 0x01 the walk goes on at 0x10
            if (copy_issue_grant) begin
                if (copy_step_offset == copy_last_offset)
                    copy_issued <= 1'b1;
                copy_step_offset <= copy_step_offset == 7'd1 ? OFFSET_BUDGET[6:0] :
                                                               copy_step_offset + 1'b1;
                // weights and SPQCD values, 0x20 to 0x5F, are packed two a word
                if (!(copy_step_offset[6] ^ copy_step_offset[5]) || copy_step_offset[0])
                    copy_step_word <= copy_step_word + 1'b1;
            end

            if (!copying && pending != '0) begin
                copying          <= 1'b1;
                copy_set         <= next_copy_set;
                copy_bank        <= copy_target;
                copy_issued      <= 1'b0;
                copy_step_offset <= next_copy_set == 3'(PORT_SET) ? PORT_STAGING : 7'd0;
                copy_step_word   <= next_copy_set == 3'(PORT_SET) ? PORT_COMMITTED : 6'd0;
            end

            if (copy_return && copy_return_offset == 7'd0)
                copy_enable_bit <= staging_read_data[0];

            if (copy_finish) begin
                copying               <= 1'b0;
                pending[copy_set]     <= 1'b0;
                active_bank[copy_set] <= copy_bank;
                if (copy_set != 3'(PORT_SET))
                    committed_enable[copy_set[1:0]] <= copy_enable_bit;
            end

            // a commit that meets a copy of its own set merges into it, since
            // staged writes to that set wait until the copy is done
            if (commit_apply) begin
                pending <= (copy_finish ? (pending & ~(5'd1 << copy_set)) : pending) | commit_mask;
                refused <= refused & ~commit_mask[3:0];
            end

            // a refused write is flagged in order with the commits around it
            if (head_apply && head_kind == ENTRY_REFUSE)
                refused[head_data[1:0]] <= 1'b1;
        end

    assign copy_finish = copying && copy_return && copy_return_offset == copy_last_offset;

    // ========================================================================
    // Enabling commits
    // ========================================================================

    // Each channel counts the copies that set its committed enable bit from
    // 0 to 1, and committed word 0 carries the count in bits 31:22, so that
    // every snapshot names the enabling commit it follows. The counts keep
    // their values through a host power-on, as the two memories do.
    logic [9:0] enabling_count [0:3];
    logic [9:0] enabling_next;
    logic       enabling_rise;

    // A count rises only once a snapshot of its channel has locked a bank
    // that carries it, so two snapshots in a row differ by at most one step
    // and the slot manager sees every change whatever the number of commits.
    logic [3:0]      enabling_taken;
    logic [SETS-1:0] stream_lock;

    /* verilator lint_off PROCASSINIT */
    initial begin
        for (int c = 0; c < 4; c++)
            enabling_count[c] = '0;
        enabling_taken = '0;
    end
    /* verilator lint_on PROCASSINIT */

    assign enabling_rise = copy_return && copy_return_offset == 7'd0 && staging_read_data[0] &&
                           !committed_enable[copy_set[1:0]] && enabling_taken[copy_set[1:0]];
    assign enabling_next = enabling_count[copy_set[1:0]] + 10'(enabling_rise);

    // A lock never meets the copy of its own set, which holds the set busy.
    // Were they to meet, the lock would take the bank written before the
    // rise, so the rise wins.
    always_ff @(posedge clock) begin
        for (int c = 0; c < 4; c++)
            if (!reset && stream_lock[c] && !stream_flush[c])
                enabling_taken[c] <= 1'b1;
        if (enabling_rise) begin
            enabling_count[copy_set[1:0]] <= enabling_next;
            enabling_taken[copy_set[1:0]] <= 1'b0;
        end
    end

    // A halfword pair is written one half a step, into the bank that no
    // snapshot holds, so the half-written word is never sent.
    always_comb begin
        committed_write         = 2'b00;
        committed_write_address = '0;
        committed_write_data    = staging_read_data;
        if (copy_return) begin
            committed_write         = 2'b11;
            committed_write_address = {copy_set[1:0], copy_bank, copy_return_word};
            if (copy_return_offset == 7'd0)
                committed_write_data = {enabling_next, staging_read_data[21:0]};
            if ((copy_return_offset[6] ^ copy_return_offset[5])) begin
                committed_write      = copy_return_offset[0] ? 2'b10 : 2'b01;
                committed_write_data = {2{staging_read_data[15:0]}};
            end
        end
    end

    // ========================================================================
    // Snapshot streams
    // ========================================================================

    localparam logic [1:0] STREAM_IDLE  = 2'd0;
    localparam logic [1:0] STREAM_WAIT  = 2'd1;
    localparam logic [1:0] STREAM_FETCH = 2'd2;
    localparam logic [1:0] STREAM_SENT  = 2'd3;

    // The word after the one on a set's held bus is fetched next, so the
    // held index serves as the word count and one incrementer serves all sets.
    logic [1:0]      stream_state [0:SETS-1];
    logic [SETS-1:0] stream_first;
    logic [2:0]      stream_pick;
    logic            stream_pick_valid;
    logic [5:0]      stream_word;
    logic            stream_return;
    logic [2:0]      stream_return_set;
    logic [5:0]      stream_return_word;

    always_comb begin
        stream_pick       = 3'd0;
        stream_pick_valid = 1'b0;
        for (int s = SETS - 1; s >= 0; s--)
            if (stream_state[s] == STREAM_FETCH) begin
                stream_pick       = 3'(s);
                stream_pick_valid = 1'b1;
            end
    end

    always_comb begin
        stream_word            = stream_first[stream_pick] ? 6'd0 :
                                 stream_index[6*stream_pick +: 6] + 1'b1;
        committed_read         = stream_pick_valid && ready;
        committed_read_address = stream_pick == 3'(PORT_SET) ?
            {2'd0, lock_bank[PORT_SET], PORT_COMMITTED + stream_word} :
            {stream_pick[1:0], lock_bank[stream_pick], stream_word};
    end

    // a snapshot locks the active bank of its set
    always_comb
        for (int s = 0; s < SETS; s++)
            stream_lock[s] = !set_busy[s] && (stream_state[s] == STREAM_WAIT ||
                                              (stream_state[s] == STREAM_IDLE && stream_request[s] && ready));

    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            for (int s = 0; s < SETS; s++)
                stream_state[s] <= STREAM_IDLE;
            stream_first       <= '0;
            locked             <= '0;
            lock_bank          <= '0;
            stream_return      <= 1'b0;
            stream_return_set  <= '0;
            stream_return_word <= '0;
            stream_send        <= '0;
            stream_data        <= '0;
            stream_index       <= '0;
            stream_last        <= '0;
        end else begin
            stream_return      <= committed_read;
            stream_return_set  <= stream_pick;
            stream_return_word <= stream_word;
            stream_send        <= '0;

            for (int s = 0; s < SETS; s++) begin
                // A request is taken ahead of a commit applied in the same
                // cycle, so that snapshot holds the previous set.
                if (stream_lock[s]) begin
                    locked[s]    <= 1'b1;
                    lock_bank[s] <= active_bank[s];
                end
                case (stream_state[s])
                    STREAM_IDLE:
                        if (stream_request[s] && ready) begin
                            stream_first[s] <= 1'b1;
                            stream_state[s] <= set_busy[s] ? STREAM_WAIT : STREAM_FETCH;
                        end
                    STREAM_WAIT:
                        if (!set_busy[s])
                            stream_state[s] <= STREAM_FETCH;
                    STREAM_FETCH:
                        if (committed_read && stream_pick == 3'(s))
                            stream_state[s] <= STREAM_SENT;
                    STREAM_SENT: begin
                        stream_first[s] <= 1'b0;
                        if (stream_acknowledge[s]) begin
                            if (stream_last[s]) begin
                                locked[s]       <= 1'b0;
                                stream_state[s] <= STREAM_IDLE;
                            end else
                                stream_state[s] <= STREAM_FETCH;
                        end
                    end
                    default: stream_state[s] <= STREAM_IDLE;
                endcase

                if (stream_flush[s]) begin
                    locked[s]       <= 1'b0;
                    stream_state[s] <= STREAM_IDLE;
                end
            end

            for (int s = 0; s < SETS; s++)
                if (stream_return && stream_return_set == 3'(s) && !stream_flush[s]) begin
                    stream_send[s]          <= 1'b1;
                    stream_data[32*s +: 32] <= committed_read_data;
                    stream_index[6*s +: 6]  <= stream_return_word;
                    stream_last[s]          <= stream_return_word ==
                        (s == PORT_SET ? 6'(PORT_COPY - 1) : 6'(CHANNEL_SET_WORDS - 1));
                end
        end

    // ========================================================================
    // Counter sweep sequencer
    // ========================================================================

    logic [COUNT_BITS-1:0] sweep_delta;
    logic [32:0]           sweep_sum;

    // An input restarts at zero with its domain's reset, so the first update
    // after a reset takes the difference from zero rather than from the stored
    // count. An event slot wraps at EVENT_BITS, so its difference is taken at
    // that width.
    logic [COUNT_BITS-1:0] sweep_difference;
    assign sweep_difference = sweep_value - (sweep_restart ? '0 : sweep_previous);

    always_comb begin
        sweep_delta = sweep_difference;
        if (EVENT_SLOTS[sweep_slot])
            sweep_delta[COUNT_BITS-1:EVENT_BITS] = '0;
        if (!sweep_value_valid)
            sweep_delta = '0;
    end

    assign sweep_sum    = {1'b0, sweep_count} + {{(33-COUNT_BITS){1'b0}}, sweep_delta};
    assign sweep_event  = sweep_delta != '0;
    assign sweep_result = sweep_cleared ? 32'(sweep_delta) :
                          sweep_sum[32] ? 32'hFFFF_FFFF : sweep_sum[31:0];

    // Only the low EVENT_BITS of an event slot reach its difference, so the
    // upper bits are dropped before the slot multiplexer.
    logic [COUNT_BITS-1:0] count_array [0:31];
    always_comb
        for (int k = 0; k < 32; k++)
            if (EVENT_SLOTS[k])
                count_array[k] = {{(COUNT_BITS-EVENT_BITS){1'b0}},
                                  count_value[COUNT_BITS*k +: EVENT_BITS]};
            else
                count_array[k] = count_value[COUNT_BITS*k +: COUNT_BITS];

    // The slot is also kept one-hot (sweep_turn), which selects the count,
    // its valid bit and its restart flag through AND-OR trees, cheaper than
    // a 32-way binary multiplexer. Gray event counts are taken to binary
    // after the selection, once.
    logic [COUNT_BITS-1:0] slot_value;
    logic                  slot_valid;
    logic                  slot_restart;
    always_comb begin
        slot_value = '0;
        for (int k = 0; k < 32; k++)
            slot_value = slot_value | (count_array[k] & {COUNT_BITS{sweep_turn[k]}});
        slot_valid   = (count_valid & sweep_turn) != '0;
        slot_restart = (restarted & sweep_turn) != '0;
        if (GRAY_SLOTS[sweep_slot])
            for (int i = EVENT_BITS - 2; i >= 0; i--)
                slot_value[i] = slot_value[i+1] ^ slot_value[i];

        // frames dropped restarts from the frames lost in the last mem reset
        if (sweep_slot[2:0] == 3'd1)
            slot_value = slot_value + COUNT_BITS'(dropped_offset[2*sweep_slot[4:3] +: 2]);
    end

    // one pulse for every input count the sweep reads
    assign count_taken = sweep_state == SWEEP_READ_COUNT && sweep_read_grant;

    logic clear_hits_sweep;
    assign clear_hits_sweep = clear_write && clear_address == sweep_count_address &&
                              sweep_state != SWEEP_READ_COUNT;

    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            sweep_state       <= SWEEP_READ_COUNT;
            sweep_slot        <= '0;
            sweep_turn        <= 32'd1;
            sweep_value       <= '0;
            sweep_value_valid <= 1'b0;
            sweep_count       <= '0;
            sweep_previous    <= '0;
            sweep_cleared     <= 1'b0;
            sweep_restart     <= 1'b0;
            restarted         <= '1;
        end else begin
            // A slot's flag is taken with its count, and an input that is not
            // valid sets it again in the same cycle.
            if (sweep_state == SWEEP_READ_COUNT && sweep_read_grant)
                restarted <= (restarted & ~sweep_turn) | ~count_valid;
            else
                restarted <= restarted | ~count_valid;

            if (clear_hits_sweep)
                sweep_cleared <= 1'b1;

            case (sweep_state)
                SWEEP_READ_COUNT:
                    if (sweep_read_grant) begin
                        sweep_value       <= slot_value;
                        sweep_value_valid <= slot_valid;
                        sweep_restart     <= slot_restart;
                        sweep_cleared     <= clear_write && clear_address == sweep_count_address;
                        sweep_state       <= SWEEP_READ_PREVIOUS;
                    end
                SWEEP_READ_PREVIOUS: begin
                    if (staging_owner == OWNER_SWEEP)
                        sweep_count <= staging_read_data;
                    if (sweep_read_grant)
                        sweep_state <= SWEEP_WAIT;
                end
                SWEEP_WAIT:
                    if (staging_owner == OWNER_SWEEP) begin
                        sweep_previous <= staging_read_data[COUNT_BITS-1:0];
                        sweep_state    <= SWEEP_COMPUTE;
                    end
                SWEEP_COMPUTE:
                    sweep_state <= SWEEP_WRITE_COUNT;
                SWEEP_WRITE_COUNT:
                    if (sweep_write_grant) begin
                        sweep_cleared <= 1'b0;
                        sweep_state   <= SWEEP_WRITE_PREVIOUS;
                    end
                SWEEP_WRITE_PREVIOUS:
                    if (sweep_write_grant) begin
                        sweep_slot  <= sweep_slot + 1'b1;
                        sweep_turn  <= {sweep_turn[30:0], sweep_turn[31]};
                        sweep_state <= SWEEP_READ_COUNT;
                    end
                default: sweep_state <= SWEEP_READ_COUNT;
            endcase
        end

    // ========================================================================
    // Global registers
    // ========================================================================

    logic [11:0]               irq_status;
    logic [11:0]               irq_enable;
    logic [11:0]               irq_set;
    logic [OCCUPANCY_BITS-1:0] occupancy_value;

    always_comb begin
        irq_set = '0;
        if (sweep_state == SWEEP_WRITE_COUNT && sweep_write_grant && sweep_event)
            case (sweep_slot[2:0])
                3'd1:    irq_set[{2'd0, sweep_slot[4:3]}] = 1'b1;
                3'd5:    irq_set[{2'd1, sweep_slot[4:3]}] = 1'b1;
                3'd7:    irq_set[{2'd2, sweep_slot[4:3]}] = 1'b1;
                default: ;
            endcase
    end

    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            domain_reset    <= DOMAIN_RESET_INIT;
            irq_status      <= '0;
            irq_enable      <= '0;
            mdio_start      <= 1'b0;
            mdio_command    <= '0;
            occupancy_value <= '0;
        end else begin
            mdio_start <= 1'b0;

            // write 1 to clear, and an event in the same cycle stays set
            irq_status <= irq_status | irq_set;
            if (write_valid && ready && write_address == REG_IRQ_STATUS)
                irq_status <= (irq_status & ~write_data[11:0]) | irq_set;

            if (write_valid && ready) begin
                if (write_address == REG_DOMAIN_RESET)
                    domain_reset <= write_data[DOMAINS:0];
                if (write_address == REG_IRQ_ENABLE)
                    irq_enable <= write_data[11:0];
                if (write_address == REG_MDIO_COMMAND && !mdio_busy) begin
                    mdio_command <= write_data & 32'hFFFF_07FF;
                    mdio_start   <= 1'b1;
                end
            end

            if (occupancy_strobe)
                occupancy_value <= occupancy_last;
        end

    assign irq = (irq_status & irq_enable) != '0;

    // ========================================================================
    // High water and peak
    // ========================================================================

    // FIFO_HIGH_WATER of the four channels and BUS_OCCUPANCY_PEAK each keep
    // the largest sample since the last fetch (since) and the register value
    // (peak). Both live in distributed memory, and one source is served a
    // cycle in turn, so that one pair of compares serves all five.
    localparam int PEAKS      = 5;
    localparam int PEAK_BITS  = OCCUPANCY_BITS;
    localparam int PEAK_SLOTS = 8;

    logic [PEAK_BITS-1:0] since_memory [0:PEAK_SLOTS-1];
    logic [PEAK_BITS-1:0] peak_memory  [0:PEAK_SLOTS-1];

    logic [PEAKS-1:0] sample_event, sample_pending;
    logic [PEAKS-1:0] fetch_event, fetch_pending;
    logic [PEAKS-1:0] consume_event, consume_pending;
    logic [PEAKS-1:0] fetched_peak;
    logic [PEAKS-1:0] deliver_pending;
    logic [2:0]       peak_slot;
    logic             peak_clearing;

    always_comb begin
        for (int c = 0; c < 4; c++)
            fetch_event[c] = read_request && read_kind == KIND_WATER &&
                             channel_of(read_address[9:8]) == 2'(c);
        fetch_event[4] = read_request && read_address == REG_BUS_OCCUPANCY_PEAK;
    end

    // The word clocked out is always the one fetched last, and its clock-out
    // comes in the cycle of the next fetch at the latest, so the source of
    // the last fetch names the consumed register.
    assign consume_event = read_consume ? fetched_peak : '0;

    assign sample_event = {occupancy_strobe, water_strobe};

    // An event that meets the turn of its source is served at once. A sink
    // holds its sample for at least five cycles, so none is lost.
    logic                 serve_sample, serve_fetch, serve_consume, serve_deliver;
    logic [PEAK_BITS-1:0] sample_value;
    logic [PEAK_BITS-1:0] since_value, peak_value;
    logic                 above_since, above_peak;
    logic                 since_write, peak_write;
    logic [PEAK_BITS-1:0] peak_write_data;

    always_comb begin
        serve_sample  = 1'b0;
        serve_fetch   = 1'b0;
        serve_consume = 1'b0;
        serve_deliver = 1'b0;
        sample_value  = PEAK_BITS'(water_sample[WATER_BITS*peak_slot[1:0] +: WATER_BITS]);
        if (peak_slot == 3'(PEAKS - 1))
            sample_value = occupancy_peak;
        for (int k = 0; k < PEAKS; k++)
            if (peak_slot == 3'(k) && !peak_clearing) begin
                serve_sample  = sample_pending[k] || sample_event[k];
                serve_fetch   = fetch_pending[k] || fetch_event[k];
                serve_consume = consume_pending[k] || consume_event[k];
                serve_deliver = deliver_pending[k];
            end
        if (!serve_sample)
            sample_value = '0;
    end

    assign since_value = since_memory[peak_slot];
    assign peak_value  = peak_memory[peak_slot];
    assign above_since = since_value < sample_value;
    assign above_peak  = peak_value < sample_value;

    // A fetch restarts since from the sample of its own cycle, and a
    // clock-out makes since the register value.
    assign since_write     = peak_clearing || serve_fetch || above_since;
    assign peak_write      = peak_clearing || serve_consume || above_peak;
    assign peak_write_data = serve_consume && !above_since ? since_value : sample_value;

    always_ff @(posedge clock) begin
        if (since_write)
            since_memory[peak_slot] <= sample_value;
        if (peak_write)
            peak_memory[peak_slot] <= peak_write_data;
    end

    // The memories are cleared in the first turn after reset, which ends
    // before the first sample or fetch can arrive.
    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            peak_slot       <= '0;
            peak_clearing   <= 1'b1;
            fetched_peak    <= '0;
            sample_pending  <= '0;
            fetch_pending   <= '0;
            consume_pending <= '0;
            deliver_pending <= '0;
        end else begin
            if (read_request)
                fetched_peak <= fetch_event;
            peak_slot <= peak_slot == 3'(PEAKS - 1) ? 3'd0 : peak_slot + 1'b1;
            if (peak_slot == 3'(PEAKS - 1))
                peak_clearing <= 1'b0;
            for (int k = 0; k < PEAKS; k++)
                if (peak_slot == 3'(k) && !peak_clearing) begin
                    sample_pending[k]  <= 1'b0;
                    fetch_pending[k]   <= 1'b0;
                    consume_pending[k] <= 1'b0;
                    deliver_pending[k] <= serve_fetch;
                end else begin
                    sample_pending[k]  <= sample_pending[k] || sample_event[k];
                    fetch_pending[k]   <= fetch_pending[k] || fetch_event[k];
                    consume_pending[k] <= consume_pending[k] || consume_event[k];
                end
        end

    // ========================================================================
    // Read path
    // ========================================================================

    logic        read_pending;
    logic [3:0]  pending_kind;
    logic [15:0] pending_address;
    logic        forward_hit;
    logic        forward_entry;
    logic [31:0] direct_data;

    // newest queued write to the fetched word wins
    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            forward_hit   <= 1'b0;
            forward_entry <= 1'b0;
        end else begin
            forward_hit <= 1'b0;
            for (int k = 0; k < QUEUE_DEPTH; k++)
                if (2'(k) < queue_count && queue_kind[queue_head ^ k[0]] == ENTRY_STAGE &&
                    queue_address[queue_head ^ k[0]] == fetch_address &&
                    read_kind == KIND_STAGED) begin
                    forward_hit   <= 1'b1;
                    forward_entry <= queue_head ^ k[0];
                end
        end

    logic [31:0] alloc_array [0:3];
    always_comb
        for (int c = 0; c < 4; c++)
            alloc_array[c] = alloc_cycles[32*c +: 32];

    logic [1:0] pending_channel;
    logic       pending_peak;
    assign pending_channel = channel_of(pending_address[9:8]);
    assign pending_peak    = pending_kind == KIND_WATER || pending_address == REG_BUS_OCCUPANCY_PEAK;
    assign rate_select     = pending_channel;

    always_comb begin
        direct_data = 32'd0;
        case (pending_kind)
            KIND_CONSTANT:
                direct_data = pending_address == REG_ID ? ID_VALUE : VERSION_VALUE;
            KIND_GLOBAL:
                // the global kind is decoded already, so the low bits pick
                case (pending_address[3:0])
                    REG_DOMAIN_RESET[3:0]:       direct_data = 32'(domain_reset);
                    REG_STATUS[3:0]:             direct_data = {13'd0, phy_link_up, domain_in_reset,
                                                                3'd0, link_aligned, pll_locked};
                    REG_IRQ_STATUS[3:0]:         direct_data = 32'(irq_status);
                    REG_IRQ_ENABLE[3:0]:         direct_data = 32'(irq_enable);
                    REG_BUS_OCCUPANCY[3:0]:      direct_data = 32'(occupancy_value);
                    REG_MDIO_COMMAND[3:0]:       direct_data = mdio_command;
                    REG_MDIO_DATA[3:0]:          direct_data = {15'd0, mdio_busy, mdio_read_data};
                    default:                     direct_data = 32'd0;
                endcase
            KIND_ALLOC:          direct_data = alloc_array[pending_channel];
            KIND_RATE:           direct_data = 32'(link_clock_rate);
            KIND_CHANNEL_STATUS: direct_data = {29'd0, refused[pending_channel],
                                                link_running[pending_channel],
                                                link_aligned[pending_channel]};
            default:             direct_data = 32'd0;
        endcase
    end

    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            read_pending    <= 1'b0;
            pending_kind    <= KIND_NONE;
            pending_address <= '0;
            read_data       <= '0;
        end else begin
            read_pending    <= read_request && ready;
            pending_kind    <= read_kind;
            pending_address <= read_address;
            // A high water or peak is read at the next turn of its source
            // after the fetch, when its memory word holds the fetched value.
            if (read_pending) begin
                if (pending_kind == KIND_STAGED || pending_kind == KIND_COUNTER)
                    read_data <= forward_hit ? queue_data[forward_entry] : staging_read_data;
                else if (!pending_peak)
                    read_data <= direct_data;
            end
            if (serve_deliver)
                read_data <= 32'(peak_value);
        end

endmodule
