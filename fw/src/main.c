// ============================================================================
// main.c
// Firmware entry and polling loop
// ============================================================================

#include "app.h"
#include "platform.h"

#define CPU_WATCHDOG_US 100000u

int main(void)
{
  watchdog_start(CPU_WATCHDOG_US);
  app_init();

  for (;;) {
    app_poll();
    watchdog_kick();
  }
}
