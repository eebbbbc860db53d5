`timescale 1ns / 1ps

module tb_port_tx;
  import retx_pkg::*;
  import port_pkg::*;

  localparam logic [47:0] BASE_MAC   = 48'h02_00_00_00_00_10;
  localparam logic [31:0] SERVER_IP  = 32'h0A_00_00_01;
  localparam logic [15:0] SERVER_UDP = 16'd7000;
  localparam int          WINDOW_NS  = 100_000;
  localparam int          WINDOW_LIMIT = 50_000 + 1_538;
  localparam int          SERIALS    = 64;

  string breaking;
  int    errors;

  task automatic fail(input string check, input string message);
    $display("ERROR [%s] %0t %s", check, $time, message);
    errors++;
  endtask

  // clocks
  logic clk_core = 1'b0;
  logic clk_tx   = 1'b0;
  logic clk_tx90 = 1'b0;

  always #10 clk_core = !clk_core;
  always #4 clk_tx = !clk_tx;
  initial begin
    #2;
    forever #4 clk_tx90 = !clk_tx90;
  end

  logic rst_core_n = 1'b0;
  logic rst_tx_n   = 1'b0;
  logic rx_arst_n  = 1'b0;

  cfg_t cfg;

  initial begin
    cfg                  = '0;
    cfg.server_ip        = SERVER_IP;
    cfg.server_udp       = SERVER_UDP;
    cfg.feed_udp         = 16'd5000;
    cfg.max_feed_payload = LEN_W'(1450);
    cfg.port_mac         = {BASE_MAC + 48'd5, BASE_MAC + 48'd4, BASE_MAC + 48'd3,
                            BASE_MAC + 48'd2, BASE_MAC + 48'd1, BASE_MAC};
  end

  // microsecond time base in the tx domain
  logic [TIME_W-1:0] now_us;
  logic [TIME_W-1:0] now_us_seen;
  int                tx_divider;
  int                tx_period;
  real               tick_time[4096];
  bit                jitter_time;

  // A microsecond of 124 to 126 TX cycles moves the ticks against the core
  // clock, so that cancels meet starts in every phase.
  always @(posedge clk_tx)
    if (!rst_tx_n && now_us == 0) begin
      tx_divider <= 0;
      tx_period  <= 124;
    end else if (tx_divider == tx_period) begin
      tx_divider <= 0;
      tx_period  <= jitter_time ? 123 + $urandom % 3 : 124;
      now_us <= now_us + 1'b1;
      tick_time[(int'(now_us) + 1) % 4096] = $realtime;
    end else begin
      tx_divider <= tx_divider + 1;
    end

  bit break_time;
  bit break_understate;
  bit break_double;
  bit break_stall;

  assign now_us_seen = break_time ? now_us + 24'd3 : now_us;

  // egress cap, with the same links as in the core
  cap_request_t [CLIENT_PORTS-1:0] port_request;
  cap_request_t [CLIENT_PORTS-1:0] port_request_seen;
  cap_request_t [CLIENT_PORTS-1:0] cap_request;
  cap_grant_t   [CLIENT_PORTS-1:0] cap_grant;
  cap_grant_t   [CLIENT_PORTS-1:0] link_grant;
  cap_grant_t   [CLIENT_PORTS-1:0] port_grant;
  logic         [CLIENT_PORTS-1:0] port_tx_enable;
  bit                              extra_grant_done;

  for (genvar g = 0; g < CLIENT_PORTS; g++) begin : g_cap_link
    cap_link u_link (
      .clk_tx      (clk_tx),
      .rst_tx_n    (rst_tx_n),
      .request_in  (port_request_seen[g]),
      .request_out (cap_request[g]),
      .grant_in    (cap_grant[g]),
      .grant_out   (link_grant[g])
    );
  end

  egress_cap u_cap (
    .clk_tx   (clk_tx),
    .rst_tx_n (rst_tx_n),
    .request  (cap_request),
    .grant    (cap_grant)
  );

  cap_check #(.UNIT(1'b1)) u_cap_check (
    .clk_tx    (clk_tx),
    .rst_tx_n  (rst_tx_n),
    .offered   (u_cap.offered),
    .grant     (u_cap.grant),
    .tx_enable (port_tx_enable)
  );

  bit saturating;

  // The understate break asks the cap for 600 bytes less than a long
  // continuation holds and puts them back on the grant, so that the port
  // starts the frame that the cap undercharged.
  cap_request_t understated[CLIENT_PORTS];

  always_comb
    for (int p = 0; p < CLIENT_PORTS; p++) begin
      cap_request_t one;
      one = port_request[p];
      if (break_understate && one.cont_valid && one.cont_bytes > 11'd700)
        one.cont_bytes = one.cont_bytes - 11'd600;
      port_request_seen[p] = one;
    end

  always @(posedge clk_tx)
    for (int p = 0; p < CLIENT_PORTS; p++)
      understated[p] <= port_request[p];

  // the double break adds a grant for port 2 in the cycle of one for port 1
  cap_grant_t request_grant;

  always_comb begin
    cap_request_t asked;
    cap_grant_t   one;
    cap_grant_t   other;
    for (int p = 0; p < CLIENT_PORTS; p++) begin
      one   = link_grant[p];
      asked = understated[p];
      if (break_understate && one.valid && !one.first && one.slot == asked.cont_slot &&
          asked.cont_bytes > 11'd700 && one.bytes == asked.cont_bytes - 11'd600)
        one.bytes = asked.cont_bytes;
      port_grant[p] = one;
    end
    one   = link_grant[0];
    asked = port_request[1];
    other = '0;
    other.valid = 1'b1;
    other.first = asked.first_valid;
    other.slot  = asked.first_valid ? asked.first_slot : asked.cont_slot;
    other.bytes = asked.first_valid ? asked.first_bytes : asked.cont_bytes;
    request_grant = other;
    if (break_double && saturating && !extra_grant_done && one.valid &&
        (asked.first_valid || asked.cont_valid))
      port_grant[1] = other;
  end

  always @(posedge clk_tx)
    if (port_grant[1] == request_grant && port_grant[1] != link_grant[1])
      extra_grant_done <= 1'b1;

  // shared run state
  bit  reset_window;
  bit  idle_ports;
  real wire_start[$];
  int  wire_bytes_at[$];
  int  wire_port[$];
  int  races_cancelled;
  int  races_started;

  // port 1 receive side, for request holds
  logic rxc;
  logic [3:0] rxd;
  logic rx_ctl;

  rgmii_source #(.PPM_START(50.0), .PPM_END(50.0), .PHASE_NS(2.2))
    u_source (.rxc(rxc), .rxd(rxd), .rx_ctl(rx_ctl));

  logic [CLIENT_PORTS-1:0] tx_up;

  for (genvar g = 0; g < CLIENT_PORTS; g++) begin : g_port
    logic                   pin_txc;
    logic [3:0]             pin_txd;
    logic                   pin_tx_ctl;
    logic                   txw_valid;
    logic [SLOT_W-1:0]      txw_slot;
    logic [SLOT_ADDR_W-1:0] txw_addr;
    logic [63:0]            txw_data;
    logic                   txd_valid;
    logic                   txd_ready;
    tx_desc_t               txd;
    logic                   txx_valid;
    logic                   txx_ready;
    logic [SLOT_W-1:0]      txx_slot;
    logic                   txe_valid;
    logic                   txe_ready;
    tx_event_t              txe;
    logic                   port_tx_up;
    cap_request_t           port_cap_request;
    cap_grant_t             port_cap_grant;
    logic                   port_rxc;
    logic [3:0]             port_rxd;
    logic                   port_rx_ctl;
    logic                   hold_release;
    logic [SESSION_W-1:0]   hold_release_session;

    initial begin
      hold_release = 1'b0;
      hold_release_session = '0;
    end

    if (g == 0) begin : g_receive
      assign port_rxc    = rxc;
      assign port_rxd    = rxd;
      assign port_rx_ctl = rx_ctl;
    end else begin : g_quiet
      assign port_rxc    = 1'b0;
      assign port_rxd    = 4'd0;
      assign port_rx_ctl = 1'b0;
    end

    assign tx_up[g]           = port_tx_up;
    assign port_request[g]    = port_cap_request;
    assign port_cap_grant     = port_grant[g];
    assign port_tx_enable[g]  = u_port.g_tx.u_tx.tx_enable;

    rgmii_port #(.PORT(g + 1)) u_port (
      .clk_core (clk_core), .rst_core_n (rst_core_n), .cfg (cfg),
      .clk_tx (clk_tx), .clk_tx90 (clk_tx90), .rst_tx_n (rst_tx_n), .now_us_tx (now_us_seen),
      .rx_arst_n (rx_arst_n),
      .rgmii_rxc (port_rxc), .rgmii_rxd (port_rxd), .rgmii_rx_ctl (port_rx_ctl),
      .rgmii_txc (pin_txc), .rgmii_txd (pin_txd), .rgmii_tx_ctl (pin_tx_ctl),
      .port_up (), .tx_up (port_tx_up),
      .feed_valid (), .feed_ready (1'b1), .feed_data (), .feed_bytes (), .feed_first (),
      .feed_last (), .feed_good (),
      .req_valid (), .req_ready (1'b1), .req_beat (),
      .txw_valid (txw_valid), .txw_slot (txw_slot), .txw_addr (txw_addr), .txw_data (txw_data),
      .txd_valid (txd_valid), .txd_ready (txd_ready), .txd (txd),
      .txx_valid (txx_valid), .txx_ready (txx_ready), .txx_slot (txx_slot),
      .txe_valid (txe_valid), .txe_ready (txe_ready), .txe (txe),
      .cap_request (port_cap_request), .cap_grant (port_cap_grant),
      .hold_release (hold_release), .hold_release_session (hold_release_session),
      .counter_steps ()
    );

    // model: frame bytes by serial, slot bookkeeping
    logic [7:0]        expected[SERIALS][1514];
    int                expected_len[SERIALS];
    bit                serial_started[SERIALS];
    bit                serial_done[SERIALS];
    bit                serial_cancelled[SERIALS];
    bit                serial_on_wire[SERIALS];
    bit                serial_cancel_sent[SERIALS];
    real               serial_start_time[SERIALS];
    logic [TIME_W-1:0] serial_earliest[SERIALS];
    real               serial_handed[SERIALS];
    logic [SESSION_W-1:0] serial_session[SERIALS];
    bit                serial_rejected[SERIALS];
    int                slot_serial[SLOTS];
    bit                slot_busy[SLOTS];
    bit                slot_started[SLOTS];
    bit                slot_cancel_sent[SLOTS];
    bit                slot_reject_expected[SLOTS];
    logic [TIME_W-1:0] slot_earliest[SLOTS];
    real               slot_handed[SLOTS];
    int                next_serial;
    int                frames_on_wire;

    initial begin
      txw_valid = 1'b0;
      txd_valid = 1'b0;
      txx_valid = 1'b0;
      txw_slot  = '0;
      txw_addr  = '0;
      txw_data  = '0;
      txd       = '0;
      txx_slot  = '0;
      next_serial = 0;
      frames_on_wire = 0;
      for (int s = 0; s < SLOTS; s++) begin
        slot_busy[s] = 1'b0;
        slot_started[s] = 1'b0;
        slot_reject_expected[s] = 1'b0;
      end
      for (int n = 0; n < SERIALS; n++) begin
        serial_started[n] = 1'b0;
        serial_done[n] = 1'b0;
        serial_cancelled[n] = 1'b0;
        serial_on_wire[n] = 1'b0;
        serial_cancel_sent[n] = 1'b0;
      end
    end

    always @(posedge clk_core)
      txe_ready <= !break_stall && $urandom % 4 != 0;

    // writes a frame into a free slot and hands it over
    task automatic hand(input int slot, input int length, input bit first,
                        input logic [TIME_W-1:0] earliest, input int session = -1);
      int          serial;
      logic [63:0] word;
      serial = next_serial % SERIALS;
      next_serial++;
      expected_len[serial] = length;
      serial_session[serial] = session < 0 ? SESSION_W'(serial) : SESSION_W'(session);
      serial_rejected[serial] = 1'b0;
      serial_started[serial] = 1'b0;
      serial_done[serial] = 1'b0;
      serial_cancelled[serial] = 1'b0;
      serial_on_wire[serial] = 1'b0;
      serial_cancel_sent[serial] = 1'b0;
      serial_earliest[serial] = earliest;
      for (int i = 0; i < length; i++)
        expected[serial][i] = i == 0 ? 8'hA0 + 8'(g) : i == 1 ? 8'(serial) : i == 2 ? 8'(slot)
                                                                           : 8'($urandom);
      for (int w = 0; w * 8 < length; w++) begin
        for (int b = 0; b < 8; b++)
          word[63 - 8 * b -: 8] = w * 8 + b < length ? expected[serial][w * 8 + b] : 8'h00;
        if (breaking == "slot" && g == 0 && serial == 5 && w == 3)
          word[7:0] = ~word[7:0];
        @(negedge clk_core);
        txw_valid = 1'b1;
        txw_slot  = SLOT_W'(slot);
        txw_addr  = SLOT_ADDR_W'(w);
        txw_data  = word;
      end
      @(negedge clk_core);
      txw_valid = 1'b0;
      slot_busy[slot] = 1'b1;
      slot_started[slot] = 1'b0;
      slot_cancel_sent[slot] = 1'b0;
      slot_reject_expected[slot] = 1'b0;
      slot_serial[slot] = serial;
      slot_earliest[slot] = earliest;
      slot_handed[slot] = $realtime;
      txd_valid       = 1'b1;
      txd.slot        = SLOT_W'(slot);
      txd.first       = first;
      txd.session     = serial_session[serial];
      txd.frame_len   = LEN_W'(length);
      txd.earliest_us = earliest;
      while (!txd_ready)
        @(negedge clk_core);
      @(negedge clk_core);
      txd_valid = 1'b0;
      serial_handed[serial] = $realtime;
    endtask

    // a descriptor outside 62 to 1,514 bytes, with no frame written
    task automatic hand_rejected(input int slot, input int length);
      int serial;
      serial = next_serial % SERIALS;
      next_serial++;
      expected_len[serial] = length;
      serial_session[serial] = SESSION_W'(serial);
      serial_rejected[serial] = 1'b1;
      serial_started[serial] = 1'b0;
      serial_done[serial] = 1'b0;
      serial_cancelled[serial] = 1'b0;
      serial_on_wire[serial] = 1'b0;
      serial_cancel_sent[serial] = 1'b0;
      serial_earliest[serial] = now_us;
      @(negedge clk_core);
      slot_busy[slot] = 1'b1;
      slot_started[slot] = 1'b0;
      slot_cancel_sent[slot] = 1'b0;
      slot_reject_expected[slot] = 1'b1;
      slot_serial[slot] = serial;
      slot_earliest[slot] = now_us;
      txd_valid       = 1'b1;
      txd.slot        = SLOT_W'(slot);
      txd.first       = 1'b0;
      txd.session     = serial_session[serial];
      txd.frame_len   = LEN_W'(length);
      txd.earliest_us = now_us;
      while (!txd_ready)
        @(negedge clk_core);
      @(negedge clk_core);
      txd_valid = 1'b0;
    endtask

    task automatic release_hold(input int session);
      @(negedge clk_core);
      hold_release = 1'b1;
      hold_release_session = SESSION_W'(session);
      @(negedge clk_core);
      hold_release = 1'b0;
    endtask

    task automatic cancel(input int slot);
      slot_cancel_sent[slot] = 1'b1;
      serial_cancel_sent[slot_serial[slot]] = 1'b1;
      @(negedge clk_core);
      txx_valid = 1'b1;
      txx_slot  = breaking == "race" ? SLOT_W'((slot + 1) % SLOTS) : SLOT_W'(slot);
      while (!txx_ready)
        @(negedge clk_core);
      @(negedge clk_core);
      txx_valid = 1'b0;
    endtask

    function automatic int free_slot();
      for (int s = 0; s < SLOTS; s++)
        if (!slot_busy[s])
          return s;
      return -1;
    endfunction

    // event checks
    // The DONE of a frame that was on the wire at a core reset reaches the
    // core after the reset and is left out.
    int stale_done_session[SLOTS];

    initial
      for (int s = 0; s < SLOTS; s++)
        stale_done_session[s] = -1;

    always @(posedge clk_core)
      if (rst_core_n && txe_valid && txe_ready && !reset_window) begin
        int s;
        int serial;
        s = int'(txe.slot);
        serial = slot_serial[s];
        if (txe.kind == TXE_DONE && stale_done_session[s] == int'(txe.session)) begin
          stale_done_session[s] = -1;
        end else if (!slot_busy[s]) begin
          fail("events", $sformatf("port %0d event %0d for free slot %0d", g, txe.kind, s));
        end else begin
          case (txe.kind)
            TXE_START: begin
              if (slot_started[s])
                fail("events", $sformatf("port %0d second START for slot %0d", g, s));
              if (slot_reject_expected[s])
                fail("guard", $sformatf("port %0d started a descriptor of %0d bytes", g,
                                        expected_len[serial]));
              if ($signed(txe.start_us - slot_earliest[s]) < 0)
                fail("earliest", $sformatf("port %0d START at %0d before %0d", g,
                                           txe.start_us, slot_earliest[s]));
              slot_started[s] = 1'b1;
              serial_started[serial] = 1'b1;
            end
            TXE_DONE: begin
              if (!slot_started[s])
                fail("events", $sformatf("port %0d DONE without START, slot %0d", g, s));
              serial_done[serial] = 1'b1;
              slot_busy[s] = 1'b0;
            end
            TXE_CANCELLED: begin
              if (slot_started[s] || !(slot_cancel_sent[s] || slot_reject_expected[s]))
                fail("events", $sformatf("port %0d CANCELLED out of place, slot %0d", g, s));
              serial_cancelled[serial] = 1'b1;
              slot_busy[s] = 1'b0;
            end
            default:
              fail("events", "unknown event");
          endcase
          if (txe.session != serial_session[serial] ||
              txe.wire_bytes != LEN_W'(expected_len[serial] + 24))
            fail("events", $sformatf("port %0d event fields wrong", g));
        end
      end

    // Every continuation that starts ends before the deadline of each hold
    // outstanding at its start, and no hold outstanding is of its session.
    int  refusals;
    real raise_time;
    int  tx_cycle;
    int  request_rise;
    int  cancel_taken;
    bit  request_before;

    initial refusals = 0;

    // cycles of the time base tick, the first request and the cancel's take,
    // for the race table
    int                tick_cycle;
    logic [TIME_W-1:0] tick_target;
    logic [TIME_W-1:0] now_before;

    always @(posedge clk_tx) begin
      tx_cycle <= tx_cycle + 1;
      now_before <= u_port.g_tx.u_tx.now_local;
      if (u_port.g_tx.u_tx.now_local != now_before && u_port.g_tx.u_tx.now_local == tick_target)
        tick_cycle = tx_cycle;
      request_before <= u_port.g_tx.u_tx.cap_request.cont_valid;
      if (u_port.g_tx.u_tx.cap_request.cont_valid && !request_before)
        request_rise = tx_cycle;
      if (u_port.g_tx.u_tx.cancel_take)
        cancel_taken = tx_cycle;
    end

    always @(posedge clk_tx)
      if (rst_tx_n) begin
        if (u_port.g_tx.u_tx.raise_now)
          raise_time = $realtime;
        if (u_port.g_tx.u_tx.granted && !u_port.g_tx.u_tx.start)
          refusals++;
        if (u_port.g_tx.u_tx.start && !u_port.g_tx.u_tx.granted_first) begin
          int                   wire_count;
          logic [SESSION_W-1:0] session;
          wire_count = int'(u_port.g_tx.u_tx.slot_wire[u_port.g_tx.u_tx.start_slot]);
          session    = u_port.g_tx.u_tx.slot_desc[u_port.g_tx.u_tx.start_slot].session;
          if (u_port.g_tx.u_tx.overflow_live)
            fail("hold", $sformatf("port %0d continuation under the overflow hold", g));
          for (int e = 0; e < 4; e++)
            if (u_port.g_tx.u_tx.hold_live[e]) begin
              if (int'(u_port.g_tx.u_tx.hold_left[e]) < wire_count)
                fail("hold", $sformatf("port %0d continuation of %0d wire bytes with %0d cycles left",
                                       g, wire_count, u_port.g_tx.u_tx.hold_left[e]));
              if (u_port.g_tx.u_tx.hold_session[e] == session)
                fail("hold", $sformatf("port %0d continuation of session %0d under its own hold",
                                       g, session));
            end
        end
      end

    // pin monitor
    logic [3:0] low_nibble;
    logic       enable_rise;
    logic [7:0] wire_bytes[$];
    bit         in_frame;
    int         idle_bytes;
    real        frame_start;
    bit         frame_seen;

    initial begin
      in_frame = 1'b0;
      idle_bytes = 0;
      frame_seen = 1'b0;
    end

    always @(posedge pin_txc) begin
      low_nibble  <= pin_txd;
      enable_rise <= pin_tx_ctl;
    end

    always @(negedge pin_txc) begin
      if (enable_rise !== pin_tx_ctl && !reset_window)
        fail("wire", $sformatf("port %0d TX_ER asserted", g));
      if (enable_rise) begin
        if (!in_frame) begin
          in_frame = 1'b1;
          frame_start = $realtime - 4.0;
          wire_bytes.delete();
          if (frame_seen && idle_bytes < 12 && !reset_window)
            fail("gap", $sformatf("port %0d gap of %0d bytes", g, idle_bytes));
        end
        wire_bytes.push_back({pin_txd, low_nibble});
      end else begin
        if (in_frame) begin
          in_frame = 1'b0;
          frame_seen = 1'b1;
          idle_bytes = 0;
          if (!reset_window)
            check_wire_frame(frame_start);
        end
        idle_bytes++;
      end
    end

    task automatic check_wire_frame(input real start);
      logic [31:0] crc;
      logic [7:0]  data;
      int          serial;
      int          length;
      if (wire_bytes.size() < 8 + 14 + 4) begin
        fail("wire", $sformatf("port %0d runt of %0d bytes", g, wire_bytes.size()));
        return;
      end
      for (int i = 0; i < 7; i++)
        if (wire_bytes[i] != 8'h55)
          fail("wire", $sformatf("port %0d preamble byte %0d is %h", g, i, wire_bytes[i]));
      if (wire_bytes[7] != 8'hD5)
        fail("wire", $sformatf("port %0d SFD %h", g, wire_bytes[7]));
      crc = 32'hFFFF_FFFF;
      for (int i = 8; i < wire_bytes.size(); i++) begin
        data = wire_bytes[i];
        for (int b = 0; b < 8; b++)
          crc = (crc >> 1) ^ ((crc[0] ^ data[b]) ? 32'hEDB8_8320 : 32'h0);
      end
      if (crc != 32'hDEBB_20E3)
        fail("wire", $sformatf("port %0d FCS wrong", g));
      length = wire_bytes.size() - 12;
      serial = int'(wire_bytes[9]);
      wire_start.push_back(start);
      wire_bytes_at.push_back(length + 24);
      wire_port.push_back(g);
      frames_on_wire++;
      if (wire_bytes[8] != 8'hA0 + 8'(g) || serial >= SERIALS) begin
        fail("wire", $sformatf("port %0d frame tag %h %h", g, wire_bytes[8], wire_bytes[9]));
        return;
      end
      if (serial_on_wire[serial])
        fail("wire", $sformatf("port %0d frame %0d sent twice", g, serial));
      serial_on_wire[serial] = 1'b1;
      serial_start_time[serial] = start;

      // earliest against the testbench time base
      if (serial_earliest[serial] > 0 &&
          start < tick_time[int'(serial_earliest[serial]) % 4096])
        fail("earliest", $sformatf("port %0d frame %0d on the wire at %0.0f ns, before %0d us",
                                   g, serial, start, serial_earliest[serial]));
      if (length != expected_len[serial]) begin
        fail("wire", $sformatf("port %0d frame %0d length %0d, expected %0d", g, serial,
                               length, expected_len[serial]));
        return;
      end
      for (int i = 0; i < length; i++)
        if (wire_bytes[8 + i] != expected[serial][i]) begin
          fail("wire", $sformatf("port %0d frame %0d byte %0d is %h, expected %h", g, serial,
                                 i, wire_bytes[8 + i], expected[serial][i]));
          return;
        end
    endtask

    // A core reset while a long frame of this port is on the wire, and a
    // frame handed into the same slot after the reset, while the old frame
    // is still sending. The new frame waits for the slot and follows the old
    // one. The new frame's words are written behind the word that the MAC
    // reads, so the old frame leaves intact.
    logic             mac_data;
    logic [LEN_W-1:0] mac_count;

    assign mac_data  = u_port.g_tx.u_tx.mac_state == 3'd2;
    assign mac_count = u_port.g_tx.u_tx.mac_count;

    task automatic reset_in_frame();
      int old_serial;
      int new_serial;
      real old_end;
      hand(0, 1514, 1'b0, now_us);
      old_serial = slot_serial[0];
      wait (in_frame);
      #2000;
      rst_core_n = 1'b0;
      #1000;
      rst_core_n = 1'b1;
      @(posedge clk_core);
      while (!port_tx_up)
        @(posedge clk_core);
      wait (mac_data && mac_count >= 11'd400);
      stale_done_session[0] = int'(serial_session[old_serial]);
      slot_busy[0] = 1'b0;
      hand(0, 100, 1'b0, now_us);
      new_serial = slot_serial[0];
      if (serial_done[old_serial] || !in_frame)
        fail("core reset", $sformatf("port %0d frame %0d ended before the new frame was handed", g,
                                     old_serial));
      wait (!in_frame);
      old_end = $realtime;
      settle(g, 30_000.0);
      if (!serial_on_wire[old_serial])
        fail("core reset", $sformatf("port %0d frame %0d on the wire at the reset not sent", g,
                                     old_serial));
      if (!serial_on_wire[new_serial] || !serial_done[new_serial])
        fail("core reset", $sformatf("port %0d frame %0d handed behind the sending frame not sent",
                                     g, new_serial));
      else if (serial_start_time[new_serial] < old_end)
        fail("core reset", $sformatf("port %0d frame %0d started inside the sending frame", g,
                                     new_serial));
    endtask

    // saturating driver
    initial begin
      forever begin
        @(posedge clk_core);
        if (saturating && (g != 0 || !idle_ports) && free_slot() >= 0)
          hand(free_slot(), ($urandom % 4 == 0) ? 1514 : 62 + ($urandom % 1453),
               $urandom % 8 == 0, now_us);
      end
    end
  end

  // settles every slot of a port, with a time limit
  task automatic settle(input int port_index, input real limit_ns);
    real deadline;
    deadline = $realtime + limit_ns;
    while ($realtime < deadline) begin
      bit busy;
      busy = 1'b0;
      case (port_index)
        0: busy = g_port[0].slot_busy[0] || g_port[0].slot_busy[1] || g_port[0].slot_busy[2] ||
                   g_port[0].slot_busy[3];
        1: busy = g_port[1].slot_busy[0] || g_port[1].slot_busy[1] || g_port[1].slot_busy[2] ||
                   g_port[1].slot_busy[3];
        2: busy = g_port[2].slot_busy[0] || g_port[2].slot_busy[1] || g_port[2].slot_busy[2] ||
                   g_port[2].slot_busy[3];
        3: busy = g_port[3].slot_busy[0] || g_port[3].slot_busy[1] || g_port[3].slot_busy[2] ||
                   g_port[3].slot_busy[3];
        4: busy = g_port[4].slot_busy[0] || g_port[4].slot_busy[1] || g_port[4].slot_busy[2] ||
                   g_port[4].slot_busy[3];
        default: busy = 1'b0;
      endcase
      if (!busy)
        return;
      #100;
    end
    fail("settle", $sformatf("port %0d slots still busy", port_index));
  endtask

  // request frame into port 1 for a hold
  localparam int GOOD    = 0;
  localparam int BAD_FCS = 1;
  localparam int RUNT    = 2;

  logic [7:0] frame[$];
  real        request_header_time;
  real        request_end_time;
  real        least_margin = 1.0e9;

  task automatic send_request(input logic [15:0] udp_port, input int session = 257,
                              input int fault = GOOD);
    int          base;
    logic [31:0] crc;
    frame.delete();
    for (int i = 0; i < 6; i++) frame.push_back(BASE_MAC[47 - 8 * i -: 8] + (i == 5 ? 8'd1 : 8'd0));
    for (int i = 0; i < 6; i++) frame.push_back(8'h22);
    frame.push_back(8'h08); frame.push_back(8'h00);
    frame.push_back(8'h45); frame.push_back(8'h00); frame.push_back(8'h00); frame.push_back(8'd48);
    for (int i = 0; i < 4; i++) frame.push_back(8'h00);
    frame.push_back(8'd64); frame.push_back(8'd17); frame.push_back(8'h00); frame.push_back(8'h00);
    for (int i = 0; i < 4; i++) frame.push_back(8'h33);
    for (int i = 0; i < 4; i++) frame.push_back(SERVER_IP[31 - 8 * i -: 8]);
    frame.push_back(8'h12); frame.push_back(8'h34);
    frame.push_back(udp_port[15:8]); frame.push_back(udp_port[7:0]);
    frame.push_back(8'h00); frame.push_back(8'd28); frame.push_back(8'h00); frame.push_back(8'h00);
    frame.push_back(8'h01); frame.push_back(8'h01);
    frame.push_back(8'(session >> 8)); frame.push_back(8'(session));
    for (int i = 0; i < 16; i++) frame.push_back(8'h01);
    crc = 0;
    for (int i = 14; i < 34; i += 2)
      crc += {frame[i], frame[i + 1]};
    crc = (crc & 32'hFFFF) + (crc >> 16);
    crc = ~crc & 32'hFFFF;
    frame[24] = crc[15:8];
    frame[25] = crc[7:0];
    if (fault == RUNT)
      while (frame.size() > 50)
        void'(frame.pop_back());
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < frame.size(); i++) begin
      logic [7:0] data;
      data = frame[i];
      for (int b = 0; b < 8; b++)
        crc = (crc >> 1) ^ ((crc[0] ^ data[b]) ? 32'hEDB8_8320 : 32'h0);
    end
    crc = ~crc ^ (fault == BAD_FCS ? 32'h0000_0100 : 32'h0);
    for (int i = 0; i < 4; i++) frame.push_back(crc[8 * i +: 8]);
    base = u_source.sent + u_source.symbols.size();
    for (int i = 0; i < 7; i++) u_source.symbols.push_back(32'h155);
    u_source.symbols.push_back(32'h1D5);
    for (int i = 0; i < frame.size(); i++) u_source.symbols.push_back(32'h100 | frame[i]);
    for (int i = 0; i < 12; i++) u_source.symbols.push_back(0);
    while (u_source.sent < base + 8 + 44)
      #1;
    request_header_time = $realtime;
    while (u_source.sent < base + 8 + frame.size())
      #1;
    request_end_time = $realtime;

    // The hold reaches the tx domain close to the request's last byte, and
    // no later than three TX cycles after it.
    if (fault != RUNT && breaking != "hold") begin
      if (g_port[0].raise_time < request_header_time)
        wait (g_port[0].raise_time >= request_header_time || $realtime > request_end_time + 24.0);
      if (g_port[0].raise_time < request_header_time)
        fail("hold", $sformatf("hold for session %0d not raised by the request's last byte", session));
      else if (request_end_time - g_port[0].raise_time < least_margin)
        least_margin = request_end_time - g_port[0].raise_time;
    end
  endtask

  // start of the frame in a slot of port 1, after the slot has settled
  function automatic real started_at(input int slot);
    return g_port[0].serial_start_time[g_port[0].slot_serial[slot]];
  endfunction

  task automatic expect_start(input int slot, input real earliest, input real latest,
                              input string what);
    real at;
    at = started_at(slot);
    if (!g_port[0].serial_on_wire[g_port[0].slot_serial[slot]] || at < earliest || at > latest)
      fail("hold", $sformatf("%s started at %0.0f ns, expected %0.0f to %0.0f", what, at,
                             earliest, latest));
  endtask

  // one start per cycle and the window bound, from the pins of all ports
  real start_sorted[4096];
  int  bytes_sorted[4096];
  int  port_sorted[4096];

  task automatic check_cap();
    int  head;
    int  count;
    longint sum;
    longint worst;
    // insertion sort by start time, the list is nearly sorted already
    count = wire_start.size() < 4096 ? wire_start.size() : 4096;
    for (int i = 0; i < count; i++) begin
      int at;
      at = i;
      while (at > 0 && start_sorted[at - 1] > wire_start[i]) begin
        start_sorted[at] = start_sorted[at - 1];
        bytes_sorted[at] = bytes_sorted[at - 1];
        port_sorted[at]  = port_sorted[at - 1];
        at--;
      end
      start_sorted[at] = wire_start[i];
      bytes_sorted[at] = wire_bytes_at[i];
      port_sorted[at]  = wire_port[i];
    end
    for (int i = 1; i < count; i++)
      if (start_sorted[i] - start_sorted[i - 1] < 4.0)
        fail("one start", $sformatf("ports %0d and %0d start in one cycle at %0.0f ns",
                                    port_sorted[i - 1], port_sorted[i], start_sorted[i]));
    head = 0;
    sum = 0;
    worst = 0;
    for (int tail = 0; tail < count; tail++) begin
      sum += bytes_sorted[tail];
      while (start_sorted[tail] - start_sorted[head] >= WINDOW_NS) begin
        sum -= bytes_sorted[head];
        head++;
      end
      if (sum > worst)
        worst = sum;
    end
    $display("%0d frames at the pins, worst 100 us window %0d wire bytes, limit %0d",
             count, worst, WINDOW_LIMIT);
    if (worst > WINDOW_LIMIT)
      fail("window", $sformatf("%0d wire bytes in a 100 us window", worst));
  endtask

  // scenario
  localparam int ROUND_BINS = CAP_ROUND_TRIP + 8;
  localparam int REQUEST_AFTER_TICK = 2;
  int  round_cancelled[ROUND_BINS];
  int  round_started[ROUND_BINS];
  int  slot;
  int  serial;
  real offset;
  real saturation_start;
  real short_handed;
  real released;
  real first_wire_ns;
  localparam real SHORT_FIRST_NS = (300.0 + 24.0) * 8.0;
  bit  arm_negative;
  bit  counting_negative;
  int  negative_cycles;

  // cycles with the cap level negative while port 1 has a first frame ready, from its next raise on
  initial begin
    arm_negative = 1'b0;
    counting_negative = 1'b0;
    negative_cycles = 0;
  end

  // the end of port 1's hold of a watched session
  int  watched_session = -1;
  bit  watched_live = 1'b0;
  real watched_end;

  always @(posedge clk_tx) begin
    bit live;
    live = 1'b0;
    for (int e = 0; e < 4; e++)
      if (g_port[0].u_port.g_tx.u_tx.hold_live[e] && int'(g_port[0].u_port.g_tx.u_tx.hold_session[e]) == watched_session)
        live = 1'b1;
    if (watched_live && !live)
      watched_end = $realtime;
    watched_live = live;
  end

  always @(posedge clk_tx) begin
    if (arm_negative && g_port[0].u_port.g_tx.u_tx.raise_now) begin
      arm_negative = 1'b0;
      counting_negative = 1'b1;
    end
    if (counting_negative && g_port[0].u_port.g_tx.u_tx.start)
      counting_negative = 1'b0;
    if (counting_negative && u_cap.negative && g_port[0].u_port.g_tx.u_tx.first_ready != '0)
      negative_cycles++;
  end
  int  bad_lengths[5] = '{0, 40, 61, 1515, 2047};

  initial begin
    errors = 0;
    if (!$value$plusargs("break=%s", breaking))
      breaking = "none";
    break_time       = breaking == "time";
    break_understate = breaking == "understate";
    break_double     = breaking == "double";
    break_stall      = breaking == "stall";
    now_us = 24'd0;
    jitter_time = 1'b0;
    saturating = 1'b0;
    reset_window = 1'b0;
    idle_ports = 1'b0;
    races_cancelled = 0;
    races_started = 0;
    extra_grant_done = 1'b0;
    #95;
    rst_core_n = 1'b1;
    rx_arst_n  = 1'b1;
    #40;
    rst_tx_n   = 1'b1;
    wait (&tx_up);
    #500;

    // three slots with their earliest starts
    g_port[0].hand(0, 1514, 1'b1, now_us + 24'd20);
    g_port[0].hand(1, 200, 1'b0, now_us + 24'd5);
    g_port[0].hand(2, 62, 1'b0, now_us);
    settle(0, 40_000.0);
    // the port is idle, so each of these starts once it is handed over and its time has come
    for (int n = 0; n < 3; n++) begin
      real due;
      due = tick_time[int'(g_port[0].serial_earliest[n]) % 4096];
      if (g_port[0].serial_handed[n] > due)
        due = g_port[0].serial_handed[n];
      if (g_port[0].serial_start_time[n] > due + 500.0)
        fail("earliest", $sformatf("frame %0d started %0.0f ns after it was due", n,
                                   g_port[0].serial_start_time[n] - due));
    end
    for (int round = 0; round < 12; round++) begin
      slot = g_port[0].free_slot();
      g_port[0].hand(slot, 62 + ($urandom % 1453), $urandom % 3 == 0, now_us + 24'($urandom % 6));
      if (round % 3 == 2)
        settle(0, 40_000.0);
    end
    settle(0, 40_000.0);
    for (int n = 0; n < g_port[0].next_serial; n++)
      if (!g_port[0].serial_on_wire[n] || !g_port[0].serial_done[n])
        fail("wire", $sformatf("frame %0d not sent", n));

    // cancels racing starts
    jitter_time = 1'b1;
    for (int round = 0; round < 80; round++) begin
      slot = g_port[0].free_slot();
      g_port[0].hand(slot, 100 + ($urandom % 200), 1'b0, now_us + 24'd2);
      serial = g_port[0].slot_serial[slot];
      wait (now_us == g_port[0].slot_earliest[slot] - 1'b1);
      offset = round < 30 ? real'($urandom % 240) - 160.0 : real'($urandom % 60) - 40.0;
      #(1000.0 + offset);
      g_port[0].cancel(slot);
      settle(0, 20_000.0);
      if (g_port[0].serial_cancelled[serial]) begin
        races_cancelled++;
        if (g_port[0].serial_on_wire[serial] || g_port[0].serial_started[serial])
          fail("race", $sformatf("frame %0d cancelled and sent", serial));
      end else begin
        races_started++;
        if (!g_port[0].serial_on_wire[serial] || !g_port[0].serial_done[serial])
          fail("race", $sformatf("frame %0d neither cancelled nor sent", serial));
      end
    end
    $display("cancel races: %0d cancelled, %0d started", races_cancelled, races_started);
    if (races_cancelled == 0 || races_started == 0)
      fail("race", "the race was not exercised every way");

    // A cancel taken in each TX cycle of the cap round trip, from the cycles
    // before the request to the cycles after the start. A frame is answered
    // CANCELLED and never sent, or it is sent, and then its START reports
    // and charges it. The table counts the outcomes by the cycle of the
    // cancel's take, counted from the cycle in which the request is first
    // seen on an idle port, REQUEST_AFTER_TICK cycles after the port's time
    // base reaches the frame's earliest start. The cap level is 0 then, so a
    // request is granted at once, and a cancel taken from the request's first
    // cycle on meets a granted frame.
    for (int k = 0; k < ROUND_BINS; k++) begin
      round_cancelled[k] = 0;
      round_started[k] = 0;
    end
    for (int round = 0; round < 320; round++) begin
      int bin;
      slot = g_port[0].free_slot();
      g_port[0].hand(slot, 100 + ($urandom % 200), 1'b0, now_us + 24'd2);
      serial = g_port[0].slot_serial[slot];
      g_port[0].request_rise = -1000;
      g_port[0].cancel_taken = -1000;
      g_port[0].tick_cycle = -1000;
      g_port[0].tick_target = g_port[0].slot_earliest[slot];
      wait (now_us == g_port[0].slot_earliest[slot] - 1'b1);
      offset = real'(round) - 230.0;
      #(1000.0 + offset);
      g_port[0].cancel(slot);
      settle(0, 20_000.0);
      bin = g_port[0].cancel_taken - g_port[0].tick_cycle - REQUEST_AFTER_TICK + 3;
      if (g_port[0].request_rise >= 0 &&
          g_port[0].request_rise - g_port[0].tick_cycle != REQUEST_AFTER_TICK)
        fail("race", $sformatf("request seen %0d cycles after the tick",
                               g_port[0].request_rise - g_port[0].tick_cycle));
      if (g_port[0].serial_on_wire[serial] != g_port[0].serial_started[serial])
        fail("race", $sformatf("frame %0d on the wire %0d, START %0d", serial,
                               g_port[0].serial_on_wire[serial], g_port[0].serial_started[serial]));
      if (g_port[0].serial_cancelled[serial] == g_port[0].serial_on_wire[serial])
        fail("race", $sformatf("frame %0d cancelled %0d and on the wire %0d", serial,
                               g_port[0].serial_cancelled[serial], g_port[0].serial_on_wire[serial]));
      if (bin >= 0 && bin < ROUND_BINS) begin
        if (g_port[0].serial_cancelled[serial]) round_cancelled[bin]++;
        else                                    round_started[bin]++;
      end
    end
    jitter_time = 1'b0;
    for (int k = 0; k < ROUND_BINS; k++) begin
      $display("cancel taken in request cycle %0d: %0d cancelled, %0d started", k - 3,
               round_cancelled[k], round_started[k]);
      if (round_cancelled[k] + round_started[k] == 0)
        fail("race", $sformatf("no cancel taken in request cycle %0d", k - 3));
      if (k < 3 ? round_started[k] != 0 : round_cancelled[k] != 0)
        fail("race", $sformatf("cancel taken in request cycle %0d: %0d cancelled, %0d started", k - 3,
                               round_cancelled[k], round_started[k]));
    end

    // a request hold keeps a long continuation back, a short one may go
    wait (u_source.sent > 100);
    #1000;
    fork
      send_request(breaking == "hold" ? SERVER_UDP + 16'd1 : SERVER_UDP);
      begin
        #300;
        g_port[0].hand(0, 1514, 1'b0, now_us);
      end
    join
    if (!g_port[0].u_port.port_up)
      fail("hold", "port 1 receive side is down");
    #2000;
    short_handed = $realtime;
    g_port[0].hand(1, 100, 1'b0, now_us);
    short_handed = $realtime;
    settle(0, 30_000.0);
    serial = g_port[0].slot_serial[0];
    if (g_port[0].serial_start_time[serial] < request_header_time + 10_000.0)
      fail("hold", $sformatf("long continuation started %0.0f ns after the request header",
                             g_port[0].serial_start_time[serial] - request_header_time));
    if (g_port[0].serial_start_time[serial] > request_header_time + 10_500.0)
      fail("hold", $sformatf("long continuation held %0.0f ns after the request header",
                             g_port[0].serial_start_time[serial] - request_header_time));
    serial = g_port[0].slot_serial[1];
    $display("hold: long continuation at %0.0f ns, short one at %0.0f ns after the request header",
             g_port[0].serial_start_time[g_port[0].slot_serial[0]] - request_header_time,
             g_port[0].serial_start_time[serial] - request_header_time);
    if (g_port[0].serial_start_time[serial] > short_handed + 500.0)
      fail("hold", "short continuation was held");

    // A first frame of 300 bytes stops the clock of every hold of the port for its wire time and gap, so the
    // deadlines below lie that much later.
    // a first frame ends the hold of its own session
    send_request(SERVER_UDP, 300);
    g_port[0].hand(2, 300, 1'b1, now_us, 300);
    g_port[0].hand(0, 1514, 1'b0, now_us);
    settle(0, 30_000.0);
    expect_start(0, 0.0, request_header_time + 6_000.0, "long continuation after the first frame");

    // of two holds of its session, a first frame ends the older one
    send_request(SERVER_UDP, 301);
    send_request(SERVER_UDP, 301);
    g_port[0].hand(2, 300, 1'b1, now_us, 301);
    g_port[0].hand(0, 1514, 1'b0, now_us);
    settle(0, 30_000.0);
    expect_start(0, request_header_time + 10_000.0 + SHORT_FIRST_NS, request_header_time + 10_500.0 + SHORT_FIRST_NS,
                 "long continuation behind the newer of two holds of the first frame's session");

    // a hold raised after the first frame was taken belongs to a later request and stays
    send_request(SERVER_UDP, 303);
    g_port[0].hand(2, 300, 1'b1, now_us + 24'd4, 303);
    send_request(SERVER_UDP, 303);
    g_port[0].hand(0, 1514, 1'b0, now_us);
    settle(0, 30_000.0);
    if (started_at(2) < request_end_time)
      fail("hold", "first frame of session 303 started before the later request ended");
    expect_start(0, request_header_time + 10_000.0 + SHORT_FIRST_NS, request_header_time + 10_500.0 + SHORT_FIRST_NS,
                 "long continuation behind a later request of the first frame's session");

    // two first frames start in the order in which they were taken
    g_port[0].hand(2, 200, 1'b1, now_us + 24'd3, 370);
    g_port[0].hand(0, 100, 1'b1, now_us, 371);
    settle(0, 30_000.0);
    if (!(started_at(2) < started_at(0)))
      fail("order", $sformatf("first frame taken second started at %0.0f ns, the one taken first at %0.0f ns",
                              started_at(0), started_at(2)));

    // a first frame of another session leaves the hold standing
    send_request(SERVER_UDP, 304);
    g_port[0].hand(2, 300, 1'b1, now_us, 302);
    g_port[0].hand(0, 1514, 1'b0, now_us);
    settle(0, 30_000.0);
    expect_start(0, request_header_time + 10_000.0 + SHORT_FIRST_NS, request_header_time + 10_500.0 + SHORT_FIRST_NS,
                 "long continuation behind the hold of another session");

    // a continuation that would end after the deadline waits for it
    send_request(SERVER_UDP, 305);
    g_port[0].hand(0, 1000, 1'b0, now_us);
    settle(0, 30_000.0);
    expect_start(0, request_header_time + 10_000.0, request_header_time + 10_500.0,
                 "continuation that ends after the deadline");

    // The hold's clock stops while a first frame of the port is on the wire with its gap, so a long
    // continuation waits beside a first frame of another session for 10 us of the hold's own time.
    send_request(SERVER_UDP, 306);
    g_port[0].hand(2, 1514, 1'b1, now_us, 307);
    g_port[0].hand(0, 1514, 1'b0, now_us);
    settle(0, 40_000.0);
    first_wire_ns = (1514.0 + 24.0) * 8.0;
    $display("hold: long continuation at %0.0f ns after the request header, behind a first frame of %0.0f ns",
             started_at(0) - request_header_time, first_wire_ns);
    expect_start(0, request_header_time + 10_000.0 + first_wire_ns, request_header_time + 10_500.0 + first_wire_ns,
                 "long continuation beside a first frame of another session");

    // A hold raised while a frame is on the wire counts from the end of that frame's gap.
    g_port[0].hand(0, 1514, 1'b0, now_us);
    wait (g_port[0].in_frame);
    #2000;
    send_request(SERVER_UDP, 309);
    g_port[0].hand(1, 1514, 1'b0, now_us);
    settle(0, 60_000.0);
    first_wire_ns = started_at(0) + (1514.0 + 24.0) * 8.0;
    $display("hold: long continuation at %0.0f ns after the end of the frame under way at the request",
             started_at(1) - first_wire_ns);
    expect_start(1, first_wire_ns + 9_900.0, first_wire_ns + 10_600.0,
                 "long continuation behind a hold raised during a frame on the wire");

    // of two continuations, the one taken first starts first, whatever their slots
    g_port[0].hand(1, 1514, 1'b0, now_us);
    wait (g_port[0].in_frame);
    g_port[0].hand(3, 200, 1'b0, now_us);
    g_port[0].hand(0, 200, 1'b0, now_us);
    settle(0, 30_000.0);
    if (!(started_at(3) < started_at(0)))
      fail("order", $sformatf("continuation taken second started at %0.0f ns, the one taken first at %0.0f ns",
                              started_at(0), started_at(3)));

    // a continuation waits while its own session has a hold, here until the release
    send_request(SERVER_UDP, 310);
    g_port[0].hand(1, 100, 1'b0, now_us, 310);
    #3000;
    released = $realtime;
    g_port[0].release_hold(breaking == "release" ? 311 : 310);
    settle(0, 30_000.0);
    expect_start(1, released, released + 1_000.0, "continuation of a session after its release");

    // a request frame that fails ends its hold at once
    send_request(SERVER_UDP, 320, BAD_FCS);
    g_port[0].hand(0, 1514, 1'b0, now_us);
    settle(0, 30_000.0);
    expect_start(0, 0.0, request_end_time + 5_000.0, "long continuation after a bad FCS");
    send_request(SERVER_UDP, 321, RUNT);
    g_port[0].hand(0, 1514, 1'b0, now_us);
    settle(0, 30_000.0);
    expect_start(0, 0.0, request_end_time + 5_000.0, "long continuation after a runt");

    // five holds in a row, the fifth keeps every continuation back until its deadline
    for (int i = 0; i < 5; i++)
      send_request(SERVER_UDP, 330 + i);
    g_port[0].hand(0, 100, 1'b0, now_us, 333);
    g_port[0].hand(1, 1514, 1'b0, now_us);
    settle(0, 30_000.0);
    expect_start(0, request_header_time + 10_000.0, request_header_time + 10_500.0,
                 "continuation of the fourth hold's session");
    $display("holds: long continuation at %0.0f ns after the fifth request header",
             started_at(1) - request_header_time);
    expect_start(1, request_header_time + 10_000.0, request_header_time + 11_700.0,
                 "long continuation behind five holds");

    // The fifth of five requests back to back fails, its session is
    // released, or it fails with the fourth request's session. The first three
    // holds end with releases, and the fourth must still keep a long
    // continuation back until its deadline.
    for (int variant = 0; variant < 3; variant++) begin
      real   fourth_header;
      string fifth;
      fifth = variant == 0 ? "failed" : variant == 1 ? "released" : "failed in the fourth's session";
      for (int i = 0; i < 5; i++) begin
        send_request(SERVER_UDP, i == 4 && variant == 2 ? 353 : 350 + i,
                     i == 4 && variant != 1 ? BAD_FCS : GOOD);
        if (i == 3)
          fourth_header = request_header_time;
      end
      #1000;
      for (int i = 0; i < 3; i++) begin
        g_port[0].release_hold(350 + i);
        #200;
      end
      if (variant == 1)
        g_port[0].release_hold(354);
      #200;
      begin
        bit fourth_held;
        fourth_held = 1'b0;
        for (int e = 0; e < 4; e++)
          if (g_port[0].u_port.g_tx.u_tx.hold_live[e] && g_port[0].u_port.g_tx.u_tx.hold_session[e] == 353)
            fourth_held = 1'b1;
        if (!fourth_held)
          fail("hold", {"the fourth request's hold ended when the fifth request ", fifth});
      end
      g_port[0].hand(0, 1514, 1'b0, now_us, 360);
      settle(0, 30_000.0);
      $display("holds: long continuation at %0.0f ns after the fourth request header, fifth %s",
               started_at(0) - fourth_header, fifth);
      expect_start(0, fourth_header + 10_000.0, request_header_time + 10_500.0,
                   {"long continuation after the fifth request ", fifth});
    end

    // a core reset clears the holds and raises none
    send_request(SERVER_UDP, 340);
    #1000;
    rst_core_n = 1'b0;
    #1000;
    rst_core_n = 1'b1;
    @(posedge clk_core);
    while (!tx_up[0])
      @(posedge clk_core);
    short_handed = $realtime;
    g_port[0].hand(0, 1514, 1'b0, now_us);
    settle(0, 30_000.0);
    expect_start(0, 0.0, short_handed + 5_000.0, "long continuation after a core reset");

    // The hold's clock stops while a first frame of the port waits for the cap with the level negative, here
    // kept negative by the four other ports, and while that frame is on the wire.
    idle_ports = 1'b1;
    saturating = 1'b1;
    #5000;
    negative_cycles = 0;
    arm_negative = 1'b1;
    watched_session = 308;
    watched_end = 0.0;
    send_request(SERVER_UDP, 308);
    g_port[0].hand(0, 1514, 1'b0, now_us);
    g_port[0].hand(2, 300, 1'b1, now_us, 307);
    #15_000;
    saturating = 1'b0;
    settle(0, 60_000.0);
    for (int p = 1; p < CLIENT_PORTS; p++)
      settle(p, 60_000.0);
    idle_ports = 1'b0;
    $display("hold: ended %0.0f ns after its raise, with %0d ns of negative level behind a first frame",
             watched_end - g_port[0].raise_time, negative_cycles * 8);
    if (watched_end < g_port[0].raise_time + 10_000.0 + SHORT_FIRST_NS + 8.0 * negative_cycles - 50.0 ||
        watched_end > g_port[0].raise_time + 10_000.0 + SHORT_FIRST_NS + 8.0 * negative_cycles + 100.0)
      fail("hold", $sformatf("hold ended %0.0f ns after its raise, expected 10 us plus %0.0f ns", watched_end -
                             g_port[0].raise_time, SHORT_FIRST_NS + 8.0 * negative_cycles));
    expect_start(0, watched_end, request_header_time + 60_000.0,
                 "long continuation behind a first frame that waits for the cap");
    if (negative_cycles < 50)
      fail("hold", "the first frame did not wait for the cap");

    // descriptors outside 62 to 1,514 bytes are answered as cancelled
    foreach (bad_lengths[i]) begin
      g_port[0].hand_rejected(i % SLOTS, bad_lengths[i]);
      serial = g_port[0].slot_serial[i % SLOTS];
      settle(0, 40_000.0);
      if (!g_port[0].serial_cancelled[serial] || g_port[0].serial_started[serial])
        fail("guard", $sformatf("descriptor of %0d bytes not answered as cancelled", bad_lengths[i]));
    end
    g_port[0].hand(0, 62, 1'b0, now_us);
    g_port[0].hand(1, 1514, 1'b1, now_us);
    settle(0, 30_000.0);
    for (int s = 0; s < 2; s++)
      if (!g_port[0].serial_done[g_port[0].slot_serial[s]])
        fail("guard", "a descriptor at a length limit was not sent");

    $display("holds raised in the tx domain at worst %0.0f ns before the request's last byte",
             least_margin);

    // a core reset in mid-frame on every client port
    g_port[0].reset_in_frame();
    g_port[1].reset_in_frame();
    g_port[2].reset_in_frame();
    g_port[3].reset_in_frame();
    g_port[4].reset_in_frame();

    // tx domain reset in the middle of a frame
    g_port[0].hand(0, 1514, 1'b0, now_us);
    wait (g_port[0].in_frame);
    #3000;
    reset_window = 1'b1;
    if (breaking != "reset")
      rst_tx_n = 1'b0;
    #200;
    if (tx_up[0] || g_port[0].txd_ready || g_port[0].txx_ready)
      fail("reset", "port accepts transfers while the tx domain is in reset");
    #800;
    rst_tx_n = 1'b1;
    for (int s = 0; s < SLOTS; s++)
      g_port[0].slot_busy[s] = 1'b0;
    #2000;
    reset_window = 1'b0;
    @(posedge clk_core);
    while (!tx_up[0])
      @(posedge clk_core);
    g_port[0].hand(1, 500, 1'b1, now_us);
    settle(0, 20_000.0);

    // all five ports saturated at the cap
    wire_start.delete();
    wire_bytes_at.delete();
    wire_port.delete();
    saturation_start = $realtime;
    saturating = 1'b1;
    #400_000;
    saturating = 1'b0;
    #30_000;
    check_cap();

    if (errors == 0)
      $display("PASS tb_port_tx");
    else
      $display("FAIL tb_port_tx %0d errors", errors);
    $finish;
  end

  // a burst on the pins inside the gap, for the gap break only
  initial
    if ($test$plusargs("break=gap")) begin
      wait (g_port[0].frame_seen);
      #40;
      force g_port[0].pin_tx_ctl = 1'b1;
      #16;
      release g_port[0].pin_tx_ctl;
    end

  initial begin
    #4ms;
    fail("timeout", "simulation did not finish");
    $finish;
  end

endmodule
