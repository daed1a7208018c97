// ============================================================================
// stream_top.sv : codestream assembler and datagram scheduler
// ============================================================================

module stream_top #(
    parameter logic [18:0] DESCRIPTOR_OFFSET = 19'h00000,
    parameter logic [18:0] TABLE_OFFSET      = 19'h00080,
    parameter logic [18:0] STREAM_OFFSET     = 19'h64C00,
    parameter logic [18:0] CODED_OFFSET      = 19'h14C00,
    parameter int          FIFO_DEPTH_LOG2   = 9,
    parameter int          BODY_DEPTH_LOG2   = 9,
    parameter int          BODY_BURST        = 64,
    parameter int          STREAM_DEPTH_LOG2 = 6,
    parameter int          STREAM_BURST      = 32,
    parameter int          PACE_WINDOW       = 3_500_000,
    parameter int          DEADLINE          = 3_750_000
) (
    // ------------------------------------------------------------------------
    // mem domain
    // ------------------------------------------------------------------------
    input  logic         mem_clock,
    input  logic         mem_reset,

    input  logic [3:0]   frame_valid,
    output logic [3:0]   frame_ready,
    input  logic [15:0]  frame_slot,
    input  logic [3:0]   frame_restart,
    output logic [3:0]   frame_done,
    output logic [15:0]  done_slot,
    output logic [3:0]   frame_left,
    output logic [3:0]   restart_held,

    output logic         packet_request_valid,
    input  logic         packet_request_ready,
    output logic [22:0]  packet_request_address,
    output logic [9:0]   packet_request_length,
    input  logic         packet_read_valid,
    output logic         body_request_valid,
    input  logic         body_request_ready,
    output logic [22:0]  body_request_address,
    output logic [9:0]   body_request_length,
    input  logic         body_read_valid,
    input  logic [31:0]  read_data,

    input  logic         mem_freeze,
    input  logic         mem_clear,
    output logic         mem_frozen,
    output logic         mem_cleared,
    output logic         format_error,

    // ------------------------------------------------------------------------
    // eth_tx domain
    // ------------------------------------------------------------------------
    input  logic         tx_clock,
    input  logic         tx_reset,

    output logic         dg_valid,
    input  logic [1:0]   dg_ready,
    output logic         dg_first,
    output logic         dg_last,
    output logic [7:0]   dg_data,

    output logic [3:0]   frames_sent,
    output logic [3:0]   deadline_missed,
    output logic         pacing_overrun,

    input  logic         tx_freeze,
    input  logic         tx_clear,
    output logic         tx_frozen,
    output logic         tx_cleared
);

    // Deep enough that the walker can keep many short body bursts asked for
    // while the other classes hold the bus.
    localparam int RUN_DEPTH_LOG2     = 9;
    localparam int REQUEST_DEPTH_LOG2 = 6;

    // A body read never exceeds a burst, so the queue keeps only that many length bits.
    localparam int LENGTH_BITS        = $clog2(BODY_BURST + 1);

    // ========================================================================
    // Crossing requests, two-stage synchronizers
    // ========================================================================

    logic [1:0] mem_request_meta, mem_request;
    logic [1:0] tx_request_meta, tx_request;

    always_ff @(posedge mem_clock or posedge mem_reset)
        if (mem_reset) begin
            mem_request_meta <= '0;
            mem_request      <= '0;
        end else begin
            mem_request_meta <= {mem_clear, mem_freeze};
            mem_request      <= mem_request_meta;
        end

    always_ff @(posedge tx_clock or posedge tx_reset)
        if (tx_reset) begin
            tx_request_meta <= '0;
            tx_request      <= '0;
        end else begin
            tx_request_meta <= {tx_clear, tx_freeze};
            tx_request      <= tx_request_meta;
        end

    // ========================================================================
    // Mem side
    // ========================================================================

    logic                          write_flush, halted, buffers_clear;
    logic [4*(FIFO_DEPTH_LOG2+1)-1:0] read_pointer;
    logic [11:0]                   sent_count;
    logic [3:0]                    sending, write_clear, announce;

    logic                          body_push;
    logic [LENGTH_BITS+22:0]       body_entry, body_head;
    logic                          body_head_valid;
    logic [REQUEST_DEPTH_LOG2:0]   body_queue_count;
    logic                          body_pop;
    logic [BODY_DEPTH_LOG2:0]      body_count;

    logic                          run_push, run_pop, run_valid;
    logic [35:0]                   run_entry;
    logic [39:0]                   run_head;
    logic [RUN_DEPTH_LOG2:0]       run_count;

    logic [3:0]                    write_enable, commit;
    logic [FIFO_DEPTH_LOG2-1:0]    write_address;
    logic [31:0]                   write_data;

    stream_walker #(
        .DESCRIPTOR_OFFSET  (DESCRIPTOR_OFFSET),
        .TABLE_OFFSET     (TABLE_OFFSET),
        .STREAM_OFFSET    (STREAM_OFFSET),
        .CODED_OFFSET     (CODED_OFFSET),
        .FIFO_DEPTH_LOG2  (FIFO_DEPTH_LOG2),
        .STREAM_DEPTH_LOG2(STREAM_DEPTH_LOG2),
        .STREAM_BURST     (STREAM_BURST),
        .BODY_DEPTH_LOG2  (BODY_DEPTH_LOG2),
        .BODY_BURST       (BODY_BURST),
        .RUN_DEPTH_LOG2   (RUN_DEPTH_LOG2),
        .REQUEST_DEPTH_LOG2(REQUEST_DEPTH_LOG2)
    ) walker (
        .clock                 (mem_clock),
        .reset                 (mem_reset),
        .frame_valid           (frame_valid),
        .frame_ready           (frame_ready),
        .frame_slot            (frame_slot),
        .frame_restart         (frame_restart),
        .frame_done            (frame_done),
        .done_slot             (done_slot),
        .frame_left            (frame_left),
        .restart_held          (restart_held),
        .freeze                (mem_request[0]),
        .clear                 (mem_request[1]),
        .frozen                (mem_frozen),
        .cleared               (mem_cleared),
        .fifo_flush            (write_flush),
        .halted                (halted),
        .buffers_clear         (buffers_clear),
        .read_pointer          (read_pointer),
        .sent                  (sent_count),
        .sending               (sending),
        .fifo_clear            (write_clear),
        .announce              (announce),
        .packet_request_valid  (packet_request_valid),
        .packet_request_ready  (packet_request_ready),
        .packet_request_address(packet_request_address),
        .packet_request_length (packet_request_length),
        .packet_read_valid     (packet_read_valid),
        .read_data             (read_data),
        .body_push             (body_push),
        .body_request          (body_entry),
        .body_queue_count      (body_queue_count),
        .body_requests_idle    (!body_head_valid),
        .body_pop              (body_pop),
        .body_count            (body_count),
        .run_push              (run_push),
        .run_entry             (run_entry),
        .run_count             (run_count),
        .format_error          (format_error)
    );

    // Body requests wait here, so one is always presented while the walker runs ahead.
    stream_queue #(.WIDTH(LENGTH_BITS + 23), .DEPTH_LOG2(REQUEST_DEPTH_LOG2)) body_requests (
        .clock     (mem_clock),
        .reset     (mem_reset),
        .clear     (buffers_clear),
        .push      (body_push),
        .push_data (body_entry),
        .pop       (body_request_ready && body_head_valid),
        .head      (body_head),
        .head_valid(body_head_valid),
        .count     (body_queue_count)
    );

    assign body_request_valid   = body_head_valid;
    assign body_request_address = body_head[22:0];
    assign body_request_length  = 10'(body_head[LENGTH_BITS+22:23]);

    // 36-bit run entries fit one block RAM and are unpacked at the head.
    stream_buffer #(.WIDTH(40), .DEPTH_LOG2(RUN_DEPTH_LOG2), .STORED_WIDTH(36), .HEAD_RING(1'b1)) runs (
        .clock     (mem_clock),
        .reset     (mem_reset),
        .clear     (buffers_clear),
        .push      (run_push),
        .push_data (run_entry),
        .pop       (run_pop),
        .head      (run_head),
        .head_valid(run_valid),
        .count     (run_count)
    );

    stream_packer #(
        .FIFO_DEPTH_LOG2(FIFO_DEPTH_LOG2),
        .BODY_DEPTH_LOG2(BODY_DEPTH_LOG2)
    ) packer (
        .clock          (mem_clock),
        .reset          (mem_reset),
        .halt           (halted),
        .buffers_clear  (buffers_clear),
        .fifo_flush     (write_flush),
        .run_head       (run_head),
        .run_valid      (run_valid),
        .run_pop        (run_pop),
        .body_read_valid(body_read_valid),
        .read_data      (read_data),
        .body_pop       (body_pop),
        .body_count     (body_count),
        .write_enable   (write_enable),
        .write_address  (write_address),
        .write_data     (write_data),
        .commit         (commit)
    );

    // ========================================================================
    // Datagram FIFOs
    // ========================================================================

    logic           read_flush;
    logic [127:0]   head;
    logic [11:0]    committed, announced;
    logic [3:0]     read_clear, advance, sent;

    for (genvar c = 0; c < 4; c++) begin : channels
        stream_fifo #(.DEPTH_LOG2(FIFO_DEPTH_LOG2)) fifo (
            .write_clock     (mem_clock),
            .write_reset     (mem_reset),
            .write_flush     (write_flush),
            .write_enable    (write_enable[c]),
            .write_address   (write_address),
            .write_data      (write_data),
            .commit          (commit[c]),
            .announce        (announce[c]),
            .read_pointer_w  (read_pointer[(FIFO_DEPTH_LOG2+1)*c +: FIFO_DEPTH_LOG2+1]),
            .sent_w          (sent_count[3*c +: 3]),
            .sending_w       (sending[c]),
            .write_side_clear(write_clear[c]),
            .read_clock      (tx_clock),
            .read_reset      (tx_reset),
            .read_flush      (read_flush),
            .advance         (advance[c]),
            .sent            (sent[c]),
            .stopped         (tx_frozen),
            .head            (head[32*c +: 32]),
            .committed_r     (committed[3*c +: 3]),
            .announced_r     (announced[3*c +: 3]),
            .read_side_clear (read_clear[c])
        );
    end

    // ========================================================================
    // Eth_tx side
    // ========================================================================

    // The scheduler spans the four channel FIFOs, so it takes a kept copy of
    // the reset.
    logic scheduler_reset;

    (* keep *)
    always_ff @(posedge tx_clock or posedge tx_reset)
        if (tx_reset)
            scheduler_reset <= 1'b1;
        else
            scheduler_reset <= 1'b0;

    stream_scheduler #(
        .PACE_WINDOW(PACE_WINDOW),
        .DEADLINE   (DEADLINE)
    ) scheduler (
        .clock          (tx_clock),
        .reset          (scheduler_reset),
        .freeze         (tx_request[0]),
        .clear          (tx_request[1]),
        .frozen         (tx_frozen),
        .cleared        (tx_cleared),
        .fifo_flush     (read_flush),
        .head           (head),
        .committed      (committed),
        .announced      (announced),
        .fifo_clear     (read_clear),
        .advance        (advance),
        .sent           (sent),
        .dg_valid       (dg_valid),
        .dg_ready       (dg_ready),
        .dg_first       (dg_first),
        .dg_last        (dg_last),
        .dg_data        (dg_data),
        .frames_sent    (frames_sent),
        .deadline_missed(deadline_missed),
        .pacing_overrun (pacing_overrun)
    );

endmodule
