// ============================================================================
// esm.h
// EtherCAT state machine
// ============================================================================

#ifndef FW_ESM_H
#define FW_ESM_H

#include <stdint.h>

#define PROCESS_MEMORY_START   0x1000u
#define PROCESS_MEMORY_END     0xFE00u     // io_engine copies start here
#define MAILBOX_MIN_LENGTH     32u
#define MAILBOX_MAX_LENGTH     256u
#define OUTPUT_RECORD_LENGTH   64u
#define INPUT_RECORD_LENGTH    256u

void    esm_init(void);
int     esm_poll(void);
uint8_t esm_state(void);
int     esm_error(void);

#endif
