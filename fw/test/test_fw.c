// ============================================================================
// test_fw.c
// Host tests of the firmware logic against the fake ESC
// ============================================================================

#include "app.h"
#include "esc.h"
#include "esm.h"
#include "fake_esc.h"
#include "mailbox.h"
#include "od.h"
#include "sii.h"

#include <stdio.h>
#include <stdlib.h>
#include <string.h>

static const char *sii_path;
static unsigned    passed;
static unsigned    failed;
static const char *current;
static uint8_t     master_counter;

#define CHECK(condition, ...)                                              \
  do {                                                                     \
    if (condition) {                                                       \
      passed++;                                                            \
    } else {                                                               \
      failed++;                                                            \
      printf("FAIL %s, line %d: ", current, __LINE__);                     \
      printf(__VA_ARGS__);                                                 \
      printf("\n");                                                        \
    }                                                                      \
  } while (0)

// ============================================================================
// Master helpers
// ============================================================================

static void poll(unsigned count)
{
  while (count--) app_poll();
}

static void start(const char *name)
{
  current = name;
  fake_reset();
  master_counter = 0;
  app_init();
  poll(2);
}

static void mailboxes(uint16_t length)
{
  fake_sm_config(0, 0x1000, length, 0x26, 1);
  fake_sm_config(1, 0x1000 + length, length, 0x22, 1);
}

static void process_data(uint16_t outputs, uint16_t inputs)
{
  fake_sm_config(2, 0x1400, outputs, 0x64, 1);
  fake_sm_config(3, 0x1600, inputs, 0x20, 1);
}

static uint16_t request(uint16_t control)
{
  fake_al_control(control);
  poll(2);
  return fake_al_status();
}

static void reach_op(void)
{
  mailboxes(128);
  process_data(64, 256);
  fake_pd_watchdog(1);
  request(AL_STATE_PREOP);
  request(AL_STATE_SAFEOP);
  fake_outputs_applied();
  poll(1);
  request(AL_STATE_OP);
}

// One mailbox exchange, returning the CoE bytes of the reply and its type
static int exchange(const uint8_t *coe, uint16_t length, uint8_t type, uint8_t *reply, uint8_t *reply_type)
{
  uint8_t  message[256] = {0};
  uint8_t  answer[256];
  uint16_t size = (uint16_t)(fake_peek32(ESC_SM_BASE) >> 16);

  master_counter = (uint8_t)(master_counter % 7u + 1u);
  message[0] = (uint8_t)length;
  message[1] = (uint8_t)(length >> 8);
  message[5] = (uint8_t)(type | master_counter << 4);
  memcpy(message + 6, coe, length);
  if (!fake_mailbox_write(message, size)) return -1;

  for (unsigned i = 0; i < 8; i++) {
    poll(1);
    if (fake_mailbox_read(answer)) {
      uint16_t answer_length = (uint16_t)(answer[0] | answer[1] << 8);
      if (reply_type) *reply_type = answer[5] & 0x0Fu;
      memcpy(reply, answer + 6, answer_length);
      return answer_length;
    }
  }
  return -1;
}

static uint32_t le32(const uint8_t *data)
{
  return (uint32_t)data[0] | (uint32_t)data[1] << 8 | (uint32_t)data[2] << 16 | (uint32_t)data[3] << 24;
}

static int sdo(const uint8_t *sdo_bytes, uint16_t length, uint8_t *reply)
{
  uint8_t coe[256];
  uint8_t type = 0xFF;
  int     result;

  coe[0] = 0x00;
  coe[1] = 0x20;
  memcpy(coe + 2, sdo_bytes, length);
  result = exchange(coe, (uint16_t)(length + 2), MAILBOX_TYPE_COE, reply, &type);
  if (result >= 0 && type != 3) return -2;

  // CoE header of the reply: service 3 (SDO response) in bits 15:12
  if (result >= 2 && (reply[1] >> 4) != 3u) return -3;
  return result;
}

// Upload with the kind of transfer the value needs. Returns the abort code,
// or 0, and the number of segments in *segments.
static uint32_t upload(uint16_t index, uint8_t subindex, uint8_t *value, uint32_t *size, unsigned *segments)
{
  uint8_t request_bytes[8] = {0x40, (uint8_t)index, (uint8_t)(index >> 8), subindex, 0, 0, 0, 0};
  uint8_t reply[256];
  int     length = sdo(request_bytes, 8, reply);
  uint8_t toggle = 0;
  uint32_t got;

  *segments = 0;
  if (length < 10) return 0xFFFFFFFFu;
  if (reply[2] == 0x80) return le32(reply + 6);
  if ((reply[2] & 0xE0) != 0x40) return 0xFFFFFFFEu;

  if (reply[2] & 0x02) {
    *size = 4u - ((reply[2] >> 2) & 3u);
    memcpy(value, reply + 6, *size);
    return 0;
  }

  *size = le32(reply + 6);
  got   = (uint32_t)length - 10u;
  memcpy(value, reply + 10, got);
  while (got < *size) {
    uint8_t segment[8] = {(uint8_t)(0x60 | toggle << 4), 0, 0, 0, 0, 0, 0, 0};
    uint32_t part;

    length = sdo(segment, 8, reply);
    if (length < 10) return 0xFFFFFFFDu;
    if (reply[2] == 0x80) return le32(reply + 6);
    if (((reply[2] >> 4) & 1u) != toggle || (reply[2] & 0xE0) != 0) return 0xFFFFFFFCu;
    part = (uint32_t)length - 3u;
    if (part == 7) part -= (reply[2] >> 1) & 7u;
    memcpy(value + got, reply + 3, part);
    got += part;
    (*segments)++;
    toggle ^= 1u;
    if (reply[2] & 1u) break;
  }
  return got == *size ? 0 : 0xFFFFFFFBu;
}

enum { DOWNLOAD_EXPEDITED, DOWNLOAD_NORMAL };

