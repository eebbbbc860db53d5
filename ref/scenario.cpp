#include "retx_ref.hpp"

#include <algorithm>
#include <cstdio>
#include <fstream>
#include <set>

namespace retx {

namespace {

struct Random {
  u64 state;
  explicit Random(u64 seed) : state(seed * 0x9E3779B97F4A7C15ull + 1) {}
  u64 next() {
    u64 value = (state += 0x9E3779B97F4A7C15ull);
    value = (value ^ (value >> 30)) * 0xBF58476D1CE4E5B9ull;
    value = (value ^ (value >> 27)) * 0x94D049BB133111EBull;
    return value ^ (value >> 31);
  }
  u64 between(u64 low, u64 high) { return high <= low ? low : low + next() % (high - low + 1); }
};

struct Line {
  std::string file;
  int number = 0;
  std::vector<std::string> words;
};

struct SessionDecl {
  SessionConfig config;
  bool declared = false;
  u64 client_mac = 0;
  u32 client_ip = 0;
  u16 client_udp = 0;
};

struct FeedSent {
  i64 time;
  u64 seq;
  size_t size;
};

struct Builder {
  Scenario &scenario;
  std::string error;
  i64 host_gap = 400;
  i64 host_start = 30000;
  GlobalConfig config;
  bool max_feed_declared = false;
  u64 feed_source_mac = 0x02FE00000001ull;
  u64 feed_dest_mac = 0x01005E000001ull;
  u32 feed_source_ip = 0x0A090001;
  u32 feed_dest_ip = 0xEF000001;
  u16 feed_source_udp = 4000;
  std::array<SessionDecl, SESSIONS> sessions;
  std::vector<int> initial_sessions;
  u64 next_feed_seq = 1;
  u32 next_request_id = 1;
  std::vector<FeedSent> feed_sent;
  std::vector<Line> lines;

  explicit Builder(Scenario &target) : scenario(target) {
    config.server_ip = 0x0A000001;
    config.server_udp = 9000;
    config.feed_udp = 5000;
    for (int p = 0; p < PORTS; p++) config.mac[p] = 0x020000000000ull | u64(p);
  }

  bool fail(const Line &line, const std::string &message) {
    if (error.empty())
      error = line.file + ":" + std::to_string(line.number) + ": " + message;
    return false;
  }

  bool read_file(const std::string &path, int depth) {
    std::ifstream input(path);
    if (!input) {
      error = "cannot open " + path;
      return false;
    }
    std::string text;
    int number = 0;
    while (std::getline(input, text)) {
      number++;
      size_t hash = text.find('#');
      if (hash != std::string::npos) text.resize(hash);
      Line line{path, number, split_words(text)};
      if (line.words.empty()) continue;
      if (line.words[0] == "include") {
        if (line.words.size() != 2 || depth > 4) return fail(line, "bad include");
        std::string base = path.substr(0, path.find_last_of('/') + 1);
        std::string target = line.words[1][0] == '/' ? line.words[1] : base + line.words[1];
        if (!read_file(target, depth + 1)) return false;
        continue;
      }
      lines.push_back(line);
    }
    return true;
  }

  // key value access on a statement
  bool find(const Line &line, const std::string &key, std::string &value, size_t skip = 1) {
    for (size_t i = skip; i + 1 < line.words.size(); i++)
      if (line.words[i] == key) {
        value = line.words[i + 1];
        return true;
      }
    return false;
  }

  // "timed EDGE:DOMAIN" holds a frame or host operation for the next reset or release of a domain after its time
  bool timed_edge(const Line &line, std::string &timed) {
    std::string text;
    timed.clear();
    if (!find(line, "timed", text)) return true;
    size_t colon = text.find(':');
    std::string edge = text.substr(0, colon), domain = colon == std::string::npos ? "" : text.substr(colon + 1);
    static const std::vector<std::string> domains = {"core", "sram", "tx", "usb", "rx0", "rx1", "rx2", "rx3", "rx4", "rx5"};
    if ((edge != "reset" && edge != "release") || std::find(domains.begin(), domains.end(), domain) == domains.end())
      return fail(line, "timed needs reset:DOMAIN or release:DOMAIN");
    timed = domain + " " + edge;
    return true;
  }

  bool has(const Line &line, const std::string &key) {
    return std::find(line.words.begin() + 1, line.words.end(), key) != line.words.end();
  }

  bool number(const Line &line, const std::string &text, u64 &value) {
    if (!parse_u64(text, value)) return fail(line, "bad number '" + text + "'");
    return true;
  }

  bool time_value(const Line &line, const std::string &text, i64 &ns) {
    if (text.rfind("ready", 0) == 0) {
      i64 offset = 0;
      if (text.size() > 5) {
        if (text[5] != '+' || !parse_time(text.substr(6), offset)) return fail(line, "bad time '" + text + "'");
      }
      ns = scenario.ready + offset;
      return true;
    }
    if (!parse_time(text, ns)) return fail(line, "bad time '" + text + "' (use ns, us or ms)");
    return true;
  }

  bool range_value(const Line &line, const std::string &text, u64 &low, u64 &high) {
    size_t dots = text.find("..");
    if (dots == std::string::npos) {
      if (!number(line, text, low)) return false;
      high = low;
      return true;
    }
    if (!number(line, text.substr(0, dots), low) || !number(line, text.substr(dots + 2), high)) return false;
    if (high < low) return fail(line, "empty range '" + text + "'");
    return true;
  }

  // rate in 1/256 byte per microsecond, or with a bit rate unit
  bool rate_value(const Line &line, const std::string &text, u64 &rate) {
    static const std::pair<const char *, double> units[] = {{"Gbps", 1e9}, {"Mbps", 1e6}, {"kbps", 1e3}};
    for (const auto &unit : units) {
      std::string suffix = unit.first;
      if (text.size() > suffix.size() && text.compare(text.size() - suffix.size(), suffix.size(), suffix) == 0) {
        double value;
        try {
          value = std::stod(text.substr(0, text.size() - suffix.size()));
        } catch (...) {
          return fail(line, "bad rate '" + text + "'");
        }
        rate = u64(value * unit.second / 31250.0 + 0.5);
        return true;
      }
    }
    return number(line, text, rate);
  }

