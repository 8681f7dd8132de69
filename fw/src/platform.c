// ============================================================================
// platform.c
// PDI bridge and peripheral access on the core
// ============================================================================

#include "esc.h"
#include "platform.h"

#define ESC_SPACE        0x10000000u
#define PERIPHERALS      0x20000000u

#define PERIPH_MTIME_LOW (PERIPHERALS + 0x00u)
#define PERIPH_PDI_STAT  (PERIPHERALS + 0x10u)
#define PERIPH_WDOG_TIME (PERIPHERALS + 0x14u)
#define PERIPH_WDOG_KICK (PERIPHERALS + 0x18u)

#define REG32(a) (*(volatile uint32_t *)(uintptr_t)(a))
#define REG16(a) (*(volatile uint16_t *)(uintptr_t)(a))
#define REG8(a)  (*(volatile uint8_t *)(uintptr_t)(a))

uint32_t esc_read32(uint16_t address) { return REG32(ESC_SPACE + address); }
void esc_write32(uint16_t address, uint32_t value) { REG32(ESC_SPACE + address) = value; }
void esc_write16(uint16_t address, uint16_t value) { REG16(ESC_SPACE + address) = value; }
void esc_write8(uint16_t address, uint8_t value) { REG8(ESC_SPACE + address) = value; }

int esc_refused_take(void)
{
  uint32_t status = REG32(PERIPH_PDI_STAT);
  if (status & 1u) {
    REG32(PERIPH_PDI_STAT) = 1u;
    return 1;
  }
  return 0;
}

uint32_t time_us(void) { return REG32(PERIPH_MTIME_LOW); }

void watchdog_start(uint32_t microseconds) { REG32(PERIPH_WDOG_TIME) = microseconds; }
void watchdog_kick(void) { REG32(PERIPH_WDOG_KICK) = 1u; }
