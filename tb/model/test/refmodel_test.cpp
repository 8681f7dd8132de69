// ============================================================================
// refmodel_test.cpp
// Golden-case self-test of the reference model
// ============================================================================

#include "../esc_model.h"
#include "../frames.h"

#include <cstdio>
#include <cstdlib>
#include <dirent.h>
#include <algorithm>
#include <fstream>
#include <map>
#include <sstream>
#include <string>
#include <sys/stat.h>
#include <vector>

using floe::Datagram;
using floe::FrameOptions;
using floe::ParsedFrame;

namespace {

// ----------------------------------------------------------------------------
// Errors
// ----------------------------------------------------------------------------
struct ParseError {
  std::string message;
};

struct Checker {
  std::string file;
  int line = 0;
  int failures = 0;

  void fail(const std::string& message) {
    failures++;
    std::printf("  %s:%d: %s\n", file.c_str(), line, message.c_str());
  }
  void equal(long long got, long long expected, const std::string& what) {
    if (got != expected) {
      char text[256];
      std::snprintf(text, sizeof text, "%s: got 0x%llX, expected 0x%llX", what.c_str(), got, expected);
      fail(text);
    }
  }
};

// ----------------------------------------------------------------------------
// Tokens
// ----------------------------------------------------------------------------
long long number(const std::string& token) {
  if (token.empty()) throw ParseError{"empty number"};
  std::string digits;
  for (char c : token)
    if (c != '_') digits += c;
  char* end = nullptr;
  long long value = std::strtoll(digits.c_str(), &end, 0);
  if (*end != '\0') throw ParseError{"bad number '" + token + "'"};
  return value;
}

int byte_value(const std::string& token) {
  char* end = nullptr;
  long value = std::strtol(token.c_str(), &end, 16);
  if (token.empty() || *end != '\0' || value < 0 || value > 255)
    throw ParseError{"bad byte '" + token + "'"};
  return int(value);
}

// Hex bytes, with NN*count for a run of one value
void append_bytes(std::vector<uint8_t>& bytes, const std::string& token) {
  size_t star = token.find('*');
  if (star == std::string::npos) {
    bytes.push_back(uint8_t(byte_value(token)));
    return;
  }
  int value = byte_value(token.substr(0, star));
  long long repeat = number(token.substr(star + 1));
  if (repeat < 0 || repeat > 2000) throw ParseError{"bad repeat '" + token + "'"};
  bytes.insert(bytes.end(), size_t(repeat), uint8_t(value));
}

bool key_value(const std::string& token, std::string& key, std::string& value) {
  size_t equal = token.find('=');
  if (equal == std::string::npos) return false;
  key = token.substr(0, equal);
  value = token.substr(equal + 1);
  return true;
}

int command_code(const std::string& name) {
  static const std::map<std::string, int> codes = {
      {"NOP", 0}, {"APRD", 1}, {"APWR", 2}, {"APRW", 3}, {"FPRD", 4},
      {"FPWR", 5}, {"FPRW", 6}, {"BRD", 7},  {"BWR", 8},  {"BRW", 9},
      {"LRD", 10}, {"LWR", 11}, {"LRW", 12}, {"ARMW", 13}, {"FRMW", 14}};
  auto found = codes.find(name);
  if (found != codes.end()) return found->second;
  long long value = number(name);
  if (value < 0 || value > 255) throw ParseError{"bad command '" + name + "'"};
  return int(value);
}

// dg <cmd> <index> [adp=] [ado=] [log=] [len=] [irq=] [wkc=] [c] [data <bytes>]
Datagram parse_datagram(const std::vector<std::string>& words) {
  if (words.size() < 3) throw ParseError{"dg needs a command and an index"};
  Datagram datagram;
  datagram.cmd = uint8_t(command_code(words[1]));
  datagram.index = uint8_t(number(words[2]));
  size_t i = 3;
  for (; i < words.size(); i++) {
    std::string key, value;
    if (words[i] == "c") { datagram.circulating = true; continue; }
    if (words[i] == "data") { i++; break; }
    if (!key_value(words[i], key, value)) throw ParseError{"unknown dg field '" + words[i] + "'"};
    long long n = number(value);
    if (key == "adp") datagram.address = (datagram.address & 0xFFFF0000u) | uint32_t(n & 0xFFFF);
    else if (key == "ado") datagram.address = (datagram.address & 0xFFFFu) | (uint32_t(n & 0xFFFF) << 16);
    else if (key == "log") datagram.address = uint32_t(n);
    else if (key == "len") datagram.length = int(n);
    else if (key == "irq") datagram.irq = uint16_t(n);
    else if (key == "wkc") datagram.wkc = uint16_t(n);
    else throw ParseError{"unknown dg field '" + key + "'"};
  }
  for (; i < words.size(); i++) append_bytes(datagram.data, words[i]);
  return datagram;
}

// ----------------------------------------------------------------------------
// Frame block
// ----------------------------------------------------------------------------
struct Expect {
  bool none = false;
  int port = -1;
  std::string fcs = "good";
  int cut_at = -1;
  int regen = -1;                    // position of a regenerated FCS before the cut
  int committed = -1;
  int processed = -1;
  bool same = false;                 // output bytes equal the input bytes
  std::vector<Datagram> datagrams;
  int line = 0;
};

struct FrameBlock {
  int port = 0;
  long long time = 0;
  FrameOptions options;
  std::string fcs = "good";
  int extra = 0;                     // zero bytes appended after the FCS
  int truncate = -1;                 // bytes kept after the SFD, -1 keeps all
  bool raw = false;
  std::vector<uint8_t> payload;
  std::vector<Datagram> datagrams;
  Expect expect;
  bool in_expect = false;
  int line = 0;
};

void parse_frame_line(FrameBlock& block, const std::vector<std::string>& words) {
  block.port = int(number(words.at(1)));
  for (size_t i = 2; i < words.size(); i++) {
    std::string key, value;
    if (words[i] == "nopad") { block.options.pad = false; continue; }
    if (!key_value(words[i], key, value)) throw ParseError{"unknown frame option '" + words[i] + "'"};
    if (key == "time") block.time = number(value);
    else if (key == "vlan") { block.options.vlan = true; block.options.vlan_tci = uint16_t(number(value)); }
    else if (key == "type") block.options.ether_type = uint16_t(number(value));
    else if (key == "htype") block.options.header_type = int(number(value));
    else if (key == "hlen") block.options.header_length = int(number(value));
    else if (key == "extra") block.extra = int(number(value));
    else if (key == "truncate") {
      block.truncate = int(number(value));
      if (block.truncate < 0) throw ParseError{"bad truncate '" + value + "'"};
    }
    else if (key == "fcs") {
      if (value != "good" && value != "bad" && value != "marked" && value != "cut")
        throw ParseError{"bad fcs '" + value + "'"};
      block.fcs = value;
    } else throw ParseError{"unknown frame option '" + key + "'"};
  }
}

void parse_expect_line(Expect& expect, const std::vector<std::string>& words) {
  for (size_t i = 1; i < words.size(); i++) {
    std::string key, value;
    if (words[i] == "none") { expect.none = true; continue; }
    if (words[i] == "same") { expect.same = true; continue; }
    if (!key_value(words[i], key, value)) throw ParseError{"unknown expect option '" + words[i] + "'"};
    if (key == "port") expect.port = int(number(value));
    else if (key == "fcs") {
      if (value != "good" && value != "marked" && value != "cut") throw ParseError{"bad fcs '" + value + "'"};
      expect.fcs = value;
    } else if (key == "cut_at") expect.cut_at = int(number(value));
    else if (key == "regen") expect.regen = int(number(value));
    else if (key == "committed") expect.committed = int(number(value));
    else if (key == "processed") expect.processed = int(number(value));
    else throw ParseError{"unknown expect option '" + key + "'"};
  }
  if (expect.fcs == "cut" && expect.cut_at < 0) throw ParseError{"fcs=cut needs cut_at"};
  if (!expect.none && expect.port < 0) throw ParseError{"expect needs port= or none"};
}

std::string datagram_text(const Datagram& d) {
  char text[128];
  std::snprintf(text, sizeof text, "cmd %d idx %d addr 0x%08X len %d irq 0x%04X wkc %d c %d more %d",
                d.cmd, d.index, d.address, d.length, d.irq, d.wkc, d.circulating, d.more);
  return text;
}

void run_frame(void* model, FrameBlock& block, Checker& check) {
  std::vector<uint8_t> frame = block.raw ? floe::build_raw_frame(block.payload, block.options)
                                         : floe::build_frame(block.datagrams, block.options);
  if (block.fcs == "bad") frame[frame.size() - 4] ^= 0x01;
  if (block.fcs == "marked") frame.back() ^= 0xF0;
  if (block.fcs == "cut")
    for (int i = 1; i <= 4; i++) frame[frame.size() - i] ^= 0xFF;
  if (block.extra < 0 || block.extra > 2000) throw ParseError{"bad extra"};
  frame.insert(frame.end(), size_t(block.extra), uint8_t(0));
  if (block.truncate > int(frame.size())) throw ParseError{"truncate past the frame end"};
  if (block.truncate >= 0) frame.resize(size_t(block.truncate));

  esc_model_in_clear(model);
  for (uint8_t byte : frame) esc_model_in_push(model, byte);
  int length = esc_model_run(model, block.port, block.time);

  const Expect& expect = block.expect;
  check.line = expect.line;
  if (expect.none) {
    check.equal(length, -1, "output length");
    return;
  }
  if (length < 0) {
    check.fail("no output frame");
    return;
  }
  std::vector<uint8_t> out;
  for (int i = 0; i < length; i++) out.push_back(uint8_t(esc_model_out_byte(model, i)));

  check.equal(esc_model_out_port(model), expect.port, "output port");
  if (expect.committed >= 0) check.equal(esc_model_out_committed(model), expect.committed, "committed");
  if (expect.processed >= 0) check.equal(esc_model_out_processed(model), expect.processed, "processed");

  // cut frames: only the bytes before the cut point, FCS must be wrong
  if (expect.fcs == "cut") {
    check.equal(esc_model_out_cut(model), 1, "cut");
    check.equal(esc_model_out_cut_at(model), expect.cut_at, "cut_at");
    check.equal(length, expect.cut_at + 4, "cut frame length");
    // expected datagrams give the processed bytes, the input the rest
    std::vector<uint8_t> reference = frame;
    if (!expect.datagrams.empty()) {
      FrameOptions options = block.options;
      options.pad = false;
      std::vector<uint8_t> processed = floe::build_frame(expect.datagrams, options);
      processed.resize(processed.size() - 4);
      std::copy(processed.begin(), processed.begin() + std::min(processed.size(), reference.size()),
                reference.begin());
    }
    if (expect.regen >= 0 && size_t(expect.regen) + 4 <= reference.size()) {
      uint32_t crc = floe::crc32(reference.data(), size_t(expect.regen));
      for (int i = 0; i < 4; i++) reference[expect.regen + i] = uint8_t(crc >> (8 * i));
    }
    for (int i = 0; i < expect.cut_at && i < length; i++)
      check.equal(out[i], i < int(reference.size()) ? reference[i] : -1,
                  "byte " + std::to_string(i) + " before cut");
    if (floe::fcs_ok(out)) check.fail("cut frame has a good FCS");
    if (!floe::fcs_complemented(out)) check.fail("cut tail is not the complemented FCS");
    return;
  }
  check.equal(esc_model_out_cut(model), 0, "cut");
  check.equal(length, int(frame.size()), "output length");
  if (length != int(frame.size())) return;

  // same: every byte as it came in, FCS included
  if (expect.same) {
    for (size_t i = 0; i < out.size(); i++)
      check.equal(out[i], frame[i], "byte " + std::to_string(i));
    return;
  }

  if (expect.fcs == "good" && !floe::fcs_ok(out)) check.fail("output FCS not good");
  if (expect.fcs == "marked" && !floe::fcs_marked(out)) check.fail("output FCS not marked");

  ParsedFrame parsed;
  std::string error;
  if (!floe::parse_frame(out, parsed, &error)) {
    check.fail("output does not parse: " + error);
    return;
  }

  // bytes outside the datagrams pass unchanged
  for (int i = 0; i < parsed.header_offset + 2; i++)
    check.equal(out[i], frame[i], "header byte " + std::to_string(i));
  for (size_t i = size_t(parsed.trailer_offset); i + 4 < out.size(); i++)
    check.equal(out[i], frame[i], "trailer byte " + std::to_string(i));

  check.equal(long(parsed.datagrams.size()), long(expect.datagrams.size()), "datagram count");
  size_t count = std::min(parsed.datagrams.size(), expect.datagrams.size());
  for (size_t n = 0; n < count; n++) {
    const Datagram& got = parsed.datagrams[n];
    Datagram want = expect.datagrams[n];
    if (want.length < 0) want.length = int(want.data.size());
    std::string tag = "datagram " + std::to_string(n) + " ";
    bool header_ok = got.cmd == want.cmd && got.index == want.index && got.address == want.address &&
                     got.length == want.length && got.irq == want.irq && got.wkc == want.wkc &&
                     got.circulating == want.circulating;
    if (!header_ok) check.fail(tag + "header: got " + datagram_text(got) + ", expected " + datagram_text(want));
    if (got.data != want.data) {
      std::string text = tag + "data: got";
      for (uint8_t byte : got.data) { char hex[4]; std::snprintf(hex, sizeof hex, " %02X", byte); text += hex; }
      text += ", expected";
      for (uint8_t byte : want.data) { char hex[4]; std::snprintf(hex, sizeof hex, " %02X", byte); text += hex; }
      check.fail(text);
    }
  }
}

// ----------------------------------------------------------------------------
// Case file
// ----------------------------------------------------------------------------
std::vector<std::string> split(const std::string& line) {
  std::string text = line.substr(0, line.find('#'));
  std::istringstream stream(text);
  std::vector<std::string> words;
  std::string word;
  while (stream >> word) words.push_back(word);
  return words;
}

void expect_bytes(Checker& check, const std::vector<std::string>& words, const char* what,
                  int (*read)(void*, int), void* model, bool pdi = false) {
  if (words.size() < 3) throw ParseError{std::string(what) + " needs an address and bytes"};
  int addr = int(number(words[1]));
  std::vector<uint8_t> bytes;
  std::vector<bool> refused;
  for (size_t i = 2; i < words.size(); i++) {
    if (words[i] == "-") { bytes.push_back(0); refused.push_back(true); continue; }
    size_t before = bytes.size();
    append_bytes(bytes, words[i]);
    refused.resize(bytes.size(), false);
    (void)before;
  }
  for (size_t i = 0; i < bytes.size(); i++) {
    char name[64];
    std::snprintf(name, sizeof name, "%s 0x%04X", what, unsigned(addr + i));
    int got = read(model, addr + int(i));
    check.equal(got, bytes[i], name);
    if (pdi) check.equal(esc_model_pdi_refused(model), refused[i], std::string(name) + " refused");
    else if (refused[i]) throw ParseError{"'-' only for PDI reads"};
  }
}

// Returns the number of failed checks, throws ParseError on a bad file.
int run_case(const std::string& path) {
  std::ifstream input(path);
  if (!input) throw ParseError{"cannot open " + path};

  void* model = esc_model_new();
  Checker check;
  check.file = path;
  FrameBlock block;
  bool in_frame = false;
  std::string line;
  int number_of_line = 0;
  int steps = 0;

  try {
    while (std::getline(input, line)) {
      number_of_line++;
      check.line = number_of_line;
      std::vector<std::string> words = split(line);
      if (words.empty()) continue;
      const std::string& op = words[0];

      if (in_frame) {
        if (op == "dg") {
          Datagram datagram = parse_datagram(words);
          if (block.in_expect) block.expect.datagrams.push_back(datagram);
          else block.datagrams.push_back(datagram);
        } else if (op == "raw" && !block.in_expect) {
          block.raw = true;
          for (size_t i = 1; i < words.size(); i++) append_bytes(block.payload, words[i]);
        } else if (op == "expect" && !block.in_expect) {
          block.in_expect = true;
          block.expect.line = number_of_line;
          parse_expect_line(block.expect, words);
        } else if (op == "end") {
          if (!block.in_expect) throw ParseError{"frame without expect"};
          run_frame(model, block, check);
          in_frame = false;
          steps++;
        } else {
          throw ParseError{"unexpected '" + op + "' inside a frame"};
        }
        continue;
      }

      if (op == "frame") {
        block = FrameBlock();
        block.line = number_of_line;
        parse_frame_line(block, words);
        in_frame = true;
      } else if (op == "port") {
        if (words.size() != 3 || (words[2] != "up" && words[2] != "down")) throw ParseError{"port <n> up|down"};
        esc_model_set_port_open(model, int(number(words[1])), words[2] == "up");
      } else if (op == "mem") {
        if (words.size() < 3) throw ParseError{"mem needs an address and bytes"};
        int addr = int(number(words[1]));
        std::vector<uint8_t> bytes;
        for (size_t i = 2; i < words.size(); i++) append_bytes(bytes, words[i]);
        for (size_t i = 0; i < bytes.size(); i++) esc_model_set_mem(model, addr + int(i), bytes[i]);
      } else if (op == "pdi_write") {
        if (words.size() < 3) throw ParseError{"pdi_write needs an address and bytes"};
        int addr = int(number(words[1]));
        std::vector<uint8_t> bytes;
        for (size_t i = 2; i < words.size(); i++) append_bytes(bytes, words[i]);
        for (size_t i = 0; i < bytes.size(); i++) esc_model_pdi_write(model, addr + int(i), bytes[i]);
      } else if (op == "pdi_write_refused") {
        if (words.size() != 3) throw ParseError{"pdi_write_refused <addr> <byte>"};
        esc_model_pdi_write(model, int(number(words[1])), byte_value(words[2]));
        check.equal(esc_model_pdi_refused(model), 1, "PDI write refused");
        steps++;
      } else if (op == "pdi_read") {
        expect_bytes(check, words, "PDI read", esc_model_pdi_read, model, true);
        steps++;
      } else if (op == "read") {
        expect_bytes(check, words, "frame view", esc_model_read, model);
        steps++;
      } else if (op == "mem_expect") {
        expect_bytes(check, words, "memory", esc_model_mem, model);
        steps++;
      } else if (op == "pdi_write_word") {
        if (words.size() != 4) throw ParseError{"pdi_write_word <addr> <enables> <data>"};
        esc_model_pdi_write_word(model, int(number(words[1])), int(number(words[2])),
                                 int(uint32_t(number(words[3]))));
      } else if (op == "pdi_read_word") {
        if (words.size() != 5) throw ParseError{"pdi_read_word <addr> <enables> <data> <refused>"};
        long long got = uint32_t(esc_model_pdi_read_word(model, int(number(words[1])), int(number(words[2]))));
        check.equal(got, number(words[3]), "PDI word read " + words[1]);
        check.equal(esc_model_pdi_refused(model), number(words[4]), "PDI word read refused");
        steps++;
      } else if (op == "incut") {
        if (words.size() != 3) throw ParseError{"incut <at> <reason>"};
        esc_model_in_cut(model, int(number(words[1])), int(number(words[2])));
      } else if (op == "parity") {
        if (words.size() != 3) throw ParseError{"parity <addr> 0|1"};
        esc_model_set_parity_error(model, int(number(words[1])), int(number(words[2])));
      } else if (op == "link") {
        if (words.size() != 3) throw ParseError{"link <port> 0|1"};
        esc_model_set_link(model, int(number(words[1])), int(number(words[2])));
      } else if (op == "event") {
        if (words.size() != 2 && words.size() != 3) throw ParseError{"event <code> [count]"};
        long long repeat = words.size() == 3 ? number(words[2]) : 1;
        if (repeat < 1 || repeat > 1000) throw ParseError{"bad event count"};
        for (long long i = 0; i < repeat; i++) esc_model_reg_event(model, int(number(words[1])));
      } else if (op == "done") {
        // done eeprom|mdio <error> [<low> [<high>]]
        if (words.size() < 3 || words.size() > 5 || (words[1] != "eeprom" && words[1] != "mdio"))
          throw ParseError{"done eeprom|mdio <error> [<low> [<high>]]"};
        long long low = words.size() > 3 ? number(words[3]) : 0;
        long long high = words.size() > 4 ? number(words[4]) : 0;
        esc_model_master_done(model, words[1] == "mdio", int(number(words[2])), int(uint32_t(low)),
                              int(uint32_t(high)));
      } else if (op == "value") {
        // value <name> <expected>
        if (words.size() != 3) throw ParseError{"value <name> <expected>"};
        long long expected = number(words[2]);
        long long got;
        if (words[1] == "pu_errors") got = esc_model_pu_errors(model);
        else if (words[1] == "ecat_event") got = esc_model_ecat_event(model);
        else if (words[1] == "al_event") got = esc_model_al_event(model);
        else if (words[1] == "pdi_irq") got = esc_model_pdi_irq(model);
        else if (words[1] == "pdi_resets") got = esc_model_pdi_resets(model);
        else if (words[1].rfind("open", 0) == 0 && words[1].size() == 5)
          got = esc_model_port_open(model, words[1][4] - '0');
        else throw ParseError{"unknown value '" + words[1] + "'"};
        check.equal(got, expected, words[1]);
        steps++;
      } else {
        throw ParseError{"unknown step '" + op + "'"};
      }
    }
    if (in_frame) throw ParseError{"frame block not closed"};
    if (steps == 0) throw ParseError{"case has no checks"};
  } catch (ParseError& error) {
    esc_model_free(model);
    error.message = path + ":" + std::to_string(number_of_line) + ": " + error.message;
    throw;
  } catch (std::exception& error) {
    esc_model_free(model);
    throw ParseError{path + ":" + std::to_string(number_of_line) + ": " + error.what()};
  }

  check.line = number_of_line;
  if (esc_model_errors(model) != 0) check.fail("model reported API errors");
  esc_model_free(model);
  return check.failures;
}

// ----------------------------------------------------------------------------
// Frame helpers
// ----------------------------------------------------------------------------
int frame_helper_checks() {
  Checker check;
  check.file = "frames";

  // CRC-32 check value of "123456789"
  const uint8_t text[] = {'1', '2', '3', '4', '5', '6', '7', '8', '9'};
  check.equal(floe::crc32(text, sizeof text), 0xCBF43926u, "crc32 check value");

  Datagram datagram;
  datagram.cmd = 4;
  datagram.index = 0x11;
  datagram.address = 0x01301000u;
  datagram.data = {0xAA, 0xBB};
  datagram.wkc = 3;
  std::vector<uint8_t> frame = floe::build_frame({datagram, datagram});
  check.equal(long(frame.size()), 64, "padded length");
  check.equal(frame[12], 0x88, "EtherType high");
  check.equal(frame[13], 0xA4, "EtherType low");
  check.equal(frame[14] | (frame[15] << 8), 0x1000 | 28, "EtherCAT header");
  check.equal(frame[20] | (frame[21] << 8), 0x0130, "ADO");
  check.equal(frame[22] | (frame[23] << 8), 0x8002, "length field with more bit");
  check.equal(floe::fcs_ok(frame), 1, "FCS good");

  ParsedFrame parsed;
  check.equal(floe::parse_frame(frame, parsed), 1, "parse");
  check.equal(long(parsed.datagrams.size()), 2, "parsed datagrams");
  if (parsed.datagrams.size() == 2) {
    check.equal(parsed.datagrams[1].address, 0x01301000u, "parsed address");
    check.equal(parsed.datagrams[1].wkc, 3, "parsed WKC");
    check.equal(parsed.datagrams[0].more, 1, "parsed more bit");
  }
  frame.back() ^= 0xF0;
  check.equal(floe::fcs_ok(frame), 0, "marked FCS is not good");
  check.equal(floe::fcs_marked(frame), 1, "marked FCS recognized");
  return check.failures;
}

// Random frames and PDI accesses with a fixed seed. Checks only that the
// model keeps its own rules: no refused call, output lengths in range, a
// good output FCS unless marked or cut.
int robustness_checks() {
  Checker check;
  check.file = "robustness";
  void* model = esc_model_new();
  uint32_t seed = 0x2545F491u;
  auto next = [&]() {
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed;
  };

  for (int p = 0; p < 4; p++) esc_model_set_port_open(model, p, 1);
  for (int n = 0; n < 3000 && check.failures < 10; n++) {
    check.line = n;
    if (next() % 16 == 0) esc_model_set_port_open(model, int(next() % 4), int(next() % 4 != 0));

    // configuration writes, datagrams and raw noise
    std::vector<Datagram> datagrams;
    int count = 1 + int(next() % 4);
    for (int d = 0; d < count; d++) {
      Datagram datagram;
      datagram.cmd = uint8_t(next() % 16);
      datagram.index = uint8_t(d);
      uint16_t ado = next() % 4 == 0 ? uint16_t(0x0600 + next() % 0x300) : uint16_t(0x1000 + next() % 0x100);
      datagram.address = uint32_t(next() % 3 == 0 ? 0 : next() % 4) |
                         (uint32_t(next() % 8 == 0 ? next() : ado) << 16);
      datagram.data.resize(next() % 40);
      for (uint8_t& byte : datagram.data) byte = uint8_t(next());
      datagram.circulating = next() % 8 == 0;
      datagrams.push_back(datagram);
    }
    FrameOptions options;
    options.vlan = next() % 8 == 0;
    options.bad_fcs = next() % 8 == 0;
    std::vector<uint8_t> frame = floe::build_frame(datagrams, options);
    if (next() % 8 == 0) frame.resize(next() % frame.size());
    if (next() % 16 == 0) frame[next() % frame.size()] ^= uint8_t(next());
    if (next() % 32 == 0) esc_model_in_cut(model, int(next() % 80), 1 + int(next() % 2));

    esc_model_in_clear(model);
    for (uint8_t byte : frame) esc_model_in_push(model, byte);
    int length = esc_model_run(model, int(next() % 4), 1000LL * n);
    if (length >= 0) {
      if (length > int(frame.size()) + 4) check.fail("output longer than input and tail");
      std::vector<uint8_t> out;
      for (int i = 0; i < length; i++) out.push_back(uint8_t(esc_model_out_byte(model, i)));
      bool cut = esc_model_out_cut(model) != 0;
      if (cut && esc_model_out_cut_at(model) + 4 != length) check.fail("cut length");
      if (cut && !floe::fcs_complemented(out)) check.fail("cut tail not complemented");
      if (!cut && esc_model_out_processed(model) && esc_model_in_fcs_ok(model) &&
          frame.size() >= 64 && !floe::fcs_ok(out) && !floe::fcs_marked(out))
        check.fail("processed output FCS neither good nor marked");
    }
    for (int i = 0; i < 4; i++) {
      int addr = int(0x1000 + next() % 0x100);
      if (next() % 2) esc_model_pdi_write(model, addr, int(next() % 256));
      else esc_model_pdi_read_word(model, addr & ~3, int(next() % 16));
    }
  }
  check.equal(esc_model_errors(model), 0, "model errors");
  esc_model_free(model);
  return check.failures;
}

std::vector<std::string> case_files(const std::string& path) {
  std::vector<std::string> files;
  struct stat info;
  if (stat(path.c_str(), &info) != 0) throw ParseError{"no such path " + path};
  if (!S_ISDIR(info.st_mode)) return {path};
  DIR* dir = opendir(path.c_str());
  if (!dir) throw ParseError{"cannot read " + path};
  while (dirent* entry = readdir(dir)) {
    std::string name = entry->d_name;
    if (name.size() > 5 && name.substr(name.size() - 5) == ".case") files.push_back(path + "/" + name);
  }
  closedir(dir);
  std::sort(files.begin(), files.end());
  return files;
}

}  // namespace

