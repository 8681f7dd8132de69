// ============================================================================
// mailbox.c
// Mailbox transport over SyncManagers 0 and 1
// ============================================================================

#include "mailbox.h"
#include "coe.h"
#include "esc.h"
#include "esm.h"

#include <string.h>

static uint8_t  active;
static uint16_t receive_start;
static uint16_t receive_length;
static uint16_t send_start;
static uint16_t send_length;

static uint8_t  received[MAILBOX_MAX_LENGTH];
static uint8_t  reply[MAILBOX_MAX_LENGTH];
static uint8_t  message[MAILBOX_MAX_LENGTH];   // pending, or the last one sent
static uint8_t  message_valid;
static uint8_t  message_pending;
static uint8_t  send_counter;
static uint8_t  receive_counter;

// ============================================================================
// SyncManager 1
// ============================================================================

static uint32_t send_control(void)
{
  return esc_read32((uint16_t)(esc_sm_address(1) + 4u));
}

static int send_full(uint32_t control)
{
  return ((control >> 8) & SM_STATUS_FULL) != 0;
}

// The whole buffer is written, because only its last byte hands it over
static void send_message(void)
{
  for (uint16_t offset = 0; offset < send_length; offset += 4) {
    uint32_t word = (uint32_t)message[offset] | (uint32_t)message[offset + 1] << 8
                  | (uint32_t)message[offset + 2] << 16 | (uint32_t)message[offset + 3] << 24;
    esc_write32((uint16_t)(send_start + offset), word);
  }
  message_pending = 0;

  // A write refused because the master turned SyncManager 1 off loses this
  // copy, and the repeat request sends it again. The refusal is taken here
  // so that it is not read as a clk_core reset.
  esc_refused_take();
}

static void compose(uint8_t type, const uint8_t *data, uint16_t length)
{
  memcpy(message + MAILBOX_HEADER, data, length);
  memset(message + MAILBOX_HEADER + length, 0, send_length - MAILBOX_HEADER - length);
  send_counter = (uint8_t)(send_counter % 7u + 1u);
  message[0] = (uint8_t)length;
  message[1] = (uint8_t)(length >> 8);
  message[2] = 0;
  message[3] = 0;
  message[4] = 0;
  message[5] = (uint8_t)(type | send_counter << 4);
  message_valid   = 1;
  message_pending = 1;
}

static void compose_error(uint16_t detail)
{
  uint8_t data[4] = {0x01, 0x00, (uint8_t)detail, (uint8_t)(detail >> 8)};

  compose(MAILBOX_TYPE_ERROR, data, sizeof data);
}

// ============================================================================
// SyncManager 0
// ============================================================================

// Words are read once each and in order, because the read of the last byte
// empties the mailbox.
static int receive_message(void)
{
  for (uint16_t offset = 0; offset < receive_length; offset += 4) {
    uint32_t word = esc_read32((uint16_t)(receive_start + offset));
    received[offset]     = (uint8_t)word;
    received[offset + 1] = (uint8_t)(word >> 8);
    received[offset + 2] = (uint8_t)(word >> 16);
    received[offset + 3] = (uint8_t)(word >> 24);
  }
  return !esc_refused_take();
}

static void handle_message(void)
{
  uint16_t length  = (uint16_t)(received[0] | received[1] << 8);
  uint8_t  type    = received[5] & 0x0Fu;
  uint8_t  counter = (received[5] >> 4) & 7u;
  int      result;

  if (length > receive_length - MAILBOX_HEADER) {
    compose_error(MAILBOX_ERR_INVALID_SIZE);
    return;
  }

  // A repeated counter is a message the master sent again
  if (counter != 0 && counter == receive_counter) return;
  receive_counter = counter;

  if (type != MAILBOX_TYPE_COE) {
    compose_error(MAILBOX_ERR_PROTOCOL);
    return;
  }

  result = coe_handle(received + MAILBOX_HEADER, length, reply,
                      (uint16_t)(send_length - MAILBOX_HEADER));
  if (result > 0) {
    compose(MAILBOX_TYPE_COE, reply, (uint16_t)result);
  } else if (result < 0) {
    compose_error((uint16_t)-result);
  }
}

// ============================================================================
// Control
// ============================================================================

void mailbox_start(uint16_t receive_at, uint16_t receive_bytes, uint16_t send_at, uint16_t send_bytes)
{
  uint32_t control = send_control();

  receive_start   = receive_at;
  receive_length  = receive_bytes;
  send_start      = send_at;
  send_length     = send_bytes;
  message_valid   = 0;
  message_pending = 0;
  send_counter    = 0;
  receive_counter = 0;
  coe_reset();
  esc_write8((uint16_t)(esc_sm_address(1) + 7u), (uint8_t)((control >> 16) & 2u));
  active = 1;
}

void mailbox_stop(void)
{
  active = 0;
  coe_reset();
}

void mailbox_poll(void)
{
  uint32_t control;

  if (!active) return;

  // Repeat request of SyncManager 1
  control = send_control();
  if (((control >> 17) ^ (control >> 25)) & 1u) {
    if (message_valid && !message_pending && !send_full(control)) send_message();
    esc_write8((uint16_t)(esc_sm_address(1) + 7u), (uint8_t)((control >> 16) & 2u));
    control = send_control();
  }

  if (message_pending) {
    if (send_full(control)) return;
    send_message();
  }

  if (!((esc_read32((uint16_t)(esc_sm_address(0) + 4u)) >> 8) & SM_STATUS_FULL)) return;
  if (!receive_message()) return;
  handle_message();

  if (message_pending && !send_full(send_control())) send_message();
}
