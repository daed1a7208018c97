// ============================================================================
// host_mdio.sv : clause 22 management master for the PHYs
// ============================================================================

module host_mdio #(
    parameter int HALF_PERIOD = 6
) (
    input  logic        clock,
    input  logic        reset,
    input  logic        start,
    input  logic        command_read,
    input  logic [9:0]  command_address,
    input  logic [15:0] command_data,
    output logic        busy,
    output logic [15:0] read_data,
    output logic        mdc,
    output logic        mdio_out,
    output logic        mdio_enable,
    input  logic        mdio_in
);

    localparam int TICK_BITS = $clog2(2 * HALF_PERIOD);

    logic                 mdio_sync;
    logic [31:0]          frame;
    logic [5:0]           bit_count;
    logic [TICK_BITS-1:0] tick;

    host_synchronizer #(.WIDTH(1), .RESET_VALUE(1'b1)) input_sync (
        .clock (clock),
        .reset (reset),
        .in    (mdio_in),
        .out   (mdio_sync)
    );

    // start, opcode, PHY, register, turnaround, data
    assign frame = {2'b01, command_read ? 2'b10 : 2'b01, command_address, 2'b10, command_data};

    // The frame bits are taken from the command as they go out. The command
    // register ignores writes while busy is set, so the command holds still.
    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            busy        <= 1'b0;
            read_data   <= '0;
            mdc         <= 1'b0;
            mdio_out    <= 1'b1;
            mdio_enable <= 1'b0;
            bit_count   <= '0;
            tick        <= '0;
        end else if (!busy) begin
            mdc         <= 1'b0;
            mdio_enable <= 1'b0;
            tick        <= '0;
            bit_count   <= '0;
            if (start)
                busy <= 1'b1;
        end else begin
            tick <= tick + 1'b1;

            // low half, the next bit goes out after 32 preamble ones, and a
            // read releases the line from the turnaround on
            if (tick == '0) begin
                mdc         <= 1'b0;
                mdio_out    <= !bit_count[5] || frame[~bit_count[4:0]];
                mdio_enable <= !(command_read && bit_count >= 6'd46);
            end

            // rising edge, the PHY samples, and the data bits of a read are taken
            if (tick == TICK_BITS'(HALF_PERIOD)) begin
                mdc <= 1'b1;
                if (command_read && bit_count >= 6'd48)
                    read_data <= {read_data[14:0], mdio_sync};
            end

            if (tick == TICK_BITS'(2 * HALF_PERIOD - 1)) begin
                tick      <= '0;
                bit_count <= bit_count + 1'b1;
                if (bit_count == 6'd63) begin
                    busy        <= 1'b0;
                    mdc         <= 1'b0;
                    mdio_enable <= 1'b0;
                end
            end
        end

endmodule