// Download, with segments when the data does not fit the receive mailbox
static uint32_t download(uint16_t index, uint8_t subindex, const uint8_t *value, uint32_t size, int kind,
                         unsigned *segments)
{
  uint8_t  request_bytes[256] = {0, (uint8_t)index, (uint8_t)(index >> 8), subindex};
  uint8_t  reply[256];
  uint16_t mailbox = (uint16_t)(fake_peek32(ESC_SM_BASE) >> 16);
  uint32_t room = mailbox - 16u;
  uint32_t sent;
  uint8_t  toggle = 0;
  int      length;

  *segments = 0;
  if (kind == DOWNLOAD_EXPEDITED) {
    request_bytes[0] = (uint8_t)(0x23 | (4u - size) << 2);
    memcpy(request_bytes + 4, value, size);
    length = sdo(request_bytes, 8, reply);
    if (length < 10) return 0xFFFFFFFFu;
    return reply[2] == 0x80 ? le32(reply + 6) : reply[2] == 0x60 ? 0 : 0xFFFFFFFEu;
  }

  sent = size < room ? size : room;
  request_bytes[0] = 0x21;
  request_bytes[4] = (uint8_t)size;
  request_bytes[5] = (uint8_t)(size >> 8);
  memcpy(request_bytes + 8, value, sent);
  length = sdo(request_bytes, (uint16_t)(8 + sent), reply);
  if (length < 10) return 0xFFFFFFFFu;
  if (reply[2] == 0x80) return le32(reply + 6);
  if (reply[2] != 0x60) return 0xFFFFFFFEu;

  while (sent < size) {
    uint32_t part = size - sent;
    uint8_t  last = 1;
    uint8_t  padding = 0;

    if (part > room + 7u) {
      part = room + 7u;
      last = 0;
    }
    if (part < 7) padding = (uint8_t)(7 - part);
    memset(request_bytes, 0, sizeof request_bytes);
    request_bytes[0] = (uint8_t)(toggle << 4 | padding << 1 | last);
    memcpy(request_bytes + 1, value + sent, part);
    length = sdo(request_bytes, (uint16_t)(1 + part + padding), reply);
    if (length < 10) return 0xFFFFFFFDu;
    if (reply[2] == 0x80) return le32(reply + 6);
    if (reply[2] != (uint8_t)(0x20 | toggle << 4)) return 0xFFFFFFFCu;
    sent += part;
    toggle ^= 1u;
    (*segments)++;
  }
  return 0;
}

static uint32_t upload_u32(uint16_t index, uint8_t subindex, uint32_t *value)
{
  uint8_t  data[OD_MAX_SIZE] = {0};
  uint32_t size = 0;
  unsigned segments;
  uint32_t code = upload(index, subindex, data, &size, &segments);

  *value = le32(data);
  return code;
}

static uint32_t download_u32(uint16_t index, uint8_t subindex, uint32_t value, uint32_t size)
{
  uint8_t  data[4] = {(uint8_t)value, (uint8_t)(value >> 8), (uint8_t)(value >> 16), (uint8_t)(value >> 24)};
  unsigned segments;

  return download(index, subindex, data, size, DOWNLOAD_EXPEDITED, &segments);
}

// ============================================================================
// EtherCAT state machine
// ============================================================================

static void test_esm_basic(void)
{
  start("esm INIT to PRE-OP to SAFE-OP to OP and back");
  CHECK(fake_al_status() == AL_STATE_INIT, "start status 0x%04x", fake_al_status());
  reach_op();
  CHECK(fake_al_status() == AL_STATE_OP, "status 0x%04x", fake_al_status());
  CHECK(fake_al_status_op_writes() == 1, "OP written %u times", fake_al_status_op_writes());

  request(AL_STATE_OP);
  CHECK(fake_al_status_op_writes() == 1, "OP request in OP wrote AL status");
  CHECK(request(AL_STATE_SAFEOP) == AL_STATE_SAFEOP, "OP to SAFE-OP");
  CHECK(request(AL_STATE_PREOP) == AL_STATE_PREOP, "SAFE-OP to PRE-OP");
  CHECK(request(AL_STATE_INIT) == AL_STATE_INIT, "PRE-OP to INIT");
  reach_op();
  CHECK(request(AL_STATE_PREOP) == AL_STATE_PREOP, "OP to PRE-OP");
  reach_op();
  CHECK(request(AL_STATE_INIT) == AL_STATE_INIT, "OP to INIT");
  CHECK(fake_violations() == 0, "violation: %s", fake_last_violation());
}

static void test_esm_refusals(void)
{
  start("esm refused changes");
  CHECK(request(AL_STATE_SAFEOP) == (AL_STATE_INIT | AL_ERROR), "INIT to SAFE-OP 0x%04x", fake_al_status());
  CHECK(fake_al_code() == AL_CODE_INVALID_CHANGE, "code 0x%04x", fake_al_code());

  // Ignored without acknowledge, then acknowledged
  mailboxes(128);
  CHECK(request(AL_STATE_PREOP) == (AL_STATE_INIT | AL_ERROR), "request without acknowledge acted");
  CHECK(request(AL_STATE_PREOP | AL_ERROR) == AL_STATE_PREOP, "acknowledged PRE-OP 0x%04x", fake_al_status());
  CHECK(fake_al_code() == 0, "code not cleared");

  CHECK(request(AL_STATE_BOOT | AL_ERROR) == (AL_STATE_PREOP | AL_ERROR), "BOOT accepted");
  CHECK(fake_al_code() == AL_CODE_INVALID_CHANGE, "BOOT code 0x%04x", fake_al_code());
  CHECK(request(5 | AL_ERROR) == (AL_STATE_PREOP | AL_ERROR), "state 5 accepted");
  CHECK(fake_al_code() == AL_CODE_UNKNOWN_STATE, "state 5 code 0x%04x", fake_al_code());
  CHECK(request(AL_STATE_OP | AL_ERROR) == (AL_STATE_PREOP | AL_ERROR), "PRE-OP to OP accepted");
  CHECK(fake_al_code() == AL_CODE_INVALID_CHANGE, "PRE-OP to OP code 0x%04x", fake_al_code());
  CHECK(request(AL_STATE_PREOP | AL_ERROR) == AL_STATE_PREOP, "acknowledge in place 0x%04x", fake_al_status());

  start("esm INIT to BOOT");
  mailboxes(128);
  CHECK(request(AL_STATE_BOOT) == (AL_STATE_INIT | AL_ERROR), "BOOT 0x%04x", fake_al_status());
  CHECK(fake_al_code() == AL_CODE_INVALID_CHANGE, "BOOT code 0x%04x", fake_al_code());
}

