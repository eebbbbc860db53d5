#pragma once

#include <array>
#include <cstdint>
#include <map>
#include <string>
#include <vector>

namespace retx {

using u8 = uint8_t;
using u16 = uint16_t;
using u32 = uint32_t;
using u64 = uint64_t;
using i64 = int64_t;
using Bytes = std::vector<u8>;

constexpr i64 NEVER = INT64_MAX / 4;
constexpr int PORTS = 6;
constexpr int SESSIONS = 1024;
constexpr int INDEX_ENTRIES = 16384;
constexpr u64 HISTORY_BYTES = 4194304;
constexpr u64 HISTORY_GUARD = 65536;
constexpr int SCAN_LIMIT = 64;
constexpr int READERS = 8;
constexpr int WIRE_EXTRA = 24;
constexpr i64 CAP_WINDOW_NS = 100000;
constexpr i64 CAP_WINDOW_BYTES = 50000 + 1538;
constexpr i64 LATENCY_LIMIT_NS = 10000;
// first frames of one port kept in request order while waiting for dispatch
constexpr int ORDERED_FIRST_FRAMES = 8;

// The egress cap level is kept in half bytes, so that its refill of 4 bytes per 8 ns TX cycle adds one a
// nanosecond. The ceiling is 3 bytes.
constexpr i64 CAP_CEILING = 6;

// register map
constexpr u32 REG_ID = 0x0000;
constexpr u32 REG_STATUS = 0x0004;
constexpr u32 REG_RESET_CTRL = 0x0008;
constexpr u32 REG_SERVER_IP = 0x0010;
constexpr u32 REG_UDP_PORTS = 0x0014;
constexpr u32 REG_MAX_FEED_PAYLOAD = 0x0018;
constexpr u32 REG_PORT_MAC = 0x0020;
constexpr u32 REG_SESS_INDEX = 0x0100;
constexpr u32 REG_SESS_CFG = 0x0104;
constexpr u32 REG_SESS_RATE = 0x0108;
constexpr u32 REG_SESS_DEPTH = 0x010C;
constexpr u32 REG_SESS_COMMIT = 0x0110;
constexpr u32 REG_MDIO_CMD = 0x0200;
constexpr u32 REG_PHY_RESET = 0x0204;
constexpr u32 REG_TRACE = 0x0400;
constexpr u32 REG_TRACE_READ_INDEX = 0x0430;
constexpr u32 REG_TRACE_DATA = 0x0440;
constexpr u32 REG_COUNTER = 0x1000;
constexpr u32 ID_VALUE = 0x52545831;

// byte utilities
u32 crc32(const u8 *data, size_t length);
u16 ip_checksum(const u8 *data, size_t length);
void put_be(Bytes &out, u64 value, int bytes);
u64 get_be(const Bytes &in, size_t offset, int bytes);
Bytes append_fcs(Bytes frame);
bool fcs_ok(const Bytes &frame_with_fcs);
std::string hex_bytes(const Bytes &bytes, size_t offset, size_t count);
std::vector<std::string> split_words(const std::string &line);
bool parse_u64(const std::string &text, u64 &value);
bool parse_time(const std::string &text, i64 &ns);
bool parse_mac(const std::string &text, u64 &mac);
bool parse_ip(const std::string &text, u32 &ip);
std::string format_time(i64 ns);
bool make_directories(const std::string &path);

// configuration as written through the register bank
struct SessionConfig {
  bool enable = false;
  int port = 0;
  int size_limit = 0;
  u32 rate = 0;
  u32 depth = 0;
};

struct GlobalConfig {
  u32 server_ip = 0;
  u16 server_udp = 0;
  u16 feed_udp = 0;
  int max_feed_payload = 1450;
  std::array<u64, PORTS> mac{};
};

struct Tolerances {
  i64 log = 5000;
  i64 accept = 3000;
  i64 settle = 10000;
  i64 reset = 20000;
  i64 link = 20000;
  i64 counter = 20000;
  i64 tail = 200000;
};

struct HostOp {
  char kind = 'W';
  i64 time = 0;
  u32 address = 0;
  u32 data = 0;
  i64 duration = 0;
  int expect_kind = 0;
  u32 expect_value = 0;
  std::string expect_name;
  int trace = -1;
  int readout = -1;
  std::string timed;
};

struct PortEvent {
  char kind = 'P';
  i64 time = 0;
  Bytes bytes;
  int error_index = -1;
  i64 duration = 0;
  std::string timed;
};

// a bit error planted in one history word by the testbench
struct MemoryError {
  i64 time = 0;
  u64 word = 0;
  u64 mask_low = 0;
  u32 mask_high = 0;
  u64 seq = 0;
  int bits = 0;
};

// one trace capture: its arming, trigger and stop requests and the readout of its entries
struct TraceCapture {
  i64 arm = 0;
  int pre = 0;
  std::array<u32, 4> value{};
  std::array<u32, 4> mask{};
  bool match = false;
  i64 trigger = NEVER;
  i64 stop = NEVER;
  i64 dump = NEVER;
  int first = 0;
  int last = -1;
  int status_op = -1;
  int index_op = -1;
  int entry_op = -1;
};

struct Throughput {
  i64 from = 0;
  i64 to = 0;
  double bits_per_second = 0;
};

// TX cycles, relative to a request's last byte, in which a busy port's MAC must have come free
struct PhaseSweep {
  int port = 0;
  i64 low = 0;
  i64 high = 0;
  i64 step = 8;
};

struct Scenario {
  std::string name;
  u32 seed = 1;
  i64 end = 0;
  i64 ready = 0;
  Tolerances tolerance;
  std::vector<HostOp> host;
  std::array<std::vector<PortEvent>, PORTS> port;
  std::vector<std::string> clocks;
  std::vector<MemoryError> memory;
  std::vector<TraceCapture> traces;
  std::map<std::string, int> counter_index;
  std::vector<Throughput> throughput;
  std::vector<PhaseSweep> sweeps;
  std::vector<i64> readouts;
};

bool load_scenario(const std::string &path, Scenario &scenario, std::string &error);
std::vector<std::string> host_lines(const Scenario &scenario);
std::vector<std::string> port_lines(const Scenario &scenario, int port);
std::vector<std::string> memory_lines(const Scenario &scenario);
bool write_events(const Scenario &scenario, const std::string &directory, std::string &error);

// frame contents
enum class FrameClass { FEED, REQUEST, IGNORED, MALFORMED, FCS };

struct Request {
  int port = 0;
  u64 reply_mac = 0;
  u32 reply_ip = 0;
  u16 reply_udp = 0;
  int session = 0;
  u32 id = 0;
  u64 first = 0;
  u32 count = 0;
};

struct Classified {
  FrameClass kind = FrameClass::IGNORED;
  Bytes payload;
  Request request;
};

Classified classify_frame(const Bytes &frame_with_fcs, bool receive_error, int port, const GlobalConfig &config);

struct Datagram {
  bool status = false;
  int reason = 0;
  u64 first = 0;
  u32 count = 0;
  bool first_flag = false;
  bool last_flag = false;
  std::vector<int> records;
};

struct Reply {
  int session = 0;
  int port = 0;
  u64 reply_mac = 0;
  u32 reply_ip = 0;
  u16 reply_udp = 0;
  u32 id = 0;
};

Bytes build_response(const Reply &reply, const GlobalConfig &config, const Datagram &datagram,
                     const std::vector<Bytes> &record_bytes);

// history, with the uncertainty of hardware timing
struct Record {
  u64 seq = 0;
  Bytes bytes;
  u64 maddr = 0;
  i64 frame_start = 0;
  i64 frame_end = 0;
  i64 visible_early = 0;
  i64 visible_late = 0;
  bool certain = true;
  bool lost_possible = false;
  int epoch = 0;
  i64 kill_possible = NEVER;
  i64 kill_certain = NEVER;
  i64 dispatch_kill_possible = NEVER;
  i64 dispatch_kill_certain = NEVER;
  i64 damaged = NEVER;
};

struct Window {
  i64 low = 0;
  i64 high = 0;
};

class History {
 public:
  std::vector<Record> records;
  std::vector<Window> core_windows;
  std::vector<Window> sram_windows;

