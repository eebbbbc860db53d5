#include "retx_ref.hpp"

#include <algorithm>
#include <cstring>

namespace retx {

namespace {

bool inside(const std::vector<Window> &windows, i64 time) {
  for (const Window &window : windows)
    if (window.low <= time && time <= window.high) return true;
  return false;
}

bool overlap(const std::vector<Window> &windows, i64 low, i64 high) {
  for (const Window &window : windows)
    if (window.low <= high && low <= window.high) return true;
  return false;
}

// provisioning checks, result codes as read from SESS_COMMIT
int commit_result(const SessionConfig &config, int max_feed_payload) {
  if (config.port < 1 || config.port > 5) return 1;
  if (config.size_limit < max_feed_payload + 22 || config.size_limit > 1472) return 2;
  if (config.rate == 0) return 3;
  if (config.depth < u32(config.size_limit + 66) || config.depth > 0xFFFFF) return 4;
  return 0;
}

}  // namespace

GlobalConfig Model::global_at(i64 time) const {
  GlobalConfig config;
  for (const auto &entry : global_history)
    if (entry.first <= time) config = entry.second;
  return config;
}

SessionConfig Model::session_at(int session, i64 time) const {
  SessionConfig config;
  for (const auto &entry : session_history[session])
    if (entry.first <= time) config = entry.second;
  return config;
}

bool Model::global_changed(i64 low, i64 high) const {
  for (const auto &entry : global_history)
    if (entry.first > low && entry.first <= high) return true;
  return false;
}

bool Model::session_changed(int session, i64 low, i64 high) const {
  for (const auto &entry : session_history[session])
    if (entry.first > low && entry.first <= high) return true;
  return false;
}

std::vector<i64> Model::commits(int session) const {
  std::vector<i64> times;
  for (const auto &entry : session_history[session]) times.push_back(entry.first);
  return times;
}

void Model::count(const std::string &name, i64 time, bool certain) {
  CounterTrack &track = counters[name];
  (certain ? track.certain : track.possible).push_back(time);
}

// counters that the model predicts, and those that stay zero in every run the testbench can make
bool Model::counter_range(const std::string &name, i64 low, i64 high, i64 &minimum, i64 &maximum) const {
  static const char *port_counters[] = {"rx_good", "rx_fcs", "rx_ignored", "rx_malformed"};
  static const char *unit_counters[] = {"logger.records",     "logger.gaps",      "logger.duplicates",
                                        "session.accepted",   "session.disabled", "session.wrong_port",
                                        "session.provisioned"};
  static const char *zero_counters[] = {"session.unexpected", "history.ecc_corrected", "history.ecc_uncorrectable"};
  minimum = maximum = 0;
  bool known = false;
  for (int p = 0; p < PORTS; p++)
    for (const char *counter : port_counters) known |= name == "port" + std::to_string(p) + "." + counter;
  for (const char *counter : unit_counters) known |= name == counter;
  for (const char *counter : zero_counters)
    if (name == counter) return true;
  if (!known) return false;
  auto found = counters.find(name);
  if (found == counters.end()) return true;
  for (i64 time : found->second.certain) {
    if (time <= low) minimum++;
    if (time <= high) maximum++;
  }
  for (i64 time : found->second.possible)
    if (time <= high) maximum++;
  return true;
}

bool Model::run(const Scenario &target, const std::array<std::vector<RxTime>, PORTS> &rx_times, i64 log_low,
                i64 log_high, std::string &error) {
  scenario = &target;
  const Tolerances &tolerance = target.tolerance;

  // register writes, resets and stops
  GlobalConfig global;
  global_history.push_back({0, global});
  SessionConfig staged;
  int staged_index = 0;
  for (const HostOp &op : target.host) {
    if (op.kind == 'U') {
      usb_windows.push_back({op.time - 2000, op.time});
      continue;
    }
    if (op.kind != 'W') continue;
    GlobalConfig before = global;
    u32 address = op.address, data = op.data;
    if (address == REG_SERVER_IP) {
      global.server_ip = data;
    } else if (address == REG_UDP_PORTS) {
      global.server_udp = u16(data);
      global.feed_udp = u16(data >> 16);
    } else if (address == REG_MAX_FEED_PAYLOAD) {
      global.max_feed_payload = int(std::min<u32>(data & 0x7FF, 1450));
    } else if (address >= REG_PORT_MAC && address < REG_PORT_MAC + 8 * PORTS) {
      int port = int((address - REG_PORT_MAC) / 8);
      u64 &mac = global.mac[port];
      if (address & 4)
        mac = (mac & 0xFFFF00000000ull) | data;
      else
        mac = (mac & 0xFFFFFFFFull) | (u64(data & 0xFFFF) << 32);
    } else if (address == REG_SESS_INDEX) {
      staged_index = int(data & 0x3FF);
    } else if (address == REG_SESS_CFG) {
      staged.enable = data >> 31;
      staged.port = int((data >> 24) & 7);
      staged.size_limit = int(data & 0x7FF);
    } else if (address == REG_SESS_RATE) {
      staged.rate = data & 0xFFFF;
    } else if (address == REG_SESS_DEPTH) {
      staged.depth = data & 0xFFFFF;
    } else if (address == REG_SESS_COMMIT) {
      int result = commit_result(staged, global.max_feed_payload);
      if (result == 0) {
        session_history[staged_index].push_back({op.time, staged});
        count("session.provisioned", op.time, !inside(history.core_windows, op.time));
      } else
        notes.push_back("provisioning of session " + std::to_string(staged_index) + " at " +
                        format_time(op.time) + " is rejected with result " + std::to_string(result));
    } else if (address == REG_RESET_CTRL) {
      i64 high = op.time + tolerance.settle + tolerance.reset;
      if (data & 1) {
        for (const HostOp &later : target.host)
          if (later.kind == 'W' && later.time >= op.time && later.time <= high && later.address != REG_RESET_CTRL)
            high = std::max(high, later.time + tolerance.settle);
        history.core_windows.push_back({op.time, high});
        notes.push_back("core reset window " + format_time(op.time) + " to " + format_time(high));
      }
      if (data & 2) {
        history.sram_windows.push_back({op.time, high});
        notes.push_back("sram reset window " + format_time(op.time) + " to " + format_time(high));
      }
      if (data & 4) {
        tx_windows.push_back({op.time, high});
        notes.push_back("tx reset window " + format_time(op.time) + " to " + format_time(high));
      }
      for (int p = 0; p < PORTS; p++)
        if (data & (1u << (8 + p))) {
          port_down[p].push_back({op.time, high + tolerance.link});
          notes.push_back("port " + std::to_string(p) + " reset window " + format_time(op.time) + " to " +
                          format_time(high + tolerance.link));
        }
    }
    bool same = before.server_ip == global.server_ip && before.server_udp == global.server_udp &&
                before.feed_udp == global.feed_udp && before.max_feed_payload == global.max_feed_payload &&
                before.mac == global.mac;
    if (!same) global_history.push_back({op.time, global});
  }
  for (int p = 0; p < PORTS; p++)
    for (const PortEvent &event : target.port[p])
      if (event.kind == 'K') port_down[p].push_back({event.time, event.time + event.duration + tolerance.link});

  // frames in the order they were received
  int epoch = -1;
  bool has_newest = false;
  u64 newest = 0, maddr = 0;
  for (int p = 0; p < PORTS; p++) {
    size_t index = 0;
    for (const PortEvent &event : target.port[p]) {
      if (event.kind == 'K') continue;
      if (index >= rx_times[p].size()) {
        error = "rx.log has fewer frames on port " + std::to_string(p) + " than port" + std::to_string(p) + ".ev";
        return false;
      }
      const RxTime &time = rx_times[p][index++];
      i64 end = time.end;
      bool certain = !overlap(port_down[p], time.start, end + tolerance.accept);
      if (overlap(history.core_windows, end, end + tolerance.accept)) certain = false;
      if (p == 0 && inside(history.sram_windows, end)) certain = false;
      if (global_changed(end - tolerance.settle, end)) certain = false;
      GlobalConfig now = global_at(end);
      Classified classified = classify_frame(event.bytes, event.kind == 'G', p, now);
      Classified earlier = classify_frame(event.bytes, event.kind == 'G', p, global_at(end - tolerance.settle));
      if (earlier.kind != classified.kind) certain = false;
      std::string prefix = "port" + std::to_string(p) + ".";
      switch (classified.kind) {
        case FrameClass::FCS: count(prefix + "rx_fcs", end, certain); break;
        case FrameClass::IGNORED: count(prefix + "rx_ignored", end, certain); break;
        case FrameClass::MALFORMED: count(prefix + "rx_malformed", end, certain); break;
        default: count(prefix + "rx_good", end, certain); break;
      }
      if (classified.kind == FrameClass::FEED) {
        int now_epoch = history.epoch_at(end);
        if (now_epoch != epoch) {
          epoch = now_epoch;
          has_newest = false;
          maddr = 0;
        }
        u64 seq = get_be(classified.payload, 0, 8);
        if (has_newest && seq <= newest) {
          count("logger.duplicates", end, certain);
          continue;
        }
        if (has_newest && seq > newest + 1) count("logger.gaps", end, certain);
        Record record;
        record.seq = seq;
        put_be(record.bytes, classified.payload.size(), 2);
        record.bytes.insert(record.bytes.end(), classified.payload.begin(), classified.payload.end());
        record.maddr = maddr;
        record.frame_start = time.start;
        record.frame_end = end;
        record.visible_early = end + log_low;
        record.visible_late = end + log_high;
        record.certain = certain;
        record.epoch = epoch;
        for (const Window &window : history.sram_windows)
          if (end >= window.low - 20000 && end <= window.high) {
            record.lost_possible = true;
            record.certain = false;
          }
        history.add(record);
        count("logger.records", end, record.certain);
        maddr += record.bytes.size();
        has_newest = true;
        newest = seq;
      } else if (classified.kind == FrameClass::REQUEST || earlier.kind == FrameClass::REQUEST) {
        const Request &request =
            classified.kind == FrameClass::REQUEST ? classified.request : earlier.request;
        int session = request.session;
        SessionConfig config = session_at(session, end);
        SessionConfig previous = session_at(session, end - tolerance.settle);
        bool accept_now = config.enable && config.port == p;
        bool accept_before = previous.enable && previous.port == p;
        bool optional = !certain || accept_now != accept_before ||
                        session_changed(session, end - tolerance.settle, end + tolerance.accept);
        if (classified.kind != FrameClass::REQUEST) optional = true;
        if (!accept_now && !accept_before) {
          count(config.enable ? "session.wrong_port" : "session.disabled", end, certain);
          continue;
        }
        for (const Window &window : history.core_windows)
          if (window.low <= end && !session_changed(session, window.low, end - tolerance.settle)) optional = true;
        count("session.accepted", end, !optional);
        AcceptedRequest accepted;
        accepted.request = request;
        accepted.end = end;
        accepted.optional = optional;
        accepted.index = int(requests[session].size());
        requests[session].push_back(accepted);
      }
    }
    if (index != rx_times[p].size()) {
      error = "rx.log has more frames on port " + std::to_string(p) + " than port" + std::to_string(p) + ".ev";
      return false;
    }
  }
  for (auto &list : requests)
    std::stable_sort(list.begin(), list.end(),
                     [](const AcceptedRequest &a, const AcceptedRequest &b) { return a.end < b.end; });
  history.finish();
  return true;
}

}  // namespace retx