// ----------------------------------------------------------------------------
// Main
// ----------------------------------------------------------------------------
// Exit status: 0 every case passed, 1 a case failed, 2 the run could not be made.
int main(int argc, char** argv) {
  if (argc < 2) {
    std::fprintf(stderr, "usage: %s [--no-helpers] <case file or folder>...\n", argv[0]);
    return 2;
  }
  int passed = 0, failed = 0;
  bool helpers = true;
  std::vector<std::string> files;
  try {
    for (int i = 1; i < argc; i++) {
      std::string arg = argv[i];
      if (arg == "--no-helpers") { helpers = false; continue; }
      std::vector<std::string> found = case_files(arg);
      if (found.empty()) throw ParseError{"no .case files in " + arg};
      files.insert(files.end(), found.begin(), found.end());
    }

    if (helpers) {
      int failures = frame_helper_checks();
      std::printf("%-48s %s\n", "frame helpers", failures ? "FAIL" : "pass");
      (failures ? failed : passed)++;
      failures = robustness_checks();
      std::printf("%-48s %s\n", "robustness", failures ? "FAIL" : "pass");
      (failures ? failed : passed)++;
    }
    for (const std::string& file : files) {
      int failures = run_case(file);
      std::printf("%-48s %s\n", file.c_str(), failures ? "FAIL" : "pass");
      (failures ? failed : passed)++;
    }
  } catch (ParseError& error) {
    std::printf("error: %s\n", error.message.c_str());
    std::printf("%d passed, %d failed\n", passed, failed + 1);
    return 2;
  }
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
