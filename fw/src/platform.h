// ============================================================================
// platform.h
// CPU watchdog of the peripheral block
// ============================================================================

#ifndef FW_PLATFORM_H
#define FW_PLATFORM_H

#include <stdint.h>

void watchdog_start(uint32_t microseconds);
void watchdog_kick(void);

#endif
