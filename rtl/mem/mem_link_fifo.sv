// ============================================================================
// mem_link_fifo.sv : link to mem write FIFO with run framing
// ============================================================================

module mem_link_fifo #(
    parameter int DEPTH_LOG2 = 9,
    parameter int RUN_LOG2   = 7
) (
    // link side
    input  logic        write_clock,
    input  logic        write_reset,
    input  logic        write_valid,
    output logic        write_ready,
    input  logic [22:0] write_address,
    input  logic [31:0] write_data,
    input  logic        write_marker,
    input  logic        write_end,
    input  logic        write_flush_request,
    output logic        write_flush_acknowledge,
    input  logic        high_water_clear,
    output logic [DEPTH_LOG2:0] high_water,

    // mem side
    input  logic        read_clock,
    input  logic        read_reset,
    output logic        request_valid,
    input  logic        request_ready,
    output logic [22:0] request_address,
    output logic [9:0]  request_length,
    output logic        data_valid,
    input  logic        data_ready,
    output logic [31:0] data,
    output logic        marker_valid,
    output logic [31:0] marker_data,
    output logic        frame_error,
    input  logic        read_flush_request,
    output logic        read_flush_acknowledge
);

    localparam int POINTER_BITS = DEPTH_LOG2 + 1;
    localparam int ENTRY_BITS   = 34;

    typedef logic [POINTER_BITS-1:0] pointer_t;

    function automatic pointer_t to_gray(input pointer_t value);
        return value ^ (value >> 1);
    endfunction

    // Each bit is its own reduction, so no bit waits for the one above it.
    function automatic pointer_t from_gray(input pointer_t value);
        pointer_t result;
        for (int i = 0; i < POINTER_BITS; i++)
            result[i] = ^(value >> i);
        return result;
    endfunction

    // Storage, read through the block RAM output register. An entry reaches
    // the mem side two read clocks after its read.
    logic                  storage_write;
    logic [DEPTH_LOG2-1:0] storage_write_address;
    logic [ENTRY_BITS-1:0] storage_write_data;
    logic                  storage_read;
    logic [DEPTH_LOG2-1:0] storage_read_address;
    logic [ENTRY_BITS-1:0] entry;

    ram_registered #(.WIDTH(ENTRY_BITS), .DEPTH_LOG2(DEPTH_LOG2)) storage (
        .write_clock  (write_clock),
        .write_enable (storage_write),
        .write_address(storage_write_address),
        .write_data   (storage_write_data),
        .read_clock   (read_clock),
        .read_enable  (storage_read),
        .read_address (storage_read_address),
        .read_data    (entry)
    );

    // ========================================================================
    // Link side
    // ========================================================================

    pointer_t run_gray;
    pointer_t read_gray;
    pointer_t read_gray_meta, read_gray_sync;
    pointer_t read_pointer_w;
    logic     flush_meta_w, flush_w;

    always_ff @(posedge write_clock or posedge write_reset)
        if (write_reset) begin
            read_gray_meta <= '0;
            read_gray_sync <= '0;
            read_pointer_w <= '0;
            flush_meta_w   <= 1'b0;
            flush_w        <= 1'b0;
        end else begin
            read_gray_meta <= read_gray;
            read_gray_sync <= read_gray_meta;
            read_pointer_w <= from_gray(read_gray_sync);
            flush_meta_w   <= write_flush_request;
            flush_w        <= flush_meta_w;
        end

    // Input skid of two words in LUT RAM, the head read without a register
    (* ram_style = "distributed" *)
    logic [59:0] skid [0:1];
    logic [1:0]  skid_count;
    logic        skid_write, skid_read;
    logic [59:0] skid_head;
    logic [59:0] incoming;
    logic [22:0] follow_address;
    logic        head_follows, head_first, head_last;
    logic [1:0]  skid_count_next;
    logic        head_valid, head_pop;
    logic        head_marker, head_end;
    logic [22:0] head_address;
    logic [31:0] head_data;
    logic        accept;

    // Address checks are made as a word enters the skid, against the word
    // accepted before it, to keep the run former shallow.
    assign incoming = {write_address == follow_address,
                       write_address[RUN_LOG2-1:0] == '0,
                       write_address[RUN_LOG2-1:0] == {RUN_LOG2{1'b1}},
                       write_marker, write_end, write_address, write_data};
    assign accept   = write_valid && write_ready;
    assign head_valid   = skid_count != 0;
    assign skid_head    = skid[skid_read];
    assign head_follows = skid_head[59];
    assign head_first   = skid_head[58];
    assign head_last    = skid_head[57];
    assign head_marker  = skid_head[56];
    assign head_end     = skid_head[55];
    assign head_address = skid_head[54:32];
    assign head_data    = skid_head[31:0];

    // Run former
    pointer_t    write_pointer, run_count;
    logic [DEPTH_LOG2-1:0] header_slot;
    logic        run_open, close_pending;
    logic [22:0] run_address;
    logic [8:0]  run_length;
    logic        space_ok;
    logic        continues, boundary;
    logic        do_close, do_marker, do_append, do_open;
    pointer_t    fill_w;

    assign continues = run_open && head_follows && !head_first;
    assign boundary  = head_last;

    always_comb begin
        do_close  = 1'b0;
        do_marker = 1'b0;
        do_append = 1'b0;
        do_open   = 1'b0;
        if (close_pending)
            do_close = 1'b1;
        else if (head_valid && run_open && (head_marker || !continues))
            do_close = 1'b1;
        else if (head_valid && space_ok) begin
            if (head_marker)
                do_marker = 1'b1;
            else if (run_open)
                do_append = 1'b1;
            else
                do_open = 1'b1;
        end
    end

    assign head_pop = do_marker || do_append || do_open;

    logic [DEPTH_LOG2-1:0] write_slot;

    assign write_slot = write_pointer[DEPTH_LOG2-1:0];

    always_comb begin
        storage_write         = !flush_w && (do_close || do_marker || do_append || do_open);
        storage_write_address = write_slot;
        storage_write_data    = {2'b00, head_data};
        // The header holds the run length itself, at most 2^RUN_LOG2 words,
        // so the mem side needs no increment.
        if (do_close) begin
            storage_write_address = header_slot;
            storage_write_data    = {2'b10, run_address, run_length};
        end else if (do_marker)
            storage_write_data    = {2'b11, head_data};
        else if (do_open)
            storage_write_address = write_slot + 1'b1;
    end

    assign fill_w = write_pointer - read_pointer_w;
    assign skid_count_next = skid_count + {1'b0, accept} - {1'b0, head_pop};

    always_ff @(posedge write_clock) begin
        // Only the offset inside a run boundary counts up, because a word at
        // offset zero never continues a run.
        if (accept && !write_marker)
            follow_address <= {write_address[22:RUN_LOG2], write_address[RUN_LOG2-1:0] + 1'b1};
        if (accept)
            skid[skid_write] <= incoming;
    end

    always_ff @(posedge write_clock or posedge write_reset)
        if (write_reset) begin
            write_ready     <= 1'b0;
            skid_count      <= '0;
            skid_write      <= 1'b0;
            skid_read       <= 1'b0;
            write_pointer   <= '0;
            header_slot     <= '0;
            run_count       <= '0;
            run_gray        <= '0;
            run_open        <= 1'b0;
            close_pending   <= 1'b0;
            run_address     <= '0;
            run_length      <= '0;
            space_ok        <= 1'b0;
            high_water      <= '0;
            write_flush_acknowledge <= 1'b0;
        end else if (flush_w) begin
            write_ready     <= 1'b0;
            skid_count      <= '0;
            skid_write      <= 1'b0;
            skid_read       <= 1'b0;
            write_pointer   <= '0;
            header_slot     <= '0;
            run_count       <= '0;
            run_gray        <= '0;
            run_open        <= 1'b0;
            close_pending   <= 1'b0;
            space_ok        <= 1'b0;
            write_flush_acknowledge <= read_gray_sync == '0 && run_count == '0;
        end else begin
            write_flush_acknowledge <= 1'b0;

            // skid
            skid_count  <= skid_count_next;
            skid_write  <= skid_write ^ accept;
            skid_read   <= skid_read ^ head_pop;
            write_ready <= skid_count_next < 2'd2;

            // runs
            if (do_close) begin
                run_open       <= 1'b0;
                close_pending  <= 1'b0;
            end else if (do_marker) begin
                write_pointer  <= write_pointer + 1'b1;
            end else if (do_append) begin
                write_pointer <= write_pointer + 1'b1;
                run_length    <= run_length + 1'b1;
                close_pending <= head_end || boundary;
            end else if (do_open) begin
                write_pointer <= write_pointer + pointer_t'(2);
                header_slot   <= write_slot;
                run_open      <= 1'b1;
                run_address   <= head_address;
                run_length    <= 9'd1;
                close_pending <= head_end || boundary;
            end

            // The mem side sees whole runs only, counted one a cycle at most.
            if (do_close || do_marker) begin
                run_count <= run_count + 1'b1;
                run_gray  <= to_gray(run_count + 1'b1);
            end

            // at most DEPTH - 4 entries filled
            space_ok <= !fill_w[DEPTH_LOG2] && !(&fill_w[DEPTH_LOG2-1:2] && |fill_w[1:0]);

            if (high_water_clear)
                high_water <= '0;
            else if (fill_w > high_water)
                high_water <= fill_w;
        end

    // ========================================================================
    // Mem side
    // ========================================================================

    // Runs are counted in Gray code on this side, since only their equality
    // is needed.
    pointer_t run_gray_meta, run_gray_sync;
    pointer_t runs_written;
    logic     flush_meta_r, flush_r;

    always_ff @(posedge read_clock or posedge read_reset)
        if (read_reset) begin
            run_gray_meta <= '0;
            run_gray_sync <= '0;
            runs_written  <= '0;
            flush_meta_r      <= 1'b0;
            flush_r           <= 1'b0;
        end else begin
            run_gray_meta <= run_gray;
            run_gray_sync <= run_gray_meta;
            runs_written  <= run_gray_sync;
            flush_meta_r      <= read_flush_request;
            flush_r           <= flush_meta_r;
        end

    typedef enum logic [2:0] {
        READ_HEAD, READ_FETCH, READ_DECODE, READ_REQUEST, READ_STREAM, READ_FLUSH
    } read_state_t;

    read_state_t read_state;
    pointer_t    read_address;
    pointer_t    runs_read, runs_read_gray;
    logic [9:0]  words_to_read;
    logic [1:0]  in_flight;
    logic [2:0]  buffer_count;
    logic [1:0]  behind_write, behind_read;
    logic        transfer, issue;
    logic        head_read, at_head;
    logic        run_available;

    // Reads are issued from flags registered a cycle ahead: words are left to
    // read, and the words buffered or in flight (occupied) leave room for one.
    logic        read_more, read_last;
    logic [4:1]  occupied;

    assign transfer  = data_valid && data_ready;
    assign head_read = at_head && run_available && !flush_r;
    assign issue     = read_more && !occupied[4];

    assign storage_read         = head_read || issue;
    assign storage_read_address = read_address[DEPTH_LOG2-1:0];
    assign data_valid           = buffer_count != 0;

    // Output buffer, head in data and up to three words behind it in LUT RAM
    (* ram_style = "distributed" *)
    logic [31:0] behind [0:3];
    logic [2:0]  slot;
    logic        behind_pop;

    assign slot       = buffer_count - {2'b00, transfer};
    assign behind_pop = transfer && buffer_count[2:1] != 2'b00;

    always_ff @(posedge read_clock) begin
        if (in_flight[1] && slot != 3'd0)
            behind[behind_write] <= entry[31:0];
        if (in_flight[1] && slot == 3'd0)
            data <= entry[31:0];
        else if (behind_pop)
            data <= behind[behind_read];
    end

    always_ff @(posedge read_clock or posedge read_reset)
        if (read_reset) begin
            read_state      <= READ_HEAD;
            at_head         <= 1'b1;
            read_more       <= 1'b0;
            read_last       <= 1'b0;
            occupied        <= '0;
            read_address    <= '0;
            runs_read       <= '0;
            runs_read_gray  <= '0;
            run_available   <= 1'b0;
            read_gray       <= '0;
            request_valid   <= 1'b0;
            request_address <= '0;
            request_length  <= '0;
            words_to_read   <= '0;
            in_flight       <= '0;
            buffer_count    <= '0;
            behind_write    <= '0;
            behind_read     <= '0;
            marker_valid    <= 1'b0;
            marker_data     <= '0;
            frame_error     <= 1'b0;
            read_flush_acknowledge <= 1'b0;
        end else begin
            marker_valid           <= 1'b0;
            read_flush_acknowledge <= 1'b0;

            if (storage_read)
                read_address <= read_address + 1'b1;
            if (head_read) begin
                runs_read      <= runs_read + 1'b1;
                runs_read_gray <= to_gray(runs_read + 1'b1);
            end

            // A cycle stale, which is safe: a head read is followed by two
            // cycles outside READ_HEAD.
            run_available <= runs_written != runs_read_gray;

            // Free an entry only after its read has completed.
            read_gray <= to_gray(read_address);

            in_flight    <= {in_flight[0], issue};
            buffer_count <= buffer_count + {2'b00, in_flight[1]} - {2'b00, transfer};
            behind_write <= behind_write + 2'(in_flight[1] && slot != 3'd0);
            behind_read  <= behind_read + 2'(behind_pop);

            // thermometer count of words buffered or in flight
            if (issue && !transfer)
                occupied <= {occupied[3:1], 1'b1};
            else if (!issue && transfer)
                occupied <= {1'b0, occupied[4:2]};

            if (issue) begin
                words_to_read <= words_to_read - 1'b1;
                read_last     <= words_to_read == 10'd2;
                read_more     <= !read_last;
            end

            case (read_state)
                READ_HEAD:
                    if (flush_r) begin
                        read_state <= READ_FLUSH;
                        at_head    <= 1'b0;
                    end else if (head_read) begin
                        read_state <= READ_FETCH;
                        at_head    <= 1'b0;
                    end
                READ_FETCH:
                    read_state <= READ_DECODE;
                READ_DECODE:
                    if (entry[33:32] == 2'b11) begin
                        marker_valid <= 1'b1;
                        marker_data  <= entry[31:0];
                        read_state   <= READ_HEAD;
                        at_head      <= 1'b1;
                    end else if (entry[33:32] == 2'b10) begin
                        request_address <= entry[31:9];
                        request_length  <= {1'b0, entry[8:0]};
                        words_to_read   <= {1'b0, entry[8:0]};
                        read_more       <= 1'b1;
                        read_last       <= entry[8:0] == 9'd1;
                        request_valid   <= 1'b1;
                        read_state      <= READ_REQUEST;
                    end else begin
                        frame_error <= 1'b1;
                        read_state  <= READ_HEAD;
                        at_head     <= 1'b1;
                    end
                READ_REQUEST:
                    if (request_ready) begin
                        request_valid <= 1'b0;
                        read_state    <= READ_STREAM;
                    end
                READ_STREAM:
                    // the last word: all read, and no other buffered or in flight
                    if (transfer && !read_more && occupied == 4'b0001) begin
                        read_state <= READ_HEAD;
                        at_head    <= 1'b1;
                    end
                READ_FLUSH: begin
                    read_address <= '0;
                    runs_read      <= '0;
                    runs_read_gray <= '0;
                    read_gray      <= '0;
                    read_flush_acknowledge <= run_gray_sync == '0 && read_address == '0;
                    if (!flush_r) begin
                        read_state <= READ_HEAD;
                        at_head    <= 1'b1;
                    end
                end
                default: begin
                    read_state <= READ_HEAD;
                    at_head    <= 1'b1;
                end
            endcase
        end

endmodule
