// ============================================================================
// esc_model.cpp
// Frame-level reference model of the controller
// ============================================================================

#include "esc_model.h"
#include "frames.h"

#include <algorithm>
#include <array>
#include <cstdint>
#include <map>
#include <vector>

namespace {

// ----------------------------------------------------------------------------
// Constants
// ----------------------------------------------------------------------------
constexpr int kPorts          = 4;
constexpr int kFmmus          = 16;
constexpr int kSyncManagers   = 16;
constexpr int kPhysPerLogical = 4;
constexpr int kRegWindow      = 0x1000;
constexpr int kNoBuffer       = 3;
constexpr int kMinChain       = 12;
constexpr int kMaxChain       = 1498;
constexpr int kMinBody        = 60;     // FCS position of a padded frame
constexpr int kRxCutAt        = 1522;   // a frame reaching 1523 bytes is cut here

enum Command {
  kNop = 0, kAprd, kApwr, kAprw, kFprd, kFpwr, kFprw,
  kBrd, kBwr, kBrw, kLrd, kLwr, kLrw, kArmw, kFrmw
};

enum Side { kEcat = 0, kPdi = 1 };

enum CounterGroup {
  kNoGroup = 0, kGroupPort, kGroupProcessing, kGroupPdi, kGroupLostLink,
  kGroupWatchdogPd, kGroupWatchdogPdi, kGroupCount
};

enum Owner { kNoOwner = 0, kOwnerSii, kOwnerMii };

struct RegInfo {
  bool    implemented = false;
  bool    ecat_write  = false;
  bool    pdi_write   = false;
  uint8_t group       = kNoGroup;
  uint8_t owner       = kNoOwner;   // written only by the side that owns the interface
};

struct SyncManagerState {
  bool opened[2]    = {false, false};   // by Side
  bool pending      = false;            // frame-side completion held to frame end
  bool full         = false;
  int  write_buffer = 0;
  int  read_buffer  = 1;
  int  spare_buffer = 2;
  bool new_data     = false;
  int  latest       = kNoBuffer;        // status only
  bool irq_write    = false;
  bool irq_read     = false;
  bool read_event   = false;            // frame-side three-buffer read, to frame end
};

// EEPROM or MII management command engine, as far as the registers show it
struct MasterState {
  bool busy         = false;
  int  command      = 0;        // running command, reads 0 while idle
  bool write_enable = false;
  bool error_13     = false;    // EEPROM command error, MDIO read error
  bool error_14     = false;    // EEPROM write enable error, MDIO command error
};

struct SmResult {
  bool     hit   = false;
  bool     allow = true;
  uint16_t addr  = 0;
};

struct MappedBit {
  int  fmmu     = 0;
  int  physical = 0;
  int  logical  = 0;
  bool write    = false;
};

struct Access {
  uint16_t addr = 0;
  uint8_t  read_mask = 0;
  uint8_t  write_mask = 0;
  std::vector<MappedBit> bits;          // in FMMU order
};

// Read and write outcome of one datagram
struct DatagramResult {
  bool read_done  = false;
  bool write_done = false;
  bool parity     = false;
  bool overflow   = false;
};

// ----------------------------------------------------------------------------
// Model
// ----------------------------------------------------------------------------
class Model {
 public:
  Model() { reset(); }

  void reset();
  void set_port_up(int port, bool up);
  void set_link(int port, bool link);
  bool port_open(int port) const;
  int  run(int in_port, long long start_time_ns);

  int  frame_view(uint16_t addr) const;
  int  pdi_byte_read(uint16_t addr, bool& refused, bool& parity);
  bool pdi_byte_write(uint16_t addr, uint8_t value);
  uint32_t pdi_word_read(uint16_t addr, int enables);
  void pdi_word_write(uint16_t addr, int enables, uint32_t data);
  void set_mem(uint16_t addr, uint8_t value);
  void event(int which);
  void set_live(int which, int value);
  void master_done(int which, bool error, uint32_t low, uint32_t high);

  uint16_t ecat_event() const;
  uint32_t al_event() const;

  std::vector<uint8_t> in;
  std::vector<uint8_t> out;
  int       out_port      = -1;
  bool      out_cut       = false;
  int       out_cut_at    = 0;
  bool      out_processed = false;
  bool      out_committed = false;
  bool      in_fcs_ok     = false;
  bool      pdi_refused   = false;
  int       in_cut_at     = -1;       // receiving port cut for the next run
  int       pdi_resets    = 0;
  int       errors        = 0;
  std::array<uint8_t, 65536> mem{};
  std::array<bool, 65536> parity_bad{};
  std::array<uint8_t, kRegWindow> reg{};

 private:
  void build_reg_info();
  void define(uint16_t addr, int size, bool ecat_write, bool pdi_write,
              uint32_t reset_value, uint8_t group = kNoGroup, uint8_t owner = kNoOwner);

  // registers
  bool is_reg(uint16_t addr) const { return addr < kRegWindow && info_[addr].implemented; }
  int  reg_value(uint16_t addr) const;
  uint16_t dl_status() const;
  uint16_t reg16(uint16_t addr) const { return uint16_t(reg[addr] | (reg[addr + 1] << 8)); }
  bool pdi_owns(uint8_t owner) const;
  void count(uint16_t addr);
  void commit();
  void reset_sequence(uint8_t value);
  void cpu_reset();
  void track_dl_status();

  // EEPROM and MII management
  int  master_value(uint16_t addr) const;
  void master_write(bool pdi, const std::map<uint16_t, uint8_t>& bytes);
  void eeprom_write(const std::map<uint16_t, uint8_t>& bytes);
  void mdio_write(const std::map<uint16_t, uint8_t>& bytes);

  // SyncManagers
  bool sm_configured(int n) const;
  bool sm_active(int n) const;
  SmResult sm_check(Side side, uint16_t addr, bool write);
  void sm_take_newest(SyncManagerState& state);
  void sm_frame_end(bool good);
  void sm_apply(int n, bool writer);
  uint8_t sm_status(int n) const;
  bool sm_ecat_irq(int n) const;
  bool sm_pdi_irq(int n) const;

  // frame side
  bool frame_read(uint16_t addr, uint8_t& value, DatagramResult& result);
  bool frame_write(uint16_t addr, uint8_t data, uint8_t mask, DatagramResult& result);
  void logical_byte(int cmd, uint32_t logical, uint8_t in_byte, uint8_t& out_byte,
                    DatagramResult& result);
  bool process(long long start_time_ns, bool fcs_good, bool port0_open, size_t length);
  void cut(size_t at);

