// ============================================================================
// sii.c
// SII EEPROM load at start
// ============================================================================

#include "sii.h"
#include "esc.h"

#define SII_READS 4u          // four words per read, words 0 to 15

static uint8_t  phase;
static uint8_t  reads_done;
static uint8_t  tries;
static uint32_t started;
static uint16_t words[4 * SII_READS];
static uint32_t identity[4];

static int pdi_owns(uint32_t interface)
{
  return (interface & 0x0103u) == 0x0101u;
}

static void hand_back(uint8_t next)
{
  esc_write8(ESC_EEPROM_PDI_ACCESS, 0);
  phase = next;
}

static uint8_t crc8(const uint16_t *data, unsigned count)
{
  uint8_t crc = 0xFF;

  for (unsigned i = 0; i < 2 * count; i++) {
    crc ^= (uint8_t)(data[i / 2] >> (8 * (i % 2)));
    for (unsigned bit = 0; bit < 8; bit++) {
      crc = (uint8_t)((crc & 0x80u) ? (unsigned)(crc << 1) ^ 0x07u : (unsigned)(crc << 1));
    }
  }
  return crc;
}

// Nothing is applied unless every read ended well and the checksum holds
static void finish(void)
{
  if (crc8(words, 7) != (uint8_t)words[7]) {
    hand_back(SII_FAILED);
    return;
  }
  esc_write16(ESC_STATION_ALIAS, words[4]);
  esc_write16(ESC_DC_PULSE_LENGTH, words[2]);
  for (unsigned i = 0; i < 4; i++) {
    identity[i] = (uint32_t)words[8 + 2 * i] | (uint32_t)words[9 + 2 * i] << 16;
  }
  hand_back(SII_LOADED);
}

static void failed_try(void)
{
  tries++;
  if (tries >= SII_TRIES) hand_back(SII_FAILED);
  else                    phase = SII_ISSUE;
}

// A reset of clk_core alone returns the alias and the pulse length to their
// reset values, while the loaded image stays in RAM, so they are written again.
void sii_restore(void)
{
  if (phase != SII_LOADED) return;
  esc_write16(ESC_STATION_ALIAS, words[4]);
  esc_write16(ESC_DC_PULSE_LENGTH, words[2]);
}

void sii_init(void)
{
  phase      = SII_WAIT_OFFER;
  reads_done = 0;
  tries      = 0;
  for (unsigned i = 0; i < 4; i++) identity[i] = 0;
}

void sii_poll(void)
{
  uint32_t interface;
  uint32_t low;
  uint32_t high;

  switch (phase) {
  case SII_WAIT_OFFER:
    interface = esc_read32(ESC_EEPROM_CONFIG);
    if ((interface & 3u) == 1u) {
      esc_write8(ESC_EEPROM_PDI_ACCESS, 1);
      reads_done = 0;
      tries      = 0;
      phase      = SII_ISSUE;
    }
    break;

  case SII_ISSUE:
    if (!pdi_owns(esc_read32(ESC_EEPROM_CONFIG))) {
      hand_back(SII_WAIT_OFFER);
      break;
    }
    esc_write32(ESC_EEPROM_ADDRESS, 4u * reads_done);
    esc_write16(ESC_EEPROM_CONTROL, EEPROM_COMMAND_READ);
    started = time_us();
    phase   = SII_BUSY;
    break;

  case SII_BUSY:
    interface = esc_read32(ESC_EEPROM_CONFIG);
    if (!pdi_owns(interface)) {
      hand_back(SII_WAIT_OFFER);
      break;
    }
    if ((interface >> 16) & EEPROM_BUSY) {
      if (time_us() - started > SII_BUSY_TIMEOUT_US) failed_try();
      break;
    }
    if ((interface >> 16) & (EEPROM_COMMAND_ERROR | EEPROM_ENABLE_ERROR)) {
      failed_try();
      break;
    }
    low  = esc_read32(ESC_EEPROM_DATA);
    high = esc_read32(ESC_EEPROM_DATA + 4u);
    words[4 * reads_done + 0] = (uint16_t)low;
    words[4 * reads_done + 1] = (uint16_t)(low >> 16);
    words[4 * reads_done + 2] = (uint16_t)high;
    words[4 * reads_done + 3] = (uint16_t)(high >> 16);
    reads_done++;
    tries = 0;
    if (reads_done == SII_READS) finish();
    else                         phase = SII_ISSUE;
    break;

  default:
    break;
  }
}

int sii_phase(void) { return phase; }

uint32_t sii_identity(unsigned which)
{
  return which < 4 ? identity[which] : 0;
}
