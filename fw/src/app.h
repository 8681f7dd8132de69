// ============================================================================
// app.h
// Firmware main loop steps
// ============================================================================

#ifndef FW_APP_H
#define FW_APP_H

void app_init(void);
void app_poll(void);

#endif