  std::array<RegInfo, kRegWindow> info_{};
  std::array<SyncManagerState, kSyncManagers> sm_{};
  MasterState eeprom_;
  MasterState mdio_;
  std::map<uint16_t, uint8_t> staged_;
  std::array<bool, kPorts> up_{};
  std::array<bool, kPorts> link_{};
  std::array<bool, kPorts> auto_closed_{};
  uint16_t last_dl_status_   = 0;
  uint8_t  live_dl_low_      = 0;
  uint16_t live_wdog_status_ = 0;
  uint32_t live_al_bits_     = 0;
  uint16_t live_ecat_bits_   = 0;
  bool dl_status_event_      = false;
  bool al_status_event_      = false;
  bool al_control_event_     = false;
  bool sm_changed_event_     = false;
  bool clear_dl_event_       = false;   // frame read side effects, applied at commit
  bool clear_al_status_event_ = false;
  int  reset_progress_       = 0;
  bool quiet_armed_          = false;
  long long quiet_until_     = 0;
};

// ----------------------------------------------------------------------------
// Register map
// ----------------------------------------------------------------------------
void Model::define(uint16_t addr, int size, bool ecat_write, bool pdi_write,
                   uint32_t reset_value, uint8_t group, uint8_t owner) {
  for (int i = 0; i < size; i++) {
    RegInfo& entry = info_[addr + i];
    entry.implemented = true;
    entry.ecat_write = ecat_write;
    entry.pdi_write = pdi_write;
    entry.group = group;
    entry.owner = owner;
    reg[addr + i] = i < 4 ? uint8_t(reset_value >> (8 * i)) : 0;
  }
}

void Model::build_reg_info() {
  reg.fill(0);
  info_.fill(RegInfo());

  // identification
  define(0x0000, 1, false, false, 0xF5);
  define(0x0001, 1, false, false, 0x01);
  define(0x0002, 2, false, false, 0x0001);
  define(0x0004, 1, false, false, 16);
  define(0x0005, 1, false, false, 16);
  define(0x0006, 1, false, false, 60);
  define(0x0007, 1, false, false, 0xFF);
  define(0x0008, 2, false, false, 0x000C);

  // addressing and reset
  define(0x0010, 2, true,  false, 0);
  define(0x0012, 2, false, true,  0);
  define(0x0041, 1, true,  true,  0);

  // data link and application layer
  define(0x0100, 4, true,  false, 0x00000001);
  define(0x0110, 2, false, false, 0);
  define(0x0120, 2, true,  false, 0);
  define(0x0130, 2, false, true,  0x0001);
  define(0x0134, 2, false, true,  0);

  // events
  define(0x0200, 2, true,  false, 0);
  define(0x0204, 4, false, true,  0x00FFFF0F);
  define(0x0210, 2, false, false, 0);
  define(0x0220, 4, false, false, 0);

  // error counters
  define(0x0300, 12, true, false, 0, kGroupPort);
  define(0x030C, 1,  true, false, 0, kGroupProcessing);
  define(0x030D, 1,  true, false, 0, kGroupPdi);
  define(0x0310, 4,  true, false, 0, kGroupLostLink);

  // watchdogs
  define(0x0400, 2, true,  false, 0x09C2);
  define(0x0410, 2, true,  false, 0x03E8);
  define(0x0420, 2, true,  false, 0x03E8);
  define(0x0440, 2, false, false, 0);
  define(0x0442, 1, true,  false, 0, kGroupWatchdogPd);
  define(0x0443, 1, true,  false, 0, kGroupWatchdogPdi);

  // EEPROM and MII management, 0x0502 and 0x0510 shown by master_value
  define(0x0500, 1,  true,  false, 0);
  define(0x0501, 1,  false, true,  0);
  define(0x0502, 14, true,  true,  0, kNoGroup, kOwnerSii);
  define(0x0510, 6,  true,  true,  0, kNoGroup, kOwnerMii);
  define(0x0516, 1,  true,  false, 0);
  define(0x0517, 1,  false, true,  0);

  // FMMUs and SyncManagers
  define(0x0600, 256, true, false, 0);
  for (int n = 0; n < kSyncManagers; n++) {
    uint16_t base = uint16_t(0x0800 + 8 * n);
    define(base, 5, true, false, 0);
    define(base + 5, 1, false, false, 0);
    define(base + 6, 1, true, false, 0);
    define(base + 7, 1, false, true, 0);
  }

  define(0x0E00, 2, true, true, 1000);
}

int Model::reg_value(uint16_t addr) const {
  if (addr == 0x0041) return reset_progress_;
  if (addr == 0x0110 || addr == 0x0111) return (dl_status() >> (8 * (addr & 1))) & 0xFF;
  if (addr == 0x0210 || addr == 0x0211) return (ecat_event() >> (8 * (addr & 1))) & 0xFF;
  if (addr >= 0x0220 && addr <= 0x0223) return (al_event() >> (8 * (addr - 0x0220))) & 0xFF;
  if (addr == 0x0440 || addr == 0x0441) return (live_wdog_status_ >> (8 * (addr & 1))) & 0xFF;
  if (addr >= 0x0800 && addr < 0x0880 && (addr & 7) == 5) return sm_status((addr - 0x0800) >> 3);
  if (addr >= 0x0500 && addr < 0x0518) return master_value(addr);
  return reg[addr];
}

uint16_t Model::dl_status() const {
  uint16_t value = live_dl_low_ & 0x03;
  for (int n = 0; n < kPorts; n++) {
    if (link_[n]) value |= uint16_t(1u << (4 + n));
    if (!port_open(n)) value |= uint16_t(1u << (8 + 2 * n));
    if (up_[n]) value |= uint16_t(1u << (9 + 2 * n));
  }
  return value;
}

void Model::track_dl_status() {
  if (port_open(0)) quiet_armed_ = false;
  uint16_t now = dl_status();
  if (now != last_dl_status_) dl_status_event_ = true;
  last_dl_status_ = now;
}

uint16_t Model::ecat_event() const {
  uint16_t value = live_ecat_bits_ & 0x0001;
  if (dl_status_event_) value |= 1u << 2;
  if (al_status_event_) value |= 1u << 3;
  for (int n = 0; n < 8; n++)
    if (sm_ecat_irq(n)) value |= uint16_t(1u << (4 + n));
  return value;
}

uint32_t Model::al_event() const {
  uint32_t value = live_al_bits_ & 0x0000004Eu;
  if (al_control_event_) value |= 1u << 0;
  if (sm_changed_event_) value |= 1u << 4;
  for (int n = 0; n < kSyncManagers; n++)
    if (sm_pdi_irq(n)) value |= 1u << (8 + n);
  return value;
}

bool Model::pdi_owns(uint8_t owner) const {
  if (owner == kOwnerSii) return (reg[0x0500] & 1) && !(reg[0x0500] & 2) && (reg[0x0501] & 1);
  if (owner == kOwnerMii) return !(reg[0x0516] & 1) && (reg[0x0517] & 1);
  return false;
}

void Model::count(uint16_t addr) {
  if (reg[addr] != 0xFF) reg[addr]++;
}

void Model::reset_sequence(uint8_t value) {
  if (value == 0x52) {
    reset_progress_ = 1;
  } else if (reset_progress_ == 1 && value == 0x45) {
    reset_progress_ = 2;
  } else if (reset_progress_ == 2 && value == 0x53) {
    reset_progress_ = 0;
    pdi_resets++;
    cpu_reset();
  } else {
    reset_progress_ = 0;
  }
}

void Model::cpu_reset() {
  reg[0x0130] = 0x01;
  reg[0x0131] = 0x00;
  reg[0x0134] = 0x00;
  reg[0x0135] = 0x00;
}

// ----------------------------------------------------------------------------
// EEPROM and MII management
// ----------------------------------------------------------------------------
int Model::master_value(uint16_t addr) const {
  uint16_t eeprom = uint16_t(0x00C0 | (eeprom_.write_enable ? 0x0001 : 0) | (eeprom_.command << 8) |
                             (eeprom_.error_13 ? 0x2000 : 0) | (eeprom_.error_14 ? 0x4000 : 0) |
                             (eeprom_.busy ? 0x8000 : 0));
  uint16_t mdio = uint16_t(0x0002 | (mdio_.write_enable ? 0x0001 : 0) | (mdio_.command << 8) |
                           (mdio_.error_13 ? 0x2000 : 0) | (mdio_.error_14 ? 0x4000 : 0) |
                           (mdio_.busy ? 0x8000 : 0));
  switch (addr) {
    case 0x0500: return reg[addr] & 0x03;
    case 0x0501: return reg[addr] & 0x01;
    case 0x0502: return eeprom & 0xFF;
    case 0x0503: return eeprom >> 8;
    case 0x0510: return mdio & 0xFF;
    case 0x0511: return mdio >> 8;
    case 0x0512: case 0x0513: return reg[addr] & 0x1F;
    case 0x0516: case 0x0517: return reg[addr] & 0x01;
    default: return reg[addr];
  }
}

// One write, a PDI access or the commit of one frame. Ownership before the
// write judges the command and data bytes, so a frame that changes
// ownership and writes a command in one commit is judged by the old owner.
void Model::master_write(bool pdi, const std::map<uint16_t, uint8_t>& bytes) {
  std::map<uint16_t, uint8_t> eeprom, mdio;
  for (const auto& [addr, value] : bytes) {
    if (addr >= 0x0502 && addr < 0x0510 && pdi == pdi_owns(kOwnerSii)) eeprom[addr] = value;
    if (addr >= 0x0510 && addr < 0x0516 && pdi == pdi_owns(kOwnerMii)) mdio[addr] = value;
  }
  if (!eeprom.empty()) eeprom_write(eeprom);
  if (!mdio.empty()) mdio_write(mdio);

  // ownership bytes, each written by its own side only
  for (const auto& [addr, value] : bytes) {
    bool own_side = pdi ? addr == 0x0501 || addr == 0x0517 : addr == 0x0500 || addr == 0x0516;
    if (own_side) reg[addr] = value;
  }
}

void Model::eeprom_write(const std::map<uint16_t, uint8_t>& bytes) {
  if (eeprom_.busy) return;
  for (const auto& [addr, value] : bytes)
    if (addr >= 0x0504) reg[addr] = value;
  auto control = bytes.find(0x0502);
  bool enable = control != bytes.end() && (control->second & 1);
  if (control != bytes.end()) eeprom_.write_enable = enable;

  auto command = bytes.find(0x0503);
  int value = command != bytes.end() ? command->second & 7 : 0;
  if (value == 0) return;
  if (value == 1 || (value == 2 && enable)) {
    eeprom_.busy = true;
    eeprom_.command = value;
    eeprom_.error_13 = eeprom_.error_14 = false;
  } else {
    eeprom_.write_enable = false;
    eeprom_.error_13 = value != 2;
    eeprom_.error_14 = value == 2;
  }
}

void Model::mdio_write(const std::map<uint16_t, uint8_t>& bytes) {
  if (mdio_.busy) return;
  for (const auto& [addr, value] : bytes)
    if (addr >= 0x0512) reg[addr] = value;
  auto control = bytes.find(0x0510);
  bool enable = control != bytes.end() && (control->second & 1);
  if (control != bytes.end()) mdio_.write_enable = enable;

  auto command = bytes.find(0x0511);
  int value = command != bytes.end() ? command->second & 3 : 0;
  if (value == 0) return;
  mdio_.error_13 = mdio_.error_14 = false;
  if (value == 1 || (value == 2 && enable)) {
    mdio_.busy = true;
    mdio_.command = value;
  } else {
    mdio_.write_enable = false;
    mdio_.error_14 = true;
  }
}

// The command engines run in time, which the model does not hold, so the
// testbench reports each end with the result that the engine produced.
void Model::master_done(int which, bool error, uint32_t low, uint32_t high) {
  MasterState& state = which == 0 ? eeprom_ : mdio_;
  if ((which != 0 && which != 1) || !state.busy) {
    errors++;
    return;
  }
  bool read = state.command == 1;
  state.busy = false;
  state.command = 0;
  state.write_enable = false;
  state.error_13 = error;
  if (!read || error) return;
  if (which == 0) {
    for (int i = 0; i < 4; i++) {
      reg[0x0508 + i] = uint8_t(low >> (8 * i));
      reg[0x050C + i] = uint8_t(high >> (8 * i));
    }
  } else {
    reg[0x0514] = uint8_t(low);
    reg[0x0515] = uint8_t(low >> 8);
  }
}

// ----------------------------------------------------------------------------
// Reset and ports
// ----------------------------------------------------------------------------
void Model::reset() {
  build_reg_info();
  mem.fill(0);
  parity_bad.fill(false);
  sm_.fill(SyncManagerState());
  eeprom_ = MasterState();
  mdio_ = MasterState();
  staged_.clear();
  up_.fill(false);
  link_.fill(false);
  auto_closed_.fill(false);
  live_dl_low_ = 0;
  live_wdog_status_ = 0;
  live_al_bits_ = 0;
  live_ecat_bits_ = 0;
  dl_status_event_ = al_status_event_ = al_control_event_ = sm_changed_event_ = false;
  clear_dl_event_ = clear_al_status_event_ = false;
  reset_progress_ = 0;
  quiet_armed_ = false;
  quiet_until_ = 0;
  in_cut_at = -1;
  pdi_resets = 0;
  pdi_refused = false;
  in.clear();
  out.clear();
  out_port = -1;
  out_cut = out_processed = out_committed = in_fcs_ok = false;
  out_cut_at = 0;
  last_dl_status_ = dl_status();
}

bool Model::port_open(int port) const {
  switch ((reg[0x0101] >> (2 * port)) & 3) {
    case 0:  return up_[port];
    case 1:  return up_[port] && !auto_closed_[port];
    case 2:  return true;
    default: return false;
  }
}

void Model::set_port_up(int port, bool up) {
  if (up_[port] && !up) {
    count(uint16_t(0x0310 + port));
    auto_closed_[port] = true;
  }
  // auto close holds a port closed from every rise until a good frame or a write of 1
  if (!up_[port] && up) auto_closed_[port] = true;
  up_[port] = up;
  link_[port] = up;
  track_dl_status();
}

void Model::set_link(int port, bool link) {
  link_[port] = link;
  track_dl_status();
}

void Model::set_live(int which, int value) {
  switch (which) {
    case 0: live_dl_low_ = uint8_t(value & 0x03); break;
    case 1: live_wdog_status_ = uint16_t(value); break;
    case 2: live_al_bits_ = uint32_t(value) & 0x4E; break;
    case 3: live_ecat_bits_ = uint16_t(value) & 0x01; break;
    default: errors++; break;
  }
  track_dl_status();
}

void Model::event(int which) {
  int port = which & 0x0F;
  switch (which & 0xF0) {
    case 0x00: if (port < kPorts) { count(uint16_t(0x0300 + 2 * port)); return; } break;
    case 0x10: if (port < kPorts) { count(uint16_t(0x0301 + 2 * port)); return; } break;
    case 0x20: if (port < kPorts) { set_port_up(port, false); return; } break;
    case 0x30: if (port < kPorts) { count(uint16_t(0x0301 + 2 * port)); return; } break;
    case 0x40: if (port < kPorts) { count(uint16_t(0x0308 + port)); return; } break;
    case 0x50:
      if (which == 0x50) { count(0x030C); return; }
      if (which == 0x51) { count(0x030D); return; }
      break;
    case 0x60:
      if (which == 0x60) { count(0x0442); return; }
      if (which == 0x61) { count(0x0443); return; }
      break;
    case 0x70:
      if (which == 0x70) { cpu_reset(); return; }
      break;
  }
  errors++;
}

// ----------------------------------------------------------------------------
// Commit at the end of a good frame
// ----------------------------------------------------------------------------
void Model::commit() {
  // SyncManager completions first, so a configuration written in the same
  // frame resets the state they produced
  sm_frame_end(true);

  std::array<uint8_t, 128> sm_before;
  for (int i = 0; i < 128; i++) sm_before[i] = reg[0x0800 + i];
  bool groups[kGroupCount] = {false};
  bool loop_written = false;
  std::map<uint16_t, uint8_t> master_bytes;

  for (const auto& [addr, value] : staged_) {
    const RegInfo& entry = info_[addr];
    if (addr >= 0x0500 && addr < 0x0518) {
      master_bytes[addr] = value;
    } else if (entry.group != kNoGroup) {
      groups[entry.group] = true;
    } else if (addr == 0x0041) {
      reset_sequence(value);
    } else if (entry.owner == kNoOwner || !pdi_owns(entry.owner)) {
      reg[addr] = value;
      if (addr == 0x0120 || addr == 0x0121) al_control_event_ = true;
      if (addr == 0x0101) loop_written = true;
    }
  }
  staged_.clear();
  if (!master_bytes.empty()) master_write(false, master_bytes);

  for (int addr = 0x0300; addr < kRegWindow; addr++)
    if (info_[addr].group != kNoGroup && groups[info_[addr].group]) reg[addr] = 0;

  if (clear_dl_event_) dl_status_event_ = false;
  if (clear_al_status_event_) al_status_event_ = false;
  clear_dl_event_ = clear_al_status_event_ = false;

  // auto close reopens on a write of 1 while the port is up
  if (loop_written)
    for (int n = 0; n < kPorts; n++)
      if (((reg[0x0101] >> (2 * n)) & 3) == 1 && up_[n]) auto_closed_[n] = false;

  for (int n = 0; n < kSyncManagers; n++) {
    // the repeat request toggles without touching the buffers
    bool changed = ((reg[0x0806 + 8 * n] ^ sm_before[8 * n + 6]) & 1) != 0;
    for (int i = 0; i < 5; i++)
      if (reg[0x0800 + 8 * n + i] != sm_before[8 * n + i]) changed = true;
    if (reg[0x0806 + 8 * n] != sm_before[8 * n + 6]) sm_changed_event_ = true;
    if (changed) sm_[n] = SyncManagerState();
  }

  track_dl_status();
}

// ----------------------------------------------------------------------------
// SyncManagers
// ----------------------------------------------------------------------------
// Enabled with a legal configuration, so its range is guarded
bool Model::sm_configured(int n) const {
  uint16_t base = uint16_t(0x0800 + 8 * n);
  if (!(reg[base + 6] & 1)) return false;
  int mode = reg[base + 4] & 3;
  int direction = (reg[base + 4] >> 2) & 3;
  return (mode == 0 || mode == 2) && direction <= 1 && reg16(base + 2) != 0;
}

// Configured and not deactivated by the PDI
bool Model::sm_active(int n) const {
  return sm_configured(n) && !(reg[0x0807 + 8 * n] & 1);
}

SmResult Model::sm_check(Side side, uint16_t addr, bool write) {
  SmResult result;
  result.addr = addr;

  for (int n = 0; n < kSyncManagers; n++) {
    if (!sm_configured(n)) continue;
    uint16_t base = uint16_t(0x0800 + 8 * n);
    int start = reg16(base);
    int length = reg16(base + 2);
    bool mailbox = (reg[base + 4] & 3) == 2;
    int span = mailbox ? length : 3 * length;
    if (addr < start || addr >= start + span) continue;

    // deactivated, or the hidden second and third buffers
    result.hit = true;
    result.allow = false;
    if (!sm_active(n) || addr >= start + length) return result;

    SyncManagerState& state = sm_[n];
    bool ecat_writes = ((reg[base + 4] >> 2) & 3) == 1;
    bool writer = (side == kEcat) == ecat_writes;
    bool first = addr == start;
    bool last = addr == start + length - 1;

    // the writer never reads its buffer and the reader never writes it
    if (writer != write) return result;

    if (!state.opened[side]) {
      // a closed side opens only at the first byte, and the frame side not
      // while its completion waits for the frame end
      if (!first || (side == kEcat && state.pending)) return result;
      if (mailbox && writer == state.full) return result;
      state.opened[side] = true;
      if (!writer && !mailbox && state.new_data) sm_take_newest(state);
    } else if (first && !writer && !mailbox && state.new_data) {
      // a reader restarting at the first byte takes the newest buffer
      sm_take_newest(state);
    }

    // every granted first byte clears the event of the other side
    if (first && writer) state.irq_read = false;
    if (first && !writer) state.irq_write = false;

    int buffer = mailbox ? 0 : writer ? state.write_buffer : state.read_buffer;
    result.allow = true;
    result.addr = uint16_t(addr + buffer * length);

    if (last) {
      state.opened[side] = false;
      if (!mailbox && !writer) {
        if (side == kEcat) state.read_event = true;
        else state.irq_read = true;
      } else if (side == kEcat) {
        state.pending = true;
      } else {
        sm_apply(n, writer);
      }
    }
    return result;
  }
  return result;
}

void Model::sm_take_newest(SyncManagerState& state) {
  int buffer = state.spare_buffer;
  state.spare_buffer = state.read_buffer;
  state.read_buffer = buffer;
  state.new_data = false;
}

void Model::sm_frame_end(bool good) {
  for (int n = 0; n < kSyncManagers; n++) {
    SyncManagerState& state = sm_[n];
    if (state.pending && good) {
      bool ecat_writes = ((reg[0x0804 + 8 * n] >> 2) & 3) == 1;
      sm_apply(n, ecat_writes);
    }
    if (state.read_event && good) state.irq_read = true;
    state.pending = false;
    state.read_event = false;
    if (!good) state.opened[kEcat] = false;
  }
}

void Model::sm_apply(int n, bool writer) {
  SyncManagerState& state = sm_[n];
  bool mailbox = (reg[0x0804 + 8 * n] & 3) == 2;
  if (writer) {
    state.irq_write = true;
    if (mailbox) {
      state.full = true;
    } else {
      int buffer = state.write_buffer;
      state.write_buffer = state.spare_buffer;
      state.spare_buffer = buffer;
      state.new_data = true;
      state.latest = buffer;
    }
  } else {
    state.irq_read = true;
    state.full = false;
  }
}

uint8_t Model::sm_status(int n) const {
  if (!sm_configured(n)) return 0x30;
  const SyncManagerState& state = sm_[n];
  bool mailbox = (reg[0x0804 + 8 * n] & 3) == 2;
  bool ecat_writes = ((reg[0x0804 + 8 * n] >> 2) & 3) == 1;
  Side writer = ecat_writes ? kEcat : kPdi;
  Side reader = ecat_writes ? kPdi : kEcat;
  uint8_t value = 0;
  if (state.irq_write) value |= 0x01;
  if (state.irq_read) value |= 0x02;
  if (mailbox && state.full) value |= 0x08;
  value |= mailbox ? uint8_t(0x30) : uint8_t(state.latest << 4);
  if (state.opened[reader]) value |= 0x40;
  if (state.opened[writer]) value |= 0x80;
  return value;
}

bool Model::sm_ecat_irq(int n) const {
  uint8_t control = reg[0x0804 + 8 * n];
  if (!sm_active(n) || !(control & 0x10)) return false;
  bool ecat_writes = ((control >> 2) & 3) == 1;
  return ecat_writes ? sm_[n].irq_read : sm_[n].irq_write;
}

bool Model::sm_pdi_irq(int n) const {
  uint8_t control = reg[0x0804 + 8 * n];
  if (!sm_active(n) || !(control & 0x20)) return false;
  bool ecat_writes = ((control >> 2) & 3) == 1;
  return ecat_writes ? sm_[n].irq_write : sm_[n].irq_read;
}

// ----------------------------------------------------------------------------
// PDI side and backdoor
// ----------------------------------------------------------------------------
int Model::frame_view(uint16_t addr) const {
  return is_reg(addr) ? reg_value(addr) : mem[addr];
}

int Model::pdi_byte_read(uint16_t addr, bool& refused, bool& parity) {
  if (is_reg(addr)) {
    int value = reg_value(addr);
    if (addr == 0x0120 || addr == 0x0121) al_control_event_ = false;
    if (addr >= 0x0800 && addr < 0x0880 && (addr & 7) == 6) sm_changed_event_ = false;
    return value;
  }
  SmResult check = sm_check(kPdi, addr, false);
  if (check.hit && !check.allow) {
    refused = true;
    return 0;
  }
  if (!is_reg(check.addr) && parity_bad[check.addr]) parity = true;
  return frame_view(check.addr);
}

// Returns false when a SyncManager refuses the byte.
bool Model::pdi_byte_write(uint16_t addr, uint8_t value) {
  if (is_reg(addr)) {
    const RegInfo& entry = info_[addr];
    if (!entry.pdi_write) return true;
    if (addr >= 0x0500 && addr < 0x0518) {
      master_write(true, {{addr, value}});
      return true;
    }
    if (addr == 0x0041) {
      reset_sequence(value);
      return true;
    }
    uint8_t before = reg[addr];
    reg[addr] = value;
    if (addr == 0x0130 || addr == 0x0131) al_status_event_ = true;
    if (addr >= 0x0800 && addr < 0x0880 && (addr & 7) == 7 && ((before ^ value) & 1))
      sm_[(addr - 0x0800) >> 3] = SyncManagerState();
    return true;
  }
  SmResult check = sm_check(kPdi, addr, true);
  if (check.hit && !check.allow) return false;
  if (is_reg(check.addr)) return true;
  mem[check.addr] = value;
  parity_bad[check.addr] = false;
  return true;
}

// One port B access, its enabled bytes in ascending order. A refused byte
// reads 0, and an access with a refused byte or a parity error counts one
// PDI error.
uint32_t Model::pdi_word_read(uint16_t addr, int enables) {
  bool refused = false, parity = false;
  uint32_t value = 0;
  for (int i = 0; i < 4; i++)
    if (enables & (1 << i))
      value |= uint32_t(pdi_byte_read(uint16_t(addr + i), refused, parity)) << (8 * i);
  pdi_refused = refused;
  if (refused || parity) count(0x030D);
  return value;
}

void Model::pdi_word_write(uint16_t addr, int enables, uint32_t data) {
  bool refused = false;

  // one PDI access is one write of the EEPROM or MDIO registers
  if (addr >= 0x0500 && addr < 0x0518) {
    std::map<uint16_t, uint8_t> bytes;
    for (int i = 0; i < 4; i++)
      if (enables & (1 << i)) bytes[uint16_t(addr + i)] = uint8_t(data >> (8 * i));
    master_write(true, bytes);
    pdi_refused = false;
    return;
  }
  for (int i = 0; i < 4; i++)
    if ((enables & (1 << i)) && !pdi_byte_write(uint16_t(addr + i), uint8_t(data >> (8 * i))))
      refused = true;
  pdi_refused = refused;
  if (refused) count(0x030D);
}

void Model::set_mem(uint16_t addr, uint8_t value) {
  mem[addr] = value;
  parity_bad[addr] = false;
}

// ----------------------------------------------------------------------------
// Frame-side physical accesses
// ----------------------------------------------------------------------------
bool Model::frame_read(uint16_t addr, uint8_t& value, DatagramResult& result) {
  SmResult check = sm_check(kEcat, addr, false);
  if (check.hit && !check.allow) return false;
  uint16_t target = check.addr;
  if (!is_reg(target) && parity_bad[target]) {
    result.parity = true;
    return false;
  }
  value = uint8_t(frame_view(target));
  if (target == 0x0110 || target == 0x0111) clear_dl_event_ = true;
  if (target == 0x0130 || target == 0x0131) clear_al_status_event_ = true;
  result.read_done = true;
  return true;
}

bool Model::frame_write(uint16_t addr, uint8_t data, uint8_t mask, DatagramResult& result) {
  SmResult check = sm_check(kEcat, addr, true);
  if (check.hit && !check.allow) return false;
  uint16_t target = check.addr;

  // a read-modify-write whose read shows a parity error is not written
  if (mask != 0xFF && !is_reg(target) && parity_bad[target]) {
    result.parity = true;
    return false;
  }
  uint8_t base;
  if (is_reg(target)) {
    auto staged = staged_.find(target);
    base = staged != staged_.end() ? staged->second : uint8_t(reg_value(target));
  } else {
    base = mem[target];
  }
  uint8_t value = uint8_t((base & ~mask) | (data & mask));

  // process memory under the register window is written for every address
  mem[target] = value;
  parity_bad[target] = false;
  if (is_reg(target) && info_[target].ecat_write) staged_[target] = value;
  return true;
}

// ----------------------------------------------------------------------------
// Logical byte through the FMMUs
// ----------------------------------------------------------------------------
void Model::logical_byte(int cmd, uint32_t logical, uint8_t in_byte, uint8_t& out_byte,
                         DatagramResult& result) {
  std::vector<Access> accesses;

  // one access per physical byte, in order of the lowest FMMU that maps it
  for (int f = 0; f < kFmmus; f++) {
    uint16_t base = uint16_t(0x0600 + 16 * f);
    if (!(reg[base + 0xC] & 1)) continue;
    bool read = (reg[base + 0xB] & 1) && (cmd == kLrd || cmd == kLrw);
    bool write = (reg[base + 0xB] & 2) && (cmd == kLwr || cmd == kLrw);
    if (!read && !write) continue;

    uint64_t log_start = uint64_t(reg[base]) | (uint64_t(reg[base + 1]) << 8) |
                         (uint64_t(reg[base + 2]) << 16) | (uint64_t(reg[base + 3]) << 24);
    uint64_t length = reg16(base + 4);
    if (length == 0) continue;
    uint64_t first_bit = log_start * 8 + (reg[base + 6] & 7);
    uint64_t last_bit = (log_start + length - 1) * 8 + (reg[base + 7] & 7);
    if (last_bit < first_bit) continue;
    uint64_t phys_bit0 = uint64_t(reg16(base + 8)) * 8 + (reg[base + 0xA] & 7);

    std::vector<Access> mine;
    for (int b = 0; b < 8; b++) {
      uint64_t bit = uint64_t(logical) * 8 + b;
      if (bit < first_bit || bit > last_bit) continue;
      uint64_t phys = phys_bit0 + (bit - first_bit);
      uint16_t addr = uint16_t((phys >> 3) & 0xFFFF);
      int p = int(phys & 7);
      auto found = std::find_if(accesses.begin(), accesses.end(),
                                [&](const Access& a) { return a.addr == addr; });
      Access* access;
      if (found != accesses.end()) {
        access = &*found;
      } else {
        auto own = std::find_if(mine.begin(), mine.end(),
                                [&](const Access& a) { return a.addr == addr; });
        if (own == mine.end()) {
          mine.push_back(Access());
          mine.back().addr = addr;
          own = mine.end() - 1;
        }
        access = &*own;
      }
      if (read) access->read_mask |= uint8_t(1u << p);
      if (write) access->write_mask |= uint8_t(1u << p);
      if (read) access->bits.push_back({f, p, b, false});
      if (write) access->bits.push_back({f, p, b, true});
    }
    std::sort(mine.begin(), mine.end(), [](const Access& x, const Access& y) { return x.addr < y.addr; });
    accesses.insert(accesses.end(), mine.begin(), mine.end());
  }

  if (accesses.size() > size_t(kPhysPerLogical)) {
    accesses.resize(kPhysPerLogical);
    result.overflow = true;
  }

  // every read of this byte comes before its writes
  struct ReadBit {
    int fmmu;
    int logical;
    unsigned value;
  };
  std::vector<ReadBit> read_bits;
  for (const Access& access : accesses) {
    if (!access.read_mask) continue;
    uint8_t value;
    if (!frame_read(access.addr, value, result)) continue;
    for (const MappedBit& bit : access.bits)
      if (!bit.write) read_bits.push_back({bit.fmmu, bit.logical, (value >> bit.physical) & 1u});
  }

  // Merge by FMMU number, not by access order, so the highest FMMU that read
  // a logical bit wins. A bit whose access was refused, showed a parity error
  // or was not served replaces nothing.
  std::stable_sort(read_bits.begin(), read_bits.end(),
                   [](const ReadBit& x, const ReadBit& y) { return x.fmmu < y.fmmu; });
  for (const ReadBit& bit : read_bits)
    out_byte = uint8_t((out_byte & ~(1u << bit.logical)) | (bit.value << bit.logical));

  for (const Access& access : accesses) {
    if (!access.write_mask) continue;
    uint8_t data = 0;
    for (const MappedBit& bit : access.bits)
      if (bit.write)
        data = uint8_t((data & ~(1u << bit.physical)) | (((in_byte >> bit.logical) & 1u) << bit.physical));
    if (frame_write(access.addr, data, access.write_mask, result)) result.write_done = true;
  }
}

// ----------------------------------------------------------------------------
// Processing unit
// ----------------------------------------------------------------------------
// Ends the output after byte at - 1 with the complement of its FCS.
void Model::cut(size_t at) {
  out_cut = true;
  out_cut_at = int(at);
  out.resize(at);
  uint32_t crc = ~floe::crc32(out.data(), out.size());
  for (int i = 0; i < 4; i++) out.push_back(uint8_t(crc >> (8 * i)));
}

// Processes the first length bytes of the input. Returns whether the frame
// ends good, so that its writes take effect. Leaves out empty when the frame
// is discarded.
bool Model::process(long long start_time_ns, bool fcs_good, bool port0_open, size_t length) {
  out.assign(in.begin(), in.begin() + length);
  size_t n = length;
  auto byte = [&](size_t at) { return at < n ? in[at] : 0; };

  // an isolated segment is drained for the quiet time
  if (!port0_open && quiet_armed_ && start_time_ns < quiet_until_) {
    out.clear();
    return false;
  }

  // Preamble and SFD only, or a preamble that ended before its SFD. The
  // nibbles received pass and the cut on the frame-end marker adds the tail
  // 0xFFFFFFFF, whatever DL control bit 0, because the type is never known.
  if (n == 0) {
    cut(0);
    return false;
  }

  // EtherType at T, one VLAN tag at most
  size_t t = floe::kMacBytes;
  if (byte(12) == 0x81 && byte(13) == 0x00) t += floe::kVlanBytes;
  bool ecat = n >= t + 4 && ((byte(t) << 8) | byte(t + 1)) == floe::kEtherTypeEcat &&
              (byte(t + 3) >> 4) == 1;
  if (!ecat) {
    if (reg[0x0100] & 1) {
      cut(std::min(t + 4, n));
      return false;
    }
    if (length != in.size()) {
      cut(n);
      return false;
    }
    return fcs_good;
  }

  // chain length from the EtherCAT header
  size_t chain = byte(t + 2) | ((byte(t + 3) & 0x07) << 8);
  if (chain < size_t(kMinChain) || chain > size_t(kMaxChain)) {
    count(0x030C);
    cut(t + 4);
    return false;
  }
  size_t chain_end = t + 4 + chain;
  size_t fcs_at = std::max(chain_end, size_t(kMinBody));

  size_t at = t + 4;
  bool first = true;
  while (at < n) {
    int cmd = in[at];
    uint16_t adp = uint16_t(byte(at + 2) | (byte(at + 3) << 8));
    uint16_t ado = uint16_t(byte(at + 4) | (byte(at + 5) << 8));
    uint32_t logical = uint32_t(adp) | (uint32_t(ado) << 16);
    unsigned length_field = byte(at + 6) | (byte(at + 7) << 8);
    size_t data_length = length_field & 0x7FF;
    bool more = (length_field & 0x8000) != 0;
    size_t end = at + data_length + 12;

    // The ADP bytes leave as they pass, so a frame that ends inside the
    // header still carries the increment in the bytes sent.
    bool auto_increment = cmd == kAprd || cmd == kApwr || cmd == kAprw || cmd == kArmw ||
                          cmd == kBrd || cmd == kBwr || cmd == kBrw;
    if (auto_increment) {
      uint16_t next = uint16_t(adp + 1);
      if (at + 2 < n) out[at + 2] = uint8_t(next);
      if (at + 3 < n) out[at + 3] = uint8_t(next >> 8);
    }

    // length and M bit incomplete
    if (at + 8 > n) break;

    // circulating bit of the first datagram while port 0 is closed
    if (first && !port0_open) {
      if (length_field & 0x4000) {
        // the quiet time runs from the cut, one byte being 80 ns after the
        // eight bytes of preamble and SFD
        quiet_armed_ = true;
        quiet_until_ = start_time_ns + 80LL * static_cast<long long>(8 + at + 8) + 1000LL * reg16(0x0E00);
        cut(at + 8);
        return false;
      }
      out[at + 7] |= 0x40;
    }
    first = false;

    bool consistent = more ? end + 12 <= chain_end : end == chain_end;
    if (!consistent) {
      count(0x030C);
      cut(at + 8);
      return false;
    }

    // IRQ field, byte by byte as it passes
    uint16_t irq = uint16_t(byte(at + 8) | (byte(at + 9) << 8));
    irq |= uint16_t(ecat_event() & reg16(0x0200));
    for (size_t i = 0; i < 2 && at + 8 + i < n; i++) out[at + 8 + i] = uint8_t(irq >> (8 * i));

    bool addressed = false;
    switch (cmd) {
      case kAprd: case kApwr: case kAprw: case kArmw: addressed = adp == 0; break;
      case kFprd: case kFpwr: case kFprw: case kFrmw: addressed = adp == reg16(0x0010); break;
      case kBrd: case kBwr: case kBrw: addressed = true; break;
      default: break;
    }
    bool reads = false, writes = false;
    switch (cmd) {
      case kAprd: case kFprd: case kBrd: reads = addressed; break;
      case kApwr: case kFpwr: case kBwr: writes = addressed; break;
      case kAprw: case kFprw: case kBrw: reads = writes = addressed; break;
      case kArmw: case kFrmw: reads = addressed; writes = !addressed; break;
      default: break;
    }
    bool logical_cmd = cmd == kLrd || cmd == kLwr || cmd == kLrw;

    // data bytes that arrived
    DatagramResult result;
    size_t data = at + floe::kDatagramHeader;
    for (size_t i = 0; i < data_length && data + i < n; i++) {
      uint8_t in_byte = in[data + i];
      uint8_t out_byte = in_byte;
      if (logical_cmd) {
        logical_byte(cmd, logical + uint32_t(i), in_byte, out_byte, result);
      } else if (reads || writes) {
        uint16_t addr = uint16_t(ado + i);
        uint8_t value;
        if (reads && frame_read(addr, value, result))
          out_byte = cmd == kBrd || cmd == kBrw ? uint8_t(in_byte | value) : value;
        if (writes && frame_write(addr, in_byte, 0xFF, result)) result.write_done = true;
      }
      out[data + i] = out_byte;
    }
    if (result.overflow) count(0x030C);
    if (result.parity) count(0x030C);

    // working counter
    int increment = 0;
    if (!result.parity) {
      bool both = cmd == kAprw || cmd == kFprw || cmd == kBrw || cmd == kLrw;
      if (result.read_done) increment += 1;
      if (result.write_done) increment += both ? 2 : 1;
    }
    size_t wkc = end - floe::kWkcBytes;
    for (size_t i = 0; i < 2 && wkc + i < n; i++) {
      uint16_t counter = uint16_t((in[wkc] | (byte(wkc + 1) << 8)) + increment);
      out[wkc + i] = uint8_t(counter >> (8 * i));
    }

    if (!more) break;
    at = end;
  }

  // regenerated FCS at P, then the length rule
  uint32_t crc = floe::crc32(out.data(), std::min(fcs_at, n));
  for (size_t i = 0; i < 4 && fcs_at + i < n; i++) out[fcs_at + i] = uint8_t(crc >> (8 * i));
  if (n == fcs_at + 4) {
    if (!fcs_good || length != in.size()) {
      if (length != in.size()) {
        cut(n);
        return false;
      }
      out[fcs_at + 3] ^= 0xF0;
      return false;
    }
    return true;
  }
  if (n > fcs_at + 4) {
    // the input FCS is not where the headers put it, so it is marked
    uint32_t input_crc = floe::crc32(in.data(), fcs_at);
    bool input_ok = true;
    for (size_t i = 0; i < 4; i++)
      if (in[fcs_at + i] != uint8_t(input_crc >> (8 * i))) input_ok = false;
    if (!input_ok) out[fcs_at + 3] ^= 0xF0;
    count(0x030C);
    cut(fcs_at + 4);
    return false;
  }
  if (length == in.size()) count(0x030C);
  cut(n);
  return false;
}

// ----------------------------------------------------------------------------
// Ring
// ----------------------------------------------------------------------------
int Model::run(int in_port, long long start_time_ns) {
  out.clear();
  out_port = -1;
  out_cut = out_processed = out_committed = false;
  out_cut_at = 0;
  in_fcs_ok = floe::fcs_ok(in);
  int cut_at = in_cut_at;
  in_cut_at = -1;

  if (in_port < 0 || in_port >= kPorts) {
    errors++;
    return -1;
  }

  // receive checks, made whether the port is open or not
  size_t length = in.size();
  bool port_cut = cut_at >= 0 && size_t(cut_at) < in.size();
  if (port_cut) {
    length = size_t(cut_at);
    count(uint16_t(0x0301 + 2 * in_port));
  } else {
    bool long_frame = in.size() > size_t(kRxCutAt);
    bool short_frame = in.size() < size_t(floe::kMinFrameBytes);
    bool marked = !in_fcs_ok && (floe::fcs_marked(in) || floe::fcs_complemented(in));
    if (long_frame) length = size_t(kRxCutAt);
    if (long_frame || short_frame || (!in_fcs_ok && !marked))
      count(uint16_t(0x0300 + 2 * in_port));
    else if (marked)
      count(uint16_t(0x0308 + in_port));
  }
  bool good = in_fcs_ok && length == in.size();

  // the loop state at the frame start holds for the whole frame
  bool open[kPorts];
  for (int n = 0; n < kPorts; n++) open[n] = port_open(n);
  if (open[0]) quiet_armed_ = false;
  if (!open[in_port]) {
    // a good frame opens a port in auto close after the frame
    if (good && up_[in_port] && ((reg[0x0101] >> (2 * in_port)) & 3) == 1) {
      auto_closed_[in_port] = false;
      track_dl_status();
    }
    return -1;
  }

  // ring order 0, processing unit, 3, 1, 2, closed ports skipped
  static const int kRing[5] = {0, -1, 3, 1, 2};
  int position = 0;
  while (kRing[position] != in_port) position++;
  for (int step = 0; step < 5; step++) {
    position = (position + 1) % 5;
    int station = kRing[position];
    if (station < 0) {
      out_processed = true;
      if (process(start_time_ns, in_fcs_ok, open[0], length)) {
        commit();
        out_committed = true;
      } else {
        staged_.clear();
        clear_dl_event_ = clear_al_status_event_ = false;
        sm_frame_end(false);
      }
      if (out.empty()) return -1;
      continue;
    }
    if (open[station]) {
      if (!out_processed) {
        out.assign(in.begin(), in.begin() + length);
        if (length != in.size()) cut(length);
      }
      out_port = station;
      return int(out.size());
    }
  }
  errors++;
  return -1;
}

}  // namespace

