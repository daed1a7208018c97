// ============================================================================
// mac_receiver.sv : RGMII receiver, FCS check, ARP and link status
// ============================================================================

module mac_receiver (
    input  logic         clock,            // eth_rx, PHY RXC
    input  logic         reset,

    // IDDRX1F outputs
    input  logic [3:0]   rxd_rise,
    input  logic [3:0]   rxd_fall,
    input  logic         rx_ctl_rise,
    input  logic         rx_ctl_fall,

    // in-band status
    output logic         link_good,
    output logic         link_known,
    output logic [3:0]   link_status,

    // ARP request to the transmitter
    output logic         arp_request,
    output logic [111:0] arp_fields,
    input  logic         arp_acknowledge,  // eth_tx domain

    // counters
    output logic [31:0]  frames_good,
    output logic [31:0]  frames_bad,
    output logic [31:0]  arp_requests
);

    localparam logic [1:0] IDLE     = 2'd0;
    localparam logic [1:0] PREAMBLE = 2'd1;
    localparam logic [1:0] DATA     = 2'd2;
    localparam logic [1:0] DISCARD  = 2'd3;

    localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;
    localparam logic [3:0]  STATUS_GOOD = 4'b1101;

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------

    logic [7:0] data;
    logic       data_valid;
    logic       data_error;

    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            data       <= '0;
            data_valid <= 1'b0;
            data_error <= 1'b0;
        end else begin
            data       <= {rxd_fall, rxd_rise};
            data_valid <= rx_ctl_rise;
            data_error <= rx_ctl_rise ^ rx_ctl_fall;
        end

    // ------------------------------------------------------------------------
    // In-band status between frames
    // ------------------------------------------------------------------------

    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            link_status <= '0;
            link_good   <= 1'b0;
        end else if (!data_valid && !data_error) begin
            link_status <= data[3:0];
            link_good   <= data[3:0] == STATUS_GOOD;
        end

    // link_known rises three cycles after the first status of a reset, more
    // than two eth_tx cycles, so eth_tx never sees it ahead of link_good.
    logic [3:0] status_seen;

    always_ff @(posedge clock or posedge reset)
        if (reset)
            status_seen <= '0;
        else
            status_seen <= {status_seen[2:0], status_seen[0] || (!data_valid && !data_error)};

    assign link_known = status_seen[3];

    // ------------------------------------------------------------------------
    // Frame state and FCS
    // ------------------------------------------------------------------------

    logic [1:0]  state;
    logic [6:0]  length;
    logic        frame_error;
    logic [31:0] crc;
    logic [31:0] crc_next;
    logic        crc_good;
    logic        ending;
    logic        frame_good;

    mac_crc_byte crc_step (
        .crc  (crc),
        .data (data),
        .next (crc_next)
    );

    // The frame is judged in the cycle after RX_DV falls, from registers only.
    // Length, error flag and CRC still hold the frame then, because they are
    // cleared one cycle after the state leaves DATA.
    assign frame_good = !frame_error && length[6] && crc_good;

    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            state       <= IDLE;
            length      <= '0;
            frame_error <= 1'b0;
            crc         <= '1;
            crc_good    <= 1'b0;
            ending      <= 1'b0;
        end else begin
            case (state)
                IDLE, PREAMBLE:
                    if (!data_valid)
                        state <= IDLE;
                    else if (data == 8'h55)
                        state <= PREAMBLE;
                    else if (data == 8'hD5)
                        state <= DATA;
                    else
                        state <= DISCARD;
                DATA:
                    if (!data_valid)
                        state <= IDLE;
                DISCARD:
                    if (!data_valid)
                        state <= IDLE;
            endcase

            crc_good <= crc == CRC_RESIDUE;
            ending   <= state == DATA && !data_valid;

            if (state != DATA && !ending) begin
                length      <= '0;
                frame_error <= 1'b0;
                crc         <= '1;
            end else if (state == DATA && data_valid) begin
                if (length != 7'h7F)
                    length <= length + 7'd1;
                if (data_error)
                    frame_error <= 1'b1;
                crc <= crc_next;
            end
        end

    // ------------------------------------------------------------------------
    // ARP request fields
    // ------------------------------------------------------------------------

    // The fields are written straight into arp_fields, and only in a frame that
    // began while the handshake was free, so eth_tx never sees them change
    // while it may sample them.
    logic       arp_match;
    logic       capture;
    logic       free;
    logic [7:0] expected;
    logic [7:0] check_expected;
    logic [7:0] check_data;
    logic       check;

    always_comb begin
        case (length)
            7'd12:   expected = 8'h08;
            7'd13:   expected = 8'h06;
            7'd14:   expected = 8'h00;
            7'd15:   expected = 8'h01;
            7'd16:   expected = 8'h08;
            7'd17:   expected = 8'h00;
            7'd18:   expected = 8'h06;
            7'd19:   expected = 8'h04;
            7'd20:   expected = 8'h00;
            7'd21:   expected = 8'h01;
            default: expected = data;
        endcase
    end

    // each byte is checked one cycle after it arrives, long before the frame ends
    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            check          <= 1'b0;
            check_data     <= '0;
            check_expected <= '0;
            arp_match      <= 1'b0;
            capture        <= 1'b0;
        end else begin
            check          <= state == DATA && data_valid;
            check_data     <= data;
            check_expected <= expected;
            if (state != DATA && !ending) begin
                arp_match <= 1'b1;
                capture   <= free;
            end else if (check && check_data != check_expected) begin
                arp_match <= 1'b0;
            end
        end

    // data only, written while capture holds and the request is low
    always_ff @(posedge clock)
        if (capture && state == DATA && data_valid) begin
            if (length >= 7'd22 && length < 7'd28)
                arp_fields[111:64] <= {arp_fields[103:64], data};
            if (length >= 7'd28 && length < 7'd32)
                arp_fields[63:32] <= {arp_fields[55:32], data};
            if (length >= 7'd38 && length < 7'd42)
                arp_fields[31:0] <= {arp_fields[23:0], data};
        end

    // ------------------------------------------------------------------------
    // Request handshake to eth_tx
    // ------------------------------------------------------------------------

    // A new frame may capture only after request and acknowledge have both
    // been low for seven cycles, so a stale synchronized request in eth_tx
    // never samples the fields while they change, also right after a reset of
    // either side.
    logic       acknowledge_seen;
    logic [2:0] quiet;

    mac_synchronizer acknowledge_synchronizer (
        .clock (clock),
        .reset (reset),
        .in    (arp_acknowledge),
        .out   (acknowledge_seen)
    );

    assign free = !arp_request && !acknowledge_seen && quiet == 3'd7;

    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            arp_request <= 1'b0;
            quiet       <= '0;
        end else begin
            if (arp_request || acknowledge_seen)
                quiet <= '0;
            else if (quiet != 3'd7)
                quiet <= quiet + 3'd1;
            if (ending && frame_good && arp_match && capture)
                arp_request <= 1'b1;
            else if (acknowledge_seen)
                arp_request <= 1'b0;
        end

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            frames_good  <= '0;
            frames_bad   <= '0;
            arp_requests <= '0;
        end else begin
            if (ending && frame_good && frames_good != '1)
                frames_good <= frames_good + 32'd1;
            if (((ending && !frame_good) || (state == DISCARD && !data_valid)) &&
                frames_bad != '1)
                frames_bad <= frames_bad + 32'd1;
            if (ending && frame_good && arp_match && arp_requests != '1)
                arp_requests <= arp_requests + 32'd1;
        end

endmodule
