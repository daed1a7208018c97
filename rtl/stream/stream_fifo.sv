// ============================================================================
// stream_fifo.sv : one channel's datagram crossing, mem to eth_tx
// ============================================================================

module stream_fifo #(
    parameter int DEPTH_LOG2 = 9
) (
    // mem side
    input  logic                  write_clock,
    input  logic                  write_reset,
    input  logic                  write_flush,
    input  logic                  write_enable,
    input  logic [DEPTH_LOG2-1:0] write_address,
    input  logic [31:0]           write_data,
    input  logic                  commit,
    input  logic                  announce,
    output logic [DEPTH_LOG2:0]   read_pointer_w,
    output logic [2:0]            sent_w,
    output logic                  sending_w,
    output logic                  write_side_clear,

    // eth_tx side
    input  logic                  read_clock,
    input  logic                  read_reset,
    input  logic                  read_flush,
    input  logic                  advance,
    input  logic                  sent,
    input  logic                  stopped,
    output logic [31:0]           head,
    output logic [2:0]            committed_r,
    output logic [2:0]            announced_r,
    output logic                  read_side_clear
);

    typedef logic [DEPTH_LOG2:0] pointer_t;

    function automatic logic [2:0] count_to_gray(input logic [2:0] value);
        return value ^ (value >> 1);
    endfunction

    // Storage, read through the block RAM output register. The read address is
    // registered in the fabric first, so the advance does not route to the block
    // RAM, and the head follows its pointer three cycles later.
    pointer_t                read_next;
    logic [DEPTH_LOG2-1:0]   read_address;

    always_ff @(posedge read_clock or posedge read_reset)
        if (read_reset)
            read_address <= '0;
        else
            read_address <= read_next[DEPTH_LOG2-1:0];

    ram_registered #(.WIDTH(32), .DEPTH_LOG2(DEPTH_LOG2)) storage (
        .write_clock  (write_clock),
        .write_enable (write_enable),
        .write_address(write_address),
        .write_data   (write_data),
        .read_clock   (read_clock),
        .read_enable  (1'b1),
        .read_address (read_address),
        .read_data    (head)
    );

    // ========================================================================
    // Mem side
    // ========================================================================

    logic [2:0] commit_count, commit_gray;
    logic [2:0] announce_count, announce_gray;
    pointer_t   read_gray_meta, read_gray_sync;
    logic [3:0] sent_gray_meta, sent_gray_sync;
    pointer_t   read_gray;
    logic [3:0] sent_gray;
    pointer_t   read_binary;

    for (genvar i = 0; i <= DEPTH_LOG2; i++) begin : decode
        assign read_binary[i] = ^(read_gray_sync >> i);
    end

    always_ff @(posedge write_clock or posedge write_reset)
        if (write_reset) begin
            commit_count     <= '0;
            commit_gray      <= '0;
            announce_count   <= '0;
            announce_gray    <= '0;
            read_gray_meta   <= '0;
            read_gray_sync   <= '0;
            sent_gray_meta   <= '0;
            sent_gray_sync   <= '0;
            read_pointer_w   <= '0;
            sent_w           <= '0;
            sending_w        <= 1'b0;
            write_side_clear <= 1'b0;
        end else begin
            read_gray_meta <= read_gray;
            read_gray_sync <= read_gray_meta;
            sent_gray_meta <= sent_gray;
            sent_gray_sync <= sent_gray_meta;
            read_pointer_w <= read_binary;
            sent_w         <= {sent_gray_sync[2], ^sent_gray_sync[2:1], ^sent_gray_sync[2:0]};
            sending_w      <= sent_gray_sync[3];

            if (write_flush) begin
                commit_count   <= '0;
                commit_gray    <= '0;
                announce_count <= '0;
                announce_gray  <= '0;
            end else begin
                if (commit) begin
                    commit_count <= commit_count + 1'b1;
                    commit_gray  <= count_to_gray(commit_count + 1'b1);
                end
                if (announce) begin
                    announce_count <= announce_count + 1'b1;
                    announce_gray  <= count_to_gray(announce_count + 1'b1);
                end
            end

            write_side_clear <= commit_gray == '0 && announce_gray == '0 &&
                                read_gray_sync == '0 && sent_gray_sync == '0;
        end

    // ========================================================================
    // Eth_tx side
    // ========================================================================

    pointer_t   read_pointer, read_following;
    logic [2:0] sent_count;
    logic [1:0] settle;
    logic [2:0] commit_gray_meta, commit_gray_sync;
    logic [2:0] announce_gray_meta, announce_gray_sync;

    // The head word is read every cycle, so it follows writes to its address.
    assign read_next = advance ? read_following : read_pointer;

    always_ff @(posedge read_clock or posedge read_reset)
        if (read_reset) begin
            read_pointer       <= '0;
            read_following     <= pointer_t'(1);
            read_gray          <= '0;
            sent_count         <= '0;
            sent_gray          <= '0;
            settle             <= '0;
            commit_gray_meta   <= '0;
            commit_gray_sync   <= '0;
            announce_gray_meta <= '0;
            announce_gray_sync <= '0;
            committed_r        <= '0;
            announced_r        <= '0;
            read_side_clear    <= 1'b0;
        end else begin
            commit_gray_meta   <= commit_gray;
            commit_gray_sync   <= commit_gray_meta;
            announce_gray_meta <= announce_gray;
            announce_gray_sync <= announce_gray_meta;
            committed_r        <= {commit_gray_sync[2], ^commit_gray_sync[2:1], ^commit_gray_sync};
            announced_r        <= {announce_gray_sync[2], ^announce_gray_sync[2:1], ^announce_gray_sync};

            if (read_flush) begin
                read_pointer   <= '0;
                read_following <= pointer_t'(1);
                read_gray    <= '0;
                sent_count   <= '0;
                sent_gray    <= '0;
            end else begin
                // Bit 3 of the sent word is set while the eth_tx end runs. It
                // falls four cycles after both the end's frozen flag and the last
                // count step, and mem samples the final count with the bit still
                // set. The host resets eth_tx microseconds after the end reports
                // frozen, when the bit is long down, and mem ignores the cleared
                // count.
                if (!stopped || sent)
                    settle <= '0;
                else if (settle != 2'd3)
                    settle <= settle + 1'b1;
                if (!sent)
                    sent_gray[3] <= !(stopped && settle == 2'd3);

                // the advance only enables the count of the pointer ahead
                read_pointer <= read_next;
                if (advance)
                    read_following <= read_following + 1'b1;
                read_gray    <= read_next ^ (read_next >> 1);
                if (sent) begin
                    sent_count <= sent_count + 1'b1;
                    sent_gray[2:0] <= count_to_gray(sent_count + 1'b1);
                end
            end

            read_side_clear <= read_gray == '0 && sent_gray == '0 &&
                               commit_gray_sync == '0 && announce_gray_sync == '0;
        end

endmodule
