// ============================================================================
// stream_packer.sv : byte packing, UDP payload sum and metadata
// ============================================================================

module stream_packer #(
    parameter int FIFO_DEPTH_LOG2 = 9,
    parameter int BODY_DEPTH_LOG2 = 9
) (
    input  logic                       clock,
    input  logic                       reset,
    input  logic                       halt,
    input  logic                       buffers_clear,
    input  logic                       fifo_flush,

    // run queue
    input  logic [39:0]                run_head,
    input  logic                       run_valid,
    output logic                       run_pop,

    // body words from the SDRAM
    input  logic                       body_read_valid,
    input  logic [31:0]                read_data,
    output logic                       body_pop,
    output logic [BODY_DEPTH_LOG2:0]   body_count,

    // datagram FIFOs
    output logic [3:0]                 write_enable,
    output logic [FIFO_DEPTH_LOG2-1:0] write_address,
    output logic [31:0]                write_data,
    output logic [3:0]                 commit
);

    localparam logic [2:0] KIND_START   = 3'd0;
    localparam logic [2:0] KIND_META    = 3'd1;
    localparam logic [2:0] KIND_LITERAL = 3'd2;
    localparam logic [2:0] KIND_BODY    = 3'd3;
    localparam logic [2:0] KIND_END     = 3'd4;

    typedef logic [FIFO_DEPTH_LOG2-1:0] address_t;

    // ========================================================================
    // Body buffer
    // ========================================================================

    logic [31:0] body_head;
    logic        body_valid;

    stream_buffer #(.DEPTH_LOG2(BODY_DEPTH_LOG2), .HEAD_RING(1'b1)) body_buffer (
        .clock     (clock),
        .reset     (reset),
        .clear     (buffers_clear),
        .push      (body_read_valid),
        .push_data (read_data),
        .pop       (body_pop),
        .head      (body_head),
        .head_valid(body_valid),
        .count     (body_count)
    );

    // ========================================================================
    // State
    // ========================================================================

    typedef enum logic [2:0] { P_ENTRY, P_BODY, P_TAIL, P_FOLD, P_META, P_COMMIT } packer_t;

    packer_t     state;
    logic [1:0]  channel;
    logic        first, last;
    logic [21:0] remaining;
    logic [15:0] mac_high;
    logic [13:0] ip_fields;
    address_t    payload_start;
    address_t    payload_address;
    logic [10:0] byte_count;
    logic [2:0]  meta_index;

    logic [1:0]  body_skip;
    logic [10:0] body_left;
    logic [10:0] left_after;
    logic [2:0]  word_take, first_room;
    logic        word_final;

    // funnel
    logic [1:0]  have;
    logic [23:0] held;

    // sum
    logic        payload_written;
    logic [16:0] pair;
    logic        pair_valid;
    logic [25:0] sum;              // 355 words of two halves stay below 2^26
    logic [15:0] folded;

    logic [2:0]  entry_kind;
    logic [1:0]  entry_skip;
    logic [2:0]  entry_count;
    logic [31:0] entry_data;

    assign {entry_kind, entry_skip, entry_count, entry_data} = run_head;

    // Payload start of each channel's next datagram in LUT RAM, six words
    // after its record, so a start entry loads it with no adder. A flush marks
    // every entry empty, which then reads as a datagram at address zero.
    (* ram_style = "distributed" *)
    address_t    base [0:3];
    logic [3:0]  base_valid;
    address_t    entry_base;

    always_ff @(posedge clock)
        if (!halt && state == P_COMMIT)
            base[channel] <= payload_address + address_t'(6);

    assign entry_base = base_valid[entry_data[29:28]] ? base[entry_data[29:28]] : address_t'(6);

    // metadata word of the datagram, counted back from the payload start
    logic [2:0]  meta_back;
    address_t    meta_address;

    assign meta_back    = state == P_META ? 3'd6 - meta_index : 3'd5 - entry_count;
    assign meta_address = payload_start - address_t'(meta_back);

    assign left_after = body_left - 11'(word_take);
    assign first_room = 3'd4 - {1'b0, entry_skip};

    // ========================================================================
    // Funnel input for this cycle
    // ========================================================================

    logic        feed;
    logic        feed_held;
    logic [31:0] aligned, aligned_held;
    logic [2:0]  count_held;
    logic [31:0] feed_word;
    logic [1:0]  feed_skip;
    logic [2:0]  feed_count;

    always_comb begin
        feed       = 1'b0;
        feed_word  = entry_data;
        feed_skip  = entry_skip;
        feed_count = entry_count;
        run_pop    = 1'b0;
        body_pop   = 1'b0;
        if (!halt)
            case (state)
                // A metadata word waits while a merged word may still be written,
                // because both use the one FIFO write port.
                P_ENTRY:
                    if (run_valid && !(entry_kind == KIND_META && feed_held)) begin
                        run_pop = 1'b1;
                        feed    = entry_kind == KIND_LITERAL;
                    end
                P_BODY:
                    if (body_valid) begin
                        body_pop   = 1'b1;
                        feed       = 1'b1;
                        feed_word  = body_head;
                        feed_skip  = body_skip;
                        feed_count = word_take;
                    end
                default: ;
            endcase
    end

    // Aligned input bytes, zero beyond the count, registered before the merge
    logic [55:0] merged;
    logic [2:0]  total;

    always_comb begin
        aligned = feed_word >> {feed_skip, 3'b000};
        case (feed_count)
            3'd1:    aligned = aligned & 32'h0000_00FF;
            3'd2:    aligned = aligned & 32'h0000_FFFF;
            3'd3:    aligned = aligned & 32'h00FF_FFFF;
            default: ;
        endcase
        merged = {32'd0, held} | ({24'd0, aligned_held} << {have, 3'b000});
        total  = {1'b0, have} + count_held;
    end

    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            feed_held    <= 1'b0;
            aligned_held <= '0;
            count_held   <= '0;
        end else begin
            feed_held    <= feed && !buffers_clear;
            aligned_held <= aligned;
            count_held   <= feed_count;
        end

    logic [16:0] once;
    assign once = {1'b0, sum[15:0]} + 17'(sum[25:16]);

    function automatic logic [16:0] pair_of(input logic [31:0] word);
        return {1'b0, word[7:0], word[15:8]} + {1'b0, word[23:16], word[31:24]};
    endfunction

    // ========================================================================
    // Sequential logic
    // ========================================================================

    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            state           <= P_ENTRY;
            channel         <= '0;
            first           <= 1'b0;
            last            <= 1'b0;
            remaining       <= '0;
            payload_start   <= '0;
            payload_address <= '0;
            byte_count      <= '0;
            meta_index      <= '0;
            body_skip       <= '0;
            body_left       <= '0;
            word_take       <= '0;
            word_final      <= 1'b0;
            have            <= '0;
            held            <= '0;
            payload_written <= 1'b0;
            pair            <= '0;
            pair_valid      <= 1'b0;
            sum             <= '0;
            folded          <= '0;
            write_enable    <= '0;
            write_address   <= '0;
            write_data      <= '0;
            commit          <= '0;
            mac_high        <= '0;
            ip_fields       <= '0;
            base_valid      <= '0;
        end else begin
            write_enable    <= '0;
            commit          <= '0;
            payload_written <= 1'b0;
            pair_valid      <= payload_written;
            pair            <= pair_of(write_data);

            if (pair_valid)
                sum <= sum + 26'(pair);

            // Metadata words 2 to 4 go straight to their place in the FIFO. Their
            // address and data are loaded whenever one waits at the head, and
            // only the write enable waits for the pop, to keep the halt and the
            // pop out of the data path. No other write can happen in that cycle.
            if (state == P_ENTRY && entry_kind == KIND_META && !feed_held) begin
                write_address <= meta_address;
                write_data    <= {entry_data[7:0], entry_data[15:8], entry_data[23:16], entry_data[31:24]};
            end

            // funnel
            if (feed_held) begin
                byte_count <= byte_count + 11'(count_held);
                if (total >= 3'd4) begin
                    write_enable[channel] <= 1'b1;
                    write_address   <= payload_address;
                    write_data      <= merged[31:0];
                    payload_address <= payload_address + 1'b1;
                    payload_written <= 1'b1;
                    held            <= merged[55:32];
                    have            <= 2'(total - 3'd4);
                end else begin
                    held <= merged[23:0];
                    have <= total[1:0];
                end
            end

            if (!halt)
                case (state)
                    P_ENTRY:
                        if (run_pop)
                            case (entry_kind)
                                KIND_START: begin
                                    first           <= entry_data[31];
                                    last            <= entry_data[30];
                                    channel         <= entry_data[29:28];
                                    remaining       <= entry_data[21:0];
                                    payload_start   <= entry_base;
                                    payload_address <= entry_base;
                                    byte_count      <= '0;
                                    sum             <= '0;
                                    have            <= '0;
                                    held            <= '0;
                                end
                                KIND_META:
                                    if (entry_count == 3'd0)
                                        mac_high <= entry_data[15:0];
                                    else if (entry_count == 3'd4)
                                        ip_fields <= entry_data[21:8];
                                    else
                                        write_enable[channel] <= 1'b1;
                                KIND_BODY: begin
                                    body_skip  <= entry_skip;
                                    body_left  <= entry_data[10:0];
                                    word_take  <= entry_data[10:0] < 11'(first_room) ? entry_data[2:0] : first_room;
                                    word_final <= entry_data[10:0] <= 11'(first_room);
                                    state      <= P_BODY;
                                end
                                KIND_END:
                                    state <= P_TAIL;
                                default: ;
                            endcase
                    // the bytes of the next word are sized while this one is taken
                    P_BODY:
                        if (body_valid) begin
                            body_skip  <= 2'd0;
                            body_left  <= left_after;
                            word_take  <= left_after < 11'd4 ? left_after[2:0] : 3'd4;
                            word_final <= left_after <= 11'd4;
                            if (word_final)
                                state <= P_ENTRY;
                        end
                    P_TAIL: begin
                        // the last partial word, padded with zero bytes
                        if (have != 2'd0) begin
                            write_enable[channel] <= 1'b1;
                            write_address   <= payload_address;
                            write_data      <= {8'd0, held};
                            payload_address <= payload_address + 1'b1;
                            payload_written <= 1'b1;
                            have            <= '0;
                        end
                        meta_index <= '0;
                        state      <= P_FOLD;
                    end
                    P_FOLD:
                        // wait for the last word to reach the sum
                        if (!payload_written && !pair_valid) begin
                            folded <= once[15:0] + {15'd0, once[16]};
                            state  <= P_META;
                        end
                    P_META: begin
                        write_enable[channel] <= 1'b1;
                        write_address <= meta_address;
                        case (meta_index)
                            3'd0: write_data <= {byte_count[7:0], 5'd0, byte_count[10:8],
                                                 first, last, remaining[21:16], 6'd0, channel};
                            3'd1: write_data <= {mac_high[7:0], mac_high[15:8], folded[7:0], folded[15:8]};
                            default: write_data <= {remaining[7:0], remaining[15:8], 2'd0, ip_fields[13:8],
                                                    ip_fields[7:0]};
                        endcase
                        meta_index <= meta_index == 3'd1 ? 3'd5 : meta_index + 1'b1;
                        if (meta_index == 3'd5)
                            state <= P_COMMIT;
                    end
                    default: begin
                        commit[channel]     <= 1'b1;
                        base_valid[channel] <= 1'b1;
                        state           <= P_ENTRY;
                    end
                endcase

            if (buffers_clear) begin
                state           <= P_ENTRY;
                have            <= '0;
                payload_written <= 1'b0;
                pair_valid      <= 1'b0;
            end
            if (fifo_flush)
                base_valid <= '0;
        end

endmodule
