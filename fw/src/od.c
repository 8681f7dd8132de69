// ============================================================================
// od.c
// Object dictionary
// ============================================================================

#include "od.h"
#include "esc.h"
#include "esm.h"
#include "sii.h"

#include <string.h>

#define CHANNELS          16u

#define TYPE_BOOLEAN      0x0001u
#define TYPE_UNSIGNED8    0x0005u
#define TYPE_UNSIGNED16   0x0006u
#define TYPE_UNSIGNED32   0x0007u
#define TYPE_STRING       0x0009u
#define TYPE_UNSIGNED40   0x0018u

#define ACCESS_READ       0x01u
#define ACCESS_WRITE      0x02u      // PRE-OP, SAFE-OP and OP
#define ACCESS_WRITE_PREOP 0x04u     // PRE-OP only

#define DEVICE_TYPE       0x00001389u
#define SYNC_TYPES        0x0005u    // free run, DC SYNC0

struct entry {
  uint16_t       type;
  uint8_t        access;
  uint16_t       size;
  uint16_t       capacity;
  uint32_t       value;
  const uint8_t *bytes;              // strings and UNSIGNED40, else value
};

struct mapping {
  uint8_t subindex;                  // 0 for a gap
  uint8_t bits;
};

static const char device_name[]      = "floe-esc";
static const char hardware_version[] = "1";
static const char software_version[] = "1.0";

// Record layouts of the output and input records of one channel
static const struct mapping output_map[] = {
  {1, 1}, {2, 1}, {3, 1}, {0, 5}, {4, 8}, {0, 16},
};

static const struct mapping input_map[] = {
  {1, 32}, {2, 32}, {3, 40}, {4, 8}, {5, 1}, {6, 1}, {7, 1}, {8, 1}, {9, 1}, {10, 1}, {11, 1},
  {0, 1}, {12, 8},
};

#define OUTPUT_ENTRIES (sizeof output_map / sizeof output_map[0])
#define INPUT_ENTRIES  (sizeof input_map / sizeof input_map[0])

// ============================================================================
// Values kept in RAM
// ============================================================================

#define LABEL_TEXT \
  "floe-esc EtherCAT encoder terminal with sixteen channels. Each channel " \
  "counts quadrature inputs A and B, latches the count and the system time " \
  "on every rising edge of Z and drives one output. The inputs of channel c " \
  "are object 0x6000 + c and its outputs are object 0x7000 + c. This label " \
  "is kept in RAM and returns to this text at every CPU reset."

static uint8_t  pdo_assigned[2] = {1, 1};
static uint32_t cycle_time;
static char     label[OD_MAX_SIZE] = LABEL_TEXT;
static uint16_t label_length = sizeof LABEL_TEXT - 1;

static uint8_t  scratch[8];

// ============================================================================
// Lookup
// ============================================================================

static uint32_t number(struct entry *entry, uint16_t type, uint8_t access, uint32_t value)
{
  entry->type     = type;
  entry->access   = access;
  entry->size     = type == TYPE_UNSIGNED32 ? 4 : type == TYPE_UNSIGNED16 ? 2 : 1;
  entry->capacity = entry->size;
  entry->value    = value;
  entry->bytes    = 0;
  return 0;
}

static uint32_t text(struct entry *entry, uint8_t access, const char *value, uint16_t size,
                     uint16_t capacity)
{
  entry->type     = TYPE_STRING;
  entry->access   = access;
  entry->size     = size;
  entry->capacity = capacity;
  entry->value    = 0;
  entry->bytes    = (const uint8_t *)value;
  return 0;
}

static uint32_t mapping(struct entry *entry, uint8_t subindex, uint16_t base,
                        const struct mapping *map, unsigned per_channel)
{
  unsigned              position;
  const struct mapping *item;

  if (subindex == 0) return number(entry, TYPE_UNSIGNED8, ACCESS_READ, CHANNELS * per_channel);
  if (subindex > CHANNELS * per_channel) return SDO_ABORT_NO_SUBINDEX;

  position = subindex - 1u;
  item     = &map[position % per_channel];
  if (item->subindex == 0) return number(entry, TYPE_UNSIGNED32, ACCESS_READ, item->bits);
  return number(entry, TYPE_UNSIGNED32, ACCESS_READ,
                (uint32_t)(base + position / per_channel) << 16 | (uint32_t)item->subindex << 8
                | item->bits);
}

