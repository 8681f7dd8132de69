// ============================================================================
// fake_esc.c
// C model of the ESC as the firmware sees it
// ============================================================================

#include "fake_esc.h"
#include "esc.h"

#include <stdio.h>
#include <string.h>

#define EEPROM_BYTES 4096u

struct mailbox {
  uint16_t start;
  uint16_t length;
  uint8_t  full;
  uint16_t next;      // offset of the next word the PDI side may take
};

static uint8_t  memory[65536];
static uint16_t al_control;
static uint8_t  al_control_event;
static uint16_t al_status;
static uint16_t al_code;
static unsigned al_status_writes;
static unsigned al_status_op_writes;
static uint8_t  pd_running;
static uint8_t  refused;
static uint32_t now_us;

static uint8_t  core_reset_held;
static uint8_t  core_reset_armed;
static unsigned core_reset_wait;
static unsigned core_reset_left;

static struct mailbox receive;   // SyncManager 0, master writes
static struct mailbox send;      // SyncManager 1, master reads

static uint8_t  eeprom[EEPROM_BYTES];
static uint8_t  eeprom_offered;
static uint8_t  eeprom_pdi_access;
static uint16_t eeprom_control;
static uint32_t eeprom_address;
static uint8_t  eeprom_data[8];
static uint8_t  eeprom_no_ack;
static unsigned eeprom_busy_polls;
static unsigned eeprom_busy_left;
static unsigned eeprom_commands;

static unsigned    violations;
static const char *last_violation = "";

static void violation(const char *what)
{
  violations++;
  last_violation = what;
}

static uint32_t load32(const uint8_t *data)
{
  return (uint32_t)data[0] | (uint32_t)data[1] << 8 | (uint32_t)data[2] << 16 | (uint32_t)data[3] << 24;
}

// ============================================================================
// Set-up
// ============================================================================

void fake_reset(void)
{
  memset(memory, 0, sizeof memory);
  memset(&receive, 0, sizeof receive);
  memset(&send, 0, sizeof send);
  al_control = 0;
  al_control_event = 0;
  al_status = AL_STATE_INIT;
  al_code = 0;
  al_status_writes = 0;
  al_status_op_writes = 0;
  pd_running = 0;
  refused = 0;
  now_us = 0;
  core_reset_held = 0;
  core_reset_armed = 0;
  core_reset_wait = 0;
  core_reset_left = 0;
  eeprom_offered = 0;
  eeprom_pdi_access = 0;
  eeprom_control = 0x00C0;
  eeprom_address = 0;
  memset(eeprom_data, 0, sizeof eeprom_data);
  eeprom_no_ack = 0;
  eeprom_busy_polls = 2;
  eeprom_busy_left = 0;
  eeprom_commands = 0;
  violations = 0;
  last_violation = "";
}

uint32_t fake_peek32(uint16_t address) { return load32(memory + address); }

void fake_poke32(uint16_t address, uint32_t value)
{
  for (unsigned i = 0; i < 4; i++) memory[address + i] = (uint8_t)(value >> (8 * i));
}

void fake_sm_config(unsigned n, uint16_t start, uint16_t length, uint8_t control, uint8_t enable)
{
  uint16_t base = (uint16_t)(ESC_SM_BASE + 8 * n);

  fake_poke32(base, (uint32_t)start | (uint32_t)length << 16);
  memory[base + 4] = control;
  memory[base + 6] = enable;
  if (n == 0) receive = (struct mailbox){start, length, 0, 0};
  if (n == 1) send = (struct mailbox){start, length, 0, 0};
}

// ============================================================================
// Master side
// ============================================================================

void fake_al_control(uint16_t value)
{
  al_control = value;
  al_control_event = 1;
}

void fake_pd_watchdog(int running) { pd_running = (uint8_t)running; }

void fake_outputs_applied(void)
{
  fake_poke32(ESC_IO_STATUS, fake_peek32(ESC_IO_STATUS) + 1u);
}

int fake_mailbox_write(const uint8_t *message, uint16_t length)
{
  if (receive.full || length > receive.length) return 0;
  memset(memory + receive.start, 0, receive.length);
  memcpy(memory + receive.start, message, length);
  receive.full = 1;
  receive.next = 0;
  return 1;
}

int fake_mailbox_read(uint8_t *message)
{
  if (!send.full) return 0;
  memcpy(message, memory + send.start, send.length);
  send.full = 0;
  send.next = 0;
  return 1;
}

void fake_repeat_toggle(void) { memory[ESC_SM_BASE + 8 + 6] ^= 2u; }

int fake_repeat_acknowledged(void)
{
  return (memory[ESC_SM_BASE + 8 + 6] & 2u) == (memory[ESC_SM_BASE + 8 + 7] & 2u);
}

// ============================================================================
// clk_core reset
// ============================================================================