  void add(const Record &record);
  void finish();

  const Record *record_for(u64 seq, i64 low, i64 high) const;
  bool chaos(i64 low, i64 high) const;
  bool sram_overlap(i64 low, i64 high) const;
  bool can_ok(u64 seq, i64 low, i64 high, bool dispatch = false) const;
  bool certain_ok(u64 seq, i64 low, i64 high) const;
  bool can_not_yet(u64 seq, i64 low, i64 high) const;
  bool can_missing(u64 seq, i64 low, i64 high) const;
  bool can_error(u64 seq, i64 low, i64 high) const;
  bool can_be_newest(u64 seq, i64 low, i64 high) const;
  bool damaged(u64 seq, i64 time) const;
  bool newest_possible(i64 high, u64 &seq) const;
  int epoch_at(i64 time) const;

  // deterministic view for the emulator
  bool newest_at(i64 time, u64 &seq) const;
  bool ok_at(u64 seq, i64 time, bool dispatch = false) const;

 private:
  std::map<u64, std::vector<int>> by_seq;
};

struct Range {
  Reply reply;
  u64 next = 0;
  u64 last = 0;
  int size_limit = 0;
};

// the history as the server holds it: 4 MB of packed records, the tagged index and the frontier
class HistoryImage {
 public:
  explicit HistoryImage(const History &history);
  void advance(i64 time);
  Datagram build(const Range &range, std::vector<Bytes> &record_bytes) const;
  int lookup(u64 seq, u64 &maddr, u32 &run) const;
  bool intact(u64 maddr, u64 span) const;