static void mailbox_case(const char *name, uint16_t length0, uint8_t control0, uint8_t enable0,
                         uint16_t start1, uint16_t length1, int good)
{
  start(name);
  fake_sm_config(0, 0x1000, length0, control0, enable0);
  fake_sm_config(1, start1, length1, 0x22, 1);
  request(AL_STATE_PREOP);
  if (good) {
    CHECK(fake_al_status() == AL_STATE_PREOP, "status 0x%04x", fake_al_status());
  } else {
    CHECK(fake_al_status() == (AL_STATE_INIT | AL_ERROR), "status 0x%04x", fake_al_status());
    CHECK(fake_al_code() == AL_CODE_MAILBOX_CONFIG, "code 0x%04x", fake_al_code());
  }
}

static void test_esm_mailbox_checks(void)
{
  mailbox_case("mailbox valid",              128, 0x26, 1, 0x1080, 128, 1);
  mailbox_case("mailbox at minimum length",   32, 0x26, 1, 0x1080,  32, 1);
  mailbox_case("mailbox below minimum",       28, 0x26, 1, 0x1080, 128, 0);
  mailbox_case("mailbox above maximum",      260, 0x26, 1, 0x1200, 128, 0);
  mailbox_case("mailbox length not of words", 126, 0x26, 1, 0x1080, 128, 0);
  mailbox_case("mailbox disabled",           128, 0x26, 0, 0x1080, 128, 0);
  mailbox_case("mailbox wrong direction",    128, 0x22, 1, 0x1080, 128, 0);
  mailbox_case("mailbox buffered mode",      128, 0x24, 1, 0x1080, 128, 0);
  mailbox_case("mailboxes overlap",          128, 0x26, 1, 0x1040, 128, 0);
  mailbox_case("mailbox start not of words", 128, 0x26, 1, 0x1082, 128, 0);
  mailbox_case("mailbox over the io copies", 128, 0x26, 1, 0xFDC0, 128, 0);
}

static void process_case(const char *name, uint16_t outputs, uint16_t inputs, uint16_t expect_code)
{
  start(name);
  mailboxes(128);
  process_data(outputs, inputs);
  request(AL_STATE_PREOP);
  request(AL_STATE_SAFEOP);
  if (expect_code == 0) {
    CHECK(fake_al_status() == AL_STATE_SAFEOP, "status 0x%04x", fake_al_status());
  } else {
    CHECK(fake_al_status() == (AL_STATE_PREOP | AL_ERROR), "status 0x%04x", fake_al_status());
    CHECK(fake_al_code() == expect_code, "code 0x%04x", fake_al_code());
  }
}

// S5: the process data SyncManagers must hold exactly one record set
static void test_esm_record_lengths(void)
{
  process_case("SM2 length 63",  63, 256, AL_CODE_OUTPUT_CONFIG);
  process_case("SM2 length 64",  64, 256, 0);
  process_case("SM2 length 65",  65, 256, AL_CODE_OUTPUT_CONFIG);
  process_case("SM3 length 255", 64, 255, AL_CODE_INPUT_CONFIG);
  process_case("SM3 length 256", 64, 256, 0);
  process_case("SM3 length 257", 64, 257, AL_CODE_INPUT_CONFIG);

  start("SM2 with the master reading");
  mailboxes(128);
  process_data(64, 256);
  fake_sm_config(2, 0x1400, 64, 0x20, 1);
  request(AL_STATE_PREOP);
  CHECK(request(AL_STATE_SAFEOP) == (AL_STATE_PREOP | AL_ERROR), "status 0x%04x", fake_al_status());
  CHECK(fake_al_code() == AL_CODE_OUTPUT_CONFIG, "code 0x%04x", fake_al_code());

  start("SM3 in mailbox mode");
  mailboxes(128);
  process_data(64, 256);
  fake_sm_config(3, 0x1600, 256, 0x22, 1);
  request(AL_STATE_PREOP);
  CHECK(request(AL_STATE_SAFEOP) == (AL_STATE_PREOP | AL_ERROR), "status 0x%04x", fake_al_status());
  CHECK(fake_al_code() == AL_CODE_INPUT_CONFIG, "code 0x%04x", fake_al_code());

  start("SM2 buffers overlap SM3");
  mailboxes(128);
  fake_sm_config(2, 0x1400, 64, 0x64, 1);
  fake_sm_config(3, 0x1480, 256, 0x20, 1);
  request(AL_STATE_PREOP);
  CHECK(request(AL_STATE_SAFEOP) == (AL_STATE_PREOP | AL_ERROR), "status 0x%04x", fake_al_status());
  CHECK(fake_al_code() == AL_CODE_INPUT_CONFIG, "code 0x%04x", fake_al_code());
}

static void test_esm_outputs_and_watchdog(void)
{
  start("SAFE-OP to OP needs an SM2 completion");
  mailboxes(128);
  process_data(64, 256);
  fake_pd_watchdog(1);
  fake_outputs_applied();
  request(AL_STATE_PREOP);
  request(AL_STATE_SAFEOP);
  CHECK(request(AL_STATE_OP) == (AL_STATE_SAFEOP | AL_ERROR), "status 0x%04x", fake_al_status());
  CHECK(fake_al_code() == AL_CODE_NO_OUTPUTS, "code 0x%04x", fake_al_code());
  fake_outputs_applied();
  poll(1);
  CHECK(request(AL_STATE_OP | AL_ERROR) == AL_STATE_OP, "status 0x%04x", fake_al_status());

  start("SAFE-OP to OP with the watchdog expired");
  mailboxes(128);
  process_data(64, 256);
  request(AL_STATE_PREOP);
  request(AL_STATE_SAFEOP);
  fake_outputs_applied();
  CHECK(request(AL_STATE_OP) == (AL_STATE_SAFEOP | AL_ERROR), "status 0x%04x", fake_al_status());
  CHECK(fake_al_code() == AL_CODE_PD_WATCHDOG, "code 0x%04x", fake_al_code());

  // S1: after a trip OP is never written again until a new entry into OP
  start("process data watchdog in OP");
  reach_op();
  fake_pd_watchdog(0);
  poll(2);
  CHECK(fake_al_status() == (AL_STATE_SAFEOP | AL_ERROR), "status 0x%04x", fake_al_status());
  CHECK(fake_al_code() == AL_CODE_PD_WATCHDOG, "code 0x%04x", fake_al_code());
  fake_pd_watchdog(1);
  CHECK(request(AL_STATE_OP) == (AL_STATE_SAFEOP | AL_ERROR), "OP without acknowledge acted");
  CHECK(fake_al_status_op_writes() == 1, "OP written %u times", fake_al_status_op_writes());
  CHECK(request(AL_STATE_OP | AL_ERROR) == (AL_STATE_SAFEOP | AL_ERROR), "OP without a completion since the trip");
  CHECK(fake_al_code() == AL_CODE_NO_OUTPUTS, "code 0x%04x", fake_al_code());
  fake_outputs_applied();
  poll(1);
  CHECK(request(AL_STATE_OP | AL_ERROR) == AL_STATE_OP, "status 0x%04x", fake_al_status());
  CHECK(fake_al_status_op_writes() == 2, "OP written %u times", fake_al_status_op_writes());

  start("refusal in OP leaves OP");
  reach_op();
  CHECK(request(AL_STATE_BOOT) == (AL_STATE_SAFEOP | AL_ERROR), "status 0x%04x", fake_al_status());
  CHECK(fake_al_code() == AL_CODE_INVALID_CHANGE, "code 0x%04x", fake_al_code());
  CHECK(fake_al_status_op_writes() == 1, "OP written %u times", fake_al_status_op_writes());

  start("PDO assignment cleared");
  mailboxes(128);
  process_data(64, 256);
  request(AL_STATE_PREOP);
  CHECK(download_u32(0x1C12, 0, 0, 1) == 0, "1C12:00 = 0 refused");
  CHECK(request(AL_STATE_SAFEOP) == (AL_STATE_PREOP | AL_ERROR), "status 0x%04x", fake_al_status());
  CHECK(fake_al_code() == AL_CODE_OUTPUT_CONFIG, "code 0x%04x", fake_al_code());
  CHECK(download_u32(0x1C12, 1, 0x1600, 2) == 0, "1C12:01 = 0x1600 refused");
  CHECK(download_u32(0x1C12, 0, 1, 1) == 0, "1C12:00 = 1 refused");
  CHECK(request(AL_STATE_SAFEOP | AL_ERROR) == AL_STATE_SAFEOP, "status 0x%04x", fake_al_status());
}

