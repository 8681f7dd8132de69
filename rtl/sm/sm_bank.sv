// ============================================================================
// sm_bank.sv
// Sixteen SyncManagers, mailbox and three-buffer state
// ============================================================================

module sm_bank
  import floe_esc_pkg::*;
(
  input  logic              clk_core,
  input  logic              rst_core_n,

  input  sm_cfg_t           sm_cfg [NUM_SM],

  // Frame side
  input  logic              fs_chk_valid,
  input  logic [15:0]       fs_chk_addr,
  input  logic              fs_chk_write,
  output logic              fs_res_hit,
  output logic              fs_res_allow,
  output logic [15:0]       fs_res_addr,
  input  logic              frame_end_good,
  input  logic              frame_end_bad,

  // Port B side
  input  logic              pb_chk_valid,
  input  logic [15:0]       pb_chk_addr,
  input  logic [3:0]        pb_chk_be,
  input  logic              pb_chk_write,
  output logic              pb_res_hit,
  output logic              pb_res_allow,
  output logic [15:0]       pb_res_addr,
  input  logic              pb_gnt,          // pmem accepted the checked access

  // Status and events
  output logic [7:0]        sm_status [NUM_SM],
  output logic [NUM_SM-1:0] sm_pdi_events,
  output logic [NUM_SM-1:0] sm_ecat_events
);

endmodule
