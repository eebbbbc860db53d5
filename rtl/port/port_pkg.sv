package port_pkg;

  // rx crossing entries
  localparam int ENTRY_W = 70;

  typedef enum logic [1:0] {
    ENTRY_HEADER = 2'd0,
    ENTRY_DATA   = 2'd1,
    ENTRY_END    = 2'd2
  } entry_kind_e;

  typedef struct packed {
    entry_kind_e kind;
    logic [3:0]  aux;
    logic [63:0] data;
  } rx_entry_t;

  // aux 0
  typedef struct packed {
    logic [47:0] dst_mac;
    logic [15:0] udp_dst;
  } header_address_t;

  // aux 1
  typedef struct packed {
    logic [31:0] dst_ip;
    logic [15:0] payload_len;
    logic        spare;
    logic        address_ok;
    logic [retx_pkg::SESSION_W-1:0] session;
    logic        session_ok;
    logic        ignored;
    logic        malformed;
    logic        request_ok;
  } header_check_t;

  typedef struct packed {
    logic [15:0] count;
    logic [15:0] session;
    logic [7:0]  dropped;
    logic [15:0] spare;
    logic        fcs_bad;
    logic        truncated;
    logic        ignored;
    logic        malformed;
    logic        overflow;
    logic        header_complete;
    logic [1:0]  spare_flags;
  } frame_end_t;

  // tx crossing entries
  typedef struct packed {
    logic                  cancel;
    retx_pkg::tx_desc_t    desc;
  } tx_command_t;

  // egress cap round trip
  // Every client port reaches the cap through the same number of link stages
  // in each direction, so a decision starts its frame the same number of TX
  // cycles later on every port. CAP_ROUND_TRIP runs from a request in the
  // port's request register to its grant in the port's grant register, at the
  // soonest.
  localparam int CAP_LINK_STAGES = 2;
  localparam int CAP_ROUND_TRIP  = 2 * CAP_LINK_STAGES + 3;

  typedef struct packed {
    logic                        first_valid;
    logic                        cont_valid;
    logic [retx_pkg::SLOT_W-1:0] first_slot;
    logic [retx_pkg::SLOT_W-1:0] cont_slot;
    logic [retx_pkg::LEN_W-1:0]  first_bytes;
    logic [retx_pkg::LEN_W-1:0]  cont_bytes;
  } cap_request_t;

  typedef struct packed {
    logic                        valid;
    logic                        first;
    logic [retx_pkg::SLOT_W-1:0] slot;
    logic [retx_pkg::LEN_W-1:0]  bytes;
    logic                        negative;
  } cap_grant_t;

  // hold events from a client port's receive side
  typedef struct packed {
    logic                           raise;
    logic                           fail;
    logic [retx_pkg::SESSION_W-1:0] session;
  } rx_hold_t;

  // hold events into a port's TX side, one TX cycle each
  typedef struct packed {
    logic                           release_valid;
    logic [retx_pkg::SESSION_W-1:0] release_session;
    logic                           raise;
    logic                           fail;
    logic [retx_pkg::SESSION_W-1:0] session;
  } hold_event_t;

  // A compare with a constant written out bit by bit maps to a few LUTs,
  // where a magnitude compare would take a carry chain.
  function automatic logic at_least(input logic [15:0] value, input logic [15:0] bound);
    logic above;
    above = 1'b1;
    for (int i = 0; i < 16; i++)
      above = bound[i] ? value[i] && above : value[i] || above;
    return above;
  endfunction

  localparam logic [31:0] CRC32_INIT    = 32'hFFFF_FFFF;
  localparam logic [31:0] CRC32_RESIDUE = 32'hDEBB_20E3;

  // reflected CRC-32, least significant bit first as on the wire
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next;
    next = crc;
    for (int i = 0; i < 8; i++)
      next = (next >> 1) ^ ((next[0] ^ data[i]) ? 32'hEDB8_8320 : 32'h0);
    return next;
  endfunction

endpackage
