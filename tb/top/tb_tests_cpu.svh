// ============================================================================
// tb_tests_cpu.svh
// CPU, firmware and reset tests
// ============================================================================

// ----------------------------------------------------------------------------
// Master-side helpers
// ----------------------------------------------------------------------------
localparam int MBX_OUT     = 16'h1000;
localparam int MBX_IN      = 16'h1080;
localparam int MBX_LENGTH  = 128;
localparam int AL_INIT     = 1;
localparam int AL_PREOP    = 2;
localparam int AL_BOOT     = 3;
localparam int AL_SAFEOP   = 4;
localparam int AL_OP       = 8;
localparam int AL_ERROR    = 16'h10;

localparam int EEPROM_READ_CYCLES  = 29_224;
localparam int EEPROM_FIRST_CYCLES = 2_756;
localparam int EEPROM_NACK_CYCLES  = 3_120;
localparam int MDIO_CYCLES         = 2_688;

localparam string LABEL_TEXT = {
  "floe-esc EtherCAT encoder terminal with sixteen channels. Each channel ",
  "counts quadrature inputs A and B, latches the count and the system time ",
  "on every rising edge of Z and drives one output. The inputs of channel c ",
  "are object 0x6000 + c and its outputs are object 0x7000 + c. This label ",
  "is kept in RAM and returns to this text at every CPU reset."};

int mailbox_counter = 0;
int read_serial     = 0;

task automatic wait_us(int count);
  repeat (count) #(1_000_000);
endtask