// Registers, SyncManager states and the io_engine counts return to their
// reset values, and process memory keeps its content.
static void core_registers_reset(void)
{
  memset(memory, 0, 0x1000);
  memset(&receive, 0, sizeof receive);
  memset(&send, 0, sizeof send);
  fake_poke32(ESC_IO_STATUS, 0);
  al_control = 0;
  al_control_event = 0;
  al_status = AL_STATE_INIT;
  al_code = 0;
  eeprom_offered = 0;
  eeprom_pdi_access = 0;
  eeprom_control = 0x00C0;
  eeprom_busy_left = 0;
}

void fake_core_reset(int held)
{
  if (core_reset_held && !held) core_registers_reset();
  core_reset_held = (uint8_t)held;
}

void fake_core_reset_short(unsigned after, unsigned refused_accesses)
{
  core_reset_armed = 1;
  core_reset_wait  = after;
  core_reset_left  = refused_accesses;
}

int fake_core_reset_waiting(void) { return core_reset_armed; }

// Returns 1 when the access falls in a clk_core reset. A short reset ends
// just before the first access after its refused ones, so with no refused
// access it falls wholly between two accesses.
static int core_reset_refuses(void)
{
  if (core_reset_held) return 1;
  if (!core_reset_armed) return 0;
  if (core_reset_wait) {
    core_reset_wait--;
    return 0;
  }
  if (core_reset_left) {
    core_reset_left--;
    return 1;
  }
  core_reset_armed = 0;
  core_registers_reset();
  return 0;
}

uint16_t fake_al_status(void) { return al_status; }
uint16_t fake_al_code(void) { return al_code; }
unsigned fake_al_status_writes(void) { return al_status_writes; }
unsigned fake_al_status_op_writes(void) { return al_status_op_writes; }

// ============================================================================
// EEPROM
// ============================================================================

int fake_eeprom_load(const char *path)
{
  FILE    *file = fopen(path, "r");
  unsigned value;
  unsigned count = 0;

  if (!file) return 0;
  while (count < EEPROM_BYTES && fscanf(file, "%x", &value) == 1) eeprom[count++] = (uint8_t)value;
  fclose(file);
  return count == EEPROM_BYTES;
}

uint8_t *fake_eeprom(void) { return eeprom; }
void fake_eeprom_offer(int offered) { eeprom_offered = (uint8_t)offered; }

void fake_eeprom_faults(int no_acknowledge, unsigned busy_polls)
{
  eeprom_no_ack = (uint8_t)no_acknowledge;
  eeprom_busy_polls = busy_polls;
}

int fake_eeprom_pdi_access(void) { return eeprom_pdi_access; }
unsigned fake_eeprom_commands(void) { return eeprom_commands; }

static int eeprom_pdi_owns(void) { return eeprom_offered && eeprom_pdi_access; }

static void eeprom_command(uint16_t value)
{
  unsigned command = (value >> 8) & 7u;

  if (!eeprom_pdi_owns() || (eeprom_control & EEPROM_BUSY)) return;
  eeprom_control = (uint16_t)((eeprom_control & 0x00C0u) | (value & 1u));
  if (command == 0) return;
  eeprom_commands++;
  if (command != 1 || eeprom_no_ack) {
    eeprom_control |= EEPROM_COMMAND_ERROR;
    return;
  }
  for (unsigned i = 0; i < 8; i++) eeprom_data[i] = eeprom[(2 * eeprom_address + i) % EEPROM_BYTES];
  eeprom_busy_left = eeprom_busy_polls;
  if (eeprom_busy_left) eeprom_control |= EEPROM_BUSY;
}

static uint32_t eeprom_interface(void)
{
  if (eeprom_busy_left && --eeprom_busy_left == 0) eeprom_control &= (uint16_t)~EEPROM_BUSY;
  return (uint32_t)eeprom_offered | (uint32_t)eeprom_pdi_access << 8 | (uint32_t)eeprom_control << 16;
}

// ============================================================================
// PDI reads
// ============================================================================

static int in_mailbox(const struct mailbox *box, uint16_t address)
{
  return box->length && address >= box->start && address < box->start + box->length;
}

static uint32_t mailbox_read(uint16_t address)
{
  uint16_t offset = (uint16_t)(address - receive.start);
  uint32_t word;

  if (!receive.full || (receive.next == 0 && offset != 0)) {
    refused = 1;
    return 0;
  }
  if (offset < receive.next) violation("mailbox word read twice");
  word = load32(memory + address);
  receive.next = (uint16_t)(offset + 4);
  if (receive.next >= receive.length) {
    receive.full = 0;
    receive.next = 0;
  }
  return word;
}

