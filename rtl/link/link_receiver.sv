// ============================================================================
// link_receiver.sv : link receiver and deframer of one channel
// ============================================================================

module link_receiver #(
    parameter bit FRAME_COUNTERS = 1'b1  // frames_good, frames_dropped, link_losses
) (
    input  logic        clock,           // forwarded link clock
    input  logic        reset,
    input  logic [2:0]  rise,            // IDDRX1F Q0 of lanes 0 to 2
    input  logic [2:0]  fall,            // IDDRX1F Q1 of lanes 0 to 2
    output logic        out_valid,
    input  logic        out_ready,
    output logic [2:0]  out_kind,
    output logic [31:0] out_data,
    output logic        aligned,
    output logic [15:0] frames_good,
    output logic [15:0] frames_dropped,
    output logic [15:0] crc_errors,
    output logic [15:0] code_errors,
    output logic [15:0] record_errors,
    output logic [15:0] link_losses
);

    // lanes
    logic [2:0]  lane_valid;
    logic [35:0] lane_symbol;
    logic [2:0]  lane_locked;
    logic [2:0]  decode_enable;
    logic [29:0] decode_code;
    logic [47:0] decode_entry;

    genvar lane;
    generate
        for (lane = 0; lane < 3; lane++) begin : lanes
            link_lane receiver (
                .clock         (clock),
                .reset         (reset),
                .rise          (rise[lane]),
                .fall          (fall[lane]),
                .symbol_valid  (lane_valid[lane]),
                .symbol        (lane_symbol[12*lane +: 12]),
                .locked        (lane_locked[lane]),
                .decode_enable (decode_enable[lane]),
                .decode_code   (decode_code[10*lane +: 10]),
                .decode_entry  (decode_entry[16*lane +: 16])
            );
        end
    endgenerate

    // decode tables, one EBR for lanes 0 and 1 and one for lane 2
    /* verilator lint_off UNUSEDSIGNAL */
    logic [15:0] spare_entry;
    /* verilator lint_on UNUSEDSIGNAL */

    link_decode_rom table_low (
        .clock    (clock),
        .enable_a (decode_enable[0]),
        .code_a   (decode_code[9:0]),
        .entry_a  (decode_entry[15:0]),
        .enable_b (decode_enable[1]),
        .code_b   (decode_code[19:10]),
        .entry_b  (decode_entry[31:16])
    );

    link_decode_rom table_high (
        .clock    (clock),
        .enable_a (decode_enable[2]),
        .code_a   (decode_code[29:20]),
        .entry_a  (decode_entry[47:32]),
        .enable_b (1'b0),
        .code_b   (10'd0),
        .entry_b  (spare_entry)
    );

    // deskew
    logic        link_down;
    logic        symbol_valid;
    logic [1:0]  symbol_lane;
    logic [10:0] symbol;
    logic        symbol_idle;
    logic        symbol_start;
    logic        symbol_end;

    link_deskew deskew (
        .clock        (clock),
        .reset        (reset),
        .lane_valid   (lane_valid),
        .lane_symbol  (lane_symbol),
        .lane_locked  (lane_locked),
        .aligned      (aligned),
        .link_down    (link_down),
        .symbol_valid (symbol_valid),
        .symbol_lane  (symbol_lane),
        .symbol       (symbol),
        .symbol_idle  (symbol_idle),
        .symbol_start (symbol_start),
        .symbol_end   (symbol_end)
    );

    // parser
    logic        word_valid;
    logic [2:0]  word_kind;
    logic [31:0] word_data;
    logic [4:0]  queue_level;

    link_parser #(.FRAME_COUNTERS(FRAME_COUNTERS)) parser (
        .clock          (clock),
        .reset          (reset),
        .link_down      (link_down),
        .symbol_valid   (symbol_valid),
        .symbol_lane    (symbol_lane),
        .symbol         (symbol),
        .symbol_idle    (symbol_idle),
        .symbol_start   (symbol_start),
        .symbol_end     (symbol_end),
        .queue_level    (queue_level),
        .word_valid     (word_valid),
        .word_kind      (word_kind),
        .word_data      (word_data),
        .frames_good    (frames_good),
        .frames_dropped (frames_dropped),
        .crc_errors     (crc_errors),
        .code_errors    (code_errors),
        .record_errors  (record_errors),
        .link_losses    (link_losses)
    );

    // output queue
    link_output_fifo queue (
        .clock      (clock),
        .reset      (reset),
        .write      (word_valid),
        .write_data ({word_kind, word_data}),
        .read_valid (out_valid),
        .read_ready (out_ready),
        .read_data  ({out_kind, out_data}),
        .level      (queue_level)
    );

endmodule
