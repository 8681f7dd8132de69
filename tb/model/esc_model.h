// ============================================================================
// esc_model.h
// Frame-level reference model of the controller
// ============================================================================

#ifndef FLOE_ESC_MODEL_H
#define FLOE_ESC_MODEL_H

#ifdef __cplusplus
extern "C" {
#endif

// ----------------------------------------------------------------------------
// Instance
// ----------------------------------------------------------------------------
void* esc_model_new(void);
void  esc_model_free(void* model);
void  esc_model_reset(void* model);     // power-up state, every port down

// Link and clocks present on a port (port_up). Whether the port is open also
// depends on the loop setting in DL control 0x0101, which is auto at reset.
// Every fall counts in the lost link counter.
void  esc_model_set_port_open(void* model, int port, int open);
int   esc_model_port_open(void* model, int port);   // loop state after 0x0101

// LINK pin alone (DL status bits 7:4). set_port_open sets it as well.
void  esc_model_set_link(void* model, int port, int link);

// ----------------------------------------------------------------------------
// Frames
// ----------------------------------------------------------------------------
// Bytes from destination MAC to FCS inclusive, no preamble or SFD.
void  esc_model_in_clear(void* model);
void  esc_model_in_push(void* model, int byte);

// The receiving port cuts the next frame at byte 'at' (reason 1 RX_ER, 2
// elastic buffer empty or full). Counted in the RX error counter only.
void  esc_model_in_cut(void* model, int at, int reason);

// Runs the frame entering in_port, with the start time of its first preamble
// nibble. Returns the output length, or -1 if nothing is sent (closed input
// port, or a frame discarded in the circulating quiet time). A cut frame
// returns cut_at + 4. The receive checks count even at a closed port.
// A processed frame with no byte after the SFD returns 4 (cut at 0, tail
// 0xFFFFFFFF after the preamble nibbles), a forwarded one returns 0.
int   esc_model_run(void* model, int in_port, long long start_time_ns);

int   esc_model_out_byte(void* model, int index);
int   esc_model_out_port(void* model);
int   esc_model_out_cut(void* model);       // ends with a complemented FCS
int   esc_model_out_cut_at(void* model);    // bytes sent before the tail
int   esc_model_out_processed(void* model); // passed the processing unit
int   esc_model_out_committed(void* model); // register writes took effect
int   esc_model_in_fcs_ok(void* model);

// ----------------------------------------------------------------------------
// Registers and memory
// ----------------------------------------------------------------------------
int   esc_model_read(void* model, int addr);       // frame-side view, no side effects
int   esc_model_mem(void* model, int addr);        // raw memory byte
void  esc_model_set_mem(void* model, int addr, int byte);  // backdoor, no SM logic

// Marks a process memory byte as holding a parity error, until it is
// written again. Register bytes carry no parity.
void  esc_model_set_parity_error(void* model, int addr, int bad);

// PDI access through the SyncManagers, with their state changes. A byte
// call is one single-byte port B access. A word access takes the byte
// enables in bits 3:0 and handles its bytes in ascending order. A refused
// byte reads 0 and is not written. An access with a refused byte or a parity
// error counts one PDI error.
int   esc_model_pdi_read(void* model, int addr);
void  esc_model_pdi_write(void* model, int addr, int byte);
int   esc_model_pdi_read_word(void* model, int addr, int enables);
void  esc_model_pdi_write_word(void* model, int addr, int enables, int data);
int   esc_model_pdi_refused(void* model);          // last PDI access had a refused byte

// ----------------------------------------------------------------------------
// Events and live values
// ----------------------------------------------------------------------------
// Counter events from the testbench. Codes, n = port 0 to 3:
//   0x00 + n   invalid frame on port n, not seen by the model   (0x0300 + 2n)
//   0x10 + n   RX_ER inside a frame on port n                    (0x0301 + 2n)
//   0x20 + n   port_up of port n fell, as set_port_open(n, 0)    (0x0310 + n)
//   0x30 + n   RX elastic buffer underrun on port n              (0x0301 + 2n)
//   0x40 + n   forwarded error on port n, not seen by the model  (0x0308 + n)
//   0x50       processing unit error, not seen by the model     (0x030C)
//   0x51       PDI error                                         (0x030D)
//   0x60       process data watchdog expired                     (0x0442)
//   0x61       PDI watchdog expired                              (0x0443)
//   0x70       CPU domain reset (AL status 0x0001, AL status code 0)
// Every counter saturates at 255. An unknown code counts in
// esc_model_errors.
void  esc_model_reg_event(void* model, int which);

// Live bits the model does not generate:
//   0  DL status bits 1:0 (PDI operational, PDI watchdog)
//   1  watchdog status process data (0x0440)
//   2  AL event request bits 1, 2, 3 and 6 (DC latch, SYNC0, SYNC1, watchdog)
//   3  ECAT event request bit 0 (DC latch)
void  esc_model_set_live(void* model, int which, int value);

// End of an EEPROM (which 0) or MDIO (which 1) command, with the error bit
// 13 and the data it read (EEPROM bytes 0x0508 to 0x050F in low and high,
// MDIO data in low bits 15:0). The model starts, refuses and ignores
// commands itself and keeps busy until this call. A call while the model
// holds no command counts in esc_model_errors.
void  esc_model_master_done(void* model, int which, int error, int low, int high);

int   esc_model_pu_errors(void* model);     // 0x030C
int   esc_model_ecat_event(void* model);    // 0x0210
int   esc_model_al_event(void* model);      // 0x0220
int   esc_model_pdi_irq(void* model);       // AL event request AND AL event mask
int   esc_model_pdi_resets(void* model);    // completed 0x0041 reset sequences

// Calls the model could not honour (bad port, address, byte or event code).
// A testbench must fail when this is not 0.
int   esc_model_errors(void* model);

#ifdef __cplusplus
}
#endif

#endif
