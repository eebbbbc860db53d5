package session_pkg;

  import retx_pkg::*;

  localparam int WHEEL_SLOTS   = 1024;
  localparam int WHEEL_REACH   = 1000;
  localparam int LEVEL_W       = 30;
  localparam int SLOT_ENTRIES  = CLIENT_PORTS * SLOTS;
  localparam int ENTRY_W       = 5;
  localparam int CONT_FRAMES   = 2;
  localparam int FIRST_BUILDS  = 2;
  localparam int WIRE_AT_LIMIT = FRAME_HDR_BYTES + WIRE_EXTRA;

  typedef struct packed {
    logic        enable;
    logic [2:0]  port;
    logic [10:0] size_limit;
    logic [15:0] rate;
    logic [19:0] depth;
    logic [16:0] inverse;
    logic [3:0]  shift;
  } session_cfg_t;

  typedef struct packed {
    logic        pending;
    logic        first;
    logic        in_flight;
    logic        first_wait;
    logic        listed;
    logic        due;
    logic        in_wheel;
    logic [3:0]  generation;
    logic [10:0] wait_len;
  } session_flags_t;

  typedef struct packed {
    logic [47:0] reply_mac;
    logic [31:0] reply_ip;
    logic [15:0] reply_udp;
    logic [31:0] request_id;
    logic [15:0] last_low;
  } session_request_t;

  typedef enum logic [3:0] {
    OP_START,
    OP_TX_DONE,
    OP_CANCELLED,
    OP_READER,
    OP_ACCEPT,
    OP_DISPATCH,
    OP_PROVISION,
    OP_EVALUATE,
    OP_REFRESH,
    OP_DROP,
    OP_TX_DOWN,
    OP_RECOVER
  } op_kind_e;

  typedef struct packed {
    logic [2:0] port;
    tx_event_t  tx_event;
    logic [2:0] reader;
    logic [1:0] index;
    logic       first;
    logic [ENTRY_W-1:0] entry;
  } op_arg_t;

  typedef struct packed {
    logic                 valid;
    op_kind_e             kind;
    logic [SESSION_W-1:0] session;
    op_arg_t              arg;
  } op_t;

  typedef enum logic [2:0] {
    SLOT_FREE,
    SLOT_BUILD,
    SLOT_READY,
    SLOT_START,
    SLOT_CANCEL,
    SLOT_RECOVER
  } slot_state_e;

  typedef struct packed {
    slot_state_e          state;
    slot_state_e          prior;
    logic                 stale;
    logic                 first;
    logic                 handed;
    logic                 charged;
    logic                 queued;
    logic                 recover_issued;
    logic [SESSION_W-1:0] session;
    logic [3:0]           generation;
    logic [LEN_W-1:0]     frame_len;
    logic [63:0]          frame_seq;
  } slot_entry_t;

  // tag that rides the side pipe with a hand-off or a wheel insertion
  typedef struct packed {
    logic                 handoff;
    logic [2:0]           port;
    logic [SLOT_W-1:0]    slot;
    logic                 first;
    logic [SESSION_W-1:0] session;
    logic [LEN_W-1:0]     frame_len;
  } side_tag_t;

  // round robin: the lowest candidate above the last winner, else the lowest candidate
  function automatic logic [2:0] round_robin(input logic [7:0] candidates, input logic [2:0] last);
    logic [7:0] above;
    above       = candidates & ~((8'd2 << last) - 8'd1);
    round_robin = '0;
    for (int index = 7; index >= 0; index--)
      if (candidates[index])
        round_robin = 3'(index);
    if (above != '0)
      for (int index = 7; index >= 0; index--)
        if (above[index])
          round_robin = 3'(index);
  endfunction

endpackage