// ============================================================================
// SII EEPROM load
// ============================================================================

static uint32_t image32(const uint8_t *image, unsigned word)
{
  return le32(image + 2 * word);
}

static void test_sii(void)
{
  uint8_t *image;
  uint32_t value;

  start("SII load when offered");
  CHECK(fake_eeprom_load(sii_path), "cannot read %s", sii_path);
  image = fake_eeprom();
  image[0x1C] = 0x78; image[0x1D] = 0x56; image[0x1E] = 0x34; image[0x1F] = 0x12;   // serial
  poll(5);
  CHECK(sii_phase() == SII_WAIT_OFFER, "phase %d before the offer", sii_phase());
  fake_eeprom_offer(1);
  poll(40);
  CHECK(sii_phase() == SII_LOADED, "phase %d", sii_phase());
  CHECK(!fake_eeprom_pdi_access(), "EEPROM not handed back");
  CHECK(fake_eeprom_commands() == 4, "%u commands", fake_eeprom_commands());
  CHECK((fake_peek32(0x0010) >> 16) == (uint32_t)(image[8] | image[9] << 8), "alias 0x%08x",
        fake_peek32(0x0010));
  CHECK((fake_peek32(0x0980) >> 16) == (uint32_t)(image[4] | image[5] << 8), "pulse length 0x%08x",
        fake_peek32(0x0980));
  CHECK((fake_peek32(0x0980) >> 16) == 1000, "pulse length of the source 0x%08x", fake_peek32(0x0980));
  for (unsigned i = 0; i < 4; i++) {
    CHECK(sii_identity(i) == image32(image, 8 + 2 * i), "identity %u = 0x%08x", i, sii_identity(i));
  }
  CHECK(sii_identity(3) == 0x12345678u, "serial 0x%08x", sii_identity(3));
  mailboxes(128);
  request(AL_STATE_PREOP);
  CHECK(upload_u32(0x1018, 2, &value) == 0 && value == image32(image, 10), "1018:02 = 0x%08x", value);
  CHECK(upload_u32(0x1018, 4, &value) == 0 && value == 0x12345678u, "1018:04 = 0x%08x", value);
  CHECK(fake_violations() == 0, "violation: %s", fake_last_violation());

  start("SII never offered");
  fake_eeprom_load(sii_path);
  mailboxes(128);
  request(AL_STATE_PREOP);
  CHECK(fake_al_status() == AL_STATE_PREOP, "status 0x%04x", fake_al_status());
  CHECK(upload_u32(0x1018, 1, &value) == 0 && value == 0, "1018:01 = 0x%08x", value);
  CHECK(upload_u32(0x1018, 2, &value) == 0 && value == 0, "1018:02 = 0x%08x", value);
  CHECK(sii_phase() == SII_WAIT_OFFER, "phase %d", sii_phase());

  start("SII without acknowledge");
  fake_eeprom_load(sii_path);
  fake_eeprom_faults(1, 0);
  fake_eeprom_offer(1);
  poll(40);
  CHECK(sii_phase() == SII_FAILED, "phase %d", sii_phase());
  CHECK(fake_eeprom_commands() == SII_TRIES, "%u commands", fake_eeprom_commands());
  CHECK(!fake_eeprom_pdi_access(), "EEPROM not handed back");
  CHECK(sii_identity(0) == 0 && sii_identity(1) == 0, "identity loaded");
  CHECK((fake_peek32(0x0980) >> 16) == 0, "pulse length written");

  start("SII busy for long");
  fake_eeprom_load(sii_path);
  fake_eeprom_faults(0, 50);
  fake_eeprom_offer(1);
  poll(400);
  CHECK(sii_phase() == SII_LOADED, "phase %d", sii_phase());
  CHECK(fake_eeprom_commands() == 4, "%u commands", fake_eeprom_commands());

  start("SII busy past the timeout");
  fake_eeprom_load(sii_path);
  fake_eeprom_faults(0, 100000);
  fake_eeprom_offer(1);
  poll(50000);
  CHECK(sii_phase() == SII_FAILED, "phase %d", sii_phase());
  CHECK(!fake_eeprom_pdi_access(), "EEPROM not handed back");

  start("SII checksum wrong");
  fake_eeprom_load(sii_path);
  fake_eeprom()[8] ^= 1;
  fake_eeprom_offer(1);
  poll(40);
  CHECK(sii_phase() == SII_FAILED, "phase %d", sii_phase());
  CHECK((fake_peek32(0x0010) >> 16) == 0, "alias written");

  start("SII taken back by the master");
  fake_eeprom_load(sii_path);
  fake_eeprom_faults(0, 20);
  fake_eeprom_offer(1);
  poll(3);
  fake_eeprom_offer(0);
  poll(5);
  CHECK(sii_phase() == SII_WAIT_OFFER, "phase %d", sii_phase());
  CHECK(!fake_eeprom_pdi_access(), "PDI access kept");
  fake_eeprom_offer(1);
  poll(200);
  CHECK(sii_phase() == SII_LOADED, "phase %d after the second offer", sii_phase());
}

