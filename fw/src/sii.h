// ============================================================================
// sii.h
// SII EEPROM load at start
// ============================================================================

#ifndef FW_SII_H
#define FW_SII_H

#include <stdint.h>

enum sii_phase { SII_WAIT_OFFER, SII_ISSUE, SII_BUSY, SII_LOADED, SII_FAILED };

#define SII_TRIES            3u
#define SII_BUSY_TIMEOUT_US  20000u

void     sii_init(void);
void     sii_poll(void);
void     sii_restore(void);
int      sii_phase(void);

// Vendor, product, revision and serial, 0 until loaded
uint32_t sii_identity(unsigned which);

#endif
