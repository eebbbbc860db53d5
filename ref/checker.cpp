#include "retx_ref.hpp"

#include <algorithm>
#include <cctype>
#include <cstdio>
#include <deque>
#include <fstream>
#include <set>
#include <sstream>

namespace retx {

namespace {

struct Group {
  std::string name;
  bool pass = true;
  bool ran = false;
  std::string summary;
  std::vector<std::string> details;
  int problems = 0;

  void fail(const std::string &message) {
    pass = false;
    if (problems++ < 25) details.push_back(message);
  }
};

bool parse_hex(const std::string &text, u64 &value) {
  std::string digits = text.rfind("0x", 0) == 0 ? text.substr(2) : text;
  if (digits.empty() || digits.size() > 16) return false;
  value = 0;
  for (char c : digits) {
    int nibble = std::isdigit(static_cast<unsigned char>(c)) ? c - '0'
                 : (c >= 'a' && c <= 'f')                    ? c - 'a' + 10
                 : (c >= 'A' && c <= 'F')                    ? c - 'A' + 10
                                                             : -1;
    if (nibble < 0) return false;
    value = (value << 4) | u64(nibble);
  }
  return true;
}

bool parse_int(const std::string &text, i64 &value) {
  if (text.empty()) return false;
  size_t used = 0;
  try {
    value = std::stoll(text, &used, 10);
  } catch (...) {
    return false;
  }
  return used == text.size();
}

std::vector<std::string> read_lines(const std::string &path, bool &found) {
  std::vector<std::string> lines;
  std::ifstream input(path);
  found = bool(input);
  std::string line;
  while (std::getline(input, line)) lines.push_back(line);
  return lines;
}

struct Observed {
  const TxFrame *frame = nullptr;
  bool parsed = false;
  Datagram datagram;
  Reply reply;
  std::string error;
  i64 wire = 0;
};

struct FirstFrame {
  i64 start = 0;
  i64 end = 0;
  i64 wire = 0;
  bool late = false;
};

// the start of a datagram whose frame a tx reset cut after its response header
struct CutStart {
  const TxFrame *frame = nullptr;
  Datagram datagram;
  Reply reply;
  i64 wire = 0;
};

bool parse_cut_header(const TxFrame &frame, CutStart &cut) {
  const Bytes &bytes = frame.bytes;
  if (bytes.size() < 62) return false;
  if (get_be(bytes, 12, 2) != 0x0800 || bytes[14] != 0x45 || (get_be(bytes, 20, 2) & 0x3FFF) || bytes[23] != 17)
    return false;
  if (ip_checksum(bytes.data() + 14, 20) != 0) return false;
  u64 total = get_be(bytes, 16, 2);
  if (total < 48 || get_be(bytes, 38, 2) != total - 20) return false;
  if (bytes[42] != 0x01 || (bytes[43] != 0x02 && bytes[43] != 0x03)) return false;
  cut.frame = &frame;
  cut.reply.port = frame.port;
  cut.reply.reply_mac = get_be(bytes, 0, 6);
  cut.reply.reply_ip = u32(get_be(bytes, 30, 4));
  cut.reply.reply_udp = u16(get_be(bytes, 36, 2));
  cut.reply.session = int(get_be(bytes, 46, 2));
  cut.reply.id = u32(get_be(bytes, 50, 4));
  cut.datagram.status = bytes[43] == 0x03;
  cut.datagram.first_flag = get_be(bytes, 44, 2) & 1;
  cut.datagram.first = get_be(bytes, 54, 8);
  cut.wire = i64(total) + 14 + 4 + 20;
  return cut.reply.session < SESSIONS;
}

// the cut header is addressed from the port to the request's client
bool cut_matches(const CutStart &cut, const Request &request, const GlobalConfig &config) {
  const Bytes &bytes = cut.frame->bytes;
  return cut.reply.port == request.port && cut.reply.reply_mac == request.reply_mac &&
         cut.reply.reply_ip == request.reply_ip && cut.reply.reply_udp == request.reply_udp &&
         cut.reply.id == request.id && cut.datagram.first == request.first && cut.datagram.first_flag &&
         get_be(bytes, 6, 6) == config.mac[request.port] && get_be(bytes, 26, 4) == config.server_ip &&
         get_be(bytes, 34, 2) == config.server_udp;
}

// time in which a session's rate refills the given number of frames at its size limit
i64 refill_time(const SessionConfig &config, int frames) {
  if (config.rate == 0) return NEVER;
  return i64(frames) * (config.size_limit + 66) * 256000 / i64(config.rate);
}

// bucket level in units of 1/256000 byte, so that the rate adds exactly once per nanosecond
constexpr i64 LEVEL_UNIT = 256000;

struct BucketEvent {
  i64 time;
  i64 wire;
};

class Buckets {
 public:
  const Model &model;
  std::array<std::vector<BucketEvent>, SESSIONS> charges;

  explicit Buckets(const Model &owner) : model(owner) {}