  double bits_per_second(const Line &line, const std::string &text) {
    u64 units = 0;
    if (!rate_value(line, text, units)) return 0;
    return double(units) * 31250.0;
  }

  void write(i64 time, u32 address, u32 data) {
    HostOp op;
    op.kind = 'W';
    op.time = time;
    op.address = address;
    op.data = data;
    scenario.host.push_back(op);
  }

  i64 write_session(i64 time, int session) {
    const SessionConfig &config = sessions[session].config;
    write(time, REG_SESS_INDEX, u32(session));
    write(time + host_gap, REG_SESS_CFG, (config.enable ? 0x80000000u : 0) | (u32(config.port & 7) << 24) |
                                             u32(config.size_limit & 0x7FF));
    write(time + 2 * host_gap, REG_SESS_RATE, config.rate & 0xFFFF);
    write(time + 3 * host_gap, REG_SESS_DEPTH, config.depth & 0xFFFFF);
    write(time + 4 * host_gap, REG_SESS_COMMIT, 1);
    return time + 5 * host_gap;
  }

  i64 write_globals(i64 time) {
    write(time, REG_SERVER_IP, config.server_ip);
    time += host_gap;
    write(time, REG_UDP_PORTS, (u32(config.feed_udp) << 16) | config.server_udp);
    time += host_gap;
    if (max_feed_declared) {
      write(time, REG_MAX_FEED_PAYLOAD, u32(config.max_feed_payload));
      time += host_gap;
    }
    for (int p = 0; p < PORTS; p++) {
      write(time, REG_PORT_MAC + 8 * p, u32(config.mac[p] >> 32));
      write(time + host_gap, REG_PORT_MAC + 8 * p + 4, u32(config.mac[p]));
      time += 2 * host_gap;
    }
    return time;
  }

  i64 write_initial(i64 time) {
    time = write_globals(time);
    for (int session : initial_sessions) time = write_session(time, session);
    return time;
  }

  Bytes feed_payload(u64 seq, size_t size) {
    Bytes payload;
    put_be(payload, seq, 8);
    Random random(scenario.seed ^ (seq * 0x100000001B3ull));
    while (payload.size() < size) payload.push_back(u8(random.next()));
    payload.resize(size);
    return payload;
  }

  Bytes udp_frame(u64 destination_mac, u64 source_mac, u32 source_ip, u32 destination_ip, u16 source_udp,
                  u16 destination_udp, const Bytes &payload) {
    Bytes frame;
    put_be(frame, destination_mac, 6);
    put_be(frame, source_mac, 6);
    put_be(frame, 0x0800, 2);
    put_be(frame, 0x4500, 2);
    put_be(frame, 28 + payload.size(), 2);
    put_be(frame, 0, 2);
    put_be(frame, 0x4000, 2);
    put_be(frame, 0x4011, 2);
    put_be(frame, 0, 2);
    put_be(frame, source_ip, 4);
    put_be(frame, destination_ip, 4);
    u16 checksum = ip_checksum(frame.data() + 14, 20);
    frame[24] = u8(checksum >> 8);
    frame[25] = u8(checksum);
    put_be(frame, source_udp, 2);
    put_be(frame, destination_udp, 2);
    put_be(frame, 8 + payload.size(), 2);
    put_be(frame, 0, 2);
    frame.insert(frame.end(), payload.begin(), payload.end());
    while (frame.size() < 60) frame.push_back(0);
    return frame;
  }

  void fix_checksum(Bytes &frame) {
    frame[24] = frame[25] = 0;
    u16 checksum = ip_checksum(frame.data() + 14, 20);
    frame[24] = u8(checksum >> 8);
    frame[25] = u8(checksum);
  }

  // faults shared by feed and request frames; returns false for an unknown kind
  bool apply_fault(const std::string &kind, Bytes &frame, PortEvent &event) {
    if (kind == "badfcs") {
      frame = append_fcs(frame);
      frame[frame.size() - 1] ^= 0x5A;
      event.bytes = frame;
      return true;
    }
    if (kind == "rxer") {
      event.kind = 'G';
      event.error_index = int(frame.size() / 2);
    } else if (kind == "ethertype") {
      frame[12] = 0x86;
      frame[13] = 0xDD;
    } else if (kind == "proto") {
      frame[23] = 6;
      fix_checksum(frame);
    } else if (kind == "udpport") {
      frame[37] ^= 0x01;
    } else if (kind == "mac") {
      frame[5] ^= 0x80;
    } else if (kind == "ip") {
      frame[33] ^= 0x01;
      fix_checksum(frame);
    } else if (kind == "csum") {
      frame[25] ^= 0x01;
    } else if (kind == "ipversion") {
      frame[14] = 0x46;
      fix_checksum(frame);
    } else if (kind == "fragment") {
      frame[20] = 0x20;
      fix_checksum(frame);
    } else if (kind == "udplen") {
      frame[39] += 2;
    } else if (kind == "version") {
      frame[42] = 0x02;
    } else if (kind == "type") {
      frame[43] = 0x02;
    } else if (kind == "session") {
      frame[44] = 0x04;
      frame[45] = 0x00;
    } else if (kind == "count0") {
      frame[58] = frame[59] = 0;
    } else {
      return false;
    }
    event.bytes = append_fcs(frame);
    return true;
  }

  bool add_feed(const Line &line, i64 time, u64 seq, size_t size, const std::string &fault) {
    if (size > 1472 || size < 1) return fail(line, "feed payload size out of range");
    Bytes payload = feed_payload(seq, size);
    Bytes frame = udp_frame(feed_dest_mac, feed_source_mac, feed_source_ip, feed_dest_ip, feed_source_udp,
                            config.feed_udp, payload);
    PortEvent event;
    event.time = time;
    if (fault.empty() || fault == "short" || fault == "long")
      event.bytes = append_fcs(frame);
    else if (!apply_fault(fault, frame, event))
      return fail(line, "unknown feed fault '" + fault + "'");
    scenario.port[0].push_back(event);
    if (fault.empty()) feed_sent.push_back({time + i64(event.bytes.size() + 8) * 8, seq, size});
    return true;
  }

