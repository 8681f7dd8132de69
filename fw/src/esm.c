// ============================================================================
// esm.c
// EtherCAT state machine
// ============================================================================

#include "esm.h"
#include "esc.h"
#include "mailbox.h"
#include "od.h"

struct sm_config {
  uint16_t start;
  uint16_t length;
  uint8_t  mode;
  uint8_t  direction;
  uint8_t  enabled;
};

static uint8_t  state;
static uint8_t  error;
static uint16_t code;
static uint16_t applied_base;
static uint8_t  outputs_seen;

// ============================================================================
// SyncManager checks
// ============================================================================

static void sm_read(unsigned n, struct sm_config *config)
{
  uint32_t low  = esc_read32((uint16_t)esc_sm_address(n));
  uint32_t high = esc_read32((uint16_t)(esc_sm_address(n) + 4u));

  config->start     = (uint16_t)low;
  config->length    = (uint16_t)(low >> 16);
  config->mode      = (uint8_t)(high & 3u);
  config->direction = (uint8_t)((high >> 2) & 3u);
  config->enabled   = (uint8_t)(((high >> 16) & 1u) && !((high >> 24) & 1u));
}

// Bytes the SyncManager occupies, three buffers in buffered mode
static uint32_t sm_span(const struct sm_config *config)
{
  return config->mode == SM_MODE_BUFFERED ? 3u * config->length : config->length;
}

static int sm_placed(const struct sm_config *config)
{
  return config->start >= PROCESS_MEMORY_START && (config->start & 3u) == 0
      && config->start + sm_span(config) <= PROCESS_MEMORY_END;
}

static int sm_overlap(const struct sm_config *a, const struct sm_config *b)
{
  return a->start < b->start + sm_span(b) && b->start < a->start + sm_span(a);
}

static int mailbox_valid(const struct sm_config *config, unsigned direction)
{
  return config->enabled && config->mode == SM_MODE_MAILBOX && config->direction == direction
      && config->length >= MAILBOX_MIN_LENGTH && config->length <= MAILBOX_MAX_LENGTH
      && (config->length & 3u) == 0 && sm_placed(config);
}

static uint16_t check_mailboxes(struct sm_config sm[2])
{
  sm_read(0, &sm[0]);
  sm_read(1, &sm[1]);
  if (!mailbox_valid(&sm[0], SM_DIRECTION_WRITE) || !mailbox_valid(&sm[1], SM_DIRECTION_READ)
      || sm_overlap(&sm[0], &sm[1])) {
    return AL_CODE_MAILBOX_CONFIG;
  }
  return AL_CODE_NONE;
}

static int buffer_valid(const struct sm_config *config, unsigned direction, uint16_t length,
                        const struct sm_config mailbox[2])
{
  return config->enabled && config->mode == SM_MODE_BUFFERED && config->direction == direction
      && config->length == length && sm_placed(config)
      && !sm_overlap(config, &mailbox[0]) && !sm_overlap(config, &mailbox[1]);
}

static uint16_t check_process_data(const struct sm_config mailbox[2])
{
  struct sm_config outputs;
  struct sm_config inputs;

  sm_read(2, &outputs);
  sm_read(3, &inputs);
  if (!buffer_valid(&outputs, SM_DIRECTION_WRITE, OUTPUT_RECORD_LENGTH, mailbox)
      || !od_pdo_assigned(0)) {
    return AL_CODE_OUTPUT_CONFIG;
  }
  if (!buffer_valid(&inputs, SM_DIRECTION_READ, INPUT_RECORD_LENGTH, mailbox)
      || sm_overlap(&outputs, &inputs) || !od_pdo_assigned(1)) {
    return AL_CODE_INPUT_CONFIG;
  }
  return AL_CODE_NONE;
}

// ============================================================================
// Status output
// ============================================================================

// The code is written ahead of the status, so a master that sees the error
// indication also sees its code.
static void publish(void)
{
  esc_write16(ESC_AL_STATUS_CODE, code);
  esc_write16(ESC_AL_STATUS, (uint16_t)(state | (error ? AL_ERROR : 0u)));
}

static uint16_t applied_count(void)
{
  return (uint16_t)esc_read32(ESC_IO_STATUS);
}