// ============================================================================
// CoE SDO server
// ============================================================================

static void enter_preop(uint16_t mailbox_length)
{
  mailboxes(mailbox_length);
  process_data(64, 256);
  request(AL_STATE_PREOP);
}

static void test_sdo_upload(void)
{
  uint8_t  value[OD_MAX_SIZE];
  uint32_t size;
  uint32_t number;
  unsigned segments;

  start("SDO expedited upload");
  enter_preop(128);
  CHECK(upload_u32(0x1000, 0, &number) == 0 && number == 0x00001389u, "1000 = 0x%08x", number);
  CHECK(upload_u32(0x1C00, 0, &number) == 0 && (number & 0xFF) == 4, "1C00:00 = %u", number);
  CHECK(upload_u32(0x1C00, 3, &number) == 0 && (number & 0xFF) == 3, "1C00:03 = %u", number);
  CHECK(upload_u32(0x1C12, 1, &number) == 0 && (number & 0xFFFF) == 0x1600, "1C12:01 = 0x%x", number);
  CHECK(upload_u32(0x1C13, 1, &number) == 0 && (number & 0xFFFF) == 0x1A00, "1C13:01 = 0x%x", number);
  CHECK(upload_u32(0x1C32, 4, &number) == 0 && (number & 0xFFFF) == 5, "1C32:04 = 0x%x", number);
  CHECK(upload_u32(0x1001, 0, &number) == 0 && (number & 0xFF) == 0, "1001 = %u", number);
  CHECK(upload(0x1009, 0, value, &size, &segments) == 0 && size == 1 && value[0] == '1', "1009");

  start("SDO normal upload");
  enter_preop(128);
  CHECK(upload(0x1008, 0, value, &size, &segments) == 0, "1008 aborted");
  CHECK(size == 8 && memcmp(value, "floe-esc", 8) == 0 && segments == 0, "1008 size %u", size);
  fake_poke32(ESC_INPUT_COPY + 16 * 5 + 8, 0x44332211u);
  fake_poke32(ESC_INPUT_COPY + 16 * 5 + 12, 0x07A50355u);
  CHECK(upload(0x6005, 3, value, &size, &segments) == 0 && size == 5, "6005:03 size %u", size);
  CHECK(le32(value) == 0x44332211u && value[4] == 0x55, "6005:03 value");
  CHECK(upload_u32(0x6005, 4, &number) == 0 && (number & 0xFF) == 0x03, "6005:04 = 0x%x", number);
  CHECK(upload_u32(0x6005, 5, &number) == 0 && (number & 0xFF) == 1, "6005:05 = 0x%x", number);
  CHECK(upload_u32(0x6005, 6, &number) == 0 && (number & 0xFF) == 0, "6005:06 = 0x%x", number);
  CHECK(upload_u32(0x6005, 10, &number) == 0 && (number & 0xFF) == 1, "6005:0A = 0x%x", number);
  CHECK(upload_u32(0x6005, 12, &number) == 0 && (number & 0xFF) == 7, "6005:0C = 0x%x", number);
  fake_poke32(ESC_OUTPUT_COPY + 4 * 15, 0x00002A05u);
  CHECK(upload_u32(0x700F, 1, &number) == 0 && (number & 0xFF) == 1, "700F:01 = 0x%x", number);
  CHECK(upload_u32(0x700F, 2, &number) == 0 && (number & 0xFF) == 0, "700F:02 = 0x%x", number);
  CHECK(upload_u32(0x700F, 3, &number) == 0 && (number & 0xFF) == 1, "700F:03 = 0x%x", number);
  CHECK(upload_u32(0x700F, 4, &number) == 0 && (number & 0xFF) == 0x2A, "700F:04 = 0x%x", number);

  start("SDO segmented upload");
  enter_preop(128);
  CHECK(upload(0x2000, 0, value, &size, &segments) == 0, "2000 aborted");
  CHECK(size > 240 && segments == 2, "2000 size %u in %u segments", size, segments);
  CHECK(memcmp(value, "floe-esc EtherCAT encoder terminal", 34) == 0, "2000 text");

  start("SDO segments shorter than 7 bytes");
  enter_preop(32);
  for (unsigned i = 0; i < 42; i++) value[i] = (uint8_t)('A' + i % 26);
  CHECK(download(0x2000, 0, value, 42, DOWNLOAD_NORMAL, &segments) == 0 && segments == 2, "42 bytes");
  memset(value + 100, 0, 42);
  CHECK(upload(0x2000, 0, value + 100, &size, &segments) == 0 && size == 42 && segments == 2,
        "42 back, %u bytes in %u segments", size, segments);
  CHECK(memcmp(value, value + 100, 42) == 0, "42 bytes differ");
}

static void test_pdo_mapping(void)
{
  uint32_t number;
  const uint8_t *image;
  unsigned offset;
  int      match = 1;

  start("PDO mapping against the SII image");
  fake_eeprom_load(sii_path);
  image = fake_eeprom();
  enter_preop(128);
  CHECK(upload_u32(0x1600, 0, &number) == 0 && (number & 0xFF) == 96, "1600:00 = %u", number);
  CHECK(upload_u32(0x1A00, 0, &number) == 0 && (number & 0xFF) == 208, "1A00:00 = %u", number);
  CHECK(upload_u32(0x1A00, 1, &number) == 0 && number == 0x60000120u, "1A00:01 = 0x%08x", number);
  CHECK(upload_u32(0x1A00, 208, &number) == 0 && number == 0x600F0C08u, "1A00:D0 = 0x%08x", number);
  CHECK(upload_u32(0x1600, 4, &number) == 0 && number == 0x00000005u, "1600:04 = 0x%08x", number);
  CHECK(upload_u32(0x1600, 96, &number) == 0 && number == 0x00000010u, "1600:60 = 0x%08x", number);
  CHECK(upload_u32(0x1600, 97, &number) == SDO_ABORT_NO_SUBINDEX, "1600:61 present");

  // Walk the categories to the PDO entries of the image
  for (offset = 0x80; offset < 4096 && le32(image + offset) != 0xFFFFu; ) {
    unsigned type  = image[offset] | image[offset + 1] << 8;
    unsigned words = image[offset + 2] | image[offset + 3] << 8;
    if (type == 50 || type == 51) {
      const uint8_t *pdo = image + offset + 4;
      uint16_t       index = type == 50 ? 0x1A00 : 0x1600;
      for (unsigned e = 0; e < pdo[2]; e++) {
        const uint8_t *entry = pdo + 8 + 8 * e;
        uint32_t expect = (uint32_t)(entry[0] | entry[1] << 8) << 16 | (uint32_t)entry[2] << 8 | entry[5];
        if (upload_u32(index, (uint8_t)(e + 1), &number) != 0 || number != expect) match = 0;
      }
    }
    if (type == 0xFFFF) break;
    offset += 4 + 2 * words;
  }
  CHECK(match, "mapping objects differ from the SII PDO categories");
}