  size_t fault_size(const std::string &fault, size_t size) {
    if (fault == "short") return 4;
    if (fault == "long") return size_t(config.max_feed_payload) + 1;
    return size;
  }

  bool statement_feed(const Line &line) {
    std::string text;
    i64 time;
    if (!find(line, "at", text) || !time_value(line, text, time)) return fail(line, "feed needs 'at TIME'");
    u64 seq = next_feed_seq, size = 100;
    if (find(line, "seq", text) && text != "next" && !number(line, text, seq)) return false;
    if (find(line, "size", text) && !number(line, text, size)) return false;
    std::string fault, timed;
    find(line, "fault", fault);
    if (!timed_edge(line, timed)) return false;
    if (!add_feed(line, time, seq, fault_size(fault, size), fault)) return false;
    scenario.port[0].back().timed = timed;
    if (fault.empty()) next_feed_seq = seq + 1;
    return true;
  }

  bool statement_feed_run(const Line &line, Random &random) {
    std::string text;
    i64 time;
    if (!find(line, "at", text) || !time_value(line, text, time)) return fail(line, "feed_run needs 'at TIME'");
    u64 seq = next_feed_seq, count = 0, size_low = 100, size_high = 100;
    if (find(line, "seq", text) && text != "next" && !number(line, text, seq)) return false;
    if (!find(line, "count", text) || !number(line, text, count)) return fail(line, "feed_run needs 'count N'");
    if (find(line, "size", text) && !range_value(line, text, size_low, size_high)) return false;
    double rate = 1e9;
    if (find(line, "rate", text)) rate = bits_per_second(line, text);
    if (rate <= 0) return fail(line, "bad rate");
    u64 skip_after = 0, skip = 0, duplicate_after = 0, fault_every = 0;
    if (find(line, "skip_after", text) && !number(line, text, skip_after)) return false;
    if (find(line, "skip", text) && !number(line, text, skip)) return false;
    if (find(line, "dup_after", text) && !number(line, text, duplicate_after)) return false;
    std::string fault;
    if (find(line, "fault", fault) && (!find(line, "every", text) || !number(line, text, fault_every) || !fault_every))
      return fail(line, "fault needs 'every N'");
    double clock = double(time);
    for (u64 i = 1; i <= count; i++) {
      size_t size = size_t(random.between(size_low, size_high));
      if (fault_every && i % fault_every == 0) {
        if (!add_feed(line, i64(clock), seq, fault_size(fault, size), fault)) return false;
        clock += double(std::max<size_t>(size + 42, 60) + WIRE_EXTRA) * 8e9 / rate;
      }
      if (!add_feed(line, i64(clock), seq, size, "")) return false;
      clock += double(std::max<size_t>(size + 42, 60) + WIRE_EXTRA) * 8e9 / rate;
      if (duplicate_after && i == duplicate_after) {
        if (!add_feed(line, i64(clock), seq, size, "")) return false;
        feed_sent.pop_back();
        clock += double(std::max<size_t>(size + 42, 60) + WIRE_EXTRA) * 8e9 / rate;
      }
      seq++;
      if (skip_after && i == skip_after) seq += skip;
    }
    next_feed_seq = seq;
    return true;
  }

  bool add_request(const Line &line, i64 time, int session, u64 first, u64 count, u32 id, int port,
                   const std::string &fault) {
    const SessionDecl &decl = sessions[session & (SESSIONS - 1)];
    if (port < 1 || port > 5) return fail(line, "request port must be 1 to 5");
    Bytes payload;
    payload.push_back(0x01);
    payload.push_back(0x01);
    put_be(payload, u64(session), 2);
    put_be(payload, id, 4);
    put_be(payload, first, 8);
    put_be(payload, count, 2);
    put_be(payload, 0, 2);
    Bytes frame = udp_frame(config.mac[port], decl.client_mac, decl.client_ip, config.server_ip, decl.client_udp,
                            config.server_udp, payload);
    PortEvent event;
    event.time = time;
    if (fault.empty())
      event.bytes = append_fcs(frame);
    else if (!apply_fault(fault, frame, event))
      return fail(line, "unknown request fault '" + fault + "'");
    scenario.port[port].push_back(event);
    return true;
  }

  bool hex_entry(const Line &line, const std::string &text, std::array<u32, 4> &entry) {
    entry = {};
    std::string digits = text.rfind("0x", 0) == 0 ? text.substr(2) : text;
    if (digits.empty() || digits.size() > 27) return fail(line, "bad trace entry '" + text + "'");
    for (size_t i = 0; i < digits.size(); i++) {
      u64 nibble;
      if (!parse_u64(std::string("0x") + digits[digits.size() - 1 - i], nibble))
        return fail(line, "bad trace entry '" + text + "'");
      entry[i / 8] |= u32(nibble) << (4 * (i % 8));
    }
    return true;
  }

