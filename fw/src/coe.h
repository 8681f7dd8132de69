// ============================================================================
// coe.h
// CoE SDO server
// ============================================================================

#ifndef FW_COE_H
#define FW_COE_H

#include <stdint.h>

// Reply length in bytes, 0 for no reply, or a negated mailbox error detail
int  coe_handle(const uint8_t *request, uint16_t length, uint8_t *reply, uint16_t capacity);
void coe_reset(void);

#endif