  // level just before time, from the provisioning and the observed starts. With phantom set, every reset of
  // the tx domain charges two frames at the size limit at the end of its window. The server charges a frame
  // handed to the port and never seen to start, or one whose cancel was unanswered, and a cut frame's start
  // is not seen. A later and larger charge only lowers the level, so the replay stays below the server's.
  i64 level_before(int session, i64 time, i64 skip_after = NEVER, bool phantom = false) const {
    std::vector<BucketEvent> events;
    for (i64 commit : model.commits(session)) events.push_back({commit, -1});
    if (phantom)
      for (const Window &window : model.tx_windows) {
        SessionConfig config = model.session_at(session, window.high);
        if (config.enable) events.push_back({window.high, 2 * (i64(config.size_limit) + 66)});
      }
    for (const BucketEvent &charge : charges[session])
      if (charge.time < time && charge.time <= skip_after) events.push_back(charge);
    std::stable_sort(events.begin(), events.end(),
                     [](const BucketEvent &a, const BucketEvent &b) { return a.time < b.time; });
    i64 level = 0, last = 0;
    bool live = false;
    for (const BucketEvent &event : events) {
      if (event.time >= time) break;
      SessionConfig config = model.session_at(session, event.time);
      if (event.wire < 0) {
        level = i64(config.depth) * LEVEL_UNIT;
        live = true;
      } else if (live) {
        level = std::min(level + i64(config.rate) * (event.time - last), i64(config.depth) * LEVEL_UNIT);
        level -= event.wire * LEVEL_UNIT;
      }
      last = event.time;
    }
    if (!live) return 0;
    SessionConfig config = model.session_at(session, time);
    return std::min(level + i64(config.rate) * (time - last), i64(config.depth) * LEVEL_UNIT);
  }
};

}  // namespace

bool read_logs(const std::string &directory, Logs &logs, std::vector<std::string> &errors) {
  bool found;
  std::vector<std::string> lines = read_lines(directory + "/tx.log", found);
  if (!found) errors.push_back("missing " + directory + "/tx.log");
  for (size_t i = 0; i < lines.size(); i++) {
    std::vector<std::string> words = split_words(lines[i]);
    if (words.empty()) continue;
    TxFrame frame;
    i64 port, count;
    bool good = words.size() >= 5 && words[0] == "F" && parse_int(words[1], port) && port >= 0 && port < PORTS &&
                parse_int(words[2], frame.start) && parse_int(words[3], frame.end) && parse_int(words[4], count) &&
                count >= 0 && words.size() == size_t(5 + count) && frame.end >= frame.start;
    for (size_t k = 5; good && k < words.size(); k++) {
      u64 byte;
      good = words[k].size() <= 2 && parse_hex(words[k], byte);
      frame.bytes.push_back(u8(byte));
    }
    if (!good) {
      errors.push_back("tx.log line " + std::to_string(i + 1) + " cannot be parsed");
      continue;
    }
    frame.port = int(port);
    frame.line = int(i + 1);
    logs.tx.push_back(frame);
  }

  lines = read_lines(directory + "/rx.log", found);
  if (!found) errors.push_back("missing " + directory + "/rx.log");
  for (size_t i = 0; i < lines.size(); i++) {
    std::vector<std::string> words = split_words(lines[i]);
    if (words.empty()) continue;
    i64 port;
    RxTime time;
    if (words.size() != 4 || words[0] != "Q" || !parse_int(words[1], port) || port < 0 || port >= PORTS ||
        !parse_int(words[2], time.start) || !parse_int(words[3], time.end) || time.end < time.start) {
      errors.push_back("rx.log line " + std::to_string(i + 1) + " cannot be parsed");
      continue;
    }
    logs.rx[port].push_back(time);
  }

  lines = read_lines(directory + "/host.log", found);
  if (!found) errors.push_back("missing " + directory + "/host.log");
  for (size_t i = 0; i < lines.size(); i++) {
    std::vector<std::string> words = split_words(lines[i]);
    if (words.empty()) continue;
    HostRead read;
    u64 address, value;
    if (words.size() != 4 || words[0] != "R" || !parse_int(words[1], read.time) || !parse_hex(words[2], address) ||
        !parse_hex(words[3], value) || address > 0xFFFF || value > 0xFFFFFFFFull) {
      errors.push_back("host.log line " + std::to_string(i + 1) + " cannot be parsed");
      continue;
    }
    read.address = u32(address);
    read.value = u32(value);
    logs.reads.push_back(read);
  }

  lines = read_lines(directory + "/tb.log", found);
  if (!found) errors.push_back("missing " + directory + "/tb.log");
  for (const std::string &line : lines)
    if (line.rfind("ERROR", 0) == 0) logs.tb_errors.push_back(line);
  return errors.empty();
}

bool write_logs(const std::string &directory, const Logs &logs, std::string &error) {
  std::ofstream tx(directory + "/tx.log"), rx(directory + "/rx.log"), host(directory + "/host.log"),
      tb(directory + "/tb.log");
  for (const TxFrame &frame : logs.tx)
    tx << "F " << frame.port << " " << frame.start << " " << frame.end << " " << frame.bytes.size() << " "
       << hex_bytes(frame.bytes, 0, frame.bytes.size()) << "\n";
  for (int p = 0; p < PORTS; p++)
    for (const RxTime &time : logs.rx[p]) rx << "Q " << p << " " << time.start << " " << time.end << "\n";
  char buffer[64];
  for (const HostRead &read : logs.reads) {
    std::snprintf(buffer, sizeof buffer, "R %lld %04x %08x\n", static_cast<long long>(read.time), read.address,
                  read.value);
    host << buffer;
  }
  for (const std::string &line : logs.tb_errors) tb << line << "\n";
  if (!tx || !rx || !host || !tb) {
    error = "cannot write logs in " + directory;
    return false;
  }
  return true;
}

// The replay charges each start at once. The cap charges two cycles after its decision and does not hold the
// level at the ceiling meanwhile, so both levels agree from the third cycle on.
std::vector<Window> cap_negative_windows(const std::vector<const TxFrame *> &starts) {
  std::vector<Window> windows;
  i64 level = CAP_CEILING, last = 0;
  for (const TxFrame *frame : starts) {
    level = std::min(CAP_CEILING, level + (frame->start - last));
    level -= 2 * (i64(frame->bytes.size()) + 20);
    last = frame->start;
    if (level < 0) windows.push_back({frame->start, frame->start - level});
  }
  return windows;
}

int run_checker(const std::string &scenario_path, const std::string &event_directory,
                const std::string &log_directory, std::string &summary, bool quiet) {
  std::deque<Group> groups;
  auto group = [&](const std::string &name) -> Group & {
    groups.push_back(Group());
    groups.back().name = name;
    groups.back().ran = true;
    return groups.back();
  };
  auto report = [&]() {
    int passed = 0, failed = 0;
    std::ostringstream out;
    for (const Group &entry : groups) {
      (entry.pass ? passed : failed)++;
      out << (entry.pass ? "PASS " : "FAIL ") << entry.name << ": " << entry.summary << "\n";
      for (const std::string &detail : entry.details) out << "  " << detail << "\n";
      if (entry.problems > int(entry.details.size()))
        out << "  ... " << entry.problems - int(entry.details.size()) << " more\n";
    }
    out << passed << " passed, " << failed << " failed\n";
    summary = out.str();
    if (!quiet) std::fputs(summary.c_str(), stdout);
    return failed;
  };
  const char *later[] = {"events", "logs",    "rx frames", "frames",  "unexpected frames", "missing frames",
                         "buckets", "cap window", "tx starts", "latency", "hold", "host reads", "testbench errors"};
  auto abandon = [&](const std::string &reason) {
    for (const char *name : later) {
      bool present = false;
      for (const Group &entry : groups) present |= entry.name == name;
      if (present) continue;
      Group &entry = group(name);
      entry.fail("not run: " + reason);
      entry.summary = "not run";
    }
    return report();
  };

  // scenario and events
  Scenario scenario;
  std::string error;
  Group &loading = group("scenario");
  if (!load_scenario(scenario_path, scenario, error)) {
    loading.fail(error);
    loading.summary = "cannot be read";
    return abandon("no scenario");
  }
  loading.summary = scenario.name + ", end " + format_time(scenario.end);

  {
    Group &events = group("events");
    std::vector<std::pair<std::string, std::vector<std::string>>> expected;
    expected.push_back({"host.ev", host_lines(scenario)});
    for (int p = 0; p < PORTS; p++) expected.push_back({"port" + std::to_string(p) + ".ev", port_lines(scenario, p)});
    expected.push_back({"clocks.ev", scenario.clocks});
    expected.push_back({"memory.ev", memory_lines(scenario)});
    size_t lines = 0;
    for (const auto &file : expected) {
      bool found;
      std::vector<std::string> actual = read_lines(event_directory + "/" + file.first, found);
      while (!actual.empty() && actual.back().empty()) actual.pop_back();
      if (!found) {
        events.fail("missing " + file.first);
        continue;
      }
      lines += actual.size();
      if (actual != file.second) {
        size_t k = 0;
        while (k < actual.size() && k < file.second.size() && actual[k] == file.second[k]) k++;
        events.fail(file.first + " differs from the scenario at line " + std::to_string(k + 1));
      }
    }
    events.summary = std::to_string(lines) + " event lines";
  }

  Logs logs;
  std::vector<std::string> log_errors;
  {
    Group &parsed = group("logs");
    read_logs(log_directory, logs, log_errors);
    for (const std::string &message : log_errors) parsed.fail(message);
    parsed.summary = std::to_string(logs.tx.size()) + " tx frames, " + std::to_string(logs.reads.size()) +
                     " host reads";
    if (!parsed.pass) return abandon("logs cannot be read");
  }

  {
    Group &rx = group("rx frames");
    size_t total = 0;
    for (int p = 0; p < PORTS; p++) {
      std::vector<const PortEvent *> injected;
      for (const PortEvent &event : scenario.port[p])
        if (event.kind != 'K') injected.push_back(&event);
      total += injected.size();
      if (injected.size() != logs.rx[p].size()) {
        rx.fail("port " + std::to_string(p) + ": " + std::to_string(logs.rx[p].size()) + " frames in rx.log, " +
                std::to_string(injected.size()) + " injected");
        continue;
      }
      for (size_t k = 0; k < injected.size(); k++) {
        const RxTime &time = logs.rx[p][k];
        i64 duration = i64(injected[k]->bytes.size() + 8) * 8;
        bool stopped = false;
        for (const PortEvent &event : scenario.port[p])
          stopped |= event.kind == 'K' && event.time < time.start + duration && time.start < event.time + event.duration;
        bool length_fits = time.end - time.start <= duration + duration / 100 + 16 &&
                           time.end - time.start >= duration - duration / 100 - 16;
        if (time.start < injected[k]->time || (!length_fits && !stopped))
          rx.fail("port " + std::to_string(p) + " frame " + std::to_string(k + 1) + ": start " +
                  std::to_string(time.start) + " end " + std::to_string(time.end) + " do not fit the event");
      }
    }
    rx.summary = std::to_string(total) + " injected frames";
    if (!rx.pass) return abandon("rx.log does not match the injected frames");
  }

  std::vector<const HostRead *> answers;
  Model model;
  if (!model.run(scenario, logs.rx, 0, scenario.tolerance.log, error)) {
    Group &failed = group("model");
    failed.fail(error);
    failed.summary = "cannot run";
    return abandon("model failed");
  }
  const Tolerances &tolerance = scenario.tolerance;

  // responses
  std::vector<Observed> observed(logs.tx.size());
  std::array<std::vector<int>, SESSIONS> by_session;
  Group &frames = group("frames");
  Group &unexpected = group("unexpected frames");
  Group &missing = group("missing frames");
  int excused = 0;
  std::vector<CutStart> cut_starts;
  for (size_t i = 0; i < logs.tx.size(); i++) {
    Observed &entry = observed[i];
    entry.frame = &logs.tx[i];
    entry.wire = i64(entry.frame->bytes.size()) + 20;
    entry.parsed = parse_response(entry.frame->bytes, entry.datagram, entry.reply, entry.error);
    // a cut frame was under way at the reset, so it may have started before the write to RESET_CTRL
    bool in_tx_reset = false;
    for (const Window &window : model.tx_windows)
      in_tx_reset |= entry.frame->end >= window.low && entry.frame->start <= window.high;
    if (entry.parsed && entry.frame->port == 0) {
      entry.parsed = false;
      entry.error = "response on the feed port";
    }
    if (!entry.parsed) {
      if (in_tx_reset) {
        excused++;
        CutStart cut;
        if (parse_cut_header(*entry.frame, cut)) cut_starts.push_back(cut);
        continue;
      }
      unexpected.fail("tx.log line " + std::to_string(entry.frame->line) + " port " +
                      std::to_string(entry.frame->port) + " at " + format_time(entry.frame->start) + ": " +
                      entry.error);
      continue;
    }
    by_session[entry.reply.session].push_back(int(i));
  }

  std::map<std::pair<int, int>, FirstFrame> first_frames;
  int checked_frames = 0, sessions_seen = 0, requests_total = 0, optional_requests = 0;
  for (int session = 0; session < SESSIONS; session++) {
    const std::vector<AcceptedRequest> &requests = model.requests[session];
    std::vector<int> &list = by_session[session];
    if (list.empty() && requests.empty()) continue;
    sessions_seen++;
    requests_total += int(requests.size());
    for (const AcceptedRequest &request : requests) optional_requests += request.optional;
    std::stable_sort(list.begin(), list.end(),
                     [&](int a, int b) { return logs.tx[a].start < logs.tx[b].start; });
    std::vector<i64> commits = model.commits(session);

    // A first frame that is being built when its range is replaced or provisioned is still sent, ahead of every
    // datagram of the replacing request, so a first datagram alone ignores those two limits.
    auto deadline = [&](int j, bool &terminated, bool first_only = false) {
      i64 end = requests[j].end, limit = NEVER;
      terminated = false;
      for (size_t k = size_t(j) + 1; !first_only && k < requests.size(); k++)
        if (!requests[k].optional) {
          limit = requests[k].end + tolerance.accept;
          break;
        }
      auto stop = [&](i64 time) {
        if (time < limit) {
          limit = time;
          terminated = true;
        }
      };
      for (i64 commit : commits)
        if (!first_only && commit > end + tolerance.accept) stop(commit + tolerance.settle);
      // requests that arrive during the window are optional and may survive it
      for (const Window &window : model.history.core_windows)
        if (window.low >= end + tolerance.accept) stop(window.high);
      for (const Window &window : model.port_down[requests[j].request.port])
        if (window.low >= end + tolerance.accept) stop(window.high);
      return limit;
    };

    struct State {
      int current = -1;
      u64 next = 0, last = 0;
      bool first_sent = false, done = false;
      i64 start = 0;
    } state;
    std::vector<State> snapshots;
    i64 previous_start = -NEVER;

    auto attempt = [&](int j, u64 next, int first_expected, i64 low, const Observed &entry, std::string &why) {
      const AcceptedRequest &request = requests[j];
      Range range;
      range.reply.session = session;
      range.reply.port = request.request.port;
      range.reply.reply_mac = request.request.reply_mac;
      range.reply.reply_ip = request.request.reply_ip;
      range.reply.reply_udp = request.request.reply_udp;
      range.reply.id = request.request.id;
      range.next = next;
      range.last = request.request.first + request.request.count - 1;
      range.size_limit = model.session_at(session, request.end).size_limit;
      if (entry.frame->port != request.request.port) {
        why = "sent on port " + std::to_string(entry.frame->port) + ", session is on port " +
              std::to_string(request.request.port);
        return false;
      }
      if (entry.reply.id != request.request.id) {
        why = "request id " + std::to_string(entry.reply.id) + ", expected " + std::to_string(request.request.id);
        return false;
      }
      if (first_expected >= 0 && entry.datagram.first_flag != bool(first_expected)) {
        why = std::string("FIRST flag ") + (entry.datagram.first_flag ? "set" : "clear") + ", expected " +
              (first_expected ? "set" : "clear");
        return false;
      }
      Datagram datagram = entry.datagram;
      if (!validate_datagram(model.history, range, low, entry.frame->start, datagram, why)) return false;
      std::vector<Bytes> records;
      for (int index : datagram.records) records.push_back(model.history.records[index].bytes);
      Bytes expected = build_response(range.reply, model.global_at(entry.frame->start), datagram, records);
      const Bytes &actual = entry.frame->bytes;
      if (expected != actual) {
        size_t k = 0;
        while (k < expected.size() && k < actual.size() && expected[k] == actual[k]) k++;
        why = "byte " + std::to_string(k) + " differs (" + std::to_string(actual.size()) + " bytes, expected " +
              std::to_string(expected.size()) + "), got " + hex_bytes(actual, k, 8) + ", expected " +
              hex_bytes(expected, k, 8);
        return false;
      }
      return true;
    };

    for (int index : list) {
      Observed &entry = observed[index];
      i64 start = entry.frame->start;
      std::string first_reason, why;
      bool accepted = false, candidate = false;
      bool terminated;

      // continuation of the range in service
      if (state.current >= 0 && !state.done && start < deadline(state.current, terminated)) {
        candidate = true;
        i64 low = state.first_sent ? previous_start : requests[state.current].end;
        if (attempt(state.current, state.next, state.first_sent ? 0 : 1, low, entry, why))
          accepted = true;
        else
          first_reason = why;
      }

      // first datagram of a later request, then the late first datagram of a replaced one
      for (int pass = 0; pass < 2 && !accepted; pass++)
        for (int j = state.current + 1; !accepted && j < int(requests.size()); j++) {
          bool late = start >= deadline(j, terminated);
          if (requests[j].end >= start || late != (pass == 1) || start >= deadline(j, terminated, true)) continue;
          candidate = true;
          u64 first = requests[j].request.first;
          if (attempt(j, first, 1, requests[j].end, entry, why)) {
            accepted = true;
            state.current = j;
            state.next = first;
            state.last = first + requests[j].request.count - 1;
            state.first_sent = false;
            first_frames[{session, j}] = {start, entry.frame->end, entry.wire, late};
          } else if (first_reason.empty()) {
            first_reason = why;
          }
        }

      // resend after a reset of the tx domain, which may wait for the bucket to refill what the reset charged
      for (const Window &window : model.tx_windows) {
        i64 resend_limit = window.high + 20000 + refill_time(model.session_at(session, window.high), 3);
        if (accepted || start < window.low || start > resend_limit) continue;
        for (const State &snapshot : snapshots) {
          if (accepted || snapshot.start < window.low - 13000 || snapshot.start > window.high) continue;
          candidate = true;
          if (attempt(snapshot.current, snapshot.next, snapshot.first_sent ? 0 : -1,
                      requests[snapshot.current].end, entry, why)) {
            accepted = true;
            state = snapshot;
          }
        }
      }

      if (!accepted) {
        std::string where = "session " + std::to_string(session) + " tx.log line " +
                            std::to_string(entry.frame->line) + " at " + format_time(start) + ": ";
        if (candidate)
          frames.fail(where + first_reason);
        else
          unexpected.fail(where + "no request in service could produce it");
        continue;
      }
      checked_frames++;
      State snapshot = state;
      snapshot.start = start;
      snapshots.push_back(snapshot);
      state.next = entry.datagram.first + entry.datagram.count;
      state.first_sent = true;
      state.done = entry.datagram.last_flag;
      previous_start = start;
    }

    // the newest mandatory request must have been completed
    int mandatory = -1;
    for (int j = 0; j < int(requests.size()); j++)
      if (!requests[j].optional) mandatory = j;
    if (mandatory < 0 || state.current > mandatory || (state.current == mandatory && state.done)) continue;
    bool terminated;
    deadline(mandatory, terminated);
    if (terminated) continue;
    // an unfinished range is late only if its bucket has held a frame at the size limit for the whole tail
    i64 idle = std::max(requests[mandatory].end, previous_start);
    i64 cutoff = scenario.end - tolerance.tail;
    if (idle > cutoff) continue;
    SessionConfig config = model.session_at(session, requests[mandatory].end);
    Buckets replay(model);
    for (int index : list) replay.charges[session].push_back({logs.tx[index].start, observed[index].wire});
    if (replay.level_before(session, idle + 1) < i64(config.size_limit + 66) * LEVEL_UNIT) {
      i64 level = replay.level_before(session, idle + 1);
      i64 ready = idle + 1 + (i64(config.size_limit + 66) * LEVEL_UNIT - level + config.rate - 1) / i64(config.rate);
      if (ready > cutoff) continue;
    }
    const Request &request = requests[mandatory].request;
    std::string what = state.current == mandatory ? "incomplete at seq " + std::to_string(state.next)
                                                  : "never answered";
    missing.fail("session " + std::to_string(session) + " request id " + std::to_string(request.id) + " (" +
                 std::to_string(request.first) + " count " + std::to_string(request.count) + ", last byte at " +
                 format_time(requests[mandatory].end) + ") " + what);
  }
  frames.summary = std::to_string(checked_frames) + " frames of " + std::to_string(sessions_seen) +
                   " sessions match the model";
  unexpected.summary = std::to_string(unexpected.problems) + " unexpected";
  if (excused) unexpected.summary += ", " + std::to_string(excused) + " cut frames during tx resets";
  missing.summary = std::to_string(requests_total) + " accepted requests, " + std::to_string(optional_requests) +
                    " with timing-dependent outcome";

  // session buckets
  Buckets buckets(model);
  {
    Group &bucket = group("buckets");
    int charged = 0;
    for (int session = 0; session < SESSIONS; session++) {
      for (int index : by_session[session]) buckets.charges[session].push_back({logs.tx[index].start,
                                                                                observed[index].wire});
      auto &charges = buckets.charges[session];
      std::stable_sort(charges.begin(), charges.end(),
                       [](const BucketEvent &a, const BucketEvent &b) { return a.time < b.time; });
      std::vector<i64> commits = model.commits(session);
      size_t next_commit = 0;
      i64 level = 0, last = 0;
      bool live = false;
      for (const BucketEvent &charge : charges) {
        while (next_commit < commits.size() && commits[next_commit] <= charge.time) {
          level = i64(model.session_at(session, commits[next_commit]).depth) * LEVEL_UNIT;
          last = commits[next_commit++];
          live = true;
        }
        if (!live) continue;
        SessionConfig config = model.session_at(session, charge.time);
        level = std::min(level + i64(config.rate) * (charge.time - last), i64(config.depth) * LEVEL_UNIT);
        level -= charge.wire * LEVEL_UNIT;
        last = charge.time;
        charged++;
        // one microsecond of refill is the time base's quantum
        if (level < -i64(config.rate) * 1100)
          bucket.fail("session " + std::to_string(session) + " overdrawn by " +
                      std::to_string(-level / LEVEL_UNIT) + " bytes by the frame at " + format_time(charge.time));
      }
    }
    bucket.summary = std::to_string(charged) + " charges replayed";
  }

  // egress cap
  std::vector<const TxFrame *> starts;
  for (const TxFrame &frame : logs.tx) starts.push_back(&frame);
  std::stable_sort(starts.begin(), starts.end(), [](const TxFrame *a, const TxFrame *b) { return a->start < b->start; });
  std::vector<Window> cap_negative;
  i64 longest_negative = 0;
  {
    Group &cap = group("cap window");
    i64 sum = 0, worst = 0, worst_at = 0;
    size_t tail = 0;
    for (size_t head = 0; head < starts.size(); head++) {
      sum += i64(starts[head]->bytes.size()) + 20;
      while (starts[head]->start - starts[tail]->start >= CAP_WINDOW_NS) sum -= i64(starts[tail++]->bytes.size()) + 20;
      if (sum > worst) {
        worst = sum;
        worst_at = starts[tail]->start;
      }
    }
    if (worst > CAP_WINDOW_BYTES)
      cap.fail("window from " + format_time(worst_at) + " holds " + std::to_string(worst) + " wire bytes");
    cap.summary = "largest 100 us window " + std::to_string(worst) + " wire bytes of " +
                  std::to_string(CAP_WINDOW_BYTES);

    cap_negative = cap_negative_windows(starts);
    for (const Window &window : cap_negative) longest_negative = std::max(longest_negative, window.high - window.low);
  }

  {
    Group &tx = group("tx starts");
    for (size_t i = 1; i < starts.size(); i++)
      if (starts[i]->port != starts[i - 1]->port && starts[i]->start - starts[i - 1]->start < 6)
        tx.fail("ports " + std::to_string(starts[i - 1]->port) + " and " + std::to_string(starts[i]->port) +
                " start in one TX cycle at " + format_time(starts[i]->start));
    std::array<const TxFrame *, PORTS> previous{};
    for (const TxFrame *frame : starts) {
      const TxFrame *before = previous[frame->port];
      if (before && frame->start < before->end + 88)
        tx.fail("port " + std::to_string(frame->port) + " starts a frame at " + format_time(frame->start) +
                ", " + std::to_string(frame->start - before->end) + " ns after the previous frame ended");
      previous[frame->port] = frame;
    }
    tx.summary = std::to_string(starts.size()) + " starts";
  }

  // A first datagram cut by a tx reset and sent again started at the cut frame's start, so the latency and
  // order tests take the earliest start of each first datagram, cut or whole.
  std::map<std::pair<int, int>, const CutStart *> cut_firsts;
  for (const CutStart &cut : cut_starts) {
    const std::vector<AcceptedRequest> &requests = model.requests[cut.reply.session];
    i64 start = cut.frame->start;
    int j = int(requests.size()) - 1;
    while (j >= 0 && (requests[j].end >= start || !cut_matches(cut, requests[j].request, model.global_at(start)))) j--;
    if (j < 0) continue;
    auto found = first_frames.find({cut.reply.session, j});
    if (found == first_frames.end() || found->second.late || found->second.start <= start) continue;
    const CutStart *&earliest = cut_firsts[{cut.reply.session, j}];
    if (!earliest || start < earliest->frame->start) earliest = &cut;
  }

  struct Checked {
    int session, port;
    u32 id;
    i64 end, first;
    bool bucket_wait;
    int ahead;
  };
  std::vector<Checked> checked;
  std::array<std::vector<const TxFrame *>, PORTS> by_port;
  for (const TxFrame *frame : starts) by_port[frame->port].push_back(frame);
  {
    Group &latency = group("latency");
    int qualifying = 0, started_cut = 0;
    i64 worst = 0, longest_raw = 0;
    auto excluded_windows = [&](const AcceptedRequest &request) {
      std::vector<Window> all = model.tx_windows;
      for (const auto *list : {&model.history.core_windows, &model.history.sram_windows,
                               &model.port_down[request.request.port], &model.port_down[0]})
        all.insert(all.end(), list->begin(), list->end());
      return all;
    };

    // first datagrams of every request, by port, for the queue of first frames
    struct Queued {
      i64 end, start, stop;
    };
    std::array<std::vector<Queued>, PORTS> queued;
    for (const auto &entry : first_frames) {
      const AcceptedRequest &request = model.requests[entry.first.first][entry.first.second];
      queued[request.request.port].push_back({request.end, entry.second.start, entry.second.end + 96});
    }

    // Every accepted request, with the start of its first datagram, or without one the last byte of the request
    // that replaced it, or NEVER. A request's first frame waits for dispatch at most as long as it has not
    // started and its range has not been replaced, so the requests of its port that arrived before it and were
    // still waiting at its last byte bound the first frames waiting ahead of it when it was accepted. Requests of
    // one port are accepted in arrival order, so a replacement that arrived earlier was accepted earlier.
    std::array<std::vector<std::pair<i64, i64>>, PORTS> accepted;
    for (int session = 0; session < SESSIONS; session++) {
      const std::vector<AcceptedRequest> &requests = model.requests[session];
      for (int j = 0; j < int(requests.size()); j++) {
        auto found = first_frames.find({session, j});
        i64 start = found == first_frames.end() ? NEVER : found->second.start;
        for (int k = j + 1; start == NEVER && k < int(requests.size()); k++)
          if (!requests[k].optional) start = requests[k].end;
        accepted[requests[j].request.port].push_back({requests[j].end, start});
      }
    }
    auto waiting_ahead = [&](int port, i64 end) {
      int count = 0;
      for (const auto &other : accepted[port]) count += other.first < end && other.second > end;
      return count;
    };
    int unordered = 0;

    for (int session = 0; session < SESSIONS; session++) {
      const std::vector<AcceptedRequest> &requests = model.requests[session];
      for (int j = 0; j < int(requests.size()); j++) {
        const AcceptedRequest &request = requests[j];
        auto found = first_frames.find({session, j});
        // a late first frame belongs to a replaced range
        if (request.optional || found == first_frames.end() || found->second.late) continue;
        i64 end = request.end, first = found->second.start, wire = found->second.wire;
        auto cut = cut_firsts.find({session, j});
        if (cut != cut_firsts.end()) {
          first = cut->second->frame->start;
          wire = cut->second->wire;
        }
        SessionConfig config = model.session_at(session, end);
        bool near_reset = false;
        for (const Window &window : excluded_windows(request))
          near_reset |= window.low <= end + LATENCY_LIMIT_NS && end <= window.high;
        for (const Window &window : model.tx_windows)
          near_reset |= window.low <= end && end <= window.high + refill_time(config, 2);
        if (near_reset) continue;
        i64 level = buckets.level_before(session, end, NEVER, true);
        if (level - i64(config.rate) * 1100 < wire * LEVEL_UNIT) continue;
        qualifying++;
        started_cut += cut != cut_firsts.end();

        // excluded waits
        std::vector<Window> excluded;
        const std::vector<const TxFrame *> &port_frames = by_port[request.request.port];
        auto under_way = std::upper_bound(port_frames.begin(), port_frames.end(), end,
                                          [](i64 time, const TxFrame *frame) { return time < frame->start; });
        if (under_way != port_frames.begin() && end <= (*std::prev(under_way))->end + 96)
          excluded.push_back({end, (*std::prev(under_way))->end + 96});
        // first frames are served in request order, so an earlier request's first frame counts as under way
        for (const Queued &other : queued[request.request.port])
          if (other.end < end && other.start >= end && other.start < first) excluded.push_back({other.start, other.stop});
        auto negative = std::lower_bound(cap_negative.begin(), cap_negative.end(), end - longest_negative,
                                         [](const Window &window, i64 time) { return window.low < time; });
        for (; negative != cap_negative.end() && negative->low < first; ++negative)
          if (negative->high > end) excluded.push_back(*negative);
        i64 charge_time = -1, after_charge = 0;
        for (const BucketEvent &charge : buckets.charges[session])
          if (charge.time > end && charge.time < first) charge_time = charge.time;
        if (charge_time >= 0) {
          after_charge = buckets.level_before(session, charge_time + 1, charge_time);
          if (after_charge < wire * LEVEL_UNIT && config.rate > 0) {
            i64 ready = charge_time + (wire * LEVEL_UNIT - after_charge + config.rate - 1) / i64(config.rate);
            excluded.push_back({end, ready + 1000});
          }
        }
        // a first frame loses its place only when its bucket cannot send it
        bool bucket_wait = charge_time >= 0 && after_charge - i64(config.rate) * 1100 < wire * LEVEL_UNIT;
        int ahead = waiting_ahead(request.request.port, end);
        unordered += ahead >= ORDERED_FIRST_FRAMES;
        checked.push_back({session, request.request.port, request.request.id, end, first, bucket_wait, ahead});
        std::sort(excluded.begin(), excluded.end(),
                  [](const Window &a, const Window &b) { return a.low < b.low; });
        i64 covered = 0, reach = end;
        for (const Window &window : excluded) {
          i64 low = std::max(window.low, reach), high = std::min(window.high, first);
          if (high > low) {
            covered += high - low;
            reach = high;
          }
        }
        i64 delay = first - end - covered;
        worst = std::max(worst, delay);
        longest_raw = std::max(longest_raw, first - end);
        if (delay > LATENCY_LIMIT_NS)
          latency.fail("session " + std::to_string(session) + " request id " + std::to_string(request.request.id) +
                       ": first frame " + format_time(first - end) + " after the last byte, " +
                       format_time(delay) + " counted");
      }
    }

    // Request order of first frames on one port, however many wait, unless the earlier one waited for its own
    // bucket.
    for (const Checked &earlier : checked)
      for (const Checked &later : checked)
        if (earlier.port == later.port && earlier.session != later.session && earlier.end < later.end &&
            later.first < earlier.first && !earlier.bucket_wait)
          latency.fail("port " + std::to_string(earlier.port) + ": first frame of session " +
                       std::to_string(later.session) + " request id " + std::to_string(later.id) + " at " +
                       format_time(later.first) + " goes ahead of session " + std::to_string(earlier.session) +
                       " request id " + std::to_string(earlier.id) + " at " + format_time(earlier.first) +
                       ", which had " + std::to_string(earlier.ahead) +
                       " earlier first frames not started at its last byte");
    latency.summary = std::to_string(qualifying) + " qualifying requests, longest counted wait " + format_time(worst) +
                      ", longest wait " + format_time(longest_raw) + ", " + std::to_string(unordered) +
                      " behind eight or more first frames not started";
    if (started_cut)
      latency.summary += ", " + std::to_string(started_cut) + (started_cut == 1 ? " first frame" : " first frames") +
                         " started in a frame cut by a tx reset";
  }

  // A qualifying request's hold stands from its last byte until the first frame of its session starts on the
  // port, or for 10 us. Only continuations that end within that time and belong to another session may start.
  auto observed_of = [&](const TxFrame *frame) -> const Observed & { return observed[size_t(frame - logs.tx.data())]; };
  {
    Group &hold = group("hold");
    int held = 0, crowded = 0, tested = 0;
    for (const Checked &request : checked) {
      // a fifth request within the hold's life may take its place
      int others = 0;
      for (const RxTime &time : logs.rx[request.port])
        others += time.end != request.end && time.end > request.end - LATENCY_LIMIT_NS &&
                  time.end < request.end + LATENCY_LIMIT_NS;
      if (others >= 4) {
        crowded++;
        continue;
      }
      held++;
      i64 release = NEVER;
      for (const TxFrame *frame : by_port[request.port]) {
        const Observed &entry = observed_of(frame);
        if (frame->start > request.end && entry.parsed && entry.datagram.first_flag &&
            entry.reply.session == request.session)
          release = std::min(release, frame->start);
      }

      // The hold counts the time that the latency test counts: the frame under way at the last byte, the port's
      // first datagrams on the wire and a negative cap level are left out, each with its gap.
      std::vector<Window> paused;
      for (const TxFrame *frame : by_port[request.port]) {
        const Observed &entry = observed_of(frame);
        if (frame->start <= request.end && frame->end + 96 > request.end)
          paused.push_back({request.end, frame->end + 96});
        else if (frame->start > request.end && entry.parsed && entry.datagram.first_flag)
          paused.push_back({frame->start, frame->end + 96});
      }
      auto negative = std::lower_bound(cap_negative.begin(), cap_negative.end(), request.end - longest_negative,
                                       [](const Window &window, i64 time) { return window.low < time; });
      for (; negative != cap_negative.end() && negative->low < std::min(release, request.end + 10 * LATENCY_LIMIT_NS);
           ++negative)
        if (negative->high > request.end) paused.push_back(*negative);
      std::sort(paused.begin(), paused.end(), [](const Window &a, const Window &b) { return a.low < b.low; });
      auto counted = [&](i64 time) {
        i64 covered = 0, reach = request.end;
        for (const Window &window : paused) {
          i64 low = std::max(window.low, reach), high = std::min(window.high, time);
          if (high > low) {
            covered += high - low;
            reach = high;
          }
        }
        return time - request.end - covered;
      };

      // A continuation may start under the hold only if its whole wire time fits in what is left of the hold.
      for (const TxFrame *frame : by_port[request.port]) {
        if (frame->start <= request.end || frame->start >= release) continue;
        const Observed &entry = observed_of(frame);
        if (!entry.parsed || entry.datagram.first_flag) continue;
        i64 elapsed = counted(frame->start);
        if (elapsed >= LATENCY_LIMIT_NS) continue;
        tested++;
        std::string where = "port " + std::to_string(request.port) + ": continuation of session " +
                            std::to_string(entry.reply.session) + " starts " + format_time(frame->start - request.end) +
                            " after the last byte of session " + std::to_string(request.session) + " request id " +
                            std::to_string(request.id) + " (" + format_time(elapsed) + " counted)";
        if (entry.reply.session == request.session)
          hold.fail(where + ", its own session");
        else if (elapsed + entry.wire * 8 > LATENCY_LIMIT_NS)
          hold.fail(where + " and takes " + format_time(entry.wire * 8) + " on the wire");
      }
    }
    hold.summary = std::to_string(held) + " holds, " + std::to_string(tested) + " continuations started under them";
    if (crowded) hold.summary += ", " + std::to_string(crowded) + " not tested beside four other requests";
  }

  for (const PhaseSweep &sweep : scenario.sweeps) {
    Group &phase = group("phase sweep");
    i64 cycles = (sweep.high - sweep.low + sweep.step - 1) / sweep.step;
    std::vector<int> hits(size_t(cycles), 0);
    int busy = 0, held = 0;
    for (const Checked &request : checked) {
      if (request.port != sweep.port) continue;
      i64 header = request.end - 160;
      const TxFrame *under_way = nullptr;
      for (const TxFrame *frame : by_port[sweep.port])
        if (frame->start <= header && frame->start + (i64(frame->bytes.size()) + 20) * 8 > header) under_way = frame;
      if (!under_way || !observed_of(under_way).parsed) continue;
      i64 free = under_way->start + (i64(under_way->bytes.size()) + 20) * 8;
      i64 offset = free - request.end;
      if (offset < sweep.low || offset >= sweep.low + cycles * sweep.step) continue;
      busy++;
      hits[size_t((offset - sweep.low) / sweep.step)]++;
      // held when the request's first frame goes ahead of the next continuation of the busy session
      int session = observed_of(under_way).reply.session;
      for (const TxFrame *frame : by_port[sweep.port]) {
        if (frame->start < free) continue;
        const Observed &entry = observed_of(frame);
        if (!entry.parsed || entry.reply.session != session || entry.datagram.first_flag) continue;
        held += frame->start > request.first;
        break;
      }
    }
    std::string holes;
    int missed = 0;
    for (i64 k = 0; k < cycles; k++)
      if (!hits[size_t(k)]) {
        if (missed++ < 12) holes += (holes.empty() ? "" : ", ") + format_time(sweep.low + sweep.step * k);
      }
    if (missed)
      phase.fail(std::to_string(missed) + " steps without a request, from " + holes + (missed > 12 ? " ..." : ""));
    phase.summary = "port " + std::to_string(sweep.port) + ", " + std::to_string(cycles - missed) + " of " +
                    std::to_string(cycles) + " steps of " + std::to_string(sweep.step) + " ns from " +
                    format_time(sweep.low) + " to " +
                    format_time(sweep.low + cycles * sweep.step) + " after the last byte, " + std::to_string(busy) + " requests, " +
                    std::to_string(held) + " of them ahead of the busy session's next continuation";
  }

  if (!scenario.throughput.empty()) {
    Group &rate = group("throughput");
    std::string figures;
    for (const Throughput &window : scenario.throughput) {
      i64 bytes = 0;
      for (const TxFrame *frame : starts)
        if (frame->start >= window.from && frame->start < window.to) bytes += i64(frame->bytes.size()) + 20;
      double measured = double(bytes) * 8e9 / double(window.to - window.from);
      char text[160];
      std::snprintf(text, sizeof text, "%.3f Gb/s from %s to %s", measured / 1e9, format_time(window.from).c_str(),
                    format_time(window.to).c_str());
      figures += (figures.empty() ? "" : ", ") + std::string(text);
      if (measured < window.bits_per_second)
        rate.fail(std::string(text) + ", below " + std::to_string(window.bits_per_second / 1e9) + " Gb/s");
    }
    rate.summary = figures;
  }

  {
    Group &reads = group("host reads");
    struct ReaderRead {
      u32 readers = 0;
      i64 total = 0;
      i64 first = NEVER;
      i64 last = -NEVER;
    };
    std::map<std::string, ReaderRead> reader_reads;
    answers.assign(scenario.host.size(), nullptr);
    size_t next = 0;
    int expected = 0, skipped = 0;
    for (const HostOp &op : scenario.host) {
      if (op.kind != 'R') continue;
      bool optional = false;
      for (const Window &window : model.usb_windows) optional |= op.time >= window.low && op.time <= window.high;
      if (next >= logs.reads.size() || logs.reads[next].address != op.address) {
        if (optional) {
          skipped++;
          continue;
        }
        reads.fail("no answer to the read of " + hex_bytes({u8(op.address >> 8), u8(op.address)}, 0, 2) + " at " +
                   format_time(op.time));
        continue;
      }
      const HostRead &read = logs.reads[next++];
      answers[size_t(&op - scenario.host.data())] = &read;
      bool stopped = false;
      for (const HostOp &stop : scenario.host)
        stopped |= stop.kind == 'U' && op.time >= stop.time - 2000 && op.time <= stop.time + stop.duration + tolerance.link;
      if (read.time - op.time > tolerance.settle && !stopped)
        reads.fail("read of " + hex_bytes({u8(op.address >> 8), u8(op.address)}, 0, 2) + " at " + format_time(op.time) +
                   " answered " + format_time(read.time - op.time) + " later, so host writes may have missed their times");
      if (!op.expect_kind) continue;
      expected++;
      bool in_reset = false;
      for (const Window &window : model.history.core_windows)
        in_reset |= read.time >= window.low && read.time <= window.high;
      if (in_reset && read.value == 0xDEADDEAD) continue;
      if (op.expect_kind == 1 && read.value != op.expect_value) {
        char text[120];
        std::snprintf(text, sizeof text, "read of %04x at %s returned %08x, expected %08x", op.address,
                      format_time(read.time).c_str(), read.value, op.expect_value);
        reads.fail(text);
      }
      if (op.expect_kind == 2) {
        i64 minimum = 0, maximum = 0;
        const std::string &name = op.expect_name;
        if (name.size() > 6 && name.rfind("port", 0) == 0 && name.find(".tx_") != std::string::npos) {
          int port = name[4] - '0';
          bool bytes = name.find("bytes") != std::string::npos;
          for (const TxFrame &frame : logs.tx) {
            if (frame.port != port) continue;
            i64 amount = bytes ? i64(frame.bytes.size()) + 20 : 1;
            // A frame cut by a TX reset is not sent to its last byte and so never counts. A whole frame that
            // ends near the reset may have lost its DONE event with the reset.
            bool near = false;
            for (const Window &window : model.tx_windows) near |= frame.start <= window.high && frame.end >= window.low;
            if (near && !fcs_ok(frame.bytes)) continue;
            if (frame.start <= read.time - tolerance.counter && !near) minimum += amount;
            if (frame.start <= read.time) maximum += amount;
          }
        } else if (model.frame_counter(name, logs.tx, read.time - tolerance.counter, read.time, minimum, maximum)) {
        } else if (!model.counter_range(name, read.time - tolerance.counter, read.time, minimum, maximum)) {
          reads.fail("unknown model counter " + name);
          continue;
        }
        bool after_reset = false;
        for (const Window &window : model.history.core_windows) after_reset |= window.low <= read.time;
        if (after_reset) minimum = 0;
        if (name.size() > 8 && name.rfind("reader", 0) == 0 && name[7] == '.') {
          ReaderRead &entry = reader_reads[name.substr(8)];
          entry.readers |= 1u << (name[6] - '0');
          entry.total += read.value;
          entry.first = std::min(entry.first, read.time);
          entry.last = std::max(entry.last, read.time);
        }
        if (i64(read.value) < minimum || i64(read.value) > maximum)
          reads.fail("counter " + name + " read at " + format_time(read.time) + " is " + std::to_string(read.value) +
                     ", model allows " + std::to_string(minimum) + ".." + std::to_string(maximum));
      }
    }
    // the sum of the eight readers' counts of one kind against the datagrams seen
    for (const auto &entry : reader_reads) {
      if (entry.second.readers != 0xFF) continue;
      i64 minimum = 0, maximum = 0, ignored = 0;
      model.frame_counter("readers." + entry.first, logs.tx, entry.second.first - tolerance.counter,
                          entry.second.first, minimum, ignored);
      model.frame_counter("readers." + entry.first, logs.tx, entry.second.last, entry.second.last, ignored, maximum);
      for (const Window &window : model.history.core_windows)
        if (window.low <= entry.second.last) minimum = 0;
      if (entry.second.total < minimum || entry.second.total > maximum)
        reads.fail("counters reader0." + entry.first + " to reader7." + entry.first + " add up to " +
                   std::to_string(entry.second.total) + ", model allows " + std::to_string(minimum) + ".." +
                   std::to_string(maximum));
    }
    if (next != logs.reads.size())
      reads.fail(std::to_string(logs.reads.size() - next) + " host.log reads without a read event");
    reads.summary = std::to_string(next) + " reads, " + std::to_string(expected) + " with expected values";
    if (skipped) reads.summary += ", " + std::to_string(skipped) + " lost around USB stops";
  }

  // Word reads against the words read per datagram of the specification's section Datagram building, between
  // quiet points of the run. Every datagram is allowed the table's larger row, (B + 159) / 8 words for B record
  // bytes, because the log does not say where a datagram ended.
  if (!scenario.readouts.empty()) {
    Group &readout = group("readout");
    std::string figures;
    i64 previous_time = 0, previous_reads = 0, previous_extra = 0, previous_words = 0;
    for (int point = 0; point < int(scenario.readouts.size()); point++) {
      i64 reads = -1, extra = 0, first_read = NEVER, last_read = 0;
      bool answered = true;
      for (size_t k = 0; k < scenario.host.size(); k++) {
        const HostOp &op = scenario.host[k];
        if (op.readout != point) continue;
        if (!answers[k]) {
          answered = false;
          continue;
        }
        first_read = std::min(first_read, answers[k]->time);
        last_read = std::max(last_read, answers[k]->time);
        if (op.expect_name == "history.sram_reads")
          reads = answers[k]->value;
        else
          extra += answers[k]->value;
      }
      std::string where = "at " + format_time(scenario.readouts[size_t(point)]);
      if (!answered || reads < 0) {
        readout.fail(where + ": counters not read, the bound cannot be judged");
        continue;
      }
      bool reset = false;
      for (const auto *windows : {&model.history.core_windows, &model.history.sram_windows, &model.tx_windows})
        for (const Window &window : *windows) reset |= window.low <= last_read;
      if (reset) {
        readout.fail(where + ": a domain reset before the read, the bound cannot be judged");
        continue;
      }
      int busy = 0;
      for (const TxFrame &frame : logs.tx)
        busy += frame.start >= first_read - tolerance.counter && frame.start <= last_read + tolerance.counter;
      if (busy) {
        readout.fail(where + ": " + std::to_string(busy) + " frames start within " + format_time(tolerance.counter) +
                     " of the reads, the bound cannot be judged");
        continue;
      }
      if (extra != previous_extra)
        readout.fail(where + ": " + std::to_string(extra - previous_extra) +
                     " builds repeated or thrown away (first waits, stale results, rebuilds), whose reads the bound leaves out");
      i64 datagrams = 0, wire = 0, words = 0, ignored = 0;
      for (const TxFrame &frame : logs.tx) {
        if (frame.start <= previous_time || frame.start > first_read) continue;
        datagrams++;
        wire += i64(frame.bytes.size()) + 20;
      }
      model.frame_counter("history.sram_reads", logs.tx, first_read, first_read, words, ignored);
      i64 interval_words_sent = words - previous_words;
      i64 bound = interval_words_sent + 159 * datagrams / 8;
      i64 interval_reads = reads - previous_reads, interval_words = words - previous_words;
      std::string text = "to " + format_time(first_read) + " " + std::to_string(datagrams) + " datagrams, " +
                         std::to_string(interval_words) + " record words, " + std::to_string(interval_reads) +
                         " reads, bound " + std::to_string(bound);
      figures += (figures.empty() ? "" : "; ") + text;
      if (interval_reads > bound)
        readout.fail("from " + format_time(previous_time) + " to " + format_time(first_read) + ": " +
                     std::to_string(interval_reads) + " word reads for " + std::to_string(datagrams) +
                     " datagrams of " + std::to_string(wire) + " wire bytes, above the bound of " +
                     std::to_string(bound));
      previous_time = first_read;
      previous_reads = reads;
      previous_extra = extra;
      previous_words = words;
    }
    readout.summary = figures.empty() ? "no point judged" : figures;
  }

  if (!scenario.traces.empty()) {
    Group &trace = group("trace");
    std::vector<std::string> failures;
    check_traces(scenario, model, logs, answers, failures, trace.summary);
    for (const std::string &failure : failures) trace.fail(failure);
  }

  {
    Group &tb = group("testbench errors");
    for (const std::string &line : logs.tb_errors) tb.fail(line);
    tb.summary = std::to_string(logs.tb_errors.size()) + " ERROR lines in tb.log";
  }

  for (const std::string &note : model.notes) loading.details.push_back("note: " + note);
  return report();
}

}  // namespace retx