  // the trace capture's register sequences, with the time of each request kept for the checker
  bool statement_trace(const Line &line) {
    std::string text;
    i64 time;
    const std::string &verb = line.words[0];
    if (!find(line, "at", text) || !time_value(line, text, time)) return fail(line, verb + " needs 'at TIME'");
    if (verb == "trace_arm") {
      TraceCapture capture;
      u64 pre = 0;
      if (find(line, "pre", text) && (!number(line, text, pre) || pre > 4095)) return fail(line, "pre 0 to 4095");
      capture.pre = int(pre);
      if (find(line, "value", text)) {
        if (!hex_entry(line, text, capture.value)) return false;
        if (!find(line, "mask", text) || !hex_entry(line, text, capture.mask)) return fail(line, "value needs mask");
        capture.match = true;
      }
      write(time, REG_TRACE + 0x08, u32(pre));
      for (int k = 0; k < 4; k++) {
        write(time + (1 + k) * host_gap, REG_TRACE + 0x10 + 4 * k, capture.value[k]);
        write(time + (5 + k) * host_gap, REG_TRACE + 0x20 + 4 * k, capture.mask[k]);
      }
      capture.arm = time + 9 * host_gap;
      write(capture.arm, REG_TRACE, 1);
      scenario.traces.push_back(capture);
      return true;
    }
    if (scenario.traces.empty()) return fail(line, verb + " before trace_arm");
    TraceCapture &capture = scenario.traces.back();
    if (verb == "trace_trigger") {
      capture.trigger = std::min(capture.trigger, time);
      write(time, REG_TRACE, 4);
    } else if (verb == "trace_stop") {
      capture.stop = std::min(capture.stop, time);
      write(time, REG_TRACE, 2);
    } else {
      u64 low, high;
      if (capture.dump != NEVER) return fail(line, "one trace_dump per capture");
      if (!find(line, "entries", text) || !range_value(line, text, low, high) || high > 4095)
        return fail(line, "trace_dump needs 'entries A..B' within 0..4095");
      capture.dump = time;
      capture.first = int(low);
      capture.last = int(high);
      int trace = int(scenario.traces.size()) - 1;
      auto read = [&](i64 when, u32 address) {
        HostOp op;
        op.kind = 'R';
        op.time = when;
        op.address = address;
        op.trace = trace;
        scenario.host.push_back(op);
      };
      // a read takes about 500 ns through the bridge
      i64 gap = std::max<i64>(host_gap, 600);
      read(time, REG_TRACE + 0x04);
      read(time + gap, REG_TRACE + 0x0C);
      for (u64 entry = low; entry <= high; entry++) {
        i64 when = time + (2 + 5 * i64(entry - low)) * gap;
        write(when, REG_TRACE_READ_INDEX, u32(entry));
        for (int k = 0; k < 4; k++) read(when + (1 + k) * gap, REG_TRACE_DATA + 4 * u32(k));
      }
    }
    return true;
  }

  // a word in the middle of the record, so that no neighbouring record's read touches it
  bool statement_ecc_error(const Line &line) {
    std::string text;
    MemoryError error_event;
    if (!find(line, "at", text) || !time_value(line, text, error_event.time))
      return fail(line, "ecc_error at TIME seq N bits B[,B]");
    if (!find(line, "seq", text) || !number(line, text, error_event.seq)) return fail(line, "ecc_error needs 'seq N'");
    if (!find(line, "bits", text)) return fail(line, "ecc_error needs 'bits B[,B]'");
    size_t position = 0;
    while (position <= text.size()) {
      size_t comma = text.find(',', position);
      if (comma == std::string::npos) comma = text.size();
      u64 bit;
      if (!number(line, text.substr(position, comma - position), bit) || bit > 71) return fail(line, "bit above 71");
      if (bit >= 64)
        error_event.mask_high |= 1u << (bit - 64);
      else
        error_event.mask_low |= u64(1) << bit;
      error_event.bits++;
      position = comma + 1;
    }
    std::vector<FeedSent> sent = feed_sent;
    std::stable_sort(sent.begin(), sent.end(), [](const FeedSent &a, const FeedSent &b) { return a.time < b.time; });
    u64 maddr = 0, newest = 0;
    bool any = false, found = false;
    for (const FeedSent &packet : sent) {
      if (packet.size < 8 || packet.size > size_t(config.max_feed_payload) || (any && packet.seq <= newest)) continue;
      if (packet.seq == error_event.seq) {
        if (packet.time >= error_event.time) return fail(line, "ecc_error before its record is received");
        u64 first = (maddr + 7) / 8, last = (maddr + 2 + packet.size) / 8;
        if (last < first + 3) return fail(line, "record too short for an error in a middle word");
        error_event.word = ((first + last - 1) / 2) & ((HISTORY_BYTES / 8) - 1);
        found = true;
        break;
      }
      maddr += 2 + packet.size;
      newest = packet.seq;
      any = true;
    }
    if (!found) return fail(line, "ecc_error names a sequence number that is not logged");
    scenario.memory.push_back(error_event);
    return true;
  }

  bool statement_request(const Line &line) {
    std::string text;
    i64 time;
    u64 session = 0, first = 0, count = 1, id = next_request_id, port = 0;
    if (!find(line, "at", text) || !time_value(line, text, time)) return fail(line, "request needs 'at TIME'");
    if (!find(line, "session", text) || !number(line, text, session) || session >= SESSIONS)
      return fail(line, "request needs 'session N' below 1024");
    if (!find(line, "first", text) || !number(line, text, first)) return fail(line, "request needs 'first SEQ'");
    if (find(line, "count", text) && !number(line, text, count)) return false;
    if (find(line, "id", text) && !number(line, text, id)) return false;
    port = u64(sessions[session].config.port);
    if (find(line, "port", text) && !number(line, text, port)) return false;
    std::string fault, timed;
    find(line, "fault", fault);
    if (!timed_edge(line, timed)) return false;
    if (!find(line, "id", text)) next_request_id++;
    if (!add_request(line, time, int(session), first, count & 0xFFFF, u32(id), int(port), fault)) return false;
    scenario.port[port].back().timed = timed;
    return true;
  }

  u64 newest_sent(i64 time) {
    u64 newest = 0;
    for (const FeedSent &sent : feed_sent)
      if (sent.time <= time) newest = std::max(newest, sent.seq);
    return newest;
  }

