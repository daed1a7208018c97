// ============================================================================
// mac_port.sv : Ethernet MAC of one RGMII port
// ============================================================================

module mac_port (
    input  logic        tx_clock,          // eth_tx
    input  logic        tx_reset,
    input  logic        rx_clock,          // eth_rx n
    input  logic        rx_reset,
    input  logic        host_clock,
    input  logic        host_reset,

    // datagram stream from the scheduler, eth_tx
    input  logic        dg_valid,
    input  logic        dg_first,
    input  logic        dg_last,
    input  logic [7:0]  dg_data,
    output logic        dg_ready,
    input  logic        dg_ready_all,

    // committed port set, eth_tx
    input  logic        port_load,
    input  logic [47:0] port_mac,
    input  logic [31:0] port_ip,

    // RGMII transmit halves for ODDRX1F, eth_tx
    output logic [3:0]  txd_rise,
    output logic [3:0]  txd_fall,
    output logic        tx_ctl_rise,
    output logic        tx_ctl_fall,

    // RGMII receive from IDDRX1F, eth_rx n
    input  logic [3:0]  rxd_rise,
    input  logic [3:0]  rxd_fall,
    input  logic        rx_ctl_rise,
    input  logic        rx_ctl_fall,

    // link status
    output logic        link_good_tx,      // eth_tx
    output logic        link_good_host,    // host, STATUS bit
    output logic [3:0]  link_status,       // eth_rx n

    // counters, each in its own domain
    output logic [15:0] identification,
    output logic [31:0] datagrams_sent,
    output logic [31:0] datagrams_dropped,
    output logic [31:0] arp_replies,
    output logic [31:0] stream_errors,
    output logic [31:0] frames_good,
    output logic [31:0] frames_bad,
    output logic [31:0] arp_requests
);

    logic         link_good_rx;
    logic         link_known_rx;
    logic         arp_request;
    logic [111:0] arp_fields;
    logic         arp_acknowledge;

    // receive side
    mac_receiver receiver (
        .clock           (rx_clock),
        .reset           (rx_reset),
        .rxd_rise        (rxd_rise),
        .rxd_fall        (rxd_fall),
        .rx_ctl_rise     (rx_ctl_rise),
        .rx_ctl_fall     (rx_ctl_fall),
        .link_good       (link_good_rx),
        .link_known      (link_known_rx),
        .link_status     (link_status),
        .arp_request     (arp_request),
        .arp_fields      (arp_fields),
        .arp_acknowledge (arp_acknowledge),
        .frames_good     (frames_good),
        .frames_bad      (frames_bad),
        .arp_requests    (arp_requests)
    );

    // link status crossings
    logic link_good_seen;
    logic link_good_late;
    logic link_known_seen;

    mac_synchronizer link_to_tx (
        .clock (tx_clock),
        .reset (tx_reset),
        .in    (link_good_rx),
        .out   (link_good_seen)
    );

    mac_synchronizer known_to_tx (
        .clock (tx_clock),
        .reset (tx_reset),
        .in    (link_known_rx),
        .out   (link_known_seen)
    );

    // The eth_tx flag keeps its value while the receiver is in reset and has
    // seen no status since, so an eth_rx reset never stops the sending. Both
    // bits fall together at the reset, and link_good takes one stage more, so
    // the flag never loads the cleared link_good.
    always_ff @(posedge tx_clock or posedge tx_reset)
        if (tx_reset) begin
            link_good_late <= 1'b0;
            link_good_tx   <= 1'b0;
        end else begin
            link_good_late <= link_good_seen;
            if (link_known_seen)
                link_good_tx <= link_good_late;
        end

    mac_synchronizer link_to_host (
        .clock (host_clock),
        .reset (host_reset),
        .in    (link_good_rx),
        .out   (link_good_host)
    );

    // transmit side
    mac_transmitter transmitter (
        .clock             (tx_clock),
        .reset             (tx_reset),
        .dg_valid          (dg_valid),
        .dg_first          (dg_first),
        .dg_last           (dg_last),
        .dg_data           (dg_data),
        .dg_ready          (dg_ready),
        .dg_ready_all      (dg_ready_all),
        .port_load         (port_load),
        .port_mac          (port_mac),
        .port_ip           (port_ip),
        .link_good         (link_good_tx),
        .arp_request       (arp_request),
        .arp_fields        (arp_fields),
        .arp_acknowledge   (arp_acknowledge),
        .txd_rise          (txd_rise),
        .txd_fall          (txd_fall),
        .tx_ctl_rise       (tx_ctl_rise),
        .tx_ctl_fall       (tx_ctl_fall),
        .identification    (identification),
        .datagrams_sent    (datagrams_sent),
        .datagrams_dropped (datagrams_dropped),
        .arp_replies       (arp_replies),
        .stream_errors     (stream_errors)
    );

endmodule
