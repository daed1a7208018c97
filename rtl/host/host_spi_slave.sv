// ============================================================================
// host_spi_slave.sv : SPI mode 0 register slave
// ============================================================================

module host_spi_slave (
    input  logic        clock,
    input  logic        reset,
    input  logic        enable,

    // pins, asynchronous to the host clock
    input  logic        sck,
    input  logic        mosi,
    input  logic        cs_n,
    output logic        miso,

    // register access
    output logic [15:0] address,
    output logic        write_valid,
    output logic [31:0] write_data,
    output logic        read_request,
    input  logic [31:0] read_data,
    output logic        read_consume
);

    localparam logic [7:0] COMMAND_WRITE = 8'h02;
    localparam logic [7:0] COMMAND_READ  = 8'h03;

    // ------------------------------------------------------------------------
    // pin synchronizers
    // ------------------------------------------------------------------------
    // These track the pins through reset, so that a transaction already under
    // way when reset ends is seen as such and ignored.
    logic [2:0] sck_pipe;
    logic [1:0] mosi_pipe;
    logic [1:0] cs_pipe;

    always_ff @(posedge clock) begin
        sck_pipe  <= {sck_pipe[1:0], sck};
        mosi_pipe <= {mosi_pipe[0], mosi};
        cs_pipe   <= {cs_pipe[0], cs_n};
    end

    logic sck_rise;
    logic mosi_bit;
    logic selected;

    assign sck_rise = sck_pipe[1] && !sck_pipe[2];
    assign mosi_bit = mosi_pipe[1];
    assign selected = !cs_pipe[1];

    // ------------------------------------------------------------------------
    // transaction sequencer
    // ------------------------------------------------------------------------
    localparam logic [2:0] STATE_IDLE    = 3'd0;
    localparam logic [2:0] STATE_ARMED   = 3'd1;
    localparam logic [2:0] STATE_COMMAND = 3'd2;
    localparam logic [2:0] STATE_ADDRESS = 3'd3;
    localparam logic [2:0] STATE_DUMMY   = 3'd4;
    localparam logic [2:0] STATE_WRITE   = 3'd5;
    localparam logic [2:0] STATE_READ    = 3'd6;
    localparam logic [2:0] STATE_IGNORE  = 3'd7;

    logic [2:0]  state;
    logic        reading;
    logic [4:0]  bit_count;
    logic [30:0] shift_in;
    logic [30:0] shift_out;
    logic        advance;
    logic [31:0] shifted;
    logic        word_started;

    assign shifted = {shift_in, mosi_bit};

    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            state           <= STATE_IDLE;
            reading         <= 1'b0;
            bit_count       <= '0;
            shift_in        <= '0;
            shift_out       <= '0;
            address         <= '0;
            advance         <= 1'b0;
            word_started    <= 1'b0;
            miso            <= 1'b0;
            write_valid     <= 1'b0;
            write_data      <= '0;
            read_request    <= 1'b0;
            read_consume    <= 1'b0;
        end else begin
            write_valid  <= 1'b0;
            read_request <= 1'b0;
            read_consume <= 1'b0;

            if (!enable || !selected) begin
                // A rising CS_N ends every transaction and discards a partial word.
                state     <= (enable && !selected) ? STATE_ARMED : STATE_IDLE;
                bit_count <= '0;
                miso      <= 1'b0;
                reading   <= 1'b0;
            end else begin
                if (state == STATE_ARMED) begin
                    state     <= STATE_COMMAND;
                    bit_count <= '0;
                end

                if (sck_rise && state != STATE_IDLE && state != STATE_ARMED) begin
                    shift_in  <= shifted[30:0];
                    bit_count <= bit_count + 1'b1;

                    case (state)
                        STATE_COMMAND:
                            if (bit_count == 5'd7) begin
                                bit_count <= '0;
                                if (shifted[7:0] == COMMAND_WRITE) begin
                                    reading <= 1'b0;
                                    state   <= STATE_ADDRESS;
                                end else if (shifted[7:0] == COMMAND_READ) begin
                                    reading <= 1'b1;
                                    state   <= STATE_ADDRESS;
                                end else
                                    state <= STATE_IGNORE;
                            end
                        STATE_ADDRESS:
                            if (bit_count == 5'd15) begin
                                bit_count <= '0;
                                address   <= shifted[15:0];
                                advance   <= 1'b0;
                                if (reading) begin
                                    read_request <= 1'b1;
                                    state        <= STATE_DUMMY;
                                end else
                                    state <= STATE_WRITE;
                            end
                        // The register file holds read_data from one fetch to
                        // the next, so the shifter loads the word from there.
                        STATE_DUMMY:
                            if (bit_count == 5'd7) begin
                                bit_count    <= '0;
                                shift_out    <= read_data[30:0];
                                miso         <= read_data[31];
                                word_started <= 1'b0;
                                state        <= STATE_READ;
                            end
                        // The address moves on at the first bit of the next
                        // word, so it names the written word until then.
                        STATE_WRITE: begin
                            if (bit_count == 5'd31) begin
                                write_valid <= 1'b1;
                                write_data  <= shifted;
                                advance     <= 1'b1;
                            end
                            if (bit_count == 5'd0 && advance) begin
                                address <= address + 1'b1;
                                advance <= 1'b0;
                            end
                        end
                        // The first data bit clocked marks the word as read, and
                        // the address moves on to fetch the next word ahead, so
                        // that MISO never waits.
                        STATE_READ: begin
                            if (!word_started) begin
                                word_started <= 1'b1;
                                read_consume <= 1'b1;
                            end
                            if (bit_count == 5'd0) begin
                                read_request <= 1'b1;
                                address      <= address + 1'b1;
                            end
                            if (bit_count == 5'd31) begin
                                shift_out    <= read_data[30:0];
                                miso         <= read_data[31];
                                word_started <= 1'b0;
                            end else begin
                                shift_out <= {shift_out[29:0], 1'b0};
                                miso      <= shift_out[30];
                            end
                        end
                        default: ;
                    endcase
                end
            end
        end

endmodule