  bool statement_request_load(const Line &line, Random &random) {
    std::string text;
    i64 start, stop, every;
    u64 session_low, session_high, first_low = 0, first_high = 0, count_low = 1, count_high = 1;
    if (!find(line, "at", text) || !time_value(line, text, start)) return fail(line, "request_load needs 'at'");
    if (!find(line, "until", text) || !time_value(line, text, stop)) return fail(line, "request_load needs 'until'");
    if (!find(line, "every", text) || !time_value(line, text, every) || every <= 0)
      return fail(line, "request_load needs 'every TIME'");
    if (!find(line, "sessions", text) || !range_value(line, text, session_low, session_high) ||
        session_high >= SESSIONS)
      return fail(line, "request_load needs 'sessions A..B'");
    bool recent = find(line, "recent", text);
    if (recent ? !range_value(line, text, first_low, first_high)
               : (!find(line, "first", text) || !range_value(line, text, first_low, first_high)))
      return fail(line, "request_load needs 'first A..B' or 'recent A..B'");
    if (find(line, "count", text) && !range_value(line, text, count_low, count_high)) return false;
    bool sequential = has(line, "in_order");
    u64 turn = 0;
    for (i64 time = start; time < stop; time += every) {
      u64 session = sequential ? session_low + turn++ % (session_high - session_low + 1)
                               : random.between(session_low, session_high);
      u64 first;
      if (recent) {
        u64 newest = newest_sent(time);
        u64 back = random.between(first_low, first_high);
        first = newest > back ? newest - back : 1;
      } else {
        first = random.between(first_low, first_high);
      }
      u64 count = random.between(count_low, count_high);
      int port = sessions[session].config.port;
      if (port < 1) return fail(line, "session " + std::to_string(session) + " has no port");
      if (!add_request(line, time, int(session), first, count, next_request_id++, port, "")) return false;
    }
    return true;
  }

  bool session_fields(const Line &line, SessionDecl &decl) {
    std::string text;
    u64 value;
    if (find(line, "port", text)) {
      if (!number(line, text, value)) return false;
      decl.config.port = int(value);
    }
    if (find(line, "size", text)) {
      if (!number(line, text, value)) return false;
      decl.config.size_limit = int(value);
    }
    if (find(line, "rate", text)) {
      if (!rate_value(line, text, value)) return false;
      decl.config.rate = u32(value);
    }
    if (find(line, "depth", text)) {
      if (!number(line, text, value)) return false;
      decl.config.depth = u32(value);
    }
    if (has(line, "disabled")) decl.config.enable = false;
    if (has(line, "enabled")) decl.config.enable = true;
    if (find(line, "client_mac", text) && !parse_mac(text, decl.client_mac)) return fail(line, "bad client_mac");
    if (find(line, "client_ip", text) && !parse_ip(text, decl.client_ip)) return fail(line, "bad client_ip");
    if (find(line, "client_udp", text)) {
      if (!number(line, text, value)) return false;
      decl.client_udp = u16(value);
    }
    return true;
  }

  void default_client(int session) {
    SessionDecl &decl = sessions[session];
    decl.client_mac = 0x02C100000000ull | u64(session);
    decl.client_ip = 0x0A010000u | u32(session);
    decl.client_udp = u16(20000 + session);
  }

  bool address_value(const Line &line, const std::string &text, u32 &address, std::string &counter) {
    static const std::map<std::string, u32> names = {
        {"ID", REG_ID},           {"STATUS", REG_STATUS},         {"RESET_CTRL", REG_RESET_CTRL},
        {"SERVER_IP", REG_SERVER_IP}, {"UDP_PORTS", REG_UDP_PORTS}, {"MAX_FEED_PAYLOAD", REG_MAX_FEED_PAYLOAD},
        {"SESS_INDEX", REG_SESS_INDEX}, {"SESS_CFG", REG_SESS_CFG}, {"SESS_RATE", REG_SESS_RATE},
        {"SESS_DEPTH", REG_SESS_DEPTH}, {"SESS_COMMIT", REG_SESS_COMMIT},
        {"MDIO_CMD", REG_MDIO_CMD},   {"PHY_RESET", REG_PHY_RESET},
        {"TRACE_CONTROL", REG_TRACE + 0x00}, {"TRACE_STATUS", REG_TRACE + 0x04},
        {"TRACE_PRE_TRIGGER", REG_TRACE + 0x08}, {"TRACE_TRIGGER_INDEX", REG_TRACE + 0x0C},
        {"TRACE_VALUE0", REG_TRACE + 0x10}, {"TRACE_VALUE1", REG_TRACE + 0x14}, {"TRACE_VALUE2", REG_TRACE + 0x18},
        {"TRACE_VALUE3", REG_TRACE + 0x1C}, {"TRACE_MASK0", REG_TRACE + 0x20}, {"TRACE_MASK1", REG_TRACE + 0x24},
        {"TRACE_MASK2", REG_TRACE + 0x28}, {"TRACE_MASK3", REG_TRACE + 0x2C}, {"TRACE_READ_INDEX", REG_TRACE_READ_INDEX},
        {"TRACE_DATA0", REG_TRACE_DATA + 0x0}, {"TRACE_DATA1", REG_TRACE_DATA + 0x4}, {"TRACE_DATA2", REG_TRACE_DATA + 0x8},
        {"TRACE_DATA3", REG_TRACE_DATA + 0xC}};
    auto named = names.find(text);
    if (named != names.end()) {
      address = named->second;
      return true;
    }
    auto mapped = scenario.counter_index.find(text);
    if (mapped != scenario.counter_index.end()) {
      address = REG_COUNTER + 4 * u32(mapped->second);
      counter = text;
      return true;
    }
    u64 value;
    if (!parse_u64(text, value) || value > 0xFFFF) return fail(line, "unknown register '" + text + "'");
    address = u32(value);
    return true;
  }

