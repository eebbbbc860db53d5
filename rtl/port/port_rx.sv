module port_rx
  import retx_pkg::*;
  import port_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic       rgmii_rxc,
  input  logic       rx_arst_n,
  input  logic       rxc_lost,
  output logic       rxc_divided,
  input  logic [3:0] rxd_rise,
  input  logic [3:0] rxd_fall,
  input  logic       ctl_rise,
  input  logic       ctl_fall,

  input  logic       clk_core,
  input  logic       rst_core_n,
  input  cfg_t       cfg,
  output logic       entry_up,
  output logic       entry_valid,
  input  logic       entry_ready,
  output rx_entry_t  entry,

  input  logic       clk_tx,
  input  logic       rst_tx_n,
  output logic       hold_up,
  output logic       hold_valid,
  output rx_hold_t   hold
);

  localparam int RX_FIFO_DEPTH_LOG2 = 8;

  // rxc activity
  // RXC is divided by eight before it crosses, so that every level of the
  // divided clock lasts longer than a core cycle and no edge is missed. The
  // divider is not held by the loss monitor, or the port could never return.
  logic [2:0] rxc_divider;
  logic       rxc_divider_rst_n;
  logic       rx_rst_n;

  // reset requests
  // Each synchronizer takes its set/reset from one core flip-flop, never from a gate, and on the FPGA form the
  // flip-flop and the synchronizer stand at fixed sites side by side, so that the crossing's routed delay stays
  // inside the crossing check's bound (specification, section Domain resets). The hold and the button set both
  // at once.
  logic divider_reset;
  logic rx_reset;

  always_ff @(posedge clk_core or negedge rx_arst_n)
    if (!rx_arst_n) begin
      divider_reset <= 1'b1;
      rx_reset      <= 1'b1;
    end else begin
      divider_reset <= 1'b0;
      rx_reset      <= rxc_lost;
    end

  reset_sync u_rsync_rxc_divider (
    .clk    (rgmii_rxc),
    .arst_n (!divider_reset),
    .rst_n  (rxc_divider_rst_n)
  );

  always_ff @(posedge rgmii_rxc or negedge rxc_divider_rst_n)
    if (!rxc_divider_rst_n)
      rxc_divider <= '0;
    else
      rxc_divider <= rxc_divider + 3'd1;

  assign rxc_divided = rxc_divider[2];

  reset_sync u_rsync_rx (
    .clk    (rgmii_rxc),
    .arst_n (!rx_reset),
    .rst_n  (rx_rst_n)
  );

  // own addresses
  // The configuration is static while frames arrive, so each bit is
  // synchronized alone. A frame whose header arrives during a write can meet
  // a mix of old and new bits and is then ignored or taken, as it could be
  // while the host writes the two halves of PORT_MAC.
  logic [47:0] own_mac;
  logic [31:0] own_ip;
  logic [15:0] own_udp;

  logic unused_config;
  assign unused_config = ^{cfg.feed_udp, cfg.max_feed_payload, cfg.port_mac, cfg.server_ip,
                           cfg.server_udp};

  if (PORT == 0) begin : g_feed_address
    assign own_mac = '0;
    assign own_ip  = '0;
    assign own_udp = '0;
  end else begin : g_client_address
    // The core-side copy lies in this instance, beside the pins, so the
    // crossing's routed delay stays short whatever the register bank's place.
    logic [95:0] address_core;

    always_ff @(posedge clk_core)
      address_core <= {cfg.port_mac[PORT], cfg.server_ip, cfg.server_udp};

    cdc_sync #(.WIDTH(96)) u_cdc_address (
      .clk   (rgmii_rxc),
      .rst_n (rx_rst_n),
      .d     (address_core),
      .q     ({own_mac, own_ip, own_udp})
    );
  end

  // field extractor
  logic      fifo_w_up;
  logic      fifo_w_valid;
  logic      fifo_w_ready;
  rx_entry_t fifo_w_data;
  logic      hold_w_valid;
  logic      hold_w_ready;
  rx_hold_t  hold_w_data;

  // the receive logic restarts whenever its crossing does
  rgmii_rx #(.PORT(PORT)) u_extractor (
    .clk        (rgmii_rxc),
    .rst_n      (fifo_w_up),
    .rxd_rise   (rxd_rise),
    .rxd_fall   (rxd_fall),
    .ctl_rise   (ctl_rise),
    .ctl_fall   (ctl_fall),
    .own_mac    (own_mac),
    .own_ip     (own_ip),
    .own_udp    (own_udp),
    .fifo_valid (fifo_w_valid),
    .fifo_ready (fifo_w_ready),
    .fifo_entry (fifo_w_data),
    .hold_valid (hold_w_valid),
    .hold_ready (hold_w_ready),
    .hold       (hold_w_data)
  );

  cdc_fifo #(.WIDTH(ENTRY_W), .DEPTH_LOG2(RX_FIFO_DEPTH_LOG2), .RAM(1'b1), .FULL_AHEAD(1'b1)) u_xfifo_rx (
    .wclk    (rgmii_rxc),
    .wrst_n  (rx_rst_n),
    .w_valid (fifo_w_valid),
    .w_ready (fifo_w_ready),
    .w_data  (fifo_w_data),
    .rclk    (clk_core),
    .rrst_n  (rst_core_n),
    .r_valid (entry_valid),
    .r_ready (entry_ready),
    .r_data  (entry),
    .w_up    (fifo_w_up),
    .r_up    (entry_up)
  );

  // hold crossing
  // Raises and fails go straight to the TX side. The crossing restarts with
  // the receive logic, and its reads are never refused.
  if (PORT == 0) begin : g_no_hold
    assign hold_up      = 1'b0;
    assign hold_valid   = 1'b0;
    assign hold         = '0;
    assign hold_w_ready = 1'b0;

    logic unused_hold;
    assign unused_hold = ^{clk_tx, rst_tx_n, hold_w_valid, hold_w_data};
  end else begin : g_hold
    logic unused_hold_w_up;

    cdc_fifo #(.WIDTH($bits(rx_hold_t)), .DEPTH_LOG2(2)) u_xfifo_raise (
      .wclk    (rgmii_rxc),
      .wrst_n  (fifo_w_up),
      .w_valid (hold_w_valid),
      .w_ready (hold_w_ready),
      .w_data  (hold_w_data),
      .rclk    (clk_tx),
      .rrst_n  (rst_tx_n),
      .r_valid (hold_valid),
      .r_ready (1'b1),
      .r_data  (hold),
      .w_up    (unused_hold_w_up),
      .r_up    (hold_up)
    );
  end

endmodule
