// ============================================================================
// od.h
// Object dictionary
// ============================================================================

#ifndef FW_OD_H
#define FW_OD_H

#include <stdint.h>

#define OD_MAX_SIZE              512u

#define SDO_ABORT_TOGGLE         0x05030000u
#define SDO_ABORT_COMMAND        0x05040001u
#define SDO_ABORT_UNSUPPORTED    0x06010000u
#define SDO_ABORT_WRITE_ONLY     0x06010001u
#define SDO_ABORT_READ_ONLY      0x06010002u
#define SDO_ABORT_NO_OBJECT      0x06020000u
#define SDO_ABORT_LENGTH         0x06070010u
#define SDO_ABORT_TOO_LONG       0x06070012u
#define SDO_ABORT_TOO_SHORT      0x06070013u
#define SDO_ABORT_NO_SUBINDEX    0x06090011u
#define SDO_ABORT_RANGE          0x06090030u
#define SDO_ABORT_GENERAL        0x08000000u
#define SDO_ABORT_STATE          0x08000022u

uint32_t od_read(uint16_t index, uint8_t subindex, uint8_t *data, uint16_t *size);
uint32_t od_write_allowed(uint16_t index, uint8_t subindex, uint32_t size);
uint32_t od_write(uint16_t index, uint8_t subindex, const uint8_t *data, uint16_t size);
uint16_t od_size(uint16_t index, uint8_t subindex);

// PDO assignment of the outputs (0) or inputs (1) holds its one entry
int      od_pdo_assigned(int inputs);

#endif