  // declarations come first so that frames and writes use the final addressing
  bool declarations() {
    for (const Line &line : lines) {
      const std::string &verb = line.words[0];
      std::string text;
      u64 value;
      if (verb == "seed") {
        if (line.words.size() != 2 || !number(line, line.words[1], value)) return fail(line, "seed N");
        scenario.seed = u32(value);
      } else if (verb == "end") {
        if (line.words.size() != 2) return fail(line, "end TIME");
      } else if (verb == "tolerance") {
        i64 ns;
        if (line.words.size() != 3 || !parse_time(line.words[2], ns)) return fail(line, "tolerance NAME TIME");
        static const std::map<std::string, i64 Tolerances::*> fields = {
            {"log", &Tolerances::log},         {"accept", &Tolerances::accept}, {"settle", &Tolerances::settle},
            {"reset", &Tolerances::reset},     {"link", &Tolerances::link},     {"counter", &Tolerances::counter},
            {"tail", &Tolerances::tail}};
        auto field = fields.find(line.words[1]);
        if (field == fields.end()) return fail(line, "unknown tolerance '" + line.words[1] + "'");
        scenario.tolerance.*(field->second) = ns;
      } else if (verb == "host_gap" || verb == "host_start") {
        i64 ns;
        if (line.words.size() != 2 || !parse_time(line.words[1], ns)) return fail(line, verb + " TIME");
        (verb == "host_gap" ? host_gap : host_start) = ns;
      } else if (verb == "server") {
        if (find(line, "ip", text) && !parse_ip(text, config.server_ip)) return fail(line, "bad server ip");
        if (find(line, "udp", text)) {
          if (!number(line, text, value)) return false;
          config.server_udp = u16(value);
        }
      } else if (verb == "feed_source") {
        if (find(line, "udp", text)) {
          if (!number(line, text, value)) return false;
          config.feed_udp = u16(value);
        }
        if (find(line, "mac", text) && !parse_mac(text, feed_source_mac)) return fail(line, "bad mac");
        if (find(line, "ip", text) && !parse_ip(text, feed_source_ip)) return fail(line, "bad ip");
        if (find(line, "source_udp", text)) {
          if (!number(line, text, value)) return false;
          feed_source_udp = u16(value);
        }
      } else if (verb == "max_feed_payload" && !find(line, "at", text)) {
        if (line.words.size() != 2 || !number(line, line.words[1], value)) return fail(line, "max_feed_payload N");
        config.max_feed_payload = int(std::min<u64>(value, 1450));
        max_feed_declared = true;
      } else if (verb == "mac") {
        if (line.words.size() != 3 || !number(line, line.words[1], value) || value >= PORTS ||
            !parse_mac(line.words[2], config.mac[value]))
          return fail(line, "mac PORT MAC");
      } else if (verb == "counter") {
        if (line.words.size() != 3 || !number(line, line.words[2], value)) return fail(line, "counter NAME INDEX");
        scenario.counter_index[line.words[1]] = int(value);
      } else if ((verb == "session" || verb == "sessions") && !find(line, "at", text)) {
        u64 low, high;
        if (line.words.size() < 2 || !range_value(line, line.words[1], low, high) || high >= SESSIONS)
          return fail(line, "session N ...");
        std::vector<u64> ports;
        if (find(line, "ports", text)) {
          size_t position = 0;
          while (position <= text.size()) {
            size_t comma = text.find(',', position);
            if (comma == std::string::npos) comma = text.size();
            if (!number(line, text.substr(position, comma - position), value)) return false;
            ports.push_back(value);
            position = comma + 1;
          }
        }
        for (u64 session = low; session <= high; session++) {
          SessionDecl &decl = sessions[session];
          default_client(int(session));
          decl.config.enable = true;
          if (!session_fields(line, decl)) return false;
          if (!ports.empty()) decl.config.port = int(ports[(session - low) % ports.size()]);
          if (!decl.declared) initial_sessions.push_back(int(session));
          decl.declared = true;
        }
      }
    }
    return true;
  }

