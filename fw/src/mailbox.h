// ============================================================================
// mailbox.h
// Mailbox transport over SyncManagers 0 and 1
// ============================================================================

#ifndef FW_MAILBOX_H
#define FW_MAILBOX_H

#include <stdint.h>

#define MAILBOX_HEADER         6u

#define MAILBOX_TYPE_ERROR     0u
#define MAILBOX_TYPE_COE       3u

#define MAILBOX_ERR_SYNTAX        0x0001u
#define MAILBOX_ERR_PROTOCOL      0x0002u
#define MAILBOX_ERR_SERVICE       0x0004u
#define MAILBOX_ERR_TOO_SHORT     0x0006u
#define MAILBOX_ERR_INVALID_SIZE  0x0008u

void mailbox_start(uint16_t receive_start, uint16_t receive_length,
                   uint16_t send_start, uint16_t send_length);
void mailbox_stop(void);
void mailbox_poll(void);

#endif
