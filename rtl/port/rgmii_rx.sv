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

  output logic      fifo_valid,
  input  logic      fifo_ready,
  output rx_entry_t fifo_entry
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
  logic [11:0] position;
  logic        header_zone;
  logic [6:0]  header_position;
  logic [31:0] crc;
  logic        error_seen;
  logic        take;
  logic        frame_end;

  assign take      = state == FRAME && rx_dv;
  assign frame_end = state == FRAME && !rx_dv;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state       <= WAIT_IDLE;
      position    <= '0;
      header_zone <= 1'b1;
      crc         <= CRC32_INIT;
      error_seen  <= 1'b0;
    end else begin
      case (state)
        WAIT_IDLE:
          if (!rx_dv)
            state <= IDLE;
        IDLE, PREAMBLE:
          if (!rx_dv)
            state <= IDLE;
          else if (rx_byte == 8'hD5)
            state <= FRAME;
          else if (rx_byte == 8'h55)
            state <= PREAMBLE;
          else
            state <= WAIT_IDLE;
        FRAME:
          if (!rx_dv)
            state <= IDLE;
        default:
          state <= WAIT_IDLE;
      endcase

      if (state != FRAME) begin
        position    <= '0;
        header_zone <= 1'b1;
        crc         <= CRC32_INIT;
        error_seen  <= 1'b0;
      end else if (rx_dv) begin
        if (position != '1) begin
          position    <= position + 12'd1;
          header_zone <= header_zone && position[5:0] != 6'h3F;
        end
        crc <= crc32_byte(crc, rx_byte);
        if (rx_er)
          error_seen <= 1'b1;
      end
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
  assign header_position = {!header_zone, position[5:0]};

  function automatic logic in_field(input logic [6:0] at, input int first, input int last);
    logic [63:0] mask;
    for (int i = 0; i < 64; i++)
      mask[i] = i >= first && i <= last;
    return !at[6] && mask[at[5:0]];
  endfunction

  always_ff @(posedge clk)
    if (state != FRAME) begin
      checksum_sum <= '0;
    end else if (rx_dv) begin
      if (in_field(header_position, 0, 5))   dst_mac         <= {dst_mac[39:0], rx_byte};
      if (in_field(header_position, 6, 11))  src_mac         <= {src_mac[39:0], rx_byte};
      if (in_field(header_position, 12, 13)) ethertype       <= {ethertype[7:0], rx_byte};
      if (in_field(header_position, 14, 14)) version_ihl     <= rx_byte;
      if (in_field(header_position, 16, 17)) total_len       <= {total_len[7:0], rx_byte};
      if (in_field(header_position, 20, 21)) fragment        <= {fragment[5:0], rx_byte};
      if (in_field(header_position, 23, 23)) protocol        <= rx_byte;
      if (in_field(header_position, 26, 29)) src_ip          <= {src_ip[23:0], rx_byte};
      if (in_field(header_position, 30, 33)) dst_ip          <= {dst_ip[23:0], rx_byte};
      if (in_field(header_position, 34, 35)) udp_src         <= {udp_src[7:0], rx_byte};
      if (in_field(header_position, 36, 37)) udp_dst         <= {udp_dst[7:0], rx_byte};
      if (in_field(header_position, 38, 39)) udp_len         <= {udp_len[7:0], rx_byte};
      if (in_field(header_position, 42, 42)) request_version <= rx_byte;
      if (in_field(header_position, 43, 43)) request_type    <= rx_byte;
      if (in_field(header_position, 44, 45)) session         <= {session[7:0], rx_byte};
      if (in_field(header_position, 46, 49)) request_id      <= {request_id[23:0], rx_byte};
      if (in_field(header_position, 50, 57)) first_seq       <= {first_seq[55:0], rx_byte};
      if (in_field(header_position, 58, 59)) count           <= {count[7:0], rx_byte};

      // ipv4 header sum over bytes 14 to 33
      // The carry out of each word is added back with the next one, through the
      // spare low bit of one adder, so the sum stays within 17 bits.
      if (in_field(header_position, 14, 33)) begin
        if (!position[0])
          checksum_high <= rx_byte;
        else
          checksum_sum <= 17'(({1'b0, checksum_sum[15:0], 1'b1} +
                               {1'b0, checksum_high, rx_byte, checksum_sum[16]}) >> 1);
      end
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

  // end verdicts, for a frame of position bytes with its fcs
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

  assign header_complete = at_least({4'd0, position}, 16'd48);
  assign end_ignored     = (at_least({4'd0, position}, 16'd18) && ethertype_bad) ||
                           (at_least({4'd0, position}, 16'd28) && protocol_bad);
  assign end_truncated   = !header_complete || frame_short;
  assign end_malformed   = header_malformed || !request_ok || request_malformed;
  assign end_fcs_bad     = crc != CRC32_RESIDUE || error_seen;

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

  // payload bytes counted down from the UDP length
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      payload_active <= 1'b0;
    else if (state != FRAME)
      payload_active <= 1'b0;
    else if (take && position == 12'd41)
      payload_active <= FEED && payload_len != '0;
    else if (take && payload_final)
      payload_active <= 1'b0;

  always_ff @(posedge clk)
    if (take && position == 12'd41) begin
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
  end

  // The entry is chosen by position alone, because it is pushed only at the
  // two header positions and, on the feed port, at payload words, which never
  // fall on them.
  always_comb begin
    frame_entry.kind = ENTRY_HEADER;
    frame_entry.aux  = 4'd0;
    frame_entry.data = address_fields;
    if (in_field(header_position, 45, 45)) begin
      frame_entry.aux  = 4'd1;
      frame_entry.data = check_fields;
    end else if (FEED && !in_field(header_position, 38, 38)) begin
      frame_entry.kind = ENTRY_DATA;
      frame_entry.aux  = 4'b0111;
      frame_entry.data = payload_word_next;
    end

    frame_push = take && (in_field(header_position, 38, 38) || in_field(header_position, 45, 45)) ||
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

  assign push_accepted = push_valid && !sequence_active && fifo_ready;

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
      if (take && position == 12'd42)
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

  assign sequence_free = !sequence_active || (sequence_index == 2'd3 && fifo_ready);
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
      if (sequence_active && fifo_ready) begin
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
  assign fifo_valid = sequence_active || push_valid;
  assign fifo_entry = sequence_active ? sequence_entry[sequence_index] : push_entry;

endmodule
