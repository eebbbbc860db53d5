`timescale 1ns / 1ps

module tb_port_rx;
  import retx_pkg::*;

  localparam logic [47:0] FEED_MAC   = 48'h02_00_00_00_00_10;
  localparam logic [47:0] CLIENT_MAC = 48'h02_00_00_00_00_11;
  localparam logic [31:0] SERVER_IP  = 32'h0A_00_00_01;
  localparam logic [15:0] SERVER_UDP = 16'd7000;
  localparam logic [15:0] FEED_UDP   = 16'd5000;
  localparam int          MAX_FEED   = 1000;

  string breaking;
  int    errors;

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
    cfg.feed_udp         = FEED_UDP;
    cfg.max_feed_payload = LEN_W'(MAX_FEED);
    cfg.port_mac         = {FEED_MAC + 48'd5, FEED_MAC + 48'd4, FEED_MAC + 48'd3,
                            FEED_MAC + 48'd2, FEED_MAC + 48'd1, FEED_MAC};
  end

  // ports under test
  logic       rxc[2];
  logic [3:0] rxd[2];
  logic       rx_ctl[2];

  rgmii_source #(.PPM_START(100.0), .PPM_END(-100.0), .SPAN_NS(400.0e3), .PHASE_NS(1.3))
    u_source0 (.rxc(rxc[0]), .rxd(rxd[0]), .rx_ctl(rx_ctl[0]));
  rgmii_source #(.PPM_START(-100.0), .PPM_END(100.0), .SPAN_NS(400.0e3), .PHASE_NS(3.1))
    u_source1 (.rxc(rxc[1]), .rxd(rxd[1]), .rx_ctl(rx_ctl[1]));

  logic              port_up[2];
  logic              feed_valid;
  logic              feed_ready;
  logic [63:0]       feed_data;
  logic [3:0]        feed_bytes;
  logic              feed_first;
  logic              feed_last;
  logic              feed_good;
  logic              req_valid;
  logic              req_ready;
  logic [REQ_BEAT_W-1:0] req_beat;
  logic [7:0][31:0]  counters[2];
  logic [7:0][COUNTER_STEP_W-1:0] counter_steps[2];

  // counter totals from the ports' steps
  always_ff @(posedge clk_core or negedge rst_core_n)
    for (int p = 0; p < 2; p++)
      for (int c = 0; c < 8; c++)
        if (!rst_core_n) counters[p][c] <= '0;
        else counters[p][c] <= counters[p][c] + 32'(counter_steps[p][c]);

  rgmii_port #(.PORT(0)) u_feed (
    .clk_core (clk_core), .rst_core_n (rst_core_n), .cfg (cfg),
    .clk_tx (clk_tx), .clk_tx90 (clk_tx90), .rst_tx_n (rst_tx_n), .now_us_tx ('0),
    .rx_arst_n (rx_arst_n),
    .rgmii_rxc (rxc[0]), .rgmii_rxd (rxd[0]), .rgmii_rx_ctl (rx_ctl[0]),
    .rgmii_txc (), .rgmii_txd (), .rgmii_tx_ctl (),
    .port_up (port_up[0]), .tx_up (),
    .feed_valid (feed_valid), .feed_ready (feed_ready), .feed_data (feed_data),
    .feed_bytes (feed_bytes), .feed_first (feed_first), .feed_last (feed_last),
    .feed_good (feed_good),
    .req_valid (), .req_ready (1'b1), .req_beat (),
    .txw_valid (1'b0), .txw_slot ('0), .txw_addr ('0), .txw_data ('0),
    .txd_valid (1'b0), .txd_ready (), .txd ('0),
    .txx_valid (1'b0), .txx_ready (), .txx_slot ('0),
    .txe_valid (), .txe_ready (1'b1), .txe (),
    .cap_request (), .cap_grant ('0),
    .hold_release (1'b0), .hold_release_session ('0),
    .counter_steps (counter_steps[0])
  );

  logic                 hold_release = 1'b0;
  logic [SESSION_W-1:0] hold_release_session = '0;

  rgmii_port #(.PORT(1)) u_client (
    .clk_core (clk_core), .rst_core_n (rst_core_n), .cfg (cfg),
    .clk_tx (clk_tx), .clk_tx90 (clk_tx90), .rst_tx_n (rst_tx_n), .now_us_tx ('0),
    .rx_arst_n (rx_arst_n),
    .rgmii_rxc (rxc[1]), .rgmii_rxd (rxd[1]), .rgmii_rx_ctl (rx_ctl[1]),
    .rgmii_txc (), .rgmii_txd (), .rgmii_tx_ctl (),
    .port_up (port_up[1]), .tx_up (),
    .feed_valid (), .feed_ready (1'b1), .feed_data (), .feed_bytes (), .feed_first (),
    .feed_last (), .feed_good (),
    .req_valid (req_valid), .req_ready (req_ready), .req_beat (req_beat),
    .txw_valid (1'b0), .txw_slot ('0), .txw_addr ('0), .txw_data ('0),
    .txd_valid (1'b0), .txd_ready (), .txd ('0),
    .txx_valid (1'b0), .txx_ready (), .txx_slot ('0),
    .txe_valid (), .txe_ready (1'b1), .txe (),
    .cap_request (), .cap_grant ('0),
    .hold_release (hold_release), .hold_release_session (hold_release_session),
    .counter_steps (counter_steps[1])
  );

  // error report
  task automatic fail(input string check, input string message);
    $display("ERROR [%s] %0t %s", check, $time, message);
    errors++;
  endtask

  // frame building
  logic [7:0] frame[$];
  logic [7:0] payload[$];

  function automatic logic [31:0] crc32(input int first, input int last);
    logic [31:0] crc;
    logic [7:0]  data;
    crc = 32'hFFFF_FFFF;
    for (int i = first; i <= last; i++) begin
      data = frame[i];
      for (int b = 0; b < 8; b++)
        crc = (crc >> 1) ^ ((crc[0] ^ data[b]) ? 32'hEDB8_8320 : 32'h0);
    end
    return ~crc;
  endfunction

  task automatic put16(input logic [15:0] value);
    frame.push_back(value[15:8]);
    frame.push_back(value[7:0]);
  endtask

  task automatic put32(input logic [31:0] value);
    put16(value[31:16]);
    put16(value[15:0]);
  endtask

  task automatic put48(input logic [47:0] value);
    put16(value[47:32]);
    put32(value[31:0]);
  endtask

  // header options, reset by default_header
  logic [47:0] h_dst_mac;
  logic [15:0] h_ethertype;
  logic [7:0]  h_version_ihl;
  logic [15:0] h_fragment;
  logic [7:0]  h_protocol;
  logic [31:0] h_dst_ip;
  logic [15:0] h_dst_udp;
  int          h_total_adjust;
  int          h_udp_adjust;
  bit          h_bad_checksum;
  logic [47:0] h_src_mac;
  logic [31:0] h_src_ip;
  logic [15:0] h_src_udp;

  task automatic default_header(input int port);
    h_dst_mac      = port == 0 ? 48'h01_00_5E_01_02_03 : CLIENT_MAC;
    h_ethertype    = 16'h0800;
    h_version_ihl  = 8'h45;
    h_fragment     = 16'h4000;
    h_protocol     = 8'd17;
    h_dst_ip       = port == 0 ? 32'hEF_01_02_03 : SERVER_IP;
    h_dst_udp      = port == 0 ? FEED_UDP : SERVER_UDP;
    h_total_adjust = 0;
    h_udp_adjust   = 0;
    h_bad_checksum = 1'b0;
    h_src_mac      = {16'h0200, $urandom};
    h_src_ip       = $urandom;
    h_src_udp      = 16'($urandom);
  endtask

  // builds dst MAC through payload into frame
  task automatic build_udp();
    logic [15:0] total;
    logic [15:0] udp;
    logic [31:0] sum;
    int          header_at;
    frame.delete();
    put48(h_dst_mac);
    put48(h_src_mac);
    put16(h_ethertype);
    header_at = frame.size();
    total = 16'(28 + payload.size() + h_total_adjust);
    udp   = 16'(8 + payload.size() + h_udp_adjust);
    frame.push_back(h_version_ihl);
    frame.push_back(8'h00);
    put16(total);
    put16(16'($urandom));
    put16(h_fragment);
    frame.push_back(8'd64);
    frame.push_back(h_protocol);
    put16(16'h0000);
    put32(h_src_ip);
    put32(h_dst_ip);
    sum = 0;
    for (int i = 0; i < 20; i += 2)
      sum += {frame[header_at + i], frame[header_at + i + 1]};
    sum = (sum & 32'hFFFF) + (sum >> 16);
    sum = (sum & 32'hFFFF) + (sum >> 16);
    sum = ~sum & 32'hFFFF;
    if (h_bad_checksum)
      sum ^= 32'h0100;
    frame[header_at + 10] = sum[15:8];
    frame[header_at + 11] = sum[7:0];
    put16(h_src_udp);
    put16(h_dst_udp);
    put16(udp);
    put16(16'h0000);
    for (int i = 0; i < payload.size(); i++)
      frame.push_back(payload[i]);
  endtask

  task automatic truncate(input int length);
    while (frame.size() > length)
      void'(frame.pop_back());
  endtask

  task automatic pad_to(input int length);
    while (frame.size() < length)
      frame.push_back(8'h00);
  endtask

  task automatic add_fcs();
    logic [31:0] fcs;
    fcs = crc32(0, frame.size() - 1);
    frame.push_back(fcs[7:0]);
    frame.push_back(fcs[15:8]);
    frame.push_back(fcs[23:16]);
    frame.push_back(fcs[31:24]);
  endtask

  // rx_er places, counted from the first byte after the sfd
  localparam int NO_ERROR       = -100;
  localparam int PREAMBLE_FIRST = -8;
  localparam int SFD_BYTE       = -1;

  // sends frame on a port, with an optional RX_ER byte, then a gap
  // A frame on port 1 is timed against its hold when timed_hold is set.
  int staging[$];
  bit timed_hold;
  bit frame_timed[$];

  task automatic send(input int port, input int error_at, input int gap);
    if (port == 1)
      frame_timed.push_back(timed_hold);
    timed_hold = 1'b0;
    staging.delete();
    for (int i = 0; i < 7; i++)
      staging.push_back(32'h155);
    staging.push_back(32'h1D5);
    for (int i = 0; i < frame.size(); i++)
      staging.push_back(32'h100 | frame[i]);
    if (error_at != NO_ERROR)
      staging[8 + error_at] = staging[8 + error_at] | 32'h200;
    for (int i = 0; i < gap; i++)
      staging.push_back(0);
    for (int i = 0; i < staging.size(); i++)
      if (port == 0)
        u_source0.symbols.push_back(staging[i]);
      else
        u_source1.symbols.push_back(staging[i]);
  endtask

  task automatic drain(input int port);
    if (port == 0)
      while (u_source0.symbols.size() != 0) #100;
    else
      while (u_source1.symbols.size() != 0) #100;
  endtask

  // expectations
  // expected feed frames, payloads concatenated
  logic [7:0]  expected_bytes[$];
  int          expected_length[$];
  bit          expected_good[$];
  bit          expected_optional[$];
  logic [$bits(req_desc_t)-1:0] expected_req[$];
  logic [$bits(req_desc_t)-1:0] unserved_req[$];
  logic [$bits(req_desc_t)-1:0] refused_req[$];
  int          expected_count[2][8];
  int          expected_holds;
  int          expected_fails;
  logic [SESSION_W-1:0] expected_hold_session[$];
  bit          hold_timed[$];
  int          optional_dropped;

  task automatic expect_feed(input bit good, input bit optional);
    for (int i = 0; i < payload.size(); i++)
      expected_bytes.push_back(payload[i]);
    expected_length.push_back(payload.size());
    expected_good.push_back(good);
    expected_optional.push_back(optional);
  endtask

  // feed frame: class 0 good, 1 fcs, 2 ignored, 3 malformed; started frames appear on the stream
  task automatic feed_case(input int kind, input bit started,
                           input int error_at, input bit corrupt_fcs, input int cut_to);
    build_udp();
    pad_to(60);
    if (cut_to > 0)
      truncate(cut_to);
    add_fcs();
    if (corrupt_fcs)
      frame[frame.size() - 1] ^= 8'h20;
    send(0, error_at, 12 + ($urandom % 8));
    expected_count[0][kind]++;
    if (started)
      expect_feed(kind == 0, 1'b0);
  endtask

  task automatic random_payload(input int length, input logic [63:0] seq);
    payload.delete();
    for (int i = 0; i < length; i++)
      payload.push_back(i < 8 ? seq[63 - 8 * i -: 8] : 8'($urandom));
  endtask

  // request frame
  task automatic request_case(input logic [7:0] version, input logic [7:0] kind_byte,
                              input logic [15:0] session, input logic [15:0] count,
                              input int expected_kind, input bit recognized, input int extra,
                              input bit corrupt_fcs, input bit unserved = 1'b0,
                              input int error_at = NO_ERROR);
    logic [31:0] request_id;
    logic [63:0] first_seq;
    req_desc_t   desc;
    request_id = $urandom;
    first_seq  = {$urandom, $urandom};
    payload.delete();
    payload.push_back(version);
    payload.push_back(kind_byte);
    payload.push_back(session[15:8]);
    payload.push_back(session[7:0]);
    for (int i = 3; i >= 0; i--) payload.push_back(request_id[8 * i +: 8]);
    for (int i = 7; i >= 0; i--) payload.push_back(first_seq[8 * i +: 8]);
    payload.push_back(count[15:8]);
    payload.push_back(count[7:0]);
    payload.push_back(8'hAA);
    payload.push_back(8'h55);
    build_udp();
    for (int i = 0; i < extra; i++)
      frame.push_back(8'($urandom));
    if (breaking == "request" && expected_kind == 0 && expected_req.size() == 2)
      frame[47] ^= 8'h01;
    add_fcs();
    if (corrupt_fcs)
      frame[frame.size() - 2] ^= 8'h01;
    expected_count[1][expected_kind]++;
    if (recognized) begin
      timed_hold = 1'b1;
      expected_holds++;
      expected_hold_session.push_back(session[SESSION_W-1:0]);
      hold_timed.push_back(1'b1);
      if (expected_kind != 0)
        expected_fails++;
    end
    send(1, error_at, 12 + ($urandom % 8));
    desc.port       = 3'd1;
    desc.src_mac    = h_src_mac;
    desc.src_ip     = h_src_ip;
    desc.src_udp    = h_src_udp;
    desc.session    = session[SESSION_W-1:0];
    desc.request_id = request_id;
    desc.first_seq  = first_seq;
    desc.count      = count;
    if (expected_kind == 1)
      refused_req.push_back(desc);
    else if (expected_kind == 0 && unserved)
      unserved_req.push_back(desc);
    else if (expected_kind == 0)
      expected_req.push_back(desc);
  endtask

  // feed monitor
  logic [7:0] received[$];
  int         feed_frames_seen;

  always @(posedge clk_core)
    if (rst_core_n && feed_valid && feed_ready) begin
      if (feed_first != (received.size() == 0))
        fail("feed", "first flag out of place");
      if (feed_bytes == 0 || feed_bytes > 8 || (!feed_last && feed_bytes != 8))
        fail("feed", $sformatf("bad byte count %0d", feed_bytes));
      for (int i = 0; i < feed_bytes; i++)
        received.push_back(feed_data[63 - 8 * i -: 8]);
      if (feed_last) begin
        feed_frames_seen++;
        check_feed_frame(feed_good);
        received.delete();
      end
    end

  logic [7:0] head_payload[$];

  function automatic bit same_payload();
    if (received.size() != head_payload.size())
      return 1'b0;
    for (int i = 0; i < received.size(); i++)
      if (received[i] !== head_payload[i])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic check_feed_frame(input bit good);
    bit         head_good;
    bit         head_optional;
    int         head_length;
    // an optional frame may be lost whole or arrive cut, with a bad last word
    forever begin
      if (expected_length.size() == 0) begin
        fail("feed", "unexpected feed frame");
        return;
      end
      head_length   = expected_length.pop_front();
      head_good     = expected_good.pop_front();
      head_optional = expected_optional.pop_front();
      head_payload.delete();
      for (int i = 0; i < head_length; i++)
        head_payload.push_back(expected_bytes.pop_front());
      if (head_optional) begin
        if (good && same_payload())
          return;
        optional_dropped++;
        if (!good)
          return;
        continue;
      end
      if (good != head_good) begin
        fail("feed", $sformatf("good flag %0d, expected %0d", good, head_good));
        return;
      end
      if (good && !same_payload())
        fail("feed", $sformatf("payload mismatch, %0d bytes against %0d",
                               received.size(), head_payload.size()));
      return;
    end
  endtask

  // request monitor
  // A beat that is not taken must be offered again unchanged.
  logic [REQ_BEATS-1:0][REQ_BEAT_W-1:0] beats_seen;
  logic [REQ_BEAT_W-1:0] beat_offered;
  int                    requests_taken;
  bit                    beat_waiting;
  int                    beat_index;
  bit                    refused;

  always @(posedge clk_core)
    if (!rst_core_n) begin
      beat_waiting = 1'b0;
      beat_index   = 0;
    end else begin
      // a descriptor of which no beat was taken is withdrawn when its port goes down
      if (beat_waiting && (!req_valid || req_beat != beat_offered) &&
          !(!req_valid && beat_index == 0 && !port_up[1]))
        fail("request", "descriptor beat changed before it was taken");
      beat_waiting = req_valid && !req_ready;
      beat_offered = req_beat;
      if (req_valid && req_ready) begin
        beats_seen[beat_index] = req_beat;
        beat_index++;
      end
      if (beat_index == REQ_BEATS) begin
        beat_index = 0;
        requests_taken++;
        refused = 1'b0;
        foreach (unserved_req[i])
          if ($bits(req_desc_t)'(beats_seen) == unserved_req[i])
            fail("stale", "a descriptor held across an RXC loss was offered after the port returned");
        foreach (refused_req[i])
          if ($bits(req_desc_t)'(beats_seen) == refused_req[i]) begin
            fail("request", "a request frame with an FCS error was served");
            refused = 1'b1;
          end
        if (!refused) begin
          if (expected_req.size() == 0)
            fail("request", "unexpected request descriptor");
          else if ($bits(req_desc_t)'(beats_seen) != expected_req.pop_front())
            fail("request", $sformatf("descriptor mismatch %h", beats_seen));
        end
      end
    end

  // hold raises and ends seen at the crossing into the tx domain
  int  holds_seen;
  int  fails_seen;
  real raise_times[$];

  always @(posedge clk_tx)
    if (rst_tx_n) begin
      if (u_client.g_tx.u_tx.raise_now) begin
        holds_seen++;
        if (expected_hold_session.size() == 0) begin
          fail("hold", "unexpected hold");
        end else begin
          if (u_client.g_tx.u_tx.held.session != expected_hold_session.pop_front())
            fail("hold", $sformatf("hold for session %0d out of place",
                                   u_client.g_tx.u_tx.held.session));
          if (hold_timed.pop_front())
            raise_times.push_back($realtime);
        end
      end
      if (u_client.g_tx.u_tx.fail_now)
        fails_seen++;
    end

  // hold lead over the request's last byte
  // The raise must be in the TX side's hold table 16.5 RX cycles less 6 TX
  // cycles before the last byte of its request is sampled at the pins, with
  // the RX clock 100 ppm fast. One more register on the path fails this.
  localparam real HOLD_LEAD_NS = 16.5 * 8.0 * (1.0 - 100.0e-6) - 6.0 * 8.0;

  real last_fall;
  bit  dv_seen;
  real end_times[$];
  real least_lead = 1.0e9;
  int  leads_measured;

  always @(negedge rxc[1])
    last_fall = $realtime;

  always @(posedge rxc[1]) begin
    if (dv_seen && !rx_ctl[1] && frame_timed.size() != 0)
      if (frame_timed.pop_front())
        end_times.push_back(last_fall);
    dv_seen = rx_ctl[1];
  end

  always @(posedge clk_tx)
    while (raise_times.size() != 0 && end_times.size() != 0) begin
      real lead;
      lead = end_times.pop_front() - raise_times.pop_front();
      leads_measured++;
      if (lead < least_lead)
        least_lead = lead;
      if (lead < HOLD_LEAD_NS)
        fail("lead", $sformatf("hold raised %0.3f ns before its request's last byte, %0.3f needed",
                               lead, HOLD_LEAD_NS));
    end

  // port_up watch
  int port_down_events[2];
  logic up_last[2];

  always @(posedge clk_core)
    for (int p = 0; p < 2; p++) begin
      if (up_last[p] && !port_up[p])
        port_down_events[p]++;
      up_last[p] <= port_up[p];
    end

  // backpressure
  bit stall_feed;
  bit stall_requests;
  bit requests_ready;

  always @(posedge clk_core) begin
    feed_ready <= !stall_feed && ($urandom % 4 != 0);
    req_ready  <= !stall_requests && (requests_ready || $urandom % 3 != 0);
  end

  // releases from the core side, as the session engine sends them
  task automatic release_hold(input int session);
    @(negedge clk_core);
    hold_release         = 1'b1;
    hold_release_session = SESSION_W'(session);
    @(negedge clk_core);
    hold_release         = 1'b0;
  endtask

  function automatic bit session_held(input int session);
    for (int e = 0; e < 4; e++)
      if (u_client.g_tx.u_tx.hold_live[e] && u_client.g_tx.u_tx.hold_session[e] == SESSION_W'(session))
        return 1'b1;
    return 1'b0;
  endfunction

  // rxc removal in the middle of a frame
  task automatic cut_clock(input int port, input int after_symbols, input real off_ns);
    if (port == 0) begin
      while (u_source0.symbols.size() > after_symbols) #8;
      u_source0.stopped = 1'b1;
      u_source0.symbols.delete();
      #(off_ns);
      u_source0.stopped = 1'b0;
    end else begin
      while (u_source1.symbols.size() > after_symbols) #8;
      u_source1.stopped = 1'b1;
      u_source1.symbols.delete();
      #(off_ns);
      u_source1.stopped = 1'b0;
    end
  endtask

  // scenario
  int         lengths[$];
  real        off_time;
  int         releases_sent;
  int         expected_losses[2] = '{1, 1};

  initial begin
    errors = 0;
    if (!$value$plusargs("break=%s", breaking))
      breaking = "none";
    feed_ready = 1'b0;
    req_ready  = 1'b0;
    stall_feed = 1'b0;
    stall_requests = 1'b0;
    requests_ready = 1'b0;
    timed_hold = 1'b0;
    #95;
    rst_core_n = 1'b1;
    rst_tx_n   = 1'b1;
    rx_arst_n  = 1'b1;

    wait (port_up[0] && port_up[1]);
    #200;

    // feed port
    lengths = '{8, 9, 15, 16, 17, 63, 64, 65, 200, 999, 1000};
    foreach (lengths[i]) begin
      default_header(0);
      random_payload(lengths[i], 64'(i + 1));
      if (breaking == "payload" && i == 3) begin
        build_udp();
        payload[12] ^= 8'h40;
        expect_feed(1'b1, 1'b0);
        payload[12] ^= 8'h40;
        pad_to(60);
        add_fcs();
        send(0, NO_ERROR, 12);
        expected_count[0][0]++;
      end else begin
        feed_case(0, 1'b1, NO_ERROR, breaking == "fcs" && i == 5, 0);
      end
    end

    default_header(0);
    random_payload(100, 64'd100);
    feed_case(1, 1'b1, NO_ERROR, 1'b1, 0);
    feed_case(1, 1'b1, 70, 1'b0, 0);
    feed_case(1, 1'b1, 20, 1'b0, 0);
    feed_case(1, 1'b1, PREAMBLE_FIRST, 1'b0, 0);

    random_payload(7, 64'd101);
    feed_case(3, 1'b0, NO_ERROR, 1'b0, 0);
    random_payload(MAX_FEED + 1, 64'd102);
    feed_case(3, 1'b0, NO_ERROR, 1'b0, 0);
    random_payload(300, 64'd103);
    feed_case(3, 1'b1, NO_ERROR, 1'b0, 200);
    h_bad_checksum = 1'b1;
    feed_case(3, 1'b0, NO_ERROR, 1'b0, 0);
    default_header(0);
    h_fragment = 16'h2000;
    feed_case(3, 1'b0, NO_ERROR, 1'b0, 0);
    default_header(0);
    h_version_ihl = 8'h46;
    feed_case(3, 1'b0, NO_ERROR, 1'b0, 0);
    default_header(0);
    h_udp_adjust = 2;
    feed_case(3, 1'b0, NO_ERROR, 1'b0, 0);

    default_header(0);
    h_ethertype = 16'h86DD;
    feed_case(2, 1'b0, NO_ERROR, 1'b0, 0);
    default_header(0);
    h_protocol = 8'd6;
    feed_case(2, 1'b0, NO_ERROR, 1'b0, 0);
    default_header(0);
    h_dst_udp = FEED_UDP + 16'd1;
    feed_case(2, 1'b0, NO_ERROR, 1'b0, 0);

    default_header(0);
    random_payload(8, 64'd104);
    feed_case(0, 1'b1, NO_ERROR, 1'b0, 0);
    build_udp();
    truncate(20);
    add_fcs();
    send(0, NO_ERROR, 12);
    expected_count[0][3]++;
    h_ethertype = 16'h0806;
    build_udp();
    truncate(20);
    add_fcs();
    send(0, NO_ERROR, 12);
    expected_count[0][2]++;

    // client port
    default_header(1);
    for (int i = 0; i < 6; i++) begin
      default_header(1);
      request_case(8'h01, 8'h01, 16'(i * 200), 16'(i + 1), 0, 1'b1, 0,
                   breaking == "fcs" && i == 2);
    end
    default_header(1);
    request_case(8'h01, 8'h01, 16'd1023, 16'hFFFF, 0, 1'b1, 4, 1'b0);
    request_case(8'h01, 8'h01, 16'd5, 16'd5, 1, 1'b1, 0, 1'b1);
    request_case(8'h01, 8'h01, 16'd6, 16'd5, 1, 1'b1, 0, 1'b0, 1'b0, PREAMBLE_FIRST + 2);
    request_case(8'h01, 8'h01, 16'd8, 16'd5, 1, 1'b1, 0, 1'b0, 1'b0, SFD_BYTE);
    h_dst_mac = CLIENT_MAC + 48'd1;
    request_case(8'h01, 8'h01, 16'd5, 16'd5, 2, 1'b0, 0, 1'b0);
    default_header(1);
    h_dst_ip = SERVER_IP + 32'd1;
    request_case(8'h01, 8'h01, 16'd5, 16'd5, 2, 1'b0, 0, 1'b0);
    default_header(1);
    h_dst_udp = SERVER_UDP + 16'd1;
    request_case(8'h01, 8'h01, 16'd5, 16'd5, 2, 1'b0, 0, 1'b0);
    default_header(1);
    h_protocol = 8'd6;
    request_case(8'h01, 8'h01, 16'd5, 16'd5, 2, 1'b0, 0, 1'b0);
    default_header(1);
    request_case(8'h02, 8'h01, 16'd5, 16'd5, 3, 1'b0, 0, 1'b0);
    request_case(8'h01, 8'h03, 16'd5, 16'd5, 3, 1'b0, 0, 1'b0);
    request_case(8'h01, 8'h01, 16'd1024, 16'd5, 3, 1'b0, 0, 1'b0);
    request_case(breaking == "hold" ? 8'h02 : 8'h01, 8'h01, 16'd5, 16'd0, 3, 1'b1, 0, 1'b0);
    h_bad_checksum = 1'b1;
    request_case(8'h01, 8'h01, 16'd5, 16'd5, 3, 1'b1, 0, 1'b0);
    default_header(1);
    h_total_adjust = 1;
    h_udp_adjust   = 1;
    request_case(8'h01, 8'h01, 16'd5, 16'd5, 3, 1'b1, 0, 1'b0);
    default_header(1);
    request_case(8'h01, 8'h01, 16'd7, 16'd9, 0, 1'b1, 0, 1'b0);
    random_payload(8, 64'd1);
    build_udp();
    truncate(34);
    add_fcs();
    send(1, NO_ERROR, 12);
    expected_count[1][3]++;

    drain(0);
    drain(1);
    #3000;

    // requests that wait behind a held descriptor
    stall_requests = 1'b1;
    for (int i = 0; i < 3; i++) begin
      default_header(1);
      request_case(8'h01, 8'h01, 16'(300 + i), 16'(i + 2), 0, 1'b1, 0, 1'b0);
    end
    drain(1);
    #2000;
    stall_requests = 1'b0;
    #2000;

    // A release for an earlier request of a session, sent at each phase of a
    // later request of the same session up to the point where that request's
    // descriptor is taken, must leave the later request's hold standing. The
    // session engine sends no release once a later request is in the parser.
    requests_ready = 1'b1;
    releases_sent  = 0;
    for (int offset = 0; offset <= 90; offset++) begin
      int base;
      int taken;
      default_header(1);
      request_case(8'h01, 8'h01, 16'd500, 16'd1, 0, 1'b1, 0, 1'b0);
      base  = u_source1.sent + u_source1.symbols.size();
      taken = requests_taken;
      default_header(1);
      request_case(8'h01, 8'h01, 16'd500, 16'd2, 0, 1'b1, 0, 1'b0);
      while (u_source1.sent < base + 8 + offset)
        #1;
      if (requests_taken < taken + 2) begin
        release_hold(500);
        releases_sent++;
      end
      drain(1);
      #1500;
      if (!session_held(500))
        fail("release", $sformatf("release at byte %0d of a later request ended its hold", offset));
      release_hold(500);
      #300;
      if (session_held(500))
        fail("release", "a release with no later request left its session's hold");
    end
    requests_ready = 1'b0;
    if (releases_sent < 60)
      fail("release", $sformatf("only %0d releases were sent before the later descriptor was taken",
                                releases_sent));
    #2000;

    // a descriptor that waits while its port's receive clock is stopped is
    // withdrawn, because the port serves only frames that start after it returns
    stall_requests = 1'b1;
    default_header(1);
    request_case(8'h01, 8'h01, 16'd600, 16'd3, 0, 1'b1, 0, 1'b0, 1'b1);
    drain(1);
    wait (req_valid);
    #200;
    cut_clock(1, 0, 5000.0);
    wait (port_up[1]);
    #500;
    if (u_client.g_tx.u_tx.hold_live != '0)
      fail("hold", "a hold outlived its port's receive side");
    stall_requests = 1'b0;
    expected_losses[1]++;
    #2000;

    // feed overflow while the consumer stalls
    stall_feed = breaking != "overflow";
    for (int i = 0; i < 8; i++) begin
      default_header(0);
      random_payload(1000, 64'(200 + i));
      build_udp();
      add_fcs();
      send(0, NO_ERROR, 12);
      expect_feed(1'b1, 1'b1);
    end
    drain(0);
    #2000;
    stall_feed = 1'b0;
    #20000;

    // rxc removal in the middle of a frame, then return
    default_header(0);
    random_payload(600, 64'd300);
    build_udp();
    add_fcs();
    send(0, NO_ERROR, 12);
    expect_feed(1'b0, 1'b1);
    // the request on port 1 is cut after its header, so its hold must end
    default_header(1);
    payload.delete();
    payload.push_back(8'h01);
    payload.push_back(8'h01);
    payload.push_back(8'h01);
    payload.push_back(8'h23);
    for (int i = 0; i < 16; i++)
      payload.push_back(8'($urandom));
    build_udp();
    add_fcs();
    send(1, NO_ERROR, 12);
    expected_holds++;
    expected_hold_session.push_back(SESSION_W'(16'h0123));
    hold_timed.push_back(1'b0);
    off_time = breaking == "rxc" ? 1500.0 : 5000.0;
    fork
      cut_clock(0, 300, off_time);
      cut_clock(1, 25, off_time);
    join
    wait (port_up[0] && port_up[1]);
    #500;
    if (u_client.g_tx.u_tx.hold_live != '0)
      fail("hold", "the hold of a cut request outlived its port's receive side");

    default_header(0);
    for (int i = 0; i < 3; i++) begin
      random_payload(64 + 100 * i, 64'(400 + i));
      feed_case(0, 1'b1, NO_ERROR, 1'b0, 0);
    end
    default_header(1);
    request_case(8'h01, 8'h01, 16'd77, 16'd1, 0, 1'b1, 0, 1'b0);

    drain(0);
    drain(1);
    #5000;

    // final checks
    if (expected_length.size() != 0)
      fail("feed", $sformatf("%0d feed frames missing", expected_length.size()));
    if (expected_req.size() != 0 || beat_index != 0)
      fail("request", $sformatf("%0d request descriptors missing, %0d beats of one taken",
                                expected_req.size(), beat_index));
    // frames of the overflow burst that arrived whole count as good
    expected_count[0][0] += 8 - (optional_dropped - 1);
    if (holds_seen != expected_holds || fails_seen != expected_fails)
      fail("hold", $sformatf("%0d holds and %0d ends seen, expected %0d and %0d", holds_seen,
                             fails_seen, expected_holds, expected_fails));
    for (int p = 0; p < 2; p++) begin
      for (int c = 0; c < 4; c++)
        if (counters[p][c] != 32'(expected_count[p][c]))
          fail("counters", $sformatf("port %0d counter %0d is %0d, expected %0d",
                                     p, c, counters[p][c], expected_count[p][c]));
      if (counters[p][7] != 32'(expected_losses[p]))
        fail("rxc", $sformatf("port %0d RXC losses %0d, expected %0d", p, counters[p][7],
                              expected_losses[p]));
      if (port_down_events[p] != expected_losses[p])
        fail("rxc", $sformatf("port %0d port_up fell %0d times", p, port_down_events[p]));
    end
    if (counters[0][4] == 0 || counters[0][4] != 32'(optional_dropped - 1))
      fail("overflow", $sformatf("overflow counter %0d, frames lost to overflow %0d",
                                 counters[0][4], optional_dropped - 1));

    for (int p = 0; p < 2; p++)
      $display("port %0d counters %0d %0d %0d %0d %0d %0d %0d %0d", p,
               counters[p][0], counters[p][1], counters[p][2], counters[p][3],
               counters[p][4], counters[p][5], counters[p][6], counters[p][7]);
    $display("feed frames %0d, holds %0d, ended by their frames %0d", feed_frames_seen, holds_seen,
             fails_seen);
    $display("hold lead over the request's last byte at least %0.3f ns in %0d requests, %0d releases",
             least_lead, leads_measured, releases_sent);
    if (leads_measured == 0)
      fail("lead", "no hold was timed");
    if (errors == 0)
      $display("PASS tb_port_rx");
    else
      $display("FAIL tb_port_rx %0d errors", errors);
    $finish;
  end

  initial begin
    #3ms;
    fail("timeout", "simulation did not finish");
    $finish;
  end

endmodule
