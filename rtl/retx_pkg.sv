package retx_pkg;

  // sizes
  localparam int SESSIONS      = 1024;
  localparam int SESSION_W     = 10;
  localparam int PORTS         = 6;
  localparam int PORT_W        = 3;
  localparam int CLIENT_PORTS  = 5;
  localparam int READERS       = 8;
  localparam int READER_W      = 3;
  localparam int SLOTS         = 4;
  localparam int SLOT_W        = 2;
  localparam int SLOT_WORDS    = 256;
  localparam int SLOT_ADDR_W   = 8;
  localparam int TX_SOURCES    = READERS + 1;
  localparam int TX_SOURCE_W   = 4;

  // history and index
  localparam int INDEX_ENTRIES = 16384;
  localparam int INDEX_W       = 14;
  localparam int HIST_BYTES    = 4194304;
  localparam int HIST_WORDS    = 524288;
  localparam int WADDR_W       = 19;
  localparam int BANK_ADDR_W   = 18;
  localparam int MADDR_W       = 25;
  localparam int ECC_W         = 72;
  localparam int TAG_W         = 8;

  // time and lengths
  localparam int TIME_W        = 24;
  localparam int LEN_W         = 11;
  localparam int CORE_CYCLES_PER_US = 50;

  // protocol
  localparam int FRAME_HDR_BYTES  = 42;
  localparam int RESP_HDR_BYTES   = 20;
  localparam int REQ_BYTES        = 20;
  localparam int MIN_FEED_PAYLOAD = 8;
  localparam int MAX_FEED_PAYLOAD = 1450;
  localparam int MAX_UDP_PAYLOAD  = 1472;
  localparam int WIRE_EXTRA       = 24;
  localparam int SCAN_LIMIT       = 64;
  localparam int NUM_COUNTERS     = 8 * PORTS + 16 + 16 + 8 * READERS;
  localparam int COUNTER_STEP_W   = 16;

  localparam logic [7:0] PROTO_VERSION = 8'h01;
  localparam logic [7:0] TYPE_REQUEST  = 8'h01;
  localparam logic [7:0] TYPE_DATA     = 8'h02;
  localparam logic [7:0] TYPE_STATUS   = 8'h03;

  localparam logic [15:0] FLAG_FIRST = 16'h0001;
  localparam logic [15:0] FLAG_LAST  = 16'h0002;

  typedef enum logic [3:0] {
    REASON_NONE     = 4'd0,
    REASON_NOT_YET  = 4'd1,
    REASON_MISSING  = 4'd2,
    REASON_ERROR    = 4'd3,
    REASON_TOO_LARGE = 4'd4
  } reason_e;

  // index lookup verdict
  typedef enum logic [1:0] {
    AVAIL_OK      = 2'd0,
    AVAIL_NOT_YET = 2'd1,
    AVAIL_MISSING = 2'd2,
    AVAIL_LOST    = 2'd3
  } avail_e;

  // static configuration from the register bus
  typedef struct packed {
    logic [31:0]               server_ip;
    logic [15:0]               server_udp;
    logic [15:0]               feed_udp;
    logic [LEN_W-1:0]          max_feed_payload;
    logic [PORTS-1:0][47:0]    port_mac;
  } cfg_t;

  // request from a client port's field extractor
  typedef struct packed {
    logic [PORT_W-1:0]    port;
    logic [47:0]          src_mac;
    logic [31:0]          src_ip;
    logic [15:0]          src_udp;
    logic [SESSION_W-1:0] session;
    logic [31:0]          request_id;
    logic [63:0]          first_seq;
    logic [15:0]          count;
  } req_desc_t;

  // a held descriptor leaves its port in beats, lowest bits first
  localparam int REQ_BEAT_W = 56;
  localparam int REQ_BEATS  = ($bits(req_desc_t) + REQ_BEAT_W - 1) / REQ_BEAT_W;

  // request as the trace records it
  typedef struct packed {
    logic [PORT_W-1:0]    port;
    logic [SESSION_W-1:0] session;
    logic [15:0]          request_id;
    logic [34:0]          first_seq;
    logic [15:0]          count;
  } req_event_t;

  // one datagram for a range reader
  typedef struct packed {
    logic [SESSION_W-1:0] session;
    logic [3:0]           generation;
    logic [PORT_W-1:0]    port;
    logic [SLOT_W-1:0]    slot;
    logic                 first;
    logic [LEN_W-1:0]     size_limit;
    logic [47:0]          reply_mac;
    logic [31:0]          reply_ip;
    logic [15:0]          reply_udp;
    logic [31:0]          request_id;
    logic [63:0]          next_seq;
    logic [63:0]          last_seq;
    logic [LEN_W-1:0]     budget;
  } job_t;

  // a range reader's result for the datagram it built
  typedef struct packed {
    logic [SESSION_W-1:0] session;
    logic [3:0]           generation;
    logic [PORT_W-1:0]    port;
    logic [SLOT_W-1:0]    slot;
    logic                 first;
    logic                 status;
    logic [LEN_W-1:0]     frame_len;
    logic [63:0]          frame_seq;
    logic [63:0]          next_seq;
    logic                 range_done;
    reason_e              reason;
    logic [15:0]          count;
    logic [LEN_W-1:0]     bytes;
    logic [15:0]          tail;
    logic                 urgent;
    logic                 cut;
  } done_t;

  // hand-off of a complete frame in a TX slot
  typedef struct packed {
    logic [SLOT_W-1:0]    slot;
    logic                 first;
    logic [SESSION_W-1:0] session;
    logic [LEN_W-1:0]     frame_len;
    logic [TIME_W-1:0]    earliest_us;
  } tx_desc_t;

  typedef enum logic [1:0] {
    TXE_START     = 2'd0,
    TXE_DONE      = 2'd1,
    TXE_CANCELLED = 2'd2
  } txe_kind_e;

  // event from a port's TX side
  typedef struct packed {
    txe_kind_e            kind;
    logic [SLOT_W-1:0]    slot;
    logic [SESSION_W-1:0] session;
    logic [LEN_W-1:0]     wire_bytes;
    logic [TIME_W-1:0]    start_us;
  } tx_event_t;

  // widest step that each counter's source can add in one cycle, in bits
  function automatic int counter_step_bits(input int index);
    int unit_index;
    unit_index = index % 8;
    if (index < 8 * PORTS)
      return unit_index == 6 ? LEN_W : unit_index == 4 ? 9 : 1;
    if (index < 8 * PORTS + 16) begin
      unit_index = index - 8 * PORTS;
      return unit_index == 8 || unit_index == 9 || unit_index == 11 || unit_index == 12 || unit_index >= 14 ? 2 : 1;
    end
    if (index < 8 * PORTS + 32) begin
      unit_index = index - 8 * PORTS - 16;
      return unit_index == 6 || unit_index == 8 ? 3 : 1;
    end
    return unit_index == 1 ? 16 : 1;
  endfunction

  function automatic logic [LEN_W-1:0] wire_bytes_of(input logic [LEN_W-1:0] frame_len);
    return frame_len + LEN_W'(WIRE_EXTRA);
  endfunction

endpackage