static void test_sdo_download(void)
{
  uint8_t  value[OD_MAX_SIZE];
  uint8_t  back[OD_MAX_SIZE];
  uint32_t size;
  uint32_t number;
  unsigned segments;

  start("SDO expedited download");
  enter_preop(128);
  CHECK(download_u32(0x1C32, 2, 1000000, 4) == 0, "1C32:02 refused");
  CHECK(upload_u32(0x1C32, 2, &number) == 0 && number == 1000000, "1C32:02 = %u", number);
  CHECK(upload_u32(0x1C33, 2, &number) == 0 && number == 1000000, "1C33:02 = %u", number);
  for (uint32_t length = 1; length <= 4; length++) {
    memcpy(value, "wxyz", 4);
    CHECK(download(0x2000, 0, value, length, DOWNLOAD_EXPEDITED, &segments) == 0, "2000 of %u refused", length);
    CHECK(upload(0x2000, 0, back, &size, &segments) == 0 && size == length && memcmp(back, value, length) == 0,
          "2000 of %u read back with %u bytes", length, size);
  }

  start("SDO normal download");
  enter_preop(128);
  for (unsigned i = 0; i < 112; i++) value[i] = (uint8_t)('a' + i % 26);
  CHECK(download_u32(0x1C32, 2, 0, 4) == 0, "1C32:02 = 0 refused");
  CHECK(download(0x2000, 0, value, 5, DOWNLOAD_NORMAL, &segments) == 0 && segments == 0, "5 bytes");
  CHECK(upload(0x2000, 0, back, &size, &segments) == 0 && size == 5 && memcmp(back, value, 5) == 0, "5 back");
  CHECK(download(0x2000, 0, value, 112, DOWNLOAD_NORMAL, &segments) == 0 && segments == 0, "112 bytes");
  CHECK(upload(0x2000, 0, back, &size, &segments) == 0 && size == 112 && memcmp(back, value, 112) == 0,
        "112 back, %u bytes", size);
  CHECK(download(0x1C32, 2, (const uint8_t *)"\x40\x42\x0F\x00", 4, DOWNLOAD_NORMAL, &segments) == 0, "1C32:02 normal");
  CHECK(upload_u32(0x1C32, 2, &number) == 0 && number == 1000000, "1C32:02 = %u", number);

  start("SDO segmented download");
  enter_preop(128);
  for (unsigned i = 0; i < OD_MAX_SIZE; i++) value[i] = (uint8_t)(' ' + i % 90);
  CHECK(download(0x2000, 0, value, OD_MAX_SIZE, DOWNLOAD_NORMAL, &segments) == 0, "512 bytes refused");
  CHECK(segments == 4, "%u segments", segments);
  CHECK(upload(0x2000, 0, back, &size, &segments) == 0 && size == OD_MAX_SIZE
        && memcmp(back, value, OD_MAX_SIZE) == 0, "512 back, %u bytes", size);
  CHECK(download(0x2000, 0, value, 115, DOWNLOAD_NORMAL, &segments) == 0 && segments == 1, "115 bytes");
  CHECK(upload(0x2000, 0, back, &size, &segments) == 0 && size == 115 && memcmp(back, value, 115) == 0,
        "115 back, %u bytes", size);
  CHECK(download(0x2000, 0, value, 231, DOWNLOAD_NORMAL, &segments) == 0 && segments == 1, "231 bytes");
  CHECK(download(0x2000, 0, value, 232, DOWNLOAD_NORMAL, &segments) == 0 && segments == 2, "232 bytes");
  CHECK(upload(0x2000, 0, back, &size, &segments) == 0 && size == 232 && memcmp(back, value, 232) == 0,
        "232 back, %u bytes", size);
  CHECK(fake_violations() == 0, "violation: %s", fake_last_violation());
}

static uint32_t raw_abort(const uint8_t *bytes, uint16_t length)
{
  uint8_t reply[256];
  int     size = sdo(bytes, length, reply);

  if (size < 10 || reply[2] != 0x80) return 0;
  return le32(reply + 6);
}

