// ============================================================================
// fake_esc.h
// C model of the ESC as the firmware sees it
// ============================================================================

#ifndef FW_FAKE_ESC_H
#define FW_FAKE_ESC_H

#include <stdint.h>

void     fake_reset(void);
uint32_t fake_peek32(uint16_t address);
void     fake_poke32(uint16_t address, uint32_t value);

// Master side
void     fake_sm_config(unsigned n, uint16_t start, uint16_t length, uint8_t control, uint8_t enable);
void     fake_al_control(uint16_t value);
void     fake_pd_watchdog(int running);
void     fake_outputs_applied(void);
int      fake_mailbox_write(const uint8_t *message, uint16_t length);
int      fake_mailbox_read(uint8_t *message);
void     fake_repeat_toggle(void);
int      fake_repeat_acknowledged(void);

// clk_core reset alone, held until released, or short: a number of good
// accesses, then a number of refused ones, and the reset is over
void     fake_core_reset(int held);
void     fake_core_reset_short(unsigned after, unsigned refused);
int      fake_core_reset_waiting(void);

// AL status as written by the firmware
uint16_t fake_al_status(void);
uint16_t fake_al_code(void);
unsigned fake_al_status_writes(void);
unsigned fake_al_status_op_writes(void);

// SII EEPROM
int      fake_eeprom_load(const char *path);
uint8_t *fake_eeprom(void);
void     fake_eeprom_offer(int offered);
void     fake_eeprom_faults(int no_acknowledge, unsigned busy_polls);
int      fake_eeprom_pdi_access(void);
unsigned fake_eeprom_commands(void);

// Accesses that break the PDI rules of the firmware
unsigned fake_violations(void);
const char *fake_last_violation(void);

#endif