// Data of datagram 0 of the processed frame sent under tag
function automatic bytes_t returned(string tag, int length);
  bytes_t data;
  if (!processed_out.exists(tag)) begin
    fail($sformatf("no processed frame came back for '%s'", tag));
    return data;
  end
  tb_parse_clear();
  foreach (processed_out[tag][i]) tb_parse_push(int'(processed_out[tag][i]));
  void'(tb_parse());
  for (int i = 0; i < length; i++) data.push_back(8'(tb_parse_data(0, i)));
  return data;
endfunction

task automatic read_reg(int address, int length, string tag, output bytes_t data);
  string unique_tag = $sformatf("%s #%0d", tag, read_serial++);
  one_read(CMD_FPRD, phys(STATION, address), length, unique_tag);
  wait_quiet();
  data = returned(unique_tag, length);
endtask

function automatic int le(bytes_t data, int at, int count);
  int value = 0;
  if (data.size() < at + count) return -1;
  for (int i = count - 1; i >= 0; i--) value = (value << 8) | int'(data[at + i]);
  return value;
endfunction

function automatic bytes_t text_bytes(string text);
  bytes_t data;
  for (int i = 0; i < text.len(); i++) data.push_back(text[i]);
  return data;
endfunction

// Waits for a PDI bridge access to one word, enables -1 for any
task automatic wait_bridge(int address, bit write, int timeout_us, string what, int enables = -1);
  for (int cycle = 0; cycle < 100 * timeout_us; cycle++) begin
    @(posedge dut.clk_core);
    if (dut.client_ack[1] && dut.client_we[1] == write && int'(dut.client_addr[1]) == address &&
        (enables < 0 || int'(dut.client_be[1]) == enables))
      return;
  end
  fail($sformatf("%s: no PDI bridge %s of 0x%04x within %0d us", what, write ? "write" : "read",
                 address, timeout_us));
endtask

// AL status (0x0130) and code (0x0134)
task automatic al_status(output int state, output int code, input string tag);
  bytes_t data;
  read_reg(16'h0130, 6, tag, data);
  state = le(data, 0, 2);
  code  = le(data, 4, 2);
endtask

// The firmware reads AL control in the pass that handles the request and
// publishes in the same pass, so the status is read 30 us after that read.
task automatic al_request(int request, int want_state, int want_code, string what);
  int state, code;
  one(CMD_FPWR, phys(STATION, 16'h0120), le16(request), {what, ": AL control"});
  wait_bridge(16'h0120, 1'b0, 2000, what);
  wait_us(30);
  al_status(state, code, {what, ": AL status"});
  check(state == want_state && code == want_code,
        $sformatf("%s: AL status 0x%04x code 0x%04x, expected 0x%04x code 0x%04x", what, state, code,
                  want_state, want_code));
endtask

task automatic mailbox_setup(int out_length = MBX_LENGTH, int in_length = MBX_LENGTH);
  bytes_t images;
  images = sm_image(MBX_OUT, out_length, 8'h26, 1);
  images = {images, sm_image(MBX_IN, in_length, 8'h22, 1)};
  one(CMD_FPWR, phys(STATION, 16'h0800), images, "mailbox SyncManagers 0 and 1");
endtask

// SyncManagers 2 and 3 for the records, lengths given
task automatic process_setup(int out_length = 64, int in_length = 256);
  bytes_t images;
  images = sm_image(16'h1100, out_length, 8'h64, 1);
  images = {images, sm_image(16'h1200, in_length, 8'h20, 1)};
  one(CMD_FPWR, phys(STATION, 16'h0810), images, "process data SyncManagers 2 and 3");
endtask

// One CoE message padded to the whole mailbox, counter given or the next
task automatic coe_send(bytes_t body, string what, int counter = -1);
  bytes_t request;
  if (counter < 0) begin
    mailbox_counter = mailbox_counter == 7 ? 1 : mailbox_counter + 1;
    counter = mailbox_counter;
  end
  request = {le16(body.size() + 2), le16(0)};
  request.push_back(8'h00);
  request.push_back(8'(8'h03 | (counter << 4)));
  request.push_back(8'h00);
  request.push_back(8'h20);
  foreach (body[i]) request.push_back(body[i]);
  while (request.size() < MBX_LENGTH) request.push_back(0);
  one(CMD_FPWR, phys(STATION, MBX_OUT), request, {what, ": request"});
endtask

// The reply is complete when the firmware writes the last word of SyncManager 1
task automatic coe(bytes_t body, string what, output bytes_t reply);
  coe_send(body, what);
  wait_bridge(MBX_IN + MBX_LENGTH - 4, 1'b1, 3000, what);
  read_reg(MBX_IN, MBX_LENGTH, {what, ": reply"}, reply);
endtask

function automatic bytes_t sdo_body(int command, int index, int subindex, int data);
  bytes_t body;
  body = {8'(command), le16(index), 8'(subindex)};
  for (int i = 0; i < 4; i++) body.push_back(8'(data >> (8 * i)));
  return body;
endfunction

// Expedited upload of a value of at most four bytes
task automatic expect_upload(int index, int subindex, int want, int size, string what);
  bytes_t reply;
  int     command;
  coe(sdo_body(8'h40, index, subindex, 0), what, reply);
  command = reply.size() > 8 ? int'(reply[8]) : -1;
  check(command == (8'h43 | ((4 - size) << 2)) && (le(reply, 12, 4) & ((1 << (8 * size)) - 1)) == want,
        $sformatf("%s: command 0x%02x value 0x%08x, expected 0x%02x with 0x%08x", what, command,
                  le(reply, 12, 4), 8'h43 | ((4 - size) << 2), want));
endtask

task automatic expect_abort(bytes_t body, int code, string what);
  bytes_t reply;
  coe(body, what, reply);
  check(reply.size() >= 16 && reply[8] == 8'h80 && le(reply, 12, 4) == code,
        $sformatf("%s: reply command 0x%02x code 0x%08x, expected abort 0x%08x", what,
                  reply.size() > 8 ? int'(reply[8]) : -1, le(reply, 12, 4), code));
endtask

// Normal or segmented upload, the whole value returned
task automatic upload_value(int index, int subindex, string what, output bytes_t value);
  bytes_t reply;
  int     size, part, toggle;
  value.delete();
  coe(sdo_body(8'h40, index, subindex, 0), what, reply);
  if (reply.size() < 16 || reply[8] != 8'h41) begin
    fail($sformatf("%s: command 0x%02x, expected a normal upload 0x41", what,
                   reply.size() > 8 ? int'(reply[8]) : -1));
    return;
  end
  size = le(reply, 12, 4);
  part = size < MBX_LENGTH - 16 ? size : MBX_LENGTH - 16;
  for (int i = 0; i < part; i++) value.push_back(reply[16 + i]);
  toggle = 0;
  while (value.size() < size) begin
    coe({8'(8'h60 | (toggle << 4)), 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00},
        $sformatf("%s, segment %0d", what, value.size()), reply);
    if (reply.size() < 10 || reply[8][7:5] != 3'b000 || reply[8][4] != toggle[0]) begin
      fail($sformatf("%s: segment command 0x%02x with toggle %0d", what,
                     reply.size() > 8 ? int'(reply[8]) : -1, toggle));
      return;
    end
    part = le(reply, 0, 2) - 3;
    if (part == 7) part -= int'(reply[8][3:1]);
    for (int i = 0; i < part && value.size() < size; i++) value.push_back(reply[9 + i]);
    check(reply[8][0] == (value.size() == size),
          $sformatf("%s: last-segment bit %0d after %0d of %0d bytes", what, reply[8][0],
                    value.size(), size));
    toggle ^= 1;
  end
endtask

function automatic bit same_bytes(bytes_t got, bytes_t want);
  if (got.size() != want.size()) return 1'b0;
  foreach (got[i]) if (got[i] != want[i]) return 1'b0;
  return 1'b1;
endfunction

// The firmware writes code 0 and AL status INIT as its first ESC accesses,
// which count in bridge_status_writes
task automatic firmware_started(string what, int writes_before = 0);
  int state, code;
  for (int us = 0; us < 3000 && bridge_status_writes <= writes_before; us++) wait_us(1);
  check(bridge_status_writes > writes_before,
        $sformatf("%s: the firmware wrote AL status %0d times", what, bridge_status_writes - writes_before));
  al_status(state, code, {what, ": AL status"});
  check(state == AL_INIT && code == 0,
        $sformatf("%s: AL status 0x%04x code 0x%04x after the firmware start", what, state, code));
endtask

task automatic reach_preop(string what);
  mailbox_setup();
  al_request(AL_PREOP, AL_PREOP, 0, what);
  mailbox_counter = 0;
endtask

// +busy_offset=n moves every specified busy length, for the self-test
task automatic check_busy(int queue_kind, int want, string what);
  int got = -1;
  int offset = 0;
  if ($value$plusargs("busy_offset=%d", offset)) want += offset;
  if (queue_kind == 0 && eeprom_busy_cycles.size() != 0) got = eeprom_busy_cycles.pop_front();
  if (queue_kind == 1 && mdio_busy_cycles.size() != 0) got = mdio_busy_cycles.pop_front();
  check(got == want, $sformatf("%s: busy for %0d cycles, specified %0d", what, got, want));
endtask

function automatic bytes_t eeprom_bytes(int word, int count);
  bytes_t data;
  for (int i = 0; i < 2 * count; i++) data.push_back(eeprom_mem[2 * word + i]);
  return data;
endfunction

// Read of four EEPROM words by the master, data checked against the image
task automatic master_eeprom_read(int word, string what, bit first = 1'b0);
  bytes_t data;
  one(CMD_FPWR, phys(STATION, 16'h0502), {8'h00, 8'h01, 8'(word), 8'(word >> 8), 8'h00, 8'h00},
      {what, ": command"});
  wait_quiet();
  wait_us((EEPROM_READ_CYCLES + (first ? EEPROM_FIRST_CYCLES : 0)) / 100 + 5);
  read_reg(16'h0502, 14, {what, ": result"}, data);
  check(le(data, 0, 2) == 16'h00C0, $sformatf("%s: status 0x%04x", what, le(data, 0, 2)));
  check(same_bytes(data[6:13], eeprom_bytes(word, 4)),
        $sformatf("%s: data %s, image %s", what, hex(data, 6, 8), hex(eeprom_bytes(word, 4), 0, 8)));
  check_busy(0, EEPROM_READ_CYCLES + (first ? EEPROM_FIRST_CYCLES : 0), what);
endtask

// ----------------------------------------------------------------------------
// Start-up through frames: EEPROM, identity, state machine
// ----------------------------------------------------------------------------
task automatic test_cpu_esm();
  bytes_t data;
  power_up(4'b1111);
  configure_station();
  check(eeprom_loaded, "SII image loaded into the EEPROM model");
  firmware_started("start");

  // The firmware takes the offered EEPROM, reads words 0 to 15 and hands it back
  one(CMD_FPWR, phys(STATION, 16'h0500), '{8'h01}, "offer the EEPROM to the PDI");
  wait_bridge(16'h0500, 1'b1, 1000, "EEPROM taken", 4'b0010);
  wait_bridge(16'h0500, 1'b1, 2000, "EEPROM handed back", 4'b0010);
  check(eeprom_reads == 4, $sformatf("firmware made %0d EEPROM reads, 4 expected", eeprom_reads));
  check(eeprom_errors == 0, $sformatf("%0d START or STOP inside a byte", eeprom_errors));
  check(eeprom_scl_high_min >= 600_000 && eeprom_scl_low_min >= 1_300_000,
        $sformatf("SCL high %0d ns and low %0d ns at least", eeprom_scl_high_min / 1000,
                  eeprom_scl_low_min / 1000));
  check_busy(0, EEPROM_READ_CYCLES + EEPROM_FIRST_CYCLES, "first firmware EEPROM read");
  for (int k = 1; k < 4; k++) check_busy(0, EEPROM_READ_CYCLES, $sformatf("firmware EEPROM read %0d", k));
  wait_us(5);
  read_reg(16'h0012, 2, "station alias from word 4", data);
  check(le(data, 0, 2) == le(eeprom_bytes(4, 1), 0, 2),
        $sformatf("station alias 0x%04x, word 4 0x%04x", le(data, 0, 2), le(eeprom_bytes(4, 1), 0, 2)));
  read_reg(16'h0982, 2, "SYNC pulse length from word 2", data);
  check(le(data, 0, 2) == le(eeprom_bytes(2, 1), 0, 2),
        $sformatf("SYNC pulse length 0x%04x, word 2 0x%04x", le(data, 0, 2), le(eeprom_bytes(2, 1), 0, 2)));

  // The master takes the EEPROM back and reads the identity itself
  one(CMD_FPWR, phys(STATION, 16'h0500), '{8'h00}, "take the EEPROM back");
  master_eeprom_read(8, "identity words 8 to 11 by the master");

  // INIT to PRE-OP needs the mailboxes
  al_request(AL_PREOP, AL_INIT | AL_ERROR, 16'h0016, "PRE-OP without mailboxes");
  mailbox_setup();
  al_request(AL_PREOP | AL_ERROR, AL_PREOP, 0, "PRE-OP with acknowledge");
  mailbox_counter = 0;

  // Identity that the firmware loaded (interface 7.1)
  expect_upload(16'h1018, 1, le(eeprom_bytes(8, 2), 0, 4), 4, "vendor ID");
  expect_upload(16'h1018, 2, le(eeprom_bytes(10, 2), 0, 4), 4, "product code");
  expect_upload(16'h1018, 3, le(eeprom_bytes(12, 2), 0, 4), 4, "revision");
  expect_upload(16'h1018, 4, le(eeprom_bytes(14, 2), 0, 4), 4, "serial number");

  // Bootstrap and unknown states are refused
  al_request(AL_BOOT, AL_PREOP | AL_ERROR, 16'h0011, "bootstrap refused");
  al_request(AL_OP, AL_PREOP | AL_ERROR, 16'h0011, "OP without acknowledge ignored");
  al_request(5 | AL_ERROR, AL_PREOP | AL_ERROR, 16'h0012, "state 5 refused");

  // S5: SyncManagers 2 and 3 one below, one above and equal to the record length
  process_setup(64, 255);
  al_request(AL_SAFEOP | AL_ERROR, AL_PREOP | AL_ERROR, 16'h001E, "SAFE-OP with SyncManager 3 of 255");
  process_setup(64, 257);
  al_request(AL_SAFEOP | AL_ERROR, AL_PREOP | AL_ERROR, 16'h001E, "SAFE-OP with SyncManager 3 of 257");
  process_setup(63, 256);
  al_request(AL_SAFEOP | AL_ERROR, AL_PREOP | AL_ERROR, 16'h001D, "SAFE-OP with SyncManager 2 of 63");
  process_setup(65, 256);
  al_request(AL_SAFEOP | AL_ERROR, AL_PREOP | AL_ERROR, 16'h001D, "SAFE-OP with SyncManager 2 of 65");
  process_setup(64, 256);
  al_request(AL_SAFEOP | AL_ERROR, AL_SAFEOP, 0, "SAFE-OP with the record lengths");

  // OP needs a SyncManager 2 completion in SAFE-OP
  al_request(AL_OP, AL_SAFEOP | AL_ERROR, 16'h0019, "OP before any output record");
  one(CMD_FPWR, phys(STATION, 16'h1100), pattern(64, 90), "outputs in SAFE-OP");
  wait_us(30);
  al_request(AL_OP | AL_ERROR, AL_OP, 0, "OP");
  al_request(AL_SAFEOP, AL_SAFEOP, 0, "back to SAFE-OP");
  al_request(AL_INIT, AL_INIT, 0, "back to INIT");
  wait_quiet();
  expect_drained("state machine");
endtask

// ----------------------------------------------------------------------------
// Short start-up for CI: PRE-OP, one SDO exchange, SAFE-OP and OP
// ----------------------------------------------------------------------------
task automatic test_cpu_short();
  power_up(4'b1111);
  configure_station();
  firmware_started("start");
  reach_preop("PRE-OP");
  expect_upload(16'h1000, 0, 32'h0000_1389, 4, "device type");
  process_setup(64, 256);
  al_request(AL_SAFEOP, AL_SAFEOP, 0, "SAFE-OP");
  one(CMD_FPWR, phys(STATION, 16'h1100), pattern(64, 91), "outputs in SAFE-OP");
  wait_us(30);
  al_request(AL_OP, AL_OP, 0, "OP");
  wait_quiet();
  expect_drained("short start-up");
endtask

// ----------------------------------------------------------------------------
// SDO transfers
// ----------------------------------------------------------------------------
task automatic test_cpu_sdo();
  bytes_t reply, body, value, text;
  power_up(4'b1111);
  configure_station();
  firmware_started("start");
  reach_preop("PRE-OP");

  // Expedited uploads of one, two and four bytes
  expect_upload(16'h1000, 0, 32'h0000_1389, 4, "device type");
  expect_upload(16'h1001, 0, 0, 1, "error register");
  expect_upload(16'h1C00, 0, 4, 1, "SyncManager types, entries");
  expect_upload(16'h1C12, 1, 16'h1600, 2, "assigned RxPDO");
  expect_upload(16'h1009, 0, 8'h31, 1, "hardware version string");

  // Normal upload, then segmented upload of the terminal label
  upload_value(16'h1008, 0, "device name", value);
  check(same_bytes(value, text_bytes("floe-esc")), $sformatf("device name '%s'", hex(value, 0, 8)));
  upload_value(16'h2000, 0, "terminal label", value);
  check(same_bytes(value, text_bytes(LABEL_TEXT)),
        $sformatf("terminal label: %0d bytes, text %s", value.size(),
                  same_bytes(value, text_bytes(LABEL_TEXT)) ? "equal" : "differs"));

  // Expedited download, read back through the shared entry
  coe(sdo_body(8'h23, 16'h1C32, 2, 1_000_000), "cycle time download", reply);
  check(reply.size() > 8 && reply[8] == 8'h60, "cycle time download answered 0x60");
  expect_upload(16'h1C33, 2, 1_000_000, 4, "cycle time shared with 0x1C33:02");

  // Aborts of the server
  expect_abort(sdo_body(8'h23, 16'h1000, 0, 5), 32'h0601_0002, "download to read-only");
  expect_abort(sdo_body(8'h40, 16'h5555, 0, 0), 32'h0602_0000, "unknown index");
  expect_abort(sdo_body(8'h40, 16'h1018, 9, 0), 32'h0609_0011, "unknown subindex");
  expect_abort(sdo_body(8'h2B, 16'h1C12, 1, 16'h1601), 32'h0609_0030, "value not allowed");
  expect_abort(sdo_body(8'h50, 16'h1000, 0, 0), 32'h0601_0000, "complete access");
  expect_abort({8'h10, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00}, 32'h0504_0001,
               "segment without a transfer");

  // Normal download of five bytes, uploaded as a normal transfer
  body = {8'h21, le16(16'h2000), 8'h00, le16(5), le16(0), text_bytes("abcde")};
  coe(body, "label download", reply);
  check(reply.size() > 8 && reply[8] == 8'h60, "normal download answered 0x60");
  upload_value(16'h2000, 0, "label after the normal download", value);
  check(same_bytes(value, text_bytes("abcde")), "label reads the five downloaded bytes");

  // Segmented download of 150 bytes, 112 in the first message and 38 in a segment
  text.delete();
  for (int i = 0; i < 150; i++) text.push_back(8'(8'h41 + i % 26));
  body = {8'h21, le16(16'h2000), 8'h00, le16(150), le16(0), text[0:111]};
  coe(body, "segmented download start", reply);
  check(reply.size() > 8 && reply[8] == 8'h60, "segmented download start answered 0x60");
  body = {8'h01, text[112:149]};
  coe(body, "segmented download last segment", reply);
  check(reply.size() > 8 && reply[8] == 8'h20, $sformatf("last segment answered 0x%02x, expected 0x20",
                                                         reply.size() > 8 ? int'(reply[8]) : -1));
  upload_value(16'h2000, 0, "label after the segmented download", value);
  check(same_bytes(value, text), $sformatf("label reads the 150 downloaded bytes (%0d read)", value.size()));

  // A wrong toggle aborts a segmented download, which then changes nothing
  body = {8'h21, le16(16'h2000), 8'h00, le16(200), le16(0), text[0:99]};
  coe(body, "second segmented download", reply);
  expect_abort({8'h10, text[0:9]}, 32'h0503_0000, "segment with the wrong toggle");

  // An abort from the master ends a segmented download without a reply
  body = {8'h21, le16(16'h2000), 8'h00, le16(300), le16(0), text[0:99]};
  coe(body, "third segmented download", reply);
  coe_send({8'h80, le16(16'h2000), 8'h00, 8'h00, 8'h00, 8'h04, 8'h08}, "abort from the master");
  wait_bridge(MBX_OUT + MBX_LENGTH - 4, 1'b0, 2000, "abort taken");
  wait_us(40);
  upload_value(16'h2000, 0, "label after the aborts", value);
  check(same_bytes(value, text), "label unchanged by the aborted downloads");
  wait_quiet();
  expect_drained("SDO");
endtask

// ----------------------------------------------------------------------------
// R5 and C2: CPU reset through 0x0041 in mid-traffic
// ----------------------------------------------------------------------------
task automatic test_cpu_restart();
  bytes_t reply, value;
  int     cause_before, writes_before;
  longint reset_start = 0, reset_end = 0;
  power_up(4'b1111);
  configure_station();
  firmware_started("start");
  reach_preop("PRE-OP");

  // An initialized variable changed through the mailbox
  coe({8'h21, le16(16'h2000), 8'h00, le16(4), le16(0), text_bytes("dirt")}, "label changed", reply);
  expect_upload(16'h2000, 0, le(text_bytes("dirt"), 0, 4), 4, "label changed before the reset");
  cause_before = int'(dut.cpu.reset_cause);
  writes_before = bridge_status_writes;

  // ESC reset PDI in three frames, with frames flowing around them
  background(3, "before CPU reset");
  one(CMD_FPWR, phys(STATION, 16'h0041), '{8'h52}, "reset step R");
  one(CMD_FPWR, phys(STATION, 16'h0041), '{8'h45}, "reset step E");
  one(CMD_FPWR, phys(STATION, 16'h0041), '{8'h53}, "reset step S");
  one_read(CMD_FPRD, phys(STATION, 16'h0130), 6, "AL status forced to INIT by the CPU reset");
  background(12, "during CPU reset");
  for (int cycle = 0; cycle < 20_000 && reset_end == 0; cycle++) begin
    @(posedge dut.clk_core);
    if (!dut.rst_cpu_n && reset_start == 0) reset_start = $time;
    if (dut.rst_cpu_n && reset_start != 0) reset_end = $time;
  end
  wait_quiet();
  check(reset_end - reset_start >= 1_000_000 && reset_end - reset_start <= 1_100_000,
        $sformatf("CPU reset held %0.1f ns, 100 core cycles and the clk_cpu release specified",
                  real'(reset_end - reset_start) / 1000.0));
  check(dut.cpu.reset_cause[1] == 1'b1,
        $sformatf("reset cause 0x%0x after the ESC reset PDI, 0x%0x before", dut.cpu.reset_cause,
                  cause_before));
  expect_drained("frames across the CPU reset");

  // Clean restart: INIT, and the label back at its initial text
  firmware_started("restart", writes_before);
  reach_preop("PRE-OP after the restart");
  upload_value(16'h2000, 0, "label after the restart", value);
  check(same_bytes(value, text_bytes(LABEL_TEXT)),
        $sformatf("label after the restart is the initial text (%0d bytes)", value.size()));
  wait_quiet();
  expect_drained("CPU restart");
endtask

// ----------------------------------------------------------------------------
// MDIO through 0x0510 by the master
// ----------------------------------------------------------------------------
task automatic test_cpu_mdio();
  bytes_t data;
  power_up(4'b1111);
  configure_station();
  read_reg(16'h0510, 8, "MDIO reset values", data);
  check(le(data, 0, 2) == 16'h0002, $sformatf("MDIO control and status 0x%04x after reset", le(data, 0, 2)));

  // Write PHY 2 register 4, then read it back and read an absent PHY
  one(CMD_FPWR, phys(STATION, 16'h0510), {8'h01, 8'h02, 8'h02, 8'h04, 8'hEF, 8'hBE}, "MDIO write");
  wait_quiet();
  wait_us(30);
  check(phy_regs[2][4] == 16'hBEEF && phy_frames_write == 1,
        $sformatf("PHY 2 register 4 is 0x%04x after %0d writes", phy_regs[2][4], phy_frames_write));
  check_busy(1, MDIO_CYCLES, "MDIO write");
  one(CMD_FPWR, phys(STATION, 16'h0510), {8'h00, 8'h01, 8'h02, 8'h04}, "MDIO read");
  wait_quiet();
  wait_us(30);
  read_reg(16'h0510, 6, "MDIO read result", data);
  check(le(data, 0, 2) == 16'h0002 && le(data, 4, 2) == 16'hBEEF,
        $sformatf("MDIO read: status 0x%04x data 0x%04x", le(data, 0, 2), le(data, 4, 2)));
  check_busy(1, MDIO_CYCLES, "MDIO read");
  one(CMD_FPWR, phys(STATION, 16'h0510), {8'h00, 8'h01, 8'h11, 8'h01}, "MDIO read of an absent PHY");
  wait_quiet();
  wait_us(30);
  read_reg(16'h0510, 6, "MDIO read error", data);
  check(le(data, 0, 2) == 16'h2002 && le(data, 4, 2) == 16'hBEEF,
        $sformatf("absent PHY: status 0x%04x data 0x%04x, read error and data kept", le(data, 0, 2),
                  le(data, 4, 2)));

  // Refused commands, and a command while busy is ignored
  one(CMD_FPWR, phys(STATION, 16'h0510), {8'h00, 8'h02}, "MDIO write without enable");
  one(CMD_FPWR, phys(STATION, 16'h0510), {8'h00, 8'h01, 8'h02, 8'h01}, "MDIO read of register 1");
  one(CMD_FPWR, phys(STATION, 16'h0510), {8'h01, 8'h02, 8'h02, 8'h04, 8'h00, 8'h00}, "MDIO write while busy");
  wait_quiet();
  wait_us(30);
  read_reg(16'h0510, 6, "MDIO after the busy write", data);
  check(le(data, 4, 2) == 16'h7809 && phy_regs[2][4] == 16'hBEEF,
        $sformatf("read while busy gave 0x%04x, PHY 2 register 4 0x%04x", le(data, 4, 2), phy_regs[2][4]));
  check(mdc_high_min >= 160_000 && mdc_low_min >= 160_000,
        $sformatf("MDC high %0d ns and low %0d ns at least", mdc_high_min / 1000, mdc_low_min / 1000));
  wait_quiet();
  expect_drained("MDIO");
endtask

// ----------------------------------------------------------------------------
// EEPROM through 0x0500 by the master
// ----------------------------------------------------------------------------
task automatic test_cpu_eeprom();
  bytes_t data;
  power_up(4'b1111);
  configure_station();
  check(eeprom_loaded, "SII image loaded into the EEPROM model");
  read_reg(16'h0500, 16, "EEPROM reset values", data);
  check(le(data, 2, 2) == 16'h00C0, $sformatf("EEPROM control and status 0x%04x after reset",
                                              le(data, 2, 2)));
  master_eeprom_read(8, "words 8 to 11", 1'b1);
  master_eeprom_read(12, "words 12 to 15");

  // A missing acknowledge ends the command with bit 13 and keeps the data
  eeprom_nack_at   = 1;
  eeprom_nack_left = 1;
  one(CMD_FPWR, phys(STATION, 16'h0502), {8'h00, 8'h01, 8'h00, 8'h00, 8'h00, 8'h00},
      "EEPROM read, no acknowledge");
  wait_quiet();
  wait_us(35);
  read_reg(16'h0502, 14, "EEPROM error result", data);
  check(le(data, 0, 2) == 16'h20C0, $sformatf("EEPROM without acknowledge: status 0x%04x", le(data, 0, 2)));
  check(same_bytes(data[6:13], eeprom_bytes(12, 4)),
        $sformatf("data after the failed read %s, words 12 to 15 %s", hex(data, 6, 8),
                  hex(eeprom_bytes(12, 4), 0, 8)));
  check_busy(0, EEPROM_NACK_CYCLES, "device address not acknowledged");

  // Refused commands never set busy
  one(CMD_FPWR, phys(STATION, 16'h0502), {8'h00, 8'h02}, "EEPROM write without enable");
  read_reg(16'h0502, 2, "EEPROM write enable error", data);
  check(le(data, 0, 2) == 16'h40C0, $sformatf("write without enable: status 0x%04x", le(data, 0, 2)));
  one(CMD_FPWR, phys(STATION, 16'h0502), {8'h00, 8'h04}, "EEPROM reload");
  read_reg(16'h0502, 2, "EEPROM reload refused", data);
  check(le(data, 0, 2) == 16'h20C0, $sformatf("reload: status 0x%04x", le(data, 0, 2)));

  // The PDI does not own the EEPROM, so a frame write by the master stands
  read_reg(16'h0500, 2, "EEPROM ownership", data);
  check(le(data, 0, 2) == 0, $sformatf("EEPROM ownership bytes 0x%04x", le(data, 0, 2)));
  wait_quiet();
  expect_drained("EEPROM");
endtask

// ----------------------------------------------------------------------------
// clk_core reset alone in mid-traffic
// ----------------------------------------------------------------------------
// Nothing in the design resets clk_core without clk_cpu (specification 14.1),
// so the testbench holds the core reset net itself. The CPU must keep
// running and the PDI bridge must refuse while the core is down.
task automatic test_core_reset();
  bytes_t data;
  int     cpu_resets = 0;
  int     refusals = 0;
  int     first_access = -1;
  power_up(4'b1111);
  configure_station();
  firmware_started("start");
  reach_preop("PRE-OP");

  fork
    begin
      @(negedge dut.rst_cpu_n);
      cpu_resets++;
    end
  join_none

  // Core reset for 2 us with frames in flight
  loose_mode = 1'b1;
  background(4, "before the core reset");
  wait_us(6);
  @(posedge dut.clk_core);
  force dut.rst_core_n = 1'b0;
  for (int p = 0; p < 4; p++) model_port(p, 1'b0);
  repeat (100) begin
    @(posedge dut.clk_cpu);
    if (dut.cpu.esc_refused) refusals++;
  end
  check(dut.rst_cpu_n === 1'b1, "CPU domain not reset by the core reset");
  @(posedge dut.clk_core);
  #(1_000);
  release dut.rst_core_n;
  model_core_reset();
  for (int p = 0; p < 4; p++) model_port(p, 1'b0);

  // Accesses of the running firmware right after the release
  for (int cycle = 0; cycle < 2000 && first_access < 0; cycle++) begin
    @(posedge dut.clk_core);
    if (dut.client_ack[1]) first_access = cycle;
  end
  // A request that the bridge made before it saw the reset stays pending
  // and is carried out after it, so either outcome shows no lost access.
  check(refusals > 0 || (first_access >= 0 && first_access < 20),
        $sformatf("PDI bridge refused %0d accesses during the core reset, first access %0d cycles after it",
                  refusals, first_access));

  wait_ports(4'b1111, 150_000_000, "ports reopen after the core reset");
  wait_quiet();
  expect_drained("core reset");
  loose_mode = 1'b0;
  check(cpu_resets == 0, "CPU kept running through the core reset");

  // EEPROM and MDIO after the core reset: first EEPROM command frees the bus
  configure_station();
  master_eeprom_read(8, "EEPROM after the core reset", 1'b1);
  one(CMD_FPWR, phys(STATION, 16'h0510), {8'h00, 8'h01, 8'h01, 8'h02}, "MDIO after the core reset");
  wait_quiet();
  wait_us(30);
  check_busy(1, MDIO_CYCLES, "MDIO after the core reset");
  read_reg(16'h0510, 6, "MDIO result after the core reset", data);
  check(le(data, 4, 2) == 16'h0022, $sformatf("MDIO after the core reset read 0x%04x", le(data, 4, 2)));

  // AL status is back at INIT, so a master sets up the mailboxes and asks
  // for PRE-OP. The firmware still holds PRE-OP from before the reset.
  mailbox_setup();
  al_request(AL_PREOP, AL_PREOP, 0, "PRE-OP requested after the core reset");

  // Through INIT, which every firmware state accepts
  al_request(AL_INIT, AL_INIT, 0, "INIT after the core reset");
  reach_preop("PRE-OP after the core reset");
  expect_upload(16'h1000, 0, 32'h0000_1389, 4, "device type after the core reset");
  wait_quiet();
  expect_drained("after the core reset");
endtask

// ----------------------------------------------------------------------------
// RX and TX domain resets through stopped clocks
// ----------------------------------------------------------------------------
task automatic test_phy_resets();
  power_up(4'b1111);
  configure_station();

  // RX_CLK of port 1 stops in mid-traffic, a frame at the first RX_CLK
  // cycle after its RX path leaves reset. The line behind the port echoes
  // nothing, because an echo would queue behind the stopped clock.
  set_echo(1, 1'b0, 0);
  loose_mode = 1'b1;
  background(4, "before the RX_CLK stop");
  wait_us(5);
  hold_rx_clock(1, 1'b1);
  wait_ports(4'b1101, 20_000_000, "port 1 closes on a stopped RX_CLK");
  check(dut.ports[1].port.rx.rx_rst_n === 1'b0, "RX path of port 1 in reset");
  wait_quiet();
  expect_drained("RX_CLK stop");
  loose_mode = 1'b0;
  strict_traffic("port 1 closed");
  hold_rx_clock(1, 1'b0);
  @(posedge dut.ports[1].port.rx.rx_rst_n);
  tb_frame_clear();
  dg_zero(CMD_APRD, phys(0, 16'h1000), 8);
  send_at(1, frame_now(), "frame as the port 1 RX path leaves reset", 24, -1, -1, 0, -1, 0, 16,
          1'b1);
  wait_ports(4'b1111, 150_000_000, "port 1 reopens");
  wait_quiet();
  expect_drained("port 1 RX reset");
  strict_traffic("port 1 open again");
  set_echo(1, 1'b1, 400_000);

  // TX_CLK of port 2 stops in mid-traffic, traffic as soon as it opens. No
  // echo, so the fragment cut at the stop does not come back later.
  set_echo(2, 1'b0, 0);
  loose_mode = 1'b1;
  background(4, "before the TX_CLK stop");
  wait_us(5);
  stop_tx_clock(2);
  wait_ports(4'b1011, 20_000_000, "port 2 closes on a stopped TX_CLK");
  check(dut.ports[2].port.tx.tx_rst_n === 1'b0, "TX path of port 2 in reset");
  wait_quiet();
  expect_drained("TX_CLK stop");

  // The PHY sees the end of the cut frame only at its next TX_CLK edge, so
  // the fragment is judged in the loose window.
  run_tx_clock(2);
  wait_us(1);
  loose_mode = 1'b0;
  @(posedge dut.port_up[2]);
  for (int p = 0; p < 4; p++) model_port(p, dut.port_up[p]);
  one_read(CMD_APRD, phys(0, 16'h1000), 8, "frame as port 2 opens");
  wait_quiet();
  expect_drained("port 2 TX reset");
  set_echo(2, 1'b1, 400_000);
  strict_traffic("port 2 open again");
endtask

// ----------------------------------------------------------------------------
// Dispatch
// ----------------------------------------------------------------------------
`TB_TEST("cpu_esm",        test_cpu_esm())
`TB_TEST("cpu_short",      test_cpu_short())
`TB_TEST("cpu_sdo",        test_cpu_sdo())
`TB_TEST("cpu_restart",    test_cpu_restart())
`TB_TEST("cpu_mdio",       test_cpu_mdio())
`TB_TEST("cpu_eeprom",     test_cpu_eeprom())
`TB_TEST("cpu_core_reset", test_core_reset())
`TB_TEST("cpu_phy_resets", test_phy_resets())
