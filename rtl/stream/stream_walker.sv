// ============================================================================
// stream_walker.sv : slot walk, datagram cutting and read requests
// ============================================================================

module stream_walker #(
    parameter logic [18:0] DESCRIPTOR_OFFSET = 19'h00000,
    parameter logic [18:0] TABLE_OFFSET      = 19'h00080,
    parameter logic [18:0] STREAM_OFFSET     = 19'h64C00,
    parameter logic [18:0] CODED_OFFSET      = 19'h14C00,
    parameter int          FIFO_DEPTH_LOG2   = 9,
    parameter int          STREAM_DEPTH_LOG2 = 6,
    parameter int          STREAM_BURST      = 32,
    parameter int          BODY_DEPTH_LOG2   = 9,
    parameter int          BODY_BURST        = 64,
    parameter int          RUN_DEPTH_LOG2    = 4,
    parameter int          REQUEST_DEPTH_LOG2 = 4
) (
    input  logic                          clock,
    input  logic                          reset,

    // frames with a complete packet stream
    input  logic [3:0]                    frame_valid,
    output logic [3:0]                    frame_ready,
    input  logic [15:0]                   frame_slot,
    input  logic [3:0]                    frame_restart,
    output logic [3:0]                    frame_done,
    output logic [15:0]                   done_slot,
    output logic [3:0]                    frame_left,
    output logic [3:0]                    restart_held,

    // crossing end
    input  logic                          freeze,
    input  logic                          clear,
    output logic                          frozen,
    output logic                          cleared,
    output logic                          fifo_flush,
    output logic                          halted,
    output logic                          buffers_clear,
    input  logic [4*(FIFO_DEPTH_LOG2+1)-1:0] read_pointer,
    input  logic [11:0]                   sent,
    input  logic [3:0]                    sending,
    input  logic [3:0]                    fifo_clear,
    output logic [3:0]                    announce,

    // packet stream port
    output logic                          packet_request_valid,
    input  logic                          packet_request_ready,
    output logic [22:0]                   packet_request_address,
    output logic [9:0]                    packet_request_length,
    input  logic                          packet_read_valid,
    input  logic [31:0]                   read_data,

    // body requests and credit
    output logic                          body_push,
    output logic [$clog2(BODY_BURST+1)+22:0] body_request,
    input  logic [REQUEST_DEPTH_LOG2:0]   body_queue_count,
    input  logic                          body_requests_idle,
    input  logic                          body_pop,
    input  logic [BODY_DEPTH_LOG2:0]      body_count,

    // run queue
    output logic                          run_push,
    output logic [35:0]                   run_entry,
    input  logic [RUN_DEPTH_LOG2:0]       run_count,

    output logic                          format_error
);

    localparam int FIFO_DEPTH    = 1 << FIFO_DEPTH_LOG2;
    localparam int STREAM_DEPTH  = 1 << STREAM_DEPTH_LOG2;
    localparam int BODY_DEPTH    = 1 << BODY_DEPTH_LOG2;
    localparam int RUN_DEPTH     = 1 << RUN_DEPTH_LOG2;
    localparam int PAYLOAD_BYTES = 1400;
    localparam int DATAGRAM_WORDS_MAX = 6 + (20 + PAYLOAD_BYTES + 3) / 4;

    // Run queue entry kinds
    localparam logic [2:0] KIND_START   = 3'd0;
    localparam logic [2:0] KIND_META    = 3'd1;
    localparam logic [2:0] KIND_LITERAL = 3'd2;
    localparam logic [2:0] KIND_BODY    = 3'd3;
    localparam logic [2:0] KIND_END     = 3'd4;

    typedef logic [FIFO_DEPTH_LOG2:0] fifo_pointer_t;
    typedef logic [STREAM_DEPTH_LOG2:0] stream_count_t;
    typedef logic [BODY_DEPTH_LOG2:0] body_count_t;

    function automatic logic [31:0] swap(input logic [31:0] value);
        return {value[7:0], value[15:8], value[23:16], value[31:24]};
    endfunction

    // Run entries are stored in 36 bits. A literal keeps {skip, count - 1} as its
    // code, and skip + count never exceeds four, so the six codes with
    // skip + count - 1 above three name the other kinds. Bits 31:29 of the data
    // carry what those kinds need and are unused by them otherwise.
    function automatic logic [35:0] entry(input logic [2:0] kind, input logic [1:0] skip,
                                          input logic [2:0] count, input logic [31:0] data);
        logic [3:0]  code;
        logic [31:0] word;
        word = data;
        case (kind)
            KIND_LITERAL: code = {skip, count[1] ^ !count[0], !count[0]};
            KIND_META:
                case (count)
                    3'd1:    code = 4'b0111;
                    3'd2:    code = 4'b1010;
                    3'd3:    code = 4'b1011;
                    default: begin
                        code     = 4'b1101;
                        word[31] = count[2];
                    end
                endcase
            KIND_START: code = 4'b1110;
            default: begin
                code        = 4'b1111;
                word[31]    = kind == KIND_END;
                word[30:29] = skip;
            end
        endcase
        return {code, word};
    endfunction

    // ========================================================================
    // Context of one channel at a datagram boundary
    // ========================================================================

    typedef enum logic [2:0] {
        PHASE_MAIN, PHASE_DESCRIPTOR, PHASE_HEADER, PHASE_REFERENCE, PHASE_OFFSET,
        PHASE_BODY, PHASE_EOC, PHASE_DONE
    } phase_t;

    typedef struct packed {
        phase_t      phase;
        logic [17:0] stream;            // next packet stream word
        logic [15:0] left;              // bytes left in the run
        logic [20:0] position;          // header byte in word 1:0, or body byte offset
        logic [8:0]  references;        // references left in the packet
        logic [21:0] offset;            // codestream offset of the datagram
        logic [15:0] sequence_number;
        logic        load;              // take the sequence number from the snapshot
        logic [3:0]  slot;
    } context_t;

    localparam int CONTEXT_BITS = $bits(context_t);

    // Context ring, four datagrams a channel
    logic [CONTEXT_BITS-1:0] ring [0:15];
    logic                    ring_write;
    logic [3:0]              ring_write_address;
    context_t                ring_write_data;
    logic [3:0]              ring_read_address;
    context_t                ring_read_data;

    always_ff @(posedge clock)
        if (ring_write)
            ring[ring_write_address] <= ring_write_data;

    assign ring_read_data = context_t'(ring[ring_read_address]);

    // ========================================================================
    // Declarations
    // ========================================================================

    typedef enum logic [1:0] { END_ACTIVE, END_QUIESCE, END_FROZEN, END_CLEARED } end_t;

    typedef enum logic [3:0] {
        W_IDLE, W_LOAD, W_CONTROL, W_LENGTH, W_REST, W_SIZE, W_PREAMBLE, W_WALK, W_END, W_DRAIN,
        W_HALT
    } walker_t;

    typedef enum logic [2:0] { BODY_PREPARE, BODY_ROW, BODY_SIZE, BODY_WORDS, BODY_ISSUE } body_step_t;

    typedef enum logic [2:0] {
        PLAN_IDLE, PLAN_CONTROL, PLAN_REPLAY, PLAN_WAIT, PLAN_SPQCD, PLAN_STREAM
    } plan_t;

    end_t        end_state;
    logic        running;
    walker_t     state;
    body_step_t  body_step;
    plan_t       plan;

    // channel state
    logic [3:0]    active, complete;
    logic [3:0]    active_slot  [0:3];
    logic [2:0]    walked       [0:3];
    logic [2:0]    confirmed    [0:3];
    logic [2:0]    sent_seen    [0:3];
    fifo_pointer_t claim        [0:3];
    logic [2:0]    owed         [0:3];
    logic [4:0]    queue_front  [0:3];        // restart, slot
    logic [1:0]    queue_head   [0:3];
    logic [1:0]    queue_tail   [0:3];
    logic [2:0]    queue_count  [0:3];
    logic [3:0]    room_ok;

    // walker
    logic [1:0]  channel;
    logic [1:0]  last_channel;
    context_t    current;
    logic        fresh;
    logic [4:0]  fresh_frame;
    logic [3:0]  control_index;
    logic [6:0]  header_next;       // index of the header byte after the current one
    logic [10:0] datagram_left;
    logic        datagram_full;    // registered datagram_left == 0
    logic [10:0] payload;
    logic        first, last;
    logic [8:0]  datagram_words;
    logic [15:0] sequence_number;
    logic [6:0]  payload_type;

    // descriptor and table fields
    logic [22:0] psot;              // packet bytes and the 14 bytes of SOT and SOD
    logic [17:0] stream_length;
    logic [31:0] frame_geometry;
    logic [2:0]  progression, guard_bits;
    logic [4:0]  layers;
    logic        transform;
    logic [1:0]  quant_style;

    // body burst sizing
    logic [18:0]  body_word;
    logic [1:0]   body_skip;
    logic [10:0]  body_limit;
    logic [10:0]  body_take;
    body_count_t  body_reserved;
    logic         body_popped;

    // planner
    logic          plan_start, plan_go, plan_stop;
    logic [2:0]    plan_index;
    logic          plan_main;
    logic [17:0]   fetch;
    stream_count_t stream_reserved;
    logic          stream_clear;
    logic          replay_push;
    logic [31:0]   replay_word;

    assign fifo_flush = end_state == END_FROZEN && clear;
    assign halted     = !running;

    // ========================================================================
    // Stream buffer
    // ========================================================================

    logic [31:0]   stream_head;
    logic          stream_valid;
    logic          stream_pop;
    logic          consume;
    logic          pop_pending;
    logic          head_ready;
    stream_count_t stream_count;

    stream_queue #(.WIDTH(32), .DEPTH_LOG2(STREAM_DEPTH_LOG2)) stream_words (
        .clock     (clock),
        .reset     (reset),
        .clear     (stream_clear),
        .push      (packet_read_valid || replay_push),
        .push_data (replay_push ? replay_word : read_data),
        .pop       (stream_pop),
        .head      (stream_head),
        .head_valid(stream_valid),
        .count     (stream_count)
    );

    // ========================================================================
    // Main and tile-part header bytes
    // ========================================================================

    logic [6:0]  qcd_end;
    logic [6:0]  header_bytes;      // main header and the SOT and SOD beyond Psot

    always_comb begin
        case (quant_style)
            2'd1:    begin qcd_end = 7'd72;  header_bytes = 7'd74;  end
            2'd2:    begin qcd_end = 7'd102; header_bytes = 7'd104; end
            default: begin qcd_end = 7'd86;  header_bytes = 7'd88;  end
        endcase
    end

    function automatic logic [7:0] fixed_byte(input logic [6:0] index, input logic [31:0] geometry,
                                              input logic [2:0] order_code, input logic [4:0] layer_count,
                                              input logic reversible, input logic [2:0] guard,
                                              input logic [1:0] style);
        logic [7:0] value;
        case (index)
            7'd0, 7'd2, 7'd51, 7'd65: value = 8'hFF;
            7'd1:  value = 8'h4F;
            7'd3:  value = 8'h51;
            7'd5:  value = 8'h2F;
            7'd10, 7'd26: value = geometry[15:8];
            7'd11, 7'd27: value = geometry[7:0];
            7'd14, 7'd30: value = geometry[31:24];
            7'd15, 7'd31: value = geometry[23:16];
            7'd41: value = 8'h03;
            7'd42, 7'd45, 7'd48: value = 8'h09;
            7'd43, 7'd44, 7'd47, 7'd50: value = 8'h01;
            7'd46, 7'd49: value = 8'h02;
            7'd52: value = 8'h52;
            7'd54: value = 8'h0C;
            7'd56: value = {5'd0, order_code};
            7'd58: value = {3'd0, layer_count};
            7'd60: value = 8'h05;
            7'd61, 7'd62: value = 8'h04;
            7'd64: value = {7'd0, reversible};
            7'd66: value = 8'h5C;
            7'd68: value = style == 2'd1 ? 8'd5 : style == 2'd2 ? 8'd35 : 8'd19;
            7'd69: value = {guard, 3'd0, style};
            default: value = 8'h00;
        endcase
        return value;
    endfunction

    // SOT, then the place of the PLT segments, then SOD
    function automatic logic [7:0] tile_byte(input logic [3:0] index, input logic [31:0] length);
        logic [7:0] value;
        case (index)
            4'd0, 4'd12: value = 8'hFF;
            4'd1:  value = 8'h90;
            4'd3:  value = 8'h0A;
            4'd6:  value = length[31:24];
            4'd7:  value = length[23:16];
            4'd8:  value = length[15:8];
            4'd9:  value = length[7:0];
            4'd11: value = 8'h01;
            4'd13: value = 8'h93;
            default: value = 8'h00;
        endcase
        return value;
    endfunction

    // Place of a header byte, registered with the byte index it belongs to
    typedef struct packed {
        logic       spqcd;
        logic       tile;
        logic       final_byte;
        logic [1:0] spqcd_byte;
        logic [3:0] tile_index;
    } place_t;

    function automatic place_t place_of(input logic [6:0] index, input logic [6:0] end_of_qcd);
        place_t value;
        value.spqcd      = index >= 7'd70 && index < end_of_qcd;
        value.tile       = index >= end_of_qcd;
        value.final_byte = index == end_of_qcd + 7'd13;
        value.spqcd_byte = 2'(index - 7'd70);
        value.tile_index = 4'(index - end_of_qcd);
        return value;
    endfunction

    place_t     place;
    logic [7:0] header_byte;
    logic       header_spqcd;
    logic       header_word_end;

    // SPqcd values come two a word, the lower index in bits 15:0
    logic [15:0] spqcd_value;

    // The fixed bytes are registered with the index, like the place, and the
    // SPqcd and tile-part bytes are chosen in the cycle.
    place_t     place_following;
    logic [7:0] fixed_following, fixed_held;

    always_comb begin
        place_following  = place_of(header_next, qcd_end);
        fixed_following  = fixed_byte(header_next, frame_geometry, progression, layers, transform,
                                      guard_bits, quant_style);

        header_spqcd    = place.spqcd;
        spqcd_value     = (quant_style == 2'd0 ? place.spqcd_byte[0] : place.spqcd_byte[1]) ?
                          stream_head[31:16] : stream_head[15:0];
        header_word_end = place.spqcd_byte[0] && (quant_style != 2'd2 || place.spqcd_byte[1]);
        header_byte     = fixed_held;
        if (place.spqcd)
            header_byte = (quant_style == 2'd0 || place.spqcd_byte[0]) ? spqcd_value[7:0]
                                                                        : spqcd_value[15:8];
        else if (place.tile)
            header_byte = tile_byte(place.tile_index, 32'(psot));
    end

    // ========================================================================
    // Channel choice
    // ========================================================================

    logic [3:0] eligible;
    logic [1:0] pick;
    logic       pick_valid;
    logic       take_frame, open_datagram, close_datagram;
    logic       room;

    // Registered; only this walker's own steps make a channel ineligible, and
    // they are at least two cycles back when a datagram is opened.
    for (genvar c = 0; c < 4; c++) begin : channel_eligible
        always_ff @(posedge clock or posedge reset)
            if (reset)
                eligible[c] <= 1'b0;
            else
                eligible[c] <= running && room_ok[c] && owed[c] == 3'd0 &&
                               3'(walked[c] - confirmed[c]) <= 3'd2 &&
                               (active[c] ? !complete[c] : queue_count[c] != 3'd0) &&
                               !(take_frame && pick == 2'(c));
    end

    // round robin from the channel after the last one served
    logic [7:0] eligible_twice;
    logic [3:0] rotated;
    logic [1:0] rotated_pick;

    assign eligible_twice = {eligible, eligible};
    assign rotated        = eligible_twice[3'(last_channel) + 3'd1 +: 4];
    assign rotated_pick   = rotated[0] ? 2'd0 : rotated[1] ? 2'd1 : rotated[2] ? 2'd2 : 2'd3;

    // The choice is registered and its eligibility checked again when it is used.
    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            pick       <= '0;
            pick_valid <= 1'b0;
        end else begin
            pick       <= last_channel + 2'd1 + rotated_pick;
            pick_valid <= rotated != 4'd0 && state == W_IDLE && !open_datagram;
        end


    // Registered, so it leaves room for the two entries that can still arrive.
    always_ff @(posedge clock or posedge reset)
        if (reset)
            room <= 1'b0;
        else
            room <= run_count <= (RUN_DEPTH_LOG2+1)'(RUN_DEPTH - 4);
    assign open_datagram  = running && state == W_IDLE && pick_valid && eligible[pick];
    assign take_frame     = open_datagram && !active[pick];
    assign close_datagram = running && state == W_END && room;

    // ========================================================================
    // Channel state
    // ========================================================================

    logic stream_inflight_zero, body_inflight_zero;

    // Registered, so a cycle late. They are read only while the walker is
    // halted or draining, when no request can start, so once nothing is in
    // flight that stays true.
    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            stream_inflight_zero <= 1'b0;
            body_inflight_zero   <= 1'b0;
        end else begin
            stream_inflight_zero <= !packet_request_valid && stream_reserved == stream_count &&
                                    plan == PLAN_IDLE;
            body_inflight_zero   <= body_requests_idle && body_queue_count == '0 &&
                                    body_reserved == body_count;
        end

    for (genvar c = 0; c < 4; c++) begin : channel_ready
        assign frame_ready[c] = running && queue_count[c] != 3'd4 && owed[c] == 3'd0;
    end

    // crossing end
    logic rewind, reopen, crossing_clear;

    logic quiet;

    always_ff @(posedge clock or posedge reset)
        if (reset)
            quiet <= 1'b0;
        else
            quiet <= end_state == END_QUIESCE && state == W_HALT && body_inflight_zero &&
                     stream_inflight_zero && !quiet;

    assign rewind         = end_state == END_QUIESCE && quiet;
    assign crossing_clear = end_state == END_FROZEN && clear;
    assign reopen         = end_state == END_CLEARED && !freeze && !clear;

    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            end_state     <= END_CLEARED;
            running       <= 1'b0;
            frozen        <= 1'b1;
            cleared       <= 1'b1;
            buffers_clear <= 1'b0;
        end else begin
            buffers_clear <= rewind;

            // The flags are registers of their own, because the host
            // synchronizes them and a decode of the state could glitch.
            // Running is kept equal to the active state, so that most
            // enables of the walker start one LUT later.
            case (end_state)
                END_ACTIVE:
                    if (freeze) begin
                        end_state <= END_QUIESCE;
                        running   <= 1'b0;
                    end
                END_QUIESCE:
                    // Unsent datagrams are built again from the oldest unconfirmed one.
                    if (rewind) begin
                        end_state <= END_FROZEN;
                        frozen    <= 1'b1;
                    end
                END_FROZEN:
                    if (clear && fifo_clear == 4'hF) begin
                        end_state <= END_CLEARED;
                        cleared   <= 1'b1;
                    end
                default:
                    if (reopen) begin
                        end_state <= END_ACTIVE;
                        running   <= 1'b1;
                        frozen    <= 1'b0;
                        cleared   <= 1'b0;
                    end
            endcase
        end

    for (genvar c = 0; c < 4; c++) begin : channels
        fifo_pointer_t used, used_held;
        logic          accept, taken, closing, confirming, finished;

        assign used       = claim[c] - read_pointer[(FIFO_DEPTH_LOG2+1)*c +: FIFO_DEPTH_LOG2+1];
        assign accept     = frame_valid[c] && frame_ready[c];
        assign taken      = take_frame && pick == 2'(c);
        assign closing    = close_datagram && channel == 2'(c);
        assign confirming = running && sent[3*c +: 3] != sent_seen[c];
        assign finished   = running && active[c] && complete[c] && confirmed[c] == walked[c];

        // The slot of the frame stays until the next frame of the channel is
        // taken, at least three clocks after frame_done.
        assign done_slot[4*c +: 4] = active_slot[c];

        always_ff @(posedge clock or posedge reset)
            if (reset) begin
                active[c]        <= 1'b0;
                complete[c]      <= 1'b0;
                room_ok[c]       <= 1'b0;
                used_held        <= '0;
                frame_done[c]    <= 1'b0;
                announce[c]      <= 1'b0;
                active_slot[c]   <= '0;
                walked[c]        <= '0;
                confirmed[c]     <= '0;
                sent_seen[c]     <= '0;
                claim[c]         <= '0;
                owed[c]          <= '0;
                queue_head[c]    <= '0;
                queue_tail[c]    <= '0;
                queue_count[c]   <= '0;
            end else begin
                used_held     <= used;
                room_ok[c]    <= used_held <= fifo_pointer_t'(FIFO_DEPTH - DATAGRAM_WORDS_MAX);
                frame_done[c] <= finished;

                // frame queue, and one announcement for each frame held
                if (accept)
                    queue_tail[c] <= queue_tail[c] + 1'b1;
                if (taken)
                    queue_head[c] <= queue_head[c] + 1'b1;
                queue_count[c] <= queue_count[c] + 3'(accept) - 3'(taken);
                announce[c]    <= accept || (running && owed[c] != 3'd0);
                if (running && owed[c] != 3'd0)
                    owed[c] <= owed[c] - 1'b1;
                else if (reopen)
                    owed[c] <= {2'd0, active[c]} + queue_count[c];

                // confirmations from eth_tx
                if (crossing_clear || reopen)
                    sent_seen[c] <= '0;
                else if (confirming)
                    sent_seen[c] <= sent_seen[c] + 1'b1;

                if (taken) begin
                    active[c]      <= 1'b1;
                    complete[c]    <= 1'b0;
                    active_slot[c] <= queue_front[c][3:0];
                    walked[c]      <= '0;
                    confirmed[c]   <= '0;
                end else if (rewind) begin
                    walked[c]   <= confirmed[c];
                    complete[c] <= complete[c] && walked[c] == confirmed[c];
                end else begin
                    if (confirming && active[c] && confirmed[c] != walked[c])
                        confirmed[c] <= confirmed[c] + 1'b1;
                    if (closing) begin
                        walked[c] <= walked[c] + 1'b1;
                        if (last)
                            complete[c] <= 1'b1;
                    end
                    if (finished) begin
                        active[c]   <= 1'b0;
                        complete[c] <= 1'b0;
                    end
                end

                if (crossing_clear)
                    claim[c] <= '0;
                else if (closing)
                    claim[c] <= claim[c] + fifo_pointer_t'(datagram_words);
            end

        // Once the last datagram is built, eth_tx has sent the whole frame when
        // its sent count reaches sent_target, and it has then counted the frame
        // in FRAMES_SENT. The count is followed while the walker is frozen,
        // because the slot stays in SEND until a confirmation that a frozen
        // walker never takes, and a mem reset must not count the frame again.
        // It is followed only while sending shows the eth_tx end running,
        // because an eth_tx reset returns the count to zero, which can equal
        // the target. A judgement taken before is kept, through a clear of the
        // crossing as well, until the frame is finished or replaced.
        logic [2:0] sent_target;
        logic       target_valid;

        always_ff @(posedge clock or posedge reset)
            if (reset) begin
                sent_target   <= '0;
                target_valid  <= 1'b0;
                frame_left[c] <= 1'b0;
            end else if (taken) begin
                target_valid  <= 1'b0;
                frame_left[c] <= 1'b0;
            end else if (crossing_clear)
                target_valid  <= 1'b0;
            else begin
                if (closing && last) begin
                    sent_target  <= sent_seen[c] - confirmed[c] + walked[c] + 3'd1;
                    target_valid <= 1'b1;
                end
                if (finished)
                    frame_left[c] <= 1'b0;
                else if (target_valid && active[c] && sending[c] && sent[3*c +: 3] == sent_target)
                    frame_left[c] <= 1'b1;
            end

        // frame queue of the channel, restart flag and slot
        (* ram_style = "distributed" *)
        logic [4:0] queue [0:3];

        always_ff @(posedge clock)
            if (accept)
                queue[queue_tail[c]] <= {frame_restart[c], frame_slot[4*c +: 4]};

        assign queue_front[c] = queue[queue_head[c]];

        // Restart flags of the queued frames, and of the active frame until
        // its first datagram is built. restart_held is their OR after the
        // clock edge, so that the slot manager can keep it through a mem
        // reset that strikes in the next cycle.
        logic [3:0] queued_restart, queued_next;
        logic       active_restart, active_next;

        always_comb begin
            queued_next = queued_restart;
            if (taken)
                queued_next[queue_head[c]] = 1'b0;
            if (accept)
                queued_next[queue_tail[c]] = frame_restart[c];
            active_next = taken ? queue_front[c][4] : active_restart && !closing;
        end

        always_ff @(posedge clock or posedge reset)
            if (reset) begin
                queued_restart <= '0;
                active_restart <= 1'b0;
            end else begin
                queued_restart <= queued_next;
                active_restart <= active_next;
            end

        assign restart_held[c] = queued_next != 4'd0 || active_next;
    end

    // ========================================================================
    // Next sequence number of each channel
    // ========================================================================

    // The next sequence number is kept through a mem reset, so that the first
    // frame after it never repeats a number already sent. It follows every
    // datagram built, and a replay after a rewind never moves it back.
    (* ram_style = "distributed" *)
    logic [15:0] kept_sequence [0:3];
    logic [3:0]  kept_valid;
    logic [15:0] next_sequence, kept_held, sequence_gap;
    logic        step_forward;

    /* verilator lint_off PROCASSINIT */
    initial begin
        for (int c = 0; c < 4; c++)
            kept_sequence[c] = '0;
        kept_valid = '0;
    end
    /* verilator lint_on PROCASSINIT */

    assign next_sequence = kept_sequence[channel];
    assign sequence_gap = sequence_number - kept_held;

    // The kept number moves to sequence_number + 1 when that is ahead of it,
    // which is when sequence_number - next_sequence lies below 0x7FFF. The
    // kept number is read into a register and the compare is registered. The
    // sequence number is set in the preamble, eight or more clocks before the
    // datagram closes, and the kept number moves only at a close of the same
    // channel, so the flag is current at every close.
    always_ff @(posedge clock) begin
        kept_held    <= next_sequence;
        step_forward <= !sequence_gap[15] && sequence_gap[14:0] != 15'h7FFF;
    end

    always_ff @(posedge clock)
        if (close_datagram && (current.load || !kept_valid[channel] || step_forward)) begin
            kept_sequence[channel] <= sequence_number + 1'b1;
            kept_valid[channel]    <= 1'b1;
        end

    // ========================================================================
    // Frame words, kept from datagram 0 and replayed for the later datagrams
    // ========================================================================

    // The first twelve words read for datagram 0 are the control words, in the
    // order the walker uses them. They are kept as they arrive, and a later
    // datagram pushes them into the stream buffer again, so the walker reads
    // every control word from the stream head.
    (* ram_style = "distributed" *)
    logic [31:0] constants [0:63];
    logic        replay;
    logic [31:0] control_word;
    logic        control_valid;
    logic [3:0]  constant_index;
    logic        capture;

    assign replay        = current.phase != PHASE_MAIN;
    assign control_word  = stream_head;
    assign control_valid = head_ready;

    // The write is registered, since later datagrams are the only readers.
    logic        constant_pending;
    logic [5:0]  constant_address;
    logic [31:0] constant_data;

    always_ff @(posedge clock) begin
        constant_address <= {channel, constant_index};
        constant_data    <= read_data;
        if (constant_pending)
            constants[constant_address] <= constant_data;
        replay_word <= constants[{channel, constant_index}];
    end

    // ========================================================================
    // Planner for the packet stream port
    // ========================================================================

    localparam int BURST_LOG2 = $clog2(STREAM_BURST);

    logic [BURST_LOG2:0] stream_room;
    logic [17:0]   stream_left;
    logic [9:0]    stream_burst;
    logic          stream_credit;
    logic [22:0]   slot_base;
    logic          plan_issue;
    logic [18:0]   plan_offset;
    logic [9:0]    plan_length;

    assign slot_base = {current.slot, 19'd0};

    // A stream burst ends at the next multiple of STREAM_BURST words, which
    // keeps it inside an SDRAM row because STREAM_OFFSET is such a multiple,
    // or at the end of the stream. It is sized two cycles ahead, the words
    // left and the room first, and asked for only when the sizing has seen the
    // fetch pointer after the last request.
    logic                stream_more, stream_sized, stream_seen, fetch_moves;
    logic                stream_short;
    logic [BURST_LOG2:0] stream_left_held, stream_room_held;

    assign fetch_moves = plan_issue || (plan == PLAN_WAIT && plan_go);

    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            stream_burst     <= '0;
            stream_more      <= 1'b0;
            stream_credit    <= 1'b0;
            stream_seen      <= 1'b0;
            stream_sized     <= 1'b0;
            stream_left_held <= '0;
            stream_room_held <= '0;
            stream_short     <= 1'b0;
        end else begin
            stream_short     <= stream_left[17:BURST_LOG2+1] == '0;
            stream_left_held <= stream_left[BURST_LOG2:0];
            stream_room_held <= stream_room;
            stream_burst     <= 10'(stream_short && stream_left_held < stream_room_held ?
                                    stream_left_held : stream_room_held);
            stream_more   <= fetch != stream_length;
            stream_credit <= stream_reserved + stream_count_t'(STREAM_BURST) <=
                             stream_count_t'(STREAM_DEPTH);
            stream_seen   <= !fetch_moves;
            stream_sized  <= stream_seen && !fetch_moves;
        end

    always_comb begin
        stream_left      = stream_length - fetch;
        stream_room      = (BURST_LOG2+1)'(STREAM_BURST) - (BURST_LOG2+1)'(fetch[BURST_LOG2-1:0]);

        // Control words in the order the walker uses them
        case (plan_index)
            3'd0:    begin plan_offset = TABLE_OFFSET + 19'd1;       plan_length = 10'd2; end
            3'd1:    begin plan_offset = DESCRIPTOR_OFFSET + 19'd8;  plan_length = 10'd2; end
            3'd2:    begin plan_offset = DESCRIPTOR_OFFSET + 19'd59; plan_length = 10'd2; end
            3'd3:    begin plan_offset = DESCRIPTOR_OFFSET + 19'd1;  plan_length = 10'd1; end
            3'd4:    begin plan_offset = DESCRIPTOR_OFFSET + 19'd58; plan_length = 10'd1; end
            default: begin plan_offset = DESCRIPTOR_OFFSET + 19'd61; plan_length = 10'd4; end
        endcase
        if (plan == PLAN_SPQCD) begin
            plan_offset = DESCRIPTOR_OFFSET + 19'd50;
            plan_length = quant_style == 2'd1 ? 10'd1 : 10'd8;
        end else if (plan == PLAN_STREAM) begin
            plan_offset = STREAM_OFFSET + 19'(fetch);
            plan_length = stream_burst;
        end

        plan_issue = (!packet_request_valid || packet_request_ready) && !plan_stop &&
                     (plan == PLAN_CONTROL || plan == PLAN_SPQCD ||
                      (plan == PLAN_STREAM && stream_sized && stream_more && stream_credit));
    end

    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            plan                   <= PLAN_IDLE;
            plan_index             <= '0;
            fetch                  <= '0;
            stream_reserved        <= '0;
            packet_request_valid   <= 1'b0;
            packet_request_address <= '0;
            packet_request_length  <= '0;
            constant_index         <= '0;
            capture                <= 1'b0;
            constant_pending       <= 1'b0;
            replay_push            <= 1'b0;
        end else begin
            replay_push      <= 1'b0;
            constant_pending <= capture && packet_read_valid;
            if (capture && packet_read_valid) begin
                constant_index <= constant_index + 1'b1;
                if (constant_index == 4'd11)
                    capture <= 1'b0;
            end

            if (packet_request_valid && packet_request_ready)
                packet_request_valid <= 1'b0;

            if (plan_issue) begin
                packet_request_valid   <= 1'b1;
                packet_request_address <= slot_base | 23'(plan_offset);
                packet_request_length  <= plan_length;
            end

            case (plan)
                PLAN_IDLE:
                    if (plan_start) begin
                        plan_index     <= '0;
                        constant_index <= '0;
                        capture        <= !replay;
                        if (replay)
                            plan <= PLAN_REPLAY;
                        else
                            plan <= PLAN_CONTROL;
                    end
                PLAN_REPLAY: begin
                    replay_push    <= 1'b1;
                    constant_index <= constant_index + 1'b1;
                    if (constant_index == 4'd11)
                        plan <= PLAN_WAIT;
                end
                PLAN_CONTROL:
                    if (plan_issue) begin
                        plan_index <= plan_index + 1'b1;
                        if (plan_index == 3'd5)
                            plan <= PLAN_WAIT;
                    end
                PLAN_WAIT:
                    if (plan_go) begin
                        fetch <= current.stream;
                        if (plan_main)
                            plan <= PLAN_SPQCD;
                        else
                            plan <= PLAN_STREAM;
                    end
                PLAN_SPQCD:
                    if (plan_issue)
                        plan <= PLAN_STREAM;
                default:
                    if (plan_issue)
                        fetch <= fetch + 18'(stream_burst);
            endcase
            if (plan_stop) begin
                plan    <= PLAN_IDLE;
                capture <= 1'b0;
            end

            // Credit is taken when a request is presented or a frame word is
            // pushed again, and returned when a word is popped.
            if (stream_clear)
                stream_reserved <= '0;
            else
                stream_reserved <= stream_reserved +
                                   (plan_issue ? stream_count_t'(plan_length) : stream_count_t'(replay_push)) -
                                   stream_count_t'(stream_pop);
        end

    // ========================================================================
    // Walk step
    // ========================================================================

    logic [2:0] left_small, datagram_small, header_avail, header_take;
    logic       header_run_end, header_pop;
    logic       header_planned, planned_end, planned_pop, planned_more;
    logic [2:0] planned_take;
    logic       stream_done;

    // Registered, fresh at every descriptor because a pop is always settled first.
    always_ff @(posedge clock or posedge reset)
        if (reset)
            stream_done <= 1'b0;
        else
            stream_done <= current.stream == stream_length;

    // The compares with four are written as OR trees, which map to LUTs and
    // not to carry chains.
    assign left_small     = current.left[15:2] != '0 ? 3'd4 : current.left[2:0];
    assign datagram_small = datagram_left[10:2] != '0 ? 3'd4 : datagram_left[2:0];
    assign header_avail   = 3'd4 - {1'b0, current.position[1:0]};

    // 3-bit compares only: the run ends in this word when the bytes left fit
    // both the word and the datagram, and the word ends when it is used up.
    logic [2:0] word_limit;
    logic       left_fits;

    always_comb begin
        word_limit     = datagram_small < header_avail ? datagram_small : header_avail;
        left_fits      = current.left[15:3] == '0 && current.left[2:0] <= 3'd4;
        header_take    = left_small < word_limit ? left_small : word_limit;
        header_run_end = left_fits && current.left[2:0] <= word_limit;
        header_pop     = header_run_end || (header_avail <= left_small && header_avail <= datagram_small);
    end

    logic walking;
    assign walking = running && state == W_WALK && !datagram_full;

    // A word is consumed in one cycle and popped in the next, so the head stays
    // valid for the consuming cycle and the pop comes from a register.
    assign head_ready = stream_valid && !pop_pending;
    assign stream_pop = pop_pending;
    assign consume    = head_ready && running && (
        state == W_CONTROL ||
        (state == W_PREAMBLE && room && control_index != 4'd0 && control_index != 4'd5 &&
         control_index != 4'd6) ||
        (walking && (
            (current.phase == PHASE_MAIN && room && header_spqcd && header_word_end) ||
            (current.phase == PHASE_DESCRIPTOR && !stream_done) ||
            (current.phase == PHASE_HEADER && header_planned && room && planned_pop) ||
            current.phase == PHASE_REFERENCE || current.phase == PHASE_OFFSET)));

    // ========================================================================
    // Walker
    // ========================================================================

    logic [4:0]  head_frame;
    logic [21:0] rest;
    logic [10:0] size;
    logic        rest_fits;

    logic [15:0] number;
    logic [9:0]  row_words, burst_words, take_words, body_words;
    logic [10:0] body_room;
    logic        piece_end;
    logic        reference_last;
    logic        body_credit;
    logic        request_room;
    logic [10:0] burst_bytes;

    // bytes left after a step of one byte, of a header word and of a body piece
    logic [10:0] datagram_one, datagram_header, datagram_body;
    logic [15:0] left_one, left_header, left_body;

    assign datagram_one    = datagram_left - 11'd1;
    assign datagram_header = datagram_left - 11'(planned_take);
    assign datagram_body   = datagram_left - body_take;
    assign left_one        = current.left - 16'd1;
    assign left_header     = current.left - 16'(planned_take);
    assign left_body       = current.left - 16'(body_take);

    assign head_frame  = queue_front[pick];
    assign rest_fits   = rest <= 22'(PAYLOAD_BYTES);
    assign size        = rest_fits ? rest[10:0] : 11'(PAYLOAD_BYTES);
    assign number      = current.load ? control_word[15:0] : current.sequence_number;
    assign row_words   = 10'd512 - {1'b0, body_word[8:0]};
    assign burst_words = row_words < 10'(BODY_BURST) ? row_words : 10'(BODY_BURST);
    assign burst_bytes = 11'({burst_words, 2'b00} - 12'(body_skip));
    assign take_words  = 10'((12'(body_take) + 12'(body_skip) + 12'd3) >> 2);

    // The entry follows the step the walker is at, whether or not it is pushed
    // in this cycle, so room and word valid flags only reach run_push.
    always_ff @(posedge clock or posedge reset)
        if (reset)
            run_entry <= '0;
        else
            case (state)
                W_PREAMBLE:
                    case (control_index)
                        4'd0: run_entry <= entry(KIND_START, 2'd0, 3'd0, {first, last, channel, 6'd0, rest});
                        4'd1: run_entry <= entry(KIND_META, 2'd0, 3'd4, control_word);
                        4'd2: run_entry <= entry(KIND_LITERAL, 2'd0, 3'd4,
                                                 swap({8'h80, last, payload_type, number}));
                        4'd3, 4'd4: run_entry <= entry(KIND_LITERAL, 2'd0, 3'd4, swap(control_word));
                        4'd5: run_entry <= entry(KIND_LITERAL, 2'd0, 3'd4,
                                                 {16'h0000, first ? 8'h00 : 8'hFF, first ? 8'h30 : 8'h00});
                        4'd6: run_entry <= entry(KIND_LITERAL, 2'd0, 3'd4, swap({10'd0, current.offset}));
                        4'd7: run_entry <= entry(KIND_META, 2'd0, 3'd1, control_word);
                        4'd8: run_entry <= entry(KIND_META, 2'd0, 3'd0, control_word);
                        4'd9: run_entry <= entry(KIND_META, 2'd0, 3'd2, control_word);
                        default: run_entry <= entry(KIND_META, 2'd0, 3'd3,
                                                    {control_word[15:0], control_word[31:16]});
                    endcase

                W_WALK:
                    case (current.phase)
                        PHASE_MAIN:   run_entry <= entry(KIND_LITERAL, 2'd0, 3'd1, {24'd0, header_byte});
                        PHASE_HEADER: run_entry <= entry(KIND_LITERAL, current.position[1:0], planned_take,
                                                         stream_head);
                        PHASE_BODY:   run_entry <= entry(KIND_BODY, body_skip, 3'd0, {21'd0, body_take});
                        PHASE_EOC:    run_entry <= entry(KIND_LITERAL, 2'd0, 3'd1,
                                                         {24'd0, current.left[1] ? 8'hFF : 8'hD9});
                        // stream shorter than its length table, padded so the datagram closes
                        default:      run_entry <= entry(KIND_LITERAL, 2'd0, 3'd1, 32'd0);
                    endcase

                default: run_entry <= entry(KIND_END, 2'd0, 3'd0, 32'd0);
            endcase

    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            state             <= W_IDLE;
            body_step         <= BODY_PREPARE;
            channel           <= '0;
            last_channel      <= 2'd3;
            current           <= '0;
            fresh             <= 1'b0;
            fresh_frame       <= '0;
            control_index     <= '0;
            header_next       <= '0;
            place             <= '0;
            fixed_held        <= '0;
            datagram_left     <= '0;
            datagram_full     <= 1'b1;
            payload           <= '0;
            first             <= 1'b0;
            last              <= 1'b0;
            rest              <= '0;
            datagram_words    <= '0;
            sequence_number   <= '0;
            payload_type      <= '0;
            psot              <= '0;
            stream_length     <= '0;
            frame_geometry    <= '0;
            progression       <= '0;
            guard_bits        <= '0;
            layers            <= '0;
            transform         <= 1'b0;
            quant_style       <= '0;
            body_word         <= '0;
            body_skip         <= '0;
            body_limit        <= '0;
            body_take         <= '0;
            body_reserved     <= '0;
            body_popped       <= 1'b0;
            body_credit       <= 1'b0;
            request_room      <= 1'b0;
            body_words        <= '0;
            piece_end         <= 1'b0;
            reference_last    <= 1'b0;
            body_room         <= '0;
            body_push         <= 1'b0;
            body_request      <= '0;
            run_push          <= 1'b0;
            ring_write        <= 1'b0;
            ring_write_address <= '0;
            ring_write_data   <= '0;
            ring_read_address <= '0;
            plan_start        <= 1'b0;
            plan_go           <= 1'b0;
            plan_stop         <= 1'b0;
            plan_main         <= 1'b0;
            stream_clear      <= 1'b0;
            pop_pending       <= 1'b0;
            header_planned    <= 1'b0;
            planned_end       <= 1'b0;
            planned_pop       <= 1'b0;
            planned_more      <= 1'b0;
            planned_take      <= '0;
            format_error      <= 1'b0;
        end else begin
            run_push     <= 1'b0;
            body_push    <= 1'b0;
            ring_write   <= 1'b0;
            pop_pending  <= consume;
            plan_start   <= 1'b0;
            plan_stop    <= 1'b0;
            stream_clear <= buffers_clear;

            // The reference count moves at least two cycles before it is read
            // at an offset word or a body issue.
            reference_last <= current.references == 9'd1;

            // FIFO words of the datagram, read only at its close
            datagram_words <= 9'((12'(payload) + 12'd47) >> 2);

            request_room <= body_queue_count < (REQUEST_DEPTH_LOG2+1)'((1 << REQUEST_DEPTH_LOG2) - 3);

            // Checked a cycle ahead, which only errs on the safe side: the reserve
            // grows only by this walker's own bursts.
            body_credit <= body_step == BODY_ISSUE && !body_push &&
                           body_reserved + body_count_t'(body_words) <= body_count_t'(BODY_DEPTH);

            // A pop leaves the reserve a cycle late, which only holds back credit.
            body_popped <= body_pop && !buffers_clear;
            if (buffers_clear)
                body_reserved <= '0;
            else
                body_reserved <= body_reserved +
                                 (body_push ? body_count_t'(body_request[$high(body_request):23]) : '0) -
                                 body_count_t'(body_popped);

            if (!running && state != W_HALT) begin
                state     <= W_HALT;
                plan_go   <= 1'b0;
                plan_stop <= 1'b1;
            end else case (state)
                W_IDLE:
                    if (open_datagram) begin
                        channel           <= pick;
                        last_channel      <= pick;
                        fresh             <= !active[pick];
                        fresh_frame       <= head_frame;
                        ring_read_address <= {pick, walked[pick][1:0]};
                        state             <= W_LOAD;
                    end

                W_LOAD: begin
                    if (fresh) begin
                        current                 <= '0;
                        current.phase           <= PHASE_MAIN;
                        current.sequence_number <= next_sequence;
                        current.load            <= fresh_frame[4] || !kept_valid[channel];
                        current.slot            <= fresh_frame[3:0];
                    end else
                        current <= ring_read_data;
                    // A halt can fall between the plan of a header word and its
                    // take, so a plan left from before a rewind is dropped here.
                    header_planned <= 1'b0;
                    control_index  <= '0;
                    plan_start     <= 1'b1;
                    plan_go        <= 1'b0;
                    state          <= W_CONTROL;
                end

                W_CONTROL: begin
                    // A new frame's context goes to ring entry 0, so a rewind can return to it.
                    if (fresh) begin
                        fresh              <= 1'b0;
                        ring_write         <= 1'b1;
                        ring_write_address <= {channel, 2'd0};
                        ring_write_data    <= current;
                    end
                    if (control_valid) begin
                        case (control_index[1:0])
                            2'd0: psot          <= 23'(control_word[21:0]) + 23'd14;
                            2'd1: stream_length <= control_word[17:0];
                            2'd2: frame_geometry <= control_word;
                            default: begin
                                layers      <= control_word[4:0];
                                progression <= control_word[7:5];
                                transform   <= control_word[8];
                                guard_bits  <= control_word[11:9];
                                quant_style <= control_word[13:12];
                                plan_main   <= current.phase == PHASE_MAIN;
                                plan_go     <= 1'b1;
                            end
                        endcase
                        control_index <= control_index + 1'b1;
                        if (control_index == 4'd3)
                            state <= W_LENGTH;
                    end
                end

                W_LENGTH: begin
                    rest              <= 22'(psot) + 22'(header_bytes);
                    state             <= W_REST;
                end

                W_REST: begin
                    rest  <= rest - current.offset;
                    state <= W_SIZE;
                end

                W_SIZE: begin
                    payload        <= size;
                    datagram_left  <= size;
                    datagram_full  <= rest == '0;
                    first          <= current.offset == '0;
                    last           <= rest_fits;
                    header_next    <= 7'd1;
                    place          <= place_of(7'd0, qcd_end);
                    fixed_held     <= fixed_byte(7'd0, frame_geometry, progression, layers, transform,
                                                 guard_bits, quant_style);
                    control_index  <= '0;
                    state          <= W_PREAMBLE;
                end

                // START, RTP header, payload header and metadata, as the descriptor words arrive
                W_PREAMBLE:
                    if (room && (control_valid || control_index == 4'd0 || control_index == 4'd5 ||
                                 control_index == 4'd6)) begin
                        run_push <= 1'b1;
                        if (control_index == 4'd1)
                            payload_type <= control_word[6:0];
                        if (control_index == 4'd2)
                            sequence_number <= number;
                        control_index <= control_index + 1'b1;
                        if (control_index == 4'd10) begin
                            body_step <= BODY_PREPARE;
                            state     <= W_WALK;
                        end
                    end

                W_WALK:
                    if (datagram_full)
                        state <= W_END;
                    else case (current.phase)
                        PHASE_MAIN:
                            if (room && (!header_spqcd || head_ready)) begin
                                run_push      <= 1'b1;
                                datagram_left <= datagram_one;
                                datagram_full <= datagram_left == 11'd1;
                                header_next   <= header_next + 1'b1;
                                place         <= place_following;
                                fixed_held    <= fixed_following;
                                if (place.final_byte)
                                    current.phase <= PHASE_DESCRIPTOR;
                            end

                        PHASE_DESCRIPTOR:
                            if (stream_done) begin
                                current.phase <= PHASE_EOC;
                                current.left  <= 16'd2;
                            end else if (head_ready) begin
                                current.left       <= stream_head[15:0];
                                current.references <= stream_head[24:16];
                                current.position   <= '0;
                                current.stream     <= current.stream + 1'b1;
                                if (stream_head[15:0] == 16'd0)
                                    format_error <= 1'b1;
                                else
                                    current.phase <= PHASE_HEADER;
                            end

                        // A header word is planned in one cycle and taken in the next.
                        PHASE_HEADER:
                            if (!header_planned) begin
                                header_planned <= 1'b1;
                                planned_take   <= header_take;
                                planned_end    <= header_run_end;
                                planned_pop    <= header_pop;
                                planned_more   <= current.references != '0;
                            end else if (room && head_ready) begin
                                header_planned <= 1'b0;
                                run_push       <= 1'b1;
                                datagram_left  <= datagram_header;
                                datagram_full  <= datagram_left == 11'(planned_take);
                                current.left   <= left_header;
                                if (planned_pop) begin
                                    current.stream        <= current.stream + 1'b1;
                                    current.position[1:0] <= 2'd0;
                                end else
                                    current.position[1:0] <= current.position[1:0] + planned_take[1:0];
                                if (planned_end && planned_more)
                                    current.phase <= PHASE_REFERENCE;
                                else if (planned_end)
                                    current.phase <= PHASE_DESCRIPTOR;
                            end

                        PHASE_REFERENCE:
                            if (head_ready) begin
                                current.left   <= stream_head[15:0];
                                current.stream <= current.stream + 1'b1;
                                current.phase  <= PHASE_OFFSET;
                            end

                        PHASE_OFFSET:
                            if (head_ready) begin
                                current.position <= stream_head[20:0];
                                current.stream   <= current.stream + 1'b1;
                                body_step        <= BODY_PREPARE;
                                if (current.left != 16'd0)
                                    current.phase <= PHASE_BODY;
                                else begin
                                    format_error       <= 1'b1;
                                    current.references <= current.references - 1'b1;
                                    if (reference_last)
                                        current.phase <= PHASE_DESCRIPTOR;
                                    else
                                        current.phase <= PHASE_REFERENCE;
                                end
                            end

                        PHASE_BODY:
                            case (body_step)
                                BODY_PREPARE: begin
                                    body_word  <= CODED_OFFSET + 19'(current.position[20:2]);
                                    body_skip  <= current.position[1:0];
                                    body_limit <= current.left[15:11] == '0 &&
                                                  current.left[10:0] < datagram_left ?
                                                  current.left[10:0] : datagram_left;
                                    body_step  <= BODY_ROW;
                                end
                                BODY_ROW: begin
                                    body_room <= burst_bytes;
                                    body_step <= BODY_SIZE;
                                end
                                BODY_SIZE: begin
                                    body_take <= body_limit < body_room ? body_limit : body_room;
                                    body_step <= BODY_WORDS;
                                end
                                BODY_WORDS: begin
                                    body_words <= take_words;
                                    piece_end  <= 16'(body_take) == current.left;
                                    body_step  <= BODY_ISSUE;
                                end
                                default: begin
                                    if (room && !body_push && body_credit && request_room) begin
                                        run_push         <= 1'b1;
                                        body_push        <= 1'b1;
                                        body_request     <= {($bits(body_request)-23)'(body_words), slot_base | 23'(body_word)};
                                        datagram_left    <= datagram_body;
                                        datagram_full    <= datagram_left == body_take;
                                        current.left     <= left_body;
                                        current.position <= current.position + 21'(body_take);
                                        body_step        <= BODY_PREPARE;
                                        if (piece_end) begin
                                            current.references <= current.references - 1'b1;
                                            if (reference_last)
                                                current.phase <= PHASE_DESCRIPTOR;
                                            else
                                                current.phase <= PHASE_REFERENCE;
                                        end
                                    end
                                end
                            endcase

                        PHASE_EOC:
                            if (room) begin
                                run_push      <= 1'b1;
                                datagram_left <= datagram_one;
                                datagram_full <= datagram_left == 11'd1;
                                current.left  <= left_one;
                                // the two EOC bytes leave with 2 and then 1 left
                                if (current.left[0])
                                    current.phase <= PHASE_DONE;
                            end

                        default:
                            // Stream shorter than its length table: pad so the datagram closes.
                            if (room) begin
                                format_error  <= 1'b1;
                                run_push      <= 1'b1;
                                datagram_left <= datagram_one;
                                datagram_full <= datagram_left == 11'd1;
                            end
                    endcase

                W_END:
                    if (room) begin
                        run_push                        <= 1'b1;
                        ring_write                      <= 1'b1;
                        ring_write_address              <= {channel, walked[channel][1:0] + 2'd1};
                        ring_write_data                 <= current;
                        ring_write_data.offset          <= current.offset + 22'(payload);
                        ring_write_data.sequence_number <= sequence_number + 1'b1;
                        ring_write_data.load            <= 1'b0;
                        if (last && current.phase != PHASE_DONE)
                            format_error <= 1'b1;
                        plan_stop <= 1'b1;
                        plan_go   <= 1'b0;
                        state     <= W_DRAIN;
                    end

                W_DRAIN:
                    if (stream_inflight_zero && !plan_stop) begin
                        stream_clear <= 1'b1;
                        state        <= W_IDLE;
                    end

                default:
                    if (running)
                        state <= W_IDLE;
            endcase
        end

endmodule
