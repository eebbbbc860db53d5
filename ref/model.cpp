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
                                        "logger.bad_frames",
                                        "session.accepted",   "session.disabled", "session.wrong_port",
                                        "session.provisioned"};
  static const char *zero_counters[] = {"session.unexpected"};
  minimum = maximum = 0;
  bool known = false;
  for (int p = 0; p < PORTS; p++)
    for (const char *counter : port_counters) known |= name == "port" + std::to_string(p) + "." + counter;
  for (const char *counter : unit_counters) known |= name == counter;
  for (const char *counter : zero_counters)
    if (name == counter) return true;
  if (!known) return quiet_counter(name, low, high, minimum, maximum);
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

// counters that follow from the frames seen on the wire. A planted error is read by every datagram that
// carries its record, and by an ERROR status for it. A datagram that ends just before the record may have
// read it too.
bool Model::ecc_counter(bool corrected, const std::vector<TxFrame> &tx, i64 low, i64 high, i64 &minimum,
                        i64 &maximum) const {
  minimum = maximum = 0;
  for (const TxFrame &frame : tx) {
    if (frame.start > high) continue;
    Datagram datagram;
    Reply reply;
    std::string why;
    if (!parse_response(frame.bytes, datagram, reply, why)) continue;
    u64 end = datagram.first + datagram.count;
    for (const MemoryError &memory_error : scenario->memory) {
      if ((memory_error.bits == 1) != corrected || frame.start <= memory_error.time) continue;
      bool certain = frame.start > memory_error.time + 50000 && frame.start <= low;
      bool reads = datagram.status ? datagram.reason == 3 && datagram.first == memory_error.seq
                                   : memory_error.seq >= datagram.first && memory_error.seq < end;
      if (reads) {
        maximum++;
        if (certain) minimum++;
      } else if (!datagram.status && end == memory_error.seq) {
        maximum++;
      }
    }
  }
  return true;
}

// Counters of the session engine, the readers and the history store, from the datagrams seen on the wire. They
// are exact while the run is quiet: no domain reset, clock stop, replacing request or planted error before the
// read, and buckets that hold every first frame. Otherwise only their lower bounds are tested. A reader counter
// alone lies between zero and the total of all readers, which the checker tests on the sum of the eight.
bool Model::frame_counter(const std::string &name, const std::vector<TxFrame> &tx, i64 low, i64 high, i64 &minimum,
                          i64 &maximum) const {
  if (name == "history.ecc_corrected" || name == "history.ecc_uncorrectable")
    return ecc_counter(name == "history.ecc_corrected", tx, low, high, minimum, maximum);
  static const char *session_names[] = {"session.replaced", "session.first_waits", "session.dispatched",
                                        "session.handed", "session.started", "session.cancels_sent",
                                        "session.cancelled", "session.stale_results", "session.completed",
                                        "session.port_drops", "session.rewound"};
  static const char *reader_names[] = {"data", "records", "not_yet", "missing", "error", "too_large", "rebuilds",
                                       "read_errors"};
  std::string field;
  bool reader_total = name.rfind("readers.", 0) == 0;
  if (reader_total) field = name.substr(8);
  bool reader = !reader_total && name.size() > 8 && name.rfind("reader", 0) == 0 && name[7] == '.';
  if (reader) field = name.substr(8);
  bool known = reader || reader_total || name == "history.lookups" || name == "history.sram_reads";
  for (const char *counter : session_names) known |= name == counter;
  if ((reader || reader_total) && std::find(std::begin(reader_names), std::end(reader_names), field) ==
                                      std::end(reader_names))
    return false;
  if (!known) return false;

  bool quiet = scenario->memory.empty();
  for (const auto *windows : {&history.core_windows, &history.sram_windows, &tx_windows, &usb_windows})
    for (const Window &window : *windows) quiet &= window.low > high;
  for (int p = 0; p < PORTS; p++)
    for (const Window &window : port_down[p]) quiet &= window.low > high;
  for (int session = 0; session < SESSIONS; session++)
    for (size_t k = 1; k < requests[session].size(); k++) quiet &= requests[session][k].end > high;

  auto count = [&](i64 bound) {
    i64 total = 0;
    for (const TxFrame &frame : tx) {
      if (frame.start > bound) continue;
      Datagram datagram;
      Reply reply;
      std::string why;
      if (!parse_response(frame.bytes, datagram, reply, why)) continue;
      bool data = !datagram.status;
      if (name == "session.dispatched" || name == "session.handed" || name == "session.started") total++;
      if (name == "session.completed" && datagram.last_flag) total++;
      if (name == "history.lookups") total += data ? 2 : 1;
      if (name == "history.sram_reads" && data) {
        // every word that holds a byte of the records sent
        const Record *first = history.record_for(datagram.first, frame.start, frame.start);
        const Record *last = history.record_for(datagram.first + datagram.count - 1, frame.start, frame.start);
        if (first && last) total += i64((last->maddr + last->bytes.size() - 1) / 8 - first->maddr / 8 + 1);
      }
      if (field == "data" && data) total++;
      if (field == "records" && data) total += datagram.count;
      if (field == "not_yet" && datagram.status && datagram.reason == 1) total++;
      if (field == "missing" && datagram.status && datagram.reason == 2) total++;
      if (field == "error" && datagram.status && datagram.reason == 3) total++;
      if (field == "too_large" && datagram.status && datagram.reason == 4) total++;
    }
    return total;
  };
  minimum = count(low);
  maximum = count(high);
  if (name == "history.lookups") {
    // a status datagram may take a post-read check, and a MISSING run one scan beyond the run
    for (const TxFrame &frame : tx) {
      Datagram datagram;
      Reply reply;
      std::string why;
      if (frame.start <= high && parse_response(frame.bytes, datagram, reply, why) && datagram.status)
        maximum += 1 + (datagram.reason == 2 ? i64(datagram.count) : 0);
    }
  }
  if (name == "history.sram_reads") {
    // the specification's larger row of words read per datagram, (B + 159) / 8 for B record bytes, and never
    // more than (size limit - 6) / 8
    maximum = 0;
    for (const TxFrame &frame : tx) {
      if (frame.start > high) continue;
      Datagram datagram;
      Reply reply;
      std::string why;
      if (!parse_response(frame.bytes, datagram, reply, why)) {
        // at the largest size limit
        maximum += (1472 - 6) / 8;
        continue;
      }
      i64 bytes = i64(frame.bytes.size()) - 66;
      i64 limit = session_at(reply.session, frame.start).size_limit;
      maximum += std::min((bytes + 159) / 8, (limit - 6) / 8);
    }
  }
  if (reader) minimum = 0;
  if (!quiet) maximum = i64(1) << 32;
  return true;
}

