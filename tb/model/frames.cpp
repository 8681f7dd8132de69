// ============================================================================
// frames.cpp
// EtherCAT frame builder and parser for tests
// ============================================================================

#include "frames.h"

namespace floe {

// ----------------------------------------------------------------------------
// CRC
// ----------------------------------------------------------------------------
uint32_t crc32(const uint8_t* bytes, size_t count) {
  uint32_t crc = 0xFFFFFFFFu;
  for (size_t i = 0; i < count; i++) {
    crc ^= bytes[i];
    for (int bit = 0; bit < 8; bit++)
      crc = (crc & 1) ? (crc >> 1) ^ 0xEDB88320u : crc >> 1;
  }
  return ~crc;
}

void append_fcs(std::vector<uint8_t>& frame) {
  uint32_t crc = crc32(frame.data(), frame.size());
  for (int i = 0; i < 4; i++) frame.push_back(uint8_t(crc >> (8 * i)));
}

bool fcs_ok(const std::vector<uint8_t>& frame) {
  if (frame.size() < size_t(kFcsBytes)) return false;
  size_t body = frame.size() - kFcsBytes;
  uint32_t crc = crc32(frame.data(), body);
  for (int i = 0; i < 4; i++)
    if (frame[body + i] != uint8_t(crc >> (8 * i))) return false;
  return true;
}

bool fcs_marked(const std::vector<uint8_t>& frame) {
  if (frame.size() < size_t(kFcsBytes)) return false;
  std::vector<uint8_t> copy = frame;
  copy.back() ^= 0xF0;
  return fcs_ok(copy);
}

bool fcs_complemented(const std::vector<uint8_t>& frame) {
  if (frame.size() < size_t(kFcsBytes)) return false;
  std::vector<uint8_t> copy = frame;
  for (int i = 1; i <= kFcsBytes; i++) copy[copy.size() - i] ^= 0xFF;
  return fcs_ok(copy);
}

// ----------------------------------------------------------------------------
// Build
// ----------------------------------------------------------------------------
static void put16(std::vector<uint8_t>& out, unsigned value) {
  out.push_back(uint8_t(value));
  out.push_back(uint8_t(value >> 8));
}

static void mac_and_type(std::vector<uint8_t>& out, const FrameOptions& options) {
  out.insert(out.end(), options.destination, options.destination + 6);
  out.insert(out.end(), options.source, options.source + 6);
  if (options.vlan) {
    out.push_back(uint8_t(kEtherTypeVlan >> 8));
    out.push_back(uint8_t(kEtherTypeVlan));
    out.push_back(uint8_t(options.vlan_tci >> 8));
    out.push_back(uint8_t(options.vlan_tci));
  }
  out.push_back(uint8_t(options.ether_type >> 8));
  out.push_back(uint8_t(options.ether_type));
}

static void finish(std::vector<uint8_t>& out, const FrameOptions& options) {
  if (options.pad)
    while (out.size() < size_t(kMinFrameBytes - kFcsBytes)) out.push_back(0);
  append_fcs(out);
  if (options.bad_fcs) out[out.size() - kFcsBytes] ^= 0x01;
}

std::vector<uint8_t> build_frame(const std::vector<Datagram>& datagrams,
                                 const FrameOptions& options) {
  std::vector<uint8_t> out;
  mac_and_type(out, options);

  int total = 0;
  for (const Datagram& datagram : datagrams)
    total += kDatagramHeader + int(datagram.data.size()) + kWkcBytes;
  int header_length = options.header_length < 0 ? total : options.header_length;
  put16(out, (header_length & 0x7FF) | ((options.header_type & 0xF) << 12));

  for (size_t i = 0; i < datagrams.size(); i++) {
    const Datagram& datagram = datagrams[i];
    int length = datagram.length < 0 ? int(datagram.data.size()) : datagram.length;
    bool more = i + 1 < datagrams.size();
    out.push_back(datagram.cmd);
    out.push_back(datagram.index);
    put16(out, datagram.address & 0xFFFF);
    put16(out, datagram.address >> 16);
    put16(out, (length & 0x7FF) | (datagram.circulating ? 0x4000 : 0) | (more ? 0x8000 : 0));
    put16(out, datagram.irq);
    out.insert(out.end(), datagram.data.begin(), datagram.data.end());
    put16(out, datagram.wkc);
  }

  finish(out, options);
  return out;
}

std::vector<uint8_t> build_raw_frame(const std::vector<uint8_t>& payload,
                                     const FrameOptions& options) {
  std::vector<uint8_t> out;
  mac_and_type(out, options);
  out.insert(out.end(), payload.begin(), payload.end());
  finish(out, options);
  return out;
}

// ----------------------------------------------------------------------------
// Parse
// ----------------------------------------------------------------------------
static unsigned get16(const std::vector<uint8_t>& frame, size_t at) {
  return frame[at] | (frame[at + 1] << 8);
}

bool parse_frame(const std::vector<uint8_t>& frame, ParsedFrame& parsed, std::string* error) {
  auto fail = [&](const char* reason) {
    if (error) *error = reason;
    return false;
  };

  parsed = ParsedFrame();
  parsed.fcs_ok = fcs_ok(frame);
  parsed.fcs_marked = !parsed.fcs_ok && fcs_marked(frame);
  parsed.fcs_complemented = !parsed.fcs_ok && fcs_complemented(frame);
  if (frame.size() < size_t(kMacBytes + kTypeBytes + kFcsBytes)) return fail("frame too short");
  size_t end = frame.size() - kFcsBytes;

  size_t at = kMacBytes;
  unsigned type = (frame[at] << 8) | frame[at + 1];
  if (type == kEtherTypeVlan) {
    if (end < at + kVlanBytes + kTypeBytes) return fail("frame too short for VLAN tag");
    parsed.vlan = true;
    parsed.vlan_tci = uint16_t((frame[at + 2] << 8) | frame[at + 3]);
    at += kVlanBytes;
    type = (frame[at] << 8) | frame[at + 1];
  }
  parsed.ether_type = uint16_t(type);
  at += kTypeBytes;
  parsed.header_offset = int(at);
  if (type != kEtherTypeEcat) return fail("not an EtherCAT frame");
  if (end < at + kEcatHeaderBytes) return fail("no EtherCAT header");

  unsigned header = get16(frame, at);
  parsed.header_length = header & 0x7FF;
  parsed.header_type = header >> 12;
  at += kEcatHeaderBytes;

  bool more = true;
  while (more) {
    if (end < at + kDatagramHeader) return fail("datagram header beyond frame end");
    Datagram datagram;
    datagram.cmd = frame[at];
    datagram.index = frame[at + 1];
    datagram.address = get16(frame, at + 2) | (uint32_t(get16(frame, at + 4)) << 16);
    unsigned length_field = get16(frame, at + 6);
    int length = length_field & 0x7FF;
    datagram.length = length;
    datagram.circulating = (length_field & 0x4000) != 0;
    datagram.more = more = (length_field & 0x8000) != 0;
    datagram.irq = uint16_t(get16(frame, at + 8));
    at += kDatagramHeader;
    if (end < at + length + kWkcBytes) return fail("datagram data beyond frame end");
    datagram.data.assign(frame.begin() + at, frame.begin() + at + length);
    at += length;
    datagram.wkc = uint16_t(get16(frame, at));
    at += kWkcBytes;
    parsed.datagrams.push_back(datagram);
  }
  parsed.trailer_offset = int(at);
  return true;
}

}  // namespace floe
