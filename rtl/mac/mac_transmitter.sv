// ============================================================================
// mac_transmitter.sv : datagram and ARP reply transmitter of one port
// ============================================================================

module mac_transmitter (
    input  logic         clock,            // eth_tx
    input  logic         reset,

    // datagram stream from the scheduler
    input  logic         dg_valid,
    input  logic         dg_first,
    input  logic         dg_last,
    input  logic [7:0]   dg_data,
    output logic         dg_ready,
    input  logic         dg_ready_all,     // dg_ready of both ports ANDed

    // committed port set
    input  logic         port_load,
    input  logic [47:0]  port_mac,
    input  logic [31:0]  port_ip,

    // receive side
    input  logic         link_good,        // synchronized to eth_tx
    input  logic         arp_request,      // eth_rx domain
    input  logic [111:0] arp_fields,       // eth_rx domain, stable while arp_request is high
    output logic         arp_acknowledge,

    // RGMII transmit halves for ODDRX1F
    output logic [3:0]   txd_rise,
    output logic [3:0]   txd_fall,
    output logic         tx_ctl_rise,
    output logic         tx_ctl_fall,

    // counters
    output logic [15:0]  identification,
    output logic [31:0]  datagrams_sent,
    output logic [31:0]  datagrams_dropped,
    output logic [31:0]  arp_replies,
    output logic [31:0]  stream_errors
);

    localparam logic [2:0] IDLE    = 3'd0;
    localparam logic [2:0] HEADER  = 3'd1;
    localparam logic [2:0] PAYLOAD = 3'd2;
    localparam logic [2:0] PAD     = 3'd3;
    localparam logic [2:0] FCS     = 3'd4;
    localparam logic [2:0] GAP     = 3'd5;

    localparam int          HEADER_LAST  = 49;
    localparam int          PAYLOAD_TAP  = 27;

    // fixed words of the IPv4 header (0x4500, 0x4000, protocol 17, 28 of the
    // total length) and of the UDP sum (protocol 17, 8 of each UDP length)
    localparam logic [19:0] IP_CONSTANT  = 20'h08511 + 20'd28;
    localparam logic [19:0] UDP_CONSTANT = 20'd17 + 20'd16;

    // ------------------------------------------------------------------------
    // Datagram intake
    // ------------------------------------------------------------------------

    logic        take;
    logic        streaming;
    logic [4:0]  meta_index;
    logic [15:0] stream_remaining;
    logic        stream_done;
    logic        stream_last;
    logic        stream_fault;
    logic        fault_now;
    logic [4:0]  next_index;

    logic [2:0]  phase;
    logic        start_datagram;
    logic        start_reply;
    logic        reply;
    logic        arp_pending;
    logic        arp_wanted;
    logic        arp_start;

    assign next_index  = meta_index + 5'd1;
    assign take        = dg_valid && dg_first && dg_ready && dg_ready_all && !streaming;
    assign stream_last = streaming && stream_done;
    assign fault_now   = streaming && (!dg_valid || dg_last != stream_last);
    assign arp_wanted  = arp_pending && link_good;
    assign arp_start   = phase == IDLE && !streaming && arp_wanted && !take;

    // metadata record
    logic [7:0]  payload_high;
    logic [15:0] payload_length;
    logic [47:0] destination_mac;
    logic [31:0] destination_ip;
    logic [15:0] destination_port;
    logic [15:0] source_port;
    logic [7:0]  ttl;
    logic [5:0]  dscp;

    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            streaming        <= 1'b0;
            meta_index       <= '0;
            stream_fault     <= 1'b0;
            payload_high     <= '0;
            payload_length   <= '0;
            destination_mac  <= '0;
            destination_ip   <= '0;
            destination_port <= '0;
            source_port      <= '0;
            ttl              <= '0;
            dscp             <= '0;
        end else if (!streaming) begin
            streaming        <= take;
            meta_index       <= 5'd1;
            // held after the stream for the FCS of this frame
            if (take)
                stream_fault <= dg_last;
        end else begin
            if (meta_index != 5'd24)
                meta_index <= next_index;
            if (fault_now)
                stream_fault <= 1'b1;
            if (stream_last)
                streaming <= 1'b0;

            case (meta_index)
                5'd2:  payload_high            <= dg_data;
                5'd3:  payload_length          <= {payload_high, dg_data};
                5'd6:  destination_mac[47:40]  <= dg_data;
                5'd7:  destination_mac[39:32]  <= dg_data;
                5'd8:  destination_mac[31:24]  <= dg_data;
                5'd9:  destination_mac[23:16]  <= dg_data;
                5'd10: destination_mac[15:8]   <= dg_data;
                5'd11: destination_mac[7:0]    <= dg_data;
                5'd12: destination_ip[31:24]   <= dg_data;
                5'd13: destination_ip[23:16]   <= dg_data;
                5'd14: destination_ip[15:8]    <= dg_data;
                5'd15: destination_ip[7:0]     <= dg_data;
                5'd16: destination_port[15:8]  <= dg_data;
                5'd17: destination_port[7:0]   <= dg_data;
                5'd18: source_port[15:8]       <= dg_data;
                5'd19: source_port[7:0]        <= dg_data;
                5'd20: ttl                     <= dg_data;
                5'd21: dscp                    <= dg_data[5:0];
                default: ;
            endcase
        end

    // Stream length, loaded at metadata byte 3 with the bytes left after it.
    // The load and the end are decoded one cycle ahead from registers.
    logic stream_load;
    logic stream_counting;

    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            stream_load      <= 1'b0;
            stream_counting  <= 1'b0;
            stream_remaining <= '0;
            stream_done      <= 1'b0;
        end else begin
            stream_load <= streaming && next_index == 5'd3;
            if (!streaming)
                stream_counting <= 1'b0;
            else if (stream_load)
                stream_counting <= 1'b1;
            if (stream_load)
                stream_remaining <= {payload_high, dg_data} + 16'd19;
            else
                stream_remaining <= stream_remaining - 16'd1;
            stream_done <= streaming && stream_counting && stream_remaining == 16'd1;
        end

    // payload delay line, no reset because it carries data only
    logic [8*PAYLOAD_TAP+7:0] delay;

    always_ff @(posedge clock)
        delay <= {delay[8*PAYLOAD_TAP-1:0], dg_data};

    // ------------------------------------------------------------------------
    // Committed port set
    // ------------------------------------------------------------------------

    logic        pending_load;
    logic [47:0] pending_mac;
    logic [31:0] pending_ip;
    logic [47:0] source_mac;
    logic [31:0] source_ip;
    logic [19:0] ip_base;
    logic [19:0] udp_base;
    logic        apply;

    // applied only while dg_ready is low, so no datagram can start in that cycle
    assign apply = pending_load && phase == IDLE && !streaming && !dg_ready && !arp_wanted &&
                   !start_reply;

    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            pending_load  <= 1'b0;
            pending_mac   <= '0;
            pending_ip    <= '0;
            source_mac    <= '0;
            source_ip     <= '0;
            ip_base       <= '0;
            udp_base      <= '0;
        end else begin
            if (port_load) begin
                pending_load <= 1'b1;
                pending_mac  <= port_mac;
                pending_ip   <= port_ip;
            end else if (apply) begin
                pending_load <= 1'b0;
            end
            if (apply) begin
                source_mac    <= pending_mac;
                source_ip     <= pending_ip;
                ip_base       <= IP_CONSTANT + {4'd0, pending_ip[31:16]} +
                                 {4'd0, pending_ip[15:0]};
                udp_base      <= UDP_CONSTANT + {4'd0, pending_ip[31:16]} +
                                 {4'd0, pending_ip[15:0]};
            end
        end

    // ------------------------------------------------------------------------
    // Checksums
    // ------------------------------------------------------------------------

    logic [19:0] ip_sum;
    logic [19:0] udp_sum;
    logic [19:0] ip_addend;
    logic [19:0] udp_addend;
    logic [19:0] ip_part;
    logic [19:0] udp_part;
    logic [16:0] ip_fold;
    logic [16:0] udp_fold;
    logic [15:0] ip_total;
    logic [15:0] udp_total;
    logic [15:0] ip_checksum;
    logic [15:0] udp_checksum;
    logic [15:0] ip_length;
    logic [15:0] udp_length;
    logic [15:0] frame_identification;

    // byte lanes of each metadata byte, decoded one cycle ahead of the byte
    logic       ip_high;
    logic       ip_low;
    logic       ip_dscp;
    logic       udp_high;
    logic       udp_low;
    logic       udp_double_high;
    logic       udp_double_low;

    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            ip_high         <= 1'b0;
            ip_low          <= 1'b0;
            ip_dscp         <= 1'b0;
            udp_high        <= 1'b0;
            udp_low         <= 1'b0;
            udp_double_high <= 1'b0;
            udp_double_low  <= 1'b0;
        end else if (!streaming) begin
            ip_high         <= 1'b0;
            ip_low          <= 1'b0;
            ip_dscp         <= 1'b0;
            udp_high        <= 1'b0;
            udp_low         <= 1'b0;
            udp_double_high <= 1'b0;
            udp_double_low  <= 1'b0;
        end else begin
            ip_high         <= next_index == 5'd2 || next_index == 5'd12 || next_index == 5'd14 ||
                               next_index == 5'd20;
            ip_low          <= next_index == 5'd3 || next_index == 5'd13 || next_index == 5'd15;
            ip_dscp         <= next_index == 5'd21;
            udp_high        <= next_index == 5'd4 || next_index == 5'd12 || next_index == 5'd14 ||
                               next_index == 5'd16 || next_index == 5'd18;
            udp_low         <= next_index == 5'd5 || next_index == 5'd13 || next_index == 5'd15 ||
                               next_index == 5'd17 || next_index == 5'd19;
            udp_double_high <= next_index == 5'd2;
            udp_double_low  <= next_index == 5'd3;
        end

    always_comb begin
        ip_addend  = ip_high ? {4'd0, dg_data, 8'd0} :
                     ip_low  ? {12'd0, dg_data} :
                     ip_dscp ? {12'd0, dg_data[5:0], 2'b00} : 20'd0;
        udp_addend = udp_high        ? {4'd0, dg_data, 8'd0} :
                     udp_low         ? {12'd0, dg_data} :
                     udp_double_high ? {3'd0, dg_data, 9'd0} :
                     udp_double_low  ? {11'd0, dg_data, 1'b0} : 20'd0;
    end

    // each metadata byte is added one cycle after it arrives
    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            ip_part  <= '0;
            udp_part <= '0;
        end else begin
            ip_part  <= streaming ? ip_addend : '0;
            udp_part <= streaming ? udp_addend : '0;
        end

    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            ip_sum               <= '0;
            udp_sum              <= '0;
            frame_identification <= '0;
            identification       <= '0;
        end else if (!streaming && phase == IDLE) begin
            ip_sum               <= ip_base + {4'd0, identification};
            udp_sum              <= udp_base;
            frame_identification <= identification;
        end else begin
            ip_sum  <= ip_sum + ip_part;
            udp_sum <= udp_sum + udp_part;
            if (streaming && meta_index == 5'd1)
                identification <= identification + 16'd1;
        end

    // The folds run every cycle and settle within five cycles of the last
    // metadata byte, well before the header reaches either checksum field.
    always_ff @(posedge clock) begin
        ip_fold      <= {1'b0, ip_sum[15:0]} + {13'd0, ip_sum[19:16]};
        udp_fold     <= {1'b0, udp_sum[15:0]} + {13'd0, udp_sum[19:16]};
        ip_total     <= ip_fold[15:0] + {15'd0, ip_fold[16]};
        udp_total    <= udp_fold[15:0] + {15'd0, udp_fold[16]};
        ip_checksum  <= ~ip_total;
        udp_checksum <= (udp_total == 16'hFFFF) ? 16'hFFFF : ~udp_total;
        ip_length    <= payload_length + 16'd28;
        udp_length   <= payload_length + 16'd8;
    end

    // ------------------------------------------------------------------------
    // ARP reply request from the receiver
    // ------------------------------------------------------------------------

    logic        request_seen;
    logic [47:0] reply_mac;
    logic [31:0] reply_ip;

    mac_synchronizer request_synchronizer (
        .clock (clock),
        .reset (reset),
        .in    (arp_request),
        .out   (request_seen)
    );

    // The target address is compared in the cycle after the capture, so the
    // wide compare feeds one flag and not the enables of the reply fields.
    // A request that waited behind a reply is captured only once that reply's
    // header has been read, because the header is read from the reply fields.
    logic capture;
    logic checking;
    logic target_match;
    logic replying;

    assign replying = start_reply || (reply && phase == HEADER);
    assign capture  = request_seen && !arp_acknowledge && !arp_pending && !checking && !replying;

    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            arp_acknowledge <= 1'b0;
            arp_pending     <= 1'b0;
            checking        <= 1'b0;
            target_match    <= 1'b0;
            reply_mac       <= '0;
            reply_ip        <= '0;
        end else begin
            checking     <= capture;
            target_match <= arp_fields[31:0] == source_ip;
            if (capture) begin
                arp_acknowledge <= 1'b1;
                reply_mac       <= arp_fields[111:64];
                reply_ip        <= arp_fields[63:32];
            end else if (!request_seen) begin
                arp_acknowledge <= 1'b0;
            end
            if (checking && target_match)
                arp_pending <= 1'b1;
            else if (arp_start)
                arp_pending <= 1'b0;
        end

    // ------------------------------------------------------------------------
    // Frame sequencer
    // ------------------------------------------------------------------------

    logic [5:0]  position;
    logic [15:0] count;
    logic        count_done;
    logic        pad_needed;
    logic [15:0] pad_last;
    logic        payload_single;
    logic        pad_single;
    logic [15:0] payload_count;
    logic        header_last;

    always_ff @(posedge clock) begin
        payload_count  <= payload_length - 16'd1;
        header_last    <= position == 6'(HEADER_LAST - 1);
        pad_needed     <= payload_length < 16'd18;
        pad_last       <= 16'd17 - payload_length;
        payload_single <= payload_length == 16'd1;
        pad_single     <= payload_length == 16'd17;
    end

    // A frame starts one cycle after its datagram or reply is taken, which
    // keeps take off the sequencer enables.
    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            start_datagram <= 1'b0;
            start_reply    <= 1'b0;
        end else begin
            start_datagram <= take && link_good;
            start_reply    <= arp_start;
        end

    // The sequencer leaves reset through a full gap, so a frame that the reset
    // cut is never followed by a short inter-frame gap.
    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            phase      <= GAP;
            position   <= '0;
            count      <= 16'd10;
            count_done <= 1'b0;
            reply      <= 1'b0;
        end else if (start_datagram || start_reply) begin
            phase    <= HEADER;
            position <= '0;
            reply    <= start_reply;
        end else begin
            case (phase)
                HEADER: begin
                    position <= position + 6'd1;
                    if (header_last) begin
                        if (!reply && payload_length != 16'd0) begin
                            phase      <= PAYLOAD;
                            count      <= payload_count;
                            count_done <= payload_single;
                        end else begin
                            phase      <= PAD;
                            count      <= reply ? 16'd17 : pad_last;
                            count_done <= !reply && pad_single;
                        end
                    end
                end
                PAYLOAD:
                    if (count_done) begin
                        phase      <= pad_needed ? PAD : FCS;
                        count      <= pad_needed ? pad_last : 16'd3;
                        count_done <= pad_needed && pad_single;
                    end else begin
                        count      <= count - 16'd1;
                        count_done <= count == 16'd1;
                    end
                PAD:
                    if (count_done) begin
                        phase      <= FCS;
                        count      <= 16'd3;
                        count_done <= 1'b0;
                    end else begin
                        count      <= count - 16'd1;
                        count_done <= count == 16'd1;
                    end
                FCS:
                    if (count_done) begin
                        phase      <= GAP;
                        count      <= 16'd9;
                        count_done <= 1'b0;
                    end else begin
                        count      <= count - 16'd1;
                        count_done <= count == 16'd1;
                    end
                GAP:
                    if (count_done) begin
                        phase <= IDLE;
                    end else begin
                        count      <= count - 16'd1;
                        count_done <= count == 16'd1;
                    end
                default:
                    phase <= IDLE;
            endcase
        end

    // A port stays ready through the bytes of a datagram, so a scheduler that
    // qualifies every byte with dg_ready never sees a gap. After the last byte
    // the sending port holds dg_ready low until frame, FCS and gap are done.
    // A pending ARP reply or port set also holds it low, so neither can starve
    // behind a scheduler that always has a datagram waiting.
    logic hold;

    assign hold = arp_wanted || pending_load || port_load;

    always_ff @(posedge clock or posedge reset)
        if (reset)
            dg_ready <= 1'b0;
        else if (streaming)
            dg_ready <= !(stream_last && phase != IDLE);
        else
            dg_ready <= take || (((phase == IDLE && !start_reply) ||
                                  (phase == GAP && count_done)) && !hold);

    // ------------------------------------------------------------------------
    // Header bytes
    // ------------------------------------------------------------------------

    // 56 bytes in wire order, first byte in the top bits, six spare at the end
    logic [447:0] datagram_header;
    logic [447:0] reply_header;
    logic [447:0] header;

    assign datagram_header = {{7{8'h55}}, 8'hD5,
                              destination_mac, source_mac, 16'h0800,
                              8'h45, dscp, 2'b00, ip_length, frame_identification, 16'h4000,
                              ttl, 8'h11, ip_checksum, source_ip, destination_ip,
                              source_port, destination_port, udp_length, udp_checksum,
                              48'd0};

    assign reply_header = {{7{8'h55}}, 8'hD5,
                           reply_mac, source_mac, 16'h0806,
                           16'h0001, 16'h0800, 8'h06, 8'h04, 16'h0002,
                           source_mac, source_ip, reply_mac, reply_ip,
                           48'd0};

    // byte k of the header at bits 8k+7:8k
    always_comb
        for (int k = 0; k < 56; k++)
            header[8*k +: 8] = reply ? reply_header[447 - 8*k -: 8] :
                                       datagram_header[447 - 8*k -: 8];

    // ------------------------------------------------------------------------
    // Group stage
    // ------------------------------------------------------------------------

    // The header is read in two registered steps, eight bytes a group and then
    // the group, because one 50-way selection does not close at 166 MHz.
    logic [55:0] group;
    logic [2:0]  group_index;
    logic [7:0]  group_payload;
    logic        group_header;
    logic        group_data;
    logic        group_enable;
    logic        group_crc_start;
    logic        group_crc;
    logic        group_fcs;
    logic        group_error;

    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            group           <= '0;
            group_index     <= '0;
            group_payload   <= '0;
            group_header    <= 1'b0;
            group_data      <= 1'b0;
            group_enable    <= 1'b0;
            group_crc_start <= 1'b0;
            group_crc       <= 1'b0;
            group_fcs       <= 1'b0;
            group_error     <= 1'b0;
        end else begin
            for (int g = 0; g < 7; g++)
                group[8*g +: 8] <= 8'(header[64*g +: 64] >> {position[2:0], 3'b000});
            group_index     <= position[5:3];
            group_payload   <= delay[8*PAYLOAD_TAP+7:8*PAYLOAD_TAP];
            group_header    <= phase == HEADER;
            group_data      <= phase == PAYLOAD;
            group_enable    <= phase == HEADER || phase == PAYLOAD || phase == PAD || phase == FCS;
            group_crc_start <= phase == HEADER && position < 6'd8;
            group_crc       <= (phase == HEADER && position >= 6'd8) || phase == PAYLOAD ||
                               phase == PAD;
            group_fcs       <= phase == FCS;
            group_error     <= phase == FCS && !reply && stream_fault;
        end

    // ------------------------------------------------------------------------
    // Byte stage
    // ------------------------------------------------------------------------

    logic [7:0] byte_data;
    logic       byte_enable;
    logic       byte_crc_start;
    logic       byte_crc;
    logic       byte_fcs;
    logic       byte_error;

    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            byte_data      <= '0;
            byte_enable    <= 1'b0;
            byte_crc_start <= 1'b0;
            byte_crc       <= 1'b0;
            byte_fcs       <= 1'b0;
            byte_error     <= 1'b0;
        end else begin
            byte_data      <= group_header ? group[8*group_index +: 8] :
                              group_data   ? group_payload : 8'h00;
            byte_enable    <= group_enable;
            byte_crc_start <= group_crc_start;
            byte_crc       <= group_crc;
            byte_fcs       <= group_fcs;
            byte_error     <= group_error;
        end

    // ------------------------------------------------------------------------
    // FCS and RGMII halves
    // ------------------------------------------------------------------------

    logic [31:0] crc;
    logic [31:0] crc_next;
    logic [7:0]  wire_byte;

    mac_crc_byte crc_step (
        .crc  (crc),
        .data (byte_data),
        .next (crc_next)
    );

    assign wire_byte = byte_fcs ? ~crc[7:0] : byte_data;

    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            crc         <= '1;
            txd_rise    <= '0;
            txd_fall    <= '0;
            tx_ctl_rise <= 1'b0;
            tx_ctl_fall <= 1'b0;
        end else begin
            if (byte_crc_start)
                crc <= '1;
            else if (byte_crc)
                crc <= crc_next;
            else if (byte_fcs)
                crc <= {8'h00, crc[31:8]};
            txd_rise    <= wire_byte[3:0];
            txd_fall    <= wire_byte[7:4];
            tx_ctl_rise <= byte_enable;
            tx_ctl_fall <= byte_enable ^ byte_error;
        end

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    // counted one cycle after the event to keep take off the counter enables
    logic started;
    logic sent;
    logic replied;
    logic faulted;

    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            started           <= 1'b0;
            sent              <= 1'b0;
            replied           <= 1'b0;
            faulted           <= 1'b0;
            datagrams_sent    <= '0;
            datagrams_dropped <= '0;
            arp_replies       <= '0;
            stream_errors     <= '0;
        end else begin
            started <= streaming && meta_index == 5'd1;
            sent    <= start_datagram;
            replied <= phase == HEADER && reply && position == 6'd0;
            faulted <= stream_last && (stream_fault || fault_now);
            if (started && sent && datagrams_sent != '1)
                datagrams_sent <= datagrams_sent + 32'd1;
            if (started && !sent && datagrams_dropped != '1)
                datagrams_dropped <= datagrams_dropped + 32'd1;
            if (replied && arp_replies != '1)
                arp_replies <= arp_replies + 32'd1;
            if (faulted && stream_errors != '1)
                stream_errors <= stream_errors + 32'd1;
        end

endmodule
