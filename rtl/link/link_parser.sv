// ============================================================================
// link_parser.sv : packet parser, record checks and slot compaction
// ============================================================================

module link_parser #(
    parameter bit FRAME_COUNTERS = 1'b1  // frames_good, frames_dropped, link_losses
) (
    input  logic        clock,
    input  logic        reset,
    input  logic        link_down,
    input  logic        symbol_valid,
    input  logic [1:0]  symbol_lane,
    input  logic [10:0] symbol,
    input  logic        symbol_idle,     // K28.5 or K28.3
    input  logic        symbol_start,    // K27.7
    input  logic        symbol_end,      // K29.7
    input  logic [4:0]  queue_level,     // words held in the output queue
    output logic        word_valid,
    output logic [2:0]  word_kind,
    output logic [31:0] word_data,
    output logic [15:0] frames_good,
    output logic [15:0] frames_dropped,
    output logic [15:0] crc_errors,
    output logic [15:0] code_errors,
    output logic [15:0] record_errors,
    output logic [15:0] link_losses
);

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

    localparam logic [7:0] FRAME_START  = 8'h01;
    localparam logic [7:0] BLOCK_HEADER = 8'h02;
    localparam logic [7:0] PASS_RECORDS = 8'h03;
    localparam logic [7:0] CODED_BYTES  = 8'h04;
    localparam logic [7:0] FRAME_END    = 8'h05;

    localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;
    localparam logic [7:0]  MAX_PASSES  = 8'd46;

    localparam logic [2:0] KIND_FRAME_START = 3'd1;
    localparam logic [2:0] KIND_DESCRIPTOR  = 3'd2;
    localparam logic [2:0] KIND_PASS_ENTRY  = 3'd3;
    localparam logic [2:0] KIND_CODED       = 3'd4;
    localparam logic [2:0] KIND_FRAME_END   = 3'd5;
    localparam logic [2:0] KIND_FRAME_ABORT = 3'd6;

    // error classes, also the bits of the abort word
    localparam int E_CRC       = 0;
    localparam int E_CODE      = 1;
    localparam int E_DISPARITY = 2;
    localparam int E_FRAMING   = 3;
    localparam int E_FORMAT    = 4;
    localparam int E_RECORD    = 5;
    localparam int E_LENGTH    = 6;
    localparam int E_ORDER     = 7;
    localparam int E_ALIGNMENT = 8;
    localparam int E_OVERFLOW  = 9;

    // The queue keeps room for the words that close a frame. One word can be
    // in the emit register on top of the level seen here, and the frame start
    // test uses the level of the cycle before.
    localparam logic [4:0] DATA_LIMIT  = 5'd10;
    localparam logic [4:0] START_LIMIT = 5'd6;

    typedef enum logic [2:0] {
        PARSE_IDLE, PARSE_TYPE, PARSE_LENGTH0, PARSE_LENGTH1, PARSE_PAYLOAD, PARSE_CRC,
        PARSE_END
    } parse_state_t;

    typedef enum logic [2:0] {
        FOLLOW_NONE, FOLLOW_START0, FOLLOW_START1, FOLLOW_START2, FOLLOW_DESCRIPTOR,
        FOLLOW_TERM, FOLLOW_END
    } follow_t;

    // word sources of the emit register
    typedef enum logic [2:0] {
        SOURCE_NONE, SOURCE_STASH, SOURCE_WORD, SOURCE_ENTRY_PAIR, SOURCE_ENTRY_TAIL,
        SOURCE_OFFSET, SOURCE_BLOCKS, SOURCE_ABORT
    } source_t;

    function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
        logic [31:0] c;
        c = crc;
        for (int i = 0; i < 8; i++)
            c = (c[0] ^ data[i]) ? ((c >> 1) ^ 32'hEDB88320) : (c >> 1);
        crc_byte = c;
    endfunction

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------

    parse_state_t state, state_n;
    logic         junk, junk_n;
    logic [4:0]   type_is, type_is_n;    // frame end, coded, records, header, frame start
    logic         length_right, length_right_n;
    logic [7:0]   length_low, length_low_n;
    logic [10:0]  payload_left, payload_left_n;
    logic [1:0]   crc_count, crc_count_n;
    logic [31:0]  crc, crc_n;
    logic [31:0]  word, word_n;
    logic [31:0]  stash_low, stash_high;
    logic         stash, stash_n;
    logic [1:0]   fill, fill_n;
    logic         stream, stream_n;
    logic [2:0]   record_position, record_position_n;
    logic         excess, excess_n;

    logic         in_frame, in_frame_n;
    logic [9:0]   flags, flags_n;
    logic [15:0]  next_index, next_index_n;
    logic [31:0]  byte_total;
    logic [19:0]  coded_offset;
    logic         parity, parity_n;
    logic [15:0]  high_half, high_half_n;
    logic [6:0]   previous_key, previous_key_n;

    logic         block_open, block_open_n;
    logic [7:0]   block_passes, block_passes_n;
    logic [15:0]  block_bytes, block_bytes_n;
    logic [7:0]   block_zero_bitplanes, block_zero_bitplanes_n;
    logic [3:0]   block_subband, block_subband_n;
    logic         passes_zero, passes_zero_n;
    logic         passes_over, passes_over_n;
    logic [5:0]   records_seen;
    logic         records_done, records_done_n;
    logic [15:0]  last_cumulative;
    logic [15:0]  coded_left, coded_left_n;
    logic         coded_last, coded_last_n;
    logic         coded_done, coded_done_n;
    logic [1:0]   byte_lane, byte_lane_n;
    logic         length_check, length_check_n;
    logic         record_check, record_check_n;
    logic         offset_advance, offset_advance_n;

    follow_t      follow, follow_n;
    logic         descriptor_kept, descriptor_kept_n;
    logic         abort_pending, abort_pending_n;
    source_t      source, source_n;
    logic [2:0]   source_kind, source_kind_n;

    logic         crc_strobe_n;
    logic         code_strobe_n;
    logic         record_strobe_n;

    // unread without the frame counters
    /* verilator lint_off UNUSEDSIGNAL */
    logic         good_strobe_n;
    logic [1:0]   dropped_strobe_n;
    logic         loss_strobe_n;
    /* verilator lint_on UNUSEDSIGNAL */

    // ------------------------------------------------------------------------
    // Symbol fields
    // ------------------------------------------------------------------------

    logic       code_error;
    logic       disparity_error;
    logic       control;
    logic [7:0] value;

    assign code_error      = symbol[10];
    assign disparity_error = symbol[9];
    assign control         = symbol[8];
    assign value           = symbol[7:0];

    logic [31:0] crc_data;
    assign crc_data = crc_byte(crc, value);

    // ------------------------------------------------------------------------
    // Checks prepared while the CRC bytes arrive
    // ------------------------------------------------------------------------

    // A header packet's payload is complete in the word and the stash at
    // least four cycles before its end symbol, so these are registered.
    logic        crc_good;
    logic        header_order_bad;
    logic        header_format_bad;
    logic        header_length_bad;
    logic        header_bytes_zero;
    logic        header_bytes_one;
    logic [3:0]  header_subband;
    logic        end_order_bad;
    logic        start_room;
    logic        block_incomplete;
    logic        records_last;

    logic [7:0]  header_component;
    logic [7:0]  header_resolution;
    logic [7:0]  header_band;
    logic [7:0]  header_zero_bitplanes;
    logic [7:0]  header_passes;
    logic [15:0] header_bytes;
    logic [6:0]  header_key;

    assign header_component      = stash_high[23:16];
    assign header_resolution     = stash_high[31:24];
    assign header_band           = stash_low[7:0];
    assign header_zero_bitplanes = word[7:0];
    assign header_passes         = word[15:8];
    assign header_bytes          = word[31:16];
    assign header_key            = {header_component[1:0], header_resolution[2:0], header_band[1:0]};

    // One index compare serves both packet types. A header's index word moves
    // on from stash_low, and its compare result moves with it.
    logic        index_bad;
    logic        header_index_bad;

    assign index_bad = (stash_low[15:0] != next_index);

    always_ff @(posedge clock) begin
        if (stash)
            header_index_bad <= index_bad;
    end

    // the last symbol before an end symbol is the packet's last CRC byte
    always_ff @(posedge clock) begin
        if (symbol_valid)
            crc_good <= (crc_data == CRC_RESIDUE);
    end

    always_ff @(posedge clock) begin
        header_order_bad  <= header_index_bad || (header_key < previous_key);
        header_format_bad <= !((header_component <= 8'd2) && (header_resolution <= 8'd5)
                               && ((header_resolution == 8'd0) ? (header_band == 8'd0)
                                   : (header_band >= 8'd1 && header_band <= 8'd3)))
                             || (header_passes > MAX_PASSES) || (header_zero_bitplanes > 8'd63);
        header_length_bad <= (header_passes == 8'd0) && (header_bytes != 16'd0);
        header_bytes_zero <= (header_bytes == 16'd0);
        header_bytes_one  <= (header_bytes == 16'd1);
        header_subband    <= (header_resolution[2:0] == 3'd0) ? 4'd0
                             : {1'b0, header_resolution[2:0]} + {header_resolution[2:0], 1'b0}
                               + {2'b00, header_band[1:0]} - 4'd3;
        end_order_bad     <= index_bad || (word != byte_total);
        start_room        <= (queue_level <= START_LIMIT);
        block_incomplete  <= block_open && (({2'b00, records_seen} != block_passes) || !coded_done);
        records_last      <= ({2'b00, records_seen} + 8'd1) == block_passes;
    end

    // ------------------------------------------------------------------------
    // Next state
    // ------------------------------------------------------------------------

    logic [9:0]  events;
    logic        emit;
    logic        emit_data;              // subject to the queue limit, else always kept
    logic        follow_emit;
    source_t     follow_source;
    logic [2:0]  follow_kind;
    logic        collision;
    source_t     emit_source;
    logic [2:0]  emit_kind;
    logic [15:0] full_length;
    logic        rule_junk;
    logic        packet_end;
    logic [15:0] tag;
    logic [15:0] cumulative;

    always_comb begin
        state_n                = state;
        junk_n                 = junk;
        type_is_n              = type_is;
        length_right_n         = length_right;
        length_low_n           = length_low;
        payload_left_n         = payload_left;
        crc_count_n            = crc_count;
        crc_n                  = crc;
        word_n                 = word;
        stream_n               = stream;
        record_position_n      = record_position;
        excess_n               = excess;
        in_frame_n             = in_frame;
        flags_n                = flags;
        next_index_n           = next_index;
        parity_n               = parity;
        high_half_n            = high_half;
        previous_key_n         = previous_key;
        block_open_n           = block_open;
        block_passes_n         = block_passes;
        block_bytes_n          = block_bytes;
        block_zero_bitplanes_n = block_zero_bitplanes;
        block_subband_n        = block_subband;
        passes_zero_n          = passes_zero;
        passes_over_n          = passes_over;
        records_done_n         = records_done;
        coded_left_n           = coded_left;
        coded_last_n           = coded_last;
        coded_done_n           = coded_done;
        byte_lane_n            = byte_lane;
        stash_n                = 1'b0;
        fill_n                 = fill;
        length_check_n         = 1'b0;
        record_check_n         = 1'b0;
        offset_advance_n       = 1'b0;
        follow_n               = follow;
        descriptor_kept_n      = descriptor_kept;
        abort_pending_n        = abort_pending;

        events           = '0;
        emit             = 1'b0;
        emit_data        = 1'b0;
        emit_source      = SOURCE_NONE;
        emit_kind        = KIND_PASS_ENTRY;
        good_strobe_n    = 1'b0;
        dropped_strobe_n = 2'd0;
        crc_strobe_n     = 1'b0;
        code_strobe_n    = 1'b0;
        record_strobe_n  = 1'b0;
        loss_strobe_n    = 1'b0;
        rule_junk        = junk;
        packet_end       = symbol_end && (state == PARSE_END);
        full_length      = {value, length_low};
        tag              = word[31:16];
        cumulative       = word[15:0];

        // length check, the cycle after a record's fourth byte
        if (length_check) begin
            if (cumulative < last_cumulative || (records_last && cumulative != block_bytes))
                events[E_LENGTH] = 1'b1;
        end

        // record check, the cycle after a record's last byte
        if (record_check) begin
            if (tag[15:12] != block_subband || {2'b00, tag[11:6]} != block_zero_bitplanes
                || tag[5:0] != records_seen) begin
                events[E_RECORD] = 1'b1;
                record_strobe_n  = 1'b1;
            end
            if (!parity)
                high_half_n = word[15:0];
            parity_n = !parity;
        end

        if (link_down) begin
            // loss of alignment
            loss_strobe_n         = 1'b1;
            events[E_ALIGNMENT]   = 1'b1;
            if (in_frame) begin
                abort_pending_n      = 1'b1;
                in_frame_n           = 1'b0;
                dropped_strobe_n     = 2'd1;
            end
            state_n      = PARSE_IDLE;
            junk_n       = 1'b0;
            stream_n     = 1'b0;
            block_open_n = 1'b0;
        end else if (symbol_valid) begin

            if (code_error || disparity_error) begin
                code_strobe_n = 1'b1;
                events[code_error ? E_CODE : E_DISPARITY] = 1'b1;
            end

            if (state == PARSE_IDLE || control || state == PARSE_END) begin
                // symbols between packets, and what ends a packet
                if (state != PARSE_IDLE) begin
                    state_n   = PARSE_IDLE;
                    rule_junk = 1'b1;
                    junk_n    = !packet_end;
                    if (!packet_end)
                        events[E_FRAMING] = 1'b1;
                end

                if (packet_end) begin
                    if (!crc_good) begin
                        events[E_CRC] = 1'b1;
                        crc_strobe_n  = 1'b1;
                    end else begin
                        case (1'b1)
                            type_is[0]: begin
                                if (!length_right)
                                    events[E_FORMAT] = 1'b1;
                                else begin
                                    if (in_frame) begin
                                        emit             = 1'b1;
                                        emit_source      = SOURCE_ABORT;
                                        emit_kind        = KIND_FRAME_ABORT;
                                        events[E_ORDER]  = 1'b1;
                                        dropped_strobe_n = 2'd1;
                                    end
                                    if (start_room) begin
                                        in_frame_n     = 1'b1;
                                        next_index_n   = '0;
                                        parity_n       = 1'b0;
                                        previous_key_n = '0;
                                        block_open_n   = 1'b0;
                                        follow_n       = FOLLOW_START0;
                                    end else begin
                                        in_frame_n       = 1'b0;
                                        dropped_strobe_n = dropped_strobe_n + 2'd1;
                                    end
                                end
                            end
                            type_is[1]: begin
                                if (in_frame) begin
                                    if (!length_right)
                                        events[E_FORMAT] = 1'b1;
                                    else begin
                                        events[E_LENGTH] = block_incomplete || header_length_bad;
                                        events[E_ORDER]  = header_order_bad;
                                        events[E_FORMAT] = header_format_bad;
                                        previous_key_n         = header_key;
                                        next_index_n           = next_index + 16'd1;
                                        block_passes_n         = header_passes;
                                        block_bytes_n          = header_bytes;
                                        block_zero_bitplanes_n = header_zero_bitplanes;
                                        block_subband_n        = header_subband;
                                        passes_zero_n          = (header_passes == 8'd0);
                                        passes_over_n          = (header_passes > MAX_PASSES);
                                        block_open_n           = 1'b1;
                                        records_done_n         = 1'b0;
                                        coded_left_n           = header_bytes;
                                        coded_last_n           = header_bytes_one;
                                        coded_done_n           = header_bytes_zero;
                                        byte_lane_n            = 2'd0;
                                        emit                   = 1'b1;
                                        emit_data              = 1'b1;
                                        emit_source            = SOURCE_WORD;
                                        emit_kind              = KIND_DESCRIPTOR;
                                        follow_n               = FOLLOW_DESCRIPTOR;
                                    end
                                end
                            end
                            type_is[4]: begin
                                if (in_frame) begin
                                    if (!length_right)
                                        events[E_FORMAT] = 1'b1;
                                    else begin
                                        events[E_LENGTH] = block_incomplete;
                                        events[E_ORDER]  = end_order_bad;
                                        if (parity) begin
                                            emit        = 1'b1;
                                            emit_data   = 1'b1;
                                            emit_source = SOURCE_ENTRY_TAIL;
                                            emit_kind   = KIND_PASS_ENTRY;
                                        end
                                        in_frame_n   = 1'b0;
                                        block_open_n = 1'b0;
                                        follow_n     = FOLLOW_TERM;
                                    end
                                end
                            end
                            type_is[2], type_is[3]: ;
                            default: events[E_FORMAT] = 1'b1;
                        endcase
                    end
                end else if (!code_error) begin
                    // idle, alignment and start
                    if (symbol_idle)
                        junk_n = 1'b0;
                    else if (symbol_start && symbol_lane == 2'd0) begin
                        junk_n  = 1'b0;
                        state_n = PARSE_TYPE;
                        crc_n   = '1;
                    end else if (!rule_junk) begin
                        events[E_FRAMING] = 1'b1;
                        junk_n            = 1'b1;
                    end
                end

            end else begin
                // data bytes inside a packet
                crc_n = crc_data;
                case (state)
                    PARSE_TYPE: begin
                        type_is_n     = {value == FRAME_END, value == CODED_BYTES,
                                         value == PASS_RECORDS, value == BLOCK_HEADER,
                                         value == FRAME_START};
                        state_n       = PARSE_LENGTH0;
                    end
                    PARSE_LENGTH0: begin
                        length_low_n = value;
                        state_n      = PARSE_LENGTH1;
                    end
                    PARSE_LENGTH1: begin
                        if (value > 8'd4 || (value == 8'd4 && length_low != 8'd0)) begin
                            events[E_FORMAT] = 1'b1;
                            state_n          = PARSE_IDLE;
                            junk_n           = 1'b1;
                        end else begin
                            length_right_n    = (type_is[0] && full_length == 16'd12)
                                                || (type_is[1] && full_length == 16'd9)
                                                || (type_is[4] && full_length == 16'd6);
                            payload_left_n    = full_length[10:0];
                            crc_count_n       = 2'd0;
                            stream_n          = 1'b0;
                            record_position_n = '0;
                            if (in_frame && type_is[2]) begin
                                if (!block_open || records_done || passes_zero)
                                    events[E_ORDER] = 1'b1;
                                else if (passes_over)
                                    ;
                                else if (full_length[10:0] != {block_passes, 3'd0})
                                    events[E_FORMAT] = 1'b1;
                                else begin
                                    stream_n       = 1'b1;
                                    records_done_n = 1'b1;
                                end
                            end else if (in_frame && type_is[3]) begin
                                if (!block_open || (!passes_zero && !records_done))
                                    events[E_ORDER] = 1'b1;
                                else if (full_length == 16'd0)
                                    events[E_FORMAT] = 1'b1;
                                else begin
                                    stream_n = 1'b1;
                                    excess_n = 1'b0;
                                end
                            end
                            if (full_length != 16'd0)
                                state_n = PARSE_PAYLOAD;
                            else
                                state_n = PARSE_CRC;
                        end
                    end
                    PARSE_PAYLOAD: begin
                        word_n            = {value, word[31:8]};
                        payload_left_n    = payload_left - 11'd1;
                        record_position_n = record_position + 3'd1;
                        if (payload_left == 11'd1)
                            state_n = PARSE_CRC;

                        // every full word but the last goes to the stash
                        if (record_position[1:0] == 2'd3 && payload_left != 11'd1)
                            stash_n = 1'b1;

                        if (stream && type_is[2]) begin
                            if (record_position == 3'd1 && parity) begin
                                emit        = 1'b1;
                                emit_data   = 1'b1;
                                emit_source = SOURCE_ENTRY_PAIR;
                            end else if (record_position == 3'd3) begin
                                length_check_n = 1'b1;
                                if (!parity) begin
                                    emit        = 1'b1;
                                    emit_data   = 1'b1;
                                    emit_source = SOURCE_WORD;
                                end
                            end else if (record_position == 3'd5 && parity) begin
                                emit        = 1'b1;
                                emit_data   = 1'b1;
                                emit_source = SOURCE_WORD;
                            end else if (record_position == 3'd7)
                                record_check_n = 1'b1;
                        end else if (stream) begin
                            if (coded_done) begin
                                if (!excess)
                                    events[E_LENGTH] = 1'b1;
                                excess_n = 1'b1;
                            end else begin
                                byte_lane_n  = byte_lane + 2'd1;
                                coded_left_n = coded_left - 16'd1;
                                coded_last_n = (coded_left == 16'd2);
                                coded_done_n = coded_last;
                                if (byte_lane == 2'd3) begin
                                    emit        = 1'b1;
                                    emit_data   = 1'b1;
                                    emit_source = SOURCE_WORD;
                                    emit_kind   = KIND_CODED;
                                end else if (coded_last)
                                    fill_n = ~byte_lane;
                            end
                        end
                    end
                    default: begin
                        crc_count_n = crc_count + 2'd1;
                        if (crc_count == 2'd3)
                            state_n = PARSE_END;
                    end
                endcase
            end
        end

        // A block's last word is padded by shifting in zero bytes. The padding
        // wins over a byte in those cycles, which can only be a CRC byte or a
        // byte beyond the block's count.
        if (fill != 2'd0) begin
            word_n = {8'd0, word[31:8]};
            fill_n = fill - 2'd1;
            if (fill == 2'd1) begin
                emit        = 1'b1;
                emit_data   = 1'b1;
                emit_source = SOURCE_WORD;
                emit_kind   = KIND_CODED;
            end
        end

        // a new frame's flags start in the cycle after its frame start packet
        if (follow == FOLLOW_START0)
            flags_n = '0;
        if (in_frame)
            flags_n = flags_n | events;

        // Words that follow a packet end. They never meet a word of the symbol
        // path: the follow sequence ends four cycles after an end symbol, and
        // no packet can emit a word within eight cycles of one.
        follow_emit   = 1'b0;
        follow_source = SOURCE_NONE;
        follow_kind   = KIND_FRAME_START;
        case (follow)
            FOLLOW_START0: begin
                follow_emit   = 1'b1;
                follow_source = SOURCE_STASH;
                follow_n      = FOLLOW_START1;
            end
            FOLLOW_START1: begin
                follow_emit   = 1'b1;
                follow_source = SOURCE_STASH;
                follow_n      = FOLLOW_START2;
            end
            FOLLOW_START2: begin
                follow_emit   = 1'b1;
                follow_source = SOURCE_STASH;
                follow_n      = FOLLOW_NONE;
            end
            FOLLOW_DESCRIPTOR: begin
                follow_emit      = descriptor_kept;
                follow_source    = SOURCE_OFFSET;
                follow_kind      = KIND_DESCRIPTOR;
                offset_advance_n = 1'b1;
                follow_n         = FOLLOW_NONE;
            end
            FOLLOW_TERM: begin
                follow_emit = 1'b1;
                if (flags == '0) begin
                    follow_source = SOURCE_WORD;
                    follow_kind   = KIND_FRAME_END;
                    good_strobe_n = 1'b1;
                    follow_n      = FOLLOW_END;
                end else begin
                    follow_source    = SOURCE_ABORT;
                    follow_kind      = KIND_FRAME_ABORT;
                    dropped_strobe_n = dropped_strobe_n + 2'd1;
                    follow_n         = FOLLOW_NONE;
                end
            end
            FOLLOW_END: begin
                follow_emit   = 1'b1;
                follow_source = SOURCE_BLOCKS;
                follow_kind   = KIND_FRAME_END;
                follow_n      = FOLLOW_NONE;
            end
            default: begin
                if (abort_pending && fill == 2'd0) begin
                    follow_emit     = 1'b1;
                    follow_source   = SOURCE_ABORT;
                    follow_kind     = KIND_FRAME_ABORT;
                    abort_pending_n = 1'b0;
                end
            end
        endcase

        collision = emit && follow_emit;
        if (!emit) begin
            emit        = follow_emit;
            emit_source = follow_source;
            emit_kind   = follow_kind;
        end

        // queue limit
        if (emit)
            source_n = emit_source;
        else
            source_n = SOURCE_NONE;
        source_kind_n = emit_kind;
        if (emit && emit_data && queue_level > DATA_LIMIT) begin
            source_n = SOURCE_NONE;
            if (in_frame)
                flags_n[E_OVERFLOW] = 1'b1;
        end
        if (emit && emit_kind == KIND_DESCRIPTOR && emit_data)
            descriptor_kept_n = (source_n != SOURCE_NONE);
    end

`ifndef SYNTHESIS
    always_ff @(posedge clock) begin
        if (!reset && collision)
            $error("link_parser: a follow word met a packet word");
    end
`endif

    // ------------------------------------------------------------------------
    // Emit register
    // ------------------------------------------------------------------------

    // The word is taken from registers one cycle after it was decided, when
    // the word register already holds the byte that completed it. An abort
    // word reads the frame flags, which no longer change once the frame is
    // closed and are cleared only in the cycle after the read.
    always_comb begin
        word_valid = (source != SOURCE_NONE);
        word_kind  = source_kind;
        case (source)
            SOURCE_STASH:      word_data = stash_high;
            SOURCE_WORD:       word_data = word;
            SOURCE_ENTRY_PAIR: word_data = {word[31:16], high_half};
            SOURCE_ENTRY_TAIL: word_data = {16'd0, high_half};
            SOURCE_OFFSET:     word_data = {coded_offset, stash_high[11:0]};
            SOURCE_BLOCKS:     word_data = {16'd0, stash_high[15:0]};
            default:           word_data = {22'd0, flags};
        endcase
    end

    // ------------------------------------------------------------------------
    // Stash
    // ------------------------------------------------------------------------

    // The full words of a header packet move through the stash, the first one
    // ending in stash_high. After a frame start the stash moves once for each
    // further word sent, and after a frame end once for the block count.
    always_ff @(posedge clock) begin
        if (stash || follow == FOLLOW_START1 || follow == FOLLOW_START2 || follow == FOLLOW_TERM) begin
            stash_high <= stash_low;
            stash_low  <= word;
        end
    end

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    always_ff @(posedge clock) begin
        if (reset) begin
            state           <= PARSE_IDLE;
            junk            <= 1'b0;
            stream          <= 1'b0;
            in_frame        <= 1'b0;
            flags           <= '0;
            block_open      <= 1'b0;
            length_check    <= 1'b0;
            stash           <= 1'b0;
            fill            <= 2'd0;
            record_check    <= 1'b0;
            offset_advance  <= 1'b0;
            follow          <= FOLLOW_NONE;
            descriptor_kept <= 1'b0;
            abort_pending   <= 1'b0;
            source          <= SOURCE_NONE;
        end else begin
            state           <= state_n;
            junk            <= junk_n;
            stream          <= stream_n;
            in_frame        <= in_frame_n;
            flags           <= flags_n;
            block_open      <= block_open_n;
            length_check    <= length_check_n;
            stash           <= stash_n;
            fill            <= fill_n;
            record_check    <= record_check_n;
            offset_advance  <= offset_advance_n;
            follow          <= follow_n;
            descriptor_kept <= descriptor_kept_n;
            abort_pending   <= abort_pending_n;
            source          <= source_n;
        end
    end

    // Frame totals restart in the first follow cycle of a frame start, and a
    // block is added once its descriptor has taken the offset.
    always_ff @(posedge clock) begin
        if (follow == FOLLOW_START0) begin
            byte_total   <= '0;
            coded_offset <= '0;
        end else if (offset_advance) begin
            byte_total   <= byte_total + {16'd0, block_bytes};
            coded_offset <= coded_offset + {6'd0, block_bytes[15:2]} + {19'd0, block_bytes[1:0] != 2'd0};
        end
    end

    // block counts restart at the same point
    always_ff @(posedge clock) begin
        if (offset_advance) begin
            records_seen    <= '0;
            last_cumulative <= '0;
        end else begin
            if (record_check)
                records_seen <= records_seen + 6'd1;
            if (length_check)
                last_cumulative <= cumulative;
        end
    end

    // ------------------------------------------------------------------------
    // Error counters
    // ------------------------------------------------------------------------

    // The CRC, code and record counts share one adder. They rotate through a
    // queue of three, and the count at the head adds the strobes gathered
    // since its last turn, at most three, so a port shows an error up to
    // four cycles after its symbol. The ports are loaded from the sum.
    logic [15:0] count_queue [0:2];
    logic [1:0]  count_turn;
    logic [1:0]  gathered [0:2];
    logic [2:0]  strobes;
    logic [1:0]  turn_gathered;
    logic [15:0] count_sum;

    assign strobes       = {record_strobe_n, code_strobe_n, crc_strobe_n};
    assign turn_gathered = gathered[count_turn];
    assign count_sum     = count_queue[0] + {14'd0, turn_gathered};

    always_ff @(posedge clock) begin
        if (reset) begin
            count_turn    <= 2'd0;
            crc_errors    <= '0;
            code_errors   <= '0;
            record_errors <= '0;
            for (int k = 0; k < 3; k++) begin
                count_queue[k] <= '0;
                gathered[k]    <= 2'd0;
            end
        end else begin
            count_turn     <= count_turn == 2'd2 ? 2'd0 : count_turn + 2'd1;
            count_queue[0] <= count_queue[1];
            count_queue[1] <= count_queue[2];
            count_queue[2] <= count_sum;
            for (int k = 0; k < 3; k++)
                gathered[k] <= (count_turn == 2'(k) ? 2'd0 : gathered[k]) + {1'b0, strobes[k]};
            case (count_turn)
                2'd0:    crc_errors    <= count_sum;
                2'd1:    code_errors   <= count_sum;
                default: record_errors <= count_sum;
            endcase
        end
    end

    // frame and loss counters
    generate
        if (FRAME_COUNTERS) begin : frame_counting
            logic       good_strobe;
            logic [1:0] dropped_strobe;
            logic       loss_strobe;

            always_ff @(posedge clock) begin
                if (reset) begin
                    good_strobe    <= 1'b0;
                    dropped_strobe <= 2'd0;
                    loss_strobe    <= 1'b0;
                    frames_good    <= '0;
                    frames_dropped <= '0;
                    link_losses    <= '0;
                end else begin
                    good_strobe    <= good_strobe_n;
                    dropped_strobe <= dropped_strobe_n;
                    loss_strobe    <= loss_strobe_n;
                    frames_good    <= frames_good + {15'd0, good_strobe};
                    frames_dropped <= frames_dropped + {14'd0, dropped_strobe};
                    link_losses    <= link_losses + {15'd0, loss_strobe};
                end
            end
        end else begin : frame_counting_off
            assign frames_good    = '0;
            assign frames_dropped = '0;
            assign link_losses    = '0;
        end
    endgenerate

    always_ff @(posedge clock) begin
        type_is              <= type_is_n;
        length_right         <= length_right_n;
        length_low           <= length_low_n;
        payload_left         <= payload_left_n;
        crc_count            <= crc_count_n;
        crc                  <= crc_n;
        word                 <= word_n;
        record_position      <= record_position_n;
        excess               <= excess_n;
        next_index           <= next_index_n;
        parity               <= parity_n;
        high_half            <= high_half_n;
        previous_key         <= previous_key_n;
        block_passes         <= block_passes_n;
        block_bytes          <= block_bytes_n;
        block_zero_bitplanes <= block_zero_bitplanes_n;
        block_subband        <= block_subband_n;
        passes_zero          <= passes_zero_n;
        passes_over          <= passes_over_n;
        records_done         <= records_done_n;
        coded_left           <= coded_left_n;
        coded_last           <= coded_last_n;
        coded_done           <= coded_done_n;
        byte_lane            <= byte_lane_n;
        source_kind          <= source_kind_n;
    end

endmodule