static uint32_t sync_parameters(struct entry *entry, uint8_t subindex)
{
  uint32_t activation;

  switch (subindex) {
  case 0:
    return number(entry, TYPE_UNSIGNED8, ACCESS_READ, 10);
  case 1:
    activation = esc_read32(ESC_DC_ACTIVATION) >> 8;
    return number(entry, TYPE_UNSIGNED16, ACCESS_READ, (activation & 3u) == 3u ? 2u : 0u);
  case 2:
    return number(entry, TYPE_UNSIGNED32, ACCESS_READ | ACCESS_WRITE_PREOP, cycle_time);
  case 4:
    return number(entry, TYPE_UNSIGNED16, ACCESS_READ, SYNC_TYPES);
  case 10:
    return number(entry, TYPE_UNSIGNED32, ACCESS_READ, esc_read32(ESC_DC_SYNC0_CYCLE));
  default:
    return SDO_ABORT_NO_SUBINDEX;
  }
}

static uint32_t channel_inputs(struct entry *entry, unsigned channel, uint8_t subindex)
{
  uint16_t base = (uint16_t)(ESC_INPUT_COPY + 16u * channel);
  uint32_t tail;

  switch (subindex) {
  case 0:
    return number(entry, TYPE_UNSIGNED8, ACCESS_READ, 12);
  case 1:
    return number(entry, TYPE_UNSIGNED32, ACCESS_READ, esc_read32(base));
  case 2:
    return number(entry, TYPE_UNSIGNED32, ACCESS_READ, esc_read32((uint16_t)(base + 4u)));
  case 3: {
    uint32_t low = esc_read32((uint16_t)(base + 8u));
    tail = esc_read32((uint16_t)(base + 12u));
    for (unsigned i = 0; i < 4; i++) scratch[i] = (uint8_t)(low >> (8 * i));
    scratch[4]      = (uint8_t)tail;
    entry->type     = TYPE_UNSIGNED40;
    entry->access   = ACCESS_READ;
    entry->size     = 5;
    entry->capacity = 5;
    entry->value    = 0;
    entry->bytes    = scratch;
    return 0;
  }
  default:
    if (subindex > 12) return SDO_ABORT_NO_SUBINDEX;
    tail = esc_read32((uint16_t)(base + 12u));
    if (subindex == 4) return number(entry, TYPE_UNSIGNED8, ACCESS_READ, (tail >> 8) & 0xFFu);
    if (subindex == 12) return number(entry, TYPE_UNSIGNED8, ACCESS_READ, tail >> 24);
    return number(entry, TYPE_BOOLEAN, ACCESS_READ, (tail >> (16 + subindex - 5)) & 1u);
  }
}

static uint32_t channel_outputs(struct entry *entry, unsigned channel, uint8_t subindex)
{
  uint32_t record;

  if (subindex == 0) return number(entry, TYPE_UNSIGNED8, ACCESS_READ, 4);
  if (subindex > 4) return SDO_ABORT_NO_SUBINDEX;
  record = esc_read32((uint16_t)(ESC_OUTPUT_COPY + 4u * channel));
  if (subindex == 4) return number(entry, TYPE_UNSIGNED8, ACCESS_READ, (record >> 8) & 0xFFu);
  return number(entry, TYPE_BOOLEAN, ACCESS_READ, (record >> (subindex - 1)) & 1u);
}

