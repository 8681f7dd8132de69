// ============================================================================
// esc_regs.sv
// ESC registers, AL control, events, counters and watchdogs
// ============================================================================

module esc_regs
  import floe_esc_pkg::*;
(
  input  logic              clk_core,
  input  logic              rst_core_n,

  // Frame side
  input  logic              reg_rd_req,
  input  logic [11:0]       reg_rd_addr,
  output logic              reg_rd_hit,
  output logic [7:0]        reg_rdata,
  input  logic              reg_wr_en,
  input  logic [11:0]       reg_wr_addr,
  input  logic [7:0]        reg_wr_data,
  input  logic              frame_end_good,
  input  logic              frame_end_bad,

  // PDI side, 32-bit, acknowledged one cycle after the request
  input  logic              pdi_req,
  input  logic              pdi_we,
  input  logic [11:2]       pdi_addr,
  input  logic [3:0]        pdi_be,
  input  logic [31:0]       pdi_wdata,
  output logic              pdi_ack,
  output logic              pdi_hit,
  output logic [31:0]       pdi_rdata,

  // Configuration out
  output logic [15:0]       station_addr,
  output logic [31:0]       dl_control,
  output logic [15:0]       al_control,
  output logic [15:0]       quiet_time,
  output fmmu_cfg_t         fmmu_cfg [NUM_FMMU],
  output sm_cfg_t           sm_cfg [NUM_SM],
  output logic [15:0]       irq_word,
  output logic              cpu_reset_req,

  // Status in
  input  logic [NUM_PORTS-1:0] link_up,
  input  logic [NUM_PORTS-1:0] port_open,
  input  logic [7:0]        sm_status [NUM_SM],
  input  logic [NUM_SM-1:0] sm_pdi_events,
  input  logic [NUM_SM-1:0] sm_ecat_events,

  // Counter events, one-cycle pulses
  input  logic [NUM_PORTS-1:0] ev_crc_err,
  input  logic [NUM_PORTS-1:0] ev_rx_err,
  input  logic [NUM_PORTS-1:0] ev_fwd_err,
  input  logic [NUM_PORTS-1:0] ev_lost_link,
  input  logic              ev_epu_err,
  input  logic              ev_pdi_err,

  // Watchdog and LEDs
  input  logic              pd_write_done,   // process data written in a good frame
  output logic              wdog_pd_expired,
  output logic              led_run,
  output logic              led_err
);

endmodule
