#include "retx_ref.hpp"

#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <dirent.h>
#include <fstream>
#include <functional>
#include <set>
#include <sstream>

using namespace retx;

namespace {

int passed = 0, failed = 0;

void expect(bool condition, const std::string &name) {
  (condition ? passed : failed)++;
  std::printf("%s %s\n", condition ? "ok    " : "FAILED", name.c_str());
}

Record record_of(u64 seq, size_t payload, u64 maddr, i64 visible) {
  Record record;
  record.seq = seq;
  put_be(record.bytes, payload, 2);
  put_be(record.bytes, seq, 8);
  record.bytes.resize(2 + payload, u8(seq));
  record.maddr = maddr;
  record.frame_start = visible - 1000;
  record.frame_end = visible;
  record.visible_early = record.visible_late = visible;
  return record;
}

// records with consecutive addresses, one per microsecond
History history_of(const std::vector<std::pair<u64, size_t>> &list) {
  History history;
  u64 maddr = 0;
  i64 time = 1000;
  for (const auto &entry : list) {
    history.add(record_of(entry.first, entry.second, maddr, time));
    maddr += 2 + entry.second;
    time += 1000;
  }
  history.finish();
  return history;
}

std::vector<std::pair<u64, size_t>> run_of(u64 first, u64 last, size_t payload) {
  std::vector<std::pair<u64, size_t>> list;
  for (u64 seq = first; seq <= last; seq++) list.push_back({seq, payload});
  return list;
}

Range range_of(u64 first, u64 last, int size_limit) {
  Range range;
  range.next = first;
  range.last = last;
  range.size_limit = size_limit;
  return range;
}

std::string describe(const Datagram &datagram) {
  std::ostringstream out;
  out << (datagram.status ? "status" : "data") << " reason " << datagram.reason << " first " << datagram.first
      << " count " << datagram.count << (datagram.last_flag ? " last" : "");
  return out.str();
}

bool is(const Datagram &datagram, bool status, int reason, u64 first, u32 count, bool last) {
  bool match = datagram.status == status && datagram.reason == reason && datagram.first == first &&
               datagram.count == count && datagram.last_flag == last;
  if (!match) std::printf("       got %s\n", describe(datagram).c_str());
  return match;
}

// each datagram the builder gives must pass validation over the same instant
bool self_consistent(const History &history, Range range, i64 time) {
  for (int guard = 0; guard < 1000; guard++) {
    Datagram datagram = build_datagram(history, range, time);
    std::string why;
    if (!validate_datagram(history, range, time, time, datagram, why)) {
      std::printf("       %s rejected: %s\n", describe(datagram).c_str(), why.c_str());
      return false;
    }
    if (datagram.last_flag) return true;
    range.next += datagram.count;
  }
  return false;
}

void byte_tests() {
  const char *digits = "123456789";
  expect(crc32(reinterpret_cast<const u8 *>(digits), 9) == 0xCBF43926u, "crc32 check value");
  Bytes header = {0x45, 0x00, 0x00, 0x73, 0x00, 0x00, 0x40, 0x00, 0x40, 0x11,
                  0x00, 0x00, 0xc0, 0xa8, 0x00, 0x01, 0xc0, 0xa8, 0x00, 0xc7};
  expect(ip_checksum(header.data(), header.size()) == 0xB861, "ipv4 header checksum");
  header[10] = 0xB8;
  header[11] = 0x61;
  expect(ip_checksum(header.data(), header.size()) == 0, "ipv4 checksum verifies to zero");
  Bytes frame(60, 0x11);
  expect(fcs_ok(append_fcs(frame)), "fcs appended and verified");
  Bytes bad = append_fcs(frame);
  bad[20] ^= 1;
  expect(!fcs_ok(bad), "fcs detects a flipped bit");
  i64 ns;
  expect(parse_time("1.5us", ns) && ns == 1500 && parse_time("2ms", ns) && ns == 2000000 && !parse_time("5", ns),
         "time values");
}

Bytes request_frame(const GlobalConfig &config, int port, int session, u64 first, u32 count) {
  Bytes frame;
  put_be(frame, config.mac[port], 6);
  put_be(frame, 0x02AA00000001ull, 6);
  put_be(frame, 0x0800, 2);
  put_be(frame, 0x4500, 2);
  put_be(frame, 48, 2);
  put_be(frame, 0, 2);
  put_be(frame, 0x4000, 2);
  put_be(frame, 0x4011, 2);
  put_be(frame, 0, 2);
  put_be(frame, 0x0A0A0A0A, 4);
  put_be(frame, config.server_ip, 4);
  u16 checksum = ip_checksum(frame.data() + 14, 20);
  frame[24] = u8(checksum >> 8);
  frame[25] = u8(checksum);
  put_be(frame, 30000, 2);
  put_be(frame, config.server_udp, 2);
  put_be(frame, 28, 2);
  put_be(frame, 0, 2);
  frame.push_back(1);
  frame.push_back(1);
  put_be(frame, u64(session), 2);
  put_be(frame, 77, 4);
  put_be(frame, first, 8);
  put_be(frame, count, 2);
  put_be(frame, 0, 2);
  return frame;
}

void classify_tests() {
  GlobalConfig config;
  config.server_ip = 0x0A000001;
  config.server_udp = 9000;
  config.feed_udp = 5000;
  for (int p = 0; p < PORTS; p++) config.mac[p] = 0x020000000000ull | u64(p);
  Bytes good = request_frame(config, 2, 7, 1234, 5);
  Classified result = classify_frame(append_fcs(good), false, 2, config);
  expect(result.kind == FrameClass::REQUEST && result.request.session == 7 && result.request.first == 1234 &&
             result.request.count == 5 && result.request.reply_udp == 30000 && result.request.id == 77,
         "request fields extracted");
  expect(classify_frame(append_fcs(good), false, 3, config).kind == FrameClass::IGNORED,
         "request to another port's MAC is ignored");
  expect(classify_frame(append_fcs(good), true, 2, config).kind == FrameClass::FCS, "receive error counts as FCS");
  struct Case {
    size_t offset;
    u8 value;
    FrameClass kind;
    const char *name;
  } cases[] = {{12, 0x86, FrameClass::IGNORED, "ethertype"},   {23, 6, FrameClass::IGNORED, "protocol"},
               {33, 2, FrameClass::IGNORED, "destination ip"}, {37, 0x29, FrameClass::IGNORED, "udp port"},
               {25, 0, FrameClass::MALFORMED, "checksum"},     {42, 2, FrameClass::MALFORMED, "version"},
               {43, 3, FrameClass::MALFORMED, "type"},         {44, 4, FrameClass::MALFORMED, "session range"},
               {59, 0, FrameClass::MALFORMED, "count zero"},   {39, 30, FrameClass::MALFORMED, "udp length"}};
  for (const Case &entry : cases) {
    Bytes frame = good;
    frame[entry.offset] = entry.value;
    bool header_field = entry.offset < 34 && entry.offset != 25;
    if (header_field) {
      frame[24] = frame[25] = 0;
      u16 checksum = ip_checksum(frame.data() + 14, 20);
      frame[24] = u8(checksum >> 8);
      frame[25] = u8(checksum);
    }
    expect(classify_frame(append_fcs(frame), false, 2, config).kind == entry.kind,
           std::string("request with a bad ") + entry.name);
  }

  // feed payload limits
  Bytes feed;
  put_be(feed, 0x01005E000001ull, 6);
  put_be(feed, 0x02FE00000001ull, 6);
  put_be(feed, 0x0800, 2);
  auto feed_frame = [&](size_t payload) {
    Bytes frame = feed;
    put_be(frame, 0x4500, 2);
    put_be(frame, 28 + payload, 2);
    put_be(frame, 0, 2);
    put_be(frame, 0, 2);
    put_be(frame, 0x4011, 2);
    put_be(frame, 0, 2);
    put_be(frame, 0x0A090001, 4);
    put_be(frame, 0xEF000001, 4);
    u16 checksum = ip_checksum(frame.data() + 14, 20);
    frame[24] = u8(checksum >> 8);
    frame[25] = u8(checksum);
    put_be(frame, 4000, 2);
    put_be(frame, 5000, 2);
    put_be(frame, 8 + payload, 2);
    put_be(frame, 0, 2);
    frame.resize(frame.size() + payload, 0x33);
    while (frame.size() < 60) frame.push_back(0);
    return append_fcs(frame);
  };
  config.max_feed_payload = 200;
  expect(classify_frame(feed_frame(8), false, 0, config).kind == FrameClass::FEED, "feed payload of 8 bytes");
  expect(classify_frame(feed_frame(7), false, 0, config).kind == FrameClass::MALFORMED, "feed payload of 7 bytes");
  expect(classify_frame(feed_frame(200), false, 0, config).kind == FrameClass::FEED, "feed payload at the maximum");
  expect(classify_frame(feed_frame(201), false, 0, config).kind == FrameClass::MALFORMED, "feed payload too long");
  Classified padded = classify_frame(feed_frame(10), false, 0, config);
  expect(padded.payload.size() == 10, "ethernet padding is not payload");
}

void datagram_tests() {
  // packing to the size limit, three records of 102 bytes
  History history = history_of(run_of(1, 10, 100));
  i64 late = 100000;
  expect(is(build_datagram(history, range_of(1, 10, 20 + 3 * 102), late), false, 0, 1, 3, false),
         "three records fill the size limit exactly");
  expect(is(build_datagram(history, range_of(1, 10, 20 + 3 * 102 - 1), late), false, 0, 1, 2, false),
         "one byte short leaves the third record out");
  expect(is(build_datagram(history, range_of(9, 10, 1472), late), false, 0, 9, 2, true), "LAST on the range end");
  expect(is(build_datagram(history, range_of(8, 14, 1472), late), false, 0, 8, 3, false), "data stops at newest");
  expect(is(build_datagram(history, range_of(11, 14, 1472), late), true, 1, 11, 4, true),
         "NOT_YET covers the rest of the range");
  expect(is(build_datagram(history, range_of(1, 10, 1472), 3500), false, 0, 1, 3, false),
         "newest follows the publish time");
  expect(is(build_datagram(history, range_of(1, 1, 100), late), true, 4, 1, 1, true),
         "TOO_LARGE for a record above the size limit");

  // feed gap and scan limit
  auto list = run_of(1, 10, 50);
  auto after = run_of(20, 30, 50);
  list.insert(list.end(), after.begin(), after.end());
  History gap = history_of(list);
  expect(is(build_datagram(gap, range_of(5, 25, 1472), late), false, 0, 5, 6, false), "data stops before a gap");
  expect(is(build_datagram(gap, range_of(11, 25, 1472), late), true, 2, 11, 9, false), "MISSING covers the gap");
  expect(self_consistent(gap, range_of(1, 40, 1472), late), "gap range validates against its own build");
  auto far = run_of(1, 10, 50);
  auto farther = run_of(200, 210, 50);
  far.insert(far.end(), farther.begin(), farther.end());
  History scan = history_of(far);
  expect(is(build_datagram(scan, range_of(11, 150, 1472), late), true, 2, 11, 64, false),
         "MISSING run stops at the scan limit");
  expect(is(build_datagram(scan, range_of(11, 40, 1472), late), true, 2, 11, 30, true),
         "MISSING run capped at the range end");
  expect(self_consistent(scan, range_of(1, 215, 1472), late), "scan range validates against its own build");

  // window edge: newest 20000, the window starts at 3617
  History window = history_of(run_of(1, 20000, 8));
  i64 end = 30000000;
  expect(is(build_datagram(window, range_of(100, 5000, 1472), end), true, 2, 100, 3517, false),
         "MISSING below the window runs to its edge");
  expect(is(build_datagram(window, range_of(3617, 3620, 1472), end), false, 0, 3617, 4, true),
         "the window edge itself is available");
  expect(self_consistent(window, range_of(3000, 3700, 1472), end), "window range validates against its own build");

  // tag check after a gap: slot of 16385 holds seq 1
  auto tagged = run_of(1, 20, 8);
  auto jump = run_of(16390, 16400, 8);
  tagged.insert(tagged.end(), jump.begin(), jump.end());
  History tag = history_of(tagged);
  expect(is(build_datagram(tag, range_of(16385, 16392, 1472), late), true, 2, 16385, 5, false),
         "a reused slot with another tag reads as missing");

  // frontier at word granularity
  History frontier;
  frontier.add(record_of(1, 8, 0, 1000));
  frontier.add(record_of(2, 12, HISTORY_BYTES - 14, 2000));
  frontier.add(record_of(3, 1, HISTORY_BYTES, 3000));
  frontier.finish();
  expect(frontier.ok_at(1, 2500), "record intact while frontier - start = 4 MB");
  expect(!frontier.ok_at(1, 3500), "record overwritten once the next word is granted");
  expect(frontier.ok_at(2, 3500), "newer record still intact");
  expect(is(build_datagram(frontier, range_of(1, 3, 1472), 3500), true, 2, 1, 1, false),
         "overwritten record reads as MISSING");

  // guard at the overwrite edge: record 1 leaves it once record 3 is granted
  History guard;
  guard.add(record_of(1, 8, 0, 1000));
  guard.add(record_of(2, 12, HISTORY_BYTES - HISTORY_GUARD - 1600, 2000));
  guard.add(record_of(3, 1600, HISTORY_BYTES - HISTORY_GUARD - 1586, 10000));
  guard.finish();
  expect(is(build_datagram(guard, range_of(1, 3, 1472), 2500), false, 0, 1, 2, false),
         "record at the guard edge is served");
  expect(is(build_datagram(guard, range_of(1, 3, 1472), 10500), true, 2, 1, 1, false),
         "record within the guard reads as MISSING at dispatch");
  expect(guard.ok_at(1, 10500) && !guard.ok_at(1, 10500, true), "the guard applies to the dispatch lookup only");
  expect(self_consistent(guard, range_of(1, 3, 1472), 10500), "guard range validates against its own build");
  Datagram early = build_datagram(guard, range_of(1, 3, 1472), 2500);
  Datagram later = build_datagram(guard, range_of(1, 3, 1472), 10500);
  std::string reason;
  expect(!validate_datagram(guard, range_of(1, 3, 1472), 10500, 10500, early, reason) &&
             !validate_datagram(guard, range_of(1, 3, 1472), 2500, 2500, later, reason) &&
             validate_datagram(guard, range_of(1, 3, 1472), 2500, 10500, early, reason) &&
             validate_datagram(guard, range_of(1, 3, 1472), 2500, 10500, later, reason),
         "data and MISSING both accepted only across the guard edge");

  // timing uncertainty: a record published late may or may not be in the datagram
  History uncertain = history_of(run_of(1, 5, 50));
  for (Record &record : uncertain.records) record.visible_late = record.visible_early + 4000;
  Range range = range_of(1, 10, 1472);
  Datagram three;
  three.first = 1;
  three.count = 3;
  std::string why;
  expect(validate_datagram(uncertain, range, 3500, 4500, three, why), "records of the same microsecond may be left out");
  three.count = 5;
  expect(validate_datagram(uncertain, range, 3500, 6000, three, why), "or included once possibly published");
  three.count = 2;
  expect(!validate_datagram(uncertain, range, 9000, 9500, three, why), "but not left out once certainly published");
  Datagram status;
  status.status = true;
  status.reason = 1;
  status.first = 1;
  status.count = 10;
  status.last_flag = true;
  expect(!validate_datagram(uncertain, range, 9000, 9500, status, why), "NOT_YET rejected for a logged record");
  status.reason = 3;
  status.count = 1;
  status.last_flag = false;
  expect(!validate_datagram(uncertain, range, 9000, 9500, status, why), "ERROR rejected without a cause");
  uncertain.sram_windows.push_back({9200, 9800});
  expect(validate_datagram(uncertain, range, 9000, 9500, status, why), "ERROR accepted across an sram reset");
}

void counter_tests() {
  Model model;
  model.count("logger.records", 1000, true);
  model.count("logger.records", 2000, false);
  i64 minimum, maximum;
  expect(model.counter_range("logger.records", 1500, 2500, minimum, maximum) && minimum == 1 && maximum == 2,
         "model counter bounds");
  expect(model.counter_range("port3.rx_fcs", 0, 5000, minimum, maximum) && maximum == 0 &&
             model.counter_range("session.unexpected", 0, 5000, minimum, maximum) && maximum == 0,
         "counters without events read zero");
  expect(!model.counter_range("session.dispatched", 0, 5000, minimum, maximum) &&
             !model.counter_range("port6.rx_good", 0, 5000, minimum, maximum),
         "counters the model does not predict are refused");
}

// the datagram rules on records and the history image must agree on a history that wraps and leaves the window
void image_tests() {
  History history;
  u64 seed = 0x1234567;
  auto random = [&](u64 low, u64 high) {
    seed = seed * 6364136223846793005ull + 1442695040888963407ull;
    return low + (seed >> 33) % (high - low + 1);
  };
  u64 seq = 100, maddr = 0;
  i64 time = 1000;
  for (int i = 0; i < 26000; i++) {
    size_t payload = i < 20000 ? random(8, 40) : random(900, 1450);
    if (random(0, 99) == 0) seq += random(2, 150);
    if (i == 21000) seq += 20000;
    history.add(record_of(seq, payload, maddr, time));
    maddr += 2 + payload;
    seq++;
    time += 1000;
  }
  history.finish();
  HistoryImage image(history);
  int compared = 0, differences = 0, planted = 0;
  std::map<std::string, int> kinds;
  for (i64 check = 2000000; check <= time; check += 1300000) {
    image.advance(check);
    u64 newest;
    if (!history.newest_at(check, newest)) continue;
    for (int k = 0; k < 300; k++) {
      Range range;
      range.next = newest > 30000 ? random(newest - 30000, newest + 20) : random(50, newest + 20);
      range.last = range.next + random(0, 300);
      range.size_limit = int(random(1472 - 600, 1472));
      Datagram rules = build_datagram(history, range, check);
      std::vector<Bytes> bytes;
      Datagram literal = image.build(range, bytes);
      std::vector<Bytes> expected;
      for (int index : rules.records) expected.push_back(history.records[index].bytes);
      compared++;
      static const char *names[] = {"data", "NOT_YET", "MISSING", "ERROR", "TOO_LARGE"};
      kinds[rules.status ? names[rules.reason] : names[0]]++;
      Range shifted = range;
      shifted.size_limit -= 100;
      std::vector<Bytes> other;
      Datagram changed = image.build(shifted, other);
      planted += changed.count != rules.count || other != bytes;
      bool same = rules.status == literal.status && rules.reason == literal.reason && rules.count == literal.count &&
                  rules.last_flag == literal.last_flag && expected == bytes;
      if (!same && differences++ < 5)
        std::printf("       at %lld range %llu..%llu: rules %s, image %s\n", static_cast<long long>(check),
                    static_cast<unsigned long long>(range.next), static_cast<unsigned long long>(range.last),
                    describe(rules).c_str(), describe(literal).c_str());
    }
  }
  std::string mix;
  for (const auto &kind : kinds) mix += " " + kind.first + " " + std::to_string(kind.second);
  expect(compared > 3000 && differences == 0 && kinds.size() >= 4,
         "history image and datagram rules agree on " + std::to_string(compared) + " ranges (" + mix.substr(1) + ")");
  expect(planted > compared / 10, "the comparison sees a size limit 100 bytes smaller");
}

// checker cases: emulated logs must pass, and each mutation must fail its group
void cap_tests() {
  auto frames_of = [](const std::vector<i64> &times, size_t wire) {
    std::vector<TxFrame> frames;
    for (i64 time : times) {
      TxFrame frame;
      frame.port = 1 + int(frames.size() % 5);
      frame.start = time;
      frame.bytes.resize(wire - 20);
      frames.push_back(frame);
    }
    return frames;
  };
  auto windows_of = [](const std::vector<TxFrame> &frames) {
    std::vector<const TxFrame *> starts;
    for (const TxFrame &frame : frames) starts.push_back(&frame);
    return cap_negative_windows(starts);
  };

  // an idle cap holds 3 bytes, so a start of 86 wire bytes leaves it 83 bytes short
  std::vector<Window> windows = windows_of(frames_of({1000}, 86));
  expect(windows.size() == 1 && windows[0].low == 1000 && windows[0].high == 1166,
         "cap replay: 86 wire bytes after an idle cap are refilled in 166 ns");

  // 86-byte frames granted whenever the level is 0 or more follow 168 and 176 ns apart at 4 Gb/s, and no
  // start may fall where the replayed level is negative
  std::vector<i64> times;
  for (i64 time = 0, level = 3; times.size() < 200; time += 8) {
    level = std::min<i64>(3, level + 4);
    if (level < 0) continue;
    times.push_back(time);
    level -= 86;
  }
  windows = windows_of(frames_of(times, 86));
  bool clear = windows.size() == times.size();
  for (size_t i = 1; clear && i < times.size(); i++) clear = windows[i - 1].high <= times[i];
  expect(clear && times[2] - times[0] == 344 && times.back() - times.front() == 199 * 172 - 4,
         "cap replay: back-to-back 86-byte grants never start while the replayed level is negative");
}

std::set<std::string> failed_groups(const std::string &summary) {
  std::set<std::string> groups;
  std::istringstream in(summary);
  std::string line;
  while (std::getline(in, line))
    if (line.rfind("FAIL ", 0) == 0) groups.insert(line.substr(5, line.find(':') - 5));
  return groups;
}

// the named group failed, and the run got past the inputs unless the inputs were what was broken
bool fails_only_past_inputs(const std::set<std::string> &groups, const std::string &group) {
  if (!groups.count(group)) return false;
  for (const char *input : {"scenario", "events", "logs", "rx frames"})
    if (groups.count(input) && group != input) return false;
  return true;
}

std::string join(const std::set<std::string> &names) {
  std::string text;
  for (const std::string &name : names) text += (text.empty() ? "" : ", ") + name;
  return text.empty() ? "none" : text;
}

u32 flags_of(const TxFrame &frame) { return u32(get_be(frame.bytes, 44, 2)); }

void refresh_fcs(TxFrame &frame) {
  frame.bytes.resize(frame.bytes.size() - 4);
  frame.bytes = append_fcs(frame.bytes);
}

bool mutate(const std::string &kind, Logs &logs, i64 reset_time, const Scenario &scenario) {
  std::vector<TxFrame> &tx = logs.tx;
  if (kind == "wrong_byte") {
    for (TxFrame &frame : tx)
      if (frame.bytes[43] == 0x02 && frame.bytes.size() > 80) {
        frame.bytes[75] ^= 0x10;
        refresh_fcs(frame);
        return true;
      }
    return false;
  }
  if (kind == "bad_fcs") {
    if (tx.empty()) return false;
    tx[0].bytes.back() ^= 1;
    return true;
  }
  if (kind == "late_first" || kind == "late_first_last" || kind == "late_first_after_reset") {
    std::vector<size_t> firsts;
    for (size_t i = 0; i < tx.size(); i++)
      if ((flags_of(tx[i]) & 1) && (kind != "late_first_after_reset" || tx[i].start > reset_time + 30000))
        firsts.push_back(i);
    if (firsts.empty()) return false;
    size_t i = kind == "late_first_last" ? firsts.back() : firsts.front();
    int port = tx[i].port;
    i64 shift = kind == "late_first" ? 12000 : 25000;
    for (size_t k = i; k < tx.size(); k++)
      if (tx[k].port == port) {
        tx[k].start += shift;
        tx[k].end += shift;
      }
    return true;
  }
  if (kind == "first_order") {
    // two first datagrams of different sessions that follow each other on one port change places
    for (size_t i = 0; i < tx.size(); i++) {
      if (!(flags_of(tx[i]) & 1)) continue;
      size_t k = i + 1;
      while (k < tx.size() && tx[k].port != tx[i].port) k++;
      if (k == tx.size() || !(flags_of(tx[k]) & 1) || get_be(tx[i].bytes, 46, 2) == get_be(tx[k].bytes, 46, 2))
        continue;
      i64 start = tx[i].start, gap = tx[k].start - tx[i].end;
      std::swap(tx[i].bytes, tx[k].bytes);
      for (size_t m : {i, k}) {
        tx[m].start = m == i ? start : tx[i].end + gap;
        tx[m].end = tx[m].start + (i64(tx[m].bytes.size()) + 8) * 8 - 4;
      }
      std::stable_sort(tx.begin(), tx.end(), [](const TxFrame &a, const TxFrame &b) { return a.start < b.start; });
      return true;
    }
    return false;
  }
  if (kind == "burst_order" || kind == "burst_order_late") {
    // A port that falls behind a burst: its first datagrams re-timed 1.2 us apart, then two that follow each
    // other change places. burst_order takes the last pair whose earlier request had fewer than eight earlier
    // first datagrams not started at its last byte, burst_order_late the first pair whose earlier request had
    // eight or more.
    const int port = 1;
    std::vector<size_t> firsts;
    for (size_t i = 0; i < tx.size(); i++)
      if (tx[i].port == port && (flags_of(tx[i]) & 1)) firsts.push_back(i);
    const std::vector<RxTime> &requests = logs.rx[port];
    if (firsts.size() < 2 || requests.size() != firsts.size()) return false;
    for (size_t k = 1; k < firsts.size(); k++) {
      TxFrame &frame = tx[firsts[k]];
      i64 length = frame.end - frame.start;
      frame.start = tx[firsts[0]].start + 1200 * i64(k);
      frame.end = frame.start + length;
    }
    size_t pair = firsts.size();
    for (size_t m = 0; m + 1 < firsts.size(); m++) {
      int ahead = 0;
      for (size_t j = 0; j < m; j++) ahead += tx[firsts[j]].start > requests[m].end;
      if (kind == "burst_order" ? ahead < 8 : ahead >= 8 && pair == firsts.size()) pair = m;
    }
    if (pair == firsts.size() || tx[firsts[pair]].bytes.size() != tx[firsts[pair + 1]].bytes.size()) return false;
    std::swap(tx[firsts[pair]].bytes, tx[firsts[pair + 1]].bytes);
    std::stable_sort(tx.begin(), tx.end(), [](const TxFrame &a, const TxFrame &b) { return a.start < b.start; });
    return true;
  }
  if (kind == "late_old_first" || kind == "late_old_first_wait" || kind == "late_old_continuation" ||
      kind == "old_first_after_new") {
    // The first session with two requests: the replaced range keeps only its first datagram (and its second for
    // late_old_continuation), which starts 500 ns after the replacement's deadline, or after the replacing
    // request's first datagram for old_first_after_new. The port's frames ahead of that first datagram move up
    // into its place, and late_old_first_wait delays the replacing request's first datagram by 10.5 us more.
    Model model;
    std::string error;
    if (!model.run(scenario, logs.rx, 0, scenario.tolerance.log, error)) return false;
    int session = 0;
    while (session < SESSIONS && model.requests[session].size() < 2) session++;
    if (session == SESSIONS) return false;
    const Request &old = model.requests[session][0].request, &replacing = model.requests[session][1].request;
    i64 late = model.requests[session][1].end + scenario.tolerance.accept + 500;
    auto of = [&](const TxFrame &frame, const Request &request) {
      return frame.port == request.port && get_be(frame.bytes, 46, 2) == u64(session) &&
             get_be(frame.bytes, 50, 4) == request.id;
    };
    std::vector<TxFrame> olds, ahead, behind, kept;
    for (const TxFrame &frame : tx) {
      if (frame.port != old.port)
        kept.push_back(frame);
      else if (of(frame, old))
        olds.push_back(frame);
      else if (behind.empty() && !of(frame, replacing))
        ahead.push_back(frame);
      else
        behind.push_back(frame);
    }
    if (olds.size() < 2 || behind.empty()) return false;
    olds.resize(kind == "late_old_continuation" ? 2 : 1);

    struct Placed {
      TxFrame frame;
      i64 earliest, delay;
    };
    bool after_new = kind == "old_first_after_new";
    std::vector<Placed> order;
    for (const TxFrame &frame : ahead) order.push_back({frame, std::min(frame.start, olds[0].start), 0});
    if (after_new) order.push_back({behind[0], behind[0].start, 0});
    for (const TxFrame &frame : olds) order.push_back({frame, after_new ? 0 : late, 0});
    for (size_t k = after_new ? 1 : 0; k < behind.size(); k++)
      order.push_back({behind[k], behind[k].start, k == 0 && kind == "late_old_first_wait" ? 10500 : 0});
    i64 free = -NEVER;
    for (Placed &placed : order) {
      i64 length = placed.frame.end - placed.frame.start;
      placed.frame.start = std::max(placed.earliest, free + 100) + placed.delay;
      placed.frame.end = placed.frame.start + length;
      free = placed.frame.end;
      kept.push_back(placed.frame);
    }
    tx = kept;
    std::stable_sort(tx.begin(), tx.end(), [](const TxFrame &a, const TxFrame &b) { return a.start < b.start; });
    return true;
  }
  if (kind == "clear_first" || kind == "drop_first") {
    // the first datagram of the second request seen for some session
    std::map<int, int> firsts;
    for (size_t i = 0; i < tx.size(); i++) {
      if (!(flags_of(tx[i]) & 1) || ++firsts[int(get_be(tx[i].bytes, 46, 2))] != 2) continue;
      if (kind == "drop_first") {
        tx.erase(tx.begin() + long(i));
      } else {
        tx[i].bytes[45] &= 0xFE;
        refresh_fcs(tx[i]);
      }
      return true;
    }
    return false;
  }
  if (kind == "status_count" || kind == "status_reason") {
    for (TxFrame &frame : tx)
      if (frame.bytes[43] == 0x03 && get_be(frame.bytes, 48, 2) > 1) {
        if (kind == "status_count")
          frame.bytes[49] -= 1;
        else
          frame.bytes[44] ^= 0x03;
        refresh_fcs(frame);
        return true;
      }
    return false;
  }
  if (kind == "missing_frame") {
    for (size_t i = tx.size(); i-- > 0;)
      if (flags_of(tx[i]) & 2) {
        tx.erase(tx.begin() + long(i));
        return true;
      }
    return false;
  }
  if (kind == "extra_frame") {
    if (tx.empty()) return false;
    TxFrame copy = tx.back();
    copy.start += 50000;
    copy.end += 50000;
    tx.push_back(copy);
    return true;
  }
  if (kind == "bucket_overdraw") {
    // the third frame of a session starts right after the second one ends
    std::map<int, std::vector<size_t>> by_session;
    for (size_t i = 0; i < tx.size(); i++) by_session[int(get_be(tx[i].bytes, 46, 2))].push_back(i);
    for (auto &entry : by_session) {
      if (entry.second.size() < 3) continue;
      TxFrame &second = tx[entry.second[1]], &third = tx[entry.second[2]];
      i64 start = ((second.end + 100 + 7) / 8) * 8;
      if (third.start - start < 5000) continue;
      third.end += start - third.start;
      third.start = start;
      return true;
    }
    return false;
  }
  if (kind == "cap_overdraw") {
    // every port sends back to back from its first frame
    std::array<i64, PORTS> free{};
    for (TxFrame &frame : tx) {
      if (free[frame.port]) {
        i64 length = frame.end - frame.start;
        frame.start = std::min(frame.start, free[frame.port]) + 8 * frame.port;
        frame.end = frame.start + length;
      }
      free[frame.port] = frame.end + 100;
    }
    return true;
  }
  if (kind == "hold_break") {
    // the first continuation that follows a request's first frame on its port starts right after the request
    for (int p = 1; p < PORTS; p++)
      for (const RxTime &request : logs.rx[p]) {
        size_t first = tx.size();
        for (size_t i = 0; i < tx.size() && first == tx.size(); i++)
          if (tx[i].port == p && tx[i].start > request.end && (flags_of(tx[i]) & 1)) first = i;
        for (size_t i = first + 1; i < tx.size(); i++) {
          if (tx[i].port != p || (flags_of(tx[i]) & 1) || tx[i].bytes.size() < 1200) continue;
          i64 start = (request.end / 8 + 40) * 8;
          tx[i].end += start - tx[i].start;
          tx[i].start = start;
          return true;
        }
      }
    return false;
  }
  if (kind == "same_cycle") {
    for (size_t i = 1; i < tx.size(); i++)
      if (tx[i].port != tx[i - 1].port) {
        i64 shift = tx[i].start - tx[i - 1].start;
        tx[i - 1].start += shift;
        tx[i - 1].end += shift;
        return true;
      }
    return false;
  }
  if (kind == "resend" || kind == "cut_frame" || kind == "late_resend" || kind == "cut_before") {
    // a frame started just before the write to RESET_CTRL goes out again after it, or a cut frame does. The
    // late resend waits 60 us, as a session whose bucket was charged by the reset does. A frame under way at
    // the write is cut there and sent again in full.
    for (size_t i = 0; i < tx.size(); i++) {
      if (tx[i].start < reset_time - 10000 || tx[i].start > reset_time) continue;
      if (kind == "cut_before" && tx[i].end <= reset_time) continue;
      TxFrame copy = tx[i];
      if (kind == "cut_frame") copy.bytes.resize(100);
      if (kind == "cut_before") {
        tx[i].bytes.resize(std::max<size_t>(8, size_t(reset_time - tx[i].start) / 8 - 8));
        tx[i].end = reset_time;
      }
      i64 wire = i64(copy.bytes.size()) + 20;
      copy.start = std::max(tx[i].start + (i64(tx[i].bytes.size()) + 20) * 8,
                            reset_time + (kind == "late_resend" ? 60000 : 1000));
      auto clash = [&](i64 start) {
        for (const TxFrame &other : tx)
          if (other.port != copy.port && std::abs(other.start - start) < 8) return true;
        return false;
      };
      while (clash(copy.start)) copy.start += 8;
      copy.end = copy.start + (wire - 12) * 8 - 4;
      i64 shift = 0;
      for (TxFrame &other : tx)
        if (other.port == copy.port && other.start > tx[i].start) {
          if (!shift) shift = std::max<i64>(0, copy.start + wire * 8 - other.start);
          other.start += shift;
          other.end += shift;
          while (clash(other.start)) {
            other.start += 8;
            other.end += 8;
            shift += 8;
          }
        }
      tx.push_back(copy);
      std::stable_sort(tx.begin(), tx.end(), [](const TxFrame &a, const TxFrame &b) { return a.start < b.start; });
      return true;
    }
    return false;
  }
  if (kind == "cut_first" || kind == "cut_first_other" || kind == "cut_first_checksum" || kind == "cut_first_short") {
    // A first datagram under way at the write to RESET_CTRL is cut 500 ns after it and sent again in full 6 us
    // later, with the frames behind it. The cut copy names another request, carries a wrong IPv4 header checksum
    // or ends inside the response header.
    for (size_t i = 0; i < tx.size(); i++) {
      if (!(flags_of(tx[i]) & 1) || tx[i].start > reset_time || tx[i].end <= reset_time + 500) continue;
      TxFrame cut = tx[i];
      cut.end = reset_time + 500;
      cut.bytes.resize(kind == "cut_first_short" ? 61 : size_t(cut.end - cut.start) / 8 - 8);
      if (kind == "cut_first_other") cut.bytes[53] ^= 1;
      if (kind == "cut_first_checksum") cut.bytes[25] ^= 1;
      int port = tx[i].port;
      i64 from = tx[i].start, shift = reset_time + 6500 - from;
      auto clash = [&](i64 start) {
        for (const TxFrame &other : tx)
          if (other.port != port && std::abs(other.start - start) < 8) return true;
        return false;
      };
      for (TxFrame &other : tx)
        if (other.port == port && other.start >= from) {
          other.start += shift;
          other.end += shift;
          while (clash(other.start)) {
            other.start += 8;
            other.end += 8;
            shift += 8;
          }
        }
      tx.push_back(cut);
      std::stable_sort(tx.begin(), tx.end(), [](const TxFrame &a, const TxFrame &b) { return a.start < b.start; });
      return true;
    }
    return false;
  }
  if (kind == "drop_rx") {
    for (auto &list : logs.rx)
      if (!list.empty()) {
        list.pop_back();
        return true;
      }
    return false;
  }
  if (kind == "tb_error") {
    logs.tb_errors.push_back("ERROR injected by the unit test");
    return true;
  }
  if (kind == "host_value") {
    if (logs.reads.empty()) return false;
    logs.reads[0].value ^= 1;
    return true;
  }
  if (kind == "host_value_last") {
    if (logs.reads.empty()) return false;
    logs.reads.back().value += 1;
    return true;
  }
  if (kind == "late_read") {
    if (logs.reads.empty()) return false;
    logs.reads[0].time += 30000;
    return true;
  }
  if (kind == "extra_reads" || kind == "model_reads" || kind == "rebuilt" || kind == "readout_busy") {
    // the answer to the last read of the named counter at a readout point, or compared with the model
    const char *name = kind == "extra_reads" || kind == "model_reads" ? "history.sram_reads" : "reader3.rebuilds";
    size_t read = 0, found = logs.reads.size();
    for (const HostOp &op : scenario.host) {
      if (op.kind != 'R') continue;
      bool model = op.readout < 0 && op.expect_kind == 2;
      if ((kind == "model_reads" ? model : op.readout >= 0) && op.expect_name == name) found = read;
      read++;
    }
    if (found >= logs.reads.size()) return false;
    HostRead &answer = logs.reads[found];
    if (kind == "rebuilt") {
      answer.value += 1;
      return true;
    }
    if (kind == "readout_busy") {
      // the last frame moved to the time of the read
      if (tx.empty()) return false;
      i64 length = tx.back().end - tx.back().start;
      tx.back().start = answer.time;
      tx.back().end = answer.time + length;
      return true;
    }
    // 21 words a datagram more than the words of the records sent, more than the larger row allows
    for (const TxFrame &frame : tx)
      if (frame.start <= answer.time) answer.value += 21;
    return true;
  }
  if (kind == "host_missing") {
    if (logs.reads.empty()) return false;
    logs.reads.pop_back();
    return true;
  }
  return false;
}

std::vector<std::string> list_directory(const std::string &path) {
  std::vector<std::string> names;
  if (DIR *directory = opendir(path.c_str())) {
    while (dirent *entry = readdir(directory))
      if (entry->d_name[0] != '.') names.push_back(entry->d_name);
    closedir(directory);
  }
  std::sort(names.begin(), names.end());
  return names;
}

void checker_case(const std::string &cases, const std::string &build, const std::string &name) {
  std::string scenario_path = cases + "/" + name + ".scn";
  std::string base = build + "/" + name;
  Scenario scenario;
  Logs logs;
  std::string error, summary;
  bool ready = load_scenario(scenario_path, scenario, error) && write_events(scenario, base + "/ev", error) &&
               emulate(scenario, logs, error) && make_directories(base + "/good") &&
               write_logs(base + "/good", logs, error);
  if (!ready) {
    expect(false, name + ": " + error);
    return;
  }
  int failures = run_checker(scenario_path, base + "/ev", base + "/good", summary, true);
  expect(failures == 0, name + ": emulated logs pass (" + join(failed_groups(summary)) + " failed)");
  if (failures) std::fputs(summary.c_str(), stdout);

  // other latencies within the tolerances give other logs, which must pass as well
  for (u64 seed = 1; seed <= 3; seed++) {
    Logs jittered;
    std::string directory = base + "/jitter" + std::to_string(seed);
    bool made = emulate(scenario, jittered, error, seed) && make_directories(directory) &&
                write_logs(directory, jittered, error);
    failures = made ? run_checker(scenario_path, base + "/ev", directory, summary, true) : 1;
    expect(failures == 0, name + ": emulated logs with latency seed " + std::to_string(seed) + " pass (" +
                              join(failed_groups(summary)) + " failed)");
    if (failures) std::fputs(summary.c_str(), stdout);
  }

  // mutations listed beside the scenario
  std::ifstream list(cases + "/" + name + ".case");
  std::string line;
  while (std::getline(list, line)) {
    std::vector<std::string> words = split_words(line.substr(0, line.find('#')));
    if (words.empty()) continue;
    if (words.size() < 3 || words[0] != "mutate") {
      expect(false, name + ".case: cannot parse '" + line + "'");
      continue;
    }
    std::string group;
    for (size_t k = 2; k < words.size(); k++) group += (k > 2 ? " " : "") + words[k];
    Logs changed = logs;
    i64 reset_time = 0;
    for (const HostOp &op : scenario.host)
      if (op.kind == 'W' && op.address == REG_RESET_CTRL) reset_time = op.time;
    if (!mutate(words[1], changed, reset_time, scenario)) {
      expect(false, name + ": mutation " + words[1] + " found nothing to change");
      continue;
    }
    std::string directory = base + "/" + words[1];
    make_directories(directory);
    write_logs(directory, changed, error);
    run_checker(scenario_path, base + "/ev", directory, summary, true);
    std::set<std::string> groups = failed_groups(summary);
    if (group == "none")
      expect(groups.empty(), name + ": " + words[1] + " is accepted (failed: " + join(groups) + ")");
    else
      expect(fails_only_past_inputs(groups, group),
             name + ": " + words[1] + " fails " + group + " (failed: " + join(groups) + ")");
  }

  // a sweep that no request reaches
  if (!scenario.sweeps.empty()) {
    std::ifstream source(scenario_path);
    std::string wide = base + "/wide_sweep.scn";
    std::ofstream(wide) << source.rdbuf() << "phase_sweep port " << scenario.sweeps[0].port << " from -1us to 20us\n";
    run_checker(wide, base + "/ev", base + "/good", summary, true);
    std::set<std::string> groups = failed_groups(summary);
    expect(groups == std::set<std::string>{"phase sweep"}, name + ": a sweep wider than the requests fails phase sweep (failed: " +
                                                               join(groups) + ")");
  }

  // fixed logs kept beside the scenario
  for (const std::string &variant : list_directory(cases + "/" + name)) {
    std::string directory = cases + "/" + name + "/" + variant;
    // the expect file names exactly the groups that must fail, one per line, or says pass
    std::ifstream verdict(directory + "/expect");
    std::set<std::string> wanted;
    std::string line;
    bool readable = bool(verdict);
    while (std::getline(verdict, line))
      if (!line.empty() && line != "pass") wanted.insert(line);
    // the logs are kept as .in files and copied under their own names for the checker
    std::string copies = base + "/fixed/" + variant;
    make_directories(copies);
    for (const char *log : {"tx", "rx", "host", "tb"}) {
      std::string target = copies + "/" + log + ".log";
      std::remove(target.c_str());
      std::ifstream source(directory + "/" + log + ".in", std::ios::binary);
      if (source) std::ofstream(target, std::ios::binary) << source.rdbuf();
    }
    run_checker(scenario_path, base + "/ev", copies, summary, true);
    std::set<std::string> groups = failed_groups(summary);
    expect(readable && groups == wanted, name + "/" + variant + ": fixed logs fail exactly " + join(wanted) + " (failed: " +
                                             join(groups) + ")");
  }
}

// a stale event directory and an unreadable scenario must fail
void input_tests(const std::string &cases, const std::string &build) {
  std::string scenario = cases + "/basic.scn", base = build + "/inputs", summary, error;
  Scenario loaded;
  Logs logs;
  bool ready = load_scenario(scenario, loaded, error) && write_events(loaded, base + "/ev", error) &&
               emulate(loaded, logs, error) && make_directories(base + "/log") && write_logs(base + "/log", logs, error);
  expect(ready, "basic scenario emulated for the input tests");
  if (!ready) return;
  std::ofstream(base + "/ev/port1.ev", std::ios::app) << "P 999999 60\n";
  run_checker(scenario, base + "/ev", base + "/log", summary, true);
  expect(failed_groups(summary).count("events") == 1, "a changed event file fails events");
  std::ofstream(base + "/bad.scn") << "seed 1\nsession 0 port 1 size 1472 rate 1Mbps depth 2000\nrequest at 1us\nend 1ms\n";
  int failures = run_checker(base + "/bad.scn", base + "/ev", base + "/log", summary, true);
  std::set<std::string> groups = failed_groups(summary);
  expect(groups.count("scenario") == 1 && failures == int(groups.size()) && failures > 10,
         "an unreadable scenario fails every group");
}

}  // namespace

int main(int argc, char **argv) {
  if (argc != 3) {
    std::fputs("usage: ref_test CASE_DIR BUILD_DIR\n", stderr);
    return 2;
  }
  byte_tests();
  classify_tests();
  datagram_tests();
  counter_tests();
  image_tests();
  cap_tests();
  std::vector<std::string> names;
  for (const std::string &file : list_directory(argv[1]))
    if (file.size() > 4 && file.compare(file.size() - 4, 4, ".scn") == 0) names.push_back(file.substr(0, file.size() - 4));
  expect(!names.empty(), std::string("checker cases found in ") + argv[1]);
  for (const std::string &name : names) checker_case(argv[1], argv[2], name);
  input_tests(argv[1], argv[2]);
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
