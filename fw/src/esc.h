// ============================================================================
// esc.h
// ESC addresses, fields and PDI access
// ============================================================================

#ifndef FW_ESC_H
#define FW_ESC_H

#include <stdint.h>

// ----------------------------------------------------------------------------
// Registers
// ----------------------------------------------------------------------------
#define ESC_STATION_ALIAS      0x0012u
#define ESC_AL_CONTROL         0x0120u
#define ESC_AL_STATUS          0x0130u
#define ESC_AL_STATUS_CODE     0x0134u
#define ESC_AL_EVENT_REQUEST   0x0220u
#define ESC_WDOG_STATUS_PD     0x0440u
#define ESC_EEPROM_CONFIG      0x0500u
#define ESC_EEPROM_PDI_ACCESS  0x0501u
#define ESC_EEPROM_CONTROL     0x0502u
#define ESC_EEPROM_ADDRESS     0x0504u
#define ESC_EEPROM_DATA        0x0508u
#define ESC_SM_BASE            0x0800u
#define ESC_DC_ACTIVATION      0x0980u     // word holding 0x0981
#define ESC_DC_PULSE_LENGTH    0x0982u
#define ESC_DC_SYNC0_CYCLE     0x09A0u

// ----------------------------------------------------------------------------
// io_engine copies in process memory
// ----------------------------------------------------------------------------
#define ESC_INPUT_COPY         0xFE00u     // 16 bytes per channel
#define ESC_OUTPUT_COPY        0xFF00u     // 4 bytes per channel
#define ESC_IO_STATUS          0xFF40u     // applied records 15:0, input sets 31:16

// ----------------------------------------------------------------------------
// Fields
// ----------------------------------------------------------------------------
#define AL_STATE_INIT          0x01u
#define AL_STATE_PREOP         0x02u
#define AL_STATE_BOOT          0x03u
#define AL_STATE_SAFEOP        0x04u
#define AL_STATE_OP            0x08u
#define AL_STATE_MASK          0x0Fu
#define AL_ERROR               0x10u

#define AL_CODE_NONE           0x0000u
#define AL_CODE_INVALID_CHANGE 0x0011u
#define AL_CODE_UNKNOWN_STATE  0x0012u
#define AL_CODE_MAILBOX_CONFIG 0x0016u
#define AL_CODE_NO_OUTPUTS     0x0019u
#define AL_CODE_PD_WATCHDOG    0x001Bu
#define AL_CODE_OUTPUT_CONFIG  0x001Du
#define AL_CODE_INPUT_CONFIG   0x001Eu

#define EEPROM_BUSY            (1u << 15)
#define EEPROM_ENABLE_ERROR    (1u << 14)
#define EEPROM_COMMAND_ERROR   (1u << 13)
#define EEPROM_COMMAND_READ    (1u << 8)

#define SM_STATUS_FULL         0x08u
#define SM_MODE_BUFFERED       0u
#define SM_MODE_MAILBOX        2u
#define SM_DIRECTION_READ      0u          // master reads
#define SM_DIRECTION_WRITE     1u          // master writes

// ----------------------------------------------------------------------------
// PDI access, word-aligned addresses in the ESC space
// ----------------------------------------------------------------------------
uint32_t esc_read32(uint16_t address);
void     esc_write32(uint16_t address, uint32_t value);
void     esc_write16(uint16_t address, uint16_t value);
void     esc_write8(uint16_t address, uint8_t value);

// Sticky refused bit of the PDI bridge, returned and cleared
int      esc_refused_take(void);

// Microseconds since the CPU left reset
uint32_t time_us(void);

static inline uint32_t esc_sm_address(unsigned n) { return ESC_SM_BASE + 8u * n; }

#endif