  bool timed(Random &random, bool feed_pass) {
    for (const Line &line : lines) {
      const std::string &verb = line.words[0];
      std::string text;
      u64 value;
      i64 time = 0;
      bool feed_verb = verb == "feed" || verb == "feed_run";
      if (feed_verb != feed_pass) continue;
      if (verb == "end") {
        if (!time_value(line, line.words[1], scenario.end)) return false;
      } else if (verb == "feed") {
        if (!statement_feed(line)) return false;
      } else if (verb == "feed_run") {
        if (!statement_feed_run(line, random)) return false;
      } else if (verb == "request") {
        if (!statement_request(line)) return false;
      } else if (verb == "request_load") {
        if (!statement_request_load(line, random)) return false;
      } else if ((verb == "session" || verb == "sessions") && find(line, "at", text)) {
        u64 low, high;
        if (!time_value(line, text, time) || !range_value(line, line.words[1], low, high) || high >= SESSIONS)
          return fail(line, "session N ... at TIME");
        for (u64 session = low; session <= high; session++) {
          if (!sessions[session].declared) default_client(int(session));
          sessions[session].declared = true;
          if (!session_fields(line, sessions[session])) return false;
          time = write_session(time, int(session));
        }
      } else if (verb == "max_feed_payload" && find(line, "at", text)) {
        if (!time_value(line, text, time) || !number(line, line.words[1], value)) return false;
        write(time, REG_MAX_FEED_PAYLOAD, u32(value));
        config.max_feed_payload = int(std::min<u64>(value, 1450));
      } else if (verb == "write") {
        u32 address;
        u64 data;
        std::string counter;
        if (line.words.size() != 5 || line.words[1] != "at" || !time_value(line, line.words[2], time) ||
            !address_value(line, line.words[3], address, counter) || !number(line, line.words[4], data))
          return fail(line, "write at TIME REGISTER VALUE");
        write(time, address, u32(data));
      } else if (verb == "read") {
        HostOp op;
        op.kind = 'R';
        std::string counter;
        if (line.words.size() < 4 || line.words[1] != "at" || !time_value(line, line.words[2], op.time) ||
            !address_value(line, line.words[3], op.address, counter))
          return fail(line, "read at TIME REGISTER [expect VALUE|model]");
        if (find(line, "expect", text)) {
          if (text == "model") {
            if (counter.empty()) return fail(line, "expect model needs a named counter");
            op.expect_kind = 2;
            op.expect_name = counter;
          } else {
            if (!number(line, text, value)) return false;
            op.expect_kind = 1;
            op.expect_value = u32(value);
          }
        }
        if (!timed_edge(line, op.timed)) return false;
        scenario.host.push_back(op);
      } else if (verb == "trace_arm" || verb == "trace_trigger" || verb == "trace_stop" || verb == "trace_dump") {
        if (!statement_trace(line)) return false;
      } else if (verb == "read_counters") {
        if (!find(line, "at", text) || !time_value(line, text, time) || !has(line, "model"))
          return fail(line, "read_counters at TIME expect model");
        std::vector<std::pair<int, std::string>> named;
        for (const auto &entry : scenario.counter_index) named.push_back({entry.second, entry.first});
        std::sort(named.begin(), named.end());
        // a counter read waits up to 144 core cycles for the counter bank's visit
        i64 gap = std::max<i64>(host_gap, 3200);
        for (const auto &entry : named) {
          HostOp op;
          op.kind = 'R';
          op.time = time;
          op.address = REG_COUNTER + 4 * u32(entry.first);
          op.expect_kind = 2;
          op.expect_name = entry.second;
          scenario.host.push_back(op);
          time += gap;
        }
      } else if (verb == "readout_bound") {
        if (!find(line, "at", text) || !time_value(line, text, time)) return fail(line, "readout_bound at TIME");
        // the word reads, then the counters of datagrams built again or thrown away, which the bound leaves out
        std::vector<std::string> names = {"history.sram_reads", "session.first_waits", "session.stale_results"};
        for (int reader = 0; reader < READERS; reader++) names.push_back("reader" + std::to_string(reader) + ".rebuilds");
        i64 gap = std::max<i64>(host_gap, 3200);
        int point = int(scenario.readouts.size());
        scenario.readouts.push_back(time);
        for (const std::string &name : names) {
          auto entry = scenario.counter_index.find(name);
          if (entry == scenario.counter_index.end()) return fail(line, "readout_bound needs the counter " + name);
          HostOp op;
          op.kind = 'R';
          op.time = time;
          op.address = REG_COUNTER + 4 * u32(entry->second);
          op.expect_kind = 2;
          op.expect_name = name;
          op.readout = point;
          scenario.host.push_back(op);
          time += gap;
        }
      } else if (verb == "ecc_error") {
        if (!statement_ecc_error(line)) return false;
      } else if (verb == "rxc_stop") {
        PortEvent event;
        event.kind = 'K';
        if (!find(line, "port", text) || !number(line, text, value) || value >= PORTS)
          return fail(line, "rxc_stop port P at TIME for TIME");
        if (!find(line, "at", text) || !time_value(line, text, event.time) || !find(line, "for", text) ||
            !parse_time(text, event.duration))
          return fail(line, "rxc_stop port P at TIME for TIME");
        scenario.port[value].push_back(event);
      } else if (verb == "usb_stop") {
        HostOp op;
        op.kind = 'U';
        if (!find(line, "at", text) || !time_value(line, text, op.time) || !find(line, "for", text) ||
            !parse_time(text, op.duration))
          return fail(line, "usb_stop at TIME for TIME");
        scenario.host.push_back(op);
      } else if (verb == "reset") {
        if (!find(line, "at", text) || !time_value(line, text, time)) return fail(line, "reset DOMAIN at TIME");
        u32 bits = 0;
        if (line.words[1] == "core")
          bits = 1;
        else if (line.words[1] == "sram")
          bits = 2;
        else if (line.words[1] == "tx")
          bits = 4;
        else if (line.words[1] == "rx" && line.words.size() > 2 && number(line, line.words[2], value) && value < PORTS)
          bits = 1u << (8 + value);
        else
          return fail(line, "reset core|sram|tx|rx P at TIME");
        write(time, REG_RESET_CTRL, bits);
        if (has(line, "reprovision")) write_initial(time + scenario.tolerance.reset);
      } else if (verb == "throughput") {
        Throughput window;
        if (!find(line, "from", text) || !time_value(line, text, window.from) || !find(line, "to", text) ||
            !time_value(line, text, window.to) || !find(line, "at_least", text) || window.to <= window.from)
          return fail(line, "throughput from TIME to TIME at_least RATE");
        window.bits_per_second = bits_per_second(line, text);
        if (window.bits_per_second <= 0) return false;
        scenario.throughput.push_back(window);
      } else if (verb == "phase_sweep") {
        PhaseSweep sweep;
        auto offset = [&](const std::string &word, i64 &ns) {
          bool negative = !word.empty() && word[0] == '-';
          if (!parse_time(negative ? word.substr(1) : word, ns)) return false;
          if (negative) ns = -ns;
          return true;
        };
        if (!find(line, "port", text) || !number(line, text, value) || value < 1 || value >= PORTS)
          return fail(line, "phase_sweep port P from TIME to TIME [step TIME]");
        sweep.port = int(value);
        if (!find(line, "from", text) || !offset(text, sweep.low) || !find(line, "to", text) ||
            !offset(text, sweep.high) || sweep.high <= sweep.low ||
            (find(line, "step", text) && (!parse_time(text, sweep.step) || sweep.step <= 0)))
          return fail(line, "phase_sweep port P from TIME to TIME [step TIME]");
        scenario.sweeps.push_back(sweep);
      } else if (verb == "drift") {
        if (line.words.size() >= 4 && line.words[1] == "rx") {
          std::string end = line.words.size() > 4 ? line.words[4] : line.words[3];
          scenario.clocks.push_back("RX " + line.words[2] + " " + line.words[3] + " " + end);
        } else if (line.words.size() == 3 && (line.words[1] == "osc" || line.words[1] == "usb")) {
          scenario.clocks.push_back((line.words[1] == "osc" ? "OSC " : "USB ") + line.words[2]);
        } else {
          return fail(line, "drift rx P PPM [PPM] | drift osc PPM | drift usb PPM");
        }
      } else if (verb == "frame") {
        PortEvent event;
        if (!find(line, "port", text) || !number(line, text, value) || value >= PORTS || !find(line, "at", text) ||
            !time_value(line, text, event.time))
          return fail(line, "frame port P at TIME bytes HEX...");
        auto bytes = std::find(line.words.begin(), line.words.end(), "bytes");
        if (bytes == line.words.end()) return fail(line, "frame needs 'bytes'");
        Bytes frame;
        for (auto word = bytes + 1; word != line.words.end() && *word != "badfcs"; ++word) {
          u64 byte;
          if (!parse_u64("0x" + *word, byte) || byte > 255) return fail(line, "bad byte '" + *word + "'");
          frame.push_back(u8(byte));
        }
        event.bytes = append_fcs(frame);
        if (has(line, "badfcs")) event.bytes.back() ^= 0x5A;
        scenario.port[value].push_back(event);
      } else if (verb == "seed" || verb == "tolerance" || verb == "host_gap" || verb == "host_start" ||
                 verb == "server" || verb == "feed_source" || verb == "max_feed_payload" || verb == "mac" ||
                 verb == "counter" || verb == "session" || verb == "sessions") {
      } else {
        return fail(line, "unknown statement '" + verb + "'");
      }
    }
    return true;
  }

