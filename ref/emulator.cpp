#include "retx_ref.hpp"

#include <algorithm>
#include <set>

namespace retx {

namespace {

constexpr i64 LEVEL_UNIT = 256000;
constexpr i64 LATENCY = 1000;

struct Prepared {
  bool valid = false;
  Datagram datagram;
  Bytes bytes;
};

struct SessionState {
  bool active = false;
  Range range;
  int request = -1;
  bool first_sent = false;
  i64 accepted = 0;
  i64 request_end = 0;
  i64 previous_start = -NEVER;
  Prepared prepared;
  i64 level = 0;
  i64 level_time = 0;
  u32 rate = 0;
  u32 depth = 0;
};

struct Pending {
  i64 time;
  int kind;
  int session;
  int index;
};

}  // namespace

// An ideal server with fixed latencies, used to produce logs that the checker must accept. A nonzero jitter
// seeds random publish and accept latencies anywhere within the scenario's tolerances.
bool emulate(const Scenario &scenario, Logs &logs, std::string &error, u64 jitter) {
  for (int p = 0; p < PORTS; p++) {
    i64 free = 0;
    for (const PortEvent &event : scenario.port[p]) {
      if (event.kind == 'K') continue;
      i64 start = std::max(event.time, free);
      logs.rx[p].push_back({start, start + i64(event.bytes.size() + 8) * 8 - 4});
      free = start + i64(event.bytes.size() + 8 + 12) * 8;
    }
  }
  Model model;
  if (!model.run(scenario, logs.rx, LATENCY, LATENCY, error)) return false;
  u64 state = jitter * 0x9E3779B97F4A7C15ull;
  auto random = [&](i64 low, i64 high) {
    state = state * 6364136223846793005ull + 1442695040888963407ull;
    return low + i64((state >> 33) % u64(high - low + 1));
  };
  if (jitter) {
    i64 previous = 0;
    for (Record &record : model.history.records) {
      i64 visible = std::max(previous, record.frame_end + random(0, scenario.tolerance.log - 100));
      record.visible_early = record.visible_late = previous = visible;
    }
    model.history.finish();
  }

  // accepted requests and provisioning in time order
  std::vector<Pending> pending;
  for (const Window &window : model.history.core_windows) pending.push_back({window.low, 2, 0, 0});
  for (int p = 1; p < PORTS; p++)
    for (const Window &window : model.port_down[p]) pending.push_back({window.low, 3, p, 0});
  // a port passes its requests on in the order in which they arrived
  std::vector<Pending> arrivals;
  for (int session = 0; session < SESSIONS; session++) {
    for (const AcceptedRequest &request : model.requests[session])
      arrivals.push_back({request.end, 1, session, request.index});
    for (i64 commit : model.commits(session)) pending.push_back({commit, 0, session, 0});
  }
  std::stable_sort(arrivals.begin(), arrivals.end(), [](const Pending &a, const Pending &b) { return a.time < b.time; });
  std::array<i64, PORTS> port_accept{};
  for (Pending arrival : arrivals) {
    i64 &previous = port_accept[model.requests[arrival.session][arrival.index].request.port];
    arrival.time = std::max(previous, arrival.time + (jitter ? random(300, scenario.tolerance.accept - 100) : LATENCY));
    previous = arrival.time;
    pending.push_back(arrival);
  }
  std::stable_sort(pending.begin(), pending.end(), [](const Pending &a, const Pending &b) { return a.time < b.time; });

  HistoryImage image(model.history);
  std::vector<SessionState> sessions(SESSIONS);
  std::array<std::set<int>, PORTS> active;
  struct Hold {
    int session;
    i64 deadline;
  };
  std::array<i64, PORTS> busy{};
  std::array<std::vector<Hold>, PORTS> holds;
  std::array<std::vector<int>, PORTS> rx_session;
  for (int p = 1; p < PORTS; p++)
    for (const PortEvent &event : scenario.port[p]) {
      if (event.kind == 'K') continue;
      Classified frame = classify_frame(event.bytes, event.error_index >= 0, p, model.global_at(event.time));
      rx_session[p].push_back(frame.kind == FrameClass::REQUEST ? frame.request.session : -1);
    }
  std::array<size_t, PORTS> request_seen{};
  std::array<std::array<int, 2>, PORTS> turn{};
  i64 cap = 0;
  size_t next_pending = 0;
  int port_turn = 0;

  auto refill = [&](SessionState &state, i64 time) {
    state.level = std::min(state.level + i64(state.rate) * (time - state.level_time), i64(state.depth) * LEVEL_UNIT);
    state.level_time = time;
  };

  for (i64 time = 0; time < scenario.end; time += 8) {
    while (next_pending < pending.size() && pending[next_pending].time <= time) {
      const Pending &event = pending[next_pending++];
      if (event.kind >= 2) {
        for (int session = 0; session < SESSIONS; session++) {
          SessionState &state = sessions[session];
          if (!state.active || (event.kind == 3 && state.range.reply.port != event.session)) continue;
          active[state.range.reply.port].erase(session);
          state.active = false;
          state.prepared.valid = false;
        }
        continue;
      }
      SessionState &state = sessions[event.session];
      if (state.active) active[state.range.reply.port].erase(event.session);
      if (event.kind == 0) {
        SessionConfig config = model.session_at(event.session, event.time);
        state.rate = config.rate;
        state.depth = config.depth;
        state.level = i64(config.depth) * LEVEL_UNIT;
        state.level_time = event.time;
        state.active = false;
        state.prepared.valid = false;
        continue;
      }
      const AcceptedRequest &request = model.requests[event.session][event.index];
      state.active = true;
      state.request = event.index;
      state.first_sent = false;
      state.accepted = event.time;
      state.request_end = request.end;
      state.prepared.valid = false;
      state.range.reply.session = event.session;
      state.range.reply.port = request.request.port;
      state.range.reply.reply_mac = request.request.reply_mac;
      state.range.reply.reply_ip = request.request.reply_ip;
      state.range.reply.reply_udp = request.request.reply_udp;
      state.range.reply.id = request.request.id;
      state.range.next = request.request.first;
      state.range.last = request.request.first + request.request.count - 1;
      state.range.size_limit = model.session_at(event.session, request.end).size_limit;
      active[request.request.port].insert(event.session);
    }

    // a hold for every frame seen on a client port, with the session of a request
    for (int p = 1; p < PORTS; p++) {
      while (request_seen[p] < logs.rx[p].size() && logs.rx[p][request_seen[p]].end <= time) {
        size_t k = request_seen[p]++;
        holds[p].push_back({k < rx_session[p].size() ? rx_session[p][k] : -1, logs.rx[p][k].end + LATENCY_LIMIT_NS});
      }
      holds[p].erase(std::remove_if(holds[p].begin(), holds[p].end(), [&](const Hold &hold) { return hold.deadline <= time; }),
                     holds[p].end());
    }

    cap = std::min(CAP_CEILING, cap + 8);
    if (cap < 0) continue;

    // one start per cycle, first frames ahead of continuations
    bool granted = false;
    for (int pass = 0; pass < 2 && !granted; pass++) {
      for (int k = 0; k < PORTS - 1 && !granted; k++) {
        int port = 1 + (port_turn + k) % (PORTS - 1);
        if (busy[port] > time || active[port].empty()) continue;
        bool down = false;
        for (const Window &window : model.port_down[port]) down |= window.low <= time && time <= window.high;
        if (down) continue;
        // first frames of one port go in request order, continuations round robin
        std::vector<int> order(active[port].begin(), active[port].end());
        std::rotate(order.begin(), std::lower_bound(order.begin(), order.end(), turn[port][pass]), order.end());
        if (pass == 0)
          std::stable_sort(order.begin(), order.end(),
                           [&](int a, int b) { return sessions[a].request_end < sessions[b].request_end; });
        for (int session : order) {
          SessionState &state = sessions[session];
          bool first = !state.first_sent;
          if ((pass == 0) != first) continue;
          if (first ? time < state.accepted : time < state.previous_start + 100) continue;
          if (!state.prepared.valid) {
            std::vector<Bytes> records;
            if (jitter) {
              // any build time after the request, or after the session's previous start, is legal
              i64 earliest = first ? state.accepted : state.previous_start + 1;
              state.prepared.datagram =
                  build_datagram(model.history, state.range, random(earliest, std::max(earliest, time - 50)));
              for (int index : state.prepared.datagram.records) records.push_back(model.history.records[index].bytes);
            } else {
              image.advance(time - 50);
              state.prepared.datagram = image.build(state.range, records);
            }
            state.prepared.datagram.first_flag = first;
            state.prepared.bytes =
                build_response(state.range.reply, model.global_at(time), state.prepared.datagram, records);
            state.prepared.valid = true;
          }
          i64 wire = i64(state.prepared.bytes.size()) + 20;
          refill(state, time);
          if (state.level < wire * LEVEL_UNIT) continue;
          bool stopped = false;
          for (const Hold &hold : holds[port])
            stopped |= hold.session == session || time + wire * 8 > hold.deadline - 2000;
          if (!first && stopped) continue;

          // start
          TxFrame frame;
          frame.port = port;
          frame.start = time;
          frame.end = time + (wire - 12) * 8 - 4;
          frame.bytes = state.prepared.bytes;
          logs.tx.push_back(frame);
          busy[port] = time + wire * 8;
          cap -= 2 * wire;
          state.level -= wire * LEVEL_UNIT;
          if (first)
            holds[port].erase(std::remove_if(holds[port].begin(), holds[port].end(),
                                             [&](const Hold &hold) { return hold.session == session; }),
                              holds[port].end());
          const Datagram &datagram = state.prepared.datagram;
          state.range.next = datagram.first + datagram.count;
          state.first_sent = true;
          state.previous_start = time;
          state.prepared.valid = false;
          if (datagram.last_flag) {
            state.active = false;
            active[port].erase(session);
          }
          turn[port][pass] = session + 1;
          port_turn = port % (PORTS - 1);
          granted = true;
          break;
        }
      }
    }
  }

  // trace readouts from an ideal trace unit
  std::vector<std::vector<u32>> trace_answers(scenario.traces.size());
  std::vector<size_t> trace_next(scenario.traces.size(), 0);
  for (size_t t = 0; t < scenario.traces.size(); t++) {
    const TraceCapture &capture = scenario.traces[t];
    if (capture.dump == NEVER) continue;
    u32 status = 0, trigger_index = 0;
    std::vector<std::array<u32, 4>> held;
    emulate_trace(scenario, model, logs, capture, status, trigger_index, held);
    trace_answers[t] = {status, trigger_index};
    for (int i = capture.first; i <= capture.last; i++)
      for (int k = 0; k < 4; k++) trace_answers[t].push_back(size_t(i) < held.size() ? held[size_t(i)][size_t(k)] : 0);
  }

  // host reads answered from the model
  for (const HostOp &op : scenario.host) {
    if (op.kind != 'R') continue;
    HostRead read;
    read.time = op.time + 2000;
    read.address = op.address;
    if (op.address == REG_ID) read.value = ID_VALUE;
    if (op.expect_kind == 1) read.value = op.expect_value;
    if (op.trace >= 0 && trace_next[size_t(op.trace)] < trace_answers[size_t(op.trace)].size())
      read.value = trace_answers[size_t(op.trace)][trace_next[size_t(op.trace)]++];
    if (op.expect_kind == 2) {
      const std::string &name = op.expect_name;
      i64 minimum = 0, maximum = 0;
      if (name.find(".tx_") != std::string::npos) {
        int port = name[4] - '0';
        for (const TxFrame &frame : logs.tx)
          if (frame.port == port && frame.start <= read.time)
            minimum += name.find("bytes") != std::string::npos ? i64(frame.bytes.size()) + 20 : 1;
      } else if (name.size() > 8 && name.rfind("reader", 0) == 0 && name[7] == '.') {
        // the emulator's jobs all go to reader 0
        if (name[6] == '0') model.frame_counter("readers." + name.substr(8), logs.tx, read.time, read.time, minimum, maximum);
      } else if (!model.frame_counter(name, logs.tx, read.time, read.time, minimum, maximum)) {
        model.counter_range(name, read.time, read.time, minimum, maximum);
      }
      read.value = u32(minimum);
    }
    logs.reads.push_back(read);
  }
  return true;
}

}  // namespace retx