static uint32_t find(uint16_t index, uint8_t subindex, struct entry *entry)
{
  switch (index) {
  case 0x1000:
    return subindex ? SDO_ABORT_NO_SUBINDEX : number(entry, TYPE_UNSIGNED32, ACCESS_READ, DEVICE_TYPE);
  case 0x1001:
    return subindex ? SDO_ABORT_NO_SUBINDEX
                    : number(entry, TYPE_UNSIGNED8, ACCESS_READ, esm_error() ? 1u : 0u);
  case 0x1008:
    return subindex ? SDO_ABORT_NO_SUBINDEX
                    : text(entry, ACCESS_READ, device_name, sizeof device_name - 1, sizeof device_name - 1);
  case 0x1009:
    return subindex ? SDO_ABORT_NO_SUBINDEX
                    : text(entry, ACCESS_READ, hardware_version, sizeof hardware_version - 1,
                           sizeof hardware_version - 1);
  case 0x100A:
    return subindex ? SDO_ABORT_NO_SUBINDEX
                    : text(entry, ACCESS_READ, software_version, sizeof software_version - 1,
                           sizeof software_version - 1);
  case 0x1018:
    if (subindex == 0) return number(entry, TYPE_UNSIGNED8, ACCESS_READ, 4);
    if (subindex > 4) return SDO_ABORT_NO_SUBINDEX;
    return number(entry, TYPE_UNSIGNED32, ACCESS_READ, sii_identity(subindex - 1u));
  case 0x1600:
    return mapping(entry, subindex, 0x7000, output_map, OUTPUT_ENTRIES);
  case 0x1A00:
    return mapping(entry, subindex, 0x6000, input_map, INPUT_ENTRIES);
  case 0x1C00:
    if (subindex > 4) return SDO_ABORT_NO_SUBINDEX;
    return number(entry, TYPE_UNSIGNED8, ACCESS_READ, subindex == 0 ? 4u : subindex);
  case 0x1C12:
  case 0x1C13:
    if (subindex == 0) {
      return number(entry, TYPE_UNSIGNED8, ACCESS_READ | ACCESS_WRITE_PREOP, pdo_assigned[index & 1u]);
    }
    if (subindex > 1) return SDO_ABORT_NO_SUBINDEX;
    return number(entry, TYPE_UNSIGNED16, ACCESS_READ | ACCESS_WRITE_PREOP,
                  index == 0x1C12 ? 0x1600u : 0x1A00u);
  case 0x1C32:
  case 0x1C33:
    return sync_parameters(entry, subindex);
  case 0x2000:
    return subindex ? SDO_ABORT_NO_SUBINDEX
                    : text(entry, ACCESS_READ | ACCESS_WRITE, label, label_length, OD_MAX_SIZE);
  default:
    if (index >= 0x6000 && index < 0x6000 + CHANNELS) return channel_inputs(entry, index - 0x6000u, subindex);
    if (index >= 0x7000 && index < 0x7000 + CHANNELS) return channel_outputs(entry, index - 0x7000u, subindex);
    return SDO_ABORT_NO_OBJECT;
  }
}

// ============================================================================
// Access
// ============================================================================

uint32_t od_read(uint16_t index, uint8_t subindex, uint8_t *data, uint16_t *size)
{
  struct entry entry;
  uint32_t     code = find(index, subindex, &entry);

  if (code != 0) return code;
  if (!(entry.access & ACCESS_READ)) return SDO_ABORT_WRITE_ONLY;

  *size = entry.size;
  if (entry.bytes) {
    memcpy(data, entry.bytes, entry.size);
  } else {
    for (unsigned i = 0; i < entry.size; i++) data[i] = (uint8_t)(entry.value >> (8 * i));
  }
  return 0;
}

uint16_t od_size(uint16_t index, uint8_t subindex)
{
  struct entry entry;

  return find(index, subindex, &entry) == 0 ? entry.size : 0;
}

uint32_t od_write_allowed(uint16_t index, uint8_t subindex, uint32_t size)
{
  struct entry entry;
  uint32_t     code = find(index, subindex, &entry);

  if (code != 0) return code;
  if (!(entry.access & (ACCESS_WRITE | ACCESS_WRITE_PREOP))) return SDO_ABORT_READ_ONLY;
  if ((entry.access & ACCESS_WRITE_PREOP) && esm_state() != AL_STATE_PREOP) return SDO_ABORT_STATE;

  if (entry.type == TYPE_STRING) {
    if (size > entry.capacity) return SDO_ABORT_TOO_LONG;
    if (size == 0) return SDO_ABORT_TOO_SHORT;
  } else {
    if (size > entry.size) return SDO_ABORT_TOO_LONG;
    if (size < entry.size) return SDO_ABORT_TOO_SHORT;
  }
  return 0;
}

uint32_t od_write(uint16_t index, uint8_t subindex, const uint8_t *data, uint16_t size)
{
  uint32_t value = 0;
  uint32_t code  = od_write_allowed(index, subindex, size);

  if (code != 0) return code;
  for (unsigned i = 0; i < size && i < 4; i++) value |= (uint32_t)data[i] << (8 * i);

  switch (index) {
  case 0x1C12:
  case 0x1C13:
    if (subindex == 0) {
      if (value > 1) return SDO_ABORT_RANGE;
      pdo_assigned[index & 1u] = (uint8_t)value;
    } else if (value != (index == 0x1C12 ? 0x1600u : 0x1A00u)) {
      return SDO_ABORT_RANGE;
    }
    return 0;
  case 0x1C32:
  case 0x1C33:
    cycle_time = value;
    return 0;
  case 0x2000:
    memcpy(label, data, size);
    label_length = size;
    return 0;
  default:
    return SDO_ABORT_GENERAL;
  }
}

int od_pdo_assigned(int inputs)
{
  return pdo_assigned[inputs ? 1 : 0] == 1;
}