  void order() {
    std::stable_sort(scenario.memory.begin(), scenario.memory.end(),
                     [](const MemoryError &a, const MemoryError &b) { return a.time < b.time; });
    std::stable_sort(scenario.host.begin(), scenario.host.end(),
                     [](const HostOp &a, const HostOp &b) { return a.time < b.time; });
    i64 earliest = 0;
    for (HostOp &op : scenario.host) {
      op.time = std::max(op.time, earliest);
      earliest = op.time + (op.kind == 'U' ? op.duration : host_gap);
    }
    for (auto &events : scenario.port) {
      std::stable_sort(events.begin(), events.end(),
                       [](const PortEvent &a, const PortEvent &b) { return a.time < b.time; });
      i64 free = 0;
      for (PortEvent &event : events) {
        if (event.kind == 'K') continue;
        event.time = std::max(event.time, free);
        free = event.time + i64(event.bytes.size() + 8 + 12) * 8;
      }
    }
  }

  bool build(const std::string &path) {
    if (!read_file(path, 0)) return false;
    if (!declarations()) return false;
    for (const Line &line : lines)
      if (line.words[0] == "session" || line.words[0] == "sessions") {
        std::string text;
        if (find(line, "at", text)) continue;
        for (int session : initial_sessions)
          if (sessions[session].config.port < 1) return fail(line, "session without a port");
      }
    i64 done = write_initial(host_start);
    scenario.ready = done + scenario.tolerance.settle;

    // a read behind the initial block shows whether the writes kept to their times
    HostOp probe;
    probe.kind = 'R';
    probe.time = done;
    probe.address = REG_ID;
    probe.expect_kind = 1;
    probe.expect_value = ID_VALUE;
    scenario.host.push_back(probe);
    Random random(scenario.seed);
    if (!timed(random, true) || !timed(random, false)) return false;
    if (scenario.end <= 0) {
      error = path + ": no 'end TIME' statement";
      return false;
    }
    order();
    for (const HostOp &op : scenario.host)
      if (op.time > scenario.end) {
        error = path + ": a host operation falls after the end at " + format_time(op.time);
        return false;
      }
    for (const auto &events : scenario.port)
      for (const PortEvent &event : events)
        if (event.time > scenario.end) {
          error = path + ": a port event falls after the end at " + format_time(event.time);
          return false;
        }
    HostOp end;
    end.kind = 'E';
    end.time = scenario.end;
    scenario.host.push_back(end);
    return true;
  }
};

std::string hex_word(u64 value, int digits) {
  char buffer[24];
  std::snprintf(buffer, sizeof buffer, "%0*llx", digits, static_cast<unsigned long long>(value));
  return buffer;
}

}  // namespace

bool load_scenario(const std::string &path, Scenario &scenario, std::string &error) {
  scenario = Scenario();
  std::string base = path.substr(path.find_last_of('/') + 1);
  scenario.name = base.substr(0, base.rfind(".scn"));
  Builder builder(scenario);
  if (!builder.build(path)) {
    error = builder.error;
    return false;
  }
  return true;
}

std::vector<std::string> host_lines(const Scenario &scenario) {
  std::vector<std::string> lines;
  for (const HostOp &op : scenario.host) {
    std::string time = std::to_string(op.time);
    if (!op.timed.empty()) lines.push_back("A " + time + " " + op.timed);
    if (op.kind == 'W')
      lines.push_back("W " + time + " " + hex_word(op.address, 4) + " " + hex_word(op.data, 8));
    else if (op.kind == 'R')
      lines.push_back("R " + time + " " + hex_word(op.address, 4));
    else if (op.kind == 'U')
      lines.push_back("U " + time + " " + std::to_string(op.duration));
    else
      lines.push_back("E " + time);
  }
  return lines;
}

std::vector<std::string> memory_lines(const Scenario &scenario) {
  std::vector<std::string> lines;
  for (const MemoryError &error : scenario.memory)
    lines.push_back("X " + std::to_string(error.time) + " " + hex_word(error.word, 5) + " " +
                    hex_word(error.mask_high, 2) + " " + hex_word(error.mask_low, 16));
  return lines;
}

std::vector<std::string> port_lines(const Scenario &scenario, int port) {
  std::vector<std::string> lines;
  for (const PortEvent &event : scenario.port[port]) {
    std::string time = std::to_string(event.time);
    if (event.kind == 'K') {
      lines.push_back("K " + time + " " + std::to_string(event.duration));
      continue;
    }
    if (!event.timed.empty()) lines.push_back("A " + time + " " + event.timed);
    std::string line = std::string(1, event.kind) + " " + time + " " + std::to_string(event.bytes.size());
    if (event.kind == 'G') line += " " + std::to_string(event.error_index);
    line += " " + hex_bytes(event.bytes, 0, event.bytes.size());
    lines.push_back(line);
  }
  return lines;
}

bool write_events(const Scenario &scenario, const std::string &directory, std::string &error) {
  if (!make_directories(directory)) {
    error = "cannot create " + directory;
    return false;
  }
  auto emit = [&](const std::string &name, const std::vector<std::string> &lines) {
    std::ofstream output(directory + "/" + name);
    for (const std::string &line : lines) output << line << "\n";
    if (!output) {
      error = "cannot write " + directory + "/" + name;
      return false;
    }
    return true;
  };
  if (!emit("host.ev", host_lines(scenario))) return false;
  for (int p = 0; p < PORTS; p++)
    if (!emit("port" + std::to_string(p) + ".ev", port_lines(scenario, p))) return false;
  if (!emit("memory.ev", memory_lines(scenario))) return false;
  return emit("clocks.ev", scenario.clocks);
}

}  // namespace retx