// ----------------------------------------------------------------------------
// C interface
// ----------------------------------------------------------------------------
static Model* self(void* model) { return static_cast<Model*>(model); }

static bool valid_addr(Model* model, int addr) {
  if (addr >= 0 && addr < 65536) return true;
  model->errors++;
  return false;
}

static bool valid_port(Model* model, int port) {
  if (port >= 0 && port < kPorts) return true;
  model->errors++;
  return false;
}

extern "C" {

void* esc_model_new(void) { return new Model(); }
void  esc_model_free(void* model) { delete self(model); }
void  esc_model_reset(void* model) { self(model)->reset(); }

void esc_model_set_port_open(void* model, int port, int open) {
  if (valid_port(self(model), port)) self(model)->set_port_up(port, open != 0);
}

void esc_model_set_link(void* model, int port, int link) {
  if (valid_port(self(model), port)) self(model)->set_link(port, link != 0);
}

int esc_model_port_open(void* model, int port) {
  return valid_port(self(model), port) ? self(model)->port_open(port) : 0;
}

void esc_model_in_clear(void* model) { self(model)->in.clear(); }

void esc_model_in_push(void* model, int byte) {
  if (byte < 0 || byte > 255) self(model)->errors++;
  self(model)->in.push_back(uint8_t(byte));
}

int esc_model_run(void* model, int in_port, long long start_time_ns) {
  return self(model)->run(in_port, start_time_ns);
}

int esc_model_out_byte(void* model, int index) {
  Model* m = self(model);
  if (index < 0 || size_t(index) >= m->out.size()) { m->errors++; return -1; }
  return m->out[index];
}

int esc_model_out_port(void* model)      { return self(model)->out_port; }
int esc_model_out_cut(void* model)       { return self(model)->out_cut; }
int esc_model_out_cut_at(void* model)    { return self(model)->out_cut_at; }
int esc_model_out_processed(void* model) { return self(model)->out_processed; }
int esc_model_out_committed(void* model) { return self(model)->out_committed; }
int esc_model_in_fcs_ok(void* model)     { return self(model)->in_fcs_ok; }

int esc_model_read(void* model, int addr) {
  return valid_addr(self(model), addr) ? self(model)->frame_view(uint16_t(addr)) : -1;
}

int esc_model_mem(void* model, int addr) {
  return valid_addr(self(model), addr) ? self(model)->mem[addr] : -1;
}

void esc_model_set_mem(void* model, int addr, int byte) {
  if (byte < 0 || byte > 255) self(model)->errors++;
  if (valid_addr(self(model), addr)) self(model)->set_mem(uint16_t(addr), uint8_t(byte));
}

void esc_model_set_parity_error(void* model, int addr, int bad) {
  if (valid_addr(self(model), addr)) self(model)->parity_bad[addr] = bad != 0;
}

int esc_model_pdi_read(void* model, int addr) {
  if (!valid_addr(self(model), addr)) return -1;
  return int(self(model)->pdi_word_read(uint16_t(addr), 1));
}

void esc_model_pdi_write(void* model, int addr, int byte) {
  if (byte < 0 || byte > 255) self(model)->errors++;
  if (valid_addr(self(model), addr)) self(model)->pdi_word_write(uint16_t(addr), 1, uint32_t(byte));
}

int esc_model_pdi_read_word(void* model, int addr, int enables) {
  Model* m = self(model);
  if (!valid_addr(m, addr) || (addr & 3) || enables < 0 || enables > 15) { m->errors++; return 0; }
  return int(m->pdi_word_read(uint16_t(addr), enables));
}

void esc_model_pdi_write_word(void* model, int addr, int enables, int data) {
  Model* m = self(model);
  if (!valid_addr(m, addr) || (addr & 3) || enables < 0 || enables > 15) { m->errors++; return; }
  m->pdi_word_write(uint16_t(addr), enables, uint32_t(data));
}

void esc_model_in_cut(void* model, int at, int reason) {
  Model* m = self(model);
  if (at < 0 || (reason != 1 && reason != 2)) { m->errors++; return; }
  m->in_cut_at = at;
}

int  esc_model_pdi_refused(void* model) { return self(model)->pdi_refused; }
void esc_model_reg_event(void* model, int which) { self(model)->event(which); }
void esc_model_set_live(void* model, int which, int value) { self(model)->set_live(which, value); }

void esc_model_master_done(void* model, int which, int error, int low, int high) {
  self(model)->master_done(which, error != 0, uint32_t(low), uint32_t(high));
}

int esc_model_pu_errors(void* model)  { return self(model)->reg[0x030C]; }
int esc_model_ecat_event(void* model) { return self(model)->ecat_event(); }
int esc_model_al_event(void* model)   { return int(self(model)->al_event()); }

int esc_model_pdi_irq(void* model) {
  Model* m = self(model);
  uint32_t mask = uint32_t(m->reg[0x0204]) | (uint32_t(m->reg[0x0205]) << 8) |
                  (uint32_t(m->reg[0x0206]) << 16) | (uint32_t(m->reg[0x0207]) << 24);
  return (m->al_event() & mask) != 0;
}

int esc_model_pdi_resets(void* model) { return self(model)->pdi_resets; }
int esc_model_errors(void* model)     { return self(model)->errors; }

}  // extern "C"