static uint32_t sm_word(unsigned n)
{
  uint16_t base   = (uint16_t)(ESC_SM_BASE + 8 * n);
  uint8_t  status = 0;

  if (n == 0) status = (uint8_t)(receive.full ? SM_STATUS_FULL : 0);
  if (n == 1) status = (uint8_t)(send.full ? SM_STATUS_FULL : 0);
  return (uint32_t)memory[base + 4] | (uint32_t)status << 8 | (uint32_t)memory[base + 6] << 16
       | (uint32_t)memory[base + 7] << 24;
}

uint32_t esc_read32(uint16_t address)
{
  now_us++;
  if (core_reset_refuses()) {
    refused = 1;
    return 0;
  }
  if (address & 3u) {
    violation("unaligned read");
    return 0;
  }
  if (in_mailbox(&receive, address)) return mailbox_read(address);
  if (in_mailbox(&send, address)) {
    refused = 1;
    return 0;
  }
  if (address >= ESC_SM_BASE && address < ESC_SM_BASE + 0x80 && (address & 4u)) {
    return sm_word((address - ESC_SM_BASE) / 8u);
  }

  switch (address) {
  case ESC_AL_CONTROL:
    al_control_event = 0;
    return al_control;
  case ESC_AL_STATUS:        return al_status;
  case ESC_AL_STATUS_CODE:   return al_code;
  case ESC_AL_EVENT_REQUEST: return al_control_event;
  case ESC_WDOG_STATUS_PD:   return pd_running;
  case ESC_EEPROM_CONFIG:    return eeprom_interface();
  case ESC_EEPROM_ADDRESS:   return eeprom_address;
  case ESC_EEPROM_DATA:      return load32(eeprom_data);
  case ESC_EEPROM_DATA + 4:  return load32(eeprom_data + 4);
  default:                   return load32(memory + address);
  }
}

// ============================================================================
// PDI writes
// ============================================================================

static void mailbox_write(uint16_t address, uint32_t value, unsigned enables)
{
  uint16_t offset = (uint16_t)(address - send.start);

  if (send.full || (send.next == 0 && offset != 0)) {
    refused = 1;
    return;
  }
  for (unsigned i = 0; i < 4; i++) {
    if (enables & (1u << i)) memory[address + i] = (uint8_t)(value >> (8 * i));
  }
  send.next = (uint16_t)(offset + 4);
  if (send.next >= send.length) {
    send.full = 1;
    send.next = 0;
  }
}

static void write_word(uint16_t address, uint32_t value, unsigned enables)
{
  uint16_t word = (uint16_t)(address & ~3u);

  now_us++;
  if (core_reset_refuses()) {
    refused = 1;
    return;
  }
  if (in_mailbox(&send, word)) {
    mailbox_write(word, value, enables);
    return;
  }
  if (in_mailbox(&receive, word)) {
    refused = 1;
    return;
  }

  switch (word) {
  case ESC_AL_STATUS:
    if ((enables & 3u) != 3u) violation("AL status written in part");
    al_status = (uint16_t)value;
    al_status_writes++;
    if ((al_status & AL_STATE_MASK) == AL_STATE_OP) al_status_op_writes++;
    return;
  case ESC_AL_STATUS_CODE:
    al_code = (uint16_t)value;
    return;
  case ESC_EEPROM_CONFIG:
    if (enables & 1u) violation("PDI write to 0x0500");
    if (enables & 2u) eeprom_pdi_access = (uint8_t)((value >> 8) & 1u);
    if ((enables & 0xCu) == 0xCu) eeprom_command((uint16_t)(value >> 16));
    else if (enables & 0xCu) violation("EEPROM control written in part");
    return;
  case ESC_EEPROM_ADDRESS:
    if (eeprom_pdi_owns() && !(eeprom_control & EEPROM_BUSY)) eeprom_address = value;
    return;
  default:
    if (address >= ESC_SM_BASE && address < ESC_SM_BASE + 0x80 && enables != 8u) {
      violation("SyncManager register written other than PDI control");
      return;
    }
    for (unsigned i = 0; i < 4; i++) {
      if (enables & (1u << i)) memory[word + i] = (uint8_t)(value >> (8 * i));
    }
    return;
  }
}

void esc_write32(uint16_t address, uint32_t value)
{
  if (address & 3u) violation("unaligned word write");
  write_word(address, value, 0xFu);
}

void esc_write16(uint16_t address, uint16_t value)
{
  if (address & 1u) violation("unaligned halfword write");
  write_word(address, (uint32_t)value << (8 * (address & 2u)), 3u << (address & 2u));
}

void esc_write8(uint16_t address, uint8_t value)
{
  write_word(address, (uint32_t)value << (8 * (address & 3u)), 1u << (address & 3u));
}

int esc_refused_take(void)
{
  int was = refused;
  refused = 0;
  return was;
}

uint32_t time_us(void) { return now_us; }

unsigned fake_violations(void) { return violations; }
const char *fake_last_violation(void) { return last_violation; }
