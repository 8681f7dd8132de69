// ============================================================================
// tb_frames.cpp
// DPI access to the test frame builder and parser
// ============================================================================

#include "frames.h"

#include <cstdint>
#include <vector>

namespace {

std::vector<floe::Datagram> datagrams;
std::vector<uint8_t>        raw_payload;
std::vector<uint8_t>        built;
std::vector<uint8_t>        to_parse;
floe::ParsedFrame           parsed;

}  // namespace

extern "C" {

// ----------------------------------------------------------------------------
// Build
// ----------------------------------------------------------------------------
void tb_frame_clear() {
  datagrams.clear();
  raw_payload.clear();
  built.clear();
}

void tb_frame_datagram(int cmd, int index, int address, int length, int irq, int wkc,
                       int circulating) {
  floe::Datagram datagram;
  datagram.cmd         = uint8_t(cmd);
  datagram.index       = uint8_t(index);
  datagram.address     = uint32_t(address);
  datagram.length      = length;
  datagram.irq         = uint16_t(irq);
  datagram.wkc         = uint16_t(wkc);
  datagram.circulating = circulating != 0;
  datagrams.push_back(datagram);
}

// Data goes to the last datagram, or to the raw payload when there is none
void tb_frame_data(int value) {
  if (datagrams.empty()) raw_payload.push_back(uint8_t(value));
  else                   datagrams.back().data.push_back(uint8_t(value));
}

int tb_frame_build(int vlan, int ether_type, int header_type, int header_length, int pad,
                   int bad_fcs) {
  floe::FrameOptions options;
  options.vlan          = vlan != 0;
  options.ether_type    = uint16_t(ether_type);
  options.header_type   = header_type;
  options.header_length = header_length;
  options.pad           = pad != 0;
  options.bad_fcs       = bad_fcs != 0;
  built = floe::build_frame(datagrams, options);
  return int(built.size());
}

int tb_frame_build_raw(int ether_type) {
  floe::FrameOptions options;
  options.ether_type = uint16_t(ether_type);
  built = floe::build_raw_frame(raw_payload, options);
  return int(built.size());
}

int tb_frame_byte(int index) {
  return index >= 0 && size_t(index) < built.size() ? built[size_t(index)] : -1;
}

// ----------------------------------------------------------------------------
// Parse
// ----------------------------------------------------------------------------
void tb_parse_clear() { to_parse.clear(); }

void tb_parse_push(int value) { to_parse.push_back(uint8_t(value)); }

int tb_parse() {
  parsed = floe::ParsedFrame();
  if (!floe::parse_frame(to_parse, parsed)) return -1;
  return int(parsed.datagrams.size());
}

int tb_parse_wkc(int datagram) {
  if (datagram < 0 || size_t(datagram) >= parsed.datagrams.size()) return -1;
  return parsed.datagrams[size_t(datagram)].wkc;
}

int tb_parse_length(int datagram) {
  if (datagram < 0 || size_t(datagram) >= parsed.datagrams.size()) return -1;
  return int(parsed.datagrams[size_t(datagram)].data.size());
}

int tb_parse_data(int datagram, int index) {
  if (datagram < 0 || size_t(datagram) >= parsed.datagrams.size()) return -1;
  const auto& data = parsed.datagrams[size_t(datagram)].data;
  return index >= 0 && size_t(index) < data.size() ? data[size_t(index)] : -1;
}

}  // extern "C"
