module rgmii_rx
  import port_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic      clk,
  input  logic      rst_n,
  input  logic [3:0] rxd_rise,
  input  logic [3:0] rxd_fall,
  input  logic      ctl_rise,
  input  logic      ctl_fall,

  input  logic [47:0] own_mac,
  input  logic [31:0] own_ip,
  input  logic [15:0] own_udp,

  output logic      fifo_valid,
  input  logic      fifo_ready,
  output rx_entry_t fifo_entry,

  output logic      hold_valid,
  input  logic      hold_ready,
  output rx_hold_t  hold
);

  localparam bit FEED = PORT == 0;

  // byte stage
  logic [7:0] rx_byte;
  logic       rx_dv;
  logic       rx_er;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rx_dv <= 1'b0;
      rx_er <= 1'b0;
    end else begin
      rx_dv <= ctl_rise;
      rx_er <= ctl_rise ^ ctl_fall;
    end

  always_ff @(posedge clk)
    rx_byte <= {rxd_fall, rxd_rise};

  // framing
  typedef enum logic [1:0] {
    WAIT_IDLE,
    IDLE,
    PREAMBLE,
    FRAME
  } state_e;

  state_e      state;
  state_e      state_next;
  logic [11:0] position;
  logic [11:0] position_next;
  logic        header_zone;
  logic        header_zone_next;
  logic [31:0] crc;
  logic        error_seen;
  logic        take;
  logic        frame_end;

  assign take      = state == FRAME && rx_dv;
  assign frame_end = state == FRAME && !rx_dv;

  always_comb begin
    state_next = state;
    case (state)
      WAIT_IDLE:
        if (!rx_dv)
          state_next = IDLE;
      IDLE, PREAMBLE:
        if (!rx_dv)
          state_next = IDLE;
        else if (rx_byte == 8'hD5)
          state_next = FRAME;
        else if (rx_byte == 8'h55)
          state_next = PREAMBLE;
        else
          state_next = WAIT_IDLE;
      FRAME:
        if (!rx_dv)
          state_next = IDLE;
      default:
        state_next = WAIT_IDLE;
    endcase

    position_next    = position;
    header_zone_next = header_zone;
    if (state != FRAME) begin
      position_next    = '0;
      header_zone_next = 1'b1;
    end else if (rx_dv && position != '1) begin
      position_next    = position + 12'd1;
      header_zone_next = header_zone && position[5:0] != 6'h3F;
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state       <= WAIT_IDLE;
      position    <= '0;
      header_zone <= 1'b1;
      crc         <= CRC32_INIT;
      error_seen  <= 1'b0;
    end else begin
      state       <= state_next;
      position    <= position_next;
      header_zone <= header_zone_next;

      if (state != FRAME)
        crc <= CRC32_INIT;
      else if (rx_dv)
        crc <= crc32_byte(crc, rx_byte);

      // RX_ER counts from the first preamble byte, because RX_DV is asserted from there on
      if (rx_dv && rx_er)
        error_seen <= 1'b1;
      else if (state != FRAME && !rx_dv)
        error_seen <= 1'b0;
    end

  // header fields
  logic [47:0] dst_mac;
  logic [47:0] src_mac;
  logic [15:0] ethertype;
  logic [7:0]  version_ihl;
  logic [15:0] total_len;
  logic [13:0] fragment;
  logic [7:0]  protocol;
  logic [31:0] src_ip;
  logic [31:0] dst_ip;
  logic [15:0] udp_src;
  logic [15:0] udp_dst;
  logic [15:0] udp_len;
  logic [7:0]  request_version;
  logic [7:0]  request_type;
  logic [15:0] session;
  logic [31:0] request_id;
  logic [63:0] first_seq;
  logic [15:0] count;
  logic [7:0]  checksum_high;
  logic [16:0] checksum_sum;

  // Every field lies in the first 64 bytes, so a field is decoded from the
  // low six position bits through a constant mask, and a register keeps the
  // position below 64. Range compares of the position would each cost a carry
  // chain.
  function automatic logic in_range(input logic [5:0] at, input int first, input int last);
    logic [63:0] mask;
    for (int i = 0; i < 64; i++)
      mask[i] = i >= first && i <= last;
    return mask[at];
  endfunction

  // field selects
  // A select names the field of the next byte. It is decoded from the
  // position of the byte taken now, one lower than the field's, and
  // registered, so a byte meets a single gate before its field's load enable.
  typedef struct packed {
    logic dst_mac;
    logic src_mac;
    logic ethertype;
    logic version_ihl;
    logic total_len;
    logic fragment;
    logic protocol;
    logic src_ip;
    logic dst_ip;
    logic udp_src;
    logic udp_dst;
    logic udp_len;
    logic request_version;
    logic request_type;
    logic session;
    logic request_id;
    logic first_seq;
    logic count;
    logic sum_high;
    logic sum_low;
    logic address_push;
    logic check_push;
    logic payload_length;
    logic payload_verdict;
  } select_t;

  select_t    select;
  select_t    select_next;
  logic [5:0] at;

  function automatic logic ahead(input logic [5:0] from, input int first, input int last);
    return in_range(from, first - 1, last - 1);
  endfunction

  always_comb begin
    at                          = position[5:0];
    select_next.dst_mac         = ahead(at, 0, 5);
    select_next.src_mac         = ahead(at, 6, 11);
    select_next.ethertype       = ahead(at, 12, 13);
    select_next.version_ihl     = ahead(at, 14, 14);
    select_next.total_len       = ahead(at, 16, 17);
    select_next.fragment        = ahead(at, 20, 21);
    select_next.protocol        = ahead(at, 23, 23);
    select_next.src_ip          = ahead(at, 26, 29);
    select_next.dst_ip          = ahead(at, 30, 33);
    select_next.udp_src         = ahead(at, 34, 35);
    select_next.udp_dst         = ahead(at, 36, 37);
    select_next.udp_len         = ahead(at, 38, 39);
    select_next.request_version = ahead(at, 42, 42);
    select_next.request_type    = ahead(at, 43, 43);
    select_next.session         = ahead(at, 44, 45);
    select_next.request_id      = ahead(at, 46, 49);
    select_next.first_seq       = ahead(at, 50, 57);
    select_next.count           = ahead(at, 58, 59);
    select_next.sum_high        = ahead(at, 14, 33) && at[0];
    select_next.sum_low         = ahead(at, 14, 33) && !at[0];
    select_next.address_push    = ahead(at, 38, 38);
    select_next.check_push      = ahead(at, 45, 45);
    select_next.payload_length  = ahead(at, 41, 41);
    select_next.payload_verdict = ahead(at, 42, 42);
    if (!take || !header_zone)
      select_next = '0;

    // the first byte after the start delimiter
    if (state != FRAME && state_next == FRAME)
      select_next.dst_mac = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      select <= '0;
    else
      select <= select_next;

  always_ff @(posedge clk)
    if (state != FRAME) begin
      checksum_sum <= '0;
    end else if (rx_dv) begin
      if (select.dst_mac)         dst_mac         <= {dst_mac[39:0], rx_byte};
      if (select.src_mac)         src_mac         <= {src_mac[39:0], rx_byte};
      if (select.ethertype)       ethertype       <= {ethertype[7:0], rx_byte};
      if (select.version_ihl)     version_ihl     <= rx_byte;
      if (select.total_len)       total_len       <= {total_len[7:0], rx_byte};
      if (select.fragment)        fragment        <= {fragment[5:0], rx_byte};
      if (select.protocol)        protocol        <= rx_byte;
      if (select.src_ip)          src_ip          <= {src_ip[23:0], rx_byte};
      if (select.dst_ip)          dst_ip          <= {dst_ip[23:0], rx_byte};
      if (select.udp_src)         udp_src         <= {udp_src[7:0], rx_byte};
      if (select.udp_dst)         udp_dst         <= {udp_dst[7:0], rx_byte};
      if (select.udp_len)         udp_len         <= {udp_len[7:0], rx_byte};
      if (select.request_version) request_version <= rx_byte;
      if (select.request_type)    request_type    <= rx_byte;
      if (select.session)         session         <= {session[7:0], rx_byte};
      if (select.request_id)      request_id      <= {request_id[23:0], rx_byte};
      if (select.first_seq)       first_seq       <= {first_seq[55:0], rx_byte};
      if (select.count)           count           <= {count[7:0], rx_byte};

      // ipv4 header sum over bytes 14 to 33
      // The carry out of each word is added back with the next one, through the
      // spare low bit of one adder, so the sum stays within 17 bits.
      if (select.sum_high)
        checksum_high <= rx_byte;
      if (select.sum_low)
        checksum_sum <= 17'(({1'b0, checksum_sum[15:0], 1'b1} +
                             {1'b0, checksum_high, rx_byte, checksum_sum[16]}) >> 1);
    end

  // header verdicts
  // The verdicts are registered, so they lag the fields by one byte, and the
  // header sum by three. They are complete for the feed at byte 42 and for
  // requests at byte 45. A ones' complement sum of 0xFFFF or 0x1FFFE before
  // its last fold is a good header.
  logic        checksum_folded;
  logic        checksum_ok;
  logic        length_bad;
  logic [15:0] payload_len;
  logic        request_ok;
  logic        ethertype_bad;
  logic        protocol_bad;
  logic        header_malformed;
  logic        request_malformed;
  logic        frame_short;

  // A request's lengths are fixed, so its payload length goes unused.
  if (FEED) begin : g_feed_length
    assign payload_len = udp_len - 16'd8;
    assign length_bad  = !at_least(total_len, 16'd36) || udp_len != total_len - 16'd20;
  end else begin : g_request_length
    assign payload_len = '0;
    assign length_bad  = total_len != 16'd48 || udp_len != 16'd28;
  end

  always_ff @(posedge clk) begin
    checksum_folded   <= checksum_sum == 17'h0FFFF || checksum_sum == 17'h1FFFE;
    checksum_ok       <= checksum_folded;
    request_ok        <= FEED || (request_version == retx_pkg::PROTO_VERSION &&
                                  request_type == retx_pkg::TYPE_REQUEST);
    ethertype_bad     <= ethertype != 16'h0800;
    protocol_bad      <= protocol != 8'd17;
    header_malformed  <= version_ihl != 8'h45 || fragment[13] || fragment[12:0] != '0 ||
                         !checksum_ok || length_bad;
    request_malformed <= !FEED && (session[15:10] != '0 || count == '0);
  end

  // request recognition
  // A client port tests the addresses against its own copy of the
  // configuration. The tests are registered twice, because they settle long
  // before byte 45, where a request for this server is recognized.
  logic [5:0] address_equal;
  logic       address_match;
  logic       recognized;

  always_ff @(posedge clk) begin
    address_equal <= {dst_mac[47:32] == own_mac[47:32], dst_mac[31:16] == own_mac[31:16],
                      dst_mac[15:0] == own_mac[15:0], dst_ip[31:16] == own_ip[31:16],
                      dst_ip[15:0] == own_ip[15:0], udp_dst == own_udp};
    address_match <= &address_equal;
  end

  assign recognized    = !FEED && take && select.check_push && address_match && request_ok &&
                         !ethertype_bad && !protocol_bad && session[7:2] == '0;

  // end verdicts, for a frame of position bytes with its fcs
  // The verdicts are registered in every cycle. In the cycle after a frame's
  // end, where they are used, they hold the frame's final position and CRC,
  // because neither changes in the cycle in which the frame ends.
  logic end_ignored;
  logic end_malformed;
  logic end_truncated;
  logic end_fcs_bad;
  logic header_complete;

  // A request is measured against the 66 bytes of a well formed one, because
  // one with another total length is malformed anyway.
  if (FEED) begin : g_feed_need
    logic [16:0] frame_need;

    always_ff @(posedge clk)
      frame_need <= {1'b0, total_len} + 17'd18;

    assign frame_short = {5'd0, position} < frame_need;
  end else begin : g_request_need
    assign frame_short = !at_least({4'd0, position}, 16'd66);
  end

  always_ff @(posedge clk) begin
    header_complete <= at_least({4'd0, position}, 16'd48);
    end_ignored     <= (at_least({4'd0, position}, 16'd18) && ethertype_bad) ||
                       (at_least({4'd0, position}, 16'd28) && protocol_bad);
    end_truncated   <= !at_least({4'd0, position}, 16'd48) || frame_short;
    end_malformed   <= header_malformed || !request_ok || request_malformed;
    end_fcs_bad     <= crc != CRC32_RESIDUE || error_seen;
  end

  // frame entries
  logic        frame_overflow;
  logic        payload_on;
  logic [63:0] payload_word;
  logic [63:0] payload_word_next;
  logic [15:0] payload_left;
  logic        payload_active;
  logic        payload_final;
  logic [2:0]  payload_lane;
  logic        payload_take;
  logic        payload_last;
  logic [63:0] tail_word;
  logic [2:0]  tail_lane;
  logic        tail_valid;
  logic        frame_push;
  rx_entry_t   frame_entry;
  logic        push_valid;
  rx_entry_t   push_entry;
  logic        push_accepted;
  logic        sequence_active;
  logic        write_free;

  assign write_free = !fifo_valid || fifo_ready;

  // payload bytes counted down from the UDP length
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      payload_active <= 1'b0;
    else if (state != FRAME)
      payload_active <= 1'b0;
    else if (take && select.payload_length)
      payload_active <= FEED && payload_len != '0;
    else if (take && payload_final)
      payload_active <= 1'b0;

  always_ff @(posedge clk)
    if (take && select.payload_length) begin
      payload_left  <= payload_len;
      payload_final <= payload_len == 16'd1;
      payload_lane  <= '0;
    end else if (take && payload_active) begin
      payload_left  <= payload_left - 16'd1;
      payload_final <= payload_left == 16'd2;
      payload_lane  <= payload_lane + 3'd1;
    end

  assign payload_take = take && payload_active;
  assign payload_last = payload_final;

  always_comb begin
    payload_word_next = payload_word;
    if (payload_lane == 3'd0)
      payload_word_next = {rx_byte, 56'd0};
    else
      payload_word_next[63 - 8 * payload_lane -: 8] = rx_byte;
  end

  header_address_t address_fields;
  header_check_t   check_fields;

  // the feed port tests neither its addresses nor a session
  always_comb begin
    address_fields         = '0;
    address_fields.dst_mac = FEED ? '0 : dst_mac;
    address_fields.udp_dst = udp_dst;

    // The check entry leaves with byte 45, the session's low byte, so the
    // session is taken from the byte stage directly.
    check_fields             = '0;
    check_fields.dst_ip      = FEED ? '0 : dst_ip;
    check_fields.payload_len = payload_len;
    check_fields.session     = FEED ? '0 : retx_pkg::SESSION_W'({session[7:0], rx_byte});
    check_fields.session_ok  = !FEED && {session[7:0], rx_byte} >> retx_pkg::SESSION_W == '0;
    check_fields.ignored     = ethertype_bad || protocol_bad;
    check_fields.malformed   = header_malformed || !request_ok;
    check_fields.request_ok  = request_ok;
    check_fields.address_ok  = !FEED && address_match;
  end

  // The entry is chosen by position alone, because it is pushed only at the
  // two header positions and, on the feed port, at payload words, which never
  // fall on them.
  always_comb begin
    frame_entry.kind = ENTRY_HEADER;
    frame_entry.aux  = 4'd0;
    frame_entry.data = address_fields;
    if (select.check_push) begin
      frame_entry.aux  = 4'd1;
      frame_entry.data = check_fields;
    end else if (FEED && !select.address_push) begin
      frame_entry.kind = ENTRY_DATA;
      frame_entry.aux  = 4'b0111;
      frame_entry.data = payload_word_next;
    end

    frame_push = take && (select.address_push || select.check_push) ||
                 payload_take && payload_on && payload_lane == 3'd7 && !payload_last;
    frame_push = frame_push && !frame_overflow;
  end

  // entries leave through a register, so the crossing RAM sees no byte logic
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      push_valid <= 1'b0;
    else
      push_valid <= frame_push;

  always_ff @(posedge clk)
    push_entry <= frame_entry;

  assign push_accepted = push_valid && !sequence_active && write_free;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      frame_overflow <= 1'b0;
      payload_on     <= 1'b0;
      tail_valid     <= 1'b0;
    end else if (state != FRAME) begin
      frame_overflow <= 1'b0;
      payload_on     <= 1'b0;
      tail_valid     <= 1'b0;
    end else begin
      if (push_valid && !push_accepted)
        frame_overflow <= 1'b1;
      if (take && select.payload_verdict)
        payload_on <= !ethertype_bad && !protocol_bad && !header_malformed;
      if (payload_take && payload_on && payload_last)
        tail_valid <= 1'b1;
    end

  always_ff @(posedge clk)
    if (payload_take) begin
      payload_word <= payload_word_next;
      if (payload_last) begin
        tail_word <= payload_word_next;
        tail_lane <= payload_lane;
      end
    end

  // end sequence
  // A frame's closing entries go out from this small queue. The end entry
  // sits in place 3, and frames lost while it waits for room are counted in it.
  rx_entry_t [3:0] sequence_entry;
  logic [1:0]      sequence_index;
  logic            sequence_free;
  frame_end_t      end_fields;
  logic            end_overflow;

  // The closing entries are taken in the cycle after the frame ends, when a
  // refused last push has reached the overflow flag. The frame's counters and
  // fields are cleared only at the end of that cycle.
  logic frame_ended;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      frame_ended <= 1'b0;
    else
      frame_ended <= frame_end;

  assign sequence_free = !sequence_active || (sequence_index == 2'd3 && write_free);
  assign end_overflow  = frame_overflow;

  always_comb begin
    end_fields                 = '0;
    end_fields.count           = FEED ? '0 : count;
    end_fields.session         = FEED ? '0 : session;
    end_fields.fcs_bad         = end_fcs_bad;
    end_fields.truncated       = end_truncated;
    end_fields.ignored         = end_ignored;
    end_fields.malformed       = end_malformed;
    end_fields.overflow        = end_overflow;
    end_fields.header_complete = header_complete;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      sequence_active <= 1'b0;
      sequence_index  <= '0;
    end else begin
      if (sequence_active && write_free) begin
        sequence_index <= sequence_index + 2'd1;
        if (sequence_index == 2'd3)
          sequence_active <= 1'b0;
      end

      if (frame_ended && sequence_free) begin
        sequence_active <= 1'b1;
        if (end_overflow)
          sequence_index <= 2'd3;
        else if (FEED)
          sequence_index <= tail_valid ? 2'd2 : 2'd3;
        else
          sequence_index <= 2'd0;
      end
    end

  always_ff @(posedge clk)
    if (frame_ended && sequence_free) begin
      sequence_entry[0] <= FEED ? '0 : {ENTRY_DATA, 4'd0, src_mac, udp_src};
      sequence_entry[1] <= FEED ? '0 : {ENTRY_DATA, 4'd0, src_ip, request_id};
      sequence_entry[2] <= FEED ? {ENTRY_DATA, 1'b1, tail_lane, tail_word}
                                : {ENTRY_DATA, 4'd0, first_seq};
      sequence_entry[3] <= {ENTRY_END, 4'd0, end_fields};
    end else if (frame_ended && sequence_entry[3].data[31:24] != 8'hFF) begin
      sequence_entry[3].data[31:24] <= sequence_entry[3].data[31:24] + 8'd1;
    end

  // fifo write
  // The entry is registered once more, so the crossing RAM sees no
  // multiplexer in front of its data.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      fifo_valid <= 1'b0;
    else if (write_free)
      fifo_valid <= sequence_active || push_valid;

  always_ff @(posedge clk)
    if (write_free)
      fifo_entry <= sequence_active ? sequence_entry[sequence_index] : push_entry;

  // request holds
  // A recognized request raises its hold from byte 45. A fail follows when the
  // frame ends without a descriptor, and only if the crossing took the raise.
  logic                           hold_raised;
  logic                           hold_fails;
  logic                           hold_raise;
  logic                           hold_fail;
  logic [retx_pkg::SESSION_W-1:0] hold_session;

  assign hold_fails = hold_raised && frame_ended &&
                      (end_fcs_bad || end_truncated || end_malformed || end_overflow || !sequence_free);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      hold_valid  <= 1'b0;
      hold_raise  <= 1'b0;
      hold_fail   <= 1'b0;
      hold_raised <= 1'b0;
    end else begin
      hold_valid <= recognized || hold_fails;
      hold_raise <= recognized;
      hold_fail  <= hold_fails;
      if (hold_valid && hold_raise)
        hold_raised <= hold_ready;
      else if (frame_ended)
        hold_raised <= 1'b0;
    end

  always_ff @(posedge clk)
    if (recognized)
      hold_session <= retx_pkg::SESSION_W'({session[1:0], rx_byte});

  assign hold = {hold_raise, hold_fail, hold_session};

endmodule
