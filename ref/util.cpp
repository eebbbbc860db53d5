#include "retx_ref.hpp"

#include <cstdio>
#include <sstream>
#include <sys/stat.h>

namespace retx {

u32 crc32(const u8 *data, size_t length) {
  static u32 table[256];
  static bool ready = false;
  if (!ready) {
    for (u32 i = 0; i < 256; i++) {
      u32 value = i;
      for (int bit = 0; bit < 8; bit++) value = (value & 1) ? (value >> 1) ^ 0xEDB88320u : value >> 1;
      table[i] = value;
    }
    ready = true;
  }
  u32 crc = 0xFFFFFFFFu;
  for (size_t i = 0; i < length; i++) crc = table[(crc ^ data[i]) & 0xFF] ^ (crc >> 8);
  return crc ^ 0xFFFFFFFFu;
}

u16 ip_checksum(const u8 *data, size_t length) {
  u32 sum = 0;
  for (size_t i = 0; i + 1 < length; i += 2) sum += (u32(data[i]) << 8) | data[i + 1];
  if (length & 1) sum += u32(data[length - 1]) << 8;
  while (sum >> 16) sum = (sum & 0xFFFF) + (sum >> 16);
  return u16(~sum & 0xFFFF);
}

void put_be(Bytes &out, u64 value, int bytes) {
  for (int i = bytes - 1; i >= 0; i--) out.push_back(u8(value >> (8 * i)));
}

u64 get_be(const Bytes &in, size_t offset, int bytes) {
  u64 value = 0;
  for (int i = 0; i < bytes; i++) value = (value << 8) | (offset + i < in.size() ? in[offset + i] : 0);
  return value;
}

// the FCS goes on the wire least significant byte first
Bytes append_fcs(Bytes frame) {
  u32 crc = crc32(frame.data(), frame.size());
  for (int i = 0; i < 4; i++) frame.push_back(u8(crc >> (8 * i)));
  return frame;
}

bool fcs_ok(const Bytes &frame) {
  if (frame.size() < 5) return false;
  u32 crc = crc32(frame.data(), frame.size() - 4);
  for (int i = 0; i < 4; i++)
    if (frame[frame.size() - 4 + i] != u8(crc >> (8 * i))) return false;
  return true;
}

std::string hex_bytes(const Bytes &bytes, size_t offset, size_t count) {
  std::string text;
  char buffer[4];
  for (size_t i = offset; i < bytes.size() && i < offset + count; i++) {
    std::snprintf(buffer, sizeof buffer, "%02x", bytes[i]);
    if (!text.empty()) text += ' ';
    text += buffer;
  }
  return text;
}

std::vector<std::string> split_words(const std::string &line) {
  std::vector<std::string> words;
  std::istringstream stream(line);
  std::string word;
  while (stream >> word) words.push_back(word);
  return words;
}

bool parse_u64(const std::string &text, u64 &value) {
  if (text.empty()) return false;
  size_t used = 0;
  try {
    value = std::stoull(text, &used, 0);
  } catch (...) {
    return false;
  }
  return used == text.size();
}

bool parse_time(const std::string &text, i64 &ns) {
  static const std::pair<const char *, double> units[] = {{"ns", 1.0}, {"us", 1e3}, {"ms", 1e6}, {"s", 1e9}};
  for (const auto &unit : units) {
    std::string suffix = unit.first;
    if (text.size() > suffix.size() && text.compare(text.size() - suffix.size(), suffix.size(), suffix) == 0) {
      std::string number = text.substr(0, text.size() - suffix.size());
      if (suffix == "s" && (number.back() == 'n' || number.back() == 'u' || number.back() == 'm')) continue;
      size_t used = 0;
      double value;
      try {
        value = std::stod(number, &used);
      } catch (...) {
        return false;
      }
      if (used != number.size() || value < 0) return false;
      ns = i64(value * unit.second + 0.5);
      return true;
    }
  }
  return false;
}

bool parse_mac(const std::string &text, u64 &mac) {
  unsigned part[6];
  char tail;
  if (std::sscanf(text.c_str(), "%x:%x:%x:%x:%x:%x%c", &part[0], &part[1], &part[2], &part[3], &part[4], &part[5],
                  &tail) != 6)
    return false;
  mac = 0;
  for (unsigned value : part) {
    if (value > 255) return false;
    mac = (mac << 8) | value;
  }
  return true;
}

bool parse_ip(const std::string &text, u32 &ip) {
  unsigned part[4];
  char tail;
  if (std::sscanf(text.c_str(), "%u.%u.%u.%u%c", &part[0], &part[1], &part[2], &part[3], &tail) != 4) return false;
  ip = 0;
  for (unsigned value : part) {
    if (value > 255) return false;
    ip = (ip << 8) | value;
  }
  return true;
}

std::string format_time(i64 ns) {
  char buffer[40];
  std::snprintf(buffer, sizeof buffer, "%.3f us", double(ns) / 1000.0);
  return buffer;
}

bool make_directories(const std::string &path) {
  for (size_t slash = path.find('/', 1); ; slash = path.find('/', slash + 1)) {
    std::string part = path.substr(0, slash);
    if (!part.empty()) mkdir(part.c_str(), 0755);
    if (slash == std::string::npos) break;
  }
  struct stat info;
  return stat(path.c_str(), &info) == 0 && S_ISDIR(info.st_mode);
}

Classified classify_frame(const Bytes &frame, bool receive_error, int port, const GlobalConfig &config) {
  Classified result;
  if (receive_error || !fcs_ok(frame) || frame.size() < 64) {
    result.kind = FrameClass::FCS;
    return result;
  }
  size_t length = frame.size() - 4;

  // address, ethertype, protocol and port tests
  result.kind = FrameClass::IGNORED;
  if (length < 42) return result;
  if (port != 0 && get_be(frame, 0, 6) != config.mac[port]) return result;
  if (get_be(frame, 12, 2) != 0x0800) return result;
  if (frame[23] != 17) return result;
  if (port != 0 && get_be(frame, 30, 4) != config.server_ip) return result;
  if (get_be(frame, 36, 2) != (port == 0 ? config.feed_udp : config.server_udp)) return result;

  // header, length and content tests
  result.kind = FrameClass::MALFORMED;
  if (frame[14] != 0x45) return result;
  if (get_be(frame, 20, 2) & 0x3FFF) return result;
  if (ip_checksum(frame.data() + 14, 20) != 0) return result;
  u64 total = get_be(frame, 16, 2);
  u64 udp_length = get_be(frame, 38, 2);
  if (total < 28 || 14 + total > length || udp_length != total - 20) return result;
  if (port == 0) {
    u64 payload = udp_length - 8;
    if (payload < 8 || payload > u64(config.max_feed_payload)) return result;
    result.kind = FrameClass::FEED;
    result.payload.assign(frame.begin() + 42, frame.begin() + 42 + payload);
    return result;
  }
  if (total != 48) return result;
  if (frame[42] != 0x01 || frame[43] != 0x01) return result;
  u64 session = get_be(frame, 44, 2);
  u64 count = get_be(frame, 58, 2);
  if (session >= SESSIONS || count == 0) return result;
  result.kind = FrameClass::REQUEST;
  Request &request = result.request;
  request.port = port;
  request.reply_mac = get_be(frame, 6, 6);
  request.reply_ip = u32(get_be(frame, 26, 4));
  request.reply_udp = u16(get_be(frame, 34, 2));
  request.session = int(session);
  request.id = u32(get_be(frame, 46, 4));
  request.first = get_be(frame, 50, 8);
  request.count = u32(count);
  return result;
}

Bytes build_response(const Reply &reply, const GlobalConfig &config, const Datagram &datagram,
                     const std::vector<Bytes> &record_bytes) {
  size_t records = 0;
  for (const Bytes &record : record_bytes) records += record.size();
  size_t udp_payload = 20 + records;
  Bytes frame;
  put_be(frame, reply.reply_mac, 6);
  put_be(frame, config.mac[reply.port], 6);
  put_be(frame, 0x0800, 2);

  // ipv4 header
  size_t ip_start = frame.size();
  put_be(frame, 0x4500, 2);
  put_be(frame, 28 + udp_payload, 2);
  put_be(frame, 0x0000, 2);
  put_be(frame, 0x4000, 2);
  put_be(frame, 0x4011, 2);
  put_be(frame, 0, 2);
  put_be(frame, config.server_ip, 4);
  put_be(frame, reply.reply_ip, 4);
  u16 checksum = ip_checksum(frame.data() + ip_start, 20);
  frame[ip_start + 10] = u8(checksum >> 8);
  frame[ip_start + 11] = u8(checksum);

  // udp header
  put_be(frame, config.server_udp, 2);
  put_be(frame, reply.reply_udp, 2);
  put_be(frame, 8 + udp_payload, 2);
  put_be(frame, 0, 2);

  // response header
  u32 flags = (datagram.first_flag ? 1u : 0u) | (datagram.last_flag ? 2u : 0u) | (u32(datagram.reason & 15) << 8);
  frame.push_back(0x01);
  frame.push_back(datagram.status ? 0x03 : 0x02);
  put_be(frame, flags, 2);
  put_be(frame, reply.session, 2);
  put_be(frame, datagram.count, 2);
  put_be(frame, reply.id, 4);
  put_be(frame, datagram.first, 8);
  for (const Bytes &record : record_bytes) frame.insert(frame.end(), record.begin(), record.end());
  return append_fcs(frame);
}

bool parse_response(const Bytes &frame, Datagram &datagram, Reply &reply, std::string &error) {
  if (frame.size() < 66) {
    error = "frame of " + std::to_string(frame.size()) + " bytes is shorter than a response";
    return false;
  }
  if (!fcs_ok(frame)) {
    error = "bad FCS";
    return false;
  }
  if (get_be(frame, 12, 2) != 0x0800 || frame[42] != 0x01 || (frame[43] != 0x02 && frame[43] != 0x03)) {
    error = "not a response datagram (ethertype, version or type)";
    return false;
  }
  reply.reply_mac = get_be(frame, 0, 6);
  reply.reply_ip = u32(get_be(frame, 30, 4));
  reply.reply_udp = u16(get_be(frame, 36, 2));
  reply.session = int(get_be(frame, 46, 2));
  reply.id = u32(get_be(frame, 50, 4));
  datagram.status = frame[43] == 0x03;
  u32 flags = u32(get_be(frame, 44, 2));
  datagram.first_flag = flags & 1;
  datagram.last_flag = flags & 2;
  datagram.reason = int((flags >> 8) & 15);
  datagram.count = u32(get_be(frame, 48, 2));
  datagram.first = get_be(frame, 54, 8);
  if (reply.session >= SESSIONS) {
    error = "session field " + std::to_string(reply.session) + " out of range";
    return false;
  }
  return true;
}

}  // namespace retx