// counters of the ports and the logger that no frame on the wire shows
bool Model::quiet_counter(const std::string &name, i64 low, i64 high, i64 &minimum, i64 &maximum) const {
  minimum = maximum = 0;
  bool sram = false, core = false;
  for (const Window &window : history.sram_windows) sram |= window.low <= high;
  for (const Window &window : history.core_windows) core |= window.low <= high;
  for (int p = 0; p < PORTS; p++) {
    std::string prefix = "port" + std::to_string(p) + ".";
    if (name == prefix + "rx_overflows") {
      if (sram || core) maximum = i64(1) << 32;
      return true;
    }
    if (name == prefix + "rxc_losses") {
      // the monitor decides after 2 us without an edge, within the 125 MHz clock's own jitter
      for (const PortEvent &event : scenario->port[p]) {
        if (event.kind != 'K' || event.time > high) continue;
        if (event.duration >= 2500 && event.time + 2500 <= low) minimum++;
        if (event.duration >= 1500) maximum++;
      }
      return true;
    }
  }
  if (name == "logger.short" || name == "logger.long") return true;
  if (name == "history.sram_resets" || name == "history.reads_lost" || name == "history.writes_lost" ||
      name == "logger.sram_drops") {
    if (name == "history.sram_resets") {
      for (const Window &window : history.sram_windows) {
        if (window.high <= low) minimum++;
        if (window.low <= high) maximum++;
      }
    } else if (sram) {
      maximum = i64(1) << 32;
    }
    return true;
  }
  if (name == "logger.truncated") {
    for (const PortEvent &event : scenario->port[0])
      if (event.kind == 'K' && event.time <= high) maximum++;
    for (const Window &window : port_down[0])
      if (window.low <= high) maximum++;
    return true;
  }
  if (name == "history.sram_writes") {
    // every word that a published record touches, the partial word shared with the previous record included
    for (const Record &record : history.records) {
      i64 words = i64((record.maddr + record.bytes.size() - 1) / 8 - record.maddr / 8 + 1);
      if (record.certain && record.visible_late <= low) minimum += words;
      if (record.visible_early <= high) maximum += words;
    }
    auto found = counters.find("logger.bad_frames");
    if (found != counters.end())
      for (i64 time : found->second.possible) maximum += time <= high ? 184 : 0;
    if (found != counters.end())
      for (i64 time : found->second.certain) maximum += time <= high ? 184 : 0;
    if (sram || core) maximum = i64(1) << 32;
    return true;
  }
  return false;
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
      // a frame timed to a reset edge arrives once the domain is back or, for the SRAM, while the logger holds the
      // feed for it, so it must take effect whatever the windows of that reset allow
      bool timed = !event.timed.empty();
      bool certain = timed || !overlap(port_down[p], time.start, end + tolerance.accept);
      if (!timed && overlap(history.core_windows, end, end + tolerance.accept)) certain = false;
      if (!timed && p == 0 && inside(history.sram_windows, end)) certain = false;
      if (global_changed(end - tolerance.settle, end)) certain = false;
      GlobalConfig now = global_at(end);
      Classified classified = classify_frame(event.bytes, event.kind == 'G', p, now);
      Classified earlier = classify_frame(event.bytes, event.kind == 'G', p, global_at(end - tolerance.settle));
      if (earlier.kind != classified.kind) certain = false;
      std::string prefix = "port" + std::to_string(p) + ".";
      if (p == 0 && classified.kind == FrameClass::FCS && event.bytes.size() > 4) {
        Bytes repaired = append_fcs(Bytes(event.bytes.begin(), event.bytes.end() - 4));
        Classified headers = classify_frame(repaired, false, p, now);
        bool payload_started = event.kind != 'G' || event.error_index >= 42 + 8;
        if (headers.kind == FrameClass::FEED) count("logger.bad_frames", end, certain && payload_started);
      }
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
          if (!timed && end >= window.low - 20000 && end <= window.high) {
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
        // a core reset returns every session to unprovisioned until its next commit
        if (timed)
          for (const Window &window : history.core_windows)
            if (window.low <= end && !session_changed(session, window.low, end)) config = previous = SessionConfig();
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
  for (const MemoryError &memory_error : target.memory)
    if (memory_error.bits >= 2)
      for (Record &record : history.records)
        if (record.seq == memory_error.seq && record.frame_end < memory_error.time)
          record.damaged = std::min(record.damaged, memory_error.time);
  for (auto &list : requests)
    std::stable_sort(list.begin(), list.end(),
                     [](const AcceptedRequest &a, const AcceptedRequest &b) { return a.end < b.end; });
  history.finish();
  return true;
}

}  // namespace retx