static void test_sdo_aborts(void)
{
  uint8_t  value[OD_MAX_SIZE + 1] = {0};
  unsigned segments;
  uint32_t number;

  start("SDO aborts");
  enter_preop(128);
  CHECK(upload_u32(0x1234, 0, &number) == SDO_ABORT_NO_OBJECT, "missing object");
  CHECK(upload_u32(0x6010, 1, &number) == SDO_ABORT_NO_OBJECT, "channel 16");
  CHECK(upload_u32(0x1018, 5, &number) == SDO_ABORT_NO_SUBINDEX, "1018:05");
  CHECK(upload_u32(0x1C32, 3, &number) == SDO_ABORT_NO_SUBINDEX, "1C32:03");
  CHECK(download_u32(0x1000, 0, 1, 4) == SDO_ABORT_READ_ONLY, "write 1000");
  CHECK(download_u32(0x6000, 1, 1, 4) == SDO_ABORT_READ_ONLY, "write 6000:01");
  CHECK(download_u32(0x1C32, 2, 1, 2) == SDO_ABORT_TOO_SHORT, "1C32:02 of 2 bytes");
  CHECK(download(0x1C32, 2, value, 5, DOWNLOAD_NORMAL, &segments) == SDO_ABORT_TOO_LONG, "1C32:02 of 5");
  CHECK(download(0x2000, 0, value, OD_MAX_SIZE + 1, DOWNLOAD_NORMAL, &segments) == SDO_ABORT_TOO_LONG,
        "2000 of 513 bytes");
  CHECK(download_u32(0x1C12, 1, 0x1601, 2) == SDO_ABORT_RANGE, "1C12:01 = 0x1601");
  CHECK(download_u32(0x1C13, 0, 2, 1) == SDO_ABORT_RANGE, "1C13:00 = 2");

  {
    const uint8_t segment_without_transfer[8] = {0x00, 1, 2, 3, 4, 5, 6, 7};
    const uint8_t upload_segment_without[8]   = {0x60, 0, 0, 0, 0, 0, 0, 0};
    const uint8_t block_upload[8]             = {0xA0, 0x00, 0x10, 0, 0, 0, 0, 0};
    const uint8_t complete_access[8]          = {0x50, 0x18, 0x10, 0, 0, 0, 0, 0};
    CHECK(raw_abort(segment_without_transfer, 8) == SDO_ABORT_COMMAND, "segment without transfer");
    CHECK(raw_abort(upload_segment_without, 8) == SDO_ABORT_COMMAND, "upload segment without transfer");
    CHECK(raw_abort(block_upload, 8) == SDO_ABORT_COMMAND, "block upload");
    CHECK(raw_abort(complete_access, 8) == SDO_ABORT_UNSUPPORTED, "complete access");
  }

  {
    const uint8_t initiate[8]    = {0x40, 0x00, 0x20, 0, 0, 0, 0, 0};
    const uint8_t wrong_toggle[8] = {0x70, 0, 0, 0, 0, 0, 0, 0};
    uint8_t reply[256];
    CHECK(sdo(initiate, 8, reply) > 10 && reply[2] == 0x41, "2000 upload initiate");
    CHECK(raw_abort(wrong_toggle, 8) == SDO_ABORT_TOGGLE, "upload toggle");
  }

  {
    uint8_t initiate[120] = {0x21, 0x00, 0x20, 0x00, 200, 0, 0, 0};
    uint8_t wrong_toggle[8] = {0x10, 'a', 'b', 'c', 'd', 'e', 'f', 'g'};
    uint8_t reply[256];
    CHECK(sdo(initiate, 120, reply) == 10 && reply[2] == 0x60, "2000 download initiate");
    CHECK(raw_abort(wrong_toggle, 8) == SDO_ABORT_TOGGLE, "download toggle");
  }

  {
    uint8_t initiate[20] = {0x21, 0x00, 0x20, 0x00, 30, 0, 0, 0};
    uint8_t early_last[20] = {0x01};
    uint8_t reply[256];
    CHECK(sdo(initiate, 20, reply) == 10 && reply[2] == 0x60, "2000 download of 30");
    CHECK(raw_abort(early_last, 14) == SDO_ABORT_TOO_SHORT, "last segment too early");
  }

  request(AL_STATE_SAFEOP);
  CHECK(fake_al_status() == AL_STATE_SAFEOP, "status 0x%04x", fake_al_status());
  CHECK(download_u32(0x1C32, 2, 500000, 4) == SDO_ABORT_STATE, "1C32:02 in SAFE-OP");
  CHECK(download_u32(0x1C12, 0, 0, 1) == SDO_ABORT_STATE, "1C12:00 in SAFE-OP");
  CHECK(download(0x2000, 0, (const uint8_t *)"safe", 4, DOWNLOAD_EXPEDITED, &segments) == 0, "2000 in SAFE-OP");
}

static void test_mailbox(void)
{
  uint8_t  reply[256];
  uint8_t  type = 0xFF;
  uint8_t  message[128] = {0};
  uint8_t  answer[128];
  const uint8_t soe[4] = {0, 0, 0, 0};
  const uint8_t emergency[10] = {0x00, 0x10};
  const uint8_t upload_request[10] = {0x00, 0x20, 0x40, 0x00, 0x10, 0, 0, 0, 0, 0};
  int      length;

  start("mailbox error replies");
  enter_preop(128);
  length = exchange(soe, 4, 5, reply, &type);
  CHECK(length == 4 && type == 0 && reply[0] == 1 && reply[2] == MAILBOX_ERR_PROTOCOL, "SoE: %d type %u", length, type);
  length = exchange(emergency, 10, MAILBOX_TYPE_COE, reply, &type);
  CHECK(length == 4 && type == 0 && reply[2] == MAILBOX_ERR_SERVICE, "CoE emergency: %d", length);
  length = exchange(upload_request, 6, MAILBOX_TYPE_COE, reply, &type);
  CHECK(length == 4 && type == 0 && reply[2] == MAILBOX_ERR_TOO_SHORT, "short SDO: %d", length);
  length = exchange(upload_request, 123, MAILBOX_TYPE_COE, reply, &type);
  CHECK(length == 4 && type == 0 && reply[2] == MAILBOX_ERR_INVALID_SIZE, "length past the mailbox: %d", length);

  start("mailbox counter repeat is dropped");
  enter_preop(128);
  message[0] = 10;
  message[5] = 0x13;
  memcpy(message + 6, upload_request, 10);
  CHECK(fake_mailbox_write(message, 128), "first write");
  poll(3);
  CHECK(fake_mailbox_read(answer) && answer[6 + 2] == 0x43, "first reply");
  CHECK(((answer[5] >> 4) & 7u) == 1, "reply counter %u", (answer[5] >> 4) & 7u);
  CHECK(fake_mailbox_write(message, 128), "second write");
  poll(3);
  CHECK(!fake_mailbox_read(answer), "repeated counter answered");
  message[5] = 0x23;
  CHECK(fake_mailbox_write(message, 128), "third write");
  poll(3);
  CHECK(fake_mailbox_read(answer) && ((answer[5] >> 4) & 7u) == 2, "reply counter after a new request");

  start("mailbox repeat request");
  enter_preop(128);
  message[5] = 0x13;
  CHECK(fake_mailbox_write(message, 128), "write");
  poll(3);
  CHECK(fake_mailbox_read(answer), "reply");
  fake_repeat_toggle();
  poll(2);
  CHECK(fake_repeat_acknowledged(), "repeat not acknowledged");
  memset(reply, 0, sizeof reply);
  CHECK(fake_mailbox_read(reply) && memcmp(reply, answer, 128) == 0, "last reply not repeated");

  start("mailbox reply waits for the master");
  enter_preop(128);
  message[5] = 0x13;
  fake_mailbox_write(message, 128);
  poll(3);
  message[5] = 0x23;
  fake_mailbox_write(message, 128);
  poll(3);
  CHECK(fake_mailbox_read(answer) && ((answer[5] >> 4) & 7u) == 1, "first reply");
  poll(3);
  CHECK(fake_mailbox_read(answer) && ((answer[5] >> 4) & 7u) == 2, "second reply");

  start("no mailbox service in INIT");
  mailboxes(128);
  message[5] = 0x13;
  fake_mailbox_write(message, 128);
  poll(5);
  CHECK(!fake_mailbox_read(answer), "answered in INIT");
  CHECK(fake_violations() == 0, "violation: %s", fake_last_violation());
}

