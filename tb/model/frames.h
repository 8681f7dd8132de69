// ============================================================================
// frames.h
// EtherCAT frame builder and parser for tests
// ============================================================================

#ifndef FLOE_ESC_FRAMES_H
#define FLOE_ESC_FRAMES_H

#include <cstdint>
#include <string>
#include <vector>

namespace floe {

// ----------------------------------------------------------------------------
// Frame layout
// ----------------------------------------------------------------------------
constexpr int kMacBytes         = 12;   // destination and source MAC
constexpr int kVlanBytes        = 4;
constexpr int kTypeBytes        = 2;
constexpr int kEcatHeaderBytes  = 2;
constexpr int kDatagramHeader   = 10;
constexpr int kWkcBytes         = 2;
constexpr int kFcsBytes         = 4;
constexpr int kMinFrameBytes    = 64;   // destination MAC to FCS
constexpr int kMaxFrameBytes    = 1518;
constexpr int kMaxVlanBytes     = 1522;
constexpr uint16_t kEtherTypeEcat = 0x88A4;
constexpr uint16_t kEtherTypeVlan = 0x8100;

struct Datagram {
  uint8_t              cmd = 0;
  uint8_t              index = 0;
  uint32_t             address = 0;      // ADP in bits 15:0, ADO in bits 31:16
  std::vector<uint8_t> data;
  uint16_t             irq = 0;
  uint16_t             wkc = 0;
  bool                 circulating = false;
  bool                 more = false;     // set by the builder, kept by the parser
  int                  length = -1;      // length field, -1 takes data.size()
};

struct FrameOptions {
  uint8_t  destination[6] = {0xFF, 0xFF, 0xFF, 0xFF, 0xFF, 0xFF};
  uint8_t  source[6]      = {0x02, 0x00, 0x00, 0x00, 0x00, 0x01};
  bool     vlan           = false;
  uint16_t vlan_tci       = 0;
  uint16_t ether_type     = kEtherTypeEcat;
  int      header_type    = 1;
  int      header_length  = -1;          // -1 takes the sum of the datagrams
  bool     pad            = true;        // pad to 64 bytes with the FCS
  bool     bad_fcs        = false;       // flip FCS bit 0, neither marked form
};

struct ParsedFrame {
  bool                  vlan = false;
  uint16_t              vlan_tci = 0;
  uint16_t              ether_type = 0;
  int                   header_length = 0;
  int                   header_type = 0;
  int                   header_offset = 0;   // offset of the EtherCAT header
  std::vector<Datagram> datagrams;
  int                   trailer_offset = 0;  // first byte after the last datagram
  bool                  fcs_ok = false;
  bool                  fcs_marked = false;  // FCS right but for its last nibble
  bool                  fcs_complemented = false;
};

// ----------------------------------------------------------------------------
// CRC
// ----------------------------------------------------------------------------
uint32_t crc32(const uint8_t* bytes, size_t count);
void append_fcs(std::vector<uint8_t>& frame);
bool fcs_ok(const std::vector<uint8_t>& frame);

// Marked forms of a wrong FCS: last nibble inverted (processed frame with a
// bad input FCS) or all 32 bits inverted (cut tail)
bool fcs_marked(const std::vector<uint8_t>& frame);
bool fcs_complemented(const std::vector<uint8_t>& frame);

// ----------------------------------------------------------------------------
// Build and parse
// ----------------------------------------------------------------------------
std::vector<uint8_t> build_frame(const std::vector<Datagram>& datagrams,
                                 const FrameOptions& options = FrameOptions());

// Raw Ethernet payload after the EtherType, for non-EtherCAT frames.
std::vector<uint8_t> build_raw_frame(const std::vector<uint8_t>& payload,
                                     const FrameOptions& options = FrameOptions());

// Returns false with a reason when the datagrams do not fit the frame.
bool parse_frame(const std::vector<uint8_t>& frame, ParsedFrame& parsed,
                 std::string* error = nullptr);

}  // namespace floe

#endif