static void enter(uint8_t next)
{
  if (next == AL_STATE_INIT) mailbox_stop();
  if (next == AL_STATE_SAFEOP) {
    applied_base = applied_count();
    outputs_seen = 0;
  }
  state = next;
}

// A refusal in OP leaves OP, so AL status never carries OP again until the
// next SAFE-OP to OP change, which is what clears the sticky safe state.
static void refuse(uint16_t reason)
{
  if (state == AL_STATE_OP) enter(AL_STATE_SAFEOP);
  error = 1;
  code  = reason;
  publish();
}

// ============================================================================
// Requests
// ============================================================================

static uint16_t transition_check(uint8_t from, uint8_t to, struct sm_config mailbox[2])
{
  uint16_t result;

  if (to == AL_STATE_INIT) return AL_CODE_NONE;
  if (to == AL_STATE_BOOT) return AL_CODE_INVALID_CHANGE;

  switch (from) {
  case AL_STATE_INIT:
    if (to != AL_STATE_PREOP) return AL_CODE_INVALID_CHANGE;
    return check_mailboxes(mailbox);

  case AL_STATE_PREOP:
    if (to != AL_STATE_SAFEOP) return AL_CODE_INVALID_CHANGE;
    result = check_mailboxes(mailbox);
    return result != AL_CODE_NONE ? result : check_process_data(mailbox);

  case AL_STATE_SAFEOP:
    if (to == AL_STATE_PREOP) return AL_CODE_NONE;
    if (applied_count() != applied_base) outputs_seen = 1;
    if (!outputs_seen) return AL_CODE_NO_OUTPUTS;
    if (!(esc_read32(ESC_WDOG_STATUS_PD) & 1u)) return AL_CODE_PD_WATCHDOG;
    return AL_CODE_NONE;

  default:
    return AL_CODE_NONE;    // OP to SAFE-OP or PRE-OP
  }
}

static void request(uint16_t control)
{
  uint8_t          wanted = (uint8_t)(control & AL_STATE_MASK);
  int              acknowledge = (control & AL_ERROR) != 0;
  int              changed = 0;
  uint16_t         result;
  struct sm_config mailbox[2] = {{0, 0, 0, 0, 0}, {0, 0, 0, 0, 0}};

  if (error) {
    if (!acknowledge) return;
    error   = 0;
    code    = AL_CODE_NONE;
    changed = 1;
  }

  if (wanted != AL_STATE_INIT && wanted != AL_STATE_PREOP && wanted != AL_STATE_BOOT
      && wanted != AL_STATE_SAFEOP && wanted != AL_STATE_OP) {
    refuse(AL_CODE_UNKNOWN_STATE);
    return;
  }

  if (wanted == state) {
    if (changed) publish();
    return;
  }

  result = transition_check(state, wanted, mailbox);
  if (result != AL_CODE_NONE) {
    refuse(result);
    return;
  }
  if (state == AL_STATE_INIT) {
    mailbox_start(mailbox[0].start, mailbox[0].length, mailbox[1].start, mailbox[1].length);
  }
  enter(wanted);
  publish();
}

// ============================================================================
// Poll
// ============================================================================

void esm_init(void)
{
  state = AL_STATE_INIT;
  error = 0;
  code  = AL_CODE_NONE;
  outputs_seen = 0;
  mailbox_stop();
  publish();
}

// Returns 1 and does nothing else when AL status no longer holds the
// written state, which only a reset of clk_core alone causes.
int esm_poll(void)
{
  if ((esc_read32(ESC_AL_STATUS) & AL_STATE_MASK) != state) return 1;

  if (esc_read32(ESC_AL_EVENT_REQUEST) & 1u) {
    request((uint16_t)esc_read32(ESC_AL_CONTROL));
  }

  if (state == AL_STATE_SAFEOP && !outputs_seen && applied_count() != applied_base) {
    outputs_seen = 1;
  }

  if (state == AL_STATE_OP && !(esc_read32(ESC_WDOG_STATUS_PD) & 1u)) {
    refuse(AL_CODE_PD_WATCHDOG);
  }
  return 0;
}

uint8_t esm_state(void) { return state; }
int esm_error(void) { return error; }
