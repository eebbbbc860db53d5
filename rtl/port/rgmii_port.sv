module rgmii_port
  import retx_pkg::*;
  import port_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                   clk_core,
  input  logic                   rst_core_n,
  input  cfg_t                   cfg,

  input  logic                   clk_tx,
  input  logic                   clk_tx90,
  input  logic                   rst_tx_n,
  input  logic [TIME_W-1:0]      now_us_tx,

  input  logic                   rx_arst_n,

  input  logic                   rgmii_rxc,
  input  logic [3:0]             rgmii_rxd,
  input  logic                   rgmii_rx_ctl,
  output logic                   rgmii_txc,
  output logic [3:0]             rgmii_txd,
  output logic                   rgmii_tx_ctl,

  output logic                   port_up,
  output logic                   tx_up,

  output logic                   feed_valid,
  input  logic                   feed_ready,
  output logic [63:0]            feed_data,
  output logic [3:0]             feed_bytes,
  output logic                   feed_first,
  output logic                   feed_last,
  output logic                   feed_good,

  output logic                   req_valid,
  input  logic                   req_ready,
  output logic [REQ_BEAT_W-1:0]  req_beat,

  input  logic                   txw_valid,
  input  logic [SLOT_W-1:0]      txw_slot,
  input  logic [SLOT_ADDR_W-1:0] txw_addr,
  input  logic [63:0]            txw_data,

  input  logic                   txd_valid,
  output logic                   txd_ready,
  input  tx_desc_t               txd,

  input  logic                   txx_valid,
  output logic                   txx_ready,
  input  logic [SLOT_W-1:0]      txx_slot,

  output logic                   txe_valid,
  input  logic                   txe_ready,
  output tx_event_t              txe,

  output cap_request_t           cap_request,
  input  cap_grant_t             cap_grant,

  input  logic                   hold_release,
  input  logic [SESSION_W-1:0]   hold_release_session,

  output logic [7:0][COUNTER_STEP_W-1:0] counter_steps
);

  localparam int RXC_SILENT_LIMIT = 100;

  // receive pins
  logic [3:0] rxd_rise;
  logic [3:0] rxd_fall;
  logic       ctl_rise;
  logic       ctl_fall;

  for (genvar i = 0; i < 4; i++) begin : g_rxd
    ddr_in u_rxd (
      .clk    (rgmii_rxc),
      .pad    (rgmii_rxd[i]),
      .q_rise (rxd_rise[i]),
      .q_fall (rxd_fall[i])
    );
  end

  ddr_in u_rx_ctl (
    .clk    (rgmii_rxc),
    .pad    (rgmii_rx_ctl),
    .q_rise (ctl_rise),
    .q_fall (ctl_fall)
  );

  // rxc loss monitor
  logic       rxc_divided;
  logic       rxc_activity;
  logic       rxc_activity_previous;
  logic [6:0] rxc_silent;
  logic       rxc_lost;
  logic       rxc_loss;

  cdc_sync u_cdc_rxc (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (rxc_divided),
    .q     (rxc_activity)
  );

  assign rxc_loss = rxc_activity == rxc_activity_previous && !rxc_lost &&
                    rxc_silent == 7'(RXC_SILENT_LIMIT - 1);

  // the port counts as lost from reset until its clock is seen
  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      rxc_activity_previous <= 1'b0;
      rxc_silent            <= '0;
      rxc_lost              <= 1'b1;
    end else begin
      rxc_activity_previous <= rxc_activity;
      if (rxc_activity != rxc_activity_previous) begin
        rxc_silent <= '0;
        rxc_lost   <= 1'b0;
      end else if (rxc_silent == 7'(RXC_SILENT_LIMIT - 1)) begin
        rxc_lost <= 1'b1;
      end else begin
        rxc_silent <= rxc_silent + 7'd1;
      end
    end

  // receive side
  // Everything clocked by RXC lies in this instance, which the floorplan
  // places beside the port's pins.
  logic      rx_fifo_r_up;
  logic      rx_fifo_r_valid;
  logic      rx_fifo_r_ready;
  rx_entry_t rx_fifo_r_data;
  logic      rx_hold_up;
  logic      rx_hold_valid;
  rx_hold_t  rx_hold;

  port_rx #(.PORT(PORT)) u_receive (
    .rgmii_rxc   (rgmii_rxc),
    .rx_arst_n   (rx_arst_n),
    .rxc_lost    (rxc_lost),
    .rxc_divided (rxc_divided),
    .rxd_rise    (rxd_rise),
    .rxd_fall    (rxd_fall),
    .ctl_rise    (ctl_rise),
    .ctl_fall    (ctl_fall),
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .cfg         (cfg),
    .entry_up    (rx_fifo_r_up),
    .entry_valid (rx_fifo_r_valid),
    .entry_ready (rx_fifo_r_ready),
    .entry       (rx_fifo_r_data),
    .clk_tx      (clk_tx),
    .rst_tx_n    (rst_tx_n),
    .hold_up     (rx_hold_up),
    .hold_valid  (rx_hold_valid),
    .hold        (rx_hold)
  );

  logic       request_pending;
  logic       count_good;
  logic       count_fcs;
  logic       count_ignored;
  logic       count_malformed;
  logic [8:0] count_overflow;

  port_rx_core #(.PORT(PORT)) u_rx_core (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .cfg             (cfg),
    .fifo_up         (rx_fifo_r_up),
    .entry_valid     (rx_fifo_r_valid),
    .entry_ready     (rx_fifo_r_ready),
    .entry           (rx_fifo_r_data),
    .feed_valid      (feed_valid),
    .feed_ready      (feed_ready),
    .feed_data       (feed_data),
    .feed_bytes      (feed_bytes),
    .feed_first      (feed_first),
    .feed_last       (feed_last),
    .feed_good       (feed_good),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_beat        (req_beat),
    .request_pending (request_pending),
    .count_good      (count_good),
    .count_fcs       (count_fcs),
    .count_ignored   (count_ignored),
    .count_malformed (count_malformed),
    .count_overflow  (count_overflow)
  );

  assign port_up = rx_fifo_r_up && !rxc_lost;

  // transmit
  logic [7:0] tx_byte;
  logic       tx_enable;
  logic       count_tx;

  if (PORT == 0) begin : g_no_tx
    // the feed port only receives
    assign tx_byte         = '0;
    assign tx_enable       = 1'b0;
    assign tx_up           = 1'b0;
    assign txd_ready       = 1'b0;
    assign txx_ready       = 1'b0;
    assign txe_valid       = 1'b0;
    assign txe             = '0;
    assign cap_request     = '0;
    assign count_tx        = 1'b0;

    logic unused_tx;
    assign unused_tx = ^{clk_tx, rst_tx_n, now_us_tx, txw_valid, txw_slot, txw_addr, txw_data,
                         txd_valid, txd, txx_valid, txx_slot, txe_ready, cap_grant,
                         cap_grant, rx_hold_up, rx_hold_valid, rx_hold, request_pending,
                         hold_release, hold_release_session};
  end else begin : g_tx
    // commands
    // Descriptors and cancels share one crossing, so a cancel can never
    // overtake the descriptor of the frame that it cancels.
    logic        command_w_up;
    logic        command_r_up;
    logic        command_w_valid;
    logic        command_w_ready;
    tx_command_t command_w_data;
    logic        command_r_valid;
    logic        command_r_ready;
    tx_command_t command_r_data;

    assign command_w_valid = txd_valid || txx_valid;
    always_comb begin
      command_w_data = {1'b0, txd};
      if (!txd_valid) begin
        command_w_data           = '0;
        command_w_data.cancel    = 1'b1;
        command_w_data.desc.slot = txx_slot;
      end
    end
    assign txd_ready       = command_w_ready;
    assign txx_ready       = command_w_ready && !txd_valid;

    cdc_fifo #(.WIDTH($bits(tx_command_t)), .DEPTH_LOG2(2)) u_xfifo_command (
      .wclk    (clk_core),
      .wrst_n  (rst_core_n),
      .w_valid (command_w_valid),
      .w_ready (command_w_ready),
      .w_data  (command_w_data),
      .rclk    (clk_tx),
      .rrst_n  (rst_tx_n),
      .r_valid (command_r_valid),
      .r_ready (command_r_ready),
      .r_data  (command_r_data),
      .w_up    (command_w_up),
      .r_up    (command_r_up)
    );

    // events
    logic      event_w_valid;
    logic      event_w_ready;
    tx_event_t event_w_data;
    logic      event_r_up;
    logic      unused_event_w_up;

    cdc_fifo #(.WIDTH($bits(tx_event_t)), .DEPTH_LOG2(3)) u_xfifo_event (
      .wclk    (clk_tx),
      .wrst_n  (rst_tx_n),
      .w_valid (event_w_valid),
      .w_ready (event_w_ready),
      .w_data  (event_w_data),
      .rclk    (clk_core),
      .rrst_n  (rst_core_n),
      .r_valid (txe_valid),
      .r_ready (txe_ready),
      .r_data  (txe),
      .w_up    (unused_event_w_up),
      .r_up    (event_r_up)
    );

    assign tx_up    = command_w_up && event_r_up;
    assign count_tx = txe_valid && txe_ready && txe.kind == TXE_DONE;

    // slot storage
    logic                          ram_read;
    logic [SLOT_W+SLOT_ADDR_W-1:0] ram_address;
    logic [63:0]                   ram_data;

    sram_2p #(.WORDS(SLOTS * SLOT_WORDS), .BITS(64), .OUTPUT_REGISTER(1'b1)) u_slots (
      .wclk  (clk_core),
      .we    (txw_valid),
      .waddr ({txw_slot, txw_addr}),
      .wdata (txw_data),
      .rclk  (clk_tx),
      .re    (ram_read),
      .raddr (ram_address),
      .rdata (ram_data)
    );

    // hold releases
    // A release ends every hold of its session, so it is sent only while no
    // later request of the port is on its way to the parser. The crossing
    // restarts with the receive crossing, as the raise crossing does, and
    // refuses a release only while it is out of service, when the hold table
    // is cleared anyway.
    logic                 release_valid;
    logic [SESSION_W-1:0] release_session;
    logic                 release_r_up;
    logic                 release_r_valid;
    logic [SESSION_W-1:0] release_r_session;
    logic                 unused_release_w_ready;
    logic                 unused_release_w_up;

    always_ff @(posedge clk_core or negedge rst_core_n)
      if (!rst_core_n)
        release_valid <= 1'b0;
      else
        release_valid <= hold_release;

    always_ff @(posedge clk_core)
      release_session <= hold_release_session;

    cdc_fifo #(.WIDTH(SESSION_W), .DEPTH_LOG2(2)) u_xfifo_hold (
      .wclk    (clk_core),
      .wrst_n  (rx_fifo_r_up),
      .w_valid (release_valid && !request_pending),
      .w_ready (unused_release_w_ready),
      .w_data  (release_session),
      .rclk    (clk_tx),
      .rrst_n  (rst_tx_n),
      .r_valid (release_r_valid),
      .r_ready (1'b1),
      .r_data  (release_r_session),
      .w_up    (unused_release_w_up),
      .r_up    (release_r_up)
    );

    // hold events
    // Raises and fails from the receive side and releases from the core merge
    // into one event per TX cycle. A release that arrives within
    // RELEASE_SHADOW cycles of a raise may have left the core before the raised
    // request was visible there, so it is dropped, and the holds it would have
    // ended run to their deadlines.
    localparam int RELEASE_SHADOW = 16;

    logic        hold_up;
    logic        hold_valid;
    hold_event_t hold_event;
    logic [4:0]  raise_age;
    logic        raise_now;
    logic        release_now;

    assign hold_up     = rx_hold_up && release_r_up;
    assign raise_now   = rx_hold_valid && rx_hold.raise;
    assign release_now = release_r_valid && !raise_now && raise_age == 5'(RELEASE_SHADOW);

    always_ff @(posedge clk_tx or negedge hold_up)
      if (!hold_up) begin
        hold_valid <= 1'b0;
        hold_event <= '0;
        raise_age  <= '0;
      end else begin
        hold_valid                 <= rx_hold_valid || release_now;
        hold_event.release_valid   <= release_now;
        hold_event.release_session <= release_r_session;
        hold_event.raise           <= raise_now;
        hold_event.fail            <= rx_hold_valid && rx_hold.fail;
        hold_event.session         <= rx_hold.session;
        if (raise_now)
          raise_age <= '0;
        else if (raise_age != 5'(RELEASE_SHADOW))
          raise_age <= raise_age + 5'd1;
      end

    port_tx u_tx (
      .command_up      (command_r_up),
      .clk             (clk_tx),
      .rst_n           (rst_tx_n),
      .now_us          (now_us_tx),
      .command_valid   (command_r_valid),
      .command_ready   (command_r_ready),
      .command         (command_r_data),
      .event_valid     (event_w_valid),
      .event_ready     (event_w_ready),
      .event_out       (event_w_data),
      .ram_read        (ram_read),
      .ram_address     (ram_address),
      .ram_data        (ram_data),
      .hold_up         (hold_up),
      .hold_valid      (hold_valid),
      .hold_event      (hold_event),
      .cap_request     (cap_request),
      .cap_grant       (cap_grant),
      .tx_byte         (tx_byte),
      .tx_enable       (tx_enable)
    );
  end

  // transmit pins
  for (genvar i = 0; i < 4; i++) begin : g_txd
    ddr_out u_txd (
      .clk    (clk_tx),
      .d_rise (tx_byte[i]),
      .d_fall (tx_byte[i + 4]),
      .pad    (rgmii_txd[i])
    );
  end

  ddr_out u_tx_ctl (
    .clk    (clk_tx),
    .d_rise (tx_enable),
    .d_fall (tx_enable),
    .pad    (rgmii_tx_ctl)
  );

  ddr_out u_txc (
    .clk    (clk_tx90),
    .d_rise (1'b1),
    .d_fall (1'b0),
    .pad    (rgmii_txc)
  );

  // counter steps
  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      counter_steps <= '0;
    end else begin
      counter_steps[0] <= COUNTER_STEP_W'(count_good);
      counter_steps[1] <= COUNTER_STEP_W'(count_fcs);
      counter_steps[2] <= COUNTER_STEP_W'(count_ignored);
      counter_steps[3] <= COUNTER_STEP_W'(count_malformed);
      counter_steps[4] <= COUNTER_STEP_W'(count_overflow);
      counter_steps[5] <= COUNTER_STEP_W'(count_tx);
      counter_steps[6] <= count_tx ? COUNTER_STEP_W'(txe.wire_bytes) : '0;
      counter_steps[7] <= COUNTER_STEP_W'(rxc_loss);
    end

endmodule
