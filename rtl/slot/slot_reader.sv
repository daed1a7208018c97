// ============================================================================
// slot_reader.sv : settings, descriptors and pass entries to allocation
// ============================================================================

module slot_reader #(
    parameter int FIFO_DEPTH_LOG2 = 9
) (
    input  logic                     clock,
    input  logic                     reset,
    input  logic                     run,
    output logic                     busy,

    // grant of a full slot
    input  logic                     grant_valid,
    output logic                     grant_ready,
    input  logic [3:0]               grant_slot,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [10:0]              grant_blocks,
    /* verilator lint_on UNUSEDSIGNAL */

    // burst port, pass-entry class
    output logic                     request_valid,
    input  logic                     request_ready,
    output logic [22:0]              request_address,
    output logic [9:0]               request_length,
    input  logic                     read_valid,
    input  logic [31:0]              read_data,

    // FIFO to the alloc clock
    output logic                     fifo_valid,
    output logic [33:0]              fifo_data,
    input  logic [FIFO_DEPTH_LOG2:0] fifo_fill
);

    localparam logic [1:0] WORD_SETTING    = 2'd0;
    localparam logic [1:0] WORD_DESCRIPTOR = 2'd1;
    localparam logic [1:0] WORD_PASS       = 2'd2;
    localparam logic [1:0] WORD_END        = 2'd3;

    localparam logic [11:0] DESCRIPTOR_BASE = 12'd512;
    localparam logic [16:0] PASS_BASE       = 17'd3072;
    localparam logic [9:0]  SETTING_WORDS   = 10'd50;
    localparam int          DEPTH           = 1 << FIFO_DEPTH_LOG2;

    typedef enum logic [2:0] { IDLE, ISSUE, ACCEPT, RECEIVE, DECIDE, FINISH } phase_t;

    phase_t      phase;
    logic [3:0]  slot;
    logic [10:0] blocks;
    logic [10:0] blocks_left;
    logic [5:0]  descriptor_high;
    logic [16:0] pass_address;
    logic [17:0] balance;
    logic [9:0]  words_left;
    logic        even_word;
    logic [1:0]  kind;

    // The balance is 3E + 1 - 2R for E entries announced and R pass words
    // asked for, so balance / 2 words still hold entries of the batches.
    logic [16:0] pass_left;
    logic [7:0]  pass_cap;
    logic [6:0]  batch;
    logic [9:0]  pass_length;

    // the cap of the next pass burst is kept in a register, the burst ends
    // at a row end and is at most 128 words long
    assign pass_left   = balance[17:1];
    assign batch       = blocks_left[10:5] != 6'd0 ? 7'd32 : {2'b00, blocks_left[4:0]};
    assign pass_length = pass_left[16:8] == 9'd0 && pass_left[7:0] < pass_cap ?
                         {2'd0, pass_left[7:0]} : {2'd0, pass_cap};

    always_comb
        case (kind)
            WORD_DESCRIPTOR: request_address = {slot, 7'd0, descriptor_high, 6'd0};
            WORD_PASS:       request_address = {slot, 2'd0, pass_address};
            default:         request_address = {slot, 19'd0};
        endcase

    // room for the longest burst, 128 words, whatever this one's length
    logic room;
    assign room        = fifo_fill <= (FIFO_DEPTH_LOG2+1)'(DEPTH - 128);
    assign grant_ready = phase == IDLE && run;
    assign busy        = phase != IDLE;

    // ========================================================================
    // Returned words
    // ========================================================================

    // The read data bus runs from the SDRAM controller across the device, so
    // each reader takes it into a register of its own first.
    logic        word_valid;
    logic [31:0] word_data;

    always_ff @(posedge clock or posedge reset)
        if (reset)
            word_valid <= 1'b0;
        else
            word_valid <= read_valid;

    always_ff @(posedge clock)
        word_data <= read_data;

    logic finish_word;
    assign finish_word = phase == FINISH && run && fifo_fill != (FIFO_DEPTH_LOG2+1)'(DEPTH);

    always_ff @(posedge clock or posedge reset)
        if (reset)
            fifo_valid <= 1'b0;
        else
            fifo_valid <= word_valid || finish_word;

    always_ff @(posedge clock) begin
        fifo_data[33:32] <= word_valid ? kind : WORD_END;
        fifo_data[31:11] <= word_valid ? word_data[31:11] : 21'd0;
        fifo_data[10:0]  <= word_valid ? word_data[10:0] : blocks;
    end

    // ========================================================================
    // Sequence
    // ========================================================================

    logic        take_count;
    logic [17:0] balance_step;

    assign take_count   = word_valid && kind == WORD_DESCRIPTOR && even_word;
    // A pass burst subtracts twice its length through the adder's carry
    // input, so the step is only the inverted length.
    assign balance_step = take_count ? {8'd0, {1'b0, word_data[15:8], 1'b0} + {2'b00, word_data[15:8]}}
                                     : ~{7'd0, request_length, 1'b0};

    always_ff @(posedge clock)
        if (phase == IDLE) begin
            balance            <= 18'd1;
            descriptor_high    <= DESCRIPTOR_BASE[11:6];
            pass_address       <= PASS_BASE;
            pass_cap           <= 8'd128;
            slot               <= grant_slot;
            request_length     <= SETTING_WORDS;
        end else begin
            if (phase == DECIDE)
                request_length <= pass_left != 17'd0 ? pass_length : {2'd0, batch, 1'b0};
            if (phase == RECEIVE)
                pass_cap <= pass_address[8:7] == 2'b11 ? 8'd128 - {1'b0, pass_address[6:0]} : 8'd128;
            // the block count is word 2 of the slot descriptor
            if (word_valid && kind == WORD_SETTING && words_left == SETTING_WORDS - 10'd2) begin
                blocks      <= word_data[10:0];
                blocks_left <= word_data[10:0];
            end
            if (take_count || (phase == ACCEPT && request_ready && kind == WORD_PASS))
                balance <= balance + balance_step + 18'(!take_count);
            if (phase == ACCEPT && request_ready && kind == WORD_PASS)
                pass_address <= pass_address + {7'd0, request_length};
            if (phase == ACCEPT && request_ready && kind == WORD_DESCRIPTOR) begin
                // only the last batch is short, and no address follows it
                descriptor_high <= descriptor_high + 6'd1;
                blocks_left     <= blocks_left[10:5] != 6'd0 ? {blocks_left[10:5] - 6'd1, blocks_left[4:0]}
                                                             : 11'd0;
            end
        end

    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            phase         <= IDLE;
            words_left    <= 10'd0;
            even_word     <= 1'b1;
            kind          <= WORD_SETTING;
            request_valid <= 1'b0;
        end else begin
            if (word_valid) begin
                words_left <= words_left - 10'd1;
                if (kind == WORD_DESCRIPTOR)
                    even_word <= !even_word;
            end

            case (phase)
                IDLE:
                    if (grant_valid && grant_ready) begin
                        kind  <= WORD_SETTING;
                        phase <= ISSUE;
                    end

                // one burst at a time, asked for once the FIFO has room for it
                ISSUE:
                    if (!run)
                        phase <= IDLE;
                    else if (room) begin
                        request_valid <= 1'b1;
                        words_left    <= request_length;
                        even_word     <= 1'b1;
                        phase         <= ACCEPT;
                    end

                ACCEPT:
                    if (request_ready) begin
                        request_valid <= 1'b0;
                        phase         <= RECEIVE;
                    end

                RECEIVE:
                    if (words_left == 10'd0 || (words_left == 10'd1 && word_valid)) begin
                        if (run)
                            phase <= DECIDE;
                        else
                            phase <= IDLE;
                    end

                // pass words of the batches first, then the next batch
                DECIDE:
                    if (pass_left != 17'd0) begin
                        kind  <= WORD_PASS;
                        phase <= ISSUE;
                    end else if (blocks_left != 11'd0) begin
                        kind  <= WORD_DESCRIPTOR;
                        phase <= ISSUE;
                    end else
                        phase <= FINISH;

                default:
                    if (!run || finish_word)
                        phase <= IDLE;
            endcase
        end

endmodule