// ============================================================================
// Reset of clk_core alone
// ============================================================================

#define DEVICE_TYPE_VALUE  0x00001389u
#define TEST_ALIAS         0x0A5Cu

// The image with a nonzero station alias and its checksum made good again
static void load_image_with_alias(void)
{
  uint8_t *image = fake_eeprom();
  uint8_t  crc = 0xFF;

  fake_eeprom_load(sii_path);
  image[8] = (uint8_t)TEST_ALIAS;
  image[9] = (uint8_t)(TEST_ALIAS >> 8);
  for (unsigned i = 0; i < 14; i++) {
    crc ^= image[i];
    for (unsigned bit = 0; bit < 8; bit++) crc = (uint8_t)((crc & 0x80u) ? (unsigned)(crc << 1) ^ 0x07u : (unsigned)(crc << 1));
  }
  image[14] = crc;
}

static void start_loaded(const char *name)
{
  start(name);
  load_image_with_alias();
  fake_eeprom_offer(1);
  poll(40);
}

// What a master does after the reset: mailboxes, PRE-OP and an SDO upload
static void check_restarted(const char *what)
{
  uint32_t value = 0;

  CHECK(fake_al_status() == AL_STATE_INIT && fake_al_code() == 0, "%s: status 0x%04x code 0x%04x", what,
        fake_al_status(), fake_al_code());
  CHECK((fake_peek32(ESC_STATION_ALIAS & ~3u) >> 16) == TEST_ALIAS, "%s: alias 0x%08x", what,
        fake_peek32(ESC_STATION_ALIAS & ~3u));
  CHECK((fake_peek32(ESC_DC_PULSE_LENGTH & ~3u) >> 16) == 1000, "%s: pulse length 0x%08x", what,
        fake_peek32(ESC_DC_PULSE_LENGTH & ~3u));

  mailboxes(128);
  CHECK(request(AL_STATE_PREOP) == AL_STATE_PREOP, "%s: PRE-OP 0x%04x code 0x%04x", what, fake_al_status(),
        fake_al_code());
  master_counter = 0;
  CHECK(upload_u32(0x1000, 0, &value) == 0 && value == DEVICE_TYPE_VALUE, "%s: 1000:00 = 0x%08x", what, value);
  CHECK(fake_violations() == 0, "%s: violation: %s", what, fake_last_violation());
}

static void test_core_reset(void)
{
  static const uint8_t states[] = {AL_STATE_INIT, AL_STATE_PREOP, AL_STATE_OP};
  uint8_t  message[128] = {0};
  uint8_t  answer[128];
  uint32_t value;
  char     name[96];

  // As cpu_core_reset runs it: PRE-OP asked first, then INIT and PRE-OP
  start_loaded("core reset held over several passes in PRE-OP");
  CHECK(sii_phase() == SII_LOADED, "phase %d", sii_phase());
  enter_preop(128);
  CHECK(upload_u32(0x1000, 0, &value) == 0, "upload before the reset");
  fake_core_reset(1);
  poll(5);
  fake_core_reset(0);
  poll(3);
  CHECK(fake_al_status() == AL_STATE_INIT, "status 0x%04x after the reset", fake_al_status());
  CHECK((fake_peek32(ESC_STATION_ALIAS & ~3u) >> 16) == TEST_ALIAS, "alias not written again");
  mailboxes(128);
  CHECK(request(AL_STATE_PREOP) == AL_STATE_PREOP, "PRE-OP after the reset 0x%04x", fake_al_status());
  CHECK(request(AL_STATE_INIT) == AL_STATE_INIT, "INIT after the reset 0x%04x", fake_al_status());
  check_restarted("held reset");

  // A reset shorter than a pass, at every access of a few passes, with a
  // mailbox request in flight so that it also meets the buffer accesses
  for (unsigned s = 0; s < sizeof states; s++) {
    for (unsigned refused = 0; refused <= 3; refused++) {
      // Wholly between two accesses it shows only in AL status, so INIT has
      // nothing to see it by
      if (refused == 0 && states[s] == AL_STATE_INIT) continue;
      for (unsigned after = 0; after < 48; after++) {
        snprintf(name, sizeof name, "short core reset in state %u, %u refused after %u accesses",
                 states[s], refused, after);
        start_loaded(name);
        if (states[s] == AL_STATE_PREOP) enter_preop(128);
        if (states[s] == AL_STATE_OP) reach_op();
        if (states[s] != AL_STATE_INIT) {
          message[0] = 10;
          message[5] = 0x13;
          message[6] = 0x00;
          message[7] = 0x20;
          message[8] = 0x40;
          message[9] = 0x00;
          message[10] = 0x10;
          fake_mailbox_write(message, 128);
        }
        fake_core_reset_short(after, refused);
        for (unsigned pass = 0; pass < 64 && fake_core_reset_waiting(); pass++) {
          poll(1);
          fake_mailbox_read(answer);
        }
        poll(4);
        CHECK(!fake_core_reset_waiting(), "%s: the reset never came", name);
        check_restarted(name);
      }
    }
  }
}

int main(int argc, char **argv)
{
  if (argc != 2) {
    fprintf(stderr, "usage: %s sii_eeprom.hex\n", argv[0]);
    return 2;
  }
  sii_path = argv[1];
  if (!fake_eeprom_load(sii_path)) {
    printf("FAIL cannot read the SII image %s\n", sii_path);
    return 1;
  }

  test_esm_basic();
  test_esm_refusals();
  test_esm_mailbox_checks();
  test_esm_record_lengths();
  test_esm_outputs_and_watchdog();
  test_sii();
  test_sdo_upload();
  test_pdo_mapping();
  test_sdo_download();
  test_sdo_aborts();
  test_mailbox();
  test_core_reset();

  printf("%s fw-test: %u checks passed, %u failed\n", failed ? "FAIL" : "ok  ", passed, failed);
  return failed ? 1 : 0;
}
