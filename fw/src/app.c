// ============================================================================
// app.c
// Firmware main loop steps
// ============================================================================

#include "app.h"
#include "esc.h"
#include "esm.h"
#include "mailbox.h"
#include "sii.h"

static uint8_t restart_pending;

void app_init(void)
{
  restart_pending = 0;
  sii_init();
  esm_init();
}

// A reset of clk_core alone clears every ESC register and SyncManager state
// while the CPU runs on. The restart is repeated in every pass until none of
// its accesses is refused, which is when the reset has ended.
static void restart(void)
{
  esm_init();
  sii_restore();
  restart_pending = (uint8_t)esc_refused_take();
}

// Register accesses are refused only while clk_core is in reset, and the
// mailbox takes the refusals of its own buffer accesses, so any refusal
// found here marks such a reset.
void app_poll(void)
{
  if (esc_refused_take() || restart_pending) {
    restart();
    return;
  }

  sii_poll();
  if (esm_poll() || esc_refused_take()) {
    restart_pending = 1;
    return;
  }

  mailbox_poll();
}