 private:
  const History &history;
  std::vector<u8> buffer;
  std::vector<u64> index;
  size_t published = 0;
  int epoch = 0;
  bool any = false;
  u64 newest = 0;
  u64 frontier = 0;
  i64 now = 0;
  u8 byte_at(u64 maddr) const { return buffer[maddr % HISTORY_BYTES]; }
};

Datagram build_datagram(const History &history, const Range &range, i64 time);
bool validate_datagram(const History &history, const Range &range, i64 low, i64 high, Datagram &datagram,
                       std::string &reason);
bool parse_response(const Bytes &frame, Datagram &datagram, Reply &reply, std::string &error);

// model of one run: configuration timeline, frames, logger, requests
struct AcceptedRequest {
  Request request;
  i64 end = 0;
  bool optional = false;
  int index = 0;
};

struct CounterTrack {
  std::vector<i64> certain;
  std::vector<i64> possible;
};

struct RxTime {
  i64 start = 0;
  i64 end = 0;
};

struct TxFrame;

class Model {
 public:
  const Scenario *scenario = nullptr;
  History history;
  std::vector<std::pair<i64, GlobalConfig>> global_history;
  std::array<std::vector<std::pair<i64, SessionConfig>>, SESSIONS> session_history;
  std::array<std::vector<AcceptedRequest>, SESSIONS> requests;
  std::vector<Window> tx_windows;
  std::array<std::vector<Window>, PORTS> port_down;
  std::vector<Window> usb_windows;
  std::map<std::string, CounterTrack> counters;
  std::vector<std::string> notes;

  bool run(const Scenario &scenario, const std::array<std::vector<RxTime>, PORTS> &rx_times, i64 log_latency_low,
           i64 log_latency_high, std::string &error);
  GlobalConfig global_at(i64 time) const;
  SessionConfig session_at(int session, i64 time) const;
  bool global_changed(i64 low, i64 high) const;
  bool session_changed(int session, i64 low, i64 high) const;
  std::vector<i64> commits(int session) const;
  void count(const std::string &name, i64 time, bool certain);
  bool counter_range(const std::string &name, i64 low, i64 high, i64 &minimum, i64 &maximum) const;
  bool frame_counter(const std::string &name, const std::vector<TxFrame> &tx, i64 low, i64 high,
                     i64 &minimum, i64 &maximum) const;
  bool ecc_counter(bool corrected, const std::vector<TxFrame> &tx, i64 low, i64 high, i64 &minimum,
                   i64 &maximum) const;
  bool quiet_counter(const std::string &name, i64 low, i64 high, i64 &minimum, i64 &maximum) const;
};

// testbench logs
struct TxFrame {
  int port = 0;
  i64 start = 0;
  i64 end = 0;
  Bytes bytes;
  int line = 0;
};

struct HostRead {
  i64 time = 0;
  u32 address = 0;
  u32 value = 0;
};

struct Logs {
  std::vector<TxFrame> tx;
  std::array<std::vector<RxTime>, PORTS> rx;
  std::vector<HostRead> reads;
  std::vector<std::string> tb_errors;
};

bool read_logs(const std::string &directory, Logs &logs, std::vector<std::string> &errors);
bool write_logs(const std::string &directory, const Logs &logs, std::string &error);

// intervals in which the egress cap level, replayed from starts in time order, is negative
std::vector<Window> cap_negative_windows(const std::vector<const TxFrame *> &starts);

int run_checker(const std::string &scenario_path, const std::string &event_directory, const std::string &log_directory,
                std::string &summary, bool quiet);
bool emulate(const Scenario &scenario, Logs &logs, std::string &error, u64 jitter = 0);
void check_traces(const Scenario &scenario, const Model &model, const Logs &logs,
                  const std::vector<const HostRead *> &answers, std::vector<std::string> &failures,
                  std::string &summary);
void emulate_trace(const Scenario &scenario, const Model &model, const Logs &logs, const TraceCapture &capture,
                   u32 &status, u32 &trigger_index, std::vector<std::array<u32, 4>> &held);

}  // namespace retx
