// ============================================================================
// app.c
// Firmware main loop steps
// ============================================================================

#include "app.h"
#include "esm.h"
#include "mailbox.h"
#include "sii.h"

void app_init(void)
{
  sii_init();
  esm_init();
}

void app_poll(void)
{
  sii_poll();
  if (esm_poll()) sii_restore();
  mailbox_poll();
}
